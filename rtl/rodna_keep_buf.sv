module rodna_keep_buf (
  input  logic a,
  output logic y
);

  sg13g2_buf_2 u_cell (
    .X (y),
    .A (a)
  );

endmodule
