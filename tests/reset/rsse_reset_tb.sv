`timescale 1ns/1ps

module rsse_reset_tb;
  import rsse_pkg::*;

  localparam int BEATS = 300;
  localparam int PAUSE_AFTER = 150;
  localparam int PAUSE_CYCLES = 3;
  localparam int FIRST_BEAT_EDGE = 8;
  localparam int RING_FIRST_EDGE = 4;
  localparam int EDGES = 1024;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic [47:0]            sample_in_data = '0;
  logic                   sample_in_valid = 1'b0;
  logic [47:0]            echo_err_data;
  logic [35:0]            sym_out_data;
  logic                   sym_out_valid;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b1;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_out_data;
  logic                   ring_out_valid;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rsse_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in_data(sample_in_data),
    .sample_in_valid(sample_in_valid),
    .echo_err_data(echo_err_data),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #0.533 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // failures
  int failures = 0;
  int checks = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("check failed at %0t ps: %s", $time, message);
    end
  endtask

  // both resets together, each at the minimum low time of 40 ns, with the input idle
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    #20.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // core edges, numbered from the first rising edge after the release
  int core_edge = 0;
  int core_reset_edges = 0;
  int beat = 0;
  int first_valid_edge = -1;
  int valid_count = 0;
  int echo_count = 0;
  int data_unknown_beats = 0;
  bit expect_valid [EDGES];
  bit expect_echo [EDGES];

  initial begin
    for (int n = 0; n < EDGES; n++) begin
      expect_valid[n] = 1'b0;
      expect_echo[n] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_edges++;
    if (core_released) core_edge++;

    // outputs of the cycle that this edge ends
    if (core_released || core_reset_edges >= 2) begin
      checks++;
      if ((^sym_out_valid) === 1'bx) fail("sym_out_valid unknown");
      if ((^echo_err_data) === 1'bx) fail($sformatf("echo_err_data unknown (%h)", echo_err_data));
      if ((^scan_out) === 1'bx) fail($sformatf("scan_out unknown (%h)", scan_out));
      if (!core_released) begin
        if (sym_out_valid !== 1'b0) fail("sym_out_valid not low while the core reset acts");
        if (echo_err_data !== '0) fail("echo_err_data not zero while the core reset acts");
      end else begin
        if (sym_out_valid !== expect_valid[core_edge]) begin
          fail($sformatf("sym_out_valid %b at edge %0d, expected %b", sym_out_valid, core_edge, expect_valid[core_edge]));
        end
        if (!expect_echo[core_edge] && echo_err_data !== '0) begin
          fail($sformatf("echo_err_data %h at edge %0d before its beat", echo_err_data, core_edge));
        end
      end
      if (sym_out_valid === 1'b1) begin
        valid_count++;
        if (first_valid_edge < 0) first_valid_edge = core_edge;
        if ((^sym_out_data) === 1'bx) data_unknown_beats++;
      end
      if (expect_echo[core_edge]) echo_count++;
    end

    // beats taken at this edge
    if (core_released && sample_in_valid === 1'b1) begin
      if (beat >= LATENCY_SYMBOLS) expect_valid[core_edge + 2] = 1'b1;
      if (beat >= LATENCY_ECHO) expect_echo[core_edge + 2] = 1'b1;
      beat++;
    end
  end

  always @(posedge core_rst_n) begin
    core_released = 1'b1;
    $display("core reset released at %0t ps", $time);
  end
  always @(posedge ring_rst_n) ring_released = 1'b1;

  // beats from the 8th edge after the release, with one pause
  function automatic logic [7:0] line_sample();
    logic [7:0] level;
    case ($urandom % 4)
      0: level = -8'd96;
      1: level = -8'd32;
      2: level = 8'd32;
      default: level = 8'd96;
    endcase
    return level + 8'($urandom % 16) - 8'd8;
  endfunction

  initial begin
    int sent;
    sent = 0;
    wait (core_released);
    repeat (FIRST_BEAT_EDGE - 1) @(posedge core_clk);
    while (sent < BEATS) begin
      @(negedge core_clk);
      if (sent == PAUSE_AFTER && sample_in_valid) begin
        sample_in_valid = 1'b0;
        repeat (PAUSE_CYCLES - 1) @(negedge core_clk);
        continue;
      end
      for (int i = 0; i < 6; i++) begin
        sample_in_data[8*i +: 8] = line_sample();
      end
      sample_in_valid = 1'b1;
      sent++;
    end
    @(negedge core_clk);
    sample_in_valid = 1'b0;
  end

  // ring master, one frame at a time
  logic [15:0] reply [2];
  int reply_words = 0;
  int ring_checks = 0;
  int ring_reset_edges = 0;

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_data = header;
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [15:0] expected);
    reply_words = 0;
    ring_frame({8'h00, address}, 16'h0000);
    for (int n = 0; n < 40 && reply_words < 2; n++) @(posedge ring_clk);
    #1;
    if (reply_words < 2) begin
      fail($sformatf("no reply to the read of address %h", address));
    end else begin
      if (reply[0] !== {8'h10, address}) fail($sformatf("reply header %h to the read of address %h", reply[0], address));
      if (reply[1] !== expected) fail($sformatf("read of address %h gave %h, expected %h", address, reply[1], expected));
      $display("ring read of address %h: header %h data %h", address, reply[0], reply[1]);
    end
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_reset_edges++;
    if (ring_released || ring_reset_edges >= 2) begin
      ring_checks++;
      if ((^ring_out_valid) === 1'bx) fail("ring_out_valid unknown");
      if (!ring_released && ring_out_valid !== 1'b0) fail("ring_out_valid not low while the ring reset acts");
      if (ring_out_valid === 1'b1) begin
        if ((^ring_out_data) === 1'bx) fail($sformatf("ring_out_data unknown (%h) in a ring word", ring_out_data));
        if (reply_words < 2) reply[reply_words] = ring_out_data;
        reply_words++;
      end
    end
  end

  initial begin
    wait (ring_released);
    repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
    ring_read(8'h00, 16'h0003);
    wait (beat == BEATS);
    repeat (2) @(posedge ring_clk);
    ring_read(8'h06, 16'(BEATS));
    repeat (4) @(posedge core_clk);

    if (first_valid_edge < 0) fail("no output beat");
    if (valid_count != BEATS - LATENCY_SYMBOLS) begin
      fail($sformatf("%0d output beats, expected %0d", valid_count, BEATS - LATENCY_SYMBOLS));
    end
    $display("core cycles judged %0d, ring cycles judged %0d, beats %0d, output beats %0d from edge %0d, echo beats %0d",
             checks, ring_checks, beat, valid_count, first_valid_edge, echo_count);
    $display("output beats with unknown sym_out_data %0d of %0d (data lanes, not judged)", data_unknown_beats, valid_count);
    if (failures == 0) begin
      $display("RESET_TB PASS");
    end else begin
      $display("RESET_TB FAIL %0d", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000.0;
    $display("RESET_TB FAIL watchdog");
    $finish;
  end

endmodule
