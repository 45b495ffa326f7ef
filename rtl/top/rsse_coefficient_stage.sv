module rsse_coefficient_stage (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        advance,
  input  logic        coef_valid_in,
  input  logic [3:0]  coef_index_in,
  input  logic [19:0] coef_data_in,
  output logic        coef_valid_out,
  output logic [3:0]  coef_index_out,
  output logic [19:0] coef_data_out
);

  logic        valid_q;
  logic [3:0]  index_q;
  logic [19:0] data_q;

  // the stage moves only in advance cycles, as the tiles take the bus, so a pause neither drops nor repeats a word
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= coef_valid_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      index_q <= coef_index_in;
      data_q <= coef_data_in;
    end
  end

  assign coef_valid_out = valid_q;
  assign coef_index_out = index_q;
  assign coef_data_out = data_q;

endmodule
