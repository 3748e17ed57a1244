module lzd_clock_reset (
  input  logic clk_eng,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_eng_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  input  logic clk_sync,

  input  logic enable_copy,
  input  logic enable_scrub,
  input  logic enable_queue_read,
  input  logic enable_parser,
  input  logic enable_packer,
  input  logic enable_refetch,

  output logic clock_root,
  output logic clock_copy,
  output logic clock_scrub,
  output logic clock_queue_read,
  output logic clock_parser,
  output logic clock_packer,
  output logic clock_csr,
  output logic clock_refetch,

  output logic half_edge_next,
  output logic quarter_edge_next,

  output logic reset_eng,
  output logic reset_half,
  output logic reset_half_port,
  output logic reset_quarter
);

  localparam int HOLD_CYCLES = 16;

  logic eng_sync_n;
  logic half_sync_n;
  logic quarter_sync_n;
  logic [1:0] eng_retime;
  logic [1:0] half_retime;
  logic [1:0] quarter_retime;
  logic half_aligned;
  logic half_port_aligned;
  logic quarter_aligned;
  logic sync_sample;
  logic [1:0] phase;
  logic any_reset;
  logic all_reset;
  logic [4:0] hold_count;
  logic hold_open;
  logic half_open;
  logic quarter_open;

  // root clock
  lzd_clock_mux u_root_mux (
    .clock_0(clk_eng),
    .clock_1(scan_clk),
    .select (scan_mode),
    .clock  (clock_root)
  );

  // reset synchronizers
  lzd_reset_sync u_eng_sync (
    .clock       (clock_root),
    .reset_n     (rst_eng_n),
    .bypass      (scan_mode),
    .reset_sync_n(eng_sync_n)
  );

  lzd_reset_sync u_half_sync (
    .clock       (clock_root),
    .reset_n     (rst_half_n),
    .bypass      (scan_mode),
    .reset_sync_n(half_sync_n)
  );

  lzd_reset_sync u_quarter_sync (
    .clock       (clock_root),
    .reset_n     (rst_qtr_n),
    .bypass      (scan_mode),
    .reset_sync_n(quarter_sync_n)
  );

  // The synchronizers assert asynchronously. Two plain stages on the root clock turn each
  // reset into a timed signal before any logic or gate enable sees it.
  always_ff @(posedge clock_root) begin
    eng_retime <= {eng_retime[0], ~eng_sync_n};
    half_retime <= {half_retime[0], ~half_sync_n};
    quarter_retime <= {quarter_retime[0], ~quarter_sync_n};
  end

  assign any_reset = eng_retime[1] | half_retime[1] | quarter_retime[1];
  assign all_reset = eng_retime[1] & half_retime[1] & quarter_retime[1];

  // The divided domains' resets are registered on their own clocks, so the readies and
  // valids that they gate at the ports are timed over a whole clk_half or clk_qtr period.
  // Both branches are open while a reset is asserted and for 16 cycles after.
  always_ff @(posedge clock_csr) begin
    half_aligned <= half_retime[1];
    half_port_aligned <= half_retime[1];
  end

  always_ff @(posedge clock_refetch) begin
    quarter_aligned <= quarter_retime[1];
  end

  assign reset_eng = eng_retime[1];
  assign reset_half = half_aligned;

  // a copy of low fanout that gates s_in_tready at the port
  assign reset_half_port = half_port_aligned;
  assign reset_quarter = quarter_aligned;

  // divider phase
  always_ff @(posedge clock_root) begin
    sync_sample <= clk_sync;
  end

  always_ff @(posedge clock_root) begin
    // all gates pass every edge while the three resets are asserted together, so every
    // divided branch sees its reset; the first edge after a release is a clk_qtr edge
    if (all_reset) begin
      phase <= 2'd3;
    end else if (sync_sample) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign half_edge_next = phase[0];
  assign quarter_edge_next = phase == 2'd3;

  // gates held open through a reset and 4 clk_qtr cycles after it
  always_ff @(posedge clock_root) begin
    if (any_reset) begin
      hold_count <= 5'(HOLD_CYCLES);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign hold_open = any_reset | (hold_count != 5'd0);
  assign half_open = half_edge_next;
  assign quarter_open = quarter_edge_next;

  // branch gates
  lzd_clock_gate u_copy_gate (
    .clock      (clock_root),
    .enable     (enable_copy | hold_open),
    .test_enable(scan_en),
    .gated_clock(clock_copy)
  );

  lzd_clock_gate u_scrub_gate (
    .clock      (clock_root),
    .enable     (enable_scrub | hold_open),
    .test_enable(scan_en),
    .gated_clock(clock_scrub)
  );

  lzd_clock_gate u_queue_read_gate (
    .clock      (clock_root),
    .enable     (enable_queue_read | hold_open),
    .test_enable(scan_en),
    .gated_clock(clock_queue_read)
  );

  lzd_clock_gate u_parser_gate (
    .clock      (clock_root),
    .enable     (half_open & (enable_parser | hold_open)),
    .test_enable(scan_en),
    .gated_clock(clock_parser)
  );

  lzd_clock_gate u_packer_gate (
    .clock      (clock_root),
    .enable     (half_open & (enable_packer | hold_open)),
    .test_enable(scan_en),
    .gated_clock(clock_packer)
  );

  lzd_clock_gate u_csr_gate (
    .clock      (clock_root),
    .enable     (half_open),
    .test_enable(scan_en),
    .gated_clock(clock_csr)
  );

  lzd_clock_gate u_refetch_gate (
    .clock      (clock_root),
    .enable     (quarter_open & (enable_refetch | hold_open)),
    .test_enable(scan_en),
    .gated_clock(clock_refetch)
  );

endmodule
