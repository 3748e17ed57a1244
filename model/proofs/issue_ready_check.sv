module issue_ready_check
  import lzd_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic stage_b_valid,
  input logic [BANKS-1:0] stage_b_needed,
  input logic stage_b_ready,
  input logic issue_go
);

  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
`ifdef FALSE_CLAIM
      // false variant: no bank is ever needed
      assert (stage_b_needed == '0);
`else
      assert (stage_b_valid || stage_b_needed == '0);
      assert (stage_b_ready == issue_go);
`endif
    end
  end

endmodule

bind lzd_copy_engine issue_ready_check u_issue_ready_check (
  .clock         (clock),
  .reset         (reset),
  .stage_b_valid (stage_b.valid),
  .stage_b_needed(stage_b.needed),
  .stage_b_ready (stage_b_ready),
  .issue_go      (issue_go)
);
