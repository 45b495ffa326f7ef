module rsse_error_path
  import rsse_pkg::*;
#(
  localparam int HISTORY_BEATS = (TAPS + 5) / 6,
  localparam int WINDOW = 6 * (HISTORY_BEATS + 4),
  localparam int TERMS = TAPS + 2,
  localparam int GROUP = (TERMS + 2) / 3
)
(
  input  logic                   datapath_clk,
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   advance,
  input  logic [8:0]             beat_position,
  input  logic [TAPS:0][9:0]     coefficients,
  input  logic                   echo_enable,
  input  logic [35:0]            line_symbols,
  input  logic [47:0]            line_samples,
  output logic [WINDOW-1:0][2:0] symbol_window,
  output logic [5:0][15:0]       weighted_error,
  output logic [5:0][17:0]       weighted_error_triple,
  output logic [47:0]            echo_err_data
);

  // a window entry is {valid, code}; entry q holds symbol 6 * newest + 5 - q
  logic                   live;
  logic                   load_coefficients;
  logic [WINDOW-1:0][2:0] window;
  logic [2:0][5:0][3:0]   reliability;
  logic [5:0][7:0]        samples;
  logic                   valid_captured;
  logic                   valid_partial;
  logic                   valid_error;

  logic [15:0]            main_single;
  logic [15:0]            main_triple;
  logic [TAPS:1][15:0]    tap_single;
  logic [TAPS:1][15:0]    tap_triple;

  logic [5:0][TERMS-1:0][15:0] terms;
  logic [5:0][TERMS-1:0]       carries;
  logic [5:0][2:0][15:0]       partial_next;
  logic [5:0][2:0][15:0]       partial;
  logic [5:0][15:0]            error_next;
  logic [5:0][11:0]            clamped_next;
  logic [5:0][11:0]            clamped;
  logic [5:0][5:0]             reliability_triple;
  logic [5:0][15:0]            weighted_next;
  logic [5:0][17:0]            weighted_triple_next;
  logic [5:0][7:0]             echo_next;

  // -value * a(n) as a magnitude, inverted for a positive symbol, and its carry
  function automatic logic [16:0] negated_product(input logic [2:0] symbol,
                                                  input logic [15:0] single,
                                                  input logic [15:0] triple);
    logic [15:0] magnitude;
    magnitude = (symbol[1] == symbol[0]) ? triple : single;
    if (!symbol[2]) begin
      negated_product = '0;
    end else if (symbol[1]) begin
      negated_product = {1'b1, ~magnitude};
    end else begin
      negated_product = {1'b0, magnitude};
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
  always_ff @(posedge datapath_clk) begin
    if (core_reset) begin
      window <= '0;
      reliability <= '0;
      samples <= '0;
      valid_captured <= 1'b0;
    end else begin
      for (int q = 6; q < WINDOW; q++) begin
        window[q] <= window[q-6];
      end
      for (int i = 0; i < 6; i++) begin
        window[5-i] <= live ? {1'b1, line_symbols[6*i +: 2]} : 3'b000;
        reliability[0][i] <= live ? line_symbols[6*i+2 +: 4] : 4'd0;
        samples[i] <= live ? line_samples[8*i +: 8] : 8'd0;
      end
      reliability[1] <= reliability[0];
      reliability[2] <= reliability[1];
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

  always_ff @(posedge datapath_clk) begin
    if (load_coefficients) begin
      main_single <= {6'd0, coefficients[0]};
      main_triple <= {6'd0, coefficients[0]} + {5'd0, coefficients[0], 1'b0};
      for (int k = 1; k <= TAPS; k++) begin
        tap_single[k] <= {{6{coefficients[k][9]}}, coefficients[k]};
        tap_triple[k] <= {{6{coefficients[k][9]}}, coefficients[k]} + {{5{coefficients[k][9]}}, coefficients[k], 1'b0};
      end
    end
  end

  // error terms and partial sums
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      terms[i][0] = {{6{samples[i][7]}}, samples[i], 2'b00};
      carries[i][0] = 1'b0;
      {carries[i][1], terms[i][1]} = negated_product(window[5-i], main_single, main_triple);
      for (int k = 1; k <= TAPS; k++) begin
        {carries[i][k+1], terms[i][k+1]} = negated_product(window[5-i+k], tap_single[k], tap_triple[k]);
      end
      for (int g = 0; g < 3; g++) begin
        partial_next[i][g] = '0;
        for (int j = g * GROUP; j < (g + 1) * GROUP; j++) begin
          if (j < TERMS) begin
            partial_next[i][g] = partial_next[i][g] + terms[i][j] + {15'd0, carries[i][j]};
          end
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    partial <= partial_next;
  end

  // error and clamp
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      error_next[i] = partial[i][0] + partial[i][1] + partial[i][2];
      if ($signed(error_next[i]) > 16'sd2047) begin
        clamped_next[i] = 12'h7ff;
      end else if ($signed(error_next[i]) < -16'sd2048) begin
        clamped_next[i] = 12'h800;
      end else begin
        clamped_next[i] = error_next[i][11:0];
      end
    end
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

  // weighted error and echo error
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      reliability_triple[i] = {2'd0, reliability[2][i]} + {1'b0, reliability[2][i], 1'b0};
      weighted_next[i] = $signed({12'd0, reliability[2][i]}) * $signed({{4{clamped[i][11]}}, clamped[i]});
      weighted_triple_next[i] = $signed({12'd0, reliability_triple[i]}) * $signed({{6{clamped[i][11]}}, clamped[i]});
      if ($signed(weighted_next[i][15:6]) > 10'sd127) begin
        echo_next[i] = 8'h7f;
      end else if ($signed(weighted_next[i][15:6]) < -10'sd128) begin
        echo_next[i] = 8'h80;
      end else begin
        echo_next[i] = weighted_next[i][13:6];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    weighted_error <= weighted_next;
    weighted_error_triple <= weighted_triple_next;
  end

  // the port register runs on the free clock so that it is zero in every frozen cycle
  always_ff @(posedge core_clk) begin
    if (!core_reset && advance && valid_error && echo_enable) begin
      echo_err_data <= echo_next;
    end else begin
      echo_err_data <= '0;
    end
  end

endmodule
