  // clock and reset unit

  task automatic clock_job(int bytes);
    job_clear();
    generator_seed(bench_random());
    add_random_sequences(bytes);
    run_job();
  endtask

  // the clock that is not at the root
  bit stray_running = 1'b0;
  int stray_period = 0;
  event stray_go;

  initial begin : stray_clock
    forever begin
      @(stray_go);
      while (stray_running) begin
        #(real'(stray_period / 2) / 1000.0);
        if (scan_root) begin
          clk_eng = stray_running;
        end else begin
          scan_clk = stray_running;
        end
        #(real'(stray_period - stray_period / 2) / 1000.0);
        if (scan_root) begin
          clk_eng = 1'b0;
        end else begin
          scan_clk = 1'b0;
        end
      end
    end
  end

  task automatic stray_start(int period);
    stray_period = period;
    stray_running = 1'b1;
    ->stray_go;
  endtask

  task automatic stray_stop();
    stray_running = 1'b0;
    #(real'(stray_period) / 1000.0 + 0.001);
  endtask

  // scan_clk running, then standing high, while clk_eng is the root
  task automatic scan_clock_in_func();
    logic [31:0] value;
    wait_eng(3);
    #0.237;
    stray_start(scan_period_ps);
    csr_write(IRQ_ENABLE, 32'h1);
    csr_expect(IRQ_ENABLE, 32'h1, 32'h7, "IRQ_ENABLE with scan_clk running in mode func");
    csr_write(IRQ_ENABLE, 32'h0);
    clock_job(600);
    stray_stop();

    scan_clk = 1'b1;
    csr_write(OUT_BASE_HI, 32'h5A);
    csr_expect(OUT_BASE_HI, 32'h5A, '1, "OUT_BASE_HI with scan_clk high in mode func");
    clock_job(300);
    wait_scrub_idle();
    csr_read(STATUS, value);
    if (value[0] || value[8]) begin
      fail($sformatf("STATUS %h after a job with scan_clk high in mode func", value));
    end
    scan_clk = 1'b0;
  endtask

  // clk_eng running, then standing high, while scan_clk is the root
  task automatic engine_clock_in_scan();
    if (!scan_root) begin
      fail("engine_clock_in_scan needs scan_clk at the root");
    end
    wait_eng(1);
    #0.311;
    stray_start(eng_period_ps);
    csr_write(OUT_BASE_HI, 32'hA5);
    csr_expect(OUT_BASE_HI, 32'hA5, '1, "OUT_BASE_HI with clk_eng running and scan_clk at the root");
    clock_job(200);
    stray_stop();

    clk_eng = 1'b1;
    csr_write(OUT_BASE_HI, 32'h3C);
    csr_expect(OUT_BASE_HI, 32'h3C, '1, "OUT_BASE_HI with clk_eng high and scan_clk at the root");
    clock_job(200);
    clk_eng = 1'b0;
  endtask

  // Release all three resets in the clk_eng cycle that ends at a clk_qtr edge and send no
  // clk_sync pulse after it. The restarted divider alone must then match the bench's phase,
  // which the edge check of every port output compares.
  task automatic aligned_release();
    sync_enable = 1'b0;
    @(qtr_tick);
    wait_eng(1);
    #0.211;
    rst_eng_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    repeat (6) @(qtr_tick);
    wait_eng(3);
    #0.311;
    rst_eng_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    wait_half(24);
    if (!edge_check_enable || near_any_reset()) begin
      fail("the edge check is off after the aligned release");
    end
    check_reset_values("after a release of all three resets on a clk_qtr edge");
    clock_job(400);
    parity_job(3, 2, 2000, 8, 0);
    sync_enable = 1'b1;
    wait_eng(8);
  endtask

  // rst_qtr_n held past the end of the job that it aborts and of the scrubber pass after it,
  // so that the block is idle at the release, then a clean job
  task automatic long_quarter_reset();
    job_clear();
    generator_seed(bench_random());
    add_workload(bench_random(), 8000);
    start_job(CODE_RESET_ABORT, -1);
    while (out_position < 1000) begin
      wait_half(1);
    end
    #0.217;
    rst_qtr_n = 1'b0;
    finish_job(CODE_RESET_ABORT, -1);
    if (!out_error_end) begin
      fail("no drop beat with m_out_tlast after a lone rst_qtr_n");
    end
    wait_scrub_idle();
    wait_half(16);
    #0.113;
    rst_qtr_n = 1'b1;
    wait_half(24);
    csr_write(IRQ_STATUS, 32'h7);
    clock_job(600);
  endtask
