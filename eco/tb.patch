diff -u a/tb/lzd_tb.sv b/tb/lzd_tb.sv
--- a/tb/lzd_tb.sv
+++ b/tb/lzd_tb.sv
@@ -19,6 +19,9 @@
   localparam logic [11:0] SCRUB_ERRORS = 12'h024;
   localparam logic [11:0] ERR_INJECT = 12'h028;
   localparam logic [11:0] VERSION = 12'h02C;
+  localparam logic [11:0] SCRUB_FIRST = 12'h030;
+
+  localparam logic [31:0] VERSION_VALUE = 32'h4C5A0101;
 
   localparam int CODE_NONE = 0;
   localparam int CODE_FORMAT = 1;
diff -u a/tb/lzd_tb_tests.svh b/tb/lzd_tb_tests.svh
--- a/tb/lzd_tb_tests.svh
+++ b/tb/lzd_tb_tests.svh
@@ -71,8 +71,9 @@
     csr_expect(IN_BYTES, 32'h0, '1, {"IN_BYTES ", when});
     csr_expect(REPLAYS, 32'h0, '1, {"REPLAYS ", when});
     csr_expect(SCRUB_ERRORS, 32'h0, '1, {"SCRUB_ERRORS ", when});
+    csr_expect(SCRUB_FIRST, 32'h0, '1, {"SCRUB_FIRST ", when});
     csr_expect(ERR_INJECT, 32'h0, 32'h137, {"ERR_INJECT ", when});
