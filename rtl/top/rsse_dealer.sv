module rsse_dealer
  import rsse_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   reset_sync_n,
  input  logic                   advance,
  input  logic                   scan_mode,
  input  logic [47:0]            sample_in_data,
  output logic                   write_enable0,
  output logic                   write_enable1,
  output logic [6:0]             write_address,
  output logic [63:0]            write_data,
  output logic                   read_enable0,
  output logic [6:0]             read_address0,
  input  logic [63:0]            read_data0,
  output logic                   read_enable1,
  output logic [6:0]             read_address1,
  input  logic [63:0]            read_data1,
  output logic [TILES-1:0][7:0]  tile_sample,
  output logic [TILES-1:0]       tile_start,
  output logic [47:0]            line_samples
);

  logic gated_clk;

  rsse_clock_gate u_gate (
    .clk(core_clk),
    .enable(advance | core_reset),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // west edge input register, taken in the same edge as the advance
  logic [47:0] beat;

  always_ff @(posedge core_clk) begin
    beat <= sample_in_data;
  end

  // advance cycle count, frame slot and frame parity
  logic [8:0] count;
  logic [2:0] slot;
  logic       parity;
  logic [6:0] step;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      count <= '0;
      slot <= 3'd4;
      parity <= 1'b1;
      step <= '0;
    end else begin
      if (count != 9'd511) begin
        count <= count + 9'd1;
      end
      slot <= slot + 3'd1;
      if (slot == 3'd7) begin
        parity <= ~parity;
      end
      step <= step + 7'd1;
    end
  end

  // packing of beats into words of eight samples
  logic [1:0]  beat_phase;
  logic [47:0] hold;
  logic [7:0]  write_word;
  logic        write_now;
  logic [63:0] packed_word;

  assign packed_word = beat_phase == 2'd1 ? {beat[15:0], hold[47:0]}
                     : beat_phase == 2'd2 ? {beat[31:0], hold[31:0]}
                     : {beat[47:0], hold[15:0]};

  assign write_now = advance & ~core_reset & (beat_phase != 2'd0);
  assign write_enable0 = write_now & ~write_word[0];
  assign write_enable1 = write_now & write_word[0];
  assign write_address = write_word[7:1];
  assign write_data = packed_word;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      beat_phase <= '0;
      hold <= '0;
      write_word <= '0;
    end else begin
      beat_phase <= beat_phase + 2'd1;
      case (beat_phase)
        2'd0: hold <= beat;
        2'd1: hold[31:0] <= beat[47:16];
        2'd2: hold[15:0] <= beat[47:32];
        default: hold <= hold;
      endcase
      if (beat_phase != 2'd0) begin
        write_word <= write_word + 8'd1;
      end
    end
  end

  // read data registered straight from the macros
  logic [63:0] buffer_data0;
  logic [63:0] buffer_data1;

  always_ff @(posedge gated_clk) begin
    buffer_data0 <= read_data0;
    buffer_data1 <= read_data1;
  end

  // tile reads: tile t in slot t, all from the memory of the frame parity
  logic [TILES-1:0][7:0] tile_pointer;
  logic [TILES-1:0][3:0] tile_word;
  logic [TILES-1:0]      tile_ready;
  logic                  tile_read;
  logic                  lead_in;
  logic [7:0]            tile_address;

  for (genvar t = 0; t < TILES; t++) begin : g_ready
    assign tile_ready[t] = count >= 9'(17 * t + 4);
  end

  assign tile_read = tile_ready[slot];
  assign tile_address = tile_pointer[slot];

  // window 0 reads its two lead-in words before any sample exists, so they are loaded as zero
  assign lead_in = count < 9'd16;

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      for (int t = 0; t < TILES; t++) begin
        tile_pointer[t] <= 8'(12 * t - 2);
        tile_word[t] <= '0;
      end
    end else if (tile_read) begin
      if (tile_word[slot] == 4'd15) begin
        tile_pointer[slot] <= tile_pointer[slot] + 8'd81;
      end else begin
        tile_pointer[slot] <= tile_pointer[slot] + 8'd1;
      end
      tile_word[slot] <= tile_word[slot] + 4'd1;
    end
  end

  // adaptation reads from the other memory
  logic [7:0] adapt_base;
  logic       adapt_active;
  logic       adapt_slot;
  logic       adapt_read;
  logic [7:0] adapt_address;

  assign adapt_active = count >= 9'd276;
  assign adapt_slot = parity ? (slot <= 3'd5) : (slot >= 3'd1 && slot <= 3'd6);
  assign adapt_read = adapt_active & adapt_slot & ~(count < 9'd284 && slot < 3'd4);
  assign adapt_address = parity ? adapt_base + {4'd0, slot, 1'b0} : adapt_base + 8'd5 + {4'd0, slot, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      adapt_base <= 8'd244;
    end else if (adapt_active && !parity && slot == 3'd7) begin
      adapt_base <= adapt_base + 8'd12;
    end
  end

  // memory ports
  logic tile_fetch;

  assign tile_fetch = advance & ~core_reset & tile_read & ~lead_in;
  assign read_enable0 = parity ? advance & ~core_reset & adapt_read : tile_fetch;
  assign read_enable1 = parity ? tile_fetch : advance & ~core_reset & adapt_read;
  assign read_address0 = parity ? adapt_address[7:1] : tile_address[7:1];
  assign read_address1 = parity ? tile_address[7:1] : adapt_address[7:1];

  // read pipeline, two advance cycles to the read data registers
  logic [1:0] tile_valid_pipe;
  logic [1:0] tile_parity_pipe;
  logic [1:0] adapt_valid_pipe;
  logic [1:0] adapt_parity_pipe;
  logic [2:0] adapt_index_pipe [2];

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      tile_valid_pipe <= '0;
      tile_parity_pipe <= '0;
      adapt_valid_pipe <= '0;
      adapt_parity_pipe <= '0;
      adapt_index_pipe[0] <= '0;
      adapt_index_pipe[1] <= '0;
    end else begin
      tile_valid_pipe <= {tile_valid_pipe[0], tile_read & ~lead_in};
      tile_parity_pipe <= {tile_parity_pipe[0], parity};
      adapt_valid_pipe <= {adapt_valid_pipe[0], adapt_read};
      adapt_parity_pipe <= {adapt_parity_pipe[0], ~parity};
      adapt_index_pipe[0] <= adapt_address[2:0];
      adapt_index_pipe[1] <= adapt_index_pipe[0];
    end
  end

  // tile word buffers: tile t loads two cycles after its slot, 7 - t bytes deep into the shift
  logic [63:0] tile_bus;
  logic [2:0]  load_tile;

  assign tile_bus = !tile_valid_pipe[1] ? '0 : tile_parity_pipe[1] ? buffer_data1 : buffer_data0;
  assign load_tile = slot - 3'd2;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int OFFSET = 7 - t;
    localparam int DEPTH = OFFSET + 8;

    logic [DEPTH-1:0][7:0] shift;

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        shift <= '0;
        tile_start[t] <= 1'b0;
      end else begin
        for (int i = 0; i < DEPTH - 1; i++) begin
          shift[i] <= shift[i + 1];
        end
        shift[DEPTH - 1] <= '0;
        if (load_tile == 3'(t)) begin
          for (int r = 0; r < 8; r++) begin
            shift[OFFSET + r] <= tile_bus[8 * r +: 8];
          end
        end
        tile_start[t] <= step == 7'(16 * t + 13);
      end
    end

    assign tile_sample[t] = shift[0];
  end

  // delayed samples: a ring of eight words indexed by the line sample index modulo 64
  logic [63:0][7:0] ring;
  logic [63:0]      adapt_bus;
  logic [5:0]       sample_pointer;
  logic             line_active;

  assign adapt_bus = adapt_parity_pipe[1] ? buffer_data1 : buffer_data0;
  assign line_active = count >= 9'(LATENCY_SYMBOLS);

  always_ff @(posedge gated_clk) begin
    if (adapt_valid_pipe[1]) begin
      for (int r = 0; r < 8; r++) begin
        ring[8 * adapt_index_pipe[1] + r] <= adapt_bus[8 * r +: 8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      sample_pointer <= '0;
      line_samples <= '0;
    end else if (line_active) begin
      sample_pointer <= sample_pointer + 6'd6;
      for (int i = 0; i < 6; i++) begin
        line_samples[8 * i +: 8] <= ring[6'(sample_pointer + 6'(i))];
      end
    end
  end

  // reads follow the parity plan
  always_ff @(posedge core_clk) begin
    if (reset_sync_n && advance && !core_reset && tile_read && !lead_in) begin
      assert (tile_address[0] == parity);
    end
    if (reset_sync_n && advance && !core_reset && adapt_read) begin
      assert (adapt_address[0] == ~parity);
    end
  end

endmodule
