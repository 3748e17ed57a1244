module lzd_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic bypass,
  output logic reset_sync_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // scan mode hands the reset pin straight through
  assign reset_sync_n = bypass ? reset_n : stage_2;

endmodule