-    csr_expect(VERSION, 32'h4C5A0100, '1, {"VERSION ", when});
+    csr_expect(VERSION, VERSION_VALUE, '1, {"VERSION ", when});
     csr_expect(CTRL, 32'h0, 32'h3, {"CTRL ", when});
   endtask
 
@@ -550,6 +551,7 @@
     refetch_rvalid_percent = 70;
 
     test_two_sequence_parity();
+    test_copy_error_first();
   endtask
 
   // refetch port
@@ -690,7 +692,7 @@
     end
     reset_pulse(3'(1 << domain), 16 + bench_uniform(0, 24));
     csr_read_now(VERSION, value);
-    if (value != 32'h4C5A0100) begin
+    if (value != VERSION_VALUE) begin
       fail($sformatf("VERSION %h in the first access after the reset", value));
     end
     if (domain == HALF) begin
@@ -776,7 +778,7 @@
         wait_half(wait_cycles);
         min_reset(which, phase);
         csr_read_now(VERSION, value);
-        if (value != 32'h4C5A0100) begin
+        if (value != VERSION_VALUE) begin
           fail($sformatf("VERSION %h in the first access after a minimum reset", value));
         end
         if (which[HALF]) begin
@@ -796,6 +798,7 @@
         small_job();
       end
     end
+    test_scrub_resets();
   endtask
 
   // registers
@@ -887,7 +890,7 @@
 
   task automatic test_csr();
     logic [31:0] value;
-    logic [11:0] unlisted [6] = '{12'h030, 12'h034, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
+    logic [11:0] unlisted [5] = '{12'h034, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
     watchdog_cycles = 350000;
     generator_seed(seed + 71);
     csr_stall_percent = 30;
@@ -895,7 +898,7 @@
 
     // constant and unlisted addresses
     csr_write(VERSION, 32'h0);
-    csr_expect(VERSION, 32'h4C5A0100, '1, "VERSION after a write");
+    csr_expect(VERSION, VERSION_VALUE, '1, "VERSION after a write");
     csr_write(IRQ_ENABLE, 32'h5);
     csr_write(OUT_BASE_LO, 32'h12345660);
     csr_write(OUT_BASE_HI, 32'h9ABCDEF0);
@@ -1205,6 +1208,7 @@
     inject_review_cases();
     outcome_csr_cases();
     csr_stall_percent = 0;
+    test_scrub_first();
   endtask
 
   // divider alignment
@@ -1664,3 +1668,592 @@
       out_stall_percent = 0;
     end
   endtask
+
+  // first bad row
+
+  // A pass that arms ERR_INJECT at a slot's plant time leaves that row bad through its own
+  // write, and the next pass finds the row at the same time after its start. Times are in
+  // engine edges after the handshake of the CTRL.SCRUB write. Slot 2 is planted only with
+  // slot 1, eight rows after it.
+  int plant_time [3] = '{300, 2000, 2016};
+  int plant_bank [3] = '{3, 6, 0};
+  int plant_row [3] = '{-1, -1, -1};
+  int next_slot = 0;
+  int capture_delay = 0;
+  int rescrub_time = 0;
+  int write_lead = 0;
+  int read_lead = 0;
+
+  localparam int PASS_NONE = 0;
+  localparam int PASS_READ_FIRST = 1;
+  localparam int PASS_READ_ERRORS = 2;
+  localparam int PASS_CLEAR = 3;
+
+  function automatic logic [31:0] first_value(int row, logic [7:0] banks);
+    return {1'b1, 7'd0, banks, 5'd0, 11'(row)};
+  endfunction
+
+  function automatic logic [31:0] found_value(int slot);
+    return first_value(plant_row[slot], 8'(1 << plant_bank[slot]));
+  endfunction
+
+  task automatic expect_first(logic [31:0] first, logic [31:0] errors, string what);
+    logic [31:0] value;
+    logic [31:0] count;
+    csr_read(SCRUB_FIRST, value);
+    csr_read(SCRUB_ERRORS, count);
+    if (value !== first || count !== errors) begin
+      fail($sformatf("%s: SCRUB_FIRST %h and SCRUB_ERRORS %0d, expected %h and %0d", what, value,
+                     count, first, errors));
+    end
+  endtask
+
+  // engine edges from the clk_half edge at which a request is queued to its handshake
+  task automatic measure_leads();
+    longint queued;
+    logic [31:0] value;
+    wait_half(1);
+    queued = eng_cycle;
+    csr_access(1'b1, ERR_INJECT, 32'h0, 4'hF, 1'b1, 1'b0, '0, "", value);
+    write_lead = int'(write_edge - queued);
+    wait_half(1);
+    queued = eng_cycle;
+    csr_access(1'b0, VERSION, '0, '0, 1'b1, 1'b0, '0, "", value);
+    read_lead = int'(read_edge - queued);
+    $display("register write and read handshakes %0d and %0d engine edges after the request",
+             write_lead, read_lead);
+  endtask
+
+  // an access whose handshake falls on the given engine edge
+  task automatic access_at(bit write, logic [11:0] address, logic [31:0] data, longint at_edge,
+                           output logic [31:0] result);
+    longint queue_at;
+    longint landed;
+    queue_at = at_edge - longint'(write ? write_lead : read_lead);
+    if (eng_cycle >= queue_at) begin
+      fail($sformatf("register access to %h for engine edge %0d is due before edge %0d", address,
+                     at_edge, eng_cycle));
+    end
+    while (eng_cycle < queue_at) begin
+      wait_half(1);
+    end
+    csr_access(write, address, data, 4'hF, 1'b1, 1'b0, '0, "", result);
+    landed = write ? write_edge : read_edge;
+    if (landed != at_edge) begin
+      fail($sformatf("register access to %h landed on engine edge %0d, not %0d", address, landed,
+                     at_edge));
+    end
+  endtask
+
+  task automatic write_at(logic [11:0] address, logic [31:0] data, longint at_edge);
+    logic [31:0] unused;
+    access_at(1'b1, address, data, at_edge, unused);
+  endtask
+
+  task automatic read_at(logic [11:0] address, longint at_edge, output logic [31:0] value);
+    access_at(1'b0, address, '0, at_edge, value);
+  endtask
+
+  task automatic plant(int slot, longint started);
+    write_at(ERR_INJECT, inject_value(plant_bank[slot], slot + 1), started + plant_time[slot]);
+  endtask
+
+  function automatic longint capture_edge(int slot, longint started);
+    return started + plant_time[slot] + capture_delay;
+  endfunction
+
+  // the start of a pass, which must find the scrubber idle
+  task automatic scrub_start(output longint started);
+    csr_expect(STATUS, 32'h0, 32'h100, "STATUS.SCRUBBING before CTRL.SCRUB");
+    csr_write(CTRL, 32'h2);
+    started = write_edge;
+  endtask
+
+  // a pass with an optional early clear, CTRL.SCRUB again at rescrub_time if that is set,
+  // the plants of a slot mask and one access at an edge around a slot's capture
+  task automatic scrub_pass(bit clear_early, bit [2:0] plants, int action, int slot, int shift,
+                            output logic [31:0] result);
+    longint started;
+    longint at;
+    scrub_start(started);
+    at = capture_edge(slot, started) + shift;
+    result = '0;
+    if (clear_early) begin
+      write_at(SCRUB_ERRORS, 32'h0, started + 24);
+    end
+    if (rescrub_time > 0) begin
+      write_at(CTRL, 32'h2, started + rescrub_time);
+    end
+    for (int i = 0; i < 3; i++) begin
+      if (plants[i] && (action == PASS_NONE || started + plant_time[i] < at)) begin
+        plant(i, started);
+      end
+    end
+    case (action)
+      PASS_READ_FIRST: read_at(SCRUB_FIRST, at, result);
+      PASS_READ_ERRORS: read_at(SCRUB_ERRORS, at, result);
+      PASS_CLEAR: write_at(SCRUB_ERRORS, 32'h0, at);
+      default: ;
+    endcase
+    for (int i = 0; i < 3; i++) begin
+      if (plants[i] && action != PASS_NONE && started + plant_time[i] > at) begin
+        plant(i, started);
+      end
+    end
+    wait_scrub_idle();
+  endtask
+
+  // the row of a slot from a pass that found it alone
+  task automatic learn_row(int slot);
+    logic [31:0] value;
+    csr_read(SCRUB_FIRST, value);
+    if ((value & 32'hFFFFF800) !== first_value(0, 8'(1 << plant_bank[slot])) ||
+        (plant_row[slot] >= 0 && int'(value[10:0]) != plant_row[slot])) begin
+      fail($sformatf("SCRUB_FIRST %h after a pass over a bad word in bank %0d, row %0d", value,
+                     plant_bank[slot], plant_row[slot]));
+    end
+    plant_row[slot] = int'(value[10:0]);
+    csr_expect(SCRUB_ERRORS, 32'h1, '1, "SCRUB_ERRORS after a pass over one bad word");
+  endtask
+
+  // The capture edge is bracketed by polling in one pass, then narrowed by one read a pass.
+  // Slot 1 must have been planted by the pass before.
+  task automatic scrub_calibrate();
+    logic [31:0] value;
+    longint started;
+    longint last_clear;
+    longint first_set;
+    int low;
+    int high;
+    int middle;
+
+    csr_write(SCRUB_ERRORS, 32'h0);
+    scrub_start(started);
+    plant(0, started);
+    while (eng_cycle < started + plant_time[1] - 40) begin
+      wait_half(1);
+    end
+    last_clear = -1;
+    first_set = -1;
+    while (first_set < 0) begin
+      csr_read(SCRUB_FIRST, value);
+      if (value[31]) begin
+        first_set = read_edge;
+      end else begin
+        last_clear = read_edge;
+      end
+      if (eng_cycle > started + plant_time[1] + 400) begin
+        fail("SCRUB_FIRST does not capture the row planted by the pass before");
+      end
+    end
+    if (last_clear < 0) begin
+      fail("SCRUB_FIRST was set before the planted row came up");
+    end
+    wait_scrub_idle();
+    learn_row(1);
+    next_slot = 0;
+
+    low = int'(last_clear - started) - plant_time[1];
+    high = int'(first_set - started) - plant_time[1] - 2;
+    while (low < high) begin
+      middle = low + 2 * ((high - low + 2) / 4);
+      capture_delay = middle;
+      scrub_pass(1'b1, 3'(1 << (1 - next_slot)), PASS_READ_FIRST, next_slot, 0, value);
+      if (value[31]) begin
+        high = middle - 2;
+      end else begin
+        low = middle;
+      end
+      learn_row(next_slot);
+      next_slot = 1 - next_slot;
+    end
+    capture_delay = low;
+    while (plant_row[next_slot] < 0) begin
+      scrub_pass(1'b1, 3'(1 << (1 - next_slot)), PASS_NONE, 0, 0, value);
+      learn_row(next_slot);
+      next_slot = 1 - next_slot;
+    end
+    $display("SCRUB_FIRST captures a row %0d engine edges after its plant time; rows %0d and %0d",
+             capture_delay, plant_row[0], plant_row[1]);
+  endtask
+
+  // A job whose input pauses where the output reaches the row, so that the injection armed
+  // there hits the bank's word of that row. The job ends just after that word and leaves
+  // the words of the higher banks in the row as they were.
+  task automatic plant_row_job(int row, int bank, int byte_index);
+    input_beat_t rest[$];
+    int pause_beats;
+    int waited;
+    job_clear();
+    generator_seed(bench_random());
+    add_sequence(64, 4, 1);
+    fill_to_beat(32 * row);
+    pause_beats = block.size() / 16;
+    add_end(4 * (bank + 1));
+    start_job(CODE_NONE, -1, 1'b1);
+    while (input_queue.size() > pause_beats) begin
+      rest.push_front(input_queue.pop_back());
+    end
+    input_hold = 1'b0;
+    waited = 0;
+    while (out_position < 32 * row - 32) begin
+      wait_half(1);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("output held at %0d before the pause at row %0d", out_position, row));
+      end
+    end
+    wait_half(60);
+    csr_write(ERR_INJECT, inject_value(bank, byte_index));
+    csr_expect(ERR_INJECT, inject_value(bank, byte_index), 32'h137,
+               "ERR_INJECT armed while the job's input pauses");
+    foreach (rest[i]) begin
+      input_queue.push_back(rest[i]);
+    end
+    finish_job();
+    csr_expect(ERR_INJECT, 32'h0, 32'h100, "ERR_INJECT.ARM after the job's last word");
+  endtask
+
+  // a job held at its input and started by a CTRL.START on the given edge
+  task automatic start_job_on(longint at_edge);
+    job_expected = expected;
+    job_sequence_end = sequence_end;
+    job_sequence_tokens = sequence_tokens;
+    expected_code = CODE_NONE;
+    good_length = expected.size();
+    exact_job = 1'b1;
+    consumer_clear();
+    input_hold = 1'b1;
+    load_input();
+    csr_write(STATUS, 32'h6);
+    csr_write(IRQ_STATUS, 32'h7);
+    job_out_base = 64'h2000;
+    csr_write(OUT_BASE_LO, 32'h2000);
+    csr_write(OUT_BASE_HI, 32'h0);
+    job_active = 1'b1;
+    write_at(CTRL, 32'h1, at_edge);
+  endtask
+
+  // CTRL.START on an edge before the capture of slot 1, with slots 1 and 2 planted
+  task automatic start_during_pass(int shift);
+    longint started;
+    job_clear();
+    add_sequence(64, 4, 1);
+    fill_to(600);
+    add_end(5);
+    scrub_start(started);
+    start_job_on(capture_edge(1, started) + shift);
+    wait_half(8);
+    csr_expect(STATUS, 32'h001, 32'h101, "STATUS after CTRL.START during a pass");
+    csr_expect(IRQ_STATUS, 32'h0, 32'h4, "SCRUB_DONE after CTRL.START ended the pass");
+  endtask
+
+  // SCRUB_FIRST, run from test_csr
+  task automatic test_scrub_first();
+    logic [31:0] value;
+    logic [31:0] expected_value;
+    logic [11:0] unlisted [14] = '{12'h034, 12'h038, 12'h070, 12'h0B0, 12'h130, 12'h230, 12'h430,
+                                   12'h830, 12'h06C, 12'h0AC, 12'h12C, 12'h22C, 12'h42C, 12'h82C};
+    int read_shifts [4] = '{0, 2, 2, 4};
+    int clear_shifts [4] = '{-2, 0, 2, 2};
+    watchdog_cycles = eng_cycle + 400000;
+    csr_stall_percent = 0;
+    csr_skew = 0;
+
+    // a clean pass
+    csr_write(CTRL, 32'h2);
+    wait_scrub_idle();
+    csr_write(SCRUB_ERRORS, 32'h0);
+    csr_write(CTRL, 32'h2);
+    wait_scrub_idle();
+    expect_first(32'h0, 32'h0, "after a pass over clean banks");
+
+    // row 0, the first word that a job writes to bank 5
+    job_clear();
+    add_sequence(64, 4, 1);
+    fill_to(1000);
+    add_end(5);
+    start_job(CODE_NONE, -1, 1'b1);
+    arm_and_go(5, 0);
+    finish_job();
+    wait_scrub_idle();
+    expect_first(first_value(0, 8'h20), 32'h1, "row 0 of bank 5");
+    csr_write(SCRUB_ERRORS, 32'h1234, 4'b0001);
+    expect_first(32'h0, 32'h0, "after a clear through byte 0");
+
+    // row 682 in every bank, one job for each bank from bank 7 down
+    for (int bank = 7; bank >= 0; bank--) begin
+      plant_row_job(682, bank, bank % 4);
+    end
+    wait_scrub_idle();
+    expect_first(first_value(682, 8'hFF), 32'h8, "row 682 in every bank");
+
+    // addresses next to SCRUB_FIRST and VERSION
+    for (int low = 1; low < 4; low++) begin
+      csr_expect(SCRUB_FIRST + 12'(low), first_value(682, 8'hFF), '1,
+                 "SCRUB_FIRST with address bits 1:0 set");
+      csr_expect(VERSION + 12'(low), VERSION_VALUE, '1, "VERSION with address bits 1:0 set");
+    end
+    foreach (unlisted[i]) begin
+      csr_expect(unlisted[i], 32'h0, '1, "unlisted address one bit from SCRUB_FIRST or VERSION");
+    end
+    csr_expect(REPLAYS, 32'h0, '1, "REPLAYS while SCRUB_FIRST is set");
+    csr_expect(OUT_BASE_LO, job_out_base[31:0], '1, "OUT_BASE_LO while SCRUB_FIRST is set");
+    csr_expect(ERR_INJECT, 32'h0, 32'h137, "ERR_INJECT next to VERSION");
+
+    // read-only, and cleared only by a write with a strobe
+    csr_write(SCRUB_FIRST, 32'h0);
+    csr_write(SCRUB_ERRORS, 32'h0, 4'b0000);
+    expect_first(first_value(682, 8'hFF), 32'h8,
+                 "after a write to SCRUB_FIRST and a SCRUB_ERRORS write without strobes");
+    csr_write(SCRUB_ERRORS, 32'hFFFFFFFF, 4'b1000);
+    expect_first(32'h0, 32'h0, "after a clear through byte 3");
+
+    // row 1365 of bank 2, kept through a later pass
+    plant_row_job(1365, 2, 3);
+    wait_scrub_idle();
+    expect_first(first_value(1365, 8'h04), 32'h1, "row 1365 of bank 2");
+    measure_leads();
+    scrub_pass(1'b0, 3'b001, PASS_NONE, 0, 0, value);
+    scrub_pass(1'b0, 3'b010, PASS_NONE, 0, 0, value);
+    expect_first(first_value(1365, 8'h04), 32'h2, "a bad row in a later pass");
+
+    scrub_calibrate();
+    if (2 * (plant_row[1] - plant_row[0]) != plant_time[1] - plant_time[0] &&
+        2 * (plant_row[0] - plant_row[1]) != plant_time[1] - plant_time[0]) begin
+      fail($sformatf("rows %0d and %0d planted %0d engine edges apart", plant_row[0],
+                     plant_row[1], plant_time[1] - plant_time[0]));
+    end
+
+    // reads on the capture edge and after it, the last in a pass that CTRL.SCRUB meets
+    for (int i = 0; i < 4; i++) begin
+      rescrub_time = (i == 3) ? 100 : 0;
+      scrub_pass(1'b1, 3'(1 << (1 - next_slot)), (i < 2) ? PASS_READ_FIRST : PASS_READ_ERRORS,
+                 next_slot, read_shifts[i], value);
+      case (i)
+        1: expected_value = found_value(next_slot);
+        3: expected_value = 32'h1;
+        default: expected_value = 32'h0;
+      endcase
+      if (value !== expected_value) begin
+        fail($sformatf("%s read %0d engine edges after the capture: %h, expected %h",
+                       (i < 2) ? "SCRUB_FIRST" : "SCRUB_ERRORS", read_shifts[i], value,
+                       expected_value));
+      end
+      expect_first(found_value(next_slot), 32'h1, "after a pass over one bad row");
+      next_slot = 1 - next_slot;
+    end
+    rescrub_time = 0;
+
+    // a clear on the capture edge and on the edges around it, with VALID set by the pass
+    // before in all but the last
+    for (int i = 0; i < 4; i++) begin
+      csr_read(SCRUB_FIRST, value);
+      if (value[31] != (i < 3)) begin
+        fail($sformatf("SCRUB_FIRST %h before clear trial %0d", value, i));
+      end
+      scrub_pass(1'b0, 3'(1 << (1 - next_slot)), PASS_CLEAR, next_slot, clear_shifts[i], value);
+      if (clear_shifts[i] <= 0) begin
+        expected_value = found_value(next_slot);
+      end else begin
+        expected_value = 32'h0;
+      end
+      expect_first(expected_value, (clear_shifts[i] <= 0) ? 32'h1 : 32'h0,
+                   $sformatf("SCRUB_ERRORS cleared %0d engine edges after the capture",
+                             clear_shifts[i]));
+      next_slot = 1 - next_slot;
+    end
+
+    // two bad rows in one pass, then the later one again in the next
+    scrub_pass(1'b0, 3'b011, PASS_NONE, 0, 0, value);
+    expect_first(found_value(next_slot), 32'h1, "after a pass that plants both rows");
+    scrub_pass(1'b1, 3'b010, PASS_NONE, 0, 0, value);
+    expect_first(found_value(0), 32'h2, "two bad rows in one pass");
+    scrub_pass(1'b0, 3'b000, PASS_NONE, 0, 0, value);
+    expect_first(found_value(0), 32'h3, "the later row again in the next pass");
+    csr_write(SCRUB_ERRORS, 32'h0, 4'b0100);
+    expect_first(32'h0, 32'h0, "after a clear through byte 2");
+
+    // CTRL.START just after a row's read, with a bad row eight rows later
+    scrub_pass(1'b0, 3'b110, PASS_NONE, 0, 0, value);
+    start_during_pass(-4);
+    expect_first(found_value(1), 32'h1,
+                 "a row read before CTRL.START, and the row after it left unread");
+    input_hold = 1'b0;
+    finish_job();
+    wait_scrub_idle();
+    csr_expect(SCRUB_FIRST, found_value(1), '1, "SCRUB_FIRST after the job's own pass");
+    csr_read(SCRUB_ERRORS, value);
+    if (value != 32'h2 && value != 32'h3) begin
+      fail($sformatf("SCRUB_ERRORS %0d after the job's own pass", value));
+    end
+
+    // CTRL.START twelve rows before the row's capture
+    scrub_pass(1'b0, 3'b110, PASS_NONE, 0, 0, value);
+    csr_write(SCRUB_ERRORS, 32'h0);
+    start_during_pass(-24);
+    expect_first(32'h0, 32'h0, "rows not yet read at CTRL.START");
+    input_hold = 1'b0;
+    finish_job();
+    wait_scrub_idle();
+    expect_first(found_value(1), 32'h2, "the rows left to the job's own pass");
+    csr_write(SCRUB_ERRORS, 32'hFFFFFFFF, 4'b0010);
+    expect_first(32'h0, 32'h0, "after a clear through byte 1");
+  endtask
+
+  // a reset of the minimum length, asserted in the engine cycle after the given edge
+  task automatic min_reset_after(bit [2:0] which, longint at_edge);
+    int offset_ps;
+    if (eng_cycle >= at_edge) begin
+      fail($sformatf("reset for engine edge %0d is due before edge %0d", at_edge, eng_cycle));
+    end
+    while (eng_cycle < at_edge) begin
+      @(eng_tick);
+    end
+    offset_ps = 2 * bench_uniform(0, (period_ps - 200) / 2) + 7;
+    #(real'(offset_ps) / 1000.0);
+    if (which[ENG]) begin
+      rst_eng_n = 1'b0;
+    end
+    if (which[HALF]) begin
+      rst_half_n = 1'b0;
+    end
+    if (which[QTR]) begin
+      rst_qtr_n = 1'b0;
+    end
+    #(16.0 * real'(period_ps) / 1000.0 + 0.003);
+    rst_eng_n = 1'b1;
+    rst_half_n = 1'b1;
+    rst_qtr_n = 1'b1;
+  endtask
+
+  // each reset alone during a scrubber pass, run from test_reset_min
+  task automatic test_scrub_resets();
+    logic [31:0] value;
+    logic [31:0] count;
+    longint started;
+    bit captured;
+    bit seen_captured;
+    bit seen_dropped;
+    bit last_captured;
+    watchdog_cycles = eng_cycle + 300000;
+    csr_stall_percent = 0;
+    csr_skew = 0;
+
+    measure_leads();
+    wait_scrub_idle();
+    scrub_pass(1'b0, 3'b010, PASS_NONE, 0, 0, value);
+    scrub_calibrate();
+
+    // rst_eng_n between the two rows ends the pass and keeps both registers
+    scrub_pass(1'b0, 3'b011, PASS_NONE, 0, 0, value);
+    csr_write(SCRUB_ERRORS, 32'h0);
+    csr_write(IRQ_STATUS, 32'h7);
+    scrub_start(started);
+    min_reset_after(3'b001, capture_edge(1, started) - 400);
+    csr_read_now(SCRUB_FIRST, value);
+    if (value !== found_value(0)) begin
+      fail($sformatf("SCRUB_FIRST %h in the first access after rst_eng_n, expected %h", value,
+                     found_value(0)));
+    end
+    csr_expect(STATUS, 32'h0, 32'h100, "STATUS.SCRUBBING after rst_eng_n alone");
+    while (eng_cycle < capture_edge(1, started) + 40) begin
+      wait_half(1);
+    end
+    expect_first(found_value(0), 32'h1, "rst_eng_n alone during a pass");
+    csr_expect(IRQ_STATUS, 32'h0, 32'h4, "SCRUB_DONE after rst_eng_n ended the pass");
+    scrub_pass(1'b0, 3'b000, PASS_NONE, 0, 0, value);
+    expect_first(found_value(0), 32'h2, "the row that rst_eng_n left to the next pass");
+
+    // rst_eng_n asserted in each engine cycle around the early row's report
+    seen_captured = 1'b0;
+    seen_dropped = 1'b0;
+    last_captured = 1'b0;
+    for (int shift = -8; shift <= -1; shift++) begin
+      scrub_pass(1'b0, 3'b001, PASS_NONE, 0, 0, value);
+      csr_write(SCRUB_ERRORS, 32'h0);
+      scrub_start(started);
+      min_reset_after(3'b001, capture_edge(0, started) + shift);
+      csr_read_now(SCRUB_FIRST, value);
+      csr_read(SCRUB_ERRORS, count);
+      captured = value[31];
+      $display("rst_eng_n asserted %0d engine edges from the capture: SCRUB_FIRST %h, SCRUB_ERRORS %0d",
+               shift, value, count);
+      if (captured ? (value !== found_value(0) || count !== 32'h1) :
+                     (value !== 32'h0 || count !== 32'h0)) begin
+        fail($sformatf("SCRUB_FIRST %h and SCRUB_ERRORS %0d after rst_eng_n at the report", value,
+                       count));
+      end
+      if (last_captured && !captured) begin
+        fail("rst_eng_n dropped a row that an earlier rst_eng_n let through");
+      end
+      seen_captured |= captured;
+      seen_dropped |= !captured;
+      last_captured = captured;
+    end
+    if (!seen_captured || !seen_dropped) begin
+      fail("the rst_eng_n sweep did not cross the report");
+    end
+
+    // rst_half_n between the two rows clears both, and the late row comes after it
+    scrub_pass(1'b0, 3'b011, PASS_NONE, 0, 0, value);
+    csr_write(SCRUB_ERRORS, 32'h0);
+    scrub_start(started);
+    while (eng_cycle < capture_edge(0, started) + 40) begin
+      wait_half(1);
+    end
+    csr_expect(SCRUB_FIRST, found_value(0), '1, "SCRUB_FIRST before rst_half_n");
+    min_reset_after(3'b010, capture_edge(1, started) - 64);
+    csr_read_now(SCRUB_FIRST, value);
+    if (value !== 32'h0) begin
+      fail($sformatf("SCRUB_FIRST %h in the first access after rst_half_n", value));
+    end
+    csr_expect(SCRUB_ERRORS, 32'h0, '1, "SCRUB_ERRORS after rst_half_n alone");
+    while (eng_cycle < started + 4300) begin
+      wait_half(1);
+    end
+    wait_scrub_idle();
+    expect_first(found_value(1), 32'h1, "the row reported after rst_half_n");
+
+    // rst_qtr_n over the late row's report changes nothing
+    scrub_pass(1'b0, 3'b011, PASS_NONE, 0, 0, value);
+    csr_write(SCRUB_ERRORS, 32'h0);
+    csr_write(IRQ_STATUS, 32'h7);
+    scrub_start(started);
+    min_reset_after(3'b100, capture_edge(1, started) - 12);
+    csr_read_now(SCRUB_FIRST, value);
+    if (value !== found_value(0)) begin
+      fail($sformatf("SCRUB_FIRST %h in the first access after rst_qtr_n, expected %h", value,
+                     found_value(0)));
+    end
+    wait_scrub_idle();
+    expect_first(found_value(0), 32'h2, "rst_qtr_n alone during a pass");
+    csr_expect(IRQ_STATUS, 32'h4, 32'h4, "SCRUB_DONE after a pass through rst_qtr_n");
+  endtask
+
+  // a bad word that a copy read finds, run from test_parity
+  task automatic test_copy_error_first();
+    int waited;
+    csr_write(CTRL, 32'h2);
+    wait_scrub_idle();
+    csr_write(SCRUB_ERRORS, 32'h0);
+    job_clear();
+    add_sequence(64, 4, 1);
+    read_bad_word(5, 2048 + 300, 8, 0);
+    fill_to(produced() + 600);
+    add_end(5);
+    start_job(CODE_NONE, -1, 1'b1);
+    arm_and_go(5, 2);
+    waited = 0;
+    while (out_drops == 0) begin
+      wait_half(1);
+      waited++;
+      if (waited > 20000) begin
+        fail("no replay after the injected parity error");
+      end
+    end
+    csr_expect(SCRUB_FIRST, 32'h0, '1, "SCRUB_FIRST during the replay of a copy read's error");
+    finish_job(CODE_NONE, 1);
+    wait_scrub_idle();
+    expect_first(32'h0, 32'h0, "after a job whose copy read found a bad word");
+  endtask
