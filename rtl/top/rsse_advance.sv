module rsse_advance
  import rsse_pkg::*;
#(
  localparam int COLUMNS = TILES / 2
)
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_mode,
  input  logic               sample_in_valid,
  output logic               reset_sync_n,
  output logic [TILES-1:0]   advance_tile,
  output logic [TILES-1:0]   reset_tile,
  output logic [TILES-1:0]   advance_unit,
  output logic [TILES-1:0]   reset_unit,
  output logic               advance_dealer,
  output logic               reset_dealer,
  output logic               advance_reorder,
  output logic               reset_reorder,
  output logic               advance_control,
  output logic               reset_control,
  output logic [COLUMNS-1:0] advance_column,
  output logic [COLUMNS-1:0] reset_column
);

  logic [4:0] reset_pipe;
  logic       accept;
  logic       next_advance;
  logic       next_reset;

  rsse_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(reset_sync_n)
  );

  // release pipeline
  always_ff @(posedge core_clk) begin
    if (!reset_sync_n) begin
      reset_pipe <= '0;
    end else begin
      reset_pipe <= {reset_pipe[3:0], 1'b1};
    end
  end

  // the first beat taken is the one at the 8th edge after the release
  assign accept = reset_pipe[4];
  assign next_advance = sample_in_valid & accept & reset_sync_n;
  assign next_reset = ~(reset_sync_n & reset_pipe[2]);

  // one copy per destination; synthesis merges registers with equal inputs, so the flow must keep these cells
  (* keep *) logic [TILES-1:0]   advance_tile_q;
  (* keep *) logic [TILES-1:0]   reset_tile_q;
  (* keep *) logic [TILES-1:0]   advance_unit_q;
  (* keep *) logic [TILES-1:0]   reset_unit_q;
  (* keep *) logic [2:0]         advance_band_q;
  (* keep *) logic [2:0]         reset_band_q;
  (* keep *) logic [COLUMNS-1:0] advance_column_q;
  (* keep *) logic [COLUMNS-1:0] reset_column_q;

  always_ff @(posedge core_clk) begin
    advance_tile_q <= {TILES{next_advance}};
    reset_tile_q <= {TILES{next_reset}};
    advance_unit_q <= {TILES{next_advance}};
    reset_unit_q <= {TILES{next_reset}};
    advance_band_q <= {3{next_advance}};
    reset_band_q <= {3{next_reset}};
    advance_column_q <= {COLUMNS{next_advance}};
    reset_column_q <= {COLUMNS{next_reset}};
  end

  assign advance_tile = advance_tile_q;
  assign reset_tile = reset_tile_q;
  assign advance_unit = advance_unit_q;
  assign reset_unit = reset_unit_q;
  assign advance_dealer = advance_band_q[0];
  assign reset_dealer = reset_band_q[0];
  assign advance_reorder = advance_band_q[1];
  assign reset_reorder = reset_band_q[1];
  assign advance_control = advance_band_q[2];
  assign reset_control = reset_band_q[2];
  assign advance_column = advance_column_q;
  assign reset_column = reset_column_q;

endmodule
