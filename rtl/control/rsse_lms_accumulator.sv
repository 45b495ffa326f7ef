module rsse_lms_accumulator
  import rsse_pkg::*;
#(
  localparam int HISTORY_BEATS = (TAPS + 5) / 6,
  localparam int WINDOW = 6 * (HISTORY_BEATS + 5)
)
(
  input  logic                   datapath_clk,
  input  logic                   core_reset,
  input  logic [3:0]             phase,
  input  logic [3:0]             step_shift,
  input  logic [WINDOW-1:0][2:0] symbol_window,
  input  logic [5:0][15:0]       weighted_error,
  input  logic [TAPS:1][17:0]    working_taps,
  output logic [TAPS:1][17:0]    adapted_taps
);

  // the beat of the term stage is four slots behind the newest in the window
  localparam int POSITION = 24;
  localparam int OPERANDS = 9;
  localparam logic [24:0] OFFSET = 25'(-(6 * 131072));

  logic [5:0][17:0]                  single_next;
  logic [5:0][17:0]                  triple_next;
  logic [5:0][17:0]                  single;
  logic [5:0][17:0]                  triple;
  logic [TAPS:1][5:0][17:0]          terms;
  logic [TAPS:1][5:0]                carries;
  logic [TAPS:1][OPERANDS-1:0][24:0] operands;
  logic [TAPS:1][24:0]               sum_next;
  logic [TAPS:1][24:0]               carry_next;
  logic [TAPS:1][24:0]               block_sum;
  logic [TAPS:1][24:0]               block_carry;
  logic [TAPS:1][24:0]               accumulator;
  logic [TAPS:1][24:0]               increments;
  logic [TAPS:1][24:0]               coarse;
  logic [TAPS:1][24:0]               fine;
  logic [TAPS:1][18:0]               limited;
  logic [TAPS:1][19:0]               updated;
  logic [TAPS:1][17:0]               adapted_next;
  logic                              restart;
  logic                              shift_coarse;
  logic                              shift_fine;

  // W(n) * a(n - k) is the returned term plus its carry, so a negative symbol inverts the magnitude
  function automatic logic [18:0] product(input logic [2:0] symbol,
                                          input logic [17:0] single_value,
                                          input logic [17:0] triple_value);
    logic [17:0] magnitude;
    magnitude = symbol[0] ? triple_value : single_value;
    if (!symbol[2]) begin
      product = '0;
    end else if (symbol[1]) begin
      product = {1'b1, ~magnitude};
    end else begin
      product = {1'b0, magnitude};
    end
  endfunction

  // single and triple weighted errors
  for (genvar i = 0; i < 6; i++) begin : lane
    assign single_next[i] = {{2{weighted_error[i][15]}}, weighted_error[i]};
    assign triple_next[i] = {{2{weighted_error[i][15]}}, weighted_error[i]}
                          + {weighted_error[i][15], weighted_error[i], 1'b0};
  end

  always_ff @(posedge datapath_clk) begin
    single <= single_next;
    triple <= triple_next;
  end

  // the first beat of a block reaches the sums in phase 5
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      restart <= 1'b0;
      shift_coarse <= 1'b0;
      shift_fine <= 1'b0;
    end else begin
      restart <= phase == 4'd4;
      shift_coarse <= phase == 4'd5;
      shift_fine <= phase == 4'd6;
    end
  end

  // block sums are kept in carry-save form at their full width. Every term's sign bit is inverted and the offset
  // restores the sum, while the carries of the negated terms fill free carry bits of the tree.
  for (genvar k = 1; k <= TAPS; k++) begin : tap
    for (genvar i = 0; i < 6; i++) begin : lane
      assign {carries[k][i], terms[k][i]} = product(symbol_window[POSITION+5-i+k], single[i], triple[i]);
      assign operands[k][i] = {7'd0, !terms[k][i][17], terms[k][i][16:0]};
    end

    assign operands[k][6] = OFFSET;
    assign operands[k][7] = restart ? '0 : block_sum[k];
    assign operands[k][8] = restart ? '0 : block_carry[k];

    rsse_carry_save_tree #(
      .COUNT(OPERANDS),
      .WIDTH(25),
      .INJECTS(6)
    ) u_tree (
      .operands(operands[k]),
      .injections(carries[k]),
      .sum(sum_next[k]),
      .carry(carry_next[k])
    );

    // step shift after the block sum, first by four times the upper bits and then by the lower bits
    assign accumulator[k] = block_sum[k] + block_carry[k];
    assign coarse[k] = $signed(increments[k]) >>> {step_shift[3:2], 2'b00};
    assign fine[k] = $signed(increments[k]) >>> step_shift[1:0];

    // updated taps, formed ahead of the boundary
    // an increment beyond 2^18 saturates any tap, so it is clamped to 19 bits first
    assign limited[k] = ($signed(increments[k]) > 25'sd262143) ? 19'h3ffff
                      : ($signed(increments[k]) < -25'sd262144) ? 19'h40000
                      : increments[k][18:0];
    assign updated[k] = {{2{working_taps[k][17]}}, working_taps[k]} + {limited[k][18], limited[k]};
    assign adapted_next[k] = ($signed(updated[k]) > 20'sd131071) ? 18'h1ffff
                           : ($signed(updated[k]) < -20'sd131072) ? 18'h20000
                           : updated[k][17:0];
  end

  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      block_sum <= '0;
      block_carry <= '0;
    end else begin
      block_sum <= sum_next;
      block_carry <= carry_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      increments <= '0;
    end else if (restart) begin
      increments <= accumulator;
    end else if (shift_coarse) begin
      increments <= coarse;
    end else if (shift_fine) begin
      increments <= fine;
    end
  end

  always_ff @(posedge datapath_clk) begin
    adapted_taps <= adapted_next;
  end

endmodule
