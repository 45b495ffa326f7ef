module rsse_error_path
  import rsse_pkg::*;
#(
  localparam int HISTORY_BEATS = (TAPS + 5) / 6,
  localparam int WINDOW = 6 * (HISTORY_BEATS + 5),
  localparam int OPERANDS = TAPS + 3
)
(
  input  logic                   datapath_clk,
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   reset_sync_n,
  input  logic                   advance,
  input  logic [8:0]             beat_position,
  input  logic [TAPS:0][9:0]     coefficients,
  input  logic                   echo_enable,
  input  logic [35:0]            line_symbols,
  input  logic [47:0]            line_samples,
  output logic [WINDOW-1:0][2:0] symbol_window,
  output logic [5:0][15:0]       weighted_error,
  output logic [47:0]            echo_err_data
);

  // window entry q holds {valid, negative, magnitude three} of symbol 6 * newest + 5 - q
  logic                   live;
  logic                   load_coefficients;
  logic [WINDOW-1:0][2:0] window;
  logic [2:0][5:0][3:0]   reliability;
  logic [5:0][7:0]        samples;
  logic                   valid_captured;
  logic                   valid_partial;
  logic                   valid_error;

  logic [12:0]            main_single;
  logic [12:0]            main_triple;
  logic [TAPS:1][11:0]    tap_single;
  logic [TAPS:1][11:0]    tap_triple;

  logic [5:0][12:0]               main_term;
  logic [5:0][TAPS:1][11:0]       tap_terms;
  logic [5:0][TAPS:0]             carries;
  logic [5:0][OPERANDS-1:0][15:0] operands;
  logic [5:0][15:0]               sum_next;
  logic [5:0][15:0]               carry_next;
  logic [5:0][15:0]               error_sum;
  logic [5:0][15:0]               error_carry;
  logic [5:0][15:0]               error_next;
  logic [5:0][11:0]               clamped_next;
  logic [5:0][11:0]               clamped;
  logic [5:0][15:0]               weighted_next;
  logic [5:0][7:0]                echo_next;
  logic [5:0][2:0]                newest;
  logic [5:0][3:0]                newest_reliability;
  logic [5:0][7:0]                newest_samples;
  logic [12:0]                    main_triple_next;
  logic [TAPS:1][11:0]            tap_single_next;
  logic [TAPS:1][11:0]            tap_triple_next;

  // -value * a(n) is the returned term plus its carry, so a positive symbol inverts the magnitude
  function automatic logic [13:0] main_product(input logic [2:0] symbol,
                                               input logic [12:0] single,
                                               input logic [12:0] triple);
    logic [12:0] magnitude;
    magnitude = symbol[0] ? triple : single;
    if (!symbol[2]) begin
      main_product = '0;
    end else if (!symbol[1]) begin
      main_product = {1'b1, ~magnitude};
    end else begin
      main_product = {1'b0, magnitude};
    end
  endfunction

  function automatic logic [12:0] tap_product(input logic [2:0] symbol,
                                              input logic [11:0] single,
                                              input logic [11:0] triple);
    logic [11:0] magnitude;
    magnitude = symbol[0] ? triple : single;
    if (!symbol[2]) begin
      tap_product = '0;
    end else if (!symbol[1]) begin
      tap_product = {1'b1, ~magnitude};
    end else begin
      tap_product = {1'b0, magnitude};
    end
  endfunction

  // symbols reach the unit from beat 0 on, in advance cycle 288
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      live <= 1'b0;
    end else if (beat_position == 9'(LATENCY_SYMBOLS)) begin
      live <= 1'b1;
    end
  end

  // line capture
  for (genvar i = 0; i < 6; i++) begin : capture
    assign newest[5-i] = {live, live && !line_symbols[6*i+1], live && (line_symbols[6*i+1] == line_symbols[6*i])};
    assign newest_reliability[i] = live ? line_symbols[6*i+2 +: 4] : 4'd0;
    assign newest_samples[i] = live ? line_samples[8*i +: 8] : 8'd0;
  end

  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      window <= '0;
      reliability <= '0;
      samples <= '0;
      valid_captured <= 1'b0;
    end else begin
      window <= {window[WINDOW-7:0], newest};
      reliability <= {reliability[1:0], newest_reliability};
      samples <= newest_samples;
      valid_captured <= live;
    end
  end

  assign symbol_window = window;

  // error coefficient set, a copy of the set in place at the boundary, taken in the boundary's first advance cycle
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      load_coefficients <= 1'b1;
    end else begin
      load_coefficients <= beat_position[3:0] == 4'd15;
    end
  end

  assign main_triple_next = {3'd0, coefficients[0]} + {2'd0, coefficients[0], 1'b0};

  for (genvar k = 1; k <= TAPS; k++) begin : coefficient
    assign tap_single_next[k] = {{2{coefficients[k][9]}}, coefficients[k]};
    assign tap_triple_next[k] = {{2{coefficients[k][9]}}, coefficients[k]}
                              + {coefficients[k][9], coefficients[k], 1'b0};
  end

  always_ff @(posedge datapath_clk) begin
    if (load_coefficients) begin
      main_single <= {3'd0, coefficients[0]};
      main_triple <= main_triple_next;
      tap_single <= tap_single_next;
      tap_triple <= tap_triple_next;
    end
  end

  // every term's sign bit is inverted so that all operands are unsigned, and the offset restores the sum. The carries
  // of the negated terms fill the free carry bits of the tree, which has exactly one per carry.
  localparam logic [15:0] OFFSET = 16'(-(512 + 4096 + TAPS * 2048));

  for (genvar i = 0; i < 6; i++) begin : lane
    assign {carries[i][0], main_term[i]} = main_product(window[5-i], main_single, main_triple);
    assign operands[i][0] = {6'd0, !samples[i][7], samples[i][6:0], 2'b00};
    assign operands[i][1] = {3'd0, !main_term[i][12], main_term[i][11:0]};
    assign operands[i][TAPS+2] = OFFSET;

    for (genvar k = 1; k <= TAPS; k++) begin : tap
      assign {carries[i][k], tap_terms[i][k]} = tap_product(window[5-i+k], tap_single[k], tap_triple[k]);
      assign operands[i][1+k] = {4'd0, !tap_terms[i][k][11], tap_terms[i][k][10:0]};
    end

    rsse_carry_save_tree #(
      .COUNT(OPERANDS),
      .WIDTH(16),
      .INJECTS(TAPS + 1)
    ) u_tree (
      .operands(operands[i]),
      .injections(carries[i]),
      .sum(sum_next[i]),
      .carry(carry_next[i])
    );

    // error and clamp
    assign error_next[i] = error_sum[i] + error_carry[i];
    assign clamped_next[i] = ($signed(error_next[i]) > 16'sd2047) ? 12'h7ff
                           : ($signed(error_next[i]) < -16'sd2048) ? 12'h800
                           : error_next[i][11:0];

    // weighted error and echo error
    assign weighted_next[i] = $signed({12'd0, reliability[2][i]}) * $signed({{4{clamped[i][11]}}, clamped[i]});
    assign echo_next[i] = ($signed(weighted_next[i][15:6]) > 10'sd127) ? 8'h7f
                        : ($signed(weighted_next[i][15:6]) < -10'sd128) ? 8'h80
                        : weighted_next[i][13:6];
  end

  always_ff @(posedge datapath_clk) begin
    error_sum <= sum_next;
    error_carry <= carry_next;
  end

  always_ff @(posedge datapath_clk) begin
    clamped <= clamped_next;
  end

  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      valid_partial <= 1'b0;
      valid_error <= 1'b0;
    end else begin
      valid_partial <= valid_captured;
      valid_error <= valid_partial;
    end
  end

  always_ff @(posedge datapath_clk) begin
    weighted_error <= weighted_next;
  end

  // the port register runs on the free clock so that it is zero in every frozen cycle, and it takes the
  // synchronizer's reset, which falls at once, because the registered core reset is one edge late
  always_ff @(posedge core_clk) begin
    if (reset_sync_n && !core_reset && advance && valid_error && echo_enable) begin
      echo_err_data <= echo_next;
    end else begin
      echo_err_data <= '0;
    end
  end

endmodule
