diff -u a/tb/lzd_tb.sv b/tb/lzd_tb.sv
--- a/tb/lzd_tb.sv
+++ b/tb/lzd_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] VERSION = 12'h02C;
   localparam logic [11:0] SCRUB_FIRST = 12'h030;
 
-  localparam logic [31:0] VERSION_VALUE = 32'h4C5A0102;
+  localparam logic [31:0] VERSION_VALUE = 32'h4C5A0103;
 
   localparam int CODE_NONE = 0;
   localparam int CODE_FORMAT = 1;
@@ -310,6 +310,8 @@
   int refetch_bursts = 0;
   int refetch_error_beat = -1;
   bit refetch_error_seen = 1'b0;
+  int drain_beats = 0;
+  longint drain_end_edge = -1;
   int refetch_arready_percent = 70;
   int refetch_rvalid_percent = 70;
   bit refetch_hold_data = 1'b0;
@@ -826,6 +828,10 @@
       if (bursts.size() >= 2) begin
         fail("more than two m_rf bursts outstanding");
       end
+      if (drain_beats > 0) begin
+        fail($sformatf("m_rf read at byte %0d issued with %0d beats of an aborted job's reload still owed",
+                       offset, drain_beats));
+      end
       bursts.push_back('{offset: offset, beats: beats});
       refetch_next_address += beats * 32;
       refetch_bursts++;
@@ -838,8 +844,15 @@
       if (m_rf_rresp != 2'b00) begin
         refetch_error_seen = 1'b1;
       end
-      refetch_next_data += 32;
-      refetch_beats++;
+      if (drain_beats > 0) begin
+        drain_beats--;
+        if (drain_beats == 0) begin
+          drain_end_edge = edge_number;
+        end
+      end else begin
+        refetch_next_data += 32;
+        refetch_beats++;
+      end
       burst_beat++;
       if (burst_beat == bursts[0].beats) begin
         void'(bursts.pop_front());
@@ -956,6 +969,7 @@
       m_rf_rlast = 1'b0;
       bursts.delete();
       burst_beat = 0;
+      drain_beats = 0;
       return;
     end
 
@@ -1208,6 +1222,12 @@
     refetch_beats = 0;
     refetch_bursts = 0;
     refetch_error_seen = 1'b0;
+    // beats of bursts that an aborted job left behind belong to no reload of the new job
+    drain_beats = -burst_beat;
+    foreach (bursts[i]) begin
+      drain_beats += bursts[i].beats;
+    end
+    drain_end_edge = -1;
     input_bytes = 0;
     input_last_seen = 1'b0;
   endtask
@@ -1372,6 +1392,7 @@
   `include "lzd_tb_inject_review.svh"
   `include "lzd_tb_outcomes.svh"
   `include "lzd_tb_gates.svh"
+  `include "lzd_tb_drain.svh"
 
   // run selection; each run is its own process
   bit run_ready = 1'b0;
diff -uN a/tb/lzd_tb_drain.svh b/tb/lzd_tb_drain.svh
--- /dev/null
+++ b/tb/lzd_tb_drain.svh
@@ -0,0 +1,428 @@
+  // jobs after a lone reset in the middle of a window reload
+
+  localparam logic [31:0] DRAIN_ABORTED_BASE = 32'h10000;
+  localparam logic [31:0] DRAIN_NEXT_BASE = 32'h20000;
+
+  // the next job's reload must be issued within this many engine edges once it is due, and
+  // REPLAYING must be clear this many engine edges after the reload's last beat
+  localparam int DRAIN_ISSUE_LIMIT = 128;
+  localparam int DRAIN_CLEAR_EDGES = 16;
+
+  int drain_port_lead = 0;
+  longint drain_reload_edge = -1;
+  longint drain_start_edge = -1;
+  bit drain_replay_in_drain = 1'b0;
+
+  // Forked processes read module variables, as in order_release.
+  longint drain_data_edge = 0;
+  bit drain_irq_watch = 1'b0;
+  longint drain_irq_edge = -1;
+
+  // engine edges from a write presented on the port to its handshake
+  task automatic drain_measure_lead();
+    longint presented;
+    wait_half(1);
+    presented = eng_cycle;
+    csr_awaddr = IRQ_STATUS;
+    csr_wdata = 32'h0;
+    csr_wstrb = 4'hF;
+    csr_awvalid = 1'b1;
+    csr_wvalid = 1'b1;
+    for (int waited = 0; write_edge <= presented; waited++) begin
+      if (waited > 20) begin
+        fail("write presented on the register port is not taken");
+      end
+      @(half_tick);
+    end
+    drain_port_lead = int'(write_edge - presented);
+  endtask
+
+  // A write placed on a given clk_half edge, presented on the port and not through the server,
+  // because the server needs more lead than the register block has after a release.
+  task automatic drain_write_on_port(logic [11:0] address, logic [31:0] data, longint at_edge);
+    while (eng_cycle < at_edge - drain_port_lead) begin
+      @(half_tick);
+    end
+    if (eng_cycle != at_edge - drain_port_lead || csr_awvalid || csr_wvalid || write_request ||
+        csr_commands.size() > 0) begin
+      fail($sformatf("write to %h for engine edge %0d cannot be presented at edge %0d", address,
+                     at_edge, eng_cycle));
+    end
+    while (eng_cycle < at_edge) begin
+      csr_awaddr = address;
+      csr_wdata = data;
+      csr_wstrb = 4'hF;
+      csr_awvalid = 1'b1;
+      csr_wvalid = 1'b1;
+      @(half_tick);
+    end
+    if (write_edge != at_edge) begin
+      fail($sformatf("write to %h taken on engine edge %0d, placed for %0d", address, write_edge, at_edge));
+    end
+  endtask
+
+  // the bench side of a job start with the input held, for a block already built
+  task automatic drain_load(logic [31:0] base, int code);
+    job_expected = expected;
+    job_sequence_end = sequence_end;
+    job_sequence_tokens = sequence_tokens;
+    expected_code = code;
+    good_length = expected.size();
+    exact_job = (code == CODE_NONE);
+    consumer_clear();
+    input_hold = 1'b1;
+    load_input();
+    job_out_base = {32'h0, base};
+  endtask
+
+  // A job whose match at the end of the literals reads the marked word of bank 3 (bytes 12 to
+  // 15). Its reload gets its first beat latency clk_qtr cycles after the address handshake, and
+  // the reset pin falls 300 ps after that handshake for the minimum length. With arm_idle the
+  // injection is armed before the START, which needs an idle block. Otherwise the input waits
+  // for an arm after the START, because a scrubber pass that the START ends can still write.
+  task automatic drain_abort_reload(int domain, int literals, int latency, bit arm_idle);
+    job_clear();
+    generator_seed(bench_random());
+    add_sequence(literals, 8, literals - 12);
+    add_end(992);
+    out_stall_percent = 0;
+    input_stall_percent = 0;
+    refetch_arready_percent = 100;
+    refetch_rvalid_percent = 100;
+    refetch_hold_data = 1'b1;
+    drain_load(DRAIN_ABORTED_BASE, CODE_RESET_ABORT);
+    csr_write(STATUS, 32'h6);
+    csr_write(IRQ_STATUS, 32'h7);
+    if (arm_idle) begin
+      csr_write(ERR_INJECT, inject_value(3, 0));
+    end
+    csr_write(OUT_BASE_LO, DRAIN_ABORTED_BASE);
+    csr_write(OUT_BASE_HI, 32'h0);
+    job_active = 1'b1;
+    input_hold = !arm_idle;
+    csr_write(CTRL, 32'h1);
+    if (!arm_idle) begin
+      csr_write(ERR_INJECT, inject_value(3, 0));
+      input_hold = 1'b0;
+    end
+
+    for (int waited = 0; refetch_bursts == 0; waited++) begin
+      if (waited > 1000) begin
+        fail($sformatf("no window reload after the parity error at %0d bytes", literals));
+      end
+      @(qtr_tick);
+    end
+    drain_reload_edge = eng_cycle;
+    if (bursts[0].offset != 0) begin
+      fail($sformatf("window reload begins at byte %0d", bursts[0].offset));
+    end
+
+    drain_data_edge = drain_reload_edge + 4 * (latency - 2);
+    fork
+      begin
+        while (eng_cycle < drain_data_edge) begin
+          @(qtr_tick);
+        end
+        refetch_hold_data = 1'b0;
+      end
+    join_none
+    order_reset(domain);
+  endtask
+
+  // 1,500 literals, an 8-byte match that reads bytes 20 to 27 (the marked word of bank 5) and
+  // 992 literals, so the replay goes back to the checkpoint at 1,024
+  task automatic drain_replay_block();
+    job_clear();
+    generator_seed(bench_random());
+    add_sequence(1500, 8, 1480);
+    add_end(992);
+  endtask
+
+  // Polls STATUS from the START to the end of the job. REPLAYING must be clear while no replay
+  // can be pending (no drop beat and the output below first_mark), set from the drop beat until
+  // the reload has delivered its last beat, and clear again once that reload is over. The
+  // reload must be issued once the drop beat is in and the drain has ended.
+  task automatic drain_watch(int first_mark, int limit_half_cycles, string what);
+    logic [31:0] status;
+    longint started;
+    longint due_edge;
+    longint reloaded_edge;
+    bit drop_seen;
+
+    started = eng_cycle;
+    due_edge = -1;
+    reloaded_edge = -1;
+    drop_seen = 1'b0;
+    drain_replay_in_drain = 1'b0;
+    while (job_active) begin
+      if (eng_cycle - started > 2 * longint'(limit_half_cycles)) begin
+        csr_read(STATUS, status);
+        fail($sformatf("%s: job did not end, STATUS %h, %0d of %0d bytes out, %0d drops, %0d reload bursts, %0d drain beats owed",
+                       what, status, out_position, job_expected.size(), out_drops, refetch_bursts,
+                       drain_beats));
+      end
+      csr_read(STATUS, status);
+      if (!status[0] && !out_done) begin
+        fail($sformatf("%s: STATUS %h, BUSY clear before the last beat", what, status));
+      end
+      if (out_drops == 0 && out_position < first_mark && status[9]) begin
+        fail($sformatf("%s: STATUS %h, REPLAYING set with no replay of the running job, %0d drain beats owed",
+                       what, status, drain_beats));
+      end
+      if (drop_seen && refetch_beats < (refetch_end - refetch_start) / 32 && !status[9]) begin
+        fail($sformatf("%s: STATUS %h, REPLAYING clear while the replay waits for its reload (%0d of %0d beats, %0d drain beats owed)",
+                       what, status, refetch_beats, (refetch_end - refetch_start) / 32, drain_beats));
+      end
+      if (reloaded_edge >= 0 && read_edge >= reloaded_edge + DRAIN_CLEAR_EDGES && status[9]) begin
+        fail($sformatf("%s: STATUS %h, REPLAYING set %0d engine edges after the reload's last beat",
+                       what, status, read_edge - reloaded_edge));
+      end
+      if (drop_seen && reloaded_edge < 0 && refetch_beats == (refetch_end - refetch_start) / 32) begin
+        reloaded_edge = eng_cycle;
+      end
+      if (!drop_seen && out_drops > 0) begin
+        drop_seen = 1'b1;
+        drain_replay_in_drain = drain_beats > 0;
+      end
+      if (drop_seen && drain_beats == 0 && refetch_bursts == 0) begin
+        if (due_edge < 0) begin
+          due_edge = eng_cycle;
+        end else if (eng_cycle - due_edge > DRAIN_ISSUE_LIMIT) begin
+          fail($sformatf("%s: no reload issued %0d engine edges after the drop beat and the end of the drain (drain ended on edge %0d)",
+                         what, eng_cycle - due_edge, drain_end_edge));
+        end
+      end
+    end
+  endtask
+
+  // the job after the reset, started on start_edge or, with -1, as soon as the port takes it
+  task automatic drain_replay_after(longint start_edge, string what);
+    drain_replay_block();
+    drain_load(32'h0, CODE_NONE);
+    if (start_edge < 0) begin
+      logic [31:0] unused;
+      job_active = 1'b1;
+      csr_access(1'b1, CTRL, 32'h1, 4'hF, 1'b1, 1'b0, '0, "", unused);
+    end else begin
+      while (eng_cycle < start_edge - drain_port_lead) begin
+        @(half_tick);
+      end
+      job_active = 1'b1;
+      drain_write_on_port(CTRL, 32'h1, start_edge);
+    end
+    drain_start_edge = write_edge;
+    csr_write(ERR_INJECT, inject_value(5, 0));
+    input_hold = 1'b0;
+    drain_watch(1024, 3000, what);
+    finish_job(CODE_NONE, 1, 10);
+  endtask
+
+  task automatic drain_wait_end(string what);
+    for (int waited = 0; bursts.size() > 0 || refetch_hold_data; waited++) begin
+      if (waited > 2000) begin
+        fail($sformatf("%s: the drain does not end", what));
+      end
+      wait_half(1);
+    end
+  endtask
+
+  // the issue's sequence: an injection armed while idle, then the next job written as soon as
+  // the register block leaves reset, with its replay due while the drain still runs
+  task automatic drain_first_form();
+    logic [31:0] unused;
+    string what;
+
+    what = "job after rst_half_n in a reload";
+    wait_scrub_idle();
+    csr_write(CTRL, 32'h2);
+    wait_scrub_idle();
+    drain_abort_reload(HALF, 3500, 60, 1'b1);
+
+    csr_access(1'b1, ERR_INJECT, inject_value(5, 0), 4'hF, 1'b1, 1'b0, '0, "", unused);
+    csr_write(OUT_BASE_LO, DRAIN_NEXT_BASE);
+    drain_replay_block();
+    drain_load(DRAIN_NEXT_BASE, CODE_NONE);
+    job_active = 1'b1;
+    input_hold = 1'b0;
+    csr_write(CTRL, 32'h1);
+    drain_start_edge = write_edge;
+    drain_watch(1024, 3000, what);
+    if (!drain_replay_in_drain) begin
+      fail($sformatf("%s: the drop beat came after the drain had ended on edge %0d", what, drain_end_edge));
+    end
+    finish_job(CODE_NONE, 1, 10);
+    $display("%s: reload handshake on edge %0d, START on %0d, drain ended on %0d, replay reload of %0d beats",
+             what, drain_reload_edge, drain_start_edge, drain_end_edge, refetch_beats);
+    drain_wait_end(what);
+  endtask
+
+  // STATUS.BUSY must fall as many edges after the last beat as in a job with no drain behind it
+  task automatic drain_irq_start();
+    drain_irq_edge = -1;
+    drain_irq_watch = 1'b1;
+    fork
+      begin
+        while (drain_irq_watch && drain_irq_edge < 0) begin
+          @(half_tick);
+          if (csr_irq) begin
+            drain_irq_edge = eng_cycle;
+          end
+        end
+      end
+    join_none
+  endtask
+
+  task automatic drain_short_job();
+    int unsigned block_seed;
+    longint reference_lag;
+    longint lag;
+    logic [31:0] unused;
+    string what;
+
+    what = "job with no replay after rst_half_n in a reload";
+    block_seed = bench_random();
+
+    // reference
+    job_clear();
+    generator_seed(block_seed);
+    add_end(300);
+    csr_write(IRQ_STATUS, 32'h7);
+    csr_write(IRQ_ENABLE, 32'h1);
+    drain_irq_start();
+    run_job();
+    drain_irq_watch = 1'b0;
+    if (drain_irq_edge < 0) begin
+      fail("no DONE interrupt after the reference job");
+    end
+    reference_lag = drain_irq_edge - out_last_cycle;
+    csr_write(IRQ_ENABLE, 32'h0);
+    csr_write(IRQ_STATUS, 32'h7);
+
+    drain_abort_reload(HALF, 4500, 40, 1'b0);
+    csr_access(1'b1, IRQ_ENABLE, 32'h1, 4'hF, 1'b1, 1'b0, '0, "", unused);
+    job_clear();
+    generator_seed(block_seed);
+    add_end(300);
+    drain_load(32'h0, CODE_NONE);
+    drain_irq_start();
+    job_active = 1'b1;
+    input_hold = 1'b0;
+    csr_write(CTRL, 32'h1);
+    drain_start_edge = write_edge;
+    drain_watch(1 << 30, 2000, what);
+    for (int waited = 0; drain_irq_edge < 0; waited++) begin
+      if (waited > 200) begin
+        fail($sformatf("%s: no DONE interrupt %0d clk_half edges after the last beat", what, waited));
+      end
+      wait_half(1);
+    end
+    drain_irq_watch = 1'b0;
+    lag = drain_irq_edge - out_last_cycle;
+    $display("%s: START on edge %0d after the reload handshake on %0d, DONE %0d engine edges after the last beat (%0d with no drain), %0d drain beats still owed",
+             what, drain_start_edge, drain_reload_edge, lag, reference_lag, drain_beats);
+    if (lag != reference_lag) begin
+      fail($sformatf("%s: DONE %0d engine edges after the last beat, %0d in a job with no drain behind it, with %0d drain beats owed",
+                     what, lag, reference_lag, drain_beats));
+    end
+    if (drain_beats == 0 && (drain_end_edge < 0 || drain_end_edge <= drain_irq_edge)) begin
+      fail($sformatf("%s: the drain ended on edge %0d, before the job did", what, drain_end_edge));
+    end
+    finish_job(CODE_NONE, 0, 10);
+    csr_write(IRQ_ENABLE, 32'h0);
+    csr_write(IRQ_STATUS, 32'h7);
+    drain_wait_end(what);
+  endtask
+
+  // rst_eng_n or rst_qtr_n alone just after the reload's address handshake, then a job with a
+  // replay once the aborted job has ended
+  task automatic drain_other_domain(int domain);
+    int owed;
+    string what;
+    what = $sformatf("job after %s in a reload", order_domain_name(domain));
+    drain_abort_reload(domain, 3500, 60, 1'b0);
+    finish_job(CODE_RESET_ABORT, -1, 3000);
+    if (!out_error_end) begin
+      fail($sformatf("no drop beat with m_out_tlast after %s during the window reload",
+                     order_domain_name(domain)));
+    end
+    drain_replay_block();
+    drain_load(DRAIN_NEXT_BASE, CODE_NONE);
+    owed = drain_beats;
+    csr_write(STATUS, 32'h6);
+    csr_write(IRQ_STATUS, 32'h7);
+    csr_write(OUT_BASE_LO, DRAIN_NEXT_BASE);
+    csr_write(OUT_BASE_HI, 32'h0);
+    job_active = 1'b1;
+    csr_write(CTRL, 32'h1);
+    drain_start_edge = write_edge;
+    csr_write(ERR_INJECT, inject_value(5, 0));
+    input_hold = 1'b0;
+    drain_watch(1024, 3000, what);
+    finish_job(CODE_NONE, 1, 10);
+    $display("%s: reload handshake on edge %0d, next START on %0d, %0d drain beats owed then",
+             what, drain_reload_edge, drain_start_edge, owed);
+    drain_wait_end(what);
+  endtask
+
+  // The next job's START on every clk_half edge from the first one that the register block
+  // takes after the release up to one past the end of the drain. The first point finds that
+  // edge with a START presented as the reset ends.
+  task automatic drain_start_sweep();
+    longint offset;
+    longint first_offset;
+    longint last_offset;
+    int points;
+    int in_drain;
+    bit past_drain;
+
+    first_offset = -1;
+    points = 0;
+    in_drain = 0;
+    past_drain = 1'b0;
+    while (!past_drain) begin
+      watchdog_cycles = eng_cycle + 30000;
+      drain_abort_reload(HALF, 3500, 60, 1'b0);
+      if (first_offset < 0) begin
+        drain_replay_after(-1, "START as the reset ends");
+        first_offset = drain_start_edge - drain_reload_edge;
+      end else begin
+        offset = first_offset + 2 * points;
+        drain_replay_after(drain_reload_edge + offset,
+                           $sformatf("START %0d engine edges after the reload handshake", offset));
+      end
+      last_offset = drain_start_edge - drain_reload_edge;
+      past_drain = drain_end_edge < 0 || drain_start_edge > drain_end_edge;
+      in_drain += drain_replay_in_drain;
+      points++;
+      drain_wait_end("drain sweep");
+    end
+    $display("drain sweep: %0d starts from %0d to %0d engine edges after the reload handshake, %0d with the drop beat during the drain",
+             points, first_offset, last_offset, in_drain);
+    if (in_drain == 0) begin
+      fail("drain sweep: no job had its drop beat during the drain");
+    end
+  endtask
+
+  task automatic drain_cases();
+    int saved_stall;
+    int saved_skew;
+
+    saved_stall = csr_stall_percent;
+    saved_skew = csr_skew;
+    csr_stall_percent = 0;
+    csr_skew = 0;
+    watchdog_cycles = eng_cycle + 100000;
+    drain_measure_lead();
+
+    drain_first_form();
+    drain_short_job();
+    drain_other_domain(ENG);
+    drain_other_domain(QTR);
+    drain_start_sweep();
+
+    refetch_arready_percent = 70;
+    refetch_rvalid_percent = 70;
+    csr_stall_percent = saved_stall;
+    csr_skew = saved_skew;
+    small_job();
+  endtask
diff -u a/tb/lzd_tb_tests.svh b/tb/lzd_tb_tests.svh
--- a/tb/lzd_tb_tests.svh
+++ b/tb/lzd_tb_tests.svh
@@ -734,6 +734,7 @@
     reset_job(HALF, 1'b1);
     long_quarter_reset();
     outcome_reset_cases();
+    drain_cases();
   endtask
 
   // resets at their minimum length
