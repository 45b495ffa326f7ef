module rsse_top
  import rsse_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [47:0]            sample_in_data,
  input  logic                   sample_in_valid,
  output logic [47:0]            echo_err_data,
  output logic [35:0]            sym_out_data,
  output logic                   sym_out_valid,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [15:0]            ring_in_data,
  input  logic                   ring_in_valid,
  output logic [15:0]            ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // the top's own chains are stitched to the upper scan bits by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = TILES / 2;

  // advance and reset
  logic               reset_sync_n;
  logic [TILES-1:0]   advance_tile;
  logic [TILES-1:0]   reset_tile;
  logic [TILES-1:0]   advance_unit;
  logic [TILES-1:0]   reset_unit;
  logic               advance_dealer;
  logic               reset_dealer;
  logic               advance_reorder;
  logic               reset_reorder;
  logic               advance_control;
  logic               reset_control;
  logic [COLUMNS-1:0] advance_column;
  logic [COLUMNS-1:0] reset_column;

  rsse_advance u_advance (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sample_in_valid(sample_in_valid),
    .reset_sync_n(reset_sync_n),
    .advance_tile(advance_tile),
    .reset_tile(reset_tile),
    .advance_unit(advance_unit),
    .reset_unit(reset_unit),
    .advance_dealer(advance_dealer),
    .reset_dealer(reset_dealer),
    .advance_reorder(advance_reorder),
    .reset_reorder(reset_reorder),
    .advance_control(advance_control),
    .reset_control(reset_control),
    .advance_column(advance_column),
    .reset_column(reset_column)
  );

  // window dealer and sample buffer
  logic                  sample_write_enable0;
  logic                  sample_write_enable1;
  logic [6:0]            sample_write_address;
  logic [63:0]           sample_write_data;
  logic                  sample_read_enable0;
  logic                  sample_read_enable1;
  logic [6:0]            sample_read_address0;
  logic [6:0]            sample_read_address1;
  logic [63:0]           sample_read_data0;
  logic [63:0]           sample_read_data1;
  logic [TILES-1:0][7:0] tile_sample;
  logic [TILES-1:0]      tile_start;
  logic [47:0]           line_samples;

  rsse_dealer u_dealer (
    .core_clk(core_clk),
    .core_reset(reset_dealer),
    .reset_sync_n(reset_sync_n),
    .advance(advance_dealer),
    .scan_mode(scan_mode),
    .sample_in_data(sample_in_data),
    .write_enable0(sample_write_enable0),
    .write_enable1(sample_write_enable1),
    .write_address(sample_write_address),
    .write_data(sample_write_data),
    .read_enable0(sample_read_enable0),
    .read_address0(sample_read_address0),
    .read_data0(sample_read_data0),
    .read_enable1(sample_read_enable1),
    .read_address1(sample_read_address1),
    .read_data1(sample_read_data1),
    .tile_sample(tile_sample),
    .tile_start(tile_start),
    .line_samples(line_samples)
  );

  rsse_sram_128x64 u_sample_mem0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(sample_read_enable0),
    .read_address(sample_read_address0),
    .read_data(sample_read_data0),
    .write_enable(sample_write_enable0),
    .write_address(sample_write_address),
    .write_data(sample_write_data)
  );

  rsse_sram_128x64 u_sample_mem1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(sample_read_enable1),
    .read_address(sample_read_address1),
    .read_data(sample_read_data1),
    .write_enable(sample_write_enable1),
    .write_address(sample_write_address),
    .write_data(sample_write_data)
  );

  // adaptation unit, core registers and ring node
  logic        coef_valid;
  logic [3:0]  coef_index;
  logic [19:0] coef_data;

  rsse_control u_control (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .core_reset(reset_control),
    .reset_sync_n(reset_sync_n),
    .advance(advance_control),
    .scan_mode(scan_mode),
    .line_symbols(sym_out_data),
    .line_samples(line_samples),
    .echo_err_data(echo_err_data),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // coefficient stages along the band
  // stage c feeds the tiles of column c, which therefore take each word c + 1 advance cycles after u_control sends
  // it. the tiles' shadow sets are full well before the window load, so the delay changes no output.
  logic [COLUMNS-1:0]       column_coef_valid;
  logic [COLUMNS-1:0][3:0]  column_coef_index;
  logic [COLUMNS-1:0][19:0] column_coef_data;

  rsse_coefficient_stage u_coefficient_stage0 (
    .core_clk(core_clk),
    .core_reset(reset_column[0]),
    .advance(advance_column[0]),
    .coef_valid_in(coef_valid),
    .coef_index_in(coef_index),
    .coef_data_in(coef_data),
    .coef_valid_out(column_coef_valid[0]),
    .coef_index_out(column_coef_index[0]),
    .coef_data_out(column_coef_data[0])
  );

  rsse_coefficient_stage u_coefficient_stage1 (
    .core_clk(core_clk),
    .core_reset(reset_column[1]),
    .advance(advance_column[1]),
    .coef_valid_in(column_coef_valid[0]),
    .coef_index_in(column_coef_index[0]),
    .coef_data_in(column_coef_data[0]),
    .coef_valid_out(column_coef_valid[1]),
    .coef_index_out(column_coef_index[1]),
    .coef_data_out(column_coef_data[1])
  );

  rsse_coefficient_stage u_coefficient_stage2 (
    .core_clk(core_clk),
    .core_reset(reset_column[2]),
    .advance(advance_column[2]),
    .coef_valid_in(column_coef_valid[1]),
    .coef_index_in(column_coef_index[1]),
    .coef_data_in(column_coef_data[1]),
    .coef_valid_out(column_coef_valid[2]),
    .coef_index_out(column_coef_index[2]),
    .coef_data_out(column_coef_data[2])
  );

  rsse_coefficient_stage u_coefficient_stage3 (
    .core_clk(core_clk),
    .core_reset(reset_column[3]),
    .advance(advance_column[3]),
    .coef_valid_in(column_coef_valid[2]),
    .coef_index_in(column_coef_index[2]),
    .coef_data_in(column_coef_data[2]),
    .coef_valid_out(column_coef_valid[3]),
    .coef_index_out(column_coef_index[3]),
    .coef_data_out(column_coef_data[3])
  );

  // tiles, their decision memories and traceback units
  logic [TILES-1:0][63:0] decision_data;
  logic [TILES-1:0]       decision_write;
  logic [TILES-1:0][6:0]  decision_address;
  logic [TILES-1:0]       decision_bank;
  logic [TILES-1:0][2:0]  best_state;
  logic [TILES-1:0]       best_valid;
  logic [TILES-1:0]       decision_store0;
  logic [TILES-1:0]       decision_store1;
  logic [TILES-1:0]       decision_read_enable0;
  logic [TILES-1:0]       decision_read_enable1;
  logic [TILES-1:0][6:0]  decision_read_address;
  logic [TILES-1:0][63:0] decision_read_data0;
  logic [TILES-1:0][63:0] decision_read_data1;
  logic [TILES-1:0]       symbol_write;
  logic [TILES-1:0][7:0]  symbol_word;
  logic [TILES-1:0][47:0] symbol_data;

  assign decision_store0 = decision_write & advance_unit & ~reset_unit & ~decision_bank;
  assign decision_store1 = decision_write & advance_unit & ~reset_unit & decision_bank;

  rsse_tile u_tile0 (
    .core_clk(core_clk),
    .reset_in(reset_tile[0]),
    .advance_in(advance_tile[0]),
    .sample_data_in(tile_sample[0]),
    .sample_start_in(tile_start[0]),
    .coef_valid_in(column_coef_valid[0]),
    .coef_index_in(column_coef_index[0]),
    .coef_data_in(column_coef_data[0]),
    .decision_data_out(decision_data[0]),
    .decision_write_out(decision_write[0]),
    .decision_address_out(decision_address[0]),
    .decision_bank_out(decision_bank[0]),
    .best_state_out(best_state[0]),
    .best_valid_out(best_valid[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem0_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[0]),
    .read_address(decision_read_address[0]),
    .read_data(decision_read_data0[0]),
    .write_enable(decision_store0[0]),
    .write_address(decision_address[0]),
    .write_data(decision_data[0])
  );

  rsse_sram_128x64 u_decision_mem0_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[0]),
    .read_address(decision_read_address[0]),
    .read_data(decision_read_data1[0]),
    .write_enable(decision_store1[0]),
    .write_address(decision_address[0]),
    .write_data(decision_data[0])
  );

  rsse_traceback #(
    .TILE(0)
  ) u_traceback0 (
    .core_clk(core_clk),
    .core_reset(reset_unit[0]),
    .advance(advance_unit[0]),
    .scan_mode(scan_mode),
    .best_state(best_state[0]),
    .best_valid(best_valid[0]),
    .read_enable0(decision_read_enable0[0]),
    .read_enable1(decision_read_enable1[0]),
    .read_address(decision_read_address[0]),
    .read_data0(decision_read_data0[0]),
    .read_data1(decision_read_data1[0]),
    .symbol_write(symbol_write[0]),
    .symbol_word(symbol_word[0]),
    .symbol_data(symbol_data[0])
  );

  rsse_tile u_tile1 (
    .core_clk(core_clk),
    .reset_in(reset_tile[1]),
    .advance_in(advance_tile[1]),
    .sample_data_in(tile_sample[1]),
    .sample_start_in(tile_start[1]),
    .coef_valid_in(column_coef_valid[1]),
    .coef_index_in(column_coef_index[1]),
    .coef_data_in(column_coef_data[1]),
    .decision_data_out(decision_data[1]),
    .decision_write_out(decision_write[1]),
    .decision_address_out(decision_address[1]),
    .decision_bank_out(decision_bank[1]),
    .best_state_out(best_state[1]),
    .best_valid_out(best_valid[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem1_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[1]),
    .read_address(decision_read_address[1]),
    .read_data(decision_read_data0[1]),
    .write_enable(decision_store0[1]),
    .write_address(decision_address[1]),
    .write_data(decision_data[1])
  );

  rsse_sram_128x64 u_decision_mem1_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[1]),
    .read_address(decision_read_address[1]),
    .read_data(decision_read_data1[1]),
    .write_enable(decision_store1[1]),
    .write_address(decision_address[1]),
    .write_data(decision_data[1])
  );

  rsse_traceback #(
    .TILE(1)
  ) u_traceback1 (
    .core_clk(core_clk),
    .core_reset(reset_unit[1]),
    .advance(advance_unit[1]),
    .scan_mode(scan_mode),
    .best_state(best_state[1]),
    .best_valid(best_valid[1]),
    .read_enable0(decision_read_enable0[1]),
    .read_enable1(decision_read_enable1[1]),
    .read_address(decision_read_address[1]),
    .read_data0(decision_read_data0[1]),
    .read_data1(decision_read_data1[1]),
    .symbol_write(symbol_write[1]),
    .symbol_word(symbol_word[1]),
    .symbol_data(symbol_data[1])
  );

  rsse_tile u_tile2 (
    .core_clk(core_clk),
    .reset_in(reset_tile[2]),
    .advance_in(advance_tile[2]),
    .sample_data_in(tile_sample[2]),
    .sample_start_in(tile_start[2]),
    .coef_valid_in(column_coef_valid[2]),
    .coef_index_in(column_coef_index[2]),
    .coef_data_in(column_coef_data[2]),
    .decision_data_out(decision_data[2]),
    .decision_write_out(decision_write[2]),
    .decision_address_out(decision_address[2]),
    .decision_bank_out(decision_bank[2]),
    .best_state_out(best_state[2]),
    .best_valid_out(best_valid[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem2_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[2]),
    .read_address(decision_read_address[2]),
    .read_data(decision_read_data0[2]),
    .write_enable(decision_store0[2]),
    .write_address(decision_address[2]),
    .write_data(decision_data[2])
  );

  rsse_sram_128x64 u_decision_mem2_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[2]),
    .read_address(decision_read_address[2]),
    .read_data(decision_read_data1[2]),
    .write_enable(decision_store1[2]),
    .write_address(decision_address[2]),
    .write_data(decision_data[2])
  );

  rsse_traceback #(
    .TILE(2)
  ) u_traceback2 (
    .core_clk(core_clk),
    .core_reset(reset_unit[2]),
    .advance(advance_unit[2]),
    .scan_mode(scan_mode),
    .best_state(best_state[2]),
    .best_valid(best_valid[2]),
    .read_enable0(decision_read_enable0[2]),
    .read_enable1(decision_read_enable1[2]),
    .read_address(decision_read_address[2]),
    .read_data0(decision_read_data0[2]),
    .read_data1(decision_read_data1[2]),
    .symbol_write(symbol_write[2]),
    .symbol_word(symbol_word[2]),
    .symbol_data(symbol_data[2])
  );

  rsse_tile u_tile3 (
    .core_clk(core_clk),
    .reset_in(reset_tile[3]),
    .advance_in(advance_tile[3]),
    .sample_data_in(tile_sample[3]),
    .sample_start_in(tile_start[3]),
    .coef_valid_in(column_coef_valid[3]),
    .coef_index_in(column_coef_index[3]),
    .coef_data_in(column_coef_data[3]),
    .decision_data_out(decision_data[3]),
    .decision_write_out(decision_write[3]),
    .decision_address_out(decision_address[3]),
    .decision_bank_out(decision_bank[3]),
    .best_state_out(best_state[3]),
    .best_valid_out(best_valid[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem3_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[3]),
    .read_address(decision_read_address[3]),
    .read_data(decision_read_data0[3]),
    .write_enable(decision_store0[3]),
    .write_address(decision_address[3]),
    .write_data(decision_data[3])
  );

  rsse_sram_128x64 u_decision_mem3_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[3]),
    .read_address(decision_read_address[3]),
    .read_data(decision_read_data1[3]),
    .write_enable(decision_store1[3]),
    .write_address(decision_address[3]),
    .write_data(decision_data[3])
  );

  rsse_traceback #(
    .TILE(3)
  ) u_traceback3 (
    .core_clk(core_clk),
    .core_reset(reset_unit[3]),
    .advance(advance_unit[3]),
    .scan_mode(scan_mode),
    .best_state(best_state[3]),
    .best_valid(best_valid[3]),
    .read_enable0(decision_read_enable0[3]),
    .read_enable1(decision_read_enable1[3]),
    .read_address(decision_read_address[3]),
    .read_data0(decision_read_data0[3]),
    .read_data1(decision_read_data1[3]),
    .symbol_write(symbol_write[3]),
    .symbol_word(symbol_word[3]),
    .symbol_data(symbol_data[3])
  );

  rsse_tile u_tile4 (
    .core_clk(core_clk),
    .reset_in(reset_tile[4]),
    .advance_in(advance_tile[4]),
    .sample_data_in(tile_sample[4]),
    .sample_start_in(tile_start[4]),
    .coef_valid_in(column_coef_valid[0]),
    .coef_index_in(column_coef_index[0]),
    .coef_data_in(column_coef_data[0]),
    .decision_data_out(decision_data[4]),
    .decision_write_out(decision_write[4]),
    .decision_address_out(decision_address[4]),
    .decision_bank_out(decision_bank[4]),
    .best_state_out(best_state[4]),
    .best_valid_out(best_valid[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem4_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[4]),
    .read_address(decision_read_address[4]),
    .read_data(decision_read_data0[4]),
    .write_enable(decision_store0[4]),
    .write_address(decision_address[4]),
    .write_data(decision_data[4])
  );

  rsse_sram_128x64 u_decision_mem4_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[4]),
    .read_address(decision_read_address[4]),
    .read_data(decision_read_data1[4]),
    .write_enable(decision_store1[4]),
    .write_address(decision_address[4]),
    .write_data(decision_data[4])
  );

  rsse_traceback #(
    .TILE(4)
  ) u_traceback4 (
    .core_clk(core_clk),
    .core_reset(reset_unit[4]),
    .advance(advance_unit[4]),
    .scan_mode(scan_mode),
    .best_state(best_state[4]),
    .best_valid(best_valid[4]),
    .read_enable0(decision_read_enable0[4]),
    .read_enable1(decision_read_enable1[4]),
    .read_address(decision_read_address[4]),
    .read_data0(decision_read_data0[4]),
    .read_data1(decision_read_data1[4]),
    .symbol_write(symbol_write[4]),
    .symbol_word(symbol_word[4]),
    .symbol_data(symbol_data[4])
  );

  rsse_tile u_tile5 (
    .core_clk(core_clk),
    .reset_in(reset_tile[5]),
    .advance_in(advance_tile[5]),
    .sample_data_in(tile_sample[5]),
    .sample_start_in(tile_start[5]),
    .coef_valid_in(column_coef_valid[1]),
    .coef_index_in(column_coef_index[1]),
    .coef_data_in(column_coef_data[1]),
    .decision_data_out(decision_data[5]),
    .decision_write_out(decision_write[5]),
    .decision_address_out(decision_address[5]),
    .decision_bank_out(decision_bank[5]),
    .best_state_out(best_state[5]),
    .best_valid_out(best_valid[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem5_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[5]),
    .read_address(decision_read_address[5]),
    .read_data(decision_read_data0[5]),
    .write_enable(decision_store0[5]),
    .write_address(decision_address[5]),
    .write_data(decision_data[5])
  );

  rsse_sram_128x64 u_decision_mem5_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[5]),
    .read_address(decision_read_address[5]),
    .read_data(decision_read_data1[5]),
    .write_enable(decision_store1[5]),
    .write_address(decision_address[5]),
    .write_data(decision_data[5])
  );

  rsse_traceback #(
    .TILE(5)
  ) u_traceback5 (
    .core_clk(core_clk),
    .core_reset(reset_unit[5]),
    .advance(advance_unit[5]),
    .scan_mode(scan_mode),
    .best_state(best_state[5]),
    .best_valid(best_valid[5]),
    .read_enable0(decision_read_enable0[5]),
    .read_enable1(decision_read_enable1[5]),
    .read_address(decision_read_address[5]),
    .read_data0(decision_read_data0[5]),
    .read_data1(decision_read_data1[5]),
    .symbol_write(symbol_write[5]),
    .symbol_word(symbol_word[5]),
    .symbol_data(symbol_data[5])
  );

  rsse_tile u_tile6 (
    .core_clk(core_clk),
    .reset_in(reset_tile[6]),
    .advance_in(advance_tile[6]),
    .sample_data_in(tile_sample[6]),
    .sample_start_in(tile_start[6]),
    .coef_valid_in(column_coef_valid[2]),
    .coef_index_in(column_coef_index[2]),
    .coef_data_in(column_coef_data[2]),
    .decision_data_out(decision_data[6]),
    .decision_write_out(decision_write[6]),
    .decision_address_out(decision_address[6]),
    .decision_bank_out(decision_bank[6]),
    .best_state_out(best_state[6]),
    .best_valid_out(best_valid[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem6_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[6]),
    .read_address(decision_read_address[6]),
    .read_data(decision_read_data0[6]),
    .write_enable(decision_store0[6]),
    .write_address(decision_address[6]),
    .write_data(decision_data[6])
  );

  rsse_sram_128x64 u_decision_mem6_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[6]),
    .read_address(decision_read_address[6]),
    .read_data(decision_read_data1[6]),
    .write_enable(decision_store1[6]),
    .write_address(decision_address[6]),
    .write_data(decision_data[6])
  );

  rsse_traceback #(
    .TILE(6)
  ) u_traceback6 (
    .core_clk(core_clk),
    .core_reset(reset_unit[6]),
    .advance(advance_unit[6]),
    .scan_mode(scan_mode),
    .best_state(best_state[6]),
    .best_valid(best_valid[6]),
    .read_enable0(decision_read_enable0[6]),
    .read_enable1(decision_read_enable1[6]),
    .read_address(decision_read_address[6]),
    .read_data0(decision_read_data0[6]),
    .read_data1(decision_read_data1[6]),
    .symbol_write(symbol_write[6]),
    .symbol_word(symbol_word[6]),
    .symbol_data(symbol_data[6])
  );

  rsse_tile u_tile7 (
    .core_clk(core_clk),
    .reset_in(reset_tile[7]),
    .advance_in(advance_tile[7]),
    .sample_data_in(tile_sample[7]),
    .sample_start_in(tile_start[7]),
    .coef_valid_in(column_coef_valid[3]),
    .coef_index_in(column_coef_index[3]),
    .coef_data_in(column_coef_data[3]),
    .decision_data_out(decision_data[7]),
    .decision_write_out(decision_write[7]),
    .decision_address_out(decision_address[7]),
    .decision_bank_out(decision_bank[7]),
    .best_state_out(best_state[7]),
    .best_valid_out(best_valid[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rsse_sram_128x64 u_decision_mem7_0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable0[7]),
    .read_address(decision_read_address[7]),
    .read_data(decision_read_data0[7]),
    .write_enable(decision_store0[7]),
    .write_address(decision_address[7]),
    .write_data(decision_data[7])
  );

  rsse_sram_128x64 u_decision_mem7_1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(decision_read_enable1[7]),
    .read_address(decision_read_address[7]),
    .read_data(decision_read_data1[7]),
    .write_enable(decision_store1[7]),
    .write_address(decision_address[7]),
    .write_data(decision_data[7])
  );

  rsse_traceback #(
    .TILE(7)
  ) u_traceback7 (
    .core_clk(core_clk),
    .core_reset(reset_unit[7]),
    .advance(advance_unit[7]),
    .scan_mode(scan_mode),
    .best_state(best_state[7]),
    .best_valid(best_valid[7]),
    .read_enable0(decision_read_enable0[7]),
    .read_enable1(decision_read_enable1[7]),
    .read_address(decision_read_address[7]),
    .read_data0(decision_read_data0[7]),
    .read_data1(decision_read_data1[7]),
    .symbol_write(symbol_write[7]),
    .symbol_word(symbol_word[7]),
    .symbol_data(symbol_data[7])
  );

  // reorder stage
  logic        reorder_write_enable0;
  logic        reorder_write_enable1;
  logic [6:0]  reorder_write_address;
  logic [63:0] reorder_write_data;
  logic        reorder_read_enable0;
  logic        reorder_read_enable1;
  logic [6:0]  reorder_read_address;
  logic [63:0] reorder_read_data0;
  logic [63:0] reorder_read_data1;

  rsse_reorder u_reorder (
    .core_clk(core_clk),
    .core_reset(reset_reorder),
    .advance(advance_reorder),
    .reset_sync_n(reset_sync_n),
    .scan_mode(scan_mode),
    .symbol_write(symbol_write),
    .symbol_word(symbol_word),
    .symbol_data(symbol_data),
    .write_enable0(reorder_write_enable0),
    .write_enable1(reorder_write_enable1),
    .write_address(reorder_write_address),
    .write_data(reorder_write_data),
    .read_enable0(reorder_read_enable0),
    .read_enable1(reorder_read_enable1),
    .read_address(reorder_read_address),
    .read_data0(reorder_read_data0),
    .read_data1(reorder_read_data1),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid)
  );

  rsse_sram_128x64 u_reorder_mem0 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(reorder_read_enable0),
    .read_address(reorder_read_address),
    .read_data(reorder_read_data0),
    .write_enable(reorder_write_enable0),
    .write_address(reorder_write_address),
    .write_data(reorder_write_data)
  );

  rsse_sram_128x64 u_reorder_mem1 (
    .clk(core_clk),
    .test_enable(scan_mode),
    .read_enable(reorder_read_enable1),
    .read_address(reorder_read_address),
    .read_data(reorder_read_data1),
    .write_enable(reorder_write_enable1),
    .write_address(reorder_write_address),
    .write_data(reorder_write_data)
  );

  // the flow stitches the top's own chains to these outputs
  assign scan_out[SCAN_CHAINS-1:TILES * TILE_SCAN_CHAINS] = '0;

  // output valid follows an advance cycle. the check waits for the reset synchronizer, because both registers
  // hold arbitrary values until the reset has reached them.
  logic advance_last;

  always_ff @(posedge core_clk) begin
    advance_last <= advance_reorder;
    if (reset_sync_n && sym_out_valid) begin
      assert (advance_last);
    end
  end

endmodule
