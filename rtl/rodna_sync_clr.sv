module rodna_sync_clr #(
  parameter bit CLEAR_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clr_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // Two-flop synchronizer with an asynchronous clear, for a destination whose
  // reset is itself asynchronous. stage1 samples an asynchronous input and
  // must stay off the scan chains.
  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      stage1 <= CLEAR_VALUE;
      stage2 <= CLEAR_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
