module rsse_tb;

  import rsse_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_LINES_MAX = 32768;
  localparam int EVENTS_MAX = 1024;
  localparam int PRINT_LIMIT = 20;
  localparam longint RING_PERIOD_PS = 10000;
  localparam real RESET_MINIMUM_NS = 40.0;
  localparam int STREAM_BEATS = 700;

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_MAIN = 8'h02;
  localparam logic [7:0] ADDRESS_STEP = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_APPLY_BEAT = 8'h05;
  localparam logic [7:0] ADDRESS_BEAT_LOW = 8'h06;
  localparam logic [7:0] ADDRESS_BEAT_HIGH = 8'h07;
  localparam logic [7:0] ADDRESS_TAP_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_TAP_FIRST = 8'h10;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  localparam logic [1:0] MODE_RULES = 2'd0;
  localparam logic [1:0] MODE_VECTORS = 2'd1;
  localparam logic [1:0] MODE_RECORD = 2'd2;
  localparam logic [1:0] MODE_REPLAY = 2'd3;

  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_STREAM = 1;
  localparam int DRIVE_RANDOM = 2;
  localparam int DRIVE_VECTORS = 3;

  localparam int EDGE_ACCEPTING = 0;
  localparam int EDGE_IN_RESET = 1;
  localparam int EDGE_RELEASE_WINDOW = 2;

  // design ports
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [47:0]            sample_in_data = '0;
  logic                   sample_in_valid = 1'b0;
  logic [47:0]            echo_err_data;
  logic [35:0]            sym_out_data;
  logic                   sym_out_valid;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_out_data;
  logic                   ring_out_valid;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rsse_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in_data(sample_in_data),
    .sample_in_valid(sample_in_valid),
    .echo_err_data(echo_err_data),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // checkers
  logic [1:0] expect_mode = MODE_RULES;
  logic       strict_beats = 1'b0;
  logic       echo_disabled = 1'b0;
  int         core_errors;
  int         cycle;
  int         core_release_edges;
  int         beat_count;
  int         symbol_pointer;
  int         echo_pointer;
  int         recorded_symbols;
  int         recorded_echo;
  int         first_output_cycle;
  int         last_output_cycle;
  int         output_beats;
  int         ring_errors;
  int         ring_release_edges;
  int         ring_sample;

  rsse_core_checker core_checker (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_in_valid(sample_in_valid),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid),
    .echo_err_data(echo_err_data),
    .expect_mode(expect_mode),
    .strict_beats(strict_beats),
    .echo_disabled(echo_disabled),
    .errors(core_errors),
    .cycle(cycle),
    .release_edges(core_release_edges),
    .beat_count(beat_count),
    .symbol_pointer(symbol_pointer),
    .echo_pointer(echo_pointer),
    .recorded_symbols(recorded_symbols),
    .recorded_echo(recorded_echo),
    .first_output_cycle(first_output_cycle),
    .last_output_cycle(last_output_cycle),
    .output_beats(output_beats)
  );

  rsse_ring_checker ring_checker (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .errors(ring_errors),
    .release_edges(ring_release_edges),
    .sample(ring_sample)
  );

  // run settings
  string       test_name = "workload";
  int          seed = 0;
  real         period_ns = 1.0667;
  longint      core_period_ps = 1067;
  longint      core_high_ps = 533;
  longint      core_low_ps = 534;
  longint      core_first_rise_ps = 534;
  longint      ring_first_rise_ps = 3217;
  int          errors = 0;
  logic [31:0] sequence_random = 32'h2545_f491;
  logic [31:0] driver_random = 32'h9e37_79b9;

  task automatic fail(input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("check failed: cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    end
  endtask

  function automatic logic [31:0] random_step(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_step(sequence_random) % 32'(limit));
  endfunction

  // time and clock edges
  // the time goes through a real variable: Verilator 5.046 truncates $realtime to whole units inside a cast
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0 + 0.5);
  endfunction

  function automatic bit near_rise(input longint time_ps, input longint first_ps, input longint period_ps);
    longint distance;
    if (time_ps <= first_ps) begin
      distance = first_ps - time_ps;
    end else begin
      distance = (time_ps - first_ps) % period_ps;
      if (period_ps - distance < distance) begin
        distance = period_ps - distance;
      end
    end
    return distance < 60;
  endfunction

  function automatic bit edge_clear(input longint time_ps);
    return !near_rise(time_ps, core_first_rise_ps, core_period_ps) &&
           !near_rise(time_ps, ring_first_rise_ps, RING_PERIOD_PS);
  endfunction

  // moves a pin change off every rising clock edge, so that no edge sees it change
  task automatic wait_clear();
    while (!edge_clear(now_ps())) begin
      #0.05;
    end
  endtask

  task automatic delay_ps(input longint amount);
    if (amount > 0) begin
      #(real'(amount) / 1000.0);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // between a rising edge and the falling edge at which the driver acts
  task automatic core_step();
    @(posedge core_clk);
    delay_ps(core_high_ps / 2);
  endtask

  // resets
  longint core_release_ps = 0;
  longint last_reset_assert_ps = 0;
  int     ring_resets = 0;
  int     resets_active = 0;

  always @(negedge ring_rst_n) begin
    ring_resets++;
  end

  task automatic pulse_reset(input bit core, input bit ring, input real length_ns);
    longint release_ps;
    resets_active++;
    wait_clear();
    release_ps = now_ps() + longint'(length_ns * 1000.0 + 0.5);
    while (!edge_clear(release_ps)) begin
      release_ps += 50;
    end
    last_reset_assert_ps = now_ps();
    if (core) begin
      core_release_ps = release_ps;
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    delay_ps(release_ps - now_ps());
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
    resets_active--;
  endtask

  // the checker reads the mode at rising edges of core_clk, so it changes at a falling edge
  task automatic set_expect_mode(input logic [1:0] mode);
    @(negedge core_clk);
    expect_mode = mode;
  endtask

  // the replay mode starts after the first rising edge inside the reset, so that outputs of the old stream in
  // the cycle of the assertion are not compared
  task automatic reset_for_replay(input bit core, input bit ring);
    core_step();
    start_stream(STREAM_BEATS);
    fork
      pulse_reset(core, ring, RESET_MINIMUM_NS);
    join_none
    @(posedge core_clk);
    set_expect_mode(MODE_REPLAY);
    while (resets_active > 0) begin
      @(negedge core_clk);
    end
  endtask

  // a core register access is expected to be served from the 8th core_clk edge and the 4th ring_clk edge after
  // the release of the core reset
  task automatic wait_core_ready();
    while (!(core_rst_n && core_release_edges >= 8)) begin
      @(negedge core_clk);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  // input stream
  int          drive_mode = DRIVE_IDLE;
  bit          junk_during_reset = 1'b0;
  int          stream_length = 0;
  int          stream_beat = 0;
  int          stream_pause_left = 0;
  int          stream_pause_taken = -1;
  int          random_beats_left = 0;
  int          random_pause_left = 0;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic int stream_symbol(input int n);
    if (n < 0) begin
      return 0;
    end
    return 2 * int'(mix(32'(n)) & 32'd3) - 3;
  endfunction

  // pam4 through a short fixed tail, with a little noise
  function automatic logic [47:0] stream_samples(input int beat);
    logic [47:0] data;
    int          n;
    int          y;
    for (int i = 0; i < 6; i++) begin
      n = 6 * beat + i;
      y = 32 * stream_symbol(n) + 9 * stream_symbol(n - 1) - 5 * stream_symbol(n - 2) + 2 * stream_symbol(n - 3) +
          int'(mix(32'(n) ^ 32'h5bd1_e995) % 32'd7) - 3;
      y = y > 127 ? 127 : y;
      y = y < -128 ? -128 : y;
      data[8*i +: 8] = 8'(y);
    end
    return data;
  endfunction

  function automatic int stream_pause_before(input int beat);
    case (beat)
      97:      return 1;
      211:     return 2;
      350:     return 17;
      480:     return 1;
      601:     return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int next_edge_class();
    longint next_rise_ps;
    next_rise_ps = now_ps() + core_low_ps;
    if (!core_rst_n) begin
      return core_release_ps > next_rise_ps ? EDGE_IN_RESET : EDGE_RELEASE_WINDOW;
    end
    return core_release_edges + 1 >= 8 ? EDGE_ACCEPTING : EDGE_RELEASE_WINDOW;
  endfunction

  task automatic drive_pause();
    sample_in_valid = 1'b0;
    sample_in_data = 48'({random_step(driver_random), random_step(driver_random)} >> 16);
  endtask

  task automatic drive_random_beat();
    sample_in_valid = 1'b1;
    sample_in_data = 48'({random_step(driver_random), random_step(driver_random)} >> 16);
  endtask

  always @(negedge core_clk) begin
    int edge_class;
    int pause;
    edge_class = next_edge_class();
    if (drive_mode != DRIVE_VECTORS) begin
      if (edge_class == EDGE_RELEASE_WINDOW || drive_mode == DRIVE_IDLE) begin
        drive_pause();
      end else if (edge_class == EDGE_IN_RESET) begin
        if (junk_during_reset) begin
          drive_random_beat();
        end else begin
          drive_pause();
        end
      end else if (drive_mode == DRIVE_STREAM) begin
        pause = stream_pause_before(stream_beat);
        if (stream_pause_left > 0) begin
          stream_pause_left--;
          drive_pause();
        end else if (stream_beat >= stream_length) begin
          drive_pause();
        end else if (pause > 0 && stream_pause_taken != stream_beat) begin
          stream_pause_taken = stream_beat;
          stream_pause_left = pause - 1;
          drive_pause();
        end else begin
          sample_in_valid = 1'b1;
          sample_in_data = stream_samples(stream_beat);
          stream_beat++;
        end
      end else begin
        if (random_pause_left > 0) begin
          random_pause_left--;
          drive_pause();
        end else if (random_beats_left == 0) begin
          drive_pause();
        end else if (random_step(driver_random) % 16 == 0) begin
          case (random_step(driver_random) % 5)
            0:       random_pause_left = 0;
            1:       random_pause_left = 1;
            2:       random_pause_left = 2;
            3:       random_pause_left = 16;
            default: random_pause_left = int'(random_step(driver_random) % 40);
          endcase
          drive_pause();
        end else begin
          drive_random_beat();
          random_beats_left--;
        end
      end
    end
  end

  task automatic start_stream(input int length);
    stream_length = length;
    stream_beat = 0;
    stream_pause_left = 0;
    stream_pause_taken = -1;
    drive_mode = DRIVE_STREAM;
  endtask

  task automatic continue_stream(input int length);
    stream_length = length;
    drive_mode = DRIVE_STREAM;
  endtask

  task automatic wait_stream_done();
    while (stream_beat < stream_length || stream_pause_left > 0) begin
      @(negedge core_clk);
    end
    core_cycles(4);
    drive_mode = DRIVE_IDLE;
  endtask

  task automatic start_random(input int beats);
    random_beats_left = beats;
    random_pause_left = 0;
    drive_mode = DRIVE_RANDOM;
  endtask

  task automatic wait_random_done();
    while (random_beats_left > 0) begin
      @(negedge core_clk);
    end
    core_cycles(4);
    drive_mode = DRIVE_IDLE;
  endtask

  // ring master
  bit          ring_busy = 1'b0;
  longint      ring_header_edge_ps = 0;
  longint      ring_data_edge_ps = 0;
  longint      ring_reply_edge_ps = 0;
  int          ring_latency = 0;
  int          ring_latency_max = 0;
  longint      last_ring_rise_ps = 0;

  always @(posedge ring_clk) begin
    last_ring_rise_ps = now_ps();
  end

  // sends one frame, either at the next falling edge of ring_clk or at once, and collects what comes back
  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data, input bit immediate,
                               output logic [15:0] reply_header, output logic [15:0] reply_data, output bit replied);
    bit got_header;
    int resets_at_start;
    int waited;
    got_header = 1'b0;
    replied = 1'b0;
    reply_header = '0;
    reply_data = '0;
    ring_busy = 1'b1;
    if (immediate) begin
      wait_clear();
    end else begin
      @(negedge ring_clk);
    end
    resets_at_start = ring_resets;
    ring_in_data = header;
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    ring_header_edge_ps = now_ps();
    ring_data_edge_ps = ring_header_edge_ps + RING_PERIOD_PS;
    for (waited = 0; waited <= 44; waited++) begin
      @(negedge ring_clk);
      if (waited == 0) begin
        ring_in_data = data;
      end else if (waited == 1) begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      if (ring_resets != resets_at_start) begin
        if (waited >= 1) begin
          break;
        end
      end else if (ring_out_valid === 1'b1) begin
        if (!got_header) begin
          reply_header = ring_out_data;
          got_header = 1'b1;
          ring_latency = waited - 1;
        end else begin
          reply_data = ring_out_data;
          replied = 1'b1;
          ring_reply_edge_ps = last_ring_rise_ps;
          if (waited >= 1) begin
            break;
          end
        end
      end else if (got_header && waited >= 1) begin
        break;
      end
    end
    if (replied && ring_latency > ring_latency_max) begin
      ring_latency_max = ring_latency;
    end
    // At the rated clocks a reply that the core gives has its header on ring_out in the 5th cycle after the
    // data word, which is 4 edges after the edge that takes the data word.
    if (replied && core_period_ps == 1067 && header[15:12] == 4'd0 && reply_header[12] &&
        reply_header[10:9] != STATUS_IN_RESET && ring_latency != 4) begin
      fail($sformatf("reply %h to request %h came %0d ring_clk cycles after the data word, expected 5", reply_header,
                     header, ring_latency + 1));
    end
    ring_busy = 1'b0;
  endtask

  function automatic logic [15:0] request_header(input logic [2:0] hop, input bit write, input logic [7:0] address);
    return {hop, 1'b0, write, 2'b00, 1'b0, address};
  endfunction

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] value, output bit replied,
                             input bit immediate = 1'b0);
    logic [15:0] header;
    logic [15:0] reply_header;
    header = request_header(3'd0, write, address);
    ring_transfer(header, data, immediate, reply_header, value, replied);
    status = reply_header[10:9];
    if (!replied) begin
      fail($sformatf("no complete reply to the %s of register %h", write ? "write" : "read", address));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input string what,
                             input bit immediate = 1'b0);
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    ring_access(1'b0, address, '0, status, value, replied, immediate);
    if (replied && (status != STATUS_DONE || value !== expected)) begin
      fail($sformatf("%s: read of register %h gave status %0d value %h, expected status 0 value %h", what, address,
                     status, value, expected));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [15:0] data, input logic [1:0] expected_status,
                              input string what);
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    ring_access(1'b1, address, data, status, value, replied);
    if (replied && status != expected_status) begin
      fail($sformatf("%s: write of %h to register %h gave status %0d, expected %0d", what, data, address, status,
                     expected_status));
    end
  endtask

  task automatic expect_read_status(input logic [7:0] address, input logic [1:0] expected_status, input string what);
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    ring_access(1'b0, address, '0, status, value, replied);
    if (replied && status != expected_status) begin
      fail($sformatf("%s: read of register %h gave status %0d, expected %0d", what, address, status, expected_status));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value, input bit immediate = 1'b0);
    logic [1:0] status;
    bit replied;
    ring_access(1'b0, address, '0, status, value, replied, immediate);
    if (replied && status != STATUS_DONE) begin
      fail($sformatf("read of register %h gave status %0d", address, status));
    end
  endtask

  // returns at a falling edge of ring_clk from which a word sent at once meets the 4th rising edge after the
  // release or a later one
  task automatic wait_ring_ready();
    do begin
      @(negedge ring_clk);
    end while (!(ring_rst_n && ring_release_edges >= 3));
  endtask

  function automatic logic [7:0] tap_address(input int k);
    return ADDRESS_TAP_FIRST + 8'(k - 1);
  endfunction

  // vectors
  logic [48:0]  input_lines [INPUT_LINES_MAX];
  logic [103:0] event_lines [EVENTS_MAX];
  logic [31:0]  count_lines [4];
  int           input_count = 0;
  int           symbol_count = 0;
  int           echo_count = 0;
  int           event_count = 0;
  int           events_done = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string directory;
    directory = {"tests/cases/", name};
    loaded = 1'b0;
    foreach (count_lines[i]) begin
      count_lines[i] = '0;
    end
    if (!file_exists({directory, "/counts.hex"})) begin
      fail($sformatf("%s/counts.hex does not exist: no run named %s", directory, name));
      return;
    end
    $readmemh({directory, "/counts.hex"}, count_lines);
    input_count = int'(count_lines[0]);
    symbol_count = int'(count_lines[1]);
    echo_count = int'(count_lines[2]);
    event_count = int'(count_lines[3]);
    if (input_count <= 0 || input_count > INPUT_LINES_MAX || event_count > EVENTS_MAX) begin
      fail($sformatf("%s/counts.hex gives %0d input lines and %0d events, outside what the bench holds", directory,
                     input_count, event_count));
      return;
    end
    foreach (event_lines[i]) begin
      event_lines[i] = '0;
    end
    $readmemh({directory, "/input.hex"}, input_lines, 0, input_count - 1);
    if (event_count > 0) begin
      $readmemh({directory, "/events.hex"}, event_lines, 0, event_count - 1);
    end
    core_checker.load_vectors(directory, symbol_count, echo_count);
    $display("case %s: %0d input lines, %0d symbol beats, %0d echo beats, %0d events", name, input_count,
             symbol_count, echo_count, event_count);
    loaded = 1'b1;
  endtask

  task automatic run_ring_event(input int index);
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] expected_header;
    logic [15:0] expected_data;
    logic [15:0] reply_header;
    logic [15:0] reply_data;
    bit replied;
    string note;
    header = event_lines[index][63:48];
    data = event_lines[index][47:32];
    expected_header = event_lines[index][31:16];
    expected_data = event_lines[index][15:0];
    if (ring_busy) begin
      fail($sformatf("event %0d at cycle %0d: the previous ring frame is still outstanding", index,
                     event_lines[index][103:72]));
      events_done++;
      return;
    end
    ring_transfer(header, data, 1'b1, reply_header, reply_data, replied);
    if (!replied) begin
      fail($sformatf("event %0d (cycle %0d, frame %h %h): no complete reply", index, event_lines[index][103:72],
                     header, data));
    end else if ((reply_header & 16'hfeff) !== (expected_header & 16'hfeff) ||
                 (!expected_header[8] && reply_data !== expected_data)) begin
      note = expected_header[8] ? " (data not checked)" : "";
      fail($sformatf("event %0d (cycle %0d, frame %h %h): reply %h %h, expected %h %h%s", index,
                     event_lines[index][103:72], header, data, reply_header, reply_data, expected_header & 16'hfeff,
                     expected_data, note));
    end
    events_done++;
  endtask

  task automatic run_reset_event(input int index);
    int kind;
    real length;
    kind = int'(event_lines[index][71:64]);
    length = real'(event_lines[index][47:32]);
    if (length < RESET_MINIMUM_NS) begin
      fail($sformatf("event %0d asks for a reset of %0.1f ns, below the minimum of %0.1f ns", index, length,
                     RESET_MINIMUM_NS));
    end
    pulse_reset(kind == 2 || kind == 4, kind == 3 || kind == 4, length);
    events_done++;
  endtask

  task automatic run_vectors(input string name);
    bit loaded;
    int next_event;
    int kind;
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    watchdog_ns = real'(now_ps()) / 1000.0 + real'(input_count) * period_ns * 1.5 + real'(event_count) * 2000.0 +
                  20000.0;
    set_expect_mode(MODE_VECTORS);
    strict_beats = 1'b1;
    drive_mode = DRIVE_VECTORS;
    do begin
      @(negedge core_clk);
    end while (!(core_rst_n && core_release_edges == 7));
    next_event = 0;
    for (int line = 0; line < input_count; line++) begin
      if (line > 0) begin
        @(negedge core_clk);
      end
      while (next_event < event_count && int'(event_lines[next_event][103:72]) < line) begin
        fail($sformatf("event %0d lies before cycle %0d, out of order", next_event, line));
        events_done++;
        next_event++;
      end
      while (next_event < event_count && int'(event_lines[next_event][103:72]) == line) begin
        kind = int'(event_lines[next_event][71:64]);
        if (kind == 1) begin
          fork
            automatic int index = next_event;
            run_ring_event(index);
          join_none
          #0;
        end else if (kind >= 2 && kind <= 4) begin
          fork
            automatic int index = next_event;
            run_reset_event(index);
          join_none
          #0;
        end else begin
          fail($sformatf("event %0d has the unknown kind %0d", next_event, kind));
          events_done++;
        end
        next_event++;
      end
      if (line == 0 && !input_lines[line][48]) begin
        $display("note: line 0 of input.hex is a pause");
      end
      sample_in_valid = input_lines[line][48];
      sample_in_data = input_lines[line][47:0];
    end
    @(negedge core_clk);
    sample_in_valid = 1'b0;
    while (ring_busy || resets_active > 0 || events_done < event_count) begin
      @(negedge core_clk);
    end
    core_cycles(4);
    if (symbol_pointer != symbol_count) begin
      fail($sformatf("the stream gave %0d output beats by its schedule, symbols.hex has %0d", symbol_pointer,
                     symbol_count));
    end
    if (echo_pointer != echo_count) begin
      fail($sformatf("the stream gave %0d echo beats by its schedule, echo.hex has %0d", echo_pointer, echo_count));
    end
    if (name == "workload") begin
      report_throughput(1'b1);
    end
  endtask

  task automatic report_throughput(input bit must_be_full);
    real symbols_per_cycle;
    if (output_beats == 0 || last_output_cycle < first_output_cycle) begin
      fail("no output beat, so no throughput figure");
      return;
    end
    symbols_per_cycle = 6.0 * real'(output_beats) / real'(last_output_cycle - first_output_cycle + 1);
    $display("FIGURE symbols_per_cycle %0.4f", symbols_per_cycle);
    $display("output beats %0d in cycles %0d to %0d", output_beats, first_output_cycle, last_output_cycle);
    if (must_be_full && symbols_per_cycle < 6.0) begin
      fail($sformatf("sustained throughput %0.4f symbols per cycle, below 6", symbols_per_cycle));
    end
  endtask

  // record and replay of the reference stream
  task automatic record_stream();
    set_expect_mode(MODE_RECORD);
    start_stream(STREAM_BEATS);
    wait_stream_done();
    set_expect_mode(MODE_RULES);
    $display("recorded %0d output beats and %0d echo beats of the reference stream", recorded_symbols, recorded_echo);
    if (recorded_symbols != STREAM_BEATS - LATENCY_SYMBOLS || recorded_echo != STREAM_BEATS - LATENCY_ECHO) begin
      fail($sformatf("the reference stream of %0d beats gave %0d output and %0d echo beats", STREAM_BEATS,
                     recorded_symbols, recorded_echo));
    end
  endtask

  task automatic finish_replay(input string what);
    wait_stream_done();
    set_expect_mode(MODE_RULES);
    if (symbol_pointer != recorded_symbols || echo_pointer != recorded_echo) begin
      fail($sformatf("%s: the replay gave %0d output and %0d echo beats, the record %0d and %0d", what,
                     symbol_pointer, echo_pointer, recorded_symbols, recorded_echo));
    end else begin
      $display("%s: replay matched the record in %0d output and %0d echo beats", what, symbol_pointer, echo_pointer);
    end
  endtask

  // a configuration and traffic that leave the core in an arbitrary state
  task automatic scramble_core(input string what);
    logic [15:0] control;
    expect_write(ADDRESS_MAIN, 16'(random_below(1024)), STATUS_DONE, what);
    expect_write(ADDRESS_STEP, 16'(random_below(16)), STATUS_DONE, what);
    for (int k = 1; k <= TAPS; k++) begin
      expect_write(tap_address(k), 16'(random_below(1024)), STATUS_DONE, what);
    end
    expect_write(ADDRESS_COMMAND, 16'h0001, STATUS_DONE, what);
    expect_write(ADDRESS_CTRL, 16'h0001, STATUS_REFUSED, {what, ", HOLD cleared with a tap pending"});
    start_random(40 + random_below(200));
    wait_random_done();
    expect_read(ADDRESS_STATUS, 16'h0000, {what, ", apply done"});
    control = 16'(random_below(2));
    expect_write(ADDRESS_CTRL, control, STATUS_DONE, {what, ", adaptation started"});
  endtask

  // core reset while beats arrive, then the reference stream from the first accepted edge
  task automatic reset_in_traffic_and_replay(input bit core, input bit ring, input string what);
    logic [1:0] status;
    logic [15:0] reply_header;
    logic [15:0] value;
    bit replied;
    int target;
    target = beat_count + 60 + random_below(300);
    junk_during_reset = 1'b1;
    start_random(100000);
    while (beat_count < target) begin
      @(negedge core_clk);
    end
    delay_ps(longint'(random_below(int'(core_period_ps))));
    reset_for_replay(core, ring);
    $display("%s: reset of %0.1f ns released at %0.3f ns after beat %0d", what, RESET_MINIMUM_NS, $realtime, target);

    // first ring access after the release: a tap write, seen in STATUS only if it was performed
    if (ring) begin
      wait_ring_ready();
      ring_access(1'b1, tap_address(1), 16'h0005, status, value, replied, 1'b1);
      if (replied && status != STATUS_DONE) begin
        fail($sformatf("%s: write at the first accepted ring edge gave status %0d", what, status));
      end
    end else begin
      ring_transfer(request_header(3'd0, 1'b1, tap_address(1)), 16'h0005, 1'b1, reply_header, value, replied);
      status = reply_header[10:9];
      if (!replied) begin
        fail($sformatf("%s: no reply to the write at the first ring edge after the release", what));
      end else if (status != STATUS_DONE && status != STATUS_IN_RESET) begin
        fail($sformatf("%s: write at the first ring edge after the release gave status %0d", what, status));
      end
    end
    $display("%s: the tap write at the first accepted ring edge was answered with status %0d", what, status);
    wait_core_ready();
    expect_read(ADDRESS_STATUS, status == STATUS_DONE ? 16'h0002 : 16'h0000,
                $sformatf("%s, STATUS after a tap write answered with status %0d", what, status));
    expect_read(ADDRESS_CTRL, 16'h0003, {what, ", CTRL after the release"});
    finish_replay(what);
    junk_during_reset = 1'b0;
  endtask

  // a reset asserted in each ring cycle of a write and its reply
  task automatic reset_during_transfers(input bit core, input bit ring, input string what);
    logic [15:0] value;
    logic [15:0] old_control;
    logic [15:0] new_control;
    logic [15:0] reply_header;
    logic [15:0] reply_data;
    bit replied;
    int span;
    int offset;
    int phase;
    int done = 0;
    int refused = 0;
    int lost = 0;
    int performed = 0;
    longint assert_ps;
    longint data_edge_ps;
    longint reply_edge_ps;
    longint phase_ps;

    read_register(ADDRESS_CTRL, old_control);
    span = ring_latency + 3;
    $display("%s: the reply of a clean read came %0d ring cycles after the data word", what, ring_latency);
    for (int step = 0; step < 3 * (span + 2); step++) begin
      offset = step / 3 - 1;
      new_control = ring ? old_control ^ 16'h0001 : 16'h0001;
      if (core) begin
        new_control = 16'h0001;
      end
      phase = (seed * 977 + offset * 331 + (step % 3) * 3100) % 9400;
      phase_ps = 300 + longint'(phase);
      @(negedge ring_clk);
      fork
        ring_transfer(request_header(3'd0, 1'b1, ADDRESS_CTRL), new_control, 1'b0, reply_header, reply_data,
                      replied);
        begin
          delay_ps(15000 + longint'(offset) * RING_PERIOD_PS + phase_ps);
          pulse_reset(core, ring, RESET_MINIMUM_NS);
        end
      join
      assert_ps = last_reset_assert_ps;
      data_edge_ps = ring_data_edge_ps;
      reply_edge_ps = replied ? ring_reply_edge_ps : 0;

      // what the reply may be
      if (ring && assert_ps < data_edge_ps && replied) begin
        fail($sformatf("%s, offset %0d: reply to a frame whose data word met the ring reset", what, offset));
      end
      if (!ring && !replied) begin
        fail($sformatf("%s, offset %0d: the core reset alone lost the reply", what, offset));
      end
      if (replied && reply_header[10:9] != STATUS_DONE && reply_header[10:9] != STATUS_IN_RESET) begin
        fail($sformatf("%s, offset %0d: reply status %0d", what, offset, reply_header[10:9]));
      end
      if (replied && assert_ps > reply_edge_ps && reply_header[10:9] != STATUS_DONE) begin
        fail($sformatf("%s, offset %0d: status %0d for a write finished before the reset", what, offset,
                       reply_header[10:9]));
      end

      // no phantom write, and the first access after the release
      if (ring) begin
        wait_ring_ready();
      end else begin
        wait_core_ready();
      end
      read_register(ADDRESS_CTRL, value, ring);
      if (core) begin
        if (value !== 16'h0003) begin
          fail($sformatf("%s, offset %0d: CTRL reads %h after the core reset, expected 0003", what, offset, value));
        end
      end else if (assert_ps < data_edge_ps) begin
        if (value !== old_control) begin
          fail($sformatf("%s, offset %0d: CTRL reads %h, the write of %h met the reset before its data word was taken",
                         what, offset, value, new_control));
        end
      end else if (replied) begin
        if (value !== new_control) begin
          fail($sformatf("%s, offset %0d: CTRL reads %h after a completed write of %h", what, offset, value,
                         new_control));
        end
      end else if (value !== old_control && value !== new_control) begin
        fail($sformatf("%s, offset %0d: CTRL reads %h, neither the old %h nor the written %h", what, offset, value,
                       old_control, new_control));
      end
      if (!replied) begin
        lost++;
      end else if (reply_header[10:9] == STATUS_DONE) begin
        done++;
      end else begin
        refused++;
      end
      if (value === new_control && new_control !== old_control) begin
        performed++;
      end
      old_control = value;
    end
    $display("%s: %0d resets, replies with status 0 %0d, with status 1 %0d, lost %0d, writes that took effect %0d",
             what, 3 * (span + 2), done, refused, lost, performed);
  endtask

  // runs
  task automatic run_registers();
    logic [15:0] reply_header;
    logic [15:0] reply_data;
    bit replied;
    logic [15:0] header;

    wait_ring_ready();

    // reset values
    expect_read(ADDRESS_CTRL, 16'h0003, "reset value");
    expect_read(ADDRESS_COMMAND, 16'h0000, "reset value");
    expect_read(ADDRESS_MAIN, 16'd128, "reset value");
    expect_read(ADDRESS_STEP, 16'd10, "reset value");
    expect_read(ADDRESS_STATUS, 16'h0000, "reset value");
    expect_read(ADDRESS_APPLY_BEAT, 16'h0000, "reset value");
    expect_read(ADDRESS_BEAT_LOW, 16'h0000, "reset value");
    expect_read(ADDRESS_BEAT_HIGH, 16'h0000, "reset value");
    expect_read(ADDRESS_TAP_COUNT, 16'(TAPS), "reset value");
    for (int k = 1; k <= TAPS; k++) begin
      expect_read(tap_address(k), 16'h0000, "reset value");
    end

    // addresses that are not registers, and read-only registers
    expect_read_status(8'h09, STATUS_NO_REGISTER, "unused address");
    expect_read_status(8'h0f, STATUS_NO_REGISTER, "unused address");
    expect_read_status(ADDRESS_TAP_FIRST + 8'(TAPS), STATUS_NO_REGISTER, "address after the last tap");
    expect_read_status(8'hff, STATUS_NO_REGISTER, "unused address");
    expect_write(8'h09, 16'h0001, STATUS_NO_REGISTER, "unused address");
    expect_write(8'h80, 16'h0001, STATUS_NO_REGISTER, "unused address");
    expect_write(ADDRESS_STATUS, 16'h0001, STATUS_NO_REGISTER, "read-only register");
    expect_write(ADDRESS_APPLY_BEAT, 16'h0001, STATUS_NO_REGISTER, "read-only register");
    expect_write(ADDRESS_BEAT_LOW, 16'h0001, STATUS_NO_REGISTER, "read-only register");
    expect_write(ADDRESS_BEAT_HIGH, 16'h0001, STATUS_NO_REGISTER, "read-only register");
    expect_write(ADDRESS_TAP_COUNT, 16'h0001, STATUS_NO_REGISTER, "read-only register");

    // frames for other nodes, and replies, pass through
    for (int hop = 1; hop < 8; hop++) begin
      header = request_header(3'(hop), 1'(hop % 2), 8'(hop * 3));
      ring_transfer(header, 16'(16'h1111 * hop), 1'b0, reply_header, reply_data, replied);
      if (!replied || reply_header !== request_header(3'(hop - 1), 1'(hop % 2), 8'(hop * 3)) ||
          reply_data !== 16'(16'h1111 * hop)) begin
        fail($sformatf("request with HOP %0d came back as %h %h", hop, reply_header, reply_data));
      end
    end
    for (int hop = 0; hop < 8; hop += 3) begin
      header = {3'(hop), 1'b1, 1'b1, 2'(hop % 4), 1'b0, 8'h02};
      ring_transfer(header, 16'h5a5a, 1'b0, reply_header, reply_data, replied);
      if (!replied || reply_header !== header || reply_data !== 16'h5a5a) begin
        fail($sformatf("reply frame %h came back as %h %h", header, reply_header, reply_data));
      end
    end

    // shadows applied at once before beat 0
    expect_write(ADDRESS_MAIN, 16'd100, STATUS_DONE, "MAIN shadow");
    expect_read(ADDRESS_MAIN, 16'd128, "MAIN reads the working value");
    expect_write(tap_address(1), 16'd20, STATUS_DONE, "TAP(1) shadow");
    expect_write(tap_address(2), 16'h03f8, STATUS_DONE, "TAP(2) shadow");
    for (int k = 4; k <= TAPS; k++) begin
      expect_write(tap_address(k), 16'(k), STATUS_DONE, $sformatf("TAP(%0d) shadow", k));
    end
    expect_read(ADDRESS_STATUS, 16'h0002, "a flagged tap waits");
    expect_write(ADDRESS_CTRL, 16'h0001, STATUS_REFUSED, "HOLD cleared with a flagged tap");
    expect_read(ADDRESS_CTRL, 16'h0003, "refused CTRL write changed nothing");

    // a written tap stays out of the working set until the apply
    for (int k = 1; k <= TAPS; k++) begin
      expect_read(tap_address(k), 16'h0000, $sformatf("TAP(%0d) before the apply", k));
    end
    expect_write(ADDRESS_COMMAND, 16'h0001, STATUS_DONE, "apply before beat 0");
    expect_read(ADDRESS_STATUS, 16'h0000, "apply before beat 0 is done at once");
    expect_read(ADDRESS_MAIN, 16'd100, "MAIN after the apply");
    expect_read(tap_address(1), 16'd20, "TAP(1) after the apply");
    expect_read(tap_address(2), 16'hfff8, "TAP(2) after the apply, sign-extended");
    expect_read(tap_address(3), 16'h0000, "TAP(3) not flagged");
    for (int k = 4; k <= TAPS; k++) begin
      expect_read(tap_address(k), 16'(k), $sformatf("TAP(%0d) after the apply", k));
    end
    expect_read(ADDRESS_APPLY_BEAT, 16'h0000, "APPLY_BEAT of an apply before beat 0");

    // apply pending over a pause, done at the next boundary
    start_stream(40);
    wait_stream_done();
    expect_read(ADDRESS_BEAT_LOW, 16'd40, "beats after 40");
    expect_read(ADDRESS_BEAT_HIGH, 16'd0, "beats after 40");
    expect_write(ADDRESS_MAIN, 16'd120, STATUS_DONE, "MAIN shadow in a pause");
    expect_write(ADDRESS_STEP, 16'd7, STATUS_DONE, "STEP shadow in a pause");
    expect_write(tap_address(3), 16'd5, STATUS_DONE, "TAP(3) shadow in a pause");
    expect_write(ADDRESS_COMMAND, 16'h0001, STATUS_DONE, "apply after beat 40");
    expect_read(ADDRESS_STATUS, 16'h0003, "apply and tap pending in the pause");
    expect_write(ADDRESS_CTRL, 16'h0001, STATUS_REFUSED, "HOLD cleared with an apply of a tap pending");
    expect_read(ADDRESS_MAIN, 16'd100, "MAIN before the boundary");
    expect_read(ADDRESS_STEP, 16'd10, "STEP before the boundary");
    expect_read(tap_address(3), 16'h0000, "TAP(3) before the boundary");
    continue_stream(60);
    wait_stream_done();
    expect_read(ADDRESS_STATUS, 16'h0000, "apply done at boundary 48");
    expect_read(ADDRESS_APPLY_BEAT, 16'd48, "boundary of the apply");
    expect_read(ADDRESS_MAIN, 16'd120, "MAIN after boundary 48");
    expect_read(ADDRESS_STEP, 16'd7, "STEP after boundary 48");
    expect_read(tap_address(3), 16'd5, "TAP(3) after boundary 48");
    expect_read(tap_address(1), 16'd20, "TAP(1) kept while held");

    // adaptation running: tap writes refused
    expect_write(ADDRESS_CTRL, 16'h0001, STATUS_DONE, "HOLD cleared");
    expect_read(ADDRESS_CTRL, 16'h0001, "CTRL with HOLD clear");
    expect_write(tap_address(4), 16'd9, STATUS_REFUSED, "tap write while adapting");
    expect_read(ADDRESS_STATUS, 16'h0000, "a refused tap write sets no flag");

    // echo off: zero in every cycle
    expect_write(ADDRESS_CTRL, 16'h0000, STATUS_DONE, "ENABLE cleared");
    echo_disabled = 1'b1;
    continue_stream(420);
    wait_stream_done();
    core_cycles(120);
    expect_read(ADDRESS_BEAT_LOW, 16'd420, "beats in a long pause");
    expect_read(ADDRESS_BEAT_HIGH, 16'd0, "beats in a long pause");
    expect_read(ADDRESS_CTRL, 16'h0000, "CTRL in a long pause");
    expect_read(ADDRESS_TAP_COUNT, 16'(TAPS), "TAP_COUNT in a long pause");
    core_cycles(120);
    if (symbol_pointer != 420 - LATENCY_SYMBOLS) begin
      fail($sformatf("%0d output beats after 420 beats, expected %0d", symbol_pointer, 420 - LATENCY_SYMBOLS));
    end
    echo_disabled = 1'b0;
    expect_write(ADDRESS_CTRL, 16'h0001, STATUS_DONE, "ENABLE set");
    continue_stream(460);
    wait_stream_done();
    expect_read(ADDRESS_BEAT_LOW, 16'd460, "beats at the end");
    expect_write(ADDRESS_CTRL, 16'h0003, STATUS_DONE, "HOLD set again");
  endtask

  task automatic run_core_reset();
    logic [15:0] reply_header;
    logic [15:0] reply_data;
    bit replied;
    logic [15:0] header;

    wait_ring_ready();
    record_stream();

    // from an arbitrary state, in mid-traffic
    scramble_core("scramble");
    reset_in_traffic_and_replay(1'b1, 1'b0, "core reset in traffic");

    // valid low throughout a long core reset, with ring accesses inside it
    scramble_core("scramble");
    start_random(200 + random_below(200));
    wait_random_done();
    core_cycles(3);
    set_expect_mode(MODE_REPLAY);
    fork
      pulse_reset(1'b1, 1'b0, 800.0);
      begin
        #1;
        repeat (4) @(posedge ring_clk);
        ring_transfer(request_header(3'd0, 1'b1, ADDRESS_CTRL), 16'h0001, 1'b0, reply_header, reply_data, replied);
        if (!replied || reply_header[10:9] != STATUS_IN_RESET) begin
          fail($sformatf("write during the core reset: reply %h (complete %0d), expected status 1", reply_header,
                         replied));
        end
        ring_transfer(request_header(3'd0, 1'b0, ADDRESS_MAIN), 16'h0000, 1'b0, reply_header, reply_data, replied);
        if (!replied || reply_header[10:9] != STATUS_IN_RESET) begin
          fail($sformatf("read during the core reset: reply %h (complete %0d), expected status 1", reply_header,
                         replied));
        end
        header = request_header(3'd2, 1'b1, ADDRESS_CTRL);
        ring_transfer(header, 16'h0001, 1'b0, reply_header, reply_data, replied);
        if (!replied || reply_header !== request_header(3'd1, 1'b1, ADDRESS_CTRL) || reply_data !== 16'h0001) begin
          fail($sformatf("frame for another node during the core reset came back as %h %h", reply_header,
                         reply_data));
        end
        if (core_rst_n) begin
          fail("the core reset ended before the accesses inside it");
        end
      end
    join
    wait_core_ready();
    expect_read(ADDRESS_CTRL, 16'h0003, "CTRL after a write answered with status 1");
    expect_read(ADDRESS_MAIN, 16'd128, "MAIN after the core reset");
    expect_read(ADDRESS_STEP, 16'd10, "STEP after the core reset");
    expect_read(ADDRESS_STATUS, 16'h0000, "STATUS after the core reset");
    expect_read(ADDRESS_APPLY_BEAT, 16'h0000, "APPLY_BEAT after the core reset");
    expect_read(ADDRESS_BEAT_LOW, 16'h0000, "BEAT_LOW after the core reset");
    expect_read(tap_address(1), 16'h0000, "TAP(1) after the core reset");
    expect_read(tap_address(TAPS), 16'h0000, "last tap after the core reset");
    start_stream(STREAM_BEATS);
    finish_replay("core reset with valid low");

    reset_during_transfers(1'b1, 1'b0, "core reset during a transfer");
  endtask

  task automatic run_ring_reset();
    logic [15:0] reply_header;
    logic [15:0] reply_data;
    bit replied;
    int target;

    wait_ring_ready();
    record_stream();

    // ring reset alone in mid-traffic, during a read
    reset_for_replay(1'b1, 1'b0);
    target = 330 + random_below(200);
    while (beat_count < target) begin
      @(negedge core_clk);
    end
    fork
      ring_transfer(request_header(3'd0, 1'b0, ADDRESS_STEP), 16'h0000, 1'b0, reply_header, reply_data, replied);
      begin
        @(negedge ring_clk);
        delay_ps(25000 + longint'(random_below(20000)));
        pulse_reset(1'b0, 1'b1, RESET_MINIMUM_NS);
      end
    join
    if (replied && last_reset_assert_ps < ring_reply_edge_ps) begin
      fail("a read in flight at the ring reset was answered after the reset");
    end
    wait_ring_ready();
    expect_read(ADDRESS_CTRL, 16'h0003, "read at the first accepted ring edge", 1'b1);
    expect_read(ADDRESS_STEP, 16'd10, "read after the ring reset");
    finish_replay("ring reset in traffic");
    expect_read(ADDRESS_BEAT_LOW, 16'(STREAM_BEATS), "beats kept over the ring reset");

    reset_during_transfers(1'b0, 1'b1, "ring reset during a transfer");
  endtask

  task automatic run_both_resets();
    wait_ring_ready();
    record_stream();
    scramble_core("scramble");
    reset_in_traffic_and_replay(1'b1, 1'b1, "both resets in traffic");
    reset_during_transfers(1'b1, 1'b1, "both resets during a transfer");
  endtask

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin
    #1;
    while (real'(now_ps()) / 1000.0 < watchdog_ns) begin
      #1000;
    end
    $display("check failed: watchdog, the run did not end within %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // clocks
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    core_period_ps = longint'(period_ns * 1000.0 + 0.5);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    core_first_rise_ps = core_low_ps;
    ring_first_rise_ps = 1000 + longint'((seed * 3719 + 2217) % 8000);
    sequence_random = mix(32'(seed) ^ 32'h2545_f491) | 32'h1;
    driver_random = mix(32'(seed) ^ 32'h9e37_79b9) | 32'h1;
    $display("run %s, seed %0d, core_clk %0d ps, ring_clk 10000 ps, first ring_clk edge at %0d ps", test_name, seed,
             core_period_ps, ring_first_rise_ps);
    fork
      forever begin
        delay_ps(core_low_ps);
        core_clk = 1'b1;
        delay_ps(core_high_ps);
        core_clk = 1'b0;
      end
      begin
        delay_ps(ring_first_rise_ps);
        forever begin
          ring_clk = 1'b1;
          delay_ps(RING_PERIOD_PS / 2);
          ring_clk = 1'b0;
          delay_ps(RING_PERIOD_PS / 2);
        end
      end
    join_none
  end

  // sequence
  initial begin
    int total;
    #0.1;
    if (test_name != "registers" && test_name != "core_reset" && test_name != "ring_reset" &&
        test_name != "both_resets") begin
      watchdog_ns = 60000.0;
    end

    // power-on reset; the ring is released first so that it accepts words from cycle 0 on
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    delay_ps(50000);
    wait_clear();
    ring_rst_n = 1'b1;
    delay_ps(50000);
    wait_clear();
    core_rst_n = 1'b1;

    case (test_name)
      "registers":   run_registers();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "both_resets": run_both_resets();
      default: begin
        run_vectors(test_name);
      end
    endcase

    core_cycles(8);
    total = errors + core_errors + ring_errors;
    $display("ring replies came at most %0d ring_clk cycles after the data word", ring_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed", total);
    end
    $finish;
  end

endmodule
