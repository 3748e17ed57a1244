`timescale 1ns / 1ps

module four_state_tb;

  localparam real ENGINE_PERIOD_NS = 0.943;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM_CYCLE = 32;
  localparam int RUN_CYCLES = RESET_CYCLES + 512;
  localparam int CONTROLS = 10;

  logic clk_eng = 1'b0;
  logic reset_n = 1'b0;
  logic clk_sync = 1'b0;
  int cycle = 0;

  logic [15:0] scan_out;
  logic s_in_tready;
  logic csr_awready;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_irq;
  logic [255:0] m_out_tdata;
  logic [31:0] m_out_tkeep;
  logic [1:0] m_out_tuser;
  logic m_out_tlast;
  logic m_out_tvalid;
  logic [3:0] m_rf_arid;
  logic [63:0] m_rf_araddr;
  logic [7:0] m_rf_arlen;
  logic [2:0] m_rf_arsize;
  logic [1:0] m_rf_arburst;
  logic m_rf_arvalid;
  logic m_rf_rready;

  lzd_engine dut (
    .clk_eng     (clk_eng),
    .scan_clk    (1'b0),
    .rst_eng_n   (reset_n),
    .rst_half_n  (reset_n),
    .rst_qtr_n   (reset_n),
    .clk_sync    (clk_sync),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .s_in_tdata  (128'd0),
    .s_in_tkeep  (16'd0),
    .s_in_tlast  (1'b0),
    .s_in_tvalid (1'b0),
    .s_in_tready (s_in_tready),
    .csr_awaddr  (12'd0),
    .csr_awvalid (1'b0),
    .csr_awready (csr_awready),
    .csr_wdata   (32'd0),
    .csr_wstrb   (4'd0),
    .csr_wvalid  (1'b0),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b1),
    .csr_araddr  (12'd0),
    .csr_arvalid (1'b0),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .csr_irq     (csr_irq),
    .m_out_tdata (m_out_tdata),
    .m_out_tkeep (m_out_tkeep),
    .m_out_tuser (m_out_tuser),
    .m_out_tlast (m_out_tlast),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(1'b0),
    .m_rf_arid   (m_rf_arid),
    .m_rf_araddr (m_rf_araddr),
    .m_rf_arlen  (m_rf_arlen),
    .m_rf_arsize (m_rf_arsize),
    .m_rf_arburst(m_rf_arburst),
    .m_rf_arvalid(m_rf_arvalid),
    .m_rf_arready(1'b0),
    .m_rf_rid    (4'd0),
    .m_rf_rdata  (256'd0),
    .m_rf_rresp  (2'd0),
    .m_rf_rlast  (1'b0),
    .m_rf_rvalid (1'b0),
    .m_rf_rready (m_rf_rready)
  );

  always #(ENGINE_PERIOD_NS / 2.0) clk_eng = ~clk_eng;

  // clk_sync marks every fourth engine edge, as the chip's 265 MHz clock does
  always @(posedge clk_eng) begin
    cycle <= cycle + 1;
    clk_sync <= (cycle % 4) == 2;
  end

  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS] = '{
    "s_in_tready", "csr_awready", "csr_wready", "csr_bvalid", "csr_arready",
    "csr_rvalid", "csr_irq", "m_out_tvalid", "m_rf_arvalid", "m_rf_rready"
  };
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int checked_cycles = 0;

  assign controls = {m_rf_rready, m_rf_arvalid, m_out_tvalid, csr_irq, csr_rvalid,
                     csr_arready, csr_bvalid, csr_wready, csr_awready, s_in_tready};

  // sampled on the falling edge, away from every register update
  always @(negedge clk_eng) begin
    if (cycle >= CHECK_FROM_CYCLE) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  initial begin
    int failures;
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

    // resets asserted together from time zero, released off the clock edge
    repeat (RESET_CYCLES) @(posedge clk_eng);
    #(ENGINE_PERIOD_NS / 3.0);
    reset_n = 1'b1;
    $display("four-state: resets released at cycle %0d", cycle);
    while (cycle < RUN_CYCLES) @(posedge clk_eng);
    @(negedge clk_eng);

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        failures++;
        $display("four-state: %s unknown in %0d of %0d cycles, first at cycle %0d",
                 control_names[i], unknown_cycles[i], checked_cycles, first_unknown[i]);
      end else begin
        $display("four-state: %s known in all %0d cycles, last value %b",
                 control_names[i], checked_cycles, controls[i]);
      end
    end
    $display("four-state: data outputs unknown at the end (not judged): m_out_tdata %0b, csr_rdata %0b, m_rf_araddr %0b",
             $isunknown(m_out_tdata), $isunknown(csr_rdata), $isunknown(m_rf_araddr));
    if (failures != 0) begin
      $error("four-state: %0d control outputs unknown after reset", failures);
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
