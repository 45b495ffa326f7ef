module rsse_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  reply_status,
  input  logic [15:0] reply_data
);

  typedef enum logic [1:0] {
    IDLE,
    READY,
    WAITING,
    SENDING
  } serve_state_t;

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  logic         ring_active;
  logic         ring_reset_delayed;
  logic         ring_reset;
  logic         core_active;
  logic         core_ready;
  logic         acknowledge_seen;

  serve_state_t state;
  logic         expect_data;
  logic         taking;
  logic [15:0]  out_data;
  logic         out_valid;

  logic         header_in;
  logic         data_in;
  logic         take_header;
  logic [15:0]  forwarded;
  logic [15:0]  reply_header;
  logic [15:0]  reset_header;

  // resets
  rsse_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(ring_active)
  );

  rsse_reset_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst_n_in(core_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(core_active)
  );

  // The core reset's synchronizer falls with the pin, between edges, and the service logic is not cleared by
  // that reset. It reads the reset through one more register, so that every flop of it sees the fall at one edge.
  // A fall at the edge can leave this register metastable, with a whole ring_clk period to settle.
  always_ff @(posedge ring_clk) begin
    core_ready <= core_active;
  end

  // one more stage so that the first word is taken at the fourth edge after the release
  always_ff @(posedge ring_clk) begin
    ring_reset_delayed <= !ring_active;
  end

  assign ring_reset = !ring_active || ring_reset_delayed;

  // the synchronizer is kept out of the ring reset, which would show an acknowledge as low that is still high
  rsse_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // frame decode
  assign header_in = ring_in_valid && !expect_data;
  assign data_in = ring_in_valid && expect_data;
  assign take_header = (state == IDLE) && header_in && (ring_in_data[15:13] == 3'd0) && !ring_in_data[12];

  always_comb begin
    forwarded = ring_in_data;
    if (header_in && !ring_in_data[12]) begin
      forwarded[15:13] = ring_in_data[15:13] - 3'd1;
    end
  end

  assign reply_header = {3'd0, 1'b1, request_write, reply_status, 1'b0, request_address};
  assign reset_header = {3'd0, 1'b1, request_write, STATUS_CORE_RESET, 1'b0, request_address};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      expect_data <= 1'b0;
      taking <= 1'b0;
    end else begin
      expect_data <= header_in;
      taking <= take_header;
    end
  end

  // forwarding and service
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= IDLE;
      request <= 1'b0;
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (taking && data_in) begin
            request_data <= ring_in_data;
            state <= READY;
          end else if (ring_in_valid && !take_header) begin
            out_data <= forwarded;
            out_valid <= 1'b1;
          end
          if (take_header) begin
            request_write <= ring_in_data[11];
            request_address <= ring_in_data[7:0];
          end
        end
        READY: begin
          if (!core_ready) begin
            out_data <= reset_header;
            out_valid <= 1'b1;
            state <= SENDING;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= WAITING;
          end
        end
        WAITING: begin
          if (!core_ready) begin
            request <= 1'b0;
            out_data <= reset_header;
            out_valid <= 1'b1;
            state <= SENDING;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            out_data <= reply_header;
            out_valid <= 1'b1;
            request_data <= reply_data;
            state <= SENDING;
          end
        end
        SENDING: begin
          out_data <= request_data;
          out_valid <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid && ring_active;

  // invariants
  always_ff @(posedge ring_clk) begin
    if (!ring_reset) begin
      assert (request == (state == WAITING));
      if (state == READY || state == WAITING) begin
        assert (!out_valid);
      end
    end
  end

endmodule
