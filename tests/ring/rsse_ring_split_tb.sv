`timescale 1ns/1ps

module rsse_ring_split_tb;
  import rsse_pkg::*;

  localparam logic [15:0] READ_MAIN = 16'h0002;
  localparam logic [15:0] READ_CTRL = 16'h0000;
  localparam logic [15:0] NEXT_NODE = 16'h2003;
  localparam int REPLY_CYCLES = 40;
  localparam real RESET_NS = 40.0;
  localparam real RESET_LEAD_NS = 0.020;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_out_data;
  logic                   ring_out_valid;
  logic [47:0]            echo_err_data;
  logic [35:0]            sym_out_data;
  logic                   sym_out_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  int          errors = 0;
  logic [15:0] words[$];

  rsse_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in_data(48'd0),
    .sample_in_valid(1'b0),
    .echo_err_data(echo_err_data),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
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

  // words leaving the node
  always @(posedge ring_clk) begin
    #0.001;
    if (ring_out_valid) begin
      words.push_back(ring_out_data);
    end
  end

  task automatic fail(input string message);
    $display("check failed at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic send(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_data = header;
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic expect_frame(input logic [15:0] header, input logic [15:0] data, input string what);
    int waited = 0;
    while (words.size() < 2 && waited < REPLY_CYCLES) begin
      @(posedge ring_clk);
      #0.002;
      waited++;
    end
    if (words.size() < 2) begin
      fail($sformatf("%s: no frame within %0d ring_clk cycles", what, REPLY_CYCLES));
      words.delete();
      return;
    end
    if (words[0] !== header || words[1] !== data) begin
      fail($sformatf("%s: %h %h, expected %h %h", what, words[0], words[1], header, data));
    end
    words.delete();
  endtask

  // A core reset that falls just before a ring edge reaches the node's flops at different times. The fall is
  // modelled as arriving after that edge at the request flop alone: its value is forced, after the edge, to the
  // one that it takes with the reset still high. That value is 1 in READY and in WAITING, because the
  // acknowledge of a request cannot be seen before the 2nd edge after the request rises.
  task automatic reset_in_service(input int edges_after_data, input string what);
    send(READ_MAIN, 16'h0000);
    #(5.0 + 10.0 * (edges_after_data - 1) - RESET_LEAD_NS);
    core_rst_n = 1'b0;
    @(posedge ring_clk);
    #0.001;
    force dut.u_control.u_ring_node.request = 1'b1;
    #0.001;
    release dut.u_control.u_ring_node.request;
    #(RESET_NS - 0.002 - RESET_LEAD_NS);
    core_rst_n = 1'b1;
    expect_frame(16'h1202, 16'h0000, {what, ", the cut read"});

    // accesses after the release, from the 4th ring_clk edge on
    repeat (3) @(posedge ring_clk);
    send(READ_MAIN, 16'h0000);
    expect_frame(16'h1002, 16'h0080, {what, ", first read of MAIN after the release"});
    send(READ_MAIN, 16'h0000);
    expect_frame(16'h1002, 16'h0080, {what, ", second read of MAIN"});
    send(READ_CTRL, 16'h0000);
    expect_frame(16'h1000, 16'h0003, {what, ", read of CTRL"});
    send(NEXT_NODE, 16'h0000);
    expect_frame(16'h0003, 16'h0000, {what, ", frame for the next node"});
  endtask

  initial begin
    #50.0;
    ring_rst_n = 1'b1;
    #50.0;
    core_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    send(READ_MAIN, 16'h0000);
    expect_frame(16'h1002, 16'h0080, "read of MAIN before the reset");

    // the reset falls before the edge that takes the node from READY to WAITING
    reset_in_service(1, "reset in READY");
    repeat (8) @(posedge ring_clk);

    // the reset falls while the node waits for the core
    reset_in_service(2, "reset in WAITING");

    if (errors == 0) begin
      $display("RING_SPLIT_TB PASS");
    end else begin
      $display("RING_SPLIT_TB FAIL: %0d check(s) failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000.0;
    $display("RING_SPLIT_TB FAIL: watchdog");
    $finish;
  end

endmodule
