module rsse_config_registers
  import rsse_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                reset_sync_n,
  input  logic                advance,
  input  logic                access,
  input  logic                access_write,
  input  logic [7:0]          access_address,
  input  logic [15:0]         access_data,
  output logic [1:0]          access_status,
  output logic [15:0]         access_read_data,
  input  logic [9:0]          main_level,
  input  logic [3:0]          step_shift,
  input  logic [TAPS:1][17:0] working_taps,
  output logic                echo_enable,
  output logic                adaptation_hold,
  output logic                boundary,
  output logic                apply_now,
  output logic                main_flag,
  output logic                step_flag,
  output logic [TAPS:1]       tap_flags,
  output logic [9:0]          shadow_main,
  output logic [3:0]          shadow_step,
  output logic [TAPS:1][9:0]  shadow_taps,
  output logic [8:0]          beat_position
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_MAIN = 8'h02;
  localparam logic [7:0] ADDRESS_STEP = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_APPLY_BEAT = 8'h05;
  localparam logic [7:0] ADDRESS_BEAT_LOW = 8'h06;
  localparam logic [7:0] ADDRESS_BEAT_HIGH = 8'h07;
  localparam logic [7:0] ADDRESS_TAP_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_TAP = 8'h10;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  logic [31:0] beat_count;
  logic        started;
  logic        last_phase;
  logic        low_full;
  logic        pending;
  logic [15:0] apply_beat;
  logic [15:0] beat_high;
  logic        tap_waiting;

  logic        write_ctrl;
  logic        write_main;
  logic        write_step;
  logic        write_apply;
  logic [TAPS:1] write_tap;
  logic        read_beat_low;
  logic        apply_immediate;
  logic        apply_boundary;
  logic [7:0]  tap_offset;
  logic [TAPS:1][15:0] tap_read;

  assign beat_position = beat_count[8:0];
  assign tap_waiting = tap_flags != '0;
  assign boundary = advance && last_phase;
  assign tap_offset = access_address - ADDRESS_TAP;

  for (genvar k = 1; k <= TAPS; k++) begin : tap
    assign tap_read[k] = {{6{working_taps[k][17]}}, working_taps[k][17:8]};
  end

  // decode
  always_comb begin
    access_status = STATUS_DONE;
    access_read_data = '0;
    write_ctrl = 1'b0;
    write_main = 1'b0;
    write_step = 1'b0;
    write_apply = 1'b0;
    write_tap = '0;
    read_beat_low = 1'b0;
    case (access_address)
      ADDRESS_CTRL: begin
        access_read_data = {14'd0, adaptation_hold, echo_enable};
        if (access_write && adaptation_hold && !access_data[1] && tap_waiting) begin
          access_status = STATUS_REFUSED;
        end else begin
          write_ctrl = access_write;
        end
      end
      ADDRESS_COMMAND: begin
        write_apply = access_write && access_data[0];
      end
      ADDRESS_MAIN: begin
        access_read_data = {6'd0, main_level};
        write_main = access_write;
      end
      ADDRESS_STEP: begin
        access_read_data = {12'd0, step_shift};
        write_step = access_write;
      end
      ADDRESS_STATUS: begin
        access_read_data = {14'd0, tap_waiting, pending};
      end
      ADDRESS_APPLY_BEAT: begin
        access_read_data = apply_beat;
      end
      ADDRESS_BEAT_LOW: begin
        access_read_data = beat_count[15:0];
        read_beat_low = !access_write;
      end
      ADDRESS_BEAT_HIGH: begin
        access_read_data = beat_high;
      end
      ADDRESS_TAP_COUNT: begin
        access_read_data = 16'(TAPS);
      end
      default: begin
        if (access_address >= ADDRESS_TAP && tap_offset < 8'(TAPS)) begin
          for (int k = 1; k <= TAPS; k++) begin
            if (tap_offset == 8'(k - 1)) begin
              access_read_data = tap_read[k];
              write_tap[k] = access_write && adaptation_hold;
            end
          end
          if (access_write && !adaptation_hold) begin
            access_status = STATUS_REFUSED;
          end
        end else begin
          access_status = STATUS_NO_REGISTER;
        end
      end
    endcase
    if (access_write) begin
      access_read_data = access_data;
      if (access_address >= ADDRESS_STATUS && access_address <= ADDRESS_TAP_COUNT) begin
        access_status = STATUS_NO_REGISTER;
      end
    end
  end

  // apply at once before beat 0, else at the next boundary
  assign apply_immediate = access && write_apply && !started && !advance;
  assign apply_boundary = boundary && pending;
  assign apply_now = apply_immediate || apply_boundary;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      started <= 1'b0;
      last_phase <= 1'b0;
      low_full <= 1'b0;
      pending <= 1'b0;
      apply_beat <= '0;
      beat_count <= '0;
      beat_high <= '0;
    end else begin
      if (advance) begin
        started <= 1'b1;
        last_phase <= beat_count[3:0] == 4'd14;
        low_full <= beat_count[15:0] == 16'hfffe;
        beat_count[15:0] <= beat_count[15:0] + 16'd1;
        if (low_full) begin
          beat_count[31:16] <= beat_count[31:16] + 16'd1;
        end
      end
      if (access && write_apply && !apply_immediate) begin
        pending <= 1'b1;
      end else if (apply_boundary) begin
        pending <= 1'b0;
      end
      if (apply_boundary) begin
        apply_beat <= beat_count[15:0] + 16'd1;
      end else if (apply_immediate) begin
        apply_beat <= '0;
      end
      if (access && read_beat_low) begin
        beat_high <= beat_count[31:16];
      end
    end
  end

  // control, shadows and written flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      echo_enable <= 1'b1;
      adaptation_hold <= 1'b1;
      shadow_main <= 10'd128;
      shadow_step <= 4'd10;
      shadow_taps <= '0;
      main_flag <= 1'b0;
      step_flag <= 1'b0;
      tap_flags <= '0;
    end else begin
      if (access && write_ctrl) begin
        echo_enable <= access_data[0];
        adaptation_hold <= access_data[1];
      end
      if (access && write_main) begin
        shadow_main <= access_data[9:0];
        main_flag <= 1'b1;
      end else if (apply_now) begin
        main_flag <= 1'b0;
      end
      if (access && write_step) begin
        shadow_step <= access_data[3:0];
        step_flag <= 1'b1;
      end else if (apply_now) begin
        step_flag <= 1'b0;
      end
      for (int k = 1; k <= TAPS; k++) begin
        if (access && write_tap[k]) begin
          shadow_taps[k] <= access_data[9:0];
          tap_flags[k] <= 1'b1;
        end else if (apply_now) begin
          tap_flags[k] <= 1'b0;
        end
      end
    end
  end

  // invariants, judged once the reset synchronizer has cleared the registers
  always_ff @(posedge core_clk) begin
    if (reset_sync_n && !core_reset) begin
      assert (!pending || started);
      assert (last_phase == (beat_count[3:0] == 4'd15));
      assert (low_full == (beat_count[15:0] == 16'hffff));
      assert (adaptation_hold || !tap_waiting);
      assert (!(access && (write_tap != '0) && !adaptation_hold));
      assert (!(access && write_ctrl && adaptation_hold && !access_data[1] && tap_waiting));
      assert (!(apply_immediate && apply_boundary));
    end
  end

endmodule
