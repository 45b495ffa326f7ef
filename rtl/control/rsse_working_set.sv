module rsse_working_set
  import rsse_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    reset_sync_n,
  input  logic                    boundary,
  input  logic                    adaptation_hold,
  input  logic                    apply_now,
  input  logic                    main_flag,
  input  logic                    step_flag,
  input  logic [TAPS:1]           tap_flags,
  input  logic [9:0]              shadow_main,
  input  logic [3:0]              shadow_step,
  input  logic [TAPS:1][9:0]      shadow_taps,
  input  logic [TAPS:1][17:0]     adapted_taps,
  output logic [9:0]              main_level,
  output logic [3:0]              step_shift,
  output logic [TAPS:1][17:0]     working_taps
);

  // the update comes first, so a flagged shadow replaces it
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      main_level <= 10'd128;
      step_shift <= 4'd10;
      working_taps <= '0;
    end else begin
      if (apply_now && main_flag) begin
        main_level <= shadow_main;
      end
      if (apply_now && step_flag) begin
        step_shift <= shadow_step;
      end
      for (int k = 1; k <= TAPS; k++) begin
        if (apply_now && tap_flags[k]) begin
          working_taps[k] <= {shadow_taps[k], 8'd0};
        end else if (boundary && !adaptation_hold) begin
          working_taps[k] <= adapted_taps[k];
        end
      end
    end
  end

  // a tap load and an lms update never meet on one tap
  always_ff @(posedge core_clk) begin
    if (reset_sync_n && !core_reset) begin
      for (int k = 1; k <= TAPS; k++) begin
        assert (!(apply_now && tap_flags[k] && boundary && !adaptation_hold));
      end
    end
  end

endmodule
