diff --git a/tb/tributary_tb.sv b/tb/tributary_tb.sv
index 7e92ee5..d2c9fc5 100644
--- a/tb/tributary_tb.sv
+++ b/tb/tributary_tb.sv
@@ -20,6 +20,8 @@ module tributary_tb;
   localparam int ADAPT_PASSES = 4;
   localparam int CORE_PULSE_CYCLES = 3;
   localparam int FLUSH_SAMPLES = 16;
+  // first marked sample at the port, at 3:4 with a start phase under 0x40000000
+  localparam int MARK_LINE = 28;
   localparam real CORE_START_NS = 5.0;
   localparam real DRIVE_NS = 2.0;
   localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;
@@ -54,9 +56,13 @@ module tributary_tb;
   localparam int LMS_BUSY = 11;
   localparam int CAPTURE_DONE = 12;
   localparam int LMS_DONE = 13;
+  localparam int FORMAT = 14;
   localparam logic [31:0] STICKY_BITS = 32'h0000_303F;
   localparam logic [31:0] FAULT_BITS = 32'h0000_003F;
 
+  // bit 13 of each rail, which is also the offset binary mid-scale word
+  localparam logic [27:0] MID_SCALE = 28'h800_2000;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] NO_RESPONSE = 2'b11;
@@ -238,6 +244,14 @@ module tributary_tb;
   int latency_count;
   int latency_first;
 
+  // dac word format
+  bit offset_binary_written;
+  bit format_before;
+  bit format_after;
+  longint format_switch;
+  longint offset_binary_samples;
+  longint mid_scale_mutes;
+
   // axi master
   realtime axi_accept_time;
   bit late_settings;
@@ -636,6 +650,11 @@ module tributary_tb;
     epoch_line[epoch_count % EPOCH_SLOTS] = line;
     epoch_count++;
 
+    // the epoch load copies OFFSET_BINARY, and the port follows from the first marked sample
+    if (core_cycle >= format_switch) format_before = format_after;
+    format_after = offset_binary_written;
+    format_switch = cycle + MARK_LINE;
+
     // the vectors hold only while every epoch lands on the 512-cycle grid in chip order
     if (expect_stream >= 0 && cycle > expect_origin && cycle < expect_until) begin
       since = cycle - expect_origin;
@@ -722,6 +741,13 @@ module tributary_tb;
     return epoch_count > 0 ? epoch_cycle[(epoch_count - 1) % EPOCH_SLOTS] : 0;
   endfunction
 
+  // the format model takes a CONTROL write at its response, so the write must end well before the epoch
+  // is seen at the chip edge and start well after the load cycle
+  task automatic wait_clear_of_epoch();
+    if (core_cycle > last_epoch() + CODE_CYCLES - 80) wait_for_epochs(epoch_count + 1);
+    wait_for_cycle(last_epoch() + 40);
+  endtask
+
   // observation stream
   function automatic void obs_rising_edge();
     obs_edges_since_release = rst_obs_n || scan_mode ? obs_edges_since_release + 1 : 0;
@@ -742,11 +768,32 @@ module tributary_tb;
     end
   endfunction
 
+  // dac format
+  function automatic logic [27:0] format_mask(input longint cycle);
+    return (cycle >= format_switch ? format_after : format_before) ? MID_SCALE : 28'h0;
+  endfunction
+
+  function automatic bit format_in_use(input longint cycle);
+    return format_mask(cycle) != 28'h0;
+  endfunction
+
+  always @(negedge rst_core_n) begin
+    if (!scan_mode) begin
+      offset_binary_written = 0;
+      format_before = 0;
+      format_after = 0;
+      format_switch = NEVER;
+    end
+  end
+
   // dac port, judged mid-cycle
   always @(negedge clk_core) begin
     logic [27:0] word;
+    logic [27:0] mask;
+    logic [27:0] expected;
     longint line;
     word = {dac_q, dac_i};
