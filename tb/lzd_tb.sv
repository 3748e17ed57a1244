`timescale 1ns / 1ps

module lzd_tb;
  import lzd_tb_pkg::*;

  localparam int BYPASS_DEPTH = 9 * lzd_pkg::COPY_BYTES + 4;
  localparam int BUFFER_BYTES = 1 << 20;

  // registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] OUT_BASE_LO = 12'h010;
  localparam logic [11:0] OUT_BASE_HI = 12'h014;
  localparam logic [11:0] OUT_BYTES = 12'h018;
  localparam logic [11:0] IN_BYTES = 12'h01C;
  localparam logic [11:0] REPLAYS = 12'h020;
  localparam logic [11:0] SCRUB_ERRORS = 12'h024;
  localparam logic [11:0] ERR_INJECT = 12'h028;
  localparam logic [11:0] VERSION = 12'h02C;

  localparam int CODE_NONE = 0;
  localparam int CODE_FORMAT = 1;
  localparam int CODE_OFFSET = 2;
  localparam int CODE_PARITY = 3;
  localparam int CODE_REFETCH = 4;
  localparam int CODE_RESET_ABORT = 5;

  localparam int ENG = 0;
  localparam int HALF = 1;
  localparam int QTR = 2;

  // design ports
  logic         clk_eng = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_eng_n = 1'b0;
  logic         rst_half_n = 1'b0;
  logic         rst_qtr_n = 1'b0;
  logic         clk_sync = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;
  logic [127:0] s_in_tdata = '0;
  logic [15:0]  s_in_tkeep = '0;
  logic         s_in_tlast = 1'b0;
  logic         s_in_tvalid = 1'b0;
  logic         s_in_tready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [11:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic         csr_irq;
  logic [255:0] m_out_tdata;
  logic [31:0]  m_out_tkeep;
  logic [1:0]   m_out_tuser;
  logic         m_out_tlast;
  logic         m_out_tvalid;
  logic         m_out_tready = 1'b0;
  logic [3:0]   m_rf_arid;
  logic [63:0]  m_rf_araddr;
  logic [7:0]   m_rf_arlen;
  logic [2:0]   m_rf_arsize;
  logic [1:0]   m_rf_arburst;
  logic         m_rf_arvalid;
  logic         m_rf_arready = 1'b0;
  logic [3:0]   m_rf_rid = '0;
  logic [255:0] m_rf_rdata = '0;
  logic [1:0]   m_rf_rresp = '0;
  logic         m_rf_rlast = 1'b0;
  logic         m_rf_rvalid = 1'b0;
  logic         m_rf_rready;

  lzd_engine dut (
    .clk_eng     (clk_eng),
    .scan_clk    (scan_clk),
    .rst_eng_n   (rst_eng_n),
    .rst_half_n  (rst_half_n),
    .rst_qtr_n   (rst_qtr_n),
    .clk_sync    (clk_sync),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .s_in_tdata  (s_in_tdata),
    .s_in_tkeep  (s_in_tkeep),
    .s_in_tlast  (s_in_tlast),
    .s_in_tvalid (s_in_tvalid),
    .s_in_tready (s_in_tready),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_irq     (csr_irq),
    .m_out_tdata (m_out_tdata),
    .m_out_tkeep (m_out_tkeep),
    .m_out_tuser (m_out_tuser),
    .m_out_tlast (m_out_tlast),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_rf_arid   (m_rf_arid),
    .m_rf_araddr (m_rf_araddr),
    .m_rf_arlen  (m_rf_arlen),
    .m_rf_arsize (m_rf_arsize),
    .m_rf_arburst(m_rf_arburst),
    .m_rf_arvalid(m_rf_arvalid),
    .m_rf_arready(m_rf_arready),
    .m_rf_rid    (m_rf_rid),
    .m_rf_rdata  (m_rf_rdata),
    .m_rf_rresp  (m_rf_rresp),
    .m_rf_rlast  (m_rf_rlast),
    .m_rf_rvalid (m_rf_rvalid),
    .m_rf_rready (m_rf_rready)
  );

  // run control
  string test_name = "";
  int unsigned seed = 1;
  int unsigned bench_state = 32'h2545F491;
  longint watchdog_cycles = 400000;
  bit dump = 1'b0;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (test %s, engine cycle %0d, %0t)", message, test_name, eng_cycle, $time);
    $finish;
  endtask

  function automatic int unsigned bench_random();
    int unsigned x;
    x = bench_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    bench_state = x;
    return x;
  endfunction

  function automatic bit chance(int percent);
    return (bench_random() % 100) < percent;
  endfunction

  function automatic int bench_uniform(int low, int high);
    return low + int'(bench_random() % (high - low + 1));
  endfunction

  // clocks
  real period_ns = 0.943;
  int period_ps = 943;
  int high_ps = 471;
  int eng_period_ps = 943;
  int scan_period_ps = 10000;
  bit scan_root = 1'b0;
  bit scan_request = 1'b0;
  int drive_ps = 100;
  int guard_ps = 60;
  longint eng_cycle = 0;
  int phase_offset = 0;
  bit sync_enable = 1'b1;
  int sync_every = 1;
  bit edge_check_enable = 1'b1;
  event eng_tick;
  event half_tick;
  event qtr_tick;

  function automatic bit is_half(longint edge_number);
    return ((edge_number + phase_offset) % 2) == 0;
  endfunction

  function automatic bit is_qtr(longint edge_number);
    return ((edge_number + phase_offset) % 4) == 0;
  endfunction

  function automatic bit is_sync_edge(longint edge_number);
    return is_qtr(edge_number) && (((edge_number + phase_offset) / 4) % sync_every == 0);
  endfunction

  // reset tracking, in engine cycles at the sample points
  int low_cycles [3] = '{0, 0, 0};
  int high_cycles [3] = '{1000, 1000, 1000};
  int last_low_length [3] = '{0, 0, 0};

  function automatic logic reset_pin(int domain);
    case (domain)
      ENG: return rst_eng_n;
      HALF: return rst_half_n;
      default: return rst_qtr_n;
    endcase
  endfunction

  // the logic behind the port is certainly in reset
  function automatic bit in_reset(int domain);
    return (low_cycles[domain] >= 10) || (low_cycles[domain] == 0 && high_cycles[domain] <= 2 && last_low_length[domain] >= 10);
  endfunction

  function automatic bit near_reset(int domain);
    return (low_cycles[domain] > 0) || (high_cycles[domain] < 40);
  endfunction

  function automatic bit near_any_reset();
    return near_reset(ENG) || near_reset(HALF) || near_reset(QTR);
  endfunction

  // job state seen by the bench
  bit job_active = 1'b0;
  int idle_grace = 0;
  logic [63:0] job_out_base = '0;
  int expected_code = 0;
  int good_length = 0;
  bit exact_job = 1'b1;
  byte unsigned job_expected[$];
  int job_sequence_end[$];
  int job_sequence_tokens[$];

  // compressed input source
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } input_beat_t;

  input_beat_t input_queue[$];
  int input_stall_percent = 0;
  bit input_hold = 1'b0;
  longint input_bytes = 0;
  bit input_last_seen = 1'b0;
  bit input_accept = 1'b0;

  // output consumer
  byte unsigned out_buffer [BUFFER_BYTES];
  int out_position = 0;
  int out_mark = 0;
  int out_marks = 0;
  bit out_done = 1'b0;
  bit out_error_end = 1'b0;
  int out_drops = 0;
  longint out_bytes = 0;
  longint out_first_cycle = -1;
  longint out_last_cycle = -1;
  real out_first_time = 0.0;
  real out_last_time = 0.0;
  int out_stall_percent = 0;
  bit out_hold_drop = 1'b0;
  int out_hold_mark_at = -1;
  int out_hold_mark_cycles = 0;
  bit out_drop_presented = 1'b0;
  bit out_hold_last = 1'b0;
  bit out_last_presented = 1'b0;
  bit out_mark_held = 1'b0;
  bit out_accept = 1'b0;
  logic [255:0] out_last_data = '0;
  logic [31:0]  out_last_keep = '0;
  logic [1:0]   out_last_user = '0;
  logic         out_last_last = 1'b0;
  logic         out_last_valid = 1'b0;
  logic         out_last_ready = 1'b0;
  event out_drop_event;
  event out_end_event;

  // visibility of the consumer's buffer on the refetch port
  int visible_position = 0;
  int visible_delay = 0;
  longint visible_at[$];
  int visible_up_to[$];

  // refetch slave
  typedef struct {
    longint offset;
    int beats;
  } burst_t;

  burst_t bursts[$];
  int burst_beat = 0;
  bit refetch_allowed = 1'b0;
  int refetch_start = 0;
  int refetch_end = 0;
  int refetch_next_address = 0;
  int refetch_next_data = 0;
  bit refetch_check_pending = 1'b0;
  int refetch_beats = 0;
  int refetch_bursts = 0;
  int refetch_error_beat = -1;
  bit refetch_error_seen = 1'b0;
  int refetch_arready_percent = 70;
  int refetch_rvalid_percent = 70;
  bit refetch_hold_data = 1'b0;
  logic [63:0] rf_last_addr = '0;
  logic [7:0]  rf_last_len = '0;
  logic        rf_last_arvalid = 1'b0;
  logic        rf_last_arready = 1'b0;
  bit refetch_accept_address = 1'b0;
  bit refetch_accept_data = 1'b0;

  // register master
  bit write_request = 1'b0;
  bit write_done = 1'b0;
  bit write_address_sent = 1'b0;
  bit write_data_sent = 1'b0;
  bit write_response_due = 1'b0;
  bit write_aborted = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  longint write_edge = 0;
  bit read_request = 1'b0;
  bit read_done = 1'b0;
  bit read_address_sent = 1'b0;
  bit read_response_due = 1'b0;
  bit read_aborted = 1'b0;
  logic [11:0] read_address = '0;
  logic [31:0] read_result = '0;
  longint read_edge = 0;
  int csr_stall_percent = 0;
  int csr_skew = 0;
  logic [31:0] irq_enable_shadow = '0;
  int irq_grace = 0;
  bit csr_handshake_write = 1'b0;
  bit csr_handshake_read = 1'b0;
  logic csr_last_bvalid = 1'b0;
  logic csr_last_rvalid = 1'b0;
  logic csr_last_bready = 1'b0;
  logic csr_last_rready = 1'b0;
  logic [31:0] csr_last_rdata = '0;
  logic csr_last_awready = 1'b0;

  // outputs of each domain, for the edge check
  logic [511:0] half_outputs_last = '0;
  logic [127:0] quarter_outputs_last = '0;

  function automatic logic [511:0] half_outputs();
    return {s_in_tready, csr_awready, csr_wready, csr_bresp, csr_bvalid, csr_arready, csr_rdata,
            csr_rresp, csr_rvalid, csr_irq, m_out_tdata[191:0], m_out_tkeep, m_out_tuser, m_out_tlast,
            m_out_tvalid, m_out_tdata[255:192]};
  endfunction

  function automatic logic [127:0] quarter_outputs();
    return {m_rf_arid, m_rf_araddr, m_rf_arlen, m_rf_arsize, m_rf_arburst, m_rf_arvalid, m_rf_rready};
  endfunction

  function automatic int ones(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic int ones16(logic [15:0] value);
    return ones({16'd0, value});
  endfunction

  // sample point of every engine cycle
  task automatic sample_engine(longint edge_number);
    for (int domain = 0; domain < 3; domain++) begin
      if (reset_pin(domain) == 1'b0) begin
        low_cycles[domain]++;
        high_cycles[domain] = 0;
      end else begin
        if (low_cycles[domain] > 0) begin
          last_low_length[domain] = low_cycles[domain];
        end
        low_cycles[domain] = 0;
        if (high_cycles[domain] < 1000000) begin
          high_cycles[domain]++;
        end
      end
    end

    // outputs change only just after their own domain's edges
    if (edge_check_enable && !near_any_reset()) begin
      if (!is_half(edge_number - 1) && half_outputs() !== half_outputs_last) begin
        fail("a clk_half output changed after an engine edge that is not a clk_half edge");
      end
      if (!is_qtr(edge_number - 1) && quarter_outputs() !== quarter_outputs_last) begin
        fail("an m_rf output changed after an engine edge that is not a clk_qtr edge");
      end
    end
    half_outputs_last = half_outputs();
    quarter_outputs_last = quarter_outputs();

    // idle values in reset
    if (in_reset(HALF)) begin
      if (s_in_tready || csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid ||
          m_out_tvalid || csr_irq) begin
        fail($sformatf("a clk_half port is active while rst_half_n holds it in reset: %b",
                       {s_in_tready, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid,
                        m_out_tvalid, csr_irq}));
      end
    end
    if (in_reset(QTR)) begin
      if (m_rf_arvalid || m_rf_rready) begin
        fail("an m_rf port is active while rst_qtr_n holds it in reset");
      end
    end

    // buffer writes become visible to the refetch port
    while (visible_at.size() > 0 && visible_at[0] <= edge_number) begin
      void'(visible_at.pop_front());
      visible_position = visible_up_to.pop_front();
    end
  endtask

  // sample point before a clk_half edge
  task automatic sample_half(longint edge_number);
    input_accept = s_in_tvalid && s_in_tready;
    out_accept = m_out_tvalid && m_out_tready;

    // idle outside a job
    if (!job_active && idle_grace == 0 && !near_any_reset()) begin
      if (s_in_tready) begin
        fail("s_in_tready is high outside a job");
      end
      if (m_out_tvalid) begin
        fail("m_out_tvalid is high outside a job");
      end
    end
    if (idle_grace > 0) begin
      idle_grace--;
    end

    // interrupt line against the enable mask
    if (irq_grace > 0) begin
      irq_grace--;
    end else if (irq_enable_shadow[2:0] == 3'd0 && csr_irq && !near_reset(HALF)) begin
      fail("csr_irq is high with every interrupt disabled");
    end

    check_csr(edge_number);
    check_output(edge_number);

    if (input_accept) begin
      if (!job_active) begin
        fail("s_in beat accepted outside a job");
      end
      if (input_last_seen) begin
        fail("s_in beat accepted after the block's last beat");
      end
      input_bytes += ones16(s_in_tkeep);
      if (s_in_tlast) begin
        input_last_seen = 1'b1;
      end
      void'(input_queue.pop_front());
    end

    if (job_active && out_done && input_last_seen) begin
      job_active = 1'b0;
      idle_grace = 3;
    end
  endtask

  // register port checks and the master's handshakes
  task automatic check_csr(longint edge_number);
    bit checking;
    bit address_handshake;
    bit data_handshake;

    checking = !near_reset(HALF);
    if (checking) begin
      if (csr_awready !== csr_wready) begin
        fail("csr_awready and csr_wready differ");
      end
      if (csr_awready && !(csr_awvalid && csr_wvalid)) begin
        fail("csr_awready is high without both address and data presented");
      end
      if (csr_awready && csr_last_awready) begin
        fail("csr_awready is high for two cycles");
      end
      if (csr_awready && (write_response_due || csr_bvalid)) begin
        fail("a second write was accepted before the first one's response");
      end
      if (csr_bvalid && !write_response_due) begin
        fail("csr_bvalid without an outstanding write");
      end
      if (csr_rvalid && !read_response_due) begin
        fail("csr_rvalid without an outstanding read");
      end
      if (csr_handshake_write && !csr_bvalid) begin
        fail("csr_bvalid does not follow on the edge after the write was accepted");
      end
      if (csr_handshake_read && !csr_rvalid) begin
        fail("csr_rvalid does not follow on the edge after csr_arready");
      end
      if (csr_last_bvalid && !csr_last_bready && !csr_bvalid) begin
        fail("csr_bvalid withdrawn before csr_bready");
      end
      if (csr_last_rvalid && !csr_last_rready && (!csr_rvalid || csr_rdata !== csr_last_rdata)) begin
        fail("csr_rvalid withdrawn or csr_rdata changed before csr_rready");
      end
      if (csr_bvalid && csr_bresp != 2'b00) begin
        fail("csr_bresp is not OKAY");
      end
      if (csr_rvalid && csr_rresp != 2'b00) begin
        fail("csr_rresp is not OKAY");
      end
    end
    csr_last_awready = csr_awready;

    address_handshake = csr_awvalid && csr_awready;
    data_handshake = csr_wvalid && csr_wready;
    csr_handshake_write = address_handshake && data_handshake;
    if (csr_handshake_write) begin
      write_address_sent = 1'b1;
      write_data_sent = 1'b1;
      write_response_due = 1'b1;
      write_edge = edge_number;
      if (write_address == IRQ_ENABLE) begin
        irq_grace = 3;
      end
    end
    if (csr_bvalid && csr_bready && write_response_due) begin
      write_response_due = 1'b0;
      write_request = 1'b0;
      write_done = 1'b1;
    end

    csr_handshake_read = csr_arvalid && csr_arready;
    if (csr_handshake_read) begin
      read_address_sent = 1'b1;
      read_response_due = 1'b1;
      read_edge = edge_number;
    end
    if (csr_rvalid && csr_rready && read_response_due) begin
      read_response_due = 1'b0;
      read_request = 1'b0;
      read_result = csr_rdata;
      read_done = 1'b1;
    end

    csr_last_bvalid = csr_bvalid;
    csr_last_bready = csr_bready;
    csr_last_rvalid = csr_rvalid;
    csr_last_rready = csr_rready;
    csr_last_rdata = csr_rdata;
  endtask

  // output stream checks and the consumer
  task automatic check_output(longint edge_number);
    int kept;
    int position;

    if (out_last_valid && !out_last_ready && !near_reset(HALF)) begin
      if (!m_out_tvalid) begin
        fail("m_out_tvalid withdrawn before m_out_tready");
      end
      if (m_out_tdata !== out_last_data || m_out_tkeep !== out_last_keep ||
          m_out_tuser !== out_last_user || m_out_tlast !== out_last_last) begin
        fail("m_out payload changed while waiting for m_out_tready");
      end
    end
    out_last_valid = m_out_tvalid;
    out_last_ready = m_out_tready;
    out_last_data = m_out_tdata;
    out_last_keep = m_out_tkeep;
    out_last_user = m_out_tuser;
    out_last_last = m_out_tlast;

    if (!out_accept) begin
      return;
    end

    kept = ones(m_out_tkeep);
    if (kept != 0 && m_out_tkeep !== 32'((64'd1 << kept) - 1)) begin
      fail($sformatf("m_out_tkeep %h is not contiguous from byte 0", m_out_tkeep));
    end
    if (!job_active) begin
      fail("m_out beat accepted outside a job");
    end
    if (out_done) begin
      fail("m_out beat accepted after the job's last beat");
    end
    out_bytes += kept;

    // drop beat
    if (m_out_tuser[1]) begin
      if (kept != 0) begin
        fail("drop beat with kept bytes");
      end
      if (m_out_tuser[0]) begin
        fail("drop beat with a checkpoint mark");
      end
      out_position = out_mark;
      discard_visible(out_mark);
      if (m_out_tlast) begin
        out_done = 1'b1;
        out_error_end = 1'b1;
        ->out_end_event;
      end else begin
        out_drops++;
        refetch_start = (out_mark > WINDOW) ? out_mark - WINDOW : 0;
        refetch_end = out_mark;
        refetch_next_address = refetch_start;
        refetch_next_data = refetch_start;
        refetch_allowed = 1'b1;
        refetch_check_pending = 1'b1;
        ->out_drop_event;
      end
      return;
    end

    // end beat of a job with no output
    if (m_out_tlast && kept == 0) begin
      if (m_out_tuser != 2'b00) begin
        fail("end beat with m_out_tuser set");
      end
      if (out_position != 0) begin
        fail("end beat after output bytes");
      end
      out_done = 1'b1;
      ->out_end_event;
      return;
    end

    if (kept == 0) begin
      fail("beat with no kept bytes that is neither a drop beat nor an end beat");
    end
    if (!m_out_tlast && kept != 32) begin
      fail($sformatf("partial beat of %0d bytes before the end of the job", kept));
    end
    if (m_out_tlast && m_out_tuser[0]) begin
      fail("checkpoint mark on the last beat");
    end
    if (refetch_check_pending) begin
      if (refetch_next_data != refetch_end && !refetch_error_seen) begin
        fail($sformatf("output resumed after a drop with the window reload at %0d of %0d..%0d",
                       refetch_next_data, refetch_start, refetch_end));
      end
      refetch_check_pending = 1'b0;
    end

    for (int k = 0; k < kept; k++) begin
      position = out_position + k;
      if (position >= BUFFER_BYTES) begin
        fail("output beyond the consumer's buffer");
      end
      if (exact_job && position >= job_expected.size()) begin
        fail($sformatf("output byte %0d beyond the expected %0d bytes", position, job_expected.size()));
      end
      if (position < good_length && m_out_tdata[8 * k +: 8] != job_expected[position]) begin
        fail($sformatf("output byte %0d is %h, expected %h", position, m_out_tdata[8 * k +: 8],
                       job_expected[position]));
      end
      out_buffer[position] = m_out_tdata[8 * k +: 8];
    end
    out_position += kept;
    if (visible_delay == 0) begin
      visible_position = out_position;
    end else begin
      visible_at.push_back(edge_number + visible_delay);
      visible_up_to.push_back(out_position);
    end

    if (out_first_cycle < 0) begin
      out_first_cycle = edge_number;
      out_first_time = $realtime;
    end
    out_last_cycle = edge_number;
    out_last_time = $realtime;

    if (m_out_tuser[0]) begin
      check_early_mark();
      out_mark = out_position;
      out_marks++;
    end else if (!m_out_tlast && out_position - out_mark >= 1024) begin
      fail($sformatf("no checkpoint mark on the beat ending at %0d, last mark at %0d", out_position,
                     out_mark));
    end

    if (m_out_tlast) begin
      if (exact_job && out_position != job_expected.size()) begin
        fail($sformatf("last beat at %0d bytes, expected %0d", out_position, job_expected.size()));
      end
      out_done = 1'b1;
      ->out_end_event;
    end
  endtask

  // A mark less than 1,024 bytes after the previous one needs 96 entries of one queue since
  // then. The literal entries are bounded by the bytes between the marks, the match entries by
  // the tokens of every sequence that overlaps them.
  function automatic int tokens_between(int first, int last);
    int low;
    int high;
    int middle;
    int total;
    low = 0;
    high = job_sequence_end.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (job_sequence_end[middle] > first) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    total = 0;
    for (int i = low; i < job_sequence_end.size(); i++) begin
      if (i > 0 && job_sequence_end[i - 1] > last) begin
        break;
      end
      total += job_sequence_tokens[i];
    end
    return total;
  endfunction

  task automatic check_early_mark();
    int distance;
    int match_entries;
    int literal_entries;
    distance = out_position - out_mark;
    if (distance >= 1024) begin
      return;
    end
    match_entries = tokens_between(out_mark, out_position) + 2;
    literal_entries = distance / 16 + 2;
    if (match_entries < 96 && literal_entries < 96) begin
      fail($sformatf("checkpoint mark at %0d, %0d bytes after the previous one at %0d, with at most %0d match queue entries between them",
                     out_position, distance, out_mark, match_entries));
    end
  endtask

  function automatic void discard_visible(int mark);
    if (visible_position > mark) begin
      visible_position = mark;
    end
    for (int i = visible_up_to.size() - 1; i >= 0; i--) begin
      if (visible_up_to[i] > mark) begin
        visible_up_to.delete(i);
        visible_at.delete(i);
      end
    end
  endfunction

  // sample point before a clk_qtr edge
  task automatic sample_quarter(longint edge_number);
    int beats;
    longint offset;

    refetch_accept_address = m_rf_arvalid && m_rf_arready;
    refetch_accept_data = m_rf_rvalid && m_rf_rready;

    if (near_reset(QTR)) begin
      rf_last_arvalid = 1'b0;
    end

    if (rf_last_arvalid && !rf_last_arready) begin
      if (!m_rf_arvalid) begin
        fail("m_rf_arvalid withdrawn before m_rf_arready");
      end
      if (m_rf_araddr !== rf_last_addr || m_rf_arlen !== rf_last_len) begin
        fail("m_rf address phase changed while waiting for m_rf_arready");
      end
    end
    if (m_rf_arvalid && !rf_last_arvalid && !refetch_allowed && !near_reset(QTR)) begin
      fail("m_rf read issued without an accepted drop beat");
    end
    rf_last_arvalid = m_rf_arvalid;
    rf_last_arready = m_rf_arready;
    rf_last_addr = m_rf_araddr;
    rf_last_len = m_rf_arlen;

    if (m_rf_arvalid) begin
      if (m_rf_arid != 4'd0 || m_rf_arsize != 3'd5 || m_rf_arburst != 2'b01) begin
        fail($sformatf("m_rf address phase with arid %0d, arsize %0d, arburst %0d", m_rf_arid,
                       m_rf_arsize, m_rf_arburst));
      end
    end

    // error response: m_rf_rready stays high until every issued beat has arrived
    if (refetch_error_seen && bursts.size() > 0 && !m_rf_rready && !near_reset(QTR)) begin
      fail("m_rf_rready low after an error response with beats still owed");
    end

    if (refetch_accept_address) begin
      beats = int'(m_rf_arlen) + 1;
      offset = longint'(m_rf_araddr - job_out_base);
      if (m_rf_araddr[4:0] != 5'd0) begin
        fail("m_rf_araddr not aligned to a 32-byte beat");
      end
      if (m_rf_arlen > 8'd127) begin
        fail("m_rf burst longer than 128 beats");
      end
      if (int'(m_rf_araddr[11:0]) + beats * 32 > 4096) begin
        fail($sformatf("m_rf burst at %h of %0d beats crosses 4 KiB", m_rf_araddr, beats));
      end
      if (offset != longint'(refetch_next_address)) begin
        fail($sformatf("m_rf read at byte %0d, expected the window reload to go on at %0d", offset,
                       refetch_next_address));
      end
      if (offset + beats * 32 > longint'(refetch_end)) begin
        fail($sformatf("m_rf read up to byte %0d beyond the checkpoint at %0d", offset + beats * 32,
                       refetch_end));
      end
      if (offset + beats * 32 > longint'(visible_position)) begin
        fail("m_rf read of bytes that the consumer has not made readable");
      end
      if (bursts.size() >= 2) begin
        fail("more than two m_rf bursts outstanding");
      end
      bursts.push_back('{offset: offset, beats: beats});
      refetch_next_address += beats * 32;
      refetch_bursts++;
    end

    if (refetch_accept_data) begin
      if (bursts.size() == 0) begin
        fail("m_rf data without a burst");
      end
      if (m_rf_rresp != 2'b00) begin
        refetch_error_seen = 1'b1;
      end
      refetch_next_data += 32;
      refetch_beats++;
      burst_beat++;
      if (burst_beat == bursts[0].beats) begin
        void'(bursts.pop_front());
        burst_beat = 0;
      end
    end
  endtask

  // drive point after a clk_half edge
  task automatic drive_half();
    if (rst_half_n == 1'b0) begin
      s_in_tvalid = 1'b0;
      input_queue.delete();
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_arvalid = 1'b0;
      csr_bready = 1'b0;
      csr_rready = 1'b0;
      m_out_tready = 1'b0;
      if (write_request) begin
        write_aborted = 1'b1;
        write_request = 1'b0;
      end
      if (read_request) begin
        read_aborted = 1'b1;
        read_request = 1'b0;
      end
      write_response_due = 1'b0;
      read_response_due = 1'b0;
      job_active = 1'b0;
      irq_enable_shadow = '0;
      return;
    end

    // source
    if (!s_in_tvalid || input_accept) begin
      if (input_queue.size() > 0 && !input_hold && !chance(input_stall_percent)) begin
        s_in_tdata = input_queue[0].data;
        s_in_tkeep = input_queue[0].keep;
        s_in_tlast = input_queue[0].last;
        s_in_tvalid = 1'b1;
      end else begin
        s_in_tvalid = 1'b0;
        s_in_tdata = {4{bench_random()}};
        s_in_tkeep = 16'(bench_random());
        s_in_tlast = 1'(bench_random());
      end
    end
    input_accept = 1'b0;

    // consumer
    m_out_tready = !chance(out_stall_percent);
    out_drop_presented = m_out_tvalid && m_out_tuser[1] && !m_out_tlast;
    if (out_drop_presented && out_hold_drop) begin
      m_out_tready = 1'b0;
    end
    out_last_presented = m_out_tvalid && m_out_tlast && !m_out_tuser[1];
    if (out_last_presented && out_hold_last) begin
      m_out_tready = 1'b0;
    end
    if (m_out_tvalid && m_out_tuser[1] && visible_position < out_mark) begin
      m_out_tready = 1'b0;
    end
    if (m_out_tvalid && m_out_tuser[0] && out_hold_mark_cycles > 0 &&
        (out_hold_mark_at < 0 || out_position + 32 == out_hold_mark_at)) begin
      m_out_tready = 1'b0;
      out_mark_held = 1'b1;
      out_hold_mark_cycles--;
    end
    out_accept = 1'b0;

    // register master
    if (csr_handshake_write) begin
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
    end
    if (write_request && !write_address_sent && !csr_awvalid && !csr_wvalid) begin
      csr_awaddr = write_address;
      csr_wdata = write_data;
      csr_wstrb = write_strobe;
      csr_awvalid = 1'b1;
      csr_wvalid = 1'b1;
      if (csr_skew > 0 && chance(50)) begin
        if (chance(50)) begin
          csr_awvalid = 1'b0;
        end else begin
          csr_wvalid = 1'b0;
        end
      end
    end else if (write_request && !write_address_sent) begin
      csr_awvalid = 1'b1;
      csr_wvalid = 1'b1;
    end
    csr_bready = !chance(csr_stall_percent);

    if (csr_handshake_read) begin
      csr_arvalid = 1'b0;
    end
    if (read_request && !read_address_sent && !csr_arvalid) begin
      csr_araddr = read_address;
      csr_arvalid = 1'b1;
    end
    csr_rready = !chance(csr_stall_percent);
  endtask

  // drive point after a clk_qtr edge
  task automatic drive_quarter();
    longint offset;
    logic [255:0] data;

    if (rst_qtr_n == 1'b0) begin
      m_rf_arready = 1'b0;
      m_rf_rvalid = 1'b0;
      m_rf_rlast = 1'b0;
      bursts.delete();
      burst_beat = 0;
      return;
    end

    m_rf_arready = chance(refetch_arready_percent);

    if (m_rf_rvalid && !refetch_accept_data) begin
      refetch_accept_data = 1'b0;
      return;
    end
    refetch_accept_data = 1'b0;
    if (bursts.size() > 0 && !refetch_hold_data && chance(refetch_rvalid_percent)) begin
      offset = bursts[0].offset + 32 * burst_beat;
      for (int k = 0; k < 32; k++) begin
        data[8 * k +: 8] = (offset + k < BUFFER_BYTES) ? out_buffer[offset + k] : 8'hEE;
      end
      m_rf_rdata = data;
      m_rf_rid = 4'd0;
      m_rf_rlast = (burst_beat == bursts[0].beats - 1);
      m_rf_rresp = (refetch_beats == refetch_error_beat) ? 2'b10 : 2'b00;
      m_rf_rvalid = 1'b1;
    end else begin
      m_rf_rvalid = 1'b0;
      m_rf_rdata = {8{bench_random()}};
      m_rf_rlast = 1'(bench_random());
      m_rf_rresp = 2'(bench_random());
    end
  endtask

  // clock generator and the bench's own clk_half and clk_qtr
  initial begin : clock_generator
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
    eng_period_ps = period_ps;
    high_ps = period_ps / 2;
    forever begin
      // the root mux changes over while both clocks are low, and clk_eng stops
      if (scan_request != scan_root) begin
        scan_root = scan_request;
        scan_mode = scan_root;
        period_ps = scan_root ? scan_period_ps : eng_period_ps;
        high_ps = period_ps / 2;
      end
      if (scan_root) begin
        scan_clk = 1'b1;
      end else begin
        clk_eng = 1'b1;
      end
      eng_cycle++;
      #(real'(drive_ps) / 1000.0);
      clk_sync = sync_enable && is_sync_edge(eng_cycle + 1);
      if (is_half(eng_cycle)) begin
        drive_half();
      end
      if (is_qtr(eng_cycle)) begin
        drive_quarter();
      end
      ->eng_tick;
      if (is_half(eng_cycle)) begin
        ->half_tick;
      end
      if (is_qtr(eng_cycle)) begin
        ->qtr_tick;
      end
      #(real'(high_ps - drive_ps) / 1000.0);
      // only the root clock falls here, so a test can run the other one
      if (scan_root) begin
        scan_clk = 1'b0;
      end else begin
        clk_eng = 1'b0;
      end
      #(real'(period_ps - high_ps - guard_ps) / 1000.0);
      sample_engine(eng_cycle + 1);
      if (is_half(eng_cycle + 1)) begin
        sample_half(eng_cycle + 1);
      end
      if (is_qtr(eng_cycle + 1)) begin
        sample_quarter(eng_cycle + 1);
      end
      #(real'(guard_ps) / 1000.0);
    end
  end

  // waits
  task automatic wait_half(int count);
    repeat (count) @(half_tick);
  endtask

  task automatic wait_eng(int count);
    repeat (count) @(eng_tick);
  endtask

  // register accesses go through one server process, so each call site stays small
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit check;
    logic [31:0] mask;
    string what;
  } csr_command_t;

  csr_command_t csr_commands[$];
  int csr_issued = 0;
  int csr_completed = 0;
  logic [31:0] csr_result = '0;
  event csr_queued;
  event csr_answered;

  task automatic csr_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            bit now, bit check, logic [31:0] mask, string what,
                            output logic [31:0] result);
    int ticket;
    if (!now) begin
      @(half_tick);
    end
    ticket = csr_issued;
    csr_issued++;
    csr_commands.push_back('{write: write, address: address, data: data, strobe: strobe, check: check,
                             mask: mask, what: what});
    ->csr_queued;
    // Waits go through shared events. The simulator gives each wait on an expression its
    // own trigger, checked at every evaluation, and this task is inlined at every call.
    while (csr_completed <= ticket) begin
      @(csr_answered);
    end
    result = csr_result;
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    csr_access(1'b1, address, data, strobe, 1'b0, 1'b0, '0, "", unused);
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, '0, 1'b0, 1'b0, '0, "", data);
  endtask

  // presented at the next clk_half drive point, which may be the first one after a reset
  task automatic csr_read_now(logic [11:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, '0, 1'b1, 1'b0, '0, "", data);
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] unused;
    csr_access(1'b0, address, value, '0, 1'b0, 1'b1, mask, what, unused);
  endtask

  initial begin : csr_server
    csr_command_t command;
    int waited;
    forever begin
      while (csr_commands.size() == 0) begin
        @(csr_queued);
      end
      command = csr_commands.pop_front();
      waited = 0;
      if (command.write) begin
        write_address = command.address;
        write_data = command.data;
        write_strobe = command.strobe;
        write_address_sent = 1'b0;
        write_data_sent = 1'b0;
        write_done = 1'b0;
        write_aborted = 1'b0;
        write_request = 1'b1;
        while (!write_done && !write_aborted) begin
          @(half_tick);
          waited++;
          if (waited > 200) begin
            fail($sformatf("register write to %h not answered", command.address));
          end
        end
        if (command.address == IRQ_ENABLE && !write_aborted) begin
          irq_enable_shadow = (irq_enable_shadow & ~strobe_mask(command.strobe)) |
                              (command.data & strobe_mask(command.strobe));
          irq_grace = 3;
        end
      end else begin
        read_address = command.address;
        read_address_sent = 1'b0;
        read_done = 1'b0;
        read_aborted = 1'b0;
        read_request = 1'b1;
        while (!read_done && !read_aborted) begin
          @(half_tick);
          waited++;
          if (waited > 200) begin
            fail($sformatf("register read of %h not answered", command.address));
          end
        end
        csr_result = read_result;
        if (command.check && (read_result & command.mask) !== (command.data & command.mask)) begin
          fail($sformatf("%s: register %h reads %h, expected %h under mask %h", command.what,
                         command.address, read_result, command.data, command.mask));
        end
      end
      csr_completed++;
      ->csr_answered;
    end
  end

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // reset pulses, asserted and released at odd picosecond offsets from the clocks
  task automatic reset_pulse(bit [2:0] which, int length_cycles);
    int offset_ps;
    offset_ps = 2 * bench_uniform(0, (period_ps - 20) / 2) + 7;
    #(real'(offset_ps) / 1000.0);
    if (which[ENG]) begin
      rst_eng_n = 1'b0;
    end
    if (which[HALF]) begin
      rst_half_n = 1'b0;
    end
    if (which[QTR]) begin
      rst_qtr_n = 1'b0;
    end
    wait_eng(length_cycles);
    offset_ps = 2 * bench_uniform(0, (period_ps - 20) / 2) + 13;
    #(real'(offset_ps) / 1000.0);
    rst_eng_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
  endtask

  // jobs
  task automatic consumer_clear();
    out_position = 0;
    out_mark = 0;
    out_marks = 0;
    out_done = 1'b0;
    out_error_end = 1'b0;
    out_drops = 0;
    out_bytes = 0;
    out_first_cycle = -1;
    out_last_cycle = -1;
    visible_position = 0;
    visible_at.delete();
    visible_up_to.delete();
    refetch_allowed = 1'b0;
    refetch_check_pending = 1'b0;
    refetch_start = 0;
    refetch_end = 0;
    refetch_next_address = 0;
    refetch_next_data = 0;
    refetch_beats = 0;
    refetch_bursts = 0;
    refetch_error_seen = 1'b0;
    input_bytes = 0;
    input_last_seen = 1'b0;
  endtask

  // the block in lzd_tb_pkg::block becomes the source's beats
  task automatic load_input();
    input_beat_t beat;
    int count;
    input_queue.delete();
    if (block.size() == 0) begin
      beat.data = '0;
      beat.keep = '0;
      beat.last = 1'b1;
      input_queue.push_back(beat);
      return;
    end
    for (int start = 0; start < block.size(); start += 16) begin
      count = minimum(16, block.size() - start);
      beat.data = {4{bench_random()}};
      beat.keep = 16'((32'd1 << count) - 1);
      for (int k = 0; k < count; k++) begin
        beat.data[8 * k +: 8] = block[start + k];
      end
      beat.last = (start + 16 >= block.size());
      input_queue.push_back(beat);
    end
  endtask

  task automatic start_job(int code = CODE_NONE, int good = -1, bit hold = 1'b0);
    logic [63:0] base;
    if (dump) begin
      string line;
      $display("DUMP job %0d %0d %h", block.size(), expected.size(), fnv1a(expected));
      line = "";
      foreach (block[i]) begin
        line = {line, $sformatf("%02h", block[i])};
        if (i % 64 == 63 || i == block.size() - 1) begin
          $display("DUMP %s", line);
          line = "";
        end
      end
    end
    job_expected = expected;
    job_sequence_end = sequence_end;
    job_sequence_tokens = sequence_tokens;
    expected_code = code;
    good_length = (good < 0) ? expected.size() : good;
    exact_job = (code == CODE_NONE);
    wait_half(1);
    consumer_clear();
    input_hold = 1'b1;
    load_input();
    csr_write(STATUS, 32'h6);
    csr_write(IRQ_STATUS, 32'h7);
    base = {24'h0, 8'(bench_random()), bench_random()};
    base[4:0] = 5'd0;
    job_out_base = base;
    csr_write(OUT_BASE_LO, base[31:0]);
    csr_write(OUT_BASE_HI, base[63:32]);
    job_active = 1'b1;
    csr_write(CTRL, 32'h1);
    input_hold = hold;
  endtask

  task automatic wait_job_end(int limit_half_cycles);
    int waited;
    waited = 0;
    while (job_active) begin
      @(half_tick);
      waited++;
      if (waited > limit_half_cycles) begin
        fail($sformatf("job did not end: %0d of %0d bytes out, input %0s, drops %0d", out_position,
                       job_expected.size(), input_last_seen ? "done" : "pending", out_drops));
      end
    end
  endtask

  task automatic check_status(int code, int replays = -1);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      csr_read(STATUS, value);
      polls++;
      // a lone reset during a window reload leaves up to two bursts of 128 beats to drain
      if (polls > 1000) begin
        fail("STATUS.BUSY stays high after the job's end");
      end
    end while (value[0]);
    if (code == CODE_NONE) begin
      if (value[1] != 1'b1 || value[2] != 1'b0 || value[7:4] != 4'd0) begin
        fail($sformatf("STATUS %h after a normal job", value));
      end
    end else begin
      if (value[1] != 1'b0 || value[2] != 1'b1 || value[7:4] != 4'(code)) begin
        fail($sformatf("STATUS %h, expected ERROR with code %0d", value, code));
      end
    end
    if (value[9]) begin
      fail("STATUS.REPLAYING set after the job");
    end
    csr_expect(OUT_BYTES, 32'(out_bytes), '1, "OUT_BYTES");
    csr_expect(IN_BYTES, 32'(input_bytes), '1, "IN_BYTES");
    csr_expect(REPLAYS, 32'(out_drops), '1, "REPLAYS against the drop beats");
    if (replays >= 0 && out_drops != replays) begin
      fail($sformatf("%0d replays, expected %0d", out_drops, replays));
    end
  endtask

  task automatic check_buffer();
    int length;
    length = out_error_end ? out_mark : out_position;
    if (expected_code == CODE_NONE && length != job_expected.size()) begin
      fail($sformatf("consumer holds %0d bytes, expected %0d", length, job_expected.size()));
    end
    for (int i = 0; i < length && i < good_length; i++) begin
      if (out_buffer[i] != job_expected[i]) begin
        fail($sformatf("buffer byte %0d is %h, expected %h", i, out_buffer[i], job_expected[i]));
      end
    end
  endtask

  task automatic finish_job(int code = CODE_NONE, int replays = -1, int limit = 200000);
    wait_job_end(limit);
    if (code == CODE_NONE && out_error_end) begin
      logic [31:0] value;
      csr_read(STATUS, value);
      fail($sformatf("job ended with a drop beat and STATUS %h after %0d bytes, %0d replays, %0d reload beats",
                     value, out_position, out_drops, refetch_beats));
    end
    if (code != CODE_NONE && !out_error_end && code != CODE_RESET_ABORT) begin
      fail("job ended normally, expected an error end");
    end
    check_buffer();
    check_status(code, replays);
  endtask

  task automatic run_job(int code = CODE_NONE, int good = -1, int replays = 0);
    start_job(code, good);
    finish_job(code, replays);
  endtask

  task automatic wait_scrub_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      wait_half(64);
      csr_read(STATUS, value);
      polls++;
      if (polls > 100) begin
        fail("scrubber pass does not end");
      end
    end while (value[8]);
  endtask

  `include "lzd_tb_tests.svh"
  `include "lzd_tb_bank.svh"
  `include "lzd_tb_clk.svh"
  `include "lzd_tb_ctl.svh"
  `include "lzd_tb_inject.svh"
  `include "lzd_tb_inject_review.svh"
  `include "lzd_tb_outcomes.svh"
  `include "lzd_tb_gates.svh"

  // run selection; each run is its own process
  bit run_ready = 1'b0;

  task automatic run_passed();
    wait_half(8);
    $display("engine cycles %0d", eng_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    string runs [12] = '{"workload", "random", "offsets", "literals", "format", "parity", "refetch",
                         "resets", "reset_min", "csr", "phase", "banks"};
    bit known;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      bench_state = seed * 32'h9E3779B1 + 32'h7F4A7C15;
    end
    dump = $test$plusargs("dump");
    if (bench_state == 0) begin
      bench_state = 1;
    end
    known = 1'b0;
    foreach (runs[i]) begin
      known |= (runs[i] == test_name);
    end
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
    end

    fork
      begin
        wait (eng_cycle >= watchdog_cycles);
        fail($sformatf("watchdog after %0d engine cycles", watchdog_cycles));
      end
    join_none

    if (test_name != "phase") begin
      power_on_reset();
    end
    run_ready = 1'b1;
  end

  initial begin : run_workload
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      run_passed();
    end
  end

  initial begin : run_random
    wait (run_ready);
    if (test_name == "random") begin
      test_random();
      run_passed();
    end
  end

  initial begin : run_offsets
    wait (run_ready);
    if (test_name == "offsets") begin
      test_offsets();
      run_passed();
    end
  end

  initial begin : run_literals
    wait (run_ready);
    if (test_name == "literals") begin
      test_literals();
      run_passed();
    end
  end

  initial begin : run_format
    wait (run_ready);
    if (test_name == "format") begin
      test_format();
      run_passed();
    end
  end

  initial begin : run_parity
    wait (run_ready);
    if (test_name == "parity") begin
      test_parity();
      run_passed();
    end
  end

  initial begin : run_refetch
    wait (run_ready);
    if (test_name == "refetch") begin
      test_refetch();
      run_passed();
    end
  end

  initial begin : run_resets
    wait (run_ready);
    if (test_name == "resets") begin
      test_resets();
      run_passed();
    end
  end

  initial begin : run_reset_min
    wait (run_ready);
    if (test_name == "reset_min") begin
      test_reset_min();
      run_passed();
    end
  end

  initial begin : run_csr
    wait (run_ready);
    if (test_name == "csr") begin
      test_csr();
      run_passed();
    end
  end

  initial begin : run_phase
    wait (run_ready);
    if (test_name == "phase") begin
      test_phase();
      run_passed();
    end
  end

  initial begin : run_banks
    wait (run_ready);
    if (test_name == "banks") begin
      test_banks();
      run_passed();
    end
  end

endmodule
