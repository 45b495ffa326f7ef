module rsse_handshake_core (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        reset_sync_n,
  input  logic        request,
  output logic        access,
  input  logic [1:0]  access_status,
  input  logic [15:0] access_read_data,
  output logic        acknowledge,
  output logic [1:0]  reply_status,
  output logic [15:0] reply_data
);

  logic request_seen;
  logic armed;
  logic request_seen_before;
  logic reset_before;

  // the synchronizer is kept out of the core reset, which would show a request as low that is still high
  rsse_sync u_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .data_in(request),
    .data_out(request_seen)
  );

  assign access = armed && request_seen && !acknowledge;

  // after a reset a request is served only once it has been seen low. the low may come during the reset,
  // because the ring side can raise its next request before a slow core clock has left the reset.
  always_ff @(posedge core_clk) begin
    reset_before <= core_reset;
    if (core_reset) begin
      if (!reset_before || !request_seen) begin
        armed <= !request_seen;
      end
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      reply_status <= access_status;
      reply_data <= access_read_data;
    end
  end

  // a request rises only while the acknowledge is low
  always_ff @(posedge core_clk) begin
    request_seen_before <= request_seen;
    if (reset_sync_n && !core_reset) begin
      assert (!acknowledge || armed);
      if (request_seen && !request_seen_before) begin
        assert (!acknowledge);
      end
    end
  end

endmodule
