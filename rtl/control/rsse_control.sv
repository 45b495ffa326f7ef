module rsse_control
  import rsse_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        core_reset,
  input  logic        reset_sync_n,
  input  logic        advance,
  input  logic        scan_mode,
  input  logic [35:0] line_symbols,
  input  logic [47:0] line_samples,
  output logic [47:0] echo_err_data,
  output logic        coef_valid,
  output logic [3:0]  coef_index,
  output logic [19:0] coef_data,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid
);

  localparam int HISTORY_BEATS = (TAPS + 5) / 6;
  localparam int WINDOW = 6 * (HISTORY_BEATS + 5);

  logic                   datapath_clk;

  logic                   request;
  logic                   request_write;
  logic [7:0]             request_address;
  logic [15:0]            request_data;
  logic                   acknowledge;
  logic [1:0]             reply_status;
  logic [15:0]            reply_data;
  logic                   access;
  logic [1:0]             access_status;
  logic [15:0]            access_read_data;

  logic                   echo_enable;
  logic                   adaptation_hold;
  logic                   boundary;
  logic                   apply_now;
  logic                   main_flag;
  logic                   step_flag;
  logic [TAPS:1]          tap_flags;
  logic [9:0]             shadow_main;
  logic [3:0]             shadow_step;
  logic [TAPS:1][9:0]     shadow_taps;
  logic [8:0]             beat_position;

  logic [9:0]             main_level;
  logic [3:0]             step_shift;
  logic [TAPS:1][17:0]    working_taps;
  logic [TAPS:0][9:0]     coefficients;

  logic [WINDOW-1:0][2:0] symbol_window;
  logic [5:0][15:0]       weighted_error;
  logic [TAPS:1][17:0]    adapted_taps;

  // datapath clock
  rsse_clock_gate u_datapath_gate (
    .clk(core_clk),
    .enable(advance || core_reset),
    .test_enable(scan_mode),
    .gated_clk(datapath_clk)
  );

  // ring node and core side of the handshake
  rsse_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .reply_status(reply_status),
    .reply_data(reply_data)
  );

  rsse_handshake_core u_handshake_core (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .reset_sync_n(reset_sync_n),
    .request(request),
    .access(access),
    .access_status(access_status),
    .access_read_data(access_read_data),
    .acknowledge(acknowledge),
    .reply_status(reply_status),
    .reply_data(reply_data)
  );

  // configuration and working set
  rsse_config_registers u_config_registers (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .reset_sync_n(reset_sync_n),
    .advance(advance),
    .access(access),
    .access_write(request_write),
    .access_address(request_address),
    .access_data(request_data),
    .access_status(access_status),
    .access_read_data(access_read_data),
    .main_level(main_level),
    .step_shift(step_shift),
    .working_taps(working_taps),
    .echo_enable(echo_enable),
    .adaptation_hold(adaptation_hold),
    .boundary(boundary),
    .apply_now(apply_now),
    .main_flag(main_flag),
    .step_flag(step_flag),
    .tap_flags(tap_flags),
    .shadow_main(shadow_main),
    .shadow_step(shadow_step),
    .shadow_taps(shadow_taps),
    .beat_position(beat_position)
  );

  rsse_working_set u_working_set (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .reset_sync_n(reset_sync_n),
    .boundary(boundary),
    .adaptation_hold(adaptation_hold),
    .apply_now(apply_now),
    .main_flag(main_flag),
    .step_flag(step_flag),
    .tap_flags(tap_flags),
    .shadow_main(shadow_main),
    .shadow_step(shadow_step),
    .shadow_taps(shadow_taps),
    .adapted_taps(adapted_taps),
    .main_level(main_level),
    .step_shift(step_shift),
    .working_taps(working_taps)
  );

  // broadcast values, G then h(k) = H(k) >> 8
  assign coefficients[0] = main_level;

  for (genvar k = 1; k <= TAPS; k++) begin : coefficient
    assign coefficients[k] = working_taps[k][17:8];
  end

  rsse_coefficient_broadcast u_coefficient_broadcast (
    .datapath_clk(datapath_clk),
    .core_reset(core_reset),
    .reset_sync_n(reset_sync_n),
    .phase(beat_position[3:0]),
    .coefficients(coefficients),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_data(coef_data)
  );

  // adaptation
  rsse_error_path u_error_path (
    .datapath_clk(datapath_clk),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .reset_sync_n(reset_sync_n),
    .advance(advance),
    .beat_position(beat_position),
    .coefficients(coefficients),
    .echo_enable(echo_enable),
    .line_symbols(line_symbols),
    .line_samples(line_samples),
    .symbol_window(symbol_window),
    .weighted_error(weighted_error),
    .echo_err_data(echo_err_data)
  );

  rsse_lms_accumulator u_lms_accumulator (
    .datapath_clk(datapath_clk),
    .core_reset(core_reset),
    .phase(beat_position[3:0]),
    .step_shift(step_shift),
    .symbol_window(symbol_window),
    .weighted_error(weighted_error),
    .working_taps(working_taps),
    .adapted_taps(adapted_taps)
  );

endmodule
