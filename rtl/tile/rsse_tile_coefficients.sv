module rsse_tile_coefficients
  import rsse_pkg::*;
(
  input  logic                      clk,
  input  logic                      coef_valid,
  input  logic [3:0]                coef_index,
  input  logic [19:0]               coef_data,
  input  logic                      load,
  input  logic [TAPS:1]             tap_enable,
  output logic [9:0]                level,
  output logic [11:0]               level_triple,
  output logic [TAPS:1][3:0][15:0]  tap_term
);

  logic [TAPS:0][9:0]  shadow;
  logic [TAPS:1][9:0]  tap;
  logic [TAPS:1][11:0] tap_triple;

  // shadow set, value 2i in the low half of word i
  for (genvar v = 0; v <= TAPS; v++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (coef_valid && coef_index == 4'(v / 2)) begin
        shadow[v] <= coef_data[10*(v%2) +: 10];
      end
    end
  end

  // working set for the window
  always_ff @(posedge clk) begin
    if (load) begin
      level <= shadow[0];
      level_triple <= {2'b00, shadow[0]} + {1'b0, shadow[0], 1'b0};
      for (int k = 1; k <= TAPS; k++) begin
        tap[k] <= shadow[k];
        tap_triple[k] <= {{2{shadow[k][9]}}, shadow[k]} + {shadow[k][9], shadow[k], 1'b0};
      end
    end
  end

  // term -h(k) a for each symbol code, zero for a masked tap
  for (genvar k = 1; k <= TAPS; k++) begin : g_term
    logic [15:0] single;
    logic [15:0] triple;

    assign single = {{6{tap[k][9]}}, tap[k]};
    assign triple = {{4{tap_triple[k][11]}}, tap_triple[k]};
    assign tap_term[k][0] = tap_enable[k] ? triple : 16'd0;
    assign tap_term[k][1] = tap_enable[k] ? single : 16'd0;
    assign tap_term[k][2] = tap_enable[k] ? -single : 16'd0;
    assign tap_term[k][3] = tap_enable[k] ? -triple : 16'd0;
  end

endmodule
