module rsse_ring_checker (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid,
  output int          errors,
  output int          release_edges,
  output int          sample
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPLY_LIMIT = 40;
  localparam int PRINT_LIMIT = 12;

  // checks start once the power-on reset has had 4 edges to clear the node
  bit          armed = 1'b0;
  int          reset_edges = 0;

  bit          launch_in_reset = 1'b1;
  bit          in_second_word = 1'b0;
  bit          frame_header_accepted = 1'b0;
  logic [15:0] frame_header = '0;
  bit          forward_data_next = 1'b0;

  bit          forward_expected = 1'b0;
  logic [15:0] forward_word = '0;

  bit          outstanding = 1'b0;
  int          outstanding_since = 0;
  logic [15:0] request_header = '0;
  logic [15:0] request_data = '0;
  bit          reply_second_word = 1'b0;
  logic [15:0] reply_header = '0;

  int          failures = 0;

  initial begin
    errors = 0;
    release_edges = 0;
    sample = 0;
  end

  task automatic report(input string text);
    failures++;
    errors++;
    if (failures <= PRINT_LIMIT) begin
      $display("check failed: ring cycle %0d (%0.3f ns): %s", sample, $realtime, text);
    end else if (failures == PRINT_LIMIT + 1) begin
      $display("check failed: ring cycle %0d: further ring failures are counted, not printed", sample);
    end
  endtask

  function automatic logic [15:0] forwarded(input logic [15:0] word);
    if (word[12] || word[15:13] == 3'd0) begin
      return word;
    end
    return {word[15:13] - 3'd1, word[12:0]};
  endfunction

  // the word that the previous edge launched, as the next node takes it at this edge; a reset asserted during the
  // cycle may have cleared it
  task automatic check_output(input bit reset_asserted);
    if (launch_in_reset) begin
      if (ring_out_valid !== 1'b0) begin
        report("ring_out_valid is not low during the ring reset");
      end
      return;
    end
    if (reset_asserted && ring_out_valid === 1'b0) begin
      return;
    end

    if (forward_expected) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== forward_word) begin
        report($sformatf("forwarded word expected %h one cycle after it entered, ring_out_valid %b ring_out_data %h",
                         forward_word, ring_out_valid, ring_out_data));
      end
    end else if (ring_out_valid === 1'b1) begin
      if (reply_second_word) begin
        if (request_header[11] && reply_header[10:9] == 2'd0 && ring_out_data !== request_data) begin
          report($sformatf("reply to the write of %h to address %h carries data %h, not the data written",
                           request_data, request_header[7:0], ring_out_data));
        end
        reply_second_word = 1'b0;
        outstanding = 1'b0;
      end else if (outstanding) begin
        reply_header = ring_out_data;
        if ({ring_out_data[15:11], ring_out_data[8:0]} !== {request_header[15:13], 1'b1, request_header[11], 1'b0,
                                                          request_header[7:0]}) begin
          report($sformatf("reply header %h does not match the request header %h", ring_out_data, request_header));
        end
        reply_second_word = 1'b1;
      end else begin
        report($sformatf("word %h on ring_out with no request outstanding", ring_out_data));
      end
    end else if (ring_out_valid !== 1'b0) begin
      report("ring_out_valid is unknown");
    end else begin
      if (reply_second_word) begin
        report("reply header without its data word in the next cycle");
        reply_second_word = 1'b0;
        outstanding = 1'b0;
      end
      if (outstanding && sample - outstanding_since > REPLY_LIMIT + 1) begin
        report($sformatf("no reply within %0d ring_clk cycles to request %h %h", REPLY_LIMIT, request_header,
                         request_data));
        outstanding = 1'b0;
      end
    end
  endtask

  always @(posedge ring_clk) begin
    bit reset_now;
    bit accepts;

    sample++;
    reset_now = !ring_rst_n;
    if (armed) begin
      check_output(reset_now);
    end

    // node reset: everything in flight is lost
    if (reset_now) begin
      if (reset_edges < 4) begin
        reset_edges++;
      end
      armed = armed || reset_edges >= 4;
      release_edges = 0;
      outstanding = 1'b0;
      reply_second_word = 1'b0;
      forward_data_next = 1'b0;
      frame_header_accepted = 1'b0;
    end else if (release_edges < 1000000) begin
      release_edges++;
    end
    accepts = !reset_now && release_edges >= 4;
    launch_in_reset = reset_now;

    // words that the node takes at this edge, in frames of two
    forward_expected = 1'b0;
    if (ring_in_valid === 1'b1) begin
      if (!accepts && !reset_now) begin
        report($sformatf("the bench sent a ring word at rising edge %0d after the release of ring_rst_n, before the first accepted edge (4)",
                         release_edges));
      end
      if (!in_second_word) begin
        frame_header = ring_in_data;
        frame_header_accepted = accepts;
        forward_data_next = 1'b0;
        if (accepts && (ring_in_data[12] || ring_in_data[15:13] != 3'd0)) begin
          forward_expected = 1'b1;
          forward_word = forwarded(ring_in_data);
          forward_data_next = 1'b1;
        end
        if (accepts && outstanding) begin
          report("the bench sent a frame while a request was outstanding");
        end
      end else begin
        if (forward_data_next && accepts) begin
          forward_expected = 1'b1;
          forward_word = ring_in_data;
        end
        if (frame_header_accepted && accepts && !frame_header[12] && frame_header[15:13] == 3'd0) begin
          outstanding = 1'b1;
          outstanding_since = sample;
          request_header = frame_header;
          request_data = ring_in_data;
          reply_second_word = 1'b0;
        end
        forward_data_next = 1'b0;
        frame_header_accepted = 1'b0;
      end
      in_second_word = !in_second_word;
    end else if (in_second_word) begin
      report("the bench sent a header without a data word");
      in_second_word = 1'b0;
      forward_data_next = 1'b0;
    end
  end

endmodule
