module rsse_tile_fold
  import rsse_pkg::*;
(
  input  logic                      restart,
  input  logic [3:0][15:0]          offset,
  input  logic [1:0]                point,
  input  logic [TAPS:2][3:0][15:0]  tap_term,
  input  logic [TAPS-2:0][1:0]      history,
  output logic [1:0][15:0]          next_residual
);

  localparam int OPERANDS = TAPS - 1;

  // words left after each level of 3:2 compressors
  function automatic int level_width(input int level);
    int width;
    width = OPERANDS;
    for (int l = 0; l < level; l++) begin
      width = 2 * (width / 3) + width % 3;
    end
    return width;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (level_width(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // written as ternaries so that a masked tap gives zero for an unknown symbol
  function automatic logic [15:0] select_term(input logic [1:0] code, input logic [3:0][15:0] term);
    return code[1] ? (code[0] ? term[3] : term[2]) : (code[0] ? term[1] : term[0]);
  endfunction

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [level_width(l)-1:0][15:0] word;

    if (l == 0) begin : g_leaf
      // older postcursor terms
      for (genvar k = 2; k <= TAPS; k++) begin : g_term
        assign word[k-2] = select_term(history[k-2], tap_term[k]);
      end
    end else begin : g_reduce
      localparam int PREVIOUS = level_width(l - 1);

      for (genvar i = 0; i < PREVIOUS / 3; i++) begin : g_compress
        logic [15:0] first;
        logic [15:0] second;
        logic [15:0] third;
        logic [14:0] majority;

        assign first = g_level[l-1].word[3*i];
        assign second = g_level[l-1].word[3*i+1];
        assign third = g_level[l-1].word[3*i+2];
        assign majority = (first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]);
        assign word[2*i] = first ^ second ^ third;
        assign word[2*i+1] = {majority, 1'b0};
      end

      for (genvar i = 0; i < PREVIOUS % 3; i++) begin : g_pass
        assign word[2*(PREVIOUS/3)+i] = g_level[l-1].word[3*(PREVIOUS/3)+i];
      end
    end
  end

  // the first residual of a window is the bare sample, so the sum is dropped late
  // in the path rather than masking every tap with the start mark
  logic [15:0] sum;
  logic [15:0] carry;

  assign sum = restart ? 16'd0 : g_level[LEVELS].word[0];
  assign carry = restart ? 16'd0 : g_level[LEVELS].word[1];

  // sample and newest term for the point sliced toward each subset, the point
  // arriving well before the tree is summed
  for (genvar b = 0; b < 2; b++) begin : g_subset
    logic [15:0] newest;
    logic [15:0] total;
    logic [14:0] majority;

    assign newest = point[b] ? offset[b+2] : offset[b];
    assign total = sum ^ carry ^ newest;
    assign majority = (sum[14:0] & carry[14:0]) | (sum[14:0] & newest[14:0]) | (carry[14:0] & newest[14:0]);
    assign next_residual[b] = total + {majority, 1'b0};
  end

endmodule
