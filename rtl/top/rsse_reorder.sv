module rsse_reorder
  import rsse_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    advance,
  input  logic                    reset_sync_n,
  input  logic                    scan_mode,
  input  logic [TILES-1:0]        symbol_write,
  input  logic [TILES-1:0][7:0]   symbol_word,
  input  logic [TILES-1:0][47:0]  symbol_data,
  output logic                    write_enable0,
  output logic                    write_enable1,
  output logic [6:0]              write_address,
  output logic [63:0]             write_data,
  output logic                    read_enable0,
  output logic                    read_enable1,
  output logic [6:0]              read_address,
  // a reorder word fills the lower 48 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             read_data0,
  input  logic [63:0]             read_data1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]             sym_out_data,
  output logic                    sym_out_valid
);

  logic gated_clk;

  rsse_clock_gate u_gate (
    .clk(core_clk),
    .enable(advance | core_reset),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // advance cycle count
  logic [8:0] count;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      count <= '0;
    end else if (count != 9'd511) begin
      count <= count + 9'd1;
    end
  end

  // write register: at most one traceback unit offers a word in a cycle
  logic        store_valid;
  logic [7:0]  store_word;
  logic [47:0] store_data;
  logic [7:0]  offered_word;
  logic [47:0] offered_data;

  always_comb begin
    offered_word = '0;
    offered_data = '0;
    for (int t = 0; t < TILES; t++) begin
      offered_word = offered_word | symbol_word[t];
      offered_data = offered_data | symbol_data[t];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      store_valid <= 1'b0;
      store_word <= '0;
      store_data <= '0;
    end else begin
      store_valid <= |symbol_write;
      store_word <= offered_word;
      store_data <= offered_data;
    end
  end

  assign write_enable0 = advance & ~core_reset & store_valid & ~store_word[0];
  assign write_enable1 = advance & ~core_reset & store_valid & store_word[0];
  assign write_address = store_word[7:1];
  assign write_data = {16'd0, store_data};

  // reads in line order: three words in every four advance cycles from cycle 285
  logic       read_active;
  logic [1:0] read_phase;
  logic [7:0] read_word;
  logic       fetch;

  assign read_active = count >= 9'(LATENCY_SYMBOLS - 2);
  assign fetch = read_active & (read_phase != 2'd3);
  assign read_enable0 = advance & ~core_reset & fetch & ~read_word[0];
  assign read_enable1 = advance & ~core_reset & fetch & read_word[0];
  assign read_address = read_word[7:1];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      read_phase <= '0;
      read_word <= '0;
    end else if (read_active) begin
      read_phase <= read_phase + 2'd1;
      if (fetch) begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  // read data registered straight from the macros
  logic [47:0] even_word;
  logic [47:0] odd_word;

  always_ff @(posedge gated_clk) begin
    even_word <= read_data0[47:0];
    odd_word <= read_data1[47:0];
  end

  // six lanes per beat from the word pair, lowest word in the lower half
  logic        line_active;
  logic [1:0]  beat_phase;
  logic        low_odd;
  logic [71:0] pair;
  logic [35:0] lanes;

  assign line_active = count >= 9'(LATENCY_SYMBOLS);
  assign pair = low_odd ? {even_word[23:0], odd_word} : {odd_word[23:0], even_word};

  always_comb begin
    case (beat_phase)
      2'd0: lanes = pair[35:0];
      2'd1: lanes = pair[71:36];
      2'd2: lanes = pair[59:24];
      default: lanes = pair[47:12];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      beat_phase <= '0;
      low_odd <= 1'b0;
      sym_out_data <= '0;
    end else if (line_active) begin
      beat_phase <= beat_phase + 2'd1;
      if (beat_phase != 2'd0) begin
        low_odd <= ~low_odd;
      end
      sym_out_data <= lanes;
    end
  end

  // output valid, never gated
  always_ff @(posedge core_clk) begin
    sym_out_valid <= advance & line_active & reset_sync_n;
  end

  // frame slots: unit t offers its word only in slot t
  logic [2:0] write_slot;
  int         writers;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      write_slot <= 3'd4;
    end else begin
      write_slot <= write_slot + 3'd1;
    end
  end

  always_comb begin
    writers = 0;
    for (int t = 0; t < TILES; t++) begin
      writers = writers + int'(symbol_write[t]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_sync_n && advance && !core_reset) begin
      assert (writers <= 1);
      for (int t = 0; t < TILES; t++) begin
        if (symbol_write[t]) begin
          assert (write_slot == 3'(t));
        end
      end
    end
  end

endmodule