+    mask = format_mask(core_cycle);
     if (!rst_core_n && !scan_mode && core_edges_in_reset >= 2 && word !== 28'h0) begin
       fail($sformatf("dac: %h while rst_core_n is low", word));
     end
@@ -756,15 +803,17 @@ module tributary_tb;
     if (expect_stream >= 0 && core_cycle >= expect_origin && core_cycle < expect_until) begin
       line = core_cycle - expect_origin;
       if (line < LINES) begin
+        expected = dac_vectors[expect_stream][line] ^ mask;
         dac_checked++;
-        if (word === dac_vectors[expect_stream][line]) begin
+        if (mask != 0) offset_binary_samples++;
+        if (word === expected) begin
           dac_matched++;
         end else begin
           failures++;
           dac_reports++;
           if (dac_reports <= 12) begin
             $display("BENCH FAIL dac: stream %0d line %0d expected %h seen %h (cycle %0d)",
-                     expect_stream, line, dac_vectors[expect_stream][line], word, core_cycle);
+                     expect_stream, line, expected, word, core_cycle);
           end
         end
       end
@@ -772,11 +821,14 @@ module tributary_tb;
     if (recording && core_cycle >= record_first && core_cycle < record_first + 8192) begin
       recorded_dac[core_cycle - record_first] = word;
     end
