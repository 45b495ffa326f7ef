module rsse_tile
  import rsse_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset_in,
  input  logic                        advance_in,
  input  logic [7:0]                  sample_data_in,
  input  logic                        sample_start_in,
  input  logic                        coef_valid_in,
  input  logic [3:0]                  coef_index_in,
  input  logic [19:0]                 coef_data_in,
  output logic [63:0]                 decision_data_out,
  output logic                        decision_write_out,
  output logic [6:0]                  decision_address_out,
  output logic                        decision_bank_out,
  output logic [2:0]                  best_state_out,
  output logic                        best_valid_out,
  // scan_en and scan_in are connected when the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // reset pipeline, never gated
  logic reset_q;

  always_ff @(posedge core_clk) begin
    reset_q <= reset_in;
  end

  // clock gates
  logic               gate_enable;
  logic               control_clk;
  logic               coefficient_clk;
  logic [STATES-1:0]  state_clk;

  assign gate_enable = advance_in | reset_q;

  rsse_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(control_clk)
  );

  rsse_clock_gate u_coefficient_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(coefficient_clk)
  );

  for (genvar s = 0; s < STATES; s++) begin : g_state_gate
    rsse_clock_gate u_state_gate (
      .clk(core_clk),
      .enable(gate_enable),
      .test_enable(scan_mode),
      .gated_clk(state_clk[s])
    );
  end

  // input registers
  logic [7:0]  sample_q;
  logic        start_q;
  logic        coef_valid_q;
  logic [3:0]  coef_index_q;
  logic [19:0] coef_data_q;

  always_ff @(posedge control_clk) begin
    sample_q <= sample_data_in;
    coef_index_q <= coef_index_in;
    coef_data_q <= coef_data_in;
    if (reset_q) begin
      start_q <= 1'b0;
      coef_valid_q <= 1'b0;
    end else begin
      start_q <= sample_start_in;
      coef_valid_q <= coef_valid_in;
    end
  end

  // step control, start_q marks the cycle before step 0
  logic            active_q;
  logic            first_q;
  logic            final_q;
  logic            bank_q;
  logic [6:0]      step_q;
  logic [TAPS:2]   tap_mask_q;
  logic [TAPS:1]   tap_enable;

  always_ff @(posedge control_clk) begin
    if (reset_q) begin
      active_q <= 1'b0;
      first_q <= 1'b0;
      final_q <= 1'b0;
      bank_q <= 1'b1;
      step_q <= '0;
    end else begin
      first_q <= start_q;
      final_q <= active_q && step_q == 7'd127;
      if (start_q) begin
        active_q <= 1'b1;
        bank_q <= !bank_q;
        step_q <= '0;
      end else begin
        step_q <= step_q + 7'd1;
      end
    end
  end

  // tap k is used from step k - 1 on
  always_ff @(posedge control_clk) begin
    if (start_q) begin
      tap_mask_q <= '0;
    end else begin
      tap_mask_q <= {tap_mask_q[TAPS-1:2], 1'b1};
    end
  end

  // tap 1 is dropped only for the first residual of a window
  assign tap_enable = {tap_mask_q, !start_q};

  // coefficients
  logic [9:0]                next_level;
  logic [11:0]               next_level_triple;
  logic [TAPS:1][3:0][15:0]  tap_term;

  rsse_tile_coefficients u_coefficients (
    .clk(coefficient_clk),
    .coef_valid(coef_valid_q),
    .coef_index(coef_index_q),
    .coef_data(coef_data_q),
    .load(start_q),
    .tap_enable(tap_enable),
    .next_level(next_level),
    .next_level_triple(next_level_triple),
    .tap_term(tap_term)
  );

  // survivors
  logic [15:0]                     scaled_sample;
  logic [3:0][15:0]                offset;
  logic [STATES-1:0][15:0]         residual;
  logic [STATES-1:0][11:0]         metric;
  logic [STATES-1:0][TAPS-2:0]     points;
  logic [STATES-1:0][TAPS-2:3]     subsets;
  logic [STATES-1:0][1:0][8:0]     branch_metric;
  logic [STATES-1:0][1:0]          branch_point;
  logic [STATES-1:0][1:0][15:0]    next_residual;
  logic [STATES-1:0][7:0]          decision;

  assign scaled_sample = {{6{sample_q[7]}}, sample_q, 2'b00};

  for (genvar c = 0; c < 4; c++) begin : g_offset
    assign offset[c] = scaled_sample + tap_term[1][c];
  end

  for (genvar w = 0; w < STATES; w++) begin : g_survivor
    logic [TAPS-2:0][1:0] history;

    // the three newest subsets are the state number
    for (genvar i = 0; i < 3; i++) begin : g_newest
      assign history[i] = {points[w][i], 1'((w >> i) & 1)};
    end

    for (genvar i = 3; i <= TAPS - 2; i++) begin : g_older
      assign history[i] = {points[w][i], subsets[w][i]};
    end

    rsse_tile_branch u_branch (
      .clk(state_clk[w]),
      .load(start_q),
      .next_level(next_level),
      .next_level_triple(next_level_triple),
      .residual(residual[w]),
      .metric(branch_metric[w]),
      .point(branch_point[w])
    );

    rsse_tile_fold u_fold (
      .restart(start_q),
      .offset(offset),
      .point(branch_point[w]),
      .tap_term(tap_term[TAPS:2]),
      .history(history),
      .next_residual(next_residual[w])
    );
  end

  // add-compare-select, state s from s >> 1 and (s >> 1) | 4 with subset s[0]
  for (genvar s = 0; s < STATES; s++) begin : g_acs
    localparam int ZERO = s >> 1;
    localparam int ONE = (s >> 1) | 4;
    localparam int SUBSET = s & 1;

    rsse_tile_acs u_acs (
      .clk(state_clk[s]),
      .first_step(first_q),
      .checking(active_q),
      .branch_metric({branch_metric[ONE][SUBSET], branch_metric[ZERO][SUBSET]}),
      .branch_point({branch_point[ONE][SUBSET], branch_point[ZERO][SUBSET]}),
      .predecessor_metric({metric[ONE], metric[ZERO]}),
      .predecessor_residual({next_residual[ONE][SUBSET], next_residual[ZERO][SUBSET]}),
      .predecessor_points({points[ONE], points[ZERO]}),
      .predecessor_subsets({subsets[ONE], subsets[ZERO]}),
      .residual(residual[s]),
      .metric(metric[s]),
      .points(points[s]),
      .subsets(subsets[s]),
      .decision(decision[s])
    );
  end

  // least metric after the last step
  logic [2:0] best_state;

  rsse_tile_best u_best (
    .metric(metric),
    .state(best_state)
  );

  // output registers
  always_ff @(posedge control_clk) begin
    decision_data_out <= decision;
    decision_address_out <= step_q;
    decision_bank_out <= bank_q;
    if (final_q) begin
      best_state_out <= best_state;
    end
    if (reset_q) begin
      decision_write_out <= 1'b0;
      best_valid_out <= 1'b0;
    end else begin
      decision_write_out <= active_q;
      best_valid_out <= final_q;
    end
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
