module rsse_tile_coefficients
  import rsse_pkg::*;
(
  input  logic                      clk,
  input  logic                      coef_valid,
  input  logic [3:0]                coef_index,
  input  logic [19:0]               coef_data,
  input  logic                      load,
  input  logic [TAPS:1]             tap_enable,
  output logic [9:0]                next_level,
  output logic [11:0]               next_level_triple,
  output logic [TAPS:1][3:0][15:0]  tap_term
);

  logic [TAPS:0][9:0]       shadow;
  logic [TAPS:1][3:0][11:0] term;

  // shadow set, value 2i in the low half of word i
  for (genvar v = 0; v <= TAPS; v++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (coef_valid && coef_index == 4'(v / 2)) begin
        shadow[v] <= coef_data[10*(v%2) +: 10];
      end
    end
  end

  // level for the states' own copies
  assign next_level = shadow[0];
  assign next_level_triple = {2'b00, shadow[0]} + {1'b0, shadow[0], 1'b0};

  // working set for the window, -h(k) a for a = -3, -1, +1, +3, so that the
  // postcursor trees start without a negation
  for (genvar k = 1; k <= TAPS; k++) begin : g_term
    logic [11:0] single;
    logic [11:0] triple;

    assign single = {{2{shadow[k][9]}}, shadow[k]};
    assign triple = single + {shadow[k][9], shadow[k], 1'b0};

    always_ff @(posedge clk) begin
      if (load) begin
        term[k][0] <= triple;
        term[k][1] <= single;
        term[k][2] <= -single;
        term[k][3] <= -triple;
      end
    end

    // zero for a masked tap
    for (genvar c = 0; c < 4; c++) begin : g_code
      assign tap_term[k][c] = tap_enable[k] ? {{4{term[k][c][11]}}, term[k][c]} : 16'd0;
    end
  end

endmodule
