`timescale 1ns / 1ps

module tributary_tb;

  localparam int TAPS = 3;
  localparam int LINES = 16384;
  localparam int CHIP_LINES = 2048;
  localparam int CODE_CHIPS = 64;
  localparam int CODE_CYCLES = 512;
  localparam int CAPTURE_LENGTH = 1024;
  localparam int X_TO_DAC = 10;
  localparam int GAIN_READ_CYCLE = 3;
  localparam int ENTRIES = 512;
  localparam int EPOCH_SLOTS = 1024;
  localparam int LMS_WRITES = 3 * CAPTURE_LENGTH;
  localparam int OBS_WANDER_CYCLES = 2600;
  localparam int ADAPT_PAIRS = 256;
  localparam int ADAPT_MAX_DELAY = 48;
  localparam int ADAPT_SHIFT = 14;
  localparam int ADAPT_PASSES = 4;
  localparam int CORE_PULSE_CYCLES = 3;
  localparam int FLUSH_SAMPLES = 16;
  localparam int CHIP_FAULT_FIRST = -3;
  localparam int CHIP_FAULT_LAST = 31;
  // first marked sample at the port, at 3:4 with a start phase under 0x40000000
  localparam int MARK_LINE = 28;
  localparam real CORE_START_NS = 5.0;
  localparam real DRIVE_NS = 2.0;
  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] RATIO = 16'h000C;
  localparam logic [15:0] START_PHASE = 16'h0010;
  localparam logic [15:0] FILL = 16'h0014;
  localparam logic [15:0] CAPTURE_DELAY = 16'h0018;
  localparam logic [15:0] LOOP_DELAY = 16'h001C;
  localparam logic [15:0] CAPTURE = 16'h0020;
  localparam logic [15:0] LMS = 16'h0024;
  localparam logic [15:0] G_OBS = 16'h0028;
  localparam logic [15:0] PHASE_TABLE = 16'h0400;
  localparam logic [15:0] GAIN = 16'h1000;
  localparam logic [15:0] CAP_TX = 16'h4000;
  localparam logic [15:0] CAP_OBS = 16'h5000;

  // status bits
  localparam int CHIP_UNDERFLOW = 0;
  localparam int CHIP_OVERFLOW = 1;
  localparam int CHIP_RESTART = 2;
  localparam int OBS_UNDERFLOW = 3;
  localparam int OBS_OVERFLOW = 4;
  localparam int OBS_RESTART = 5;
  localparam int SYNCED = 8;
  localparam int OBS_RUNNING = 9;
  localparam int CAPTURE_BUSY = 10;
  localparam int LMS_BUSY = 11;
  localparam int CAPTURE_DONE = 12;
  localparam int LMS_DONE = 13;
  localparam int FORMAT = 14;
  localparam logic [31:0] STICKY_BITS = 32'h0000_303F;
  localparam logic [31:0] FAULT_BITS = 32'h0000_003F;

  // bit 13 of each rail, which is also the offset binary mid-scale word
  localparam logic [27:0] MID_SCALE = 28'h800_2000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  // expected dac streams
  localparam int WORKLOAD_STREAM = 0;
  localparam int BYPASS_STREAM = 1;
  localparam int SWAP_STREAM = 2;
  localparam int START_PHASE_STREAM = 3;
  localparam int STREAMS = 4;
  localparam logic [31:0] OFF_GRID_PHASE = 32'h1234_5678;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        clk_chip;
  logic        rst_chip_n;
  logic        chip_data_a;
  logic        chip_pilot_a;
  logic        chip_data_b;
  logic        chip_pilot_b;
  logic        chip_epoch;
  logic        clk_obs;
  logic        rst_obs_n;
  logic [11:0] obs_i;
  logic [11:0] obs_q;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  tributary dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .clk_chip      (clk_chip),
    .rst_chip_n    (rst_chip_n),
    .chip_data_a   (chip_data_a),
    .chip_pilot_a  (chip_pilot_a),
    .chip_data_b   (chip_data_b),
    .chip_pilot_b  (chip_pilot_b),
    .chip_epoch    (chip_epoch),
    .clk_obs       (clk_obs),
    .rst_obs_n     (rst_obs_n),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [11:0] amplifier_i;
  logic [11:0] amplifier_q;

  amplifier_model amplifier (
    .clk   (clk_core),
    .dac_i (dac_i),
    .dac_q (dac_q),
    .adc_i (amplifier_i),
    .adc_q (amplifier_q)
  );

  // run settings
  string test_name;
  real period_ns;
  real chip_period_ns;
  real chip_ppm;
  real chip_phase;
  bit chip_exact;
  real obs_phase;
  real obs_wander;
  real obs_rate;
  real release_ns;
  longint watchdog_cycles;

  // bookkeeping
  int failures;
  int fail_reports;
  int checks;
  longint core_cycle;
  realtime cfg_rise_time;
  longint core_edges_in_reset;
  longint core_edges_out_of_reset;
  bit dac_judged;
  bit axi_monitor_on;

  // vectors
  logic [32:0] file_words [LINES];
  logic [4:0]  chip_table [CHIP_LINES];
  logic [2:0]  phase_entries [256];
  logic [31:0] workload_gain [TAPS][ENTRIES];
  logic [27:0] dac_vectors [STREAMS][LINES];
  logic [31:0] x_vectors [LINES];
  bit          adv_vectors [LINES];
  bit          gain_used [ENTRIES];
  int          lift_line [STREAMS];

  // chip stream
  logic [4:0] chip_pins_word;
  int chip_pins_line;
  logic [4:0] chip_sampled_word;
  int chip_sampled_line;
  bit chip_sampled_valid;
  int chip_edges_since_release;
  int core_settle_edges;
  int chip_skip;
  bit chip_playing;
  int chip_line;
  bit chip_restart;
  bit chip_start_pending;
  int chip_filler_left;
  bit chip_play_after_release;
  int filler_line;

  // epochs seen at the ports
  longint epoch_cycle [EPOCH_SLOTS];
  int epoch_line [EPOCH_SLOTS];
  int epoch_count;
  int early_epochs;
  int late_epochs;

  // observation stream
  bit amplifier_enabled;
  longint obs_next_index;
  longint obs_pins_index;
  int obs_edges_since_release;
  longint obs_index_at_edge [4];

  // dac checking
  int expect_stream;
  longint expect_origin;
  longint expect_until;
  longint zero_from;
  longint zero_until;
  longint dac_checked;
  longint dac_matched;
  int dac_reports;
  longint mute_breaks;
  longint mute_break_first;
  longint mute_break_last;
  int latency_count;
  int latency_first;

  // dac word format
  bit offset_binary_written;
  bit format_before;
  bit format_after;
  longint format_switch;
  longint offset_binary_samples;
  longint mid_scale_mutes;

  // axi master
  realtime axi_accept_time;
  bit late_settings;

  // shadows and models
  logic [31:0] gain_shadow [TAPS][ENTRIES];
  bit          gain_known [TAPS][ENTRIES];
  logic [31:0] tx_shadow [CAPTURE_LENGTH];
  logic [31:0] obs_shadow [CAPTURE_LENGTH];
  bit          capture_known [2][CAPTURE_LENGTH];
  logic [31:0] cap_tx_read [CAPTURE_LENGTH];
  logic [31:0] cap_obs_read [CAPTURE_LENGTH];
  logic [31:0] model_gain [TAPS][ENTRIES];
  logic [31:0] model_tx [CAPTURE_LENGTH];
  logic [31:0] model_obs [CAPTURE_LENGTH];
  logic [31:0] lms_params [4];
  logic [31:0] lms_gain_in [TAPS][ENTRIES];
  logic [31:0] lms_gain_out [TAPS][ENTRIES];
  bit          lms_touched [TAPS][ENTRIES];
  int          lms_write_tap [LMS_WRITES];
  int          lms_write_entry [LMS_WRITES];
  logic [31:0] lms_write_value [LMS_WRITES];
  int          lms_write_previous [LMS_WRITES];
  int          lms_last_write [TAPS][ENTRIES];
  int          lms_write_count;
  bit          recording;
  longint      record_first;
  logic [27:0] recorded_dac [8192];

  // gain write racing the predistorter
  bit collision_pending;
  bit collision_running;
  int collision_tap;
  int collision_entry;
  logic [31:0] collision_value;
  longint collision_commit;

  function automatic void fail(input string message);
    failures++;
    fail_reports++;
    if (fail_reports <= 60) begin
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, core_cycle, $realtime);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // reference arithmetic
  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int power_index(input logic [31:0] word);
    longint xi;
    longint xq;
    longint power;
    xi = signed16(word[15:0]);
    xq = signed16(word[31:16]);
    power = (xi * xi + xq * xq) >>> 17;
    return power > 511 ? 511 : int'(power);
  endfunction

  function automatic logic [31:0] pack(input longint i, input longint q);
    logic [15:0] low;
    logic [15:0] high;
    low = i[15:0];
    high = q[15:0];
    return {high, low};
  endfunction

  // gain state within the pass
  function automatic logic [31:0] gain_at(input int tap, input int entry, input int cut);
    int w;
    w = lms_last_write[tap][entry];
    while (w >= cut) w = lms_write_previous[w];
    return w < 0 ? workload_gain[tap][entry] : lms_write_value[w];
  endfunction

  function automatic logic [27:0] predict_dac(input longint line, input int changed_tap, input int changed_entry,
                                              input logic [31:0] changed_value, input int cut = -1);
    longint sum_i;
    longint sum_q;
    longint n;
    longint gi;
    longint gq;
    longint xi;
    longint xq;
    logic [31:0] x;
    logic [31:0] g;
    int entry;
    logic [13:0] yi;
    logic [13:0] yq;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < TAPS; k++) begin
      n = line - X_TO_DAC - k;
      x = n >= 0 ? x_vectors[n] : 32'h0;
      entry = power_index(x);
      if (cut >= 0) g = gain_at(k, entry, cut);
      else g = (k == changed_tap && entry == changed_entry) ? changed_value : model_gain[k][entry];
      gi = signed16(g[15:0]);
      gq = signed16(g[31:16]);
      xi = signed16(x[15:0]);
      xq = signed16(x[31:16]);
      sum_i += gi * xi - gq * xq;
      sum_q += gi * xq + gq * xi;
    end
    yi = 14'(saturate((sum_i + 8192) >>> 14, 14));
    yq = 14'(saturate((sum_q + 8192) >>> 14, 14));
    return {yq, yi};
  endfunction

  // lms pass in hardware order
  function automatic void lms_model(input logic [31:0] g_obs, input int shift);
    longint gi;
    longint gq;
    longint zi;
    longint zq;
    longint xi;
    longint xq;
    longint ei;
    longint eq;
    longint ui;
    longint uq;
    longint di;
    longint dq;
    longint gzi;
    longint gzq;
    logic [31:0] old;
    int entry;
    gi = signed16(g_obs[15:0]);
    gq = signed16(g_obs[31:16]);
    lms_write_count = 0;
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) lms_last_write[k][n] = -1;
    end
    for (int n = TAPS - 1; n < CAPTURE_LENGTH; n++) begin
      zi = signed16(model_obs[n][15:0]);
      zq = signed16(model_obs[n][31:16]);
      gzi = (gi * zi - gq * zq + 8192) >>> 14;
      gzq = (gi * zq + gq * zi + 8192) >>> 14;
      ei = saturate(signed16(model_tx[n][15:0]) - gzi, 16);
      eq = saturate(signed16(model_tx[n][31:16]) - gzq, 16);
      for (int k = 0; k < TAPS; k++) begin
        xi = signed16(model_tx[n-k][15:0]);
        xq = signed16(model_tx[n-k][31:16]);
        ui = ei * xi + eq * xq;
        uq = eq * xi - ei * xq;
        di = shift == 0 ? ui : (ui + (longint'(1) <<< (shift - 1))) >>> shift;
        dq = shift == 0 ? uq : (uq + (longint'(1) <<< (shift - 1))) >>> shift;
        entry = power_index(model_tx[n-k]);
        old = model_gain[k][entry];
        model_gain[k][entry] = pack(saturate(signed16(old[15:0]) + di, 16), saturate(signed16(old[31:16]) + dq, 16));
        lms_write_tap[lms_write_count] = k;
        lms_write_entry[lms_write_count] = entry;
        lms_write_value[lms_write_count] = model_gain[k][entry];
        lms_write_previous[lms_write_count] = lms_last_write[k][entry];
        lms_last_write[k][entry] = lms_write_count;
        lms_write_count++;
      end
    end
  endfunction

  // vector files
  task automatic load_file(input string name, input int lines);
    string path;
    path = {"tests/cases/", name};
    for (int n = 0; n < LINES; n++) begin
      file_words[n] = 33'h1_0000_0000;
    end
    $readmemh(path, file_words);
    for (int n = 0; n < lines; n++) begin
      if (file_words[n][32]) begin
        fail($sformatf("vectors: %s has %0d lines, %0d expected", path, n, lines));
        $display("BENCH FAIL vectors missing");
        $finish;
      end
    end
    if (lines < LINES && !file_words[lines][32]) begin
      fail($sformatf("vectors: %s is longer than %0d lines", path, lines));
    end
  endtask

  task automatic load_common_vectors();
    int highest;
    load_file("chips.hex", CHIP_LINES);
    for (int n = 0; n < CHIP_LINES; n++) chip_table[n] = file_words[n][4:0];
    load_file("phase_table.hex", 256);
    for (int n = 0; n < 256; n++) phase_entries[n] = file_words[n][2:0];
    for (int k = 0; k < TAPS; k++) begin
      load_file($sformatf("gain_workload_%0d.hex", k), ENTRIES);
      for (int n = 0; n < ENTRIES; n++) workload_gain[k][n] = file_words[n][31:0];
    end
    load_file("workload_dac.hex", LINES);
    for (int n = 0; n < LINES; n++) dac_vectors[WORKLOAD_STREAM][n] = file_words[n][27:0];
    load_file("bypass_dac.hex", LINES);
    for (int n = 0; n < LINES; n++) dac_vectors[BYPASS_STREAM][n] = file_words[n][27:0];
    load_file("swap_dac.hex", LINES);
    for (int n = 0; n < LINES; n++) dac_vectors[SWAP_STREAM][n] = file_words[n][27:0];
    load_file("start_phase_dac.hex", LINES);
    for (int n = 0; n < LINES; n++) dac_vectors[START_PHASE_STREAM][n] = file_words[n][27:0];
    load_file("workload_x.hex", LINES);
    for (int n = 0; n < LINES; n++) x_vectors[n] = file_words[n][31:0];
    load_file("workload_adv.hex", LINES);
    for (int n = 0; n < LINES; n++) adv_vectors[n] = file_words[n][0];

    // mute lift line
    for (int s = 0; s < STREAMS; s++) begin
      lift_line[s] = -1;
      for (int n = 0; n < 100 && lift_line[s] < 0; n++) begin
        if (dac_vectors[s][n] != 0) lift_line[s] = n;
      end
    end
    for (int s = 1; s <= SWAP_STREAM; s++) begin
      if (lift_line[s] != lift_line[WORKLOAD_STREAM]) begin
        fail($sformatf("vectors: stream %0d lifts its mute at line %0d", s, lift_line[s]));
      end
    end
    if (lift_line[START_PHASE_STREAM] < 0) fail("vectors: start phase stream never lifts its mute");

    // entries the workload reads
    highest = 0;
    for (int n = 0; n < LINES; n++) begin
      if (power_index(x_vectors[n]) > highest) highest = power_index(x_vectors[n]);
    end
    for (int n = 0; n < ENTRIES; n++) gain_used[n] = n <= highest + 4;
  endtask

  task automatic load_lms_case(input string name);
    load_file({"lms_", name, "_tx.hex"}, CAPTURE_LENGTH);
    for (int n = 0; n < CAPTURE_LENGTH; n++) model_tx[n] = file_words[n][31:0];
    load_file({"lms_", name, "_obs.hex"}, CAPTURE_LENGTH);
    for (int n = 0; n < CAPTURE_LENGTH; n++) model_obs[n] = file_words[n][31:0];
    for (int k = 0; k < TAPS; k++) begin
      load_file($sformatf("lms_%s_gain_in_%0d.hex", name, k), ENTRIES);
      for (int n = 0; n < ENTRIES; n++) lms_gain_in[k][n] = file_words[n][31:0];
      load_file($sformatf("lms_%s_gain_out_%0d.hex", name, k), ENTRIES);
      for (int n = 0; n < ENTRIES; n++) lms_gain_out[k][n] = file_words[n][31:0];
    end
  endtask

  function automatic void configure();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    period_ns = 12.218;
    void'($value$plusargs("period_ns=%f", period_ns));
    chip_exact = 1;
    chip_ppm = 0.0;
    chip_phase = 0.37;
    obs_phase = 0.62;
    obs_wander = 0.0;
    obs_rate = 1.0;
    release_ns = 400.3;
    watchdog_cycles = 150000;
    case (test_name)
      "phase_a": begin
        chip_ppm = 500.0;
        chip_phase = 0.81;
        release_ns = 517.9;
      end
      "phase_b": begin
        chip_ppm = -500.0;
        chip_phase = 0.06;
        release_ns = 733.4;
      end
      "reset_chip": begin
        chip_phase = 0.12;
        release_ns = 611.6;
      end
      "obs_drift": begin
        chip_exact = 0;
        obs_phase = 0.95;
        obs_wander = 0.2;
      end
      "lms": chip_exact = 0;
      "adapt": obs_phase = 0.2;
      default: ;
    endcase
    void'($value$plusargs("chip_ppm=%f", chip_ppm));
    void'($value$plusargs("chip_phase=%f", chip_phase));
    void'($value$plusargs("obs_phase=%f", obs_phase));
    void'($value$plusargs("obs_wander=%f", obs_wander));
    void'($value$plusargs("release_ns=%f", release_ns));
    chip_period_ns = chip_exact ? 8.0 * period_ns / (1.0 + chip_ppm * 1.0e-6) : 97.751;
  endfunction

  // clocks
  function automatic real clear_of_core_edges(input real time_ns);
    real half;
    real offset;
    real remainder;
    half = period_ns / 2.0;
    offset = time_ns - CORE_START_NS;
    remainder = offset - half * $floor(offset / half);
    if (remainder < 0.05 || remainder > half - 0.05) return time_ns + 0.1;
    return time_ns;
  endfunction

  // clk_cfg is toggled in the same step as clk_core, so both domains see one edge
  task automatic run_core_clock();
    #(CORE_START_NS);
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      core_cycle = core_cycle + 1;
      if (clk_cfg) cfg_rise_time = $realtime;
      if (rst_core_n || scan_mode) begin
        core_edges_out_of_reset++;
        core_edges_in_reset = 0;
      end else begin
        core_edges_out_of_reset = 0;
        core_edges_in_reset++;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_chip_clock();
    longint count;
    real edge_time;
    count = 0;
    drive_next_chip();
    forever begin
      edge_time = clear_of_core_edges(CORE_START_NS + chip_phase * period_ns + real'(count) * chip_period_ns);
      count++;
      if (chip_skip > 0) begin
        chip_skip--;
        continue;
      end
      #(edge_time - $realtime);
      clk_chip = 1'b1;
      chip_rising_edge();
      #(chip_period_ns / 4.0);
      drive_next_chip();
      #(chip_period_ns / 4.0);
      clk_chip = 1'b0;
    end
  endtask

  task automatic run_obs_clock();
    longint count;
    real base;
    real edge_time;
    real wander;
    count = 0;
    base = CORE_START_NS + obs_phase * period_ns;
    drive_next_obs();
    forever begin
      wander = obs_wander * $sin(6.283185307179586 * real'(count) / real'(OBS_WANDER_CYCLES));
      edge_time = clear_of_core_edges(base + wander * period_ns);
      base += period_ns / obs_rate;
      count++;
      #(edge_time - $realtime);
      clk_obs = 1'b1;
      obs_rising_edge();
      #(1.0);
      drive_next_obs();
      #(period_ns / 2.0 - 1.0);
      clk_obs = 1'b0;
    end
  endtask

  task automatic run_watchdog();
    wait_for_cycle(watchdog_cycles);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  // chip stream
  function automatic void note_epoch(input longint cycle, input int line);
    longint previous;
    longint since;
    if (epoch_count > 0) begin
      previous = epoch_cycle[(epoch_count - 1) % EPOCH_SLOTS];
      if (cycle - previous == CODE_CYCLES - 1) early_epochs++;
      if (cycle - previous == CODE_CYCLES + 1) late_epochs++;
    end
    epoch_cycle[epoch_count % EPOCH_SLOTS] = cycle;
    epoch_line[epoch_count % EPOCH_SLOTS] = line;
    epoch_count++;

    // the epoch load copies OFFSET_BINARY, and the port follows from the first marked sample
    if (core_cycle >= format_switch) format_before = format_after;
    format_after = offset_binary_written;
    format_switch = cycle + MARK_LINE;

    // the vectors hold only while every epoch lands on the 512-cycle grid in chip order
    if (expect_stream >= 0 && cycle > expect_origin && cycle < expect_until) begin
      since = cycle - expect_origin;
      if (since % CODE_CYCLES != 0 || line != (since / CODE_CYCLES * CODE_CHIPS) % CHIP_LINES) begin
        expect_until = cycle;
      end
    end
  endfunction

  function automatic void chip_rising_edge();
    // written one edge after sampling
    if (chip_sampled_valid && (rst_chip_n || scan_mode) && chip_sampled_word[4]) begin
      note_epoch(core_cycle + 3, chip_sampled_line);
    end
    chip_edges_since_release = rst_chip_n || scan_mode ? chip_edges_since_release + 1 : 0;
    chip_sampled_word = chip_pins_word;
    chip_sampled_line = chip_pins_line;
    chip_sampled_valid = chip_edges_since_release >= 3 && core_edges_out_of_reset >= core_settle_edges;
  endfunction

  function automatic void drive_next_chip();
    logic [4:0] word;
    int line;
    if (chip_play_after_release && chip_edges_since_release == 2) begin
      chip_play_after_release = 0;
      chip_start_pending = 1;
      chip_filler_left = 0;
    end
    if (!chip_playing && chip_start_pending) begin
      if (chip_filler_left == 0) begin
        chip_playing = 1;
        chip_line = 0;
        chip_start_pending = 0;
      end else begin
        chip_filler_left--;
      end
    end
    if (chip_playing) begin
      if (chip_restart && chip_line % CODE_CHIPS == 0) begin
        chip_line = 0;
        chip_restart = 0;
      end
      word = chip_table[chip_line];
      line = chip_line;
      chip_line = (chip_line + 1) % CHIP_LINES;
    end else begin
      word = {1'b0, chip_table[filler_line][3:0]};
      line = -1;
      filler_line = filler_line % (CODE_CHIPS - 1) + 1;
    end
    chip_pins_word = word;
    chip_pins_line = line;
    {chip_epoch, chip_data_a, chip_pilot_a, chip_data_b, chip_pilot_b} = word;
  endfunction

  task automatic play_from_line_zero(input int filler);
    chip_playing = 0;
    chip_filler_left = filler;
    chip_start_pending = 1;
  endtask

  task automatic stop_chips();
    chip_playing = 0;
    chip_start_pending = 0;
  endtask

  task automatic wait_for_cycle(input longint target);
    while (core_cycle < target) @(posedge clk_core);
  endtask

  task automatic wait_for_epochs(input int count);
    while (epoch_count < count) @(posedge clk_core);
  endtask

  task automatic wait_epoch(output longint cycle, output int line);
    int seen;
    seen = epoch_count;
    wait_for_epochs(seen + 1);
    cycle = epoch_cycle[seen % EPOCH_SLOTS];
    line = epoch_line[seen % EPOCH_SLOTS];
  endtask

  function automatic longint last_epoch();
    return epoch_count > 0 ? epoch_cycle[(epoch_count - 1) % EPOCH_SLOTS] : 0;
  endfunction

  // the format model takes a CONTROL write at its response, so the write must end well before the epoch
  // is seen at the chip edge and start well after the load cycle
  task automatic wait_clear_of_epoch();
    if (core_cycle > last_epoch() + CODE_CYCLES - 80) wait_for_epochs(epoch_count + 1);
    wait_for_cycle(last_epoch() + 40);
  endtask

  // observation stream
  function automatic void obs_rising_edge();
    obs_edges_since_release = rst_obs_n || scan_mode ? obs_edges_since_release + 1 : 0;
    if (obs_edges_since_release >= 1 && obs_edges_since_release <= 3) begin
      obs_index_at_edge[obs_edges_since_release] = obs_pins_index;
    end
  endfunction

  function automatic void drive_next_obs();
    obs_next_index++;
    obs_pins_index = obs_next_index;
    if (amplifier_enabled) begin
      obs_i = amplifier_i;
      obs_q = amplifier_q;
    end else begin
      obs_i = obs_next_index[11:0];
      obs_q = ~obs_next_index[11:0];
    end
  endfunction

  // dac format
  function automatic logic [27:0] format_mask(input longint cycle);
    return (cycle >= format_switch ? format_after : format_before) ? MID_SCALE : 28'h0;
  endfunction

  function automatic bit format_in_use(input longint cycle);
    return format_mask(cycle) != 28'h0;
  endfunction

  always @(negedge rst_core_n) begin
    if (!scan_mode) begin
      offset_binary_written = 0;
      format_before = 0;
      format_after = 0;
      format_switch = NEVER;
    end
  end

  // dac port, judged mid-cycle
  always @(negedge clk_core) begin
    logic [27:0] word;
    logic [27:0] mask;
    logic [27:0] expected;
    longint line;
    word = {dac_q, dac_i};
    mask = format_mask(core_cycle);
    if (!rst_core_n && !scan_mode && core_edges_in_reset >= 2 && word !== 28'h0) begin
      fail($sformatf("dac: %h while rst_core_n is low", word));
    end
    if (dac_judged && $isunknown(word)) begin
      fail("dac: unknown bits on the port");
    end
    if (expect_stream >= 0 && core_cycle >= expect_origin && core_cycle < expect_until) begin
      line = core_cycle - expect_origin;
      if (line < LINES) begin
        expected = dac_vectors[expect_stream][line] ^ mask;
        dac_checked++;
        if (mask != 0) offset_binary_samples++;
        if (word === expected) begin
          dac_matched++;
        end else begin
          failures++;
          dac_reports++;
          if (dac_reports <= 12) begin
            $display("BENCH FAIL dac: stream %0d line %0d expected %h seen %h (cycle %0d)",
                     expect_stream, line, expected, word, core_cycle);
          end
        end
      end
    end
    if (recording && core_cycle >= record_first && core_cycle < record_first + 8192) begin
      recorded_dac[core_cycle - record_first] = word;
    end
    if (core_cycle >= zero_from && core_cycle < zero_until) begin
      if (mask != 0) mid_scale_mutes++;
      if (word !== mask) begin
        if (mute_breaks == 0) mute_break_first = core_cycle;
        mute_break_last = core_cycle;
        mute_breaks++;
        failures++;
        dac_reports++;
        if (dac_reports <= 12) begin
          $display("BENCH FAIL dac: %h while the dac must be muted at %h (cycle %0d)", word, mask, core_cycle);
        end
      end
    end
  end

  task automatic expect_stream_from(input int stream, input longint origin);
    expect_stream = stream;
    expect_origin = origin;
    expect_until = origin + LINES;
  endtask

  function automatic void stop_expecting();
    if (expect_until > core_cycle) expect_until = core_cycle;
  endfunction

  // epoch latency at the port
  task automatic measure_latency(input longint epoch);
    int latency;
    wait_for_cycle(epoch);
    latency = -1;
    for (int n = 0; n < 400 && latency < 0; n++) begin
      @(negedge clk_core);
      if ({dac_q, dac_i} != format_mask(core_cycle)) latency = int'(core_cycle - epoch);
    end
    if (latency < 0) begin
      fail($sformatf("latency: dac still muted 400 cycles after the epoch at %0d", epoch));
      return;
    end
    if (expect_stream != START_PHASE_STREAM) $display("FIGURE epoch_latency_cycles %0d", latency);
    check(latency == lift_line[expect_stream], $sformatf("latency: %0d cycles from the epoch at %0d, the vectors give %0d",
                                                         latency, epoch, lift_line[expect_stream]));
    if (latency_count == 0) latency_first = latency;
    check(latency == latency_first, $sformatf("latency: %0d here, %0d at the first epoch of the run", latency, latency_first));
    latency_count++;
  endtask

  // axi master
  // inputs change DRIVE_NS after a clk_cfg edge and outputs are read 1 ns before the next one, once the
  // clk_core edge in between has settled
  task automatic axi_align();
    realtime since;
    since = $realtime - cfg_rise_time;
    if (!(clk_cfg === 1'b1 && since > DRIVE_NS - 0.01 && since < DRIVE_NS + 0.01)) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
  endtask

  task automatic cfg_sample();
    #(cfg_rise_time + 2.0 * period_ns - 1.0 - $realtime);
  endtask

  task automatic cfg_next();
    @(posedge clk_cfg);
    #(DRIVE_NS);
  endtask

  task automatic idle_cfg(input int cycles);
    axi_align();
    repeat (cycles) cfg_next();
  endtask

  task automatic axi_write_ext(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_delay, input int data_delay, input int response_delay,
                               output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit response_seen;
    int cycle;
    int accepted;
    int waited;
    logic [1:0] sampled;
    address_done = 0;
    data_done = 0;
    response_seen = 0;
    cycle = 0;
    accepted = -1;
    waited = 0;
    response = NO_RESPONSE;
    sampled = NO_RESPONSE;
    axi_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = address_delay == 0;
    s_axi_wvalid = data_delay == 0;
    s_axi_bready = response_delay == 0;
    forever begin
      cfg_sample();
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      response_fire = s_axi_bvalid && s_axi_bready;
      if (s_axi_bvalid) response_seen = 1;
      sampled = s_axi_bresp;
      cfg_next();
      cycle++;
      if (!rst_cfg_n && !scan_mode) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        return;
      end
      if (address_fire) begin
        s_axi_awvalid = 0;
        address_done = 1;
      end
      if (data_fire) begin
        s_axi_wvalid = 0;
        data_done = 1;
      end
      if (address_done && data_done && accepted < 0) begin
        accepted = cycle;
        axi_accept_time = cfg_rise_time;
      end
      if (response_fire) begin
        s_axi_bready = 0;
        response = sampled;
        if (sampled === OKAY && address[15:2] == CONTROL[15:2] && strobe[0]) offset_binary_written = data[2];
        if (response_delay == 0 && cycle - accepted > 10) begin
          fail($sformatf("axi: write to %h answered %0d clk_cfg cycles after acceptance", address, cycle - accepted));
        end
        return;
      end
      if (!address_done && cycle >= address_delay) s_axi_awvalid = 1;
      if (!data_done && cycle >= data_delay) s_axi_wvalid = 1;
      if (response_seen && !s_axi_bready) begin
        waited++;
        if (waited >= response_delay) s_axi_bready = 1;
      end
      if (cycle > 400) begin
        fail($sformatf("axi: write to %h not answered", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        return;
      end
    end
  endtask

  task automatic axi_read_ext(input logic [15:0] address, input int response_delay,
                              output logic [31:0] data, output logic [1:0] response);
    bit address_fire;
    bit response_fire;
    bit response_seen;
    int cycle;
    int accepted;
    int waited;
    logic [1:0] sampled;
    logic [31:0] sampled_data;
    response_seen = 0;
    cycle = 0;
    accepted = -1;
    waited = 0;
    response = NO_RESPONSE;
    data = 32'h0;
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = response_delay == 0;
    forever begin
      cfg_sample();
      address_fire = s_axi_arvalid && s_axi_arready;
      response_fire = s_axi_rvalid && s_axi_rready;
      if (s_axi_rvalid) response_seen = 1;
      sampled = s_axi_rresp;
      sampled_data = s_axi_rdata;
      cfg_next();
      cycle++;
      if (!rst_cfg_n && !scan_mode) begin
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        return;
      end
      if (address_fire) begin
        s_axi_arvalid = 0;
        accepted = cycle;
        axi_accept_time = cfg_rise_time;
      end
      if (response_fire) begin
        s_axi_rready = 0;
        response = sampled;
        data = sampled_data;
        if (response_delay == 0 && cycle - accepted > 10) begin
          fail($sformatf("axi: read of %h answered %0d clk_cfg cycles after acceptance", address, cycle - accepted));
        end
        return;
      end
      if (response_seen && !s_axi_rready) begin
        waited++;
        if (waited >= response_delay) s_axi_rready = 1;
      end
      if (cycle > 400) begin
        fail($sformatf("axi: read of %h not answered", address));
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        return;
      end
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write_ext(address, data, 4'hF, 0, 0, 0, response);
    check(response === OKAY, $sformatf("axi: write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read_ext(address, 0, data, response);
    check(response === OKAY, $sformatf("axi: read of %h answered %b", address, response));
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_word(address, data);
    check(data === expected, $sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_strobed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write_ext(address, data, strobe, 0, 0, 0, response);
    check(response === OKAY,
          $sformatf("axi: write of %h to %h with strobes %b answered %b", data, address, strobe, response));
  endtask

  task automatic expect_write_error(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input string what);
    logic [1:0] response;
    axi_write_ext(address, data, strobe, 0, 0, 0, response);
    check(response === SLVERR, $sformatf("%s: write to %h answered %b, expected SLVERR", what, address, response));
  endtask

  task automatic expect_read_error(input logic [15:0] address, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read_ext(address, 0, data, response);
    check(response === SLVERR && data === 32'h0,
          $sformatf("%s: read of %h answered %b with %h, expected SLVERR with 0", what, address, response, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_word(STATUS, status);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    longint first;
    first = core_cycle;
    read_status(status);

    // FORMAT is left out only for a read that spans a format switch
    if (format_in_use(first) == format_in_use(core_cycle)) begin
      mask[FORMAT] = 1'b1;
      expected[FORMAT] = format_in_use(first);
    end
    check((status & mask) === expected,
          $sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  task automatic expect_format(input bit expected, input string what);
    logic [31:0] status;
    read_status(status);
    check(status[FORMAT] === expected, $sformatf("%s: STATUS.FORMAT %b, expected %b", what, status[FORMAT], expected));
  endtask

  // one read ends well before the first marked sample of the epoch, the other starts after it
  task automatic expect_format_switch(input longint epoch, input bit old_format, input bit new_format,
                                     input string what);
    check(core_cycle <= epoch + 2, $sformatf("stimulus: %s read starts at E+%0d", what, core_cycle - epoch));
    wait_for_cycle(epoch + 2);
    expect_format(old_format, {what, " before the mark"});
    check(core_cycle < epoch + MARK_LINE - 4, $sformatf("stimulus: %s read ended at E+%0d", what, core_cycle - epoch));
    wait_for_cycle(epoch + MARK_LINE + 4);
    expect_format(new_format, {what, " after the mark"});
  endtask

  task automatic wait_status(input int bit_index, input longint timeout_cycles, output logic [31:0] status);
    longint limit;
    limit = core_cycle + timeout_cycles;
    read_status(status);
    while (!status[bit_index] && core_cycle < limit) begin
      idle_cfg(8);
      read_status(status);
    end
    check(status[bit_index], $sformatf("status: bit %0d not set within %0d cycles", bit_index, timeout_cycles));
  endtask

  // axi protocol monitor
  task automatic run_axi_monitor();
    bit write_address_taken;
    bit write_data_taken;
    bit read_address_taken;
    bit address_fire;
    bit data_fire;
    bit read_fire;
    bit response_fire;
    bit data_return_fire;
    bit response_held;
    bit data_held;
    logic [1:0] held_response;
    logic [1:0] held_read_response;
    logic [31:0] held_data;
    int reset_edges;
    bit active;
    write_address_taken = 0;
    write_data_taken = 0;
    read_address_taken = 0;
    address_fire = 0;
    data_fire = 0;
    read_fire = 0;
    response_fire = 0;
    data_return_fire = 0;
    response_held = 0;
    data_held = 0;
    reset_edges = 0;
    forever begin
      @(posedge clk_cfg);
      reset_edges = rst_cfg_n || scan_mode ? 0 : reset_edges + 1;
      if (address_fire) write_address_taken = 1;
      if (data_fire) write_data_taken = 1;
      if (read_fire) read_address_taken = 1;
      if (response_fire) begin
        write_address_taken = 0;
        write_data_taken = 0;
      end
      if (data_return_fire) read_address_taken = 0;
      #(2.0 * period_ns - 1.0);
      active = (rst_cfg_n || scan_mode) && reset_edges == 0;
      if (!active) begin
        write_address_taken = 0;
        write_data_taken = 0;
        read_address_taken = 0;
        response_held = 0;
        data_held = 0;
      end
      if (axi_monitor_on) begin
        if (reset_edges >= 2) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
            fail($sformatf("axi: ready or response high %0d clk_cfg edges into rst_cfg_n", reset_edges));
          end
        end
        if (active) begin
          if (write_address_taken && s_axi_awready) fail("axi: awready high before the write response was taken");
          if (write_data_taken && s_axi_wready) fail("axi: wready high before the write response was taken");
          if (read_address_taken && s_axi_arready) fail("axi: arready high before the read response was taken");
          if (s_axi_bvalid && !(write_address_taken && write_data_taken)) fail("axi: bvalid without an accepted write");
          if (s_axi_rvalid && !read_address_taken) fail("axi: rvalid without an accepted read");
          if (response_held && (!s_axi_bvalid || s_axi_bresp !== held_response)) fail("axi: write response changed before it was taken");
          if (data_held && (!s_axi_rvalid || s_axi_rresp !== held_read_response || s_axi_rdata !== held_data)) begin
            fail("axi: read response changed before it was taken");
          end
        end
      end
      address_fire = active && s_axi_awvalid && s_axi_awready;
      data_fire = active && s_axi_wvalid && s_axi_wready;
      read_fire = active && s_axi_arvalid && s_axi_arready;
      response_fire = active && s_axi_bvalid && s_axi_bready;
      data_return_fire = active && s_axi_rvalid && s_axi_rready;
      response_held = active && s_axi_bvalid && !s_axi_bready;
      data_held = active && s_axi_rvalid && !s_axi_rready;
      held_response = s_axi_bresp;
      held_read_response = s_axi_rresp;
      held_data = s_axi_rdata;
    end
  endtask

  // tables over axi
  task automatic load_phase_table(input int first_bank, input int last_bank);
    for (int bank = first_bank; bank <= last_bank; bank++) begin
      for (int n = 0; n < 128; n++) begin
        if (phase_entries[128 * bank + n] != 0) begin
          write_word(16'(PHASE_TABLE + 512 * bank + 4 * n), {29'h0, phase_entries[128 * bank + n]});
        end
      end
    end
  endtask

  task automatic write_gain(input int tap, input int entry, input logic [31:0] value);
    if (gain_known[tap][entry] && gain_shadow[tap][entry] === value) return;
    write_word(16'(GAIN + 2048 * tap + 4 * entry), value);
    gain_shadow[tap][entry] = value;
    gain_known[tap][entry] = 1;
  endtask

  task automatic load_workload_gains();
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        if (gain_used[n]) write_gain(k, n, workload_gain[k][n]);
        model_gain[k][n] = workload_gain[k][n];
      end
    end
  endtask

  task automatic read_capture(input bit observation, input int first, input int count, input int stride);
    logic [31:0] data;
    for (int j = first; j < first + count && j < CAPTURE_LENGTH; j += stride) begin
      read_word(16'((observation ? CAP_OBS : CAP_TX) + 4 * j), data);
      if (observation) cap_obs_read[j] = data;
      else cap_tx_read[j] = data;
    end
  endtask

  // capture clear of epoch loads
  task automatic run_capture(input int delay, input bit from_vectors, input longint vector_origin, output longint start);
    int seen;
    longint epoch;
    logic [31:0] status;
    if (epoch_count > 0 && core_cycle > last_epoch() + 400) begin
      seen = epoch_count;
      wait_for_epochs(seen + 1);
    end
    wait_for_cycle(last_epoch() + 12);
    seen = epoch_count;
    write_word(CAPTURE, 32'h1);
    read_status(status);
    check(status[CAPTURE_BUSY], "capture: CAPTURE_BUSY not set after arming");
    if (late_settings) begin
      write_word(CAPTURE_DELAY, 32'h0000_00C8);
      write_word(LOOP_DELAY, 32'h0000_0009);
      late_settings = 0;
    end
    wait_for_epochs(seen + 1);
    epoch = epoch_cycle[seen % EPOCH_SLOTS];
    start = epoch + 2 + delay;
    if (from_vectors) begin
      while (!adv_vectors[start - vector_origin]) start++;
    end else begin
      while ((start - epoch - 2) % 4 == 1) start++;
    end
    wait_status(CAPTURE_DONE, 4000 + delay, status);
    check(!status[CAPTURE_BUSY], "capture: CAPTURE_BUSY still set with CAPTURE_DONE");
    write_word(STATUS, 32'h1 << CAPTURE_DONE);
  endtask

  // observation counter words
  function automatic bit obs_word_valid(input logic [31:0] word);
    return word[1:0] == 2'b00 && word[17:16] == 2'b00 && word[15:14] == {2{word[13]}} &&
           word[31:30] == {2{word[29]}} && word[29:18] == ~word[13:2];
  endfunction

  function automatic int obs_offset(input logic [31:0] word, input longint cycle);
    return int'((longint'(word[13:2]) - cycle) & 64'hFFF);
  endfunction

  task automatic check_obs_block(input int first, input int count, input int stride, input longint first_cycle,
                                 input int expected_offset, output int offset, input string what);
    int bad;
    bad = 0;
    offset = obs_offset(cap_obs_read[first], first_cycle + first);
    if (expected_offset >= 0) begin
      check(offset == expected_offset,
            $sformatf("%s: observation latency moved by %0d cycles", what, (offset - expected_offset + 2048) % 4096 - 2048));
    end
    for (int j = first; j < first + count && j < CAPTURE_LENGTH; j += stride) begin
      if (!obs_word_valid(cap_obs_read[j]) || obs_offset(cap_obs_read[j], first_cycle + j) != offset) begin
        bad++;
        if (bad <= 4) fail($sformatf("%s: cap_obs[%0d] = %h breaks the sequence", what, j, cap_obs_read[j]));
      end
    end
    checks++;
  endtask

  // resets
  task automatic bring_up();
    logic [31:0] status;
    zero_from = 2;
    zero_until = NEVER;
    #(CORE_START_NS + 10.3 * period_ns - $realtime);
    rst_cfg_n = 1;
    axi_monitor_on = 1;
    #(2.9 * period_ns);
    rst_obs_n = 1;
    #(3.7 * period_ns);
    rst_chip_n = 1;
    #(release_ns - $realtime);
    rst_core_n = 1;
    repeat (24) @(posedge clk_core);
    dac_judged = 1;
    expect_word(ID, 32'h5452_4942, "id");
    read_status(status);
    check((status & (STICKY_BITS | (32'h1 << FORMAT))) == 0, $sformatf("status: %h after reset", status));
  endtask

  task automatic start_workload(input int stream, output longint epoch);
    int line;
    play_from_line_zero(2);
    wait_epoch(epoch, line);
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d", line));
    if (zero_until > epoch) zero_until = epoch;
    expect_stream_from(stream, epoch);
    measure_latency(epoch);
  endtask

  task automatic setup_tables(input int last_bank, input bit gains, input logic [31:0] control);
    load_phase_table(0, last_bank);
    if (gains) load_workload_gains();
    if (control != 0) write_word(CONTROL, control);
  endtask

  // chip gap until underflow
  task automatic chip_gap(input int stream, output longint epoch);
    longint gap_start;
    int line;
    wait_for_cycle(last_epoch() + 200);
    stop_expecting();
    gap_start = core_cycle;
    play_from_line_zero(8);
    chip_skip = 16;
    zero_from = gap_start + 64;
    zero_until = NEVER;
    wait_epoch(epoch, line);
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after the gap", line));
    zero_until = epoch;
    expect_stream_from(stream, epoch);
    measure_latency(epoch);
    expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_UNDERFLOW) | (32'h1 << SYNCED), "chip gap");
    write_strobed(STATUS, 32'hFFFF_FFFF, 4'b1110);
    expect_status(32'h1 << CHIP_UNDERFLOW, 32'h1 << CHIP_UNDERFLOW, "status clear without byte 0");
    write_word(STATUS, STICKY_BITS);
  endtask

  task automatic ratio_fault(input logic [31:0] ratio, input int fault, input int settle);
    longint applied;
    longint epoch;
    int line;
    wait_for_cycle(last_epoch() + 20);
    if (expect_until > last_epoch() + 500) expect_until = last_epoch() + 500;
    write_word(RATIO, ratio);
    wait_epoch(applied, line);
    chip_restart = 1;
    wait_for_cycle(applied + settle);
    expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << fault, $sformatf("ratio %h", ratio));
    zero_from = core_cycle + 2;
    zero_until = NEVER;
    write_word(RATIO, 32'hC000_0000);
    wait_epoch(epoch, line);
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after the ratio fault", line));
    zero_until = epoch;
    expect_stream_from(WORKLOAD_STREAM, epoch);
    measure_latency(epoch);
    write_word(STATUS, STICKY_BITS);
    wait_for_cycle(epoch + CODE_CYCLES + 40);
  endtask

  task automatic test_workload();
    longint epoch;
    longint start;
    int offset;
    int bad;
    bring_up();
    setup_tables(0, 1, 32'h1);
    write_word(CAPTURE_DELAY, 37);
    write_word(LOOP_DELAY, 5);
    start_workload(WORKLOAD_STREAM, epoch);

    // offset binary at the port one epoch ahead of the capture
    wait_for_cycle(epoch + CODE_CYCLES + 100);
    write_word(CONTROL, 32'h5);

    // capture with late delay writes
    wait_for_cycle(epoch + 2 * CODE_CYCLES + 20);
    late_settings = 1;
    run_capture(37, 1, epoch, start);
    check(format_in_use(start) && format_in_use(start + CAPTURE_LENGTH), "stimulus: capture not in offset binary");
    expect_format(1, "capture");
    read_capture(0, 0, CAPTURE_LENGTH, 1);
    bad = 0;
    for (int j = 0; j < CAPTURE_LENGTH; j++) begin
      if (cap_tx_read[j] !== x_vectors[start - epoch + j]) begin
        bad++;
        if (bad <= 6) fail($sformatf("capture: cap_tx[%0d] = %h, model %h (t0 = E+%0d)", j, cap_tx_read[j],
                                     x_vectors[start - epoch + j], start - epoch));
      end
    end
    checks++;
    read_capture(1, 0, CAPTURE_LENGTH, 1);
    check_obs_block(0, CAPTURE_LENGTH, 1, start + 5, -1, offset, "capture");

    // sustained window
    wait_for_cycle(epoch + LINES + 1);
    check(dac_checked == LINES, $sformatf("dac: %0d of %0d samples compared", dac_checked, LINES));
    $display("FIGURE dac_samples_per_cycle %0.4f", real'(dac_matched) / real'(LINES));
    expect_status(FAULT_BITS | (32'h3 << SYNCED), 32'h3 << SYNCED, "workload");
  endtask

  task automatic test_start_phase();
    longint epoch;
    longint next;
    int line;
    bring_up();
    setup_tables(0, 1, 32'h1);
    write_word(START_PHASE, OFF_GRID_PHASE);
    expect_word(START_PHASE, OFF_GRID_PHASE, "start phase");
    start_workload(START_PHASE_STREAM, epoch);

    // offset binary on and off in traffic, written early in a code period and just after its load
    wait_for_cycle(epoch + CODE_CYCLES + 100);
    write_word(CONTROL, 32'h5);
    expect_word(CONTROL, 32'h5, "offset binary ahead of its epoch");
    expect_format(0, "offset binary ahead of its epoch");
    wait_epoch(next, line);
    check(next == epoch + 2 * CODE_CYCLES, $sformatf("stimulus: epoch at E+%0d", next - epoch));
    wait_for_cycle(next + 2);
    write_word(CONTROL, 32'h1);
    expect_word(CONTROL, 32'h1, "two's complement ahead of its epoch");
    wait_for_cycle(next + MARK_LINE + 4);
    expect_format(1, "offset binary");

    // a ratio written in traffic and restored before the next epoch load leaves the stream as it is:
    // the step takes RATIO only at the load
    wait_for_cycle(next + MARK_LINE + 40);
    write_word(RATIO, 32'h9000_0000);
    expect_word(RATIO, 32'h9000_0000, "ratio ahead of its epoch");
    write_word(RATIO, 32'hC000_0000);
    check(core_cycle < next + CODE_CYCLES - 80, "stimulus: ratio restore ran into the epoch");
    expect_format_switch(next + CODE_CYCLES, 1, 0, "two's complement");

    // on again, written just before the load
    wait_for_cycle(next + 2 * CODE_CYCLES - 40);
    write_word(CONTROL, 32'h5);
    check(core_cycle < next + 2 * CODE_CYCLES - 6, "stimulus: offset binary write ran into the epoch");
    expect_format_switch(next + 2 * CODE_CYCLES, 0, 1, "offset binary again");
    wait_for_cycle(next + 3 * CODE_CYCLES + 100);
    write_word(CONTROL, 32'h1);
    expect_format_switch(next + 4 * CODE_CYCLES, 1, 0, "two's complement again");
    wait_for_cycle(next + 4 * CODE_CYCLES + 100);
    check(offset_binary_samples == 3 * CODE_CYCLES,
          $sformatf("offset binary: %0d samples compared, %0d expected", offset_binary_samples, 3 * CODE_CYCLES));

    wait_for_cycle(epoch + LINES + 1);
    check(dac_checked == LINES, $sformatf("dac: %0d of %0d samples compared", dac_checked, LINES));
    expect_status(FAULT_BITS | (32'h3 << SYNCED), 32'h3 << SYNCED, "start phase");
  endtask

  task automatic test_phase();
    longint epoch;
    longint next;
    int line;
    int grid_epochs;
    longint mutes;
    bring_up();
    setup_tables(0, 1, 32'h1);
    start_workload(WORKLOAD_STREAM, epoch);

    // wait for an off-grid epoch
    grid_epochs = early_epochs + late_epochs;
    for (int n = 0; n < 10 && early_epochs + late_epochs == grid_epochs; n++) wait_epoch(next, line);
    wait_epoch(next, line);
    if (chip_ppm > 0.0) check(early_epochs > 0, "phase: no epoch came a cycle early");
    else check(late_epochs > 0, "phase: no epoch came a cycle late");
    expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "phase");

    // phase_a takes its faults in offset binary
    if (test_name == "phase_a") begin
      wait_clear_of_epoch();
      write_word(CONTROL, 32'h5);
      wait_epoch(next, line);
    end

    // off-nominal ratio
    if (test_name == "phase_b") ratio_fault(32'hD000_0000, CHIP_UNDERFLOW, 150);
    else ratio_fault(32'h9000_0000, CHIP_OVERFLOW, 300);
    mutes = mid_scale_mutes;

    chip_gap(WORKLOAD_STREAM, epoch);
    wait_for_cycle(epoch + 2 * CODE_CYCLES + 40);
    expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "phase end");
    if (test_name == "phase_a") begin
      check(mutes > 0 && mid_scale_mutes > mutes, "phase: a fault was not judged against the mid-scale mute");
      check(offset_binary_samples > CODE_CYCLES, "phase: no stream compared in offset binary");
      expect_word(CONTROL, 32'h5, "phase");
    end
  endtask

  task automatic test_reset_chip();
    longint epoch;
    longint next;
    longint asserted;
    longint samples;
    longint mutes;
    longint mark;
    longint second;
    int mute_delay;
    int line;
    bring_up();
    setup_tables(0, 1, 32'h1);
    start_workload(WORKLOAD_STREAM, epoch);

    // long pulse, immediate epoch
    wait_for_cycle(epoch + 3 * CODE_CYCLES + 200);
    stop_expecting();
    #(0.43 * period_ns);
    rst_chip_n = 0;
    chip_sampled_valid = 0;
    stop_chips();
    chip_play_after_release = 1;
    asserted = core_cycle;
    zero_from = asserted + 8;
    zero_until = NEVER;
    #(10.0 * chip_period_ns + 0.3);
    rst_chip_n = 1;
    wait_epoch(epoch, line);
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
    zero_until = epoch;
    expect_stream_from(WORKLOAD_STREAM, epoch);
    measure_latency(epoch);
    expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED), "rst_chip_n");
    write_word(STATUS, STICKY_BITS);

    // short pulse, recorded for the cycles from assertion to mute
    wait_for_cycle(epoch + 2 * CODE_CYCLES + 333);
    stop_expecting();
    record_first = core_cycle;
    recording = 1;
    #(0.71 * period_ns);
    rst_chip_n = 0;
    chip_sampled_valid = 0;
    stop_chips();
    asserted = core_cycle;
    zero_from = asserted + 8;
    zero_until = NEVER;
    #(1.6 * chip_period_ns);
    rst_chip_n = 1;
    recording = 0;
    mute_delay = -1;
    for (int n = 1; n <= 8 && mute_delay < 0; n++) begin
      if (recorded_dac[asserted - record_first + n] === 28'h0) mute_delay = n;
    end
    check(mute_delay > 0, "rst_chip_n: no mute within 8 cycles of the assertion");
    $display("rst_chip_n: port muted %0d cycles after the assertion", mute_delay);
    play_from_line_zero(12);
    wait_epoch(epoch, line);
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
    zero_until = epoch;
    expect_stream_from(WORKLOAD_STREAM, epoch);
    measure_latency(epoch);
    expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED), "rst_chip_n");
    wait_for_cycle(epoch + 2 * CODE_CYCLES + 40);

    // short pulse in offset binary, CONTROL read at release
    write_word(STATUS, STICKY_BITS);
    write_word(CONTROL, 32'h5);
    wait_epoch(next, line);
    wait_for_cycle(next + 200);
    expect_format(1, "ahead of rst_chip_n");
    samples = offset_binary_samples;
    mutes = mid_scale_mutes;
    stop_expecting();
    #(0.71 * period_ns);
    rst_chip_n = 0;
    chip_sampled_valid = 0;
    stop_chips();
    asserted = core_cycle;
    zero_from = asserted + 8;
    zero_until = NEVER;
    #(1.6 * chip_period_ns);
    rst_chip_n = 1;
    play_from_line_zero(12);
    expect_word(CONTROL, 32'h5, "rst_chip_n with offset binary");
    expect_format(1, "rst_chip_n");
    wait_epoch(epoch, line);
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
    zero_until = epoch;
    expect_stream_from(WORKLOAD_STREAM, epoch);
    measure_latency(epoch);
    check(mid_scale_mutes - mutes == epoch - asserted - 8,
          $sformatf("rst_chip_n: %0d of %0d muted cycles judged at mid-scale", mid_scale_mutes - mutes,
                    epoch - asserted - 8));
    expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED),
                  "rst_chip_n with offset binary");
    wait_for_cycle(epoch + CODE_CYCLES + 40);
    check(offset_binary_samples - samples > CODE_CYCLES, "rst_chip_n: offset binary did not resume after the epoch");

    // two's complement again
    wait_clear_of_epoch();
    write_word(CONTROL, 32'h1);
    wait_epoch(next, line);
    expect_format_switch(next, 1, 0, "two's complement after rst_chip_n");

    // pulse timed to mute the port from the marked edge of an epoch that loads offset binary
    wait_clear_of_epoch();
    write_word(STATUS, STICKY_BITS);
    write_word(CONTROL, 32'h5);
    wait_epoch(next, line);
    mark = next + MARK_LINE;
    check(dac_vectors[WORKLOAD_STREAM][mark - expect_origin] != 28'h0,
          "stimulus: the marked sample cannot be told from the mute");
    wait_for_cycle(mark - mute_delay);
    mutes = mid_scale_mutes;
    expect_until = mark;
    #(0.71 * period_ns);
    rst_chip_n = 0;
    chip_sampled_valid = 0;
    stop_chips();
    asserted = core_cycle;
    check(asserted == mark - mute_delay, $sformatf("stimulus: rst_chip_n at E+%0d", asserted - next));
    zero_from = mark;
    zero_until = NEVER;
    #(1.6 * chip_period_ns);
    rst_chip_n = 1;
    play_from_line_zero(12);
    expect_format(1, "muted from the marked edge");
    wait_epoch(epoch, line);
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
    zero_until = epoch;
    expect_stream_from(WORKLOAD_STREAM, epoch);
    measure_latency(epoch);
    check(mid_scale_mutes - mutes == epoch - mark,
          $sformatf("rst_chip_n: %0d of %0d cycles muted at mid-scale from the marked edge", mid_scale_mutes - mutes,
                    epoch - mark));
    expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED),
                  "rst_chip_n on the marked edge");
    write_word(STATUS, STICKY_BITS);

    // epochs three chips apart, the first loading two's complement and the second offset binary
    wait_clear_of_epoch();
    write_word(CONTROL, 32'h1);
    wait_epoch(next, line);
    wait_for_cycle(next + 2);
    play_from_line_zero(0);
    write_word(CONTROL, 32'h5);
    check(core_cycle < next + 20, $sformatf("stimulus: offset binary write ended at E+%0d", core_cycle - next));
    wait_epoch(second, line);
    check(line == 0 && second - next == 24,
          $sformatf("stimulus: second epoch at E+%0d from chip line %0d", second - next, line));

    // the second load can first reach the port 18 cycles after its epoch, through the accumulator reload
    expect_until = second + 18;
    wait_for_cycle(next + MARK_LINE + 1);
    expect_format(1, "first epoch of a close pair");
    check(core_cycle < second + MARK_LINE, "stimulus: format read ran past the second mark");

    // the first epoch's samples have left the pipeline
    wait_for_cycle(second + 128);
    expect_stream_from(WORKLOAD_STREAM, second);
    wait_for_cycle(second + CODE_CYCLES + 40);
    check(expect_until > core_cycle, "rst_chip_n: dac stream left the vectors after the close epochs");
    expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "close epochs");

    chip_fault_sweep();
  endtask

  function automatic string after_epoch(input longint cycle, input longint epoch);
    return cycle < epoch ? $sformatf("E-%0d", epoch - cycle) : $sformatf("E+%0d", cycle - epoch);
  endfunction

  // rst_chip_n at each cycle from E-3 to E+31 of a running code period. Up to E+28 the epoch's own marked
  // sample is still in flight, and it must not lift the mute that the fault set: the port stays at zero
  // until the marked sample of the first epoch after release.
  task automatic chip_fault_sweep();
    longint epoch;
    longint next;
    longint asserted;
    int line;

    // two's complement, so that the mute word is zero
    wait_clear_of_epoch();
    write_word(CONTROL, 32'h1);
    wait_epoch(next, line);
    wait_for_cycle(next + MARK_LINE + 4);
    expect_format(0, "ahead of the chip fault sweep");

    for (int offset = CHIP_FAULT_FIRST; offset <= CHIP_FAULT_LAST; offset++) begin
      epoch = next + CODE_CYCLES;
      wait_for_cycle(epoch + offset);
      stop_expecting();
      #(0.71 * period_ns);
      rst_chip_n = 0;
      chip_sampled_valid = 0;
      stop_chips();
      asserted = core_cycle;
      check(asserted == epoch + offset && last_epoch() == epoch,
            $sformatf("stimulus: rst_chip_n at %s, last epoch at %s", after_epoch(asserted, epoch),
                      after_epoch(last_epoch(), epoch)));
      zero_from = asserted + 8;
      zero_until = NEVER;
      mute_breaks = 0;
      #(30.0 * period_ns);
      rst_chip_n = 1;

      // four filler chips put the next epoch over 80 cycles behind the fault, so the waiting mapper's zeros
      // have flushed the filters and the vectors hold from that epoch
      play_from_line_zero(4);

      // muted through the epoch in flight, samples again from the next one
      wait_epoch(next, line);
      check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
      zero_until = next;
      expect_stream_from(WORKLOAD_STREAM, next);
      measure_latency(next);
      check(mute_breaks == 0,
            $sformatf("rst_chip_n at %s: %0d words on the muted port from %s to %s, ahead of the next marked sample at %s",
                      after_epoch(asserted, epoch), mute_breaks, after_epoch(mute_break_first, epoch),
                      after_epoch(mute_break_last, epoch), after_epoch(next + MARK_LINE, epoch)));
      expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED), "chip fault sweep");
      write_word(STATUS, STICKY_BITS);
    end
    wait_for_cycle(next + CODE_CYCLES + 40);
    check(expect_until > core_cycle, "rst_chip_n: dac stream left the vectors after the chip fault sweep");
  endtask

  task automatic pulse_cfg_reset(input real cycles, output realtime released);
    #(0.37 * period_ns);
    rst_cfg_n = 0;
    #(cycles * 2.0 * period_ns);
    rst_cfg_n = 1;
    released = $realtime;
  endtask

  // the access after a pulse must be taken by the third clk_cfg edge after release
  task automatic check_first_access(input realtime released, input string what);
    int edges;
    edges = int'($floor((axi_accept_time - released) / (2.0 * period_ns))) + 1;
    check(edges <= 3, $sformatf("%s: first access after rst_cfg_n taken %0d clk_cfg edges after release", what, edges));
  endtask

  task automatic test_reset_cfg();
    longint epoch;
    longint next;
    longint samples;
    int line;
    realtime released;
    logic [1:0] response;
    logic [31:0] data;
    bring_up();
    setup_tables(0, 0, 32'h0);
    start_workload(BYPASS_STREAM, epoch);
    write_word(CAPTURE_DELAY, 32'h0123);
    write_word(LOOP_DELAY, 32'h11);
    write_word(G_OBS, 32'h0010_4000);

    // data never sent
    fork
      axi_write_ext(CAPTURE_DELAY, 32'h0456, 4'hF, 0, 12, 0, response);
      begin
        idle_cfg(3);
        pulse_cfg_reset(5.0, released);
      end
    join
    check(response === NO_RESPONSE, "rst_cfg_n: write completed through the reset");
    expect_word(CAPTURE_DELAY, 32'h0123, "rst_cfg_n with the data outstanding");
    check_first_access(released, "rst_cfg_n");

    // reset before the response
    fork
      axi_write_ext(LOOP_DELAY, 32'h22, 4'hF, 0, 0, 0, response);
      begin
        idle_cfg(1);
        pulse_cfg_reset(4.0, released);
      end
    join
    read_word(LOOP_DELAY, data);
    check_first_access(released, "rst_cfg_n");
    check(data === 32'h11 || data === 32'h22, $sformatf("rst_cfg_n: LOOP_DELAY %h after a cut write", data));

    // held write response
    fork
      axi_write_ext(G_OBS, 32'h0020_3000, 4'hF, 0, 0, 40, response);
      begin
        axi_align();
        while (s_axi_bvalid !== 1'b1) cfg_next();
        idle_cfg(2);
        pulse_cfg_reset(3.0, released);
      end
    join
    check(response === NO_RESPONSE, "rst_cfg_n: held write response survived the reset");
    expect_word(G_OBS, 32'h0020_3000, "rst_cfg_n with a held write response");
    check_first_access(released, "rst_cfg_n");

    // read data held back
    fork
      axi_read_ext(CAPTURE_DELAY, 40, data, response);
      begin
        axi_align();
        while (s_axi_rvalid !== 1'b1) cfg_next();
        idle_cfg(1);
        pulse_cfg_reset(6.0, released);
      end
    join
    check(response === NO_RESPONSE, "rst_cfg_n: held read response survived the reset");
    write_word(LOOP_DELAY, 32'h33);
    check_first_access(released, "rst_cfg_n");

    // idle pulse
    idle_cfg(5);
    pulse_cfg_reset(2.0, released);
    write_word(CAPTURE_DELAY, 32'h0789);
    check_first_access(released, "rst_cfg_n");

    // resets under scan_mode
    scan_mode = 1;
    fork
      axi_write_ext(CAPTURE_DELAY, 32'h0A5A, 4'hF, 0, 0, 30, response);
      begin
        axi_align();
        while (s_axi_bvalid !== 1'b1) cfg_next();
        pulse_cfg_reset(3.0, released);
      end
    join
    check(response === OKAY, $sformatf("scan_mode: write response %b after rst_cfg_n", response));
    #(0.29 * period_ns);
    rst_core_n = 0;
    #(12.0 * period_ns);
    rst_core_n = 1;
    #(3.3 * period_ns);
    rst_obs_n = 0;
    #(9.0 * period_ns);
    rst_obs_n = 1;
    wait_for_cycle(last_epoch() + 200);
    #(0.61 * period_ns);
    rst_chip_n = 0;
    #(2.0 * chip_period_ns);
    rst_chip_n = 1;
    idle_cfg(8);
    scan_mode = 0;

    // settings kept
    expect_word(CAPTURE_DELAY, 32'h0A5A, "rst_cfg_n");
    expect_word(LOOP_DELAY, 32'h33, "rst_cfg_n");
    expect_word(G_OBS, 32'h0020_3000, "rst_cfg_n");
    expect_word(CONTROL, 32'h0, "rst_cfg_n");
    expect_word(RATIO, 32'hC000_0000, "rst_cfg_n");
    expect_word(START_PHASE, 32'h0, "rst_cfg_n");
    for (int n = 0; n < 128; n += 37) begin
      expect_word(16'(PHASE_TABLE + 4 * n), {29'h0, phase_entries[n]}, "rst_cfg_n phase table");
    end
    wait_for_cycle(epoch + 3 * CODE_CYCLES);
    check(expect_until > core_cycle, "rst_cfg_n: dac stream left the vectors");
    expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "rst_cfg_n");

    // pulse in offset binary, CONTROL read first
    wait_clear_of_epoch();
    write_word(CONTROL, 32'h4);
    wait_epoch(next, line);
    wait_for_cycle(next + 100);
    expect_format(1, "ahead of rst_cfg_n");
    samples = offset_binary_samples;
    idle_cfg(3);
    pulse_cfg_reset(3.0, released);
    expect_word(CONTROL, 32'h4, "rst_cfg_n with offset binary");
    check_first_access(released, "rst_cfg_n with offset binary");
    expect_format(1, "rst_cfg_n");
    wait_for_cycle(next + CODE_CYCLES + 40);
    check(expect_until > core_cycle, "rst_cfg_n: dac stream left the vectors");
    check(offset_binary_samples - samples > CODE_CYCLES - 100, "rst_cfg_n: offset binary stopped at the pulse");
  endtask

  task automatic test_reset_obs();
    longint epoch;
    longint next;
    longint start;
    longint cut;
    longint samples;
    int first_offset;
    int offset;
    int second_offset;
    int gap_zeros;
    int resumed;
    int line;
    logic [31:0] word;
    bring_up();
    setup_tables(0, 0, 32'h0);
    write_word(LOOP_DELAY, 3);
    start_workload(BYPASS_STREAM, epoch);

    // two captures between resets
    run_capture(0, 0, 0, start);
    read_capture(1, 0, CAPTURE_LENGTH, 31);
    check_obs_block(0, CAPTURE_LENGTH, 31, start + 3, -1, first_offset, "rst_obs_n before");
    run_capture(0, 0, 0, start);
    read_capture(1, 0, CAPTURE_LENGTH, 31);
    check_obs_block(0, CAPTURE_LENGTH, 31, start + 3, first_offset, offset, "rst_obs_n before");

    // reset during a capture
    wait_for_cycle(last_epoch() + 12);
    write_word(CAPTURE, 32'h1);
    wait_epoch(start, line);
    start = start + 2;
    wait_for_cycle(start + 300);
    #(0.29 * period_ns);
    rst_obs_n = 0;
    cut = core_cycle;
    #(20.0 * period_ns);
    rst_obs_n = 1;
    wait_status(CAPTURE_DONE, 4000, word);
    write_word(STATUS, 32'h1 << CAPTURE_DONE);
    expect_status(FAULT_BITS | (32'h3 << SYNCED),
                  (32'h1 << OBS_RESTART) | (32'h3 << SYNCED), "rst_obs_n");
    write_word(STATUS, STICKY_BITS);

    // old words, zeros, new words
    read_capture(1, 280, 160, 1);
    gap_zeros = 0;
    resumed = -1;
    for (int j = 280; j < 440 && resumed < 0; j++) begin
      word = cap_obs_read[j];
      if (word == 32'h0) gap_zeros++;
      else if (gap_zeros > 0) resumed = j;
      else check(obs_word_valid(word) && obs_offset(word, start + 3 + j) == offset,
                 $sformatf("rst_obs_n: cap_obs[%0d] = %h before the gap breaks the sequence", j, word));
    end
    check(gap_zeros > 0, "rst_obs_n: capture shows no zero samples for the missing words");
    check(resumed > 0, "rst_obs_n: observation stream did not resume within the capture");
    if (resumed > 0) begin
      word = cap_obs_read[resumed];
      check(obs_word_valid(word) && (word[13:2] == obs_index_at_edge[2][11:0] || word[13:2] == obs_index_at_edge[3][11:0]),
            $sformatf("rst_obs_n: first word after release %h, words at edges 2 and 3 are %h and %h", word[13:2],
                      obs_index_at_edge[2][11:0], obs_index_at_edge[3][11:0]));
      check_obs_block(resumed, 440 - resumed, 1, start + 3, -1, second_offset, "rst_obs_n after");
      read_capture(1, 440, CAPTURE_LENGTH - 440, 29);
      check_obs_block(440, CAPTURE_LENGTH - 440, 29, start + 3, second_offset, offset, "rst_obs_n after");
    end
    check(cut > start, "rst_obs_n: reset fell before the capture started");

    // latency after the reset
    run_capture(0, 0, 0, start);
    read_capture(1, 0, CAPTURE_LENGTH, 31);
    check_obs_block(0, CAPTURE_LENGTH, 31, start + 3, second_offset, offset, "rst_obs_n after");
    run_capture(0, 0, 0, start);
    read_capture(1, 0, CAPTURE_LENGTH, 31);
    check_obs_block(0, CAPTURE_LENGTH, 31, start + 3, second_offset, offset, "rst_obs_n after");
    check(expect_until > core_cycle, "rst_obs_n: dac stream left the vectors");

    // pulse in offset binary, CONTROL read first
    wait_clear_of_epoch();
    write_word(CONTROL, 32'h4);
    wait_epoch(next, line);
    wait_for_cycle(next + 100);
    expect_format(1, "ahead of rst_obs_n");
    samples = offset_binary_samples;
    #(0.29 * period_ns);
    rst_obs_n = 0;
    #(6.0 * period_ns);
    rst_obs_n = 1;
    expect_word(CONTROL, 32'h4, "rst_obs_n with offset binary");
    expect_format(1, "rst_obs_n");
    wait_for_cycle(next + CODE_CYCLES + 40);
    check(expect_until > core_cycle, "rst_obs_n: dac stream left the vectors");
    check(offset_binary_samples - samples > CODE_CYCLES - 100, "rst_obs_n: offset binary stopped at the pulse");
    expect_status(FAULT_BITS, 32'h1 << OBS_RESTART, "rst_obs_n with offset binary");
    write_word(STATUS, STICKY_BITS);

    // core reset at each offset behind an observation reset
    stop_expecting();
    for (int delay = 0; delay <= 8; delay++) begin
      wait_status(OBS_RUNNING, 400, word);
      wait_for_cycle(core_cycle + 6);
      #(0.29 * period_ns);
      fork
        begin
          rst_obs_n = 0;
          #(2.0 * period_ns);
          rst_obs_n = 1;
        end
        begin
          #(delay * period_ns);
          rst_core_n = 0;
          #(10.0 * period_ns);
          rst_core_n = 1;
        end
      join
      repeat (3) @(posedge clk_core);
      read_status(word);
      check((word & STICKY_BITS) == 0,
            $sformatf("rst_obs_n: STATUS %h after rst_core_n %0d cycles behind rst_obs_n", word, delay));
    end
    wait_status(OBS_RUNNING, 400, word);
  endtask

  task automatic test_reset_core();
    longint epoch;
    longint start;
    longint pass_start;
    logic [31:0] data;
    int at_initial;
    int at_final;
    int in_between;
    int low;
    int high;
    int cut_low;
    int cut_high;
    int estimate;
    int depended;
    int mismatched;
    bit matched;
    longint reset_cycle;
    longint next;
    longint samples;
    int line;
    bit touched [TAPS][ENTRIES];
    logic [31:0] prior [TAPS][ENTRIES];
    bring_up();
    setup_tables(0, 1, 32'h1);
    start_workload(WORKLOAD_STREAM, epoch);

    // with G_OBS = 0 every update of an entry gives a new value
    wait_for_cycle(epoch + CODE_CYCLES + 20);
    run_capture(0, 1, epoch, start);
    for (int j = 0; j < CAPTURE_LENGTH; j += 67) begin
      read_capture(0, j, 1, 1);
      check(cap_tx_read[j] === x_vectors[start - epoch + j],
            $sformatf("capture: cap_tx[%0d] = %h, model %h", j, cap_tx_read[j], x_vectors[start - epoch + j]));
    end
    for (int j = 0; j < CAPTURE_LENGTH; j++) begin
      model_tx[j] = x_vectors[start - epoch + j];
      model_obs[j] = 32'h0;
    end
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        prior[k][n] = workload_gain[k][n];
        touched[k][n] = 0;
        model_gain[k][n] = workload_gain[k][n];
      end
    end
    lms_model(32'h0, 18);
    for (int w = 0; w < lms_write_count; w++) touched[lms_write_tap[w]][lms_write_entry[w]] = 1;
    write_word(G_OBS, 32'h0);
    stop_expecting();
    record_first = core_cycle + 1;
    recording = 1;
    write_word(LMS, 32'h100 | 18);
    pass_start = core_cycle;
    expect_status(32'h1 << LMS_BUSY, 32'h1 << LMS_BUSY, "lms pass");

    // core reset mid-pass
    wait_for_cycle(pass_start + 1900);
    stop_chips();
    #(0.41 * period_ns);
    recording = 0;
    reset_cycle = core_cycle;
    rst_core_n = 0;
    chip_sampled_valid = 0;
    zero_from = core_cycle;
    zero_until = NEVER;
    idle_cfg(2);
    expect_read_error(ID, "rst_core_n");
    expect_write_error(CAPTURE_DELAY, 32'h77, 4'hF, "rst_core_n");
    expect_read_error(16'(GAIN + 4 * 100), "rst_core_n");
    #(20.0 * period_ns + 0.17);
    rst_core_n = 1;

    // first access after release
    repeat (2) @(posedge clk_core);
    write_word(CAPTURE_DELAY, 32'h55);
    expect_word(CAPTURE_DELAY, 32'h55, "rst_core_n");
    expect_word(CONTROL, 32'h0, "rst_core_n");
    expect_word(RATIO, 32'hC000_0000, "rst_core_n");
    expect_word(START_PHASE, 32'h0, "rst_core_n");
    expect_word(LOOP_DELAY, 32'h0, "rst_core_n");
    expect_word(LMS, 32'h0000_000E, "rst_core_n");
    expect_word(G_OBS, 32'h0000_4000, "rst_core_n");
    expect_status(32'h0000_3C1B, 32'h0, "rst_core_n");
    for (int n = 0; n < 128; n++) begin
      if (phase_entries[n] != 0 && n % 29 == 0) expect_word(16'(PHASE_TABLE + 4 * n), 32'h0, "rst_core_n phase table");
    end

    // every entry must hold a state of its own, at one common cut through the writes of the pass
    at_initial = 0;
    at_final = 0;
    in_between = 0;
    cut_low = -1;
    cut_high = lms_write_count;
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        if (!touched[k][n]) continue;
        read_word(16'(GAIN + 2048 * k + 4 * n), data);
        low = -2;
        high = lms_write_count;
        if (data === prior[k][n]) low = -1;
        for (int w = 0; w < lms_write_count; w++) begin
          if (lms_write_tap[w] != k || lms_write_entry[w] != n) continue;
          if (low != -2 && high == lms_write_count && lms_write_value[w] !== data) high = w;
          if (lms_write_value[w] === data) begin
            if (low == -2) low = w;
            high = lms_write_count;
          end
        end
        check(low != -2, $sformatf("rst_core_n: gain %0d entry %0d holds %h, not a value of its own", k, n, data));
        if (low == -2) continue;
        if (low == -1) at_initial++;
        else if (high == lms_write_count) at_final++;
        else in_between++;
        if (low > cut_low) cut_low = low;
        if (high < cut_high) cut_high = high;
      end
    end
    $display("rst_core_n: gain entries at the start %0d, part way %0d, at the end of the pass %0d",
             at_initial, in_between, at_final);
    check(cut_low < cut_high,
          $sformatf("rst_core_n: gain entries disagree on the writes that landed (%0d and %0d)", cut_low, cut_high));
    check(in_between + at_final > 0 && at_initial + in_between > 0, "rst_core_n: the reset did not fall inside the pass");

    // the dac follows each gain write of the pass through the bypass. The pass lands three writes every
    // four cycles, so the count landed by a given read is known to within a few from the cut at the reset
    depended = 0;
    mismatched = 0;
    for (longint c = record_first; c < reset_cycle - 2; c++) begin
      estimate = cut_low + 1 - int'((reset_cycle - (c - X_TO_DAC + GAIN_READ_CYCLE)) * 3 / 4);
      if (estimate < 0) estimate = 0;
      matched = 0;
      for (int cut = estimate - 6; cut <= estimate + 6 && !matched; cut++) begin
        if (cut < 0 || cut > lms_write_count) continue;
        matched = recorded_dac[c - record_first] === predict_dac(c - epoch, -1, 0, 32'h0, cut);
      end
      if (estimate > 0 && predict_dac(c - epoch, -1, 0, 32'h0, estimate) !== predict_dac(c - epoch, -1, 0, 32'h0, 0)) begin
        depended++;
      end
      if (!matched) begin
        mismatched++;
        if (mismatched <= 6) fail($sformatf("lms pass: dac %h at line %0d fits no gain state near write %0d",
                                            recorded_dac[c - record_first], c - epoch, estimate));
      end
    end
    checks++;
    $display("lms pass: %0d dac samples depended on gain writes of the pass", depended);
    check(depended > 0, "lms pass: no dac sample depended on the pass");

    // mapper waits for an epoch
    load_phase_table(0, 0);
    start_workload(BYPASS_STREAM, epoch);
    wait_for_cycle(epoch + CODE_CYCLES + 40);
    check(expect_until > core_cycle, "rst_core_n: dac stream left the vectors");

    // core reset in offset binary
    write_word(CONTROL, 32'h4);
    expect_word(CONTROL, 32'h4, "offset binary ahead of its epoch");
    wait_epoch(next, line);
    wait_for_cycle(next + 150);
    check(offset_binary_samples == 150 - MARK_LINE,
          $sformatf("rst_core_n: %0d samples compared in offset binary before the reset", offset_binary_samples));
    expect_format(1, "ahead of rst_core_n");
    stop_expecting();
    stop_chips();
    #(0.41 * period_ns);
    rst_core_n = 0;
    chip_sampled_valid = 0;
    zero_from = core_cycle;
    zero_until = NEVER;
    #(10.0 * period_ns + 0.17);
    rst_core_n = 1;
    repeat (2) @(posedge clk_core);
    expect_word(CONTROL, 32'h0, "rst_core_n with offset binary");
    expect_format(0, "rst_core_n");

    // zero until the bit is written again and its epoch passes
    load_phase_table(0, 0);
    write_word(CONTROL, 32'h4);
    samples = offset_binary_samples;
    start_workload(BYPASS_STREAM, epoch);
    expect_format(1, "first epoch after rst_core_n");
    wait_for_cycle(epoch + CODE_CYCLES + 40);
    write_word(CONTROL, 32'h0);
    wait_for_cycle(epoch + 2 * CODE_CYCLES + 100);
    check(offset_binary_samples - samples == 2 * CODE_CYCLES,
          $sformatf("rst_core_n: %0d samples compared in offset binary after the reset",
                    offset_binary_samples - samples));

    // short pulse in traffic, capture of the first epoch after it
    wait_for_cycle(epoch + 2 * CODE_CYCLES + 150);
    short_core_pulse(epoch);
    wait_status(CAPTURE_DONE, 1600, data);
    check(core_cycle < epoch + CAPTURE_LENGTH + CODE_CYCLES,
          $sformatf("rst_core_n: capture done at E+%0d, not started by the epoch after the pulse", core_cycle - epoch));
    read_capture(0, 0, FLUSH_SAMPLES, 1);
    for (int j = 0; j < FLUSH_SAMPLES; j++) begin
      check(cap_tx_read[j] === x_vectors[j + 2],
            $sformatf("rst_core_n: cap_tx[%0d] = %h, model %h", j, cap_tx_read[j], x_vectors[j + 2]));
    end
  endtask

  // x samples taken before the epoch reaches the window show what the halfband held, until the mapper's zeros
  // flush it. rst_chip_n is pulsed just before, so that the chip side writes in its first cycle and the epoch
  // follows the core release by 24 cycles.
  task automatic short_core_pulse(output longint epoch);
    int line;
    @(posedge clk_chip);
    #(chip_period_ns - 0.1 * period_ns);
    stop_expecting();
    rst_chip_n = 0;
    chip_sampled_valid = 0;
    stop_chips();
    chip_play_after_release = 1;
    #(0.6 * period_ns);
    rst_chip_n = 1;
    #(7.7 * period_ns);
    rst_core_n = 0;
    zero_from = core_cycle + 1;
    zero_until = NEVER;
    #(CORE_PULSE_CYCLES * period_ns);
    rst_core_n = 1;

    // the reader has seen the writer cleared well before the epoch word is sampled
    core_settle_edges = 8;
    repeat (2) @(posedge clk_core);
    write_word(CAPTURE, 32'h1);
    wait_epoch(epoch, line);
    core_settle_edges = 40;
    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_core_n", line));
    zero_until = epoch;
  endtask

  task automatic run_lms_case(input string name, input int index);
    logic [31:0] g_obs;
    int shift;
    longint pass_start;
    longint pass_cycles;
    logic [31:0] status;
    logic [31:0] data;
    int probe;
    load_lms_case(name);
    g_obs = lms_params[2 * index];
    shift = int'(lms_params[2 * index + 1][4:0]);

    // model against the vectors
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) model_gain[k][n] = lms_gain_in[k][n];
    end
    lms_model(g_obs, shift);
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        lms_touched[k][n] = 0;
        if (model_gain[k][n] !== lms_gain_out[k][n]) begin
          fail($sformatf("vectors: lms_%s gain %0d entry %0d is %h, the equations give %h", name, k, n,
                         lms_gain_out[k][n], model_gain[k][n]));
        end
      end
    end
    for (int w = 0; w < lms_write_count; w++) lms_touched[lms_write_tap[w]][lms_write_entry[w]] = 1;

    // load over axi
    write_word(G_OBS, g_obs);
    write_word(LMS, 32'(shift));
    for (int j = 0; j < CAPTURE_LENGTH; j++) begin
      if (!capture_known[0][j] || tx_shadow[j] !== model_tx[j]) begin
        write_word(16'(CAP_TX + 4 * j), model_tx[j]);
        tx_shadow[j] = model_tx[j];
        capture_known[0][j] = 1;
      end
      if (!capture_known[1][j] || obs_shadow[j] !== model_obs[j]) begin
        write_word(16'(CAP_OBS + 4 * j), model_obs[j]);
        obs_shadow[j] = model_obs[j];
        capture_known[1][j] = 1;
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        if (lms_touched[k][n] || n % 16 == 5) write_gain(k, n, lms_gain_in[k][n]);
      end
    end
    probe = 0;
    while (!lms_touched[0][probe]) probe++;
    if (index == 0) begin
      expect_write_error(16'(GAIN + 4 * probe), 32'hDEAD_BEEF, 4'b0011, "partial gain write");
      expect_write_error(16'(GAIN + 2048 + 4 * probe), 32'hDEAD_BEEF, 4'b1110, "partial gain write");
      expect_write_error(16'(CAP_TX + 4 * 9), 32'hDEAD_BEEF, 4'b0100, "partial capture write");
      expect_word(16'(GAIN + 4 * probe), gain_shadow[0][probe], "partial gain write");
      expect_word(16'(GAIN + 2048 + 4 * probe), gain_shadow[1][probe], "partial gain write");
      expect_word(16'(CAP_TX + 4 * 9), tx_shadow[9], "partial capture write");
    end

    // pass with memories locked
    write_word(LMS, 32'h100 | 32'(shift));
    pass_start = core_cycle;
    expect_status(32'h1 << LMS_BUSY, 32'h1 << LMS_BUSY, "lms");
    expect_read_error(16'(GAIN + 4 * probe), "gain read during a pass");
    expect_write_error(16'(GAIN + 4 * probe), 32'h1234_5678, 4'hF, "gain write during a pass");
    expect_read_error(16'(CAP_OBS + 4 * 3), "capture read during a pass");
    expect_write_error(16'(CAP_TX + 4 * 3), 32'h1234_5678, 4'hF, "capture write during a pass");
    expect_write_error(CAPTURE, 32'h1, 4'hF, "capture armed during a pass");
    expect_write_error(LMS, 32'h100 | 32'(shift), 4'hF, "pass started during a pass");
    expect_word(LMS, 32'(shift), "lms");
    write_word(LMS, shift == 0 ? 32'd14 : 32'd0);
    write_word(G_OBS, ~g_obs);
    wait_status(LMS_DONE, 9000, status);
    pass_cycles = core_cycle - pass_start;
    check(!status[LMS_BUSY], "lms: LMS_BUSY still set with LMS_DONE");
    $display("lms: pass %s done within %0d cycles", name, pass_cycles);
    write_word(STATUS, 32'h1 << LMS_DONE);
    expect_status(32'h1 << LMS_DONE, 32'h0, "lms done cleared");

    // tables after the pass
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        if (!gain_known[k][n]) continue;
        read_word(16'(GAIN + 2048 * k + 4 * n), data);
        if (lms_touched[k][n]) begin
          check(data === lms_gain_out[k][n], $sformatf("lms %s: gain %0d entry %0d = %h, model %h", name, k, n, data,
                                                       lms_gain_out[k][n]));
        end else begin
          check(data === gain_shadow[k][n], $sformatf("lms %s: untouched gain %0d entry %0d = %h, written %h", name, k,
                                                      n, data, gain_shadow[k][n]));
        end
        gain_shadow[k][n] = lms_gain_out[k][n];
      end
    end
  endtask

  task automatic test_lms();
    bring_up();
    load_file("lms_params.hex", 4);
    for (int n = 0; n < 4; n++) lms_params[n] = file_words[n][31:0];
    run_lms_case("a", 0);
    run_lms_case("b", 1);
    check(epoch_count == 0, "lms: stimulus carried an epoch");
  endtask

  // gain write collisions
  task automatic collision_checker(input longint origin, input longint first, output int differing);
    logic [27:0] old_word;
    logic [27:0] new_word;
    logic [27:0] word;
    int reported;
    differing = 0;
    reported = 0;
    wait_for_cycle(first);
    while (collision_running || collision_pending) begin
      @(negedge clk_core);
      if (collision_pending && core_cycle >= collision_commit) begin
        model_gain[collision_tap][collision_entry] = collision_value;
        collision_pending = 0;
      end
      word = {dac_q, dac_i};
      old_word = predict_dac(core_cycle - origin, -1, 0, 32'h0);
      if (collision_pending) begin
        new_word = predict_dac(core_cycle - origin, collision_tap, collision_entry, collision_value);
        if (new_word != old_word) differing++;
      end else begin
        new_word = old_word;
      end
      if (word !== old_word && word !== new_word) begin
        failures++;
        reported++;
        if (reported <= 8) begin
          $display("BENCH FAIL gain collision: line %0d dac %h, old table %h, new table %h (cycle %0d)",
                   core_cycle - origin, word, old_word, new_word, core_cycle);
        end
      end
    end
    checks++;
  endtask

  // each write is timed a little earlier against a predicted read of the entry, so that one of them
  // reaches the sram at the edge of that read whatever the slave's latency
  task automatic collision_writer(input longint origin, input int entry);
    logic [31:0] original;
    logic [31:0] changed;
    longint read_cycle;
    longint handshake;
    longint line;
    for (int attempt = 0; attempt < 42; attempt++) begin
      collision_tap = attempt % TAPS;
      collision_entry = entry;
      original = workload_gain[collision_tap][entry];
      changed = pack(saturate(signed16(original[15:0]) - 2100, 16), saturate(signed16(original[31:16]) + 1700, 16));
      collision_value = (attempt / TAPS) % 2 == 0 ? changed : original;

      // tap k reads G_k[i(n-k)] for x(n) at the sram edge of cycle n+3
      line = core_cycle - origin + 40;
      while (power_index(x_vectors[line - collision_tap]) != entry) line++;
      read_cycle = origin + line + GAIN_READ_CYCLE;
      handshake = read_cycle - 2 - attempt / 2;
      if (handshake % 2 != 0) handshake++;
      wait_for_cycle(handshake - 2);
      #(DRIVE_NS);
      collision_commit = NEVER;
      collision_pending = 1;
      write_word(16'(GAIN + 2048 * collision_tap + 4 * entry), collision_value);
      collision_commit = core_cycle + 8;
      while (collision_pending) @(posedge clk_core);
    end
    collision_running = 0;
  endtask

  // settings written here take effect only at an epoch, and none comes before they are restored
  task automatic check_register_strobes();
    logic [15:0] last_gain;
    logic [15:0] last_tx;
    logic [15:0] last_obs;
    logic [15:0] last_table;
    logic [1:0] response;

    // byte lanes of each setting
    write_strobed(RATIO, 32'h89AB_CDEF, 4'b0001);
    expect_word(RATIO, 32'hC000_00EF, "ratio strobes");
    write_strobed(RATIO, 32'h89AB_CDEF, 4'b0110);
    expect_word(RATIO, 32'hC0AB_CDEF, "ratio strobes");
    write_strobed(RATIO, 32'h0000_0000, 4'b0000);
    expect_word(RATIO, 32'hC0AB_CDEF, "ratio strobes");
    write_strobed(RATIO, 32'h89AB_CDEF, 4'b1000);
    expect_word(RATIO, 32'h89AB_CDEF, "ratio strobes");
    write_word(RATIO, 32'hC000_0000);
    expect_word(RATIO, 32'hC000_0000, "ratio strobes");
    write_strobed(START_PHASE, 32'hFFFF_FFFF, 4'b1010);
    expect_word(START_PHASE, 32'hFF00_FF00, "start phase strobes");
    write_strobed(START_PHASE, 32'h1234_5678, 4'b0101);
    expect_word(START_PHASE, 32'hFF34_FF78, "start phase strobes");
    write_word(START_PHASE, 32'h0);
    expect_word(START_PHASE, 32'h0, "start phase strobes");
    write_strobed(CONTROL, 32'hFFFF_FFFE, 4'b1110);
    expect_word(CONTROL, 32'h1, "control strobes");
    write_word(CONTROL, 32'hFFFF_FFFF);
    expect_word(CONTROL, 32'h7, "control width");
    write_strobed(CONTROL, 32'h0000_0000, 4'b1110);
    expect_word(CONTROL, 32'h7, "control strobes");
    write_strobed(CONTROL, 32'hFFFF_FFFA, 4'b0001);
    expect_word(CONTROL, 32'h2, "control strobes");
    write_strobed(CONTROL, 32'h0000_0004, 4'b0001);
    expect_word(CONTROL, 32'h4, "control strobes");
    write_strobed(CONTROL, 32'h0000_0005, 4'b0001);
    expect_word(CONTROL, 32'h5, "control strobes");
    write_word(CONTROL, 32'h1);
    expect_word(CONTROL, 32'h1, "control strobes");
    write_strobed(LOOP_DELAY, 32'hFFFF_FFFF, 4'b1110);
    expect_word(LOOP_DELAY, 32'h4, "loop delay strobes");
    write_strobed(CAPTURE_DELAY, 32'h0000_1234, 4'b0001);
    expect_word(CAPTURE_DELAY, 32'h0000_0034, "capture delay strobes");

    // start bits whose byte is not strobed
    write_strobed(CAPTURE, 32'hFFFF_FFFF, 4'b1110);
    write_strobed(LMS, 32'h0000_0115, 4'b0001);
    expect_status(32'h3 << CAPTURE_BUSY, 32'h0, "start bits without their strobe");
    expect_word(LMS, 32'h0000_0015, "lms strobes");
    write_word(LMS, 32'h0000_000E);

    // address bits 1:0
    write_word(16'(CAPTURE_DELAY + 3), 32'h0000_0606);
    expect_word(16'(CAPTURE_DELAY + 1), 32'h0000_0606, "address bits 1:0");
    expect_word(16'(ID + 2), 32'h5452_4942, "address bits 1:0");

    // last entry of each table and memory
    last_table = 16'(PHASE_TABLE + 512 + 4 * 127);
    expect_word(last_table, {29'h0, phase_entries[255]}, "last phase table entry");
    write_strobed(last_table, {29'h0, ~phase_entries[255]}, 4'b1110);
    expect_word(last_table, {29'h0, phase_entries[255]}, "phase table write without byte 0");
    last_gain = 16'(GAIN + 2048 * (TAPS - 1) + 4 * (ENTRIES - 1));
    write_word(last_gain, 32'h5A5A_A5A5);
    expect_word(last_gain, 32'h5A5A_A5A5, "last gain entry");
    axi_write_ext(last_gain, 32'h0, 4'b0111, 0, 0, 0, response);
    check(response === SLVERR, $sformatf("last gain entry: write with three strobes answered %b", response));
    expect_word(last_gain, 32'h5A5A_A5A5, "last gain entry after a partial write");
    write_word(last_gain, workload_gain[TAPS - 1][ENTRIES - 1]);
    last_tx = 16'(CAP_TX + 4 * (CAPTURE_LENGTH - 1));
    last_obs = 16'(CAP_OBS + 4 * (CAPTURE_LENGTH - 1));
    write_word(last_tx, 32'h1357_9BDF);
    write_word(16'(last_obs + 2), 32'h2468_ACE0);
    expect_word(last_tx, 32'h1357_9BDF, "last cap_tx sample");
    expect_word(16'(last_obs + 1), 32'h2468_ACE0, "last cap_obs sample");
    check(epoch_count == 0, "register strobes: an epoch came before the settings were restored");
  endtask

  task automatic test_axi();
    longint epoch;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    int hits [ENTRIES];
    int hot;
    int differing;
    bring_up();
    setup_tables(1, 1, 32'h1);
    write_word(LOOP_DELAY, 4);
    check_register_strobes();

    // predictor against the vectors
    for (int n = 40; n < LINES; n++) begin
      if (predict_dac(n, -1, 0, 32'h0) !== dac_vectors[WORKLOAD_STREAM][n]) begin
        fail($sformatf("vectors: workload_dac line %0d differs from the predistorter equation", n));
        break;
      end
    end

    // bank swap
    start_workload(SWAP_STREAM, epoch);
    wait_for_cycle(epoch + 100);
    write_word(CONTROL, 32'h3);

    // register behaviour
    expect_word(ID, 32'h5452_4942, "id");
    write_word(ID, 32'h0);
    expect_word(ID, 32'h5452_4942, "read-only id");
    write_word(FILL, 32'hFFFF_FFFF);
    read_word(FILL, data);
    check(data[3:0] <= 8 && data[11:8] >= 1 && data[11:8] <= 8 && (data & 32'hFFFF_F0F0) == 0,
          $sformatf("fill: %h", data));
    write_word(CAPTURE_DELAY, 32'hFFFF_FFFF);
    expect_word(CAPTURE_DELAY, 32'h0000_FFFF, "register width");
    write_word(LOOP_DELAY, 32'hFFFF_FFFF);
    expect_word(LOOP_DELAY, 32'h0000_00FF, "register width");
    write_word(LMS, 32'hFFFF_FEFF);
    expect_word(LMS, 32'h0000_001F, "register width");
    write_word(LMS, 32'h0000_000E);
    expect_word(CAPTURE, 32'h0, "capture reads 0");

    // partial strobes on registers
    write_word(G_OBS, 32'h1122_3344);
    axi_write_ext(G_OBS, 32'hAABB_CCDD, 4'b0101, 0, 0, 0, response);
    check(response === OKAY, "partial strobe register write refused");
    expect_word(G_OBS, 32'h11BB_33DD, "partial strobes");
    axi_write_ext(CAPTURE_DELAY, 32'h0000_AB00, 4'b0010, 0, 0, 0, response);
    check(response === OKAY, "partial strobe register write refused");
    expect_word(CAPTURE_DELAY, 32'h0000_ABFF, "partial strobes");

    // channel order and back-pressure
    axi_write_ext(CAPTURE_DELAY, 32'h0000_0101, 4'hF, 0, 3, 0, response);
    check(response === OKAY, "address before data refused");
    expect_word(CAPTURE_DELAY, 32'h0000_0101, "address before data");
    axi_write_ext(CAPTURE_DELAY, 32'h0000_0202, 4'hF, 4, 0, 0, response);
    check(response === OKAY, "data before address refused");
    expect_word(CAPTURE_DELAY, 32'h0000_0202, "data before address");
    axi_write_ext(CAPTURE_DELAY, 32'h0000_0303, 4'hF, 0, 0, 6, response);
    check(response === OKAY, "write with response back-pressure refused");
    axi_read_ext(CAPTURE_DELAY, 9, data, response);
    check(response === OKAY && data === 32'h0000_0303, $sformatf("read with back-pressure gave %h, %b", data, response));
    axi_write_ext(CAPTURE_DELAY, 32'h0000_0404, 4'hF, 2, 5, 3, response);
    check(response === OKAY, "write with late channels refused");
    expect_word(CAPTURE_DELAY, 32'h0000_0404, "late channels");

    // same-cycle write and read
    fork
      axi_write_ext(LOOP_DELAY, 32'h0000_005A, 4'hF, 0, 0, 0, response);
      axi_read_ext(LOOP_DELAY, 0, read_data, read_response);
    join
    check(response === OKAY && read_response === OKAY && read_data === 32'h0000_005A,
          $sformatf("same-cycle write and read: read %h (%b), write %b", read_data, read_response, response));
    fork
      axi_write_ext(CAPTURE_DELAY, 32'h0000_0505, 4'hF, 0, 0, 0, response);
      axi_read_ext(CAPTURE_DELAY, 2, read_data, read_response);
    join
    check(read_data === 32'h0000_0505, $sformatf("same-cycle write and read: read %h", read_data));

    // unmapped addresses
    expect_read_error(16'h0030, "unmapped");
    expect_read_error(16'h0100, "unmapped");
    expect_read_error(16'h0800, "unmapped");
    expect_read_error(16'h2800, "unmapped");
    expect_read_error(16'h3FFC, "unmapped");
    expect_read_error(16'h6000, "unmapped");
    expect_read_error(16'hFFFC, "unmapped");
    expect_write_error(16'h002C, 32'hFFFF_FFFF, 4'hF, "unmapped");
    expect_write_error(16'h2800, 32'hFFFF_FFFF, 4'hF, "unmapped");
    expect_write_error(16'h7000, 32'hFFFF_FFFF, 4'hF, "unmapped");
    expect_word(CAPTURE_DELAY, 32'h0000_0505, "after unmapped writes");
    expect_word(CONTROL, 32'h3, "after unmapped writes");

    // status write one to clear
    write_word(STATUS, 32'hFFFF_FFFF);
    expect_status(STICKY_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "status after W1C");

    // arming while busy
    write_word(CAPTURE_DELAY, 32'h0);
    wait_for_cycle(last_epoch() + 12);
    write_word(CAPTURE, 32'h1);
    expect_write_error(CAPTURE, 32'h1, 4'hF, "capture armed twice");
    expect_write_error(LMS, 32'h10E, 4'hF, "pass started during a capture");
    expect_read_error(16'(CAP_TX + 4 * 5), "capture read while armed");
    expect_write_error(16'(CAP_OBS + 4 * 5), 32'h0, 4'hF, "capture write while armed");
    wait_status(CAPTURE_DONE, 4000, data);
    write_strobed(STATUS, 32'hFFFF_FFFF, 4'b1101);
    expect_status(32'h1 << CAPTURE_DONE, 32'h1 << CAPTURE_DONE, "status clear without byte 1");
    write_word(STATUS, 32'h1 << CAPTURE_DONE);
    expect_status(32'h3 << CAPTURE_BUSY, 32'h0, "capture idle");

    wait_for_cycle(epoch + 3 * CODE_CYCLES + 100);
    check(expect_until > core_cycle, "swap: dac stream left the vectors");

    // gain writes during traffic
    write_word(CONTROL, 32'h1);
    chip_gap(WORKLOAD_STREAM, epoch);
    for (int n = 0; n < ENTRIES; n++) hits[n] = 0;
    for (int n = CODE_CYCLES; n < 8 * CODE_CYCLES; n++) hits[power_index(x_vectors[n])]++;
    hot = 1;
    for (int n = 1; n < ENTRIES; n++) if (hits[n] > hits[hot]) hot = n;
    expect_until = epoch + CODE_CYCLES;
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) model_gain[k][n] = workload_gain[k][n];
    end
    wait_for_cycle(epoch + CODE_CYCLES - 40);
    collision_running = 1;
    fork
      collision_checker(epoch, epoch + CODE_CYCLES, differing);
      begin
        wait_for_cycle(epoch + CODE_CYCLES + 5);
        collision_writer(epoch, hot);
      end
    join
    $display("gain collision: entry %0d, %0d samples depended on the writes, up to line %0d", hot, differing,
             core_cycle - epoch);
    check(differing > 0, "gain collision: no sample depended on the written entry");
    check(core_cycle < epoch + LINES, "gain collision: writes ran past the vectors");
    expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "axi end");
  endtask

  task automatic test_obs_drift();
    longint epoch;
    longint start;
    int first_offset;
    int offset;
    logic [31:0] data;
    bring_up();
    setup_tables(0, 0, 32'h0);
    write_word(LOOP_DELAY, 2);
    start_workload(BYPASS_STREAM, epoch);
    first_offset = -1;
    for (int n = 0; n < 5; n++) begin
      run_capture(0, 0, 0, start);
      read_capture(1, 0, CAPTURE_LENGTH, 31);
      check_obs_block(0, CAPTURE_LENGTH, 31, start + 2, first_offset, offset, "obs drift");
      if (first_offset < 0) first_offset = offset;
      read_word(FILL, data);
      check(data[11:8] >= 1 && data[11:8] <= 8, $sformatf("obs drift: FILL %h", data));
      expect_status((32'h1 << OBS_UNDERFLOW) | (32'h1 << OBS_OVERFLOW) | (32'h1 << OBS_RUNNING), 32'h1 << OBS_RUNNING,
                    "obs drift");
      idle_cfg(40 + 90 * n);
    end

    // clk_obs 1 % fast, then slow
    obs_rate = 1.01;
    wait_for_cycle(core_cycle + 700);
    obs_rate = 1.0;
    expect_status((32'h1 << OBS_UNDERFLOW) | (32'h1 << OBS_OVERFLOW), 32'h1 << OBS_OVERFLOW, "fast clk_obs");
    write_word(STATUS, STICKY_BITS);
    obs_rate = 0.99;
    wait_for_cycle(core_cycle + 700);
    obs_rate = 1.0;
    expect_status((32'h1 << OBS_UNDERFLOW) | (32'h1 << OBS_OVERFLOW), 32'h1 << OBS_UNDERFLOW, "slow clk_obs");
    wait_for_cycle(core_cycle + 200);
    write_word(STATUS, STICKY_BITS);

    // constant latency again
    run_capture(0, 0, 0, start);
    read_capture(1, 0, CAPTURE_LENGTH, 31);
    check_obs_block(0, CAPTURE_LENGTH, 31, start + 2, -1, first_offset, "obs recovery");
    run_capture(0, 0, 0, start);
    read_capture(1, 0, CAPTURE_LENGTH, 31);
    check_obs_block(0, CAPTURE_LENGTH, 31, start + 2, first_offset, offset, "obs recovery");
    expect_status(FAULT_BITS | (32'h1 << OBS_RUNNING), 32'h1 << OBS_RUNNING, "obs recovery");
  endtask

  // closed loop
  task automatic read_pairs(input int count, input int extra);
    read_capture(0, 0, count, 1);
    read_capture(1, 0, count + extra, 1);
  endtask

  function automatic real error_power(input int count, input logic [31:0] g_obs);
    longint gi;
    longint gq;
    longint zi;
    longint zq;
    longint ei;
    longint eq;
    real total;
    gi = signed16(g_obs[15:0]);
    gq = signed16(g_obs[31:16]);
    total = 0.0;
    for (int j = 0; j < count; j++) begin
      zi = signed16(cap_obs_read[j][15:0]);
      zq = signed16(cap_obs_read[j][31:16]);
      ei = signed16(cap_tx_read[j][15:0]) - ((gi * zi - gq * zq + 8192) >>> 14);
      eq = signed16(cap_tx_read[j][31:16]) - ((gi * zq + gq * zi + 8192) >>> 14);
      total += real'(ei * ei + eq * eq);
    end
    return total / real'(count);
  endfunction

  task automatic test_adapt();
    longint epoch;
    longint start;
    int delay;
    real best;
    real sum_i;
    real sum_q;
    real magnitude;
    real cross_i;
    real cross_q;
    real norm;
    real first_power;
    real power;
    real xi;
    real xq;
    real zi;
    real zq;
    logic [31:0] g_obs;
    logic [31:0] status;
    amplifier_enabled = 1;
    bring_up();
    load_phase_table(0, 0);
    for (int n = 0; n < ENTRIES; n++) begin
      if (!gain_used[n]) continue;
      write_gain(0, n, 32'h0000_4000);
      write_gain(1, n, 32'h0);
      write_gain(2, n, 32'h0);
    end
    start_workload(BYPASS_STREAM, epoch);

    // loop delay by cross-correlation
    run_capture(0, 0, 0, start);
    read_pairs(ADAPT_PAIRS, ADAPT_MAX_DELAY);
    delay = 0;
    best = -1.0;
    for (int d = 0; d <= ADAPT_MAX_DELAY; d++) begin
      sum_i = 0.0;
      sum_q = 0.0;
      for (int j = 0; j < ADAPT_PAIRS; j++) begin
        xi = real'(signed16(cap_tx_read[j][15:0]));
        xq = real'(signed16(cap_tx_read[j][31:16]));
        zi = real'(signed16(cap_obs_read[j + d][15:0]));
        zq = real'(signed16(cap_obs_read[j + d][31:16]));
        sum_i += xi * zi + xq * zq;
        sum_q += xq * zi - xi * zq;
      end
      magnitude = sum_i * sum_i + sum_q * sum_q;
      if (magnitude > best) begin
        best = magnitude;
        delay = d;
      end
    end

    // observation gain by least squares
    cross_i = 0.0;
    cross_q = 0.0;
    norm = 0.0;
    for (int j = 0; j < ADAPT_PAIRS; j++) begin
      xi = real'(signed16(cap_tx_read[j][15:0]));
      xq = real'(signed16(cap_tx_read[j][31:16]));
      zi = real'(signed16(cap_obs_read[j + delay][15:0]));
      zq = real'(signed16(cap_obs_read[j + delay][31:16]));
      cross_i += xi * zi + xq * zq;
      cross_q += xq * zi - xi * zq;
      norm += zi * zi + zq * zq;
    end
    check(norm > 0.0, "adapt: no observation signal");
    if (norm <= 0.0) return;
    g_obs = pack(longint'($floor(cross_i / norm * 16384.0 + 0.5)), longint'($floor(cross_q / norm * 16384.0 + 0.5)));
    $display("adapt: loop delay %0d cycles, G_OBS %h", delay, g_obs);
    check(delay >= 12 && delay < ADAPT_MAX_DELAY, $sformatf("adapt: loop delay %0d out of range", delay));
    write_word(LOOP_DELAY, 32'(delay));
    write_word(G_OBS, g_obs);
    write_word(LMS, ADAPT_SHIFT);
    write_word(CONTROL, 32'h1);

    // capture and pass iterations
    first_power = 0.0;
    for (int pass = 0; pass <= ADAPT_PASSES; pass++) begin
      run_capture(0, 0, 0, start);
      read_pairs(ADAPT_PAIRS, 0);
      power = error_power(ADAPT_PAIRS, g_obs);
      $display("adapt: pass %0d error power %0.1f", pass, power);
      if (pass == 0) first_power = power;
      if (pass == ADAPT_PASSES) break;
      if (pass == 0) stop_expecting();
      write_word(LMS, 32'h100 | ADAPT_SHIFT);
      wait_status(LMS_DONE, 9000, status);
      write_word(STATUS, 32'h1 << LMS_DONE);
    end
    check(power * 4.0 < first_power,
          $sformatf("adapt: error power %0.1f after %0d passes, %0.1f before", power, ADAPT_PASSES, first_power));
  endtask

  initial begin
    clk_core = 0;
    clk_cfg = 0;
    clk_chip = 0;
    clk_obs = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_chip_n = 0;
    rst_obs_n = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    chip_data_a = 0;
    chip_pilot_a = 0;
    chip_data_b = 0;
    chip_pilot_b = 0;
    chip_epoch = 0;
    obs_i = '0;
    obs_q = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    failures = 0;
    fail_reports = 0;
    checks = 0;
    core_cycle = -1;
    cfg_rise_time = 0.0;
    core_edges_in_reset = 0;
    core_edges_out_of_reset = 0;
    dac_judged = 0;
    axi_monitor_on = 0;
    chip_pins_word = '0;
    chip_pins_line = -1;
    chip_sampled_word = '0;
    chip_sampled_line = -1;
    chip_sampled_valid = 0;
    chip_edges_since_release = 0;
    core_settle_edges = 40;
    chip_skip = 0;
    chip_playing = 0;
    chip_line = 0;
    chip_restart = 0;
    chip_start_pending = 0;
    chip_filler_left = 0;
    chip_play_after_release = 0;
    filler_line = 1;
    epoch_count = 0;
    early_epochs = 0;
    late_epochs = 0;
    amplifier_enabled = 0;
    obs_next_index = 0;
    obs_pins_index = 0;
    obs_edges_since_release = 0;
    for (int n = 0; n < 4; n++) obs_index_at_edge[n] = 0;
    expect_stream = -1;
    expect_origin = 0;
    expect_until = 0;
    zero_from = NEVER;
    zero_until = NEVER;
    dac_checked = 0;
    dac_matched = 0;
    dac_reports = 0;
    mute_breaks = 0;
    mute_break_first = 0;
    mute_break_last = 0;
    latency_count = 0;
    latency_first = 0;
    offset_binary_written = 0;
    format_before = 0;
    format_after = 0;
    format_switch = NEVER;
    offset_binary_samples = 0;
    mid_scale_mutes = 0;
    axi_accept_time = 0.0;
    late_settings = 0;
    recording = 0;
    record_first = 0;
    collision_pending = 0;
    collision_running = 0;
    collision_tap = 0;
    collision_entry = 0;
    collision_value = '0;
    collision_commit = NEVER;
    for (int k = 0; k < TAPS; k++) begin
      for (int n = 0; n < ENTRIES; n++) begin
        gain_known[k][n] = 0;
        gain_shadow[k][n] = '0;
        model_gain[k][n] = '0;
      end
    end
    for (int j = 0; j < CAPTURE_LENGTH; j++) begin
      capture_known[0][j] = 0;
      capture_known[1][j] = 0;
      cap_tx_read[j] = '0;
      cap_obs_read[j] = '0;
    end

    configure();
    load_common_vectors();
    fork
      run_core_clock();
      run_chip_clock();
      run_obs_clock();
      run_axi_monitor();
      run_watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "start_phase": test_start_phase();
      "phase_a", "phase_b": test_phase();
      "reset_chip": test_reset_chip();
      "reset_cfg": test_reset_cfg();
      "reset_obs": test_reset_obs();
      "reset_core": test_reset_core();
      "lms": test_lms();
      "axi": test_axi();
      "obs_drift": test_obs_drift();
      "adapt": test_adapt();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d checks, %0d dac samples compared, %0d epochs (%0d early, %0d late), %0d cycles", test_name, checks,
             dac_checked, epoch_count, early_epochs, late_epochs, core_cycle);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
