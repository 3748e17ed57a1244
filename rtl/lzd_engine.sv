module lzd_engine
  import lzd_pkg::*;
(
  // clock, reset and test
  input  logic         clk_eng,
  input  logic         scan_clk,
  input  logic         rst_eng_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  input  logic         clk_sync,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // compressed input
  input  logic [127:0] s_in_tdata,
  input  logic [15:0]  s_in_tkeep,
  input  logic         s_in_tlast,
  input  logic         s_in_tvalid,
  output logic         s_in_tready,

  // registers
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         csr_irq,

  // decompressed output
  output logic [255:0] m_out_tdata,
  output logic [31:0]  m_out_tkeep,
  output logic [1:0]   m_out_tuser,
  output logic         m_out_tlast,
  output logic         m_out_tvalid,
  input  logic         m_out_tready,

  // refetch read port
  output logic [3:0]   m_rf_arid,
  output logic [63:0]  m_rf_araddr,
  output logic [7:0]   m_rf_arlen,
  output logic [2:0]   m_rf_arsize,
  output logic [1:0]   m_rf_arburst,
  output logic         m_rf_arvalid,
  input  logic         m_rf_arready,
  input  logic [3:0]   m_rf_rid,
  input  logic [255:0] m_rf_rdata,
  input  logic [1:0]   m_rf_rresp,
  input  logic         m_rf_rlast,
  input  logic         m_rf_rvalid,
  output logic         m_rf_rready
);

  // clocks and resets
  logic clock_root;
  logic clock_copy;
  logic clock_scrub;
  logic clock_queue_read;
  logic clock_parser;
  logic clock_packer;
  logic clock_csr;
  logic clock_refetch;
  logic half_edge_next;
  logic quarter_edge_next;
  logic reset_eng;
  logic reset_half;
  logic reset_half_port;
  logic reset_quarter;
  logic enable_copy;
  logic enable_scrub;
  logic enable_queue_read;
  logic enable_parser;
  logic enable_packer;
  logic enable_refetch;

  // job control
  logic job_start;
  logic job_abort;
  logic [63:5] out_base;
  logic scrub_start;
  logic inject_request;
  logic [2:0] inject_bank;
  logic [1:0] inject_byte;
  logic inject_done;

  // unit status
  logic [4:0] in_bytes_add;
  logic parser_error;
  logic [3:0] parser_error_code;
  logic input_done;
  logic replay_toggle;
  logic parity_fail;
  logic [5:0] out_bytes_add;
  logic end_accepted;
  logic refetch_error;
  logic refetch_busy;
  logic scrub_busy;
  logic scrub_done;
  logic [3:0] scrub_errors_add;

  // parser to queue
  logic token_valid;
  logic token_ready;
  logic [63:0] token_pair;
  logic literal_valid;
  logic literal_ready;
  logic [127:0] literal_bytes;
  logic [4:0] literal_count;

  // queue to copy engine
  logic [1:0] queue_token_valid;
  logic [31:0] queue_token_0;
  logic [31:0] queue_token_1;
  logic [TOKEN_INDEX_BITS-1:0] queue_token_index;
  logic [5:0] queue_literal_available;
  logic [255:0] queue_literal_window;
  logic [LITERAL_INDEX_BITS-1:0] queue_literal_index;
  logic [1:0] token_pop;
  logic [5:0] literal_pop;
  logic checkpoint_load;
  logic [TOKEN_INDEX_BITS-1:0] checkpoint_token_index;
  logic [LITERAL_INDEX_BITS-1:0] checkpoint_literal_index;
  logic replay;

  // copy engine to packer
  logic beat_valid;
  logic beat_ready;
  logic [255:0] beat_data;
  logic [5:0] beat_bytes;
  logic beat_last;
  logic beat_mark;
  logic beat_drop;
  logic [TOKEN_INDEX_BITS-1:0] beat_token_index;
  logic [LITERAL_INDEX_BITS-1:0] beat_literal_index;

  // packer to queue and refetch
  logic release_valid;
  logic [TOKEN_INDEX_BITS-1:0] release_token_index;
  logic [LITERAL_INDEX_BITS-1:0] release_literal_index;
  logic drop_toggle;

  // copy engine and refetch
  logic refetch_request;
  logic [POSITION_BITS-1:5] refetch_position;
  logic refetch_done;
  logic refetch_write;
  logic [ROW_BITS-1:0] refetch_row;
  logic [255:0] refetch_data;

  // scrubber and bank ports
  logic scrub_read;
  logic scrub_write;
  logic [ROW_BITS-1:0] scrub_row;
  logic [BANKS-1:0] scrub_valid;
  logic [BANKS-1:0] scrub_error;

  // copy engine and bank ports
  logic [BANKS-1:0] bank_clear;
  logic [BANKS-1:0] bank_flush;
  logic [BANKS-1:0] bank_read_request;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_read_row;
  logic [BANKS-1:0][31:0] bank_read_data;
  logic [BANKS-1:0] bank_read_valid;
  logic [BANKS-1:0] bank_read_error;
  logic [BANKS-1:0] bank_write_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_write_row;
  logic [BANKS-1:0][3:0] bank_write_mask;
  logic [BANKS-1:0][31:0] bank_write_data;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_inject;
  logic [BANKS-1:0][1:0] bank_inject_byte;
  logic [BANKS-1:0] bank_inject_taken;

  lzd_clock_reset u_clock_reset (
    .clk_eng          (clk_eng),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .rst_eng_n        (rst_eng_n),
    .rst_half_n       (rst_half_n),
    .rst_qtr_n        (rst_qtr_n),
    .clk_sync         (clk_sync),
    .enable_copy      (enable_copy),
    .enable_scrub     (enable_scrub),
    .enable_queue_read(enable_queue_read),
    .enable_parser    (enable_parser),
    .enable_packer    (enable_packer),
    .enable_refetch   (enable_refetch),
    .clock_root       (clock_root),
    .clock_copy       (clock_copy),
    .clock_scrub      (clock_scrub),
    .clock_queue_read (clock_queue_read),
    .clock_parser     (clock_parser),
    .clock_packer     (clock_packer),
    .clock_csr        (clock_csr),
    .clock_refetch    (clock_refetch),
    .half_edge_next   (half_edge_next),
    .quarter_edge_next(quarter_edge_next),
    .reset_eng        (reset_eng),
    .reset_half       (reset_half),
    .reset_half_port  (reset_half_port),
    .reset_quarter    (reset_quarter)
  );

  lzd_csr u_csr (
    .clock            (clock_csr),
    .reset            (reset_half),
    .reset_eng        (reset_eng),
    .reset_quarter    (reset_quarter),
    .csr_awaddr       (csr_awaddr),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_bresp        (csr_bresp),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_araddr       (csr_araddr),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_irq          (csr_irq),
    .job_start        (job_start),
    .job_abort        (job_abort),
    .out_base         (out_base),
    .scrub_start      (scrub_start),
    .inject_request   (inject_request),
    .inject_bank      (inject_bank),
    .inject_byte      (inject_byte),
    .inject_done      (inject_done),
    .enable_copy      (enable_copy),
    .enable_scrub     (enable_scrub),
    .enable_queue_read(enable_queue_read),
    .enable_parser    (enable_parser),
    .enable_packer    (enable_packer),
    .enable_refetch   (enable_refetch),
    .in_bytes_add     (in_bytes_add),
    .parser_error     (parser_error),
    .parser_error_code(parser_error_code),
    .input_done       (input_done),
    .replay_toggle    (replay_toggle),
    .parity_fail      (parity_fail),
    .out_bytes_add    (out_bytes_add),
    .end_accepted     (end_accepted),
    .refetch_error    (refetch_error),
    .refetch_busy     (refetch_busy),
    .scrub_busy       (scrub_busy),
    .scrub_done       (scrub_done),
    .scrub_errors_add (scrub_errors_add)
  );

  lzd_parser u_parser (
    .clock            (clock_parser),
    .reset            (reset_half),
    .reset_port       (reset_half_port),
    .job_start        (job_start),
    .job_abort        (job_abort),
    .s_in_tdata       (s_in_tdata),
    .s_in_tkeep       (s_in_tkeep),
    .s_in_tlast       (s_in_tlast),
    .s_in_tvalid      (s_in_tvalid),
    .s_in_tready      (s_in_tready),
    .token_valid      (token_valid),
    .token_ready      (token_ready),
    .token_pair       (token_pair),
    .literal_valid    (literal_valid),
    .literal_ready    (literal_ready),
    .literal_bytes    (literal_bytes),
    .literal_count    (literal_count),
    .in_bytes_add     (in_bytes_add),
    .parser_error     (parser_error),
    .parser_error_code(parser_error_code),
    .input_done       (input_done)
  );

  lzd_token_queue u_token_queue (
    .write_clock             (clock_parser),
    .write_reset             (reset_half),
    .read_clock              (clock_queue_read),
    .read_reset              (reset_eng),
    .half_edge_next          (half_edge_next),
    .job_start               (job_start),
    .token_valid             (token_valid),
    .token_ready             (token_ready),
    .token_pair              (token_pair),
    .literal_valid           (literal_valid),
    .literal_ready           (literal_ready),
    .literal_bytes           (literal_bytes),
    .literal_count           (literal_count),
    .release_valid           (release_valid),
    .release_token_index     (release_token_index),
    .release_literal_index   (release_literal_index),
    .queue_token_valid       (queue_token_valid),
    .queue_token_0           (queue_token_0),
    .queue_token_1           (queue_token_1),
    .queue_token_index       (queue_token_index),
    .queue_literal_available (queue_literal_available),
    .queue_literal_window    (queue_literal_window),
    .queue_literal_index     (queue_literal_index),
    .token_pop               (token_pop),
    .literal_pop             (literal_pop),
    .checkpoint_load         (checkpoint_load),
    .checkpoint_token_index  (checkpoint_token_index),
    .checkpoint_literal_index(checkpoint_literal_index),
    .replay                  (replay)
  );

  lzd_copy_engine u_copy_engine (
    .clock                   (clock_copy),
    .reset                   (reset_eng),
    .half_edge_next          (half_edge_next),
    .quarter_edge_next       (quarter_edge_next),
    .job_start               (job_start),
    .job_abort               (job_abort),
    .queue_token_valid       (queue_token_valid),
    .queue_token_0           (queue_token_0),
    .queue_token_1           (queue_token_1),
    .queue_token_index       (queue_token_index),
    .queue_literal_available (queue_literal_available),
    .queue_literal_window    (queue_literal_window),
    .queue_literal_index     (queue_literal_index),
    .token_pop               (token_pop),
    .literal_pop             (literal_pop),
    .checkpoint_load         (checkpoint_load),
    .checkpoint_token_index  (checkpoint_token_index),
    .checkpoint_literal_index(checkpoint_literal_index),
    .replay                  (replay),
    .beat_valid              (beat_valid),
    .beat_ready              (beat_ready),
    .beat_data               (beat_data),
    .beat_bytes              (beat_bytes),
    .beat_last               (beat_last),
    .beat_mark               (beat_mark),
    .beat_drop               (beat_drop),
    .beat_token_index        (beat_token_index),
    .beat_literal_index      (beat_literal_index),
    .refetch_request         (refetch_request),
    .refetch_position        (refetch_position),
    .refetch_done            (refetch_done),
    .replay_toggle           (replay_toggle),
    .parity_fail             (parity_fail),
    .inject_request          (inject_request),
    .inject_bank             (inject_bank),
    .inject_byte             (inject_byte),
    .inject_done             (inject_done),
    .bank_clear              (bank_clear),
    .bank_flush              (bank_flush),
    .bank_read_request       (bank_read_request),
    .bank_read_row           (bank_read_row),
    .bank_read_data          (bank_read_data),
    .bank_read_valid         (bank_read_valid),
    .bank_read_error         (bank_read_error),
    .bank_write_valid        (bank_write_valid),
    .bank_write_row          (bank_write_row),
    .bank_write_mask         (bank_write_mask),
    .bank_write_data         (bank_write_data),
    .bank_busy               (bank_busy),
    .bank_inject             (bank_inject),
    .bank_inject_byte        (bank_inject_byte),
    .bank_inject_taken       (bank_inject_taken)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    lzd_bank_port #(
      .BANK(bank)
    ) u_bank_port (
      .clock            (clock_copy),
      .reset            (reset_eng),
      .quarter_edge_next(quarter_edge_next),
      .clear            (bank_clear[bank]),
      .flush            (bank_flush[bank]),
      .read_request     (bank_read_request[bank]),
      .read_row         (bank_read_row[bank]),
      .read_data        (bank_read_data[bank]),
      .read_valid       (bank_read_valid[bank]),
      .read_error       (bank_read_error[bank]),
      .write_valid      (bank_write_valid[bank]),
      .write_row        (bank_write_row[bank]),
      .write_mask       (bank_write_mask[bank]),
      .write_data       (bank_write_data[bank]),
      .busy             (bank_busy[bank]),
      .inject           (bank_inject[bank]),
      .inject_byte      (bank_inject_byte[bank]),
      .inject_taken     (bank_inject_taken[bank]),
      .refetch_write    (refetch_write),
      .refetch_row      (refetch_row),
      .refetch_data     (refetch_data[32*bank+:32]),
      .scrub_read       (scrub_read),
      .scrub_write      (scrub_write),
      .scrub_row        (scrub_row),
      .scrub_valid      (scrub_valid[bank]),
      .scrub_error      (scrub_error[bank])
    );
  end

  lzd_packer u_packer (
    .clock                (clock_packer),
    .reset                (reset_half),
    .job_start            (job_start),
    .job_abort            (job_abort),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_bytes           (beat_bytes),
    .beat_last            (beat_last),
    .beat_mark            (beat_mark),
    .beat_drop            (beat_drop),
    .beat_token_index     (beat_token_index),
    .beat_literal_index   (beat_literal_index),
    .m_out_tdata          (m_out_tdata),
    .m_out_tkeep          (m_out_tkeep),
    .m_out_tuser          (m_out_tuser),
    .m_out_tlast          (m_out_tlast),
    .m_out_tvalid         (m_out_tvalid),
    .m_out_tready         (m_out_tready),
    .release_valid        (release_valid),
    .release_token_index  (release_token_index),
    .release_literal_index(release_literal_index),
    .drop_toggle          (drop_toggle),
    .out_bytes_add        (out_bytes_add),
    .end_accepted         (end_accepted)
  );

  lzd_refetch u_refetch (
    .clock           (clock_refetch),
    .reset           (reset_quarter),
    .job_start       (job_start),
    .job_abort       (job_abort),
    .out_base        (out_base),
    .refetch_request (refetch_request),
    .refetch_position(refetch_position),
    .drop_toggle     (drop_toggle),
    .refetch_done    (refetch_done),
    .refetch_error   (refetch_error),
    .refetch_busy    (refetch_busy),
    .refetch_write   (refetch_write),
    .refetch_row     (refetch_row),
    .refetch_data    (refetch_data),
    .m_rf_arid       (m_rf_arid),
    .m_rf_araddr     (m_rf_araddr),
    .m_rf_arlen      (m_rf_arlen),
    .m_rf_arsize     (m_rf_arsize),
    .m_rf_arburst    (m_rf_arburst),
    .m_rf_arvalid    (m_rf_arvalid),
    .m_rf_arready    (m_rf_arready),
    .m_rf_rid        (m_rf_rid),
    .m_rf_rdata      (m_rf_rdata),
    .m_rf_rresp      (m_rf_rresp),
    .m_rf_rlast      (m_rf_rlast),
    .m_rf_rvalid     (m_rf_rvalid),
    .m_rf_rready     (m_rf_rready)
  );

  lzd_scrubber u_scrubber (
    .clock           (clock_scrub),
    .reset           (reset_eng),
    .half_edge_next  (half_edge_next),
    .job_start       (job_start),
    .scrub_start     (scrub_start),
    .scrub_busy      (scrub_busy),
    .scrub_done      (scrub_done),
    .scrub_errors_add(scrub_errors_add),
    .scrub_read      (scrub_read),
    .scrub_write     (scrub_write),
    .scrub_row       (scrub_row),
    .scrub_valid     (scrub_valid),
    .scrub_error     (scrub_error)
  );

  // scan chains are stitched in the layout; the ports stand here from the start
  assign scan_out = 16'd0;

endmodule
