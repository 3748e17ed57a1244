module lzd_scrubber
  import lzd_pkg::*;
(
 input logic clock,
 input logic reset,
 input logic half_edge_next,
 input logic job_start,
 input logic scrub_start,
 output logic scrub_busy,
 output logic scrub_done,
 output logic [3:0] scrub_errors_add,
 output logic scrub_read,
 output logic scrub_write,
 output logic [ROW_BITS-1:0] scrub_row,
 input logic [BANKS-1:0] scrub_valid,
 input logic [BANKS-1:0] scrub_error
);

  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(BANK_ROWS - 1);

  logic walking;
  logic [1:0] tail;
  logic begin_pass;
  logic end_pass;
  logic finish;
  logic [BANKS-1:0] bank_bad;
  logic [3:0] bad_words;
  logic [3:0] accumulated;
  logic [4:0] period_errors;

  // pulses from clk_half are taken on the clk_half edge only
  assign begin_pass = half_edge_next & scrub_start & ~job_start & ~scrub_busy;
  assign end_pass = half_edge_next & job_start;

  // the result of the last read returns two cycles after that read and is registered
  // once more, so the pass ends at the first clk_half edge at which it is counted
  assign finish = half_edge_next & scrub_busy & tail[1];

  // row walk, one read and one write of each row
  always_ff @(posedge clock) begin
    if (reset || end_pass) begin
      walking <= 1'b0;
      tail <= 2'b00;
      scrub_read <= 1'b0;
      scrub_write <= 1'b0;
      scrub_row <= '0;
    end else if (begin_pass) begin
      walking <= 1'b1;
      tail <= 2'b00;
      scrub_read <= 1'b1;
      scrub_write <= 1'b0;
      scrub_row <= '0;
    end else if (walking) begin
      scrub_read <= scrub_write & (scrub_row != LAST_ROW);
      scrub_write <= scrub_read;
      if (scrub_write) begin
        if (scrub_row == LAST_ROW) begin
          walking <= 1'b0;
          tail <= 2'b01;
        end else begin
          scrub_row <= scrub_row + ROW_BITS'(1);
        end
      end
    end else if (finish) begin
      tail <= 2'b00;
    end else if (tail[0]) begin
      tail <= 2'b10;
    end
  end

  // pass state, changed on clk_half edges only
  always_ff @(posedge clock) begin
    if (reset) begin
      scrub_busy <= 1'b0;
      scrub_done <= 1'b0;
    end else if (half_edge_next) begin
      scrub_busy <= begin_pass | (scrub_busy & ~end_pass & ~finish);
      scrub_done <= finish & ~end_pass;
    end
  end

  // bad words, registered from the bank channels and summed over each clk_half period
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_bad <= '0;
    end else begin
      bank_bad <= scrub_valid & scrub_error;
    end
  end

  always_comb begin
    bad_words = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bad_words = bad_words + 4'(bank_bad[bank]);
    end
  end

  assign period_errors = {1'b0, accumulated} + {1'b0, bad_words};

  always_ff @(posedge clock) begin
    if (reset) begin
      accumulated <= '0;
      scrub_errors_add <= '0;
    end else if (half_edge_next) begin
      accumulated <= '0;
      scrub_errors_add <= period_errors[4] ? 4'hF : period_errors[3:0];
    end else begin
      accumulated <= bad_words;
    end
  end

endmodule
