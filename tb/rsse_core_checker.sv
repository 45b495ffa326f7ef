module rsse_core_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sample_in_valid,
  input  logic [35:0] sym_out_data,
  input  logic        sym_out_valid,
  input  logic [47:0] echo_err_data,
  input  logic [1:0]  expect_mode,
  input  logic        strict_beats,
  input  logic        echo_disabled,
  output int          errors,
  output int          cycle,
  output int          release_edges,
  output int          beat_count,
  output int          symbol_pointer,
  output int          echo_pointer,
  output int          recorded_symbols,
  output int          recorded_echo,
  output int          first_output_cycle,
  output int          last_output_cycle,
  output int          output_beats
);

  import rsse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES_MAX = 32768;
  localparam int PRINT_LIMIT = 12;

  localparam logic [1:0] MODE_RULES = 2'd0;
  localparam logic [1:0] MODE_VECTORS = 2'd1;
  localparam logic [1:0] MODE_RECORD = 2'd2;
  localparam logic [1:0] MODE_REPLAY = 2'd3;

  logic [35:0] symbols_expected [LINES_MAX];
  logic [47:0] echo_expected [LINES_MAX];
  int          symbols_loaded = 0;
  int          echo_loaded = 0;

  // state of the cycle that the last rising edge started
  // checks start once the power-on reset has had 16 edges to clear the design, and hold from then on
  bit          armed = 1'b0;
  int          reset_edges = 0;
  bit          origin_set = 1'b0;
  bit          reset_window = 1'b1;
  bit          expect_valid = 1'b0;
  bit          expect_echo = 1'b0;
  int          expect_symbol_beat = 0;
  int          expect_echo_beat = 0;
  bit          previous_accepted = 1'b0;
  int          previous_beat = 0;
  logic [35:0] last_symbols = '0;
  bit          last_symbols_known = 1'b0;

  int          valid_failures = 0;
  int          symbol_failures = 0;
  int          echo_failures = 0;
  int          zero_failures = 0;
  int          hold_failures = 0;
  int          unknown_failures = 0;
  int          beat_failures = 0;

  initial begin
    errors = 0;
    cycle = -1000000;
    release_edges = 0;
    beat_count = 0;
    symbol_pointer = 0;
    echo_pointer = 0;
    recorded_symbols = 0;
    recorded_echo = 0;
    first_output_cycle = -1;
    last_output_cycle = -1;
    output_beats = 0;
  end

  task automatic load_vectors(input string directory, input int symbol_lines, input int echo_lines);
    if (symbol_lines > LINES_MAX || echo_lines > LINES_MAX) begin
      $display("check failed: %s holds more output lines than the bench can store (%0d)", directory, LINES_MAX);
      errors++;
      return;
    end
    if (symbol_lines > 0) begin
      $readmemh({directory, "/symbols.hex"}, symbols_expected, 0, symbol_lines - 1);
    end
    if (echo_lines > 0) begin
      $readmemh({directory, "/echo.hex"}, echo_expected, 0, echo_lines - 1);
    end
    symbols_loaded = symbol_lines;
    echo_loaded = echo_lines;
  endtask

  function automatic string lanes_differing(input logic [35:0] expected, input logic [35:0] actual);
    string text;
    text = "";
    for (int i = 0; i < 6; i++) begin
      if (expected[6*i +: 6] !== actual[6*i +: 6]) begin
        text = {text, $sformatf(" lane%0d(code %0d/%0d rel %0d/%0d)", i, expected[6*i +: 2], actual[6*i +: 2],
                                expected[6*i + 2 +: 4], actual[6*i + 2 +: 4])};
      end
    end
    return text;
  endfunction

  // outputs are sampled at the rising edge that ends their cycle, as the next stage takes them, and then the
  // schedule moves on to the cycle that the edge starts
  always @(posedge core_clk) begin
    if (armed) begin
      check_outputs(!core_rst_n);
    end
    cycle++;
    if (!core_rst_n) begin
      if (reset_edges < 16) begin
        reset_edges++;
      end
      armed = armed || reset_edges >= 16;
      release_edges = 0;
      reset_window = 1'b1;
      expect_valid = 1'b0;
      expect_echo = 1'b0;
      previous_accepted = 1'b0;
      beat_count = 0;
      if (expect_mode != MODE_VECTORS) begin
        symbol_pointer = 0;
        echo_pointer = 0;
      end
      if (sample_in_valid && strict_beats) begin
        report_beat("a beat is driven while core_rst_n is low, where it is not accepted");
      end
    end else begin
      if (release_edges < 1000000) begin
        release_edges++;
      end
      if (release_edges == 8 && !origin_set) begin
        origin_set = 1'b1;
        cycle = 0;
      end
      reset_window = release_edges < 8;
      expect_valid = previous_accepted && previous_beat >= LATENCY_SYMBOLS;
      expect_echo = previous_accepted && previous_beat >= LATENCY_ECHO;
      expect_symbol_beat = previous_beat - LATENCY_SYMBOLS;
      expect_echo_beat = previous_beat - LATENCY_ECHO;
      previous_accepted = sample_in_valid === 1'b1 && release_edges >= 8 && armed;
      previous_beat = beat_count;
      if (previous_accepted) begin
        beat_count++;
      end
      if (sample_in_valid && release_edges < 8 && armed) begin
        report_beat($sformatf("a beat is driven at rising edge %0d after the release of core_rst_n, before the first accepted edge (8)",
                              release_edges));
      end
    end
  end

  task automatic report_beat(input string text);
    beat_failures++;
    errors++;
    if (beat_failures <= PRINT_LIMIT) begin
      $display("check failed: cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    end
  endtask

  task automatic report(input string kind, inout int count, input string text);
    count++;
    errors++;
    if (count <= PRINT_LIMIT) begin
      $display("check failed: cycle %0d (%0.3f ns): %s: %s", cycle, $realtime, kind, text);
    end else if (count == PRINT_LIMIT + 1) begin
      $display("check failed: cycle %0d: %s: further failures of this check are counted, not printed", cycle, kind);
    end
  endtask

  // a reset asserted during the cycle may clear the outputs before the edge
  task automatic check_outputs(input bit reset_asserted);
    bit symbols_dropped;
    bit echo_dropped;
    symbols_dropped = reset_asserted && sym_out_valid === 1'b0;
    echo_dropped = reset_asserted && echo_err_data === '0;
    begin
      if ($isunknown(sym_out_valid) || $isunknown(echo_err_data) || (sym_out_valid === 1'b1 && $isunknown(sym_out_data))) begin
        report("unknown output", unknown_failures,
               $sformatf("sym_out_valid %b sym_out_data %h echo_err_data %h", sym_out_valid, sym_out_data, echo_err_data));
      end

      if (sym_out_valid !== expect_valid && !symbols_dropped) begin
        if (expect_valid) begin
          report("sym_out_valid", valid_failures,
                 $sformatf("low, but the cycle follows the advance cycle of beat t = %0d (symbols of beat %0d)",
                           expect_symbol_beat + LATENCY_SYMBOLS, expect_symbol_beat));
        end else if (reset_window) begin
          report("sym_out_valid", valid_failures, "high while the core reset is in effect");
        end else begin
          report("sym_out_valid", valid_failures,
                 "high in a cycle that does not follow the advance cycle of a beat t >= 287");
        end
      end

      if (expect_valid) begin
        if (expect_mode == MODE_VECTORS) begin
          if (symbol_pointer >= symbols_loaded) begin
            report("sym_out_data", symbol_failures,
                   $sformatf("output beat %0d is beyond the %0d lines of symbols.hex", symbol_pointer, symbols_loaded));
          end else if (sym_out_valid === 1'b1 && sym_out_data !== symbols_expected[symbol_pointer]) begin
            report("sym_out_data", symbol_failures,
                   $sformatf("symbols.hex line %0d (beat %0d of the stream): expected %h, got %h,%s", symbol_pointer,
                             expect_symbol_beat, symbols_expected[symbol_pointer], sym_out_data,
                             lanes_differing(symbols_expected[symbol_pointer], sym_out_data)));
          end
        end else if (expect_mode == MODE_RECORD) begin
          if (symbols_dropped) begin
            report("sym_out_data", symbol_failures, "a reset came during the record of the reference stream");
          end else if (symbol_pointer < LINES_MAX) begin
            symbols_expected[symbol_pointer] = sym_out_data;
          end
        end else if (expect_mode == MODE_REPLAY) begin
          if (symbol_pointer >= recorded_symbols) begin
            report("sym_out_data", symbol_failures,
                   $sformatf("replay output beat %0d is beyond the %0d recorded", symbol_pointer, recorded_symbols));
          end else if (sym_out_valid === 1'b1 && sym_out_data !== symbols_expected[symbol_pointer]) begin
            report("sym_out_data", symbol_failures,
                   $sformatf("replay of beat %0d: recorded %h, got %h,%s", symbol_pointer,
                             symbols_expected[symbol_pointer], sym_out_data,
                             lanes_differing(symbols_expected[symbol_pointer], sym_out_data)));
          end
        end
        symbol_pointer++;
      end

      if (expect_echo && !echo_dropped) begin
        if (echo_disabled && echo_err_data !== '0) begin
          report("echo_err_data", zero_failures,
                 $sformatf("%h for beat %0d while CTRL.ENABLE is clear", echo_err_data, expect_echo_beat));
        end
        if (expect_mode == MODE_VECTORS) begin
          if (echo_pointer >= echo_loaded) begin
            report("echo_err_data", echo_failures,
                   $sformatf("echo beat %0d is beyond the %0d lines of echo.hex", echo_pointer, echo_loaded));
          end else if (echo_err_data !== echo_expected[echo_pointer]) begin
            report("echo_err_data", echo_failures,
                   $sformatf("echo.hex line %0d (beat %0d of the stream): expected %h, got %h", echo_pointer,
                             expect_echo_beat, echo_expected[echo_pointer], echo_err_data));
          end
        end else if (expect_mode == MODE_RECORD) begin
          if (echo_pointer < LINES_MAX) begin
            echo_expected[echo_pointer] = echo_err_data;
          end
        end else if (expect_mode == MODE_REPLAY) begin
          if (echo_pointer >= recorded_echo) begin
            report("echo_err_data", echo_failures,
                   $sformatf("replay echo beat %0d is beyond the %0d recorded", echo_pointer, recorded_echo));
          end else if (echo_err_data !== echo_expected[echo_pointer]) begin
            report("echo_err_data", echo_failures,
                   $sformatf("replay of echo beat %0d: recorded %h, got %h", echo_pointer,
                             echo_expected[echo_pointer], echo_err_data));
          end
        end
        echo_pointer++;
      end else if (expect_echo) begin
        echo_pointer++;
      end else if (echo_err_data !== '0) begin
        report("echo_err_data", zero_failures,
               $sformatf("%h in a cycle that does not follow the advance cycle of a beat t >= 291", echo_err_data));
      end

      if (expect_mode == MODE_RECORD) begin
        recorded_symbols = symbol_pointer;
        recorded_echo = echo_pointer;
      end

      // sym_out_data may change only with sym_out_valid, outside the core reset
      if (sym_out_valid !== 1'b1 && !reset_window && !reset_asserted && last_symbols_known &&
          sym_out_data !== last_symbols) begin
        report("sym_out_data", hold_failures,
               $sformatf("changed from %h to %h while sym_out_valid is low", last_symbols, sym_out_data));
      end
      last_symbols = sym_out_data;
      last_symbols_known = !reset_window && !reset_asserted;

      if (sym_out_valid === 1'b1) begin
        if (first_output_cycle < 0) begin
          first_output_cycle = cycle;
        end
        last_output_cycle = cycle;
        output_beats++;
      end
    end
  endtask

endmodule
