module rodna_passthru (
  input  logic clk,
  input  logic [136:0] data_in,
  output logic [136:0] data_out
);

  // no reset, so the latency holds through a fabric reset
  logic [136:0] west_stage;
  logic [136:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= data_in;
    east_stage <= west_stage;
  end

  assign data_out = east_stage;

endmodule
