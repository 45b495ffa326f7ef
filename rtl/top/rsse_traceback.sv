module rsse_traceback
  import rsse_pkg::*;
#(
  parameter int TILE = 0
)
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        advance,
  input  logic        scan_mode,
  input  logic [2:0]  best_state,
  input  logic        best_valid,
  output logic        read_enable0,
  output logic        read_enable1,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,
  output logic        symbol_write,
  output logic [7:0]  symbol_word,
  output logic [47:0] symbol_data
);

  logic gated_clk;

  rsse_clock_gate u_gate (
    .clk(core_clk),
    .enable(advance | core_reset),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // read sequence: address 127 down to 16, starting TILE cycles after the reported state
  logic [7:0] position;
  logic       bank;
  logic       reading;

  assign reading = ~position[7] & (position[6:4] != 3'd0);
  assign read_address = position[6:0];
  assign read_enable0 = advance & ~core_reset & reading & ~bank;
  assign read_enable1 = advance & ~core_reset & reading & bank;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      position <= 8'd15;
      bank <= 1'b1;
    end else if (best_valid) begin
      position <= 8'(127 + TILE);
      bank <= ~bank;
    end else if (position != 8'd15) begin
      position <= position - 8'd1;
    end
  end

  // read pipeline; the bank select is the only gate ahead of the read register
  logic [1:0]  valid_pipe;
  logic        bank_pipe;
  logic [6:0]  address_pipe [2];
  logic [63:0] word;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      valid_pipe <= '0;
      bank_pipe <= 1'b0;
      address_pipe[0] <= '0;
      address_pipe[1] <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], reading};
      bank_pipe <= bank;
      address_pipe[0] <= read_address;
      address_pipe[1] <= address_pipe[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    word <= bank_pipe ? read_data1 : read_data0;
  end

  // trace step
  logic [2:0] state;
  // the two low bits of the metric difference fall away in the reliability
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] history [3];
  logic [3:0] reliability;
  logic [3:0] lower;
  logic       emit;

  assign entry = word[8 * state +: 8];
  assign lower = history[1] < history[2] ? history[1] : history[2];
  assign reliability = history[0] < lower ? history[0] : lower;
  assign emit = valid_pipe[1] & (address_pipe[1] <= 7'd111);

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      state <= '0;
      history[0] <= '0;
      history[1] <= '0;
      history[2] <= '0;
    end else if (best_valid) begin
      state <= best_state;
    end else if (valid_pipe[1]) begin
      state <= {entry[0], state[2:1]};
      history[0] <= entry[7:4];
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  // symbol word collection, highest symbol first
  logic [47:0] collect;
  logic        complete;
  logic [7:0]  window_base;
  logic [7:0]  word_index;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      collect <= '0;
      complete <= 1'b0;
      window_base <= 8'(12 * TILE);
      word_index <= '0;
    end else begin
      if (emit) begin
        collect <= {collect[41:0], reliability, entry[1], state[0]};
      end
      complete <= emit & (address_pipe[1][2:0] == 3'd0);
      if (best_valid) begin
        word_index <= window_base + 8'd11;
        window_base <= window_base + 8'd96;
      end else if (complete) begin
        word_index <= word_index - 8'd1;
      end
    end
  end

  assign symbol_write = complete;
  assign symbol_word = complete ? word_index : '0;
  assign symbol_data = complete ? collect : '0;

endmodule
