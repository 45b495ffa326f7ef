module rsse_lms_accumulator
  import rsse_pkg::*;
#(
  localparam int HISTORY_BEATS = (TAPS + 5) / 6,
  localparam int WINDOW = 6 * (HISTORY_BEATS + 4)
)
(
  input  logic                   datapath_clk,
  input  logic                   core_reset,
  input  logic [3:0]             phase,
  input  logic [3:0]             step_shift,
  input  logic [WINDOW-1:0][2:0] symbol_window,
  input  logic [5:0][15:0]       weighted_error,
  input  logic [5:0][17:0]       weighted_error_triple,
  output logic [TAPS:1][18:0]    increments
);

  // the weighted errors belong to the beat three slots behind the newest in the window
  localparam int POSITION = 18;
  localparam int OPERANDS = 13;
  localparam logic [20:0] OFFSET = 21'(-(6 * 131072));

  logic [5:0][17:0]                  single;
  logic [TAPS:1][5:0][17:0]          terms;
  logic [TAPS:1][5:0]                carries;
  logic [TAPS:1][OPERANDS-1:0][20:0] operands;
  logic [TAPS:1][20:0]               beat_sum_next;
  logic [TAPS:1][20:0]               beat_sum;
  logic [TAPS:1][24:0]               accumulator;
  logic [TAPS:1][24:0]               shifted;
  logic [TAPS:1][18:0]               increment_next;
  logic                              restart;

  // W(n) * a(n - k) is the returned term plus its carry; a negative symbol inverts the magnitude
  function automatic logic [18:0] product(input logic [2:0] symbol,
                                          input logic [17:0] single_value,
                                          input logic [17:0] triple_value);
    logic [17:0] magnitude;
    magnitude = (symbol[1] == symbol[0]) ? triple_value : single_value;
    if (!symbol[2]) begin
      product = '0;
    end else if (symbol[1]) begin
      product = {1'b0, magnitude};
    end else begin
      product = {1'b1, ~magnitude};
    end
  endfunction

  // the first beat of a block reaches the accumulators in phase 5
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      restart <= 1'b0;
    end else begin
      restart <= phase == 4'd4;
    end
  end

  // beat sums, every term with its sign bit inverted and the offset restoring the sum
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      single[i] = {{2{weighted_error[i][15]}}, weighted_error[i]};
    end
    for (int k = 1; k <= TAPS; k++) begin
      for (int i = 0; i < 6; i++) begin
        {carries[k][i], terms[k][i]} = product(symbol_window[POSITION+5-i+k], single[i], weighted_error_triple[i]);
        operands[k][i] = {3'd0, !terms[k][i][17], terms[k][i][16:0]};
        operands[k][6+i] = {20'd0, carries[k][i]};
      end
      operands[k][12] = OFFSET;
      beat_sum_next[k] = '0;
      for (int j = 0; j < OPERANDS; j++) begin
        beat_sum_next[k] = beat_sum_next[k] + operands[k][j];
      end
    end
  end

  // block sums
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      beat_sum <= '0;
      accumulator <= '0;
    end else begin
      beat_sum <= beat_sum_next;
      for (int k = 1; k <= TAPS; k++) begin
        if (restart) begin
          accumulator[k] <= {{4{beat_sum[k][20]}}, beat_sum[k]};
        end else begin
          accumulator[k] <= accumulator[k] + {{4{beat_sum[k][20]}}, beat_sum[k]};
        end
      end
    end
  end

  // step shift and clamp of a finished block; beyond 2^18 the tap saturates either way
  always_comb begin
    for (int k = 1; k <= TAPS; k++) begin
      shifted[k] = $signed(accumulator[k]) >>> step_shift;
      if ($signed(shifted[k]) > 25'sd262143) begin
        increment_next[k] = 19'h3ffff;
      end else if ($signed(shifted[k]) < -25'sd262144) begin
        increment_next[k] = 19'h40000;
      end else begin
        increment_next[k] = shifted[k][18:0];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      increments <= '0;
    end else if (restart) begin
      increments <= increment_next;
    end
  end

endmodule
