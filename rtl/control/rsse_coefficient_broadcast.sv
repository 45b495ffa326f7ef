module rsse_coefficient_broadcast
  import rsse_pkg::*;
#(
  localparam int WORDS = (TAPS + 2) / 2
)
(
  input  logic               datapath_clk,
  input  logic               core_reset,
  input  logic               reset_sync_n,
  input  logic [3:0]         phase,
  input  logic [TAPS:0][9:0] coefficients,
  output logic               coef_valid,
  output logic [3:0]         coef_index,
  output logic [19:0]        coef_data
);

  // values above TAPS are sent as zero
  logic [2*WORDS-1:0][9:0] padded;

  always_comb begin
    padded = '0;
    for (int k = 0; k <= TAPS; k++) begin
      padded[k] = coefficients[k];
    end
  end

  // word i of the set in place at boundary 16c leaves in advance cycle 16c + 1 + i
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      coef_valid <= 1'b0;
      coef_index <= '0;
      coef_data <= '0;
    end else if (phase < 4'(WORDS)) begin
      coef_valid <= 1'b1;
      coef_index <= phase;
      coef_data <= {padded[2*phase+1], padded[2*phase]};
    end else begin
      coef_valid <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (reset_sync_n && !core_reset && coef_valid) begin
      assert (coef_index < 4'(WORDS));
    end
  end

endmodule
