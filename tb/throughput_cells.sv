// Functional models of the two kit cells that rodna_keep_buf and
// rodna_clock_mux name, for the throughput sweep's RTL build
// (scripts/throughput.tcl). The clock gate's model is tb/sg13g2_slgcp_1.sv.
module sg13g2_buf_2 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);
  assign X = S ? A1 : A0;
endmodule
