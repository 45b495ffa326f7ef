module rsse_tile_branch (
  input  logic             clk,
  input  logic             load,
  input  logic [9:0]       next_level,
  input  logic [11:0]      next_level_triple,
  input  logic [15:0]      residual,
  output logic [1:0][8:0]  metric,
  output logic [1:0]       point
);

  // each state keeps its own copy of G and 3 G for the window, which spares the
  // loop a buffer tree across the tile
  logic [9:0]  level;
  logic [11:0] level_triple;

  always_ff @(posedge clk) begin
    if (load) begin
      level <= next_level;
      level_triple <= next_level_triple;
    end
  end

  logic [13:0] plus_triple;
  logic [13:0] plus_single;
  logic [13:0] minus_single;
  logic [13:0] minus_triple;

  // slicer errors for the four points, in sample steps
  assign plus_triple = 14'((residual + 16'(level_triple)) >> 2);
  assign plus_single = 14'((residual + 16'(level)) >> 2);
  assign minus_single = 14'((residual - 16'(level)) >> 2);
  assign minus_triple = 14'((residual - 16'(level_triple)) >> 2);

  // one's complement magnitude, clamped
  function automatic logic [8:0] clamp_metric(input logic [13:0] error);
    logic [12:0] magnitude;
    magnitude = error[12:0] ^ {13{error[13]}};
    return (|magnitude[12:9]) ? 9'd511 : magnitude[8:0];
  endfunction

  // subset 0 holds -3 and +1
  assign point[0] = !plus_single[13];
  assign metric[0] = point[0] ? clamp_metric(minus_single) : clamp_metric(plus_triple);

  // subset 1 holds -1 and +3
  assign point[1] = !minus_single[13];
  assign metric[1] = point[1] ? clamp_metric(minus_triple) : clamp_metric(plus_single);

endmodule
