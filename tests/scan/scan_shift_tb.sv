`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD_NS = 10.0;

  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = CHAIN_LENGTH[i] > longest ? CHAIN_LENGTH[i] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int SHIFT_CYCLES = 2 * LONGEST + 64;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lzd_engine dut (
    .clk_eng     (1'b0),
    .scan_clk    (scan_clk),
    .rst_eng_n   (1'b1),
    .rst_half_n  (1'b1),
    .rst_qtr_n   (1'b1),
    .clk_sync    (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .s_in_tdata  (128'd0),
    .s_in_tkeep  (16'd0),
    .s_in_tlast  (1'b0),
    .s_in_tvalid (1'b0),
    .s_in_tready (),
    .csr_awaddr  (12'd0),
    .csr_awvalid (1'b0),
    .csr_awready (),
    .csr_wdata   (32'd0),
    .csr_wstrb   (4'd0),
    .csr_wvalid  (1'b0),
    .csr_wready  (),
    .csr_bresp   (),
    .csr_bvalid  (),
    .csr_bready  (1'b0),
    .csr_araddr  (12'd0),
    .csr_arvalid (1'b0),
    .csr_arready (),
    .csr_rdata   (),
    .csr_rresp   (),
    .csr_rvalid  (),
    .csr_rready  (1'b0),
    .csr_irq     (),
    .m_out_tdata (),
    .m_out_tkeep (),
    .m_out_tuser (),
    .m_out_tlast (),
    .m_out_tvalid(),
    .m_out_tready(1'b0),
    .m_rf_arid   (),
    .m_rf_araddr (),
    .m_rf_arlen  (),
    .m_rf_arsize (),
    .m_rf_arburst(),
    .m_rf_arvalid(),
    .m_rf_arready(1'b0),
    .m_rf_rid    (4'd0),
    .m_rf_rdata  (256'd0),
    .m_rf_rresp  (2'd0),
    .m_rf_rlast  (1'b0),
    .m_rf_rvalid (1'b0),
    .m_rf_rready ()
  );

  localparam int PROBE_CYCLES = 32;

  bit shifted_in [CHAINS][SHIFT_CYCLES];
  logic shifted_out [CHAINS][SHIFT_CYCLES];
  bit probe_wrong [FLOPS];

  // the cycle whose input a chain of this length and polarity shows, or -1
  function automatic int observed_length(int chain);
    for (int delay = 0; delay < SHIFT_CYCLES - 32; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agree = 1'b1;
        for (int cycle = delay; cycle < SHIFT_CYCLES && agree; cycle++) begin
          agree = shifted_out[chain][cycle] === (shifted_in[chain][cycle - delay] ^ polarity[0]);
        end
        if (agree) begin
          return delay + 1;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int seed;
    failures = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan shift: %0d flops in %0d chains, %0d of them probed, %0d shift cycles", CHAIN_FLOPS, CHAINS,
             FLOPS, SHIFT_CYCLES);

    // Each cycle drives a new random bit into every chain with the clock low, and reads the
    // chain outputs half a period after the rising edge.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain][cycle] = $urandom_range(1);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
      end

      // Every probed flop must hold the bit that its position predicts. Over the last cycles a
      // flop at another place than written is seen with near certainty.
      if (cycle >= SHIFT_CYCLES - PROBE_CYCLES) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          automatic int chain = PROBE_CHAIN[flop];
          automatic int position = PROBE_POSITION[flop];
          if (probe[flop] !== (shifted_in[chain][cycle - position] ^ PROBE_INVERTS[flop])) begin
            probe_wrong[flop] = 1'b1;
          end
        end
      end
    end

    // chain outputs against the stitching step's order
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int misses = 0;
      automatic int first_miss = -1;
      for (int cycle = length - 1; cycle < SHIFT_CYCLES; cycle++) begin
        if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length + 1] ^ CHAIN_INVERTS[chain])) begin
          misses++;
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end
      if (misses != 0) begin
        automatic int seen = observed_length(chain);
        failures++;
        $display("scan shift: chain %0d FAIL, %0d of %0d outputs wrong from cycle %0d; expected length %0d %s, seen %s",
                 chain, misses, SHIFT_CYCLES - length + 1, first_miss, length,
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                 seen < 0 ? "no shifting chain" : $sformatf("length %0d", seen));
      end else begin
        $display("scan shift: chain %0d length %0d %s, outputs match", chain, length,
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
      end
    end

    begin
      automatic int wrong = 0;
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (probe_wrong[flop]) begin
          if (wrong < 10) begin
            $display("scan shift: chain %0d position %0d holds other bits than its position predicts",
                     PROBE_CHAIN[flop], PROBE_POSITION[flop]);
          end
          wrong++;
        end
      end
      if (wrong != 0) begin
        failures++;
        $display("scan shift: %0d flops hold other bits than their position predicts", wrong);
      end else begin
        $display("scan shift: all %0d probed flops hold the bits of their position in the last %0d cycles", FLOPS,
                 PROBE_CYCLES);
      end
    end

    if (failures != 0) begin
      $error("scan shift: %0d checks failed", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