-    if (core_cycle >= zero_from && core_cycle < zero_until && word !== 28'h0) begin
-      failures++;
-      dac_reports++;
-      if (dac_reports <= 12) begin
-        $display("BENCH FAIL dac: %h while the dac must be muted (cycle %0d)", word, core_cycle);
+    if (core_cycle >= zero_from && core_cycle < zero_until) begin
+      if (mask != 0) mid_scale_mutes++;
+      if (word !== mask) begin
+        failures++;
+        dac_reports++;
+        if (dac_reports <= 12) begin
+          $display("BENCH FAIL dac: %h while the dac must be muted at %h (cycle %0d)", word, mask, core_cycle);
+        end
       end
     end
   end
@@ -798,7 +850,7 @@ module tributary_tb;
     latency = -1;
     for (int n = 0; n < 400 && latency < 0; n++) begin
       @(negedge clk_core);
-      if ({dac_q, dac_i} != 28'h0) latency = int'(core_cycle - epoch);
+      if ({dac_q, dac_i} != format_mask(core_cycle)) latency = int'(core_cycle - epoch);
     end
     if (latency < 0) begin
       fail($sformatf("latency: dac still muted 400 cycles after the epoch at %0d", epoch));
@@ -896,6 +948,7 @@ module tributary_tb;
       if (response_fire) begin
         s_axi_bready = 0;
         response = sampled;
+        if (sampled === OKAY && address[15:2] == CONTROL[15:2] && strobe[0]) offset_binary_written = data[2];
         if (response_delay == 0 && cycle - accepted > 10) begin
           fail($sformatf("axi: write to %h answered %0d clk_cfg cycles after acceptance", address, cycle - accepted));
         end
@@ -1024,11 +1077,36 @@ module tributary_tb;
 
   task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
     logic [31:0] status;
+    longint first;
+    first = core_cycle;
     read_status(status);
+
+    // FORMAT is left out only for a read that spans a format switch
+    if (format_in_use(first) == format_in_use(core_cycle)) begin
+      mask[FORMAT] = 1'b1;
+      expected[FORMAT] = format_in_use(first);
+    end
     check((status & mask) === expected,
           $sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
   endtask
 
+  task automatic expect_format(input bit expected, input string what);
+    logic [31:0] status;
+    read_status(status);
+    check(status[FORMAT] === expected, $sformatf("%s: STATUS.FORMAT %b, expected %b", what, status[FORMAT], expected));
+  endtask
+
+  // one read ends well before the first marked sample of the epoch, the other starts after it
+  task automatic expect_format_switch(input longint epoch, input bit old_format, input bit new_format,
+                                     input string what);
+    check(core_cycle <= epoch + 2, $sformatf("stimulus: %s read starts at E+%0d", what, core_cycle - epoch));
+    wait_for_cycle(epoch + 2);
+    expect_format(old_format, {what, " before the mark"});
+    check(core_cycle < epoch + MARK_LINE - 4, $sformatf("stimulus: %s read ended at E+%0d", what, core_cycle - epoch));
+    wait_for_cycle(epoch + MARK_LINE + 4);
+    expect_format(new_format, {what, " after the mark"});
+  endtask
+
   task automatic wait_status(input int bit_index, input longint timeout_cycles, output logic [31:0] status);
     longint limit;
     limit = core_cycle + timeout_cycles;
@@ -1233,7 +1311,7 @@ module tributary_tb;
     dac_judged = 1;
     expect_word(ID, 32'h5452_4942, "id");
     read_status(status);
-    check((status & STICKY_BITS) == 0, $sformatf("status: %h after reset", status));
+    check((status & (STICKY_BITS | (32'h1 << FORMAT))) == 0, $sformatf("status: %h after reset", status));
   endtask
 
   task automatic start_workload(input int stream, output longint epoch);
@@ -1308,10 +1386,16 @@ module tributary_tb;
     write_word(LOOP_DELAY, 5);
     start_workload(WORKLOAD_STREAM, epoch);
 
+    // offset binary at the port one epoch ahead of the capture
+    wait_for_cycle(epoch + CODE_CYCLES + 100);
+    write_word(CONTROL, 32'h5);
+
     // capture with late delay writes
     wait_for_cycle(epoch + 2 * CODE_CYCLES + 20);
     late_settings = 1;
     run_capture(37, 1, epoch, start);
+    check(format_in_use(start) && format_in_use(start + CAPTURE_LENGTH), "stimulus: capture not in offset binary");
+    expect_format(1, "capture");
     read_capture(0, 0, CAPTURE_LENGTH, 1);
     bad = 0;
     for (int j = 0; j < CAPTURE_LENGTH; j++) begin
@@ -1334,11 +1418,40 @@ module tributary_tb;
 
   task automatic test_start_phase();
     longint epoch;
+    longint next;
+    int line;
     bring_up();
     setup_tables(0, 1, 32'h1);
     write_word(START_PHASE, OFF_GRID_PHASE);
     expect_word(START_PHASE, OFF_GRID_PHASE, "start phase");
     start_workload(START_PHASE_STREAM, epoch);
+
+    // offset binary on and off in traffic, written early in a code period and just after its load
+    wait_for_cycle(epoch + CODE_CYCLES + 100);
+    write_word(CONTROL, 32'h5);
+    expect_word(CONTROL, 32'h5, "offset binary ahead of its epoch");
+    expect_format(0, "offset binary ahead of its epoch");
+    wait_epoch(next, line);
+    check(next == epoch + 2 * CODE_CYCLES, $sformatf("stimulus: epoch at E+%0d", next - epoch));
+    wait_for_cycle(next + 2);
+    write_word(CONTROL, 32'h1);
+    expect_word(CONTROL, 32'h1, "two's complement ahead of its epoch");
+    wait_for_cycle(next + MARK_LINE + 4);
+    expect_format(1, "offset binary");
+    expect_format_switch(next + CODE_CYCLES, 1, 0, "two's complement");
+
+    // on again, written just before the load
+    wait_for_cycle(next + 2 * CODE_CYCLES - 40);
+    write_word(CONTROL, 32'h5);
+    check(core_cycle < next + 2 * CODE_CYCLES - 6, "stimulus: offset binary write ran into the epoch");
+    expect_format_switch(next + 2 * CODE_CYCLES, 0, 1, "offset binary again");
+    wait_for_cycle(next + 3 * CODE_CYCLES + 100);
+    write_word(CONTROL, 32'h1);
+    expect_format_switch(next + 4 * CODE_CYCLES, 1, 0, "two's complement again");
+    wait_for_cycle(next + 4 * CODE_CYCLES + 100);
+    check(offset_binary_samples == 3 * CODE_CYCLES,
+          $sformatf("offset binary: %0d samples compared, %0d expected", offset_binary_samples, 3 * CODE_CYCLES));
+
     wait_for_cycle(epoch + LINES + 1);
     check(dac_checked == LINES, $sformatf("dac: %0d of %0d samples compared", dac_checked, LINES));
     expect_status(FAULT_BITS | (32'h3 << SYNCED), 32'h3 << SYNCED, "start phase");
@@ -1349,6 +1462,7 @@ module tributary_tb;
     longint next;
     int line;
     int grid_epochs;
+    longint mutes;
     bring_up();
     setup_tables(0, 1, 32'h1);
     start_workload(WORKLOAD_STREAM, epoch);
@@ -1361,18 +1475,37 @@ module tributary_tb;
     else check(late_epochs > 0, "phase: no epoch came a cycle late");
     expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "phase");
 
+    // phase_a takes its faults in offset binary
+    if (test_name == "phase_a") begin
+      wait_clear_of_epoch();
+      write_word(CONTROL, 32'h5);
+      wait_epoch(next, line);
+    end
+
     // off-nominal ratio
     if (test_name == "phase_b") ratio_fault(32'hD000_0000, CHIP_UNDERFLOW, 150);
     else ratio_fault(32'h9000_0000, CHIP_OVERFLOW, 300);
+    mutes = mid_scale_mutes;
 
     chip_gap(WORKLOAD_STREAM, epoch);
     wait_for_cycle(epoch + 2 * CODE_CYCLES + 40);
     expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "phase end");
+    if (test_name == "phase_a") begin
+      check(mutes > 0 && mid_scale_mutes > mutes, "phase: a fault was not judged against the mid-scale mute");
+      check(offset_binary_samples > CODE_CYCLES, "phase: no stream compared in offset binary");
+      expect_word(CONTROL, 32'h5, "phase");
+    end
   endtask
 
   task automatic test_reset_chip();
     longint epoch;
+    longint next;
     longint asserted;
+    longint samples;
+    longint mutes;
+    longint mark;
+    longint second;
+    int mute_delay;
     int line;
     bring_up();
     setup_tables(0, 1, 32'h1);
@@ -1399,9 +1532,11 @@ module tributary_tb;
     expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED), "rst_chip_n");
     write_word(STATUS, STICKY_BITS);
 
-    // short pulse
+    // short pulse, recorded for the cycles from assertion to mute
     wait_for_cycle(epoch + 2 * CODE_CYCLES + 333);
     stop_expecting();
+    record_first = core_cycle;
+    recording = 1;
     #(0.71 * period_ns);
     rst_chip_n = 0;
     chip_sampled_valid = 0;
@@ -1411,6 +1546,13 @@ module tributary_tb;
     zero_until = NEVER;
     #(1.6 * chip_period_ns);
     rst_chip_n = 1;
+    recording = 0;
+    mute_delay = -1;
+    for (int n = 1; n <= 8 && mute_delay < 0; n++) begin
+      if (recorded_dac[asserted - record_first + n] === 28'h0) mute_delay = n;
+    end
+    check(mute_delay > 0, "rst_chip_n: no mute within 8 cycles of the assertion");
+    $display("rst_chip_n: port muted %0d cycles after the assertion", mute_delay);
     play_from_line_zero(12);
     wait_epoch(epoch, line);
     check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
@@ -1419,6 +1561,106 @@ module tributary_tb;
     measure_latency(epoch);
     expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED), "rst_chip_n");
     wait_for_cycle(epoch + 2 * CODE_CYCLES + 40);
+
+    // short pulse in offset binary, CONTROL read at release
+    write_word(STATUS, STICKY_BITS);
+    write_word(CONTROL, 32'h5);
+    wait_epoch(next, line);
+    wait_for_cycle(next + 200);
+    expect_format(1, "ahead of rst_chip_n");
+    samples = offset_binary_samples;
+    mutes = mid_scale_mutes;
+    stop_expecting();
+    #(0.71 * period_ns);
+    rst_chip_n = 0;
+    chip_sampled_valid = 0;
+    stop_chips();
+    asserted = core_cycle;
+    zero_from = asserted + 8;
+    zero_until = NEVER;
+    #(1.6 * chip_period_ns);
+    rst_chip_n = 1;
+    play_from_line_zero(12);
+    expect_word(CONTROL, 32'h5, "rst_chip_n with offset binary");
+    expect_format(1, "rst_chip_n");
+    wait_epoch(epoch, line);
+    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
+    zero_until = epoch;
+    expect_stream_from(WORKLOAD_STREAM, epoch);
+    measure_latency(epoch);
+    check(mid_scale_mutes - mutes == epoch - asserted - 8,
+          $sformatf("rst_chip_n: %0d of %0d muted cycles judged at mid-scale", mid_scale_mutes - mutes,
+                    epoch - asserted - 8));
+    expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED),
+                  "rst_chip_n with offset binary");
+    wait_for_cycle(epoch + CODE_CYCLES + 40);
+    check(offset_binary_samples - samples > CODE_CYCLES, "rst_chip_n: offset binary did not resume after the epoch");
+
+    // two's complement again
+    wait_clear_of_epoch();
+    write_word(CONTROL, 32'h1);
+    wait_epoch(next, line);
+    expect_format_switch(next, 1, 0, "two's complement after rst_chip_n");
+
+    // pulse timed to mute the port from the marked edge of an epoch that loads offset binary
+    wait_clear_of_epoch();
+    write_word(STATUS, STICKY_BITS);
+    write_word(CONTROL, 32'h5);
+    wait_epoch(next, line);
+    mark = next + MARK_LINE;
+    check(dac_vectors[WORKLOAD_STREAM][mark - expect_origin] != 28'h0,
+          "stimulus: the marked sample cannot be told from the mute");
+    wait_for_cycle(mark - mute_delay);
+    mutes = mid_scale_mutes;
+    expect_until = mark;
+    #(0.71 * period_ns);
+    rst_chip_n = 0;
+    chip_sampled_valid = 0;
+    stop_chips();
+    asserted = core_cycle;
+    check(asserted == mark - mute_delay, $sformatf("stimulus: rst_chip_n at E+%0d", asserted - next));
+    zero_from = mark;
+    zero_until = NEVER;
+    #(1.6 * chip_period_ns);
+    rst_chip_n = 1;
+    play_from_line_zero(12);
+    expect_format(1, "muted from the marked edge");
+    wait_epoch(epoch, line);
+    check(line == 0, $sformatf("stimulus: epoch from chip line %0d after rst_chip_n", line));
+    zero_until = epoch;
+    expect_stream_from(WORKLOAD_STREAM, epoch);
+    measure_latency(epoch);
+    check(mid_scale_mutes - mutes == epoch - mark,
+          $sformatf("rst_chip_n: %0d of %0d cycles muted at mid-scale from the marked edge", mid_scale_mutes - mutes,
+                    epoch - mark));
+    expect_status(FAULT_BITS | (32'h1 << SYNCED), (32'h1 << CHIP_RESTART) | (32'h1 << SYNCED),
+                  "rst_chip_n on the marked edge");
+    write_word(STATUS, STICKY_BITS);
+
+    // epochs three chips apart, the first loading two's complement and the second offset binary
+    wait_clear_of_epoch();
+    write_word(CONTROL, 32'h1);
+    wait_epoch(next, line);
+    wait_for_cycle(next + 2);
+    play_from_line_zero(0);
+    write_word(CONTROL, 32'h5);
+    check(core_cycle < next + 20, $sformatf("stimulus: offset binary write ended at E+%0d", core_cycle - next));
+    wait_epoch(second, line);
+    check(line == 0 && second - next == 24,
+          $sformatf("stimulus: second epoch at E+%0d from chip line %0d", second - next, line));
+
+    // the second load can first reach the port 18 cycles after its epoch, through the accumulator reload
+    expect_until = second + 18;
+    wait_for_cycle(next + MARK_LINE + 1);
+    expect_format(1, "first epoch of a close pair");
+    check(core_cycle < second + MARK_LINE, "stimulus: format read ran past the second mark");
+
+    // the first epoch's samples have left the pipeline
+    wait_for_cycle(second + 128);
+    expect_stream_from(WORKLOAD_STREAM, second);
+    wait_for_cycle(second + CODE_CYCLES + 40);
+    check(expect_until > core_cycle, "rst_chip_n: dac stream left the vectors after the close epochs");
+    expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "close epochs");
   endtask
 
   task automatic pulse_cfg_reset(input real cycles, output realtime released);
@@ -1438,6 +1680,9 @@ module tributary_tb;
 
   task automatic test_reset_cfg();
     longint epoch;
+    longint next;
+    longint samples;
+    int line;
     realtime released;
     logic [1:0] response;
     logic [31:0] data;
@@ -1546,12 +1791,30 @@ module tributary_tb;
     wait_for_cycle(epoch + 3 * CODE_CYCLES);
     check(expect_until > core_cycle, "rst_cfg_n: dac stream left the vectors");
     expect_status(FAULT_BITS | (32'h1 << SYNCED), 32'h1 << SYNCED, "rst_cfg_n");
+
+    // pulse in offset binary, CONTROL read first
+    wait_clear_of_epoch();
+    write_word(CONTROL, 32'h4);
+    wait_epoch(next, line);
+    wait_for_cycle(next + 100);
+    expect_format(1, "ahead of rst_cfg_n");
+    samples = offset_binary_samples;
+    idle_cfg(3);
+    pulse_cfg_reset(3.0, released);
+    expect_word(CONTROL, 32'h4, "rst_cfg_n with offset binary");
+    check_first_access(released, "rst_cfg_n with offset binary");
+    expect_format(1, "rst_cfg_n");
+    wait_for_cycle(next + CODE_CYCLES + 40);
+    check(expect_until > core_cycle, "rst_cfg_n: dac stream left the vectors");
+    check(offset_binary_samples - samples > CODE_CYCLES - 100, "rst_cfg_n: offset binary stopped at the pulse");
   endtask
 
   task automatic test_reset_obs();
     longint epoch;
+    longint next;
     longint start;
     longint cut;
+    longint samples;
     int first_offset;
     int offset;
     int second_offset;
@@ -1622,6 +1885,25 @@ module tributary_tb;
     check_obs_block(0, CAPTURE_LENGTH, 31, start + 3, second_offset, offset, "rst_obs_n after");
     check(expect_until > core_cycle, "rst_obs_n: dac stream left the vectors");
 
+    // pulse in offset binary, CONTROL read first
+    wait_clear_of_epoch();
+    write_word(CONTROL, 32'h4);
+    wait_epoch(next, line);
+    wait_for_cycle(next + 100);
+    expect_format(1, "ahead of rst_obs_n");
+    samples = offset_binary_samples;
+    #(0.29 * period_ns);
+    rst_obs_n = 0;
+    #(6.0 * period_ns);
+    rst_obs_n = 1;
+    expect_word(CONTROL, 32'h4, "rst_obs_n with offset binary");
+    expect_format(1, "rst_obs_n");
+    wait_for_cycle(next + CODE_CYCLES + 40);
+    check(expect_until > core_cycle, "rst_obs_n: dac stream left the vectors");
+    check(offset_binary_samples - samples > CODE_CYCLES - 100, "rst_obs_n: offset binary stopped at the pulse");
+    expect_status(FAULT_BITS, 32'h1 << OBS_RESTART, "rst_obs_n with offset binary");
+    write_word(STATUS, STICKY_BITS);
+
     // core reset at each offset behind an observation reset
     stop_expecting();
     for (int delay = 0; delay <= 8; delay++) begin
@@ -1666,6 +1948,9 @@ module tributary_tb;
     int mismatched;
     bit matched;
     longint reset_cycle;
+    longint next;
+    longint samples;
+    int line;
     bit touched [TAPS][ENTRIES];
     logic [31:0] prior [TAPS][ENTRIES];
     bring_up();
@@ -1800,6 +2085,40 @@ module tributary_tb;
     wait_for_cycle(epoch + CODE_CYCLES + 40);
     check(expect_until > core_cycle, "rst_core_n: dac stream left the vectors");
 
+    // core reset in offset binary
+    write_word(CONTROL, 32'h4);
+    expect_word(CONTROL, 32'h4, "offset binary ahead of its epoch");
+    wait_epoch(next, line);
+    wait_for_cycle(next + 150);
+    check(offset_binary_samples == 150 - MARK_LINE,
+          $sformatf("rst_core_n: %0d samples compared in offset binary before the reset", offset_binary_samples));
+    expect_format(1, "ahead of rst_core_n");
+    stop_expecting();
+    stop_chips();
+    #(0.41 * period_ns);
+    rst_core_n = 0;
+    chip_sampled_valid = 0;
+    zero_from = core_cycle;
+    zero_until = NEVER;
+    #(10.0 * period_ns + 0.17);
+    rst_core_n = 1;
+    repeat (2) @(posedge clk_core);
+    expect_word(CONTROL, 32'h0, "rst_core_n with offset binary");
+    expect_format(0, "rst_core_n");
+
+    // zero until the bit is written again and its epoch passes
+    load_phase_table(0, 0);
+    write_word(CONTROL, 32'h4);
+    samples = offset_binary_samples;
+    start_workload(BYPASS_STREAM, epoch);
+    expect_format(1, "first epoch after rst_core_n");
+    wait_for_cycle(epoch + CODE_CYCLES + 40);
+    write_word(CONTROL, 32'h0);
+    wait_for_cycle(epoch + 2 * CODE_CYCLES + 100);
+    check(offset_binary_samples - samples == 2 * CODE_CYCLES,
+          $sformatf("rst_core_n: %0d samples compared in offset binary after the reset",
+                    offset_binary_samples - samples));
+
     // short pulse in traffic, capture of the first epoch after it
     wait_for_cycle(epoch + 2 * CODE_CYCLES + 150);
     short_core_pulse(epoch);
@@ -2043,6 +2362,18 @@ module tributary_tb;
     expect_word(START_PHASE, 32'h0, "start phase strobes");
     write_strobed(CONTROL, 32'hFFFF_FFFE, 4'b1110);
     expect_word(CONTROL, 32'h1, "control strobes");
+    write_word(CONTROL, 32'hFFFF_FFFF);
+    expect_word(CONTROL, 32'h7, "control width");
+    write_strobed(CONTROL, 32'h0000_0000, 4'b1110);
+    expect_word(CONTROL, 32'h7, "control strobes");
+    write_strobed(CONTROL, 32'hFFFF_FFFA, 4'b0001);
+    expect_word(CONTROL, 32'h2, "control strobes");
+    write_strobed(CONTROL, 32'h0000_0004, 4'b0001);
+    expect_word(CONTROL, 32'h4, "control strobes");
+    write_strobed(CONTROL, 32'h0000_0005, 4'b0001);
+    expect_word(CONTROL, 32'h5, "control strobes");
+    write_word(CONTROL, 32'h1);
+    expect_word(CONTROL, 32'h1, "control strobes");
     write_strobed(LOOP_DELAY, 32'hFFFF_FFFF, 4'b1110);
     expect_word(LOOP_DELAY, 32'h4, "loop delay strobes");
     write_strobed(CAPTURE_DELAY, 32'h0000_1234, 4'b0001);
@@ -2462,6 +2793,12 @@ module tributary_tb;
     dac_reports = 0;
     latency_count = 0;
     latency_first = 0;
+    offset_binary_written = 0;
+    format_before = 0;
+    format_after = 0;
+    format_switch = NEVER;
+    offset_binary_samples = 0;
+    mid_scale_mutes = 0;
     axi_accept_time = 0.0;
     late_settings = 0;
     recording = 0;
