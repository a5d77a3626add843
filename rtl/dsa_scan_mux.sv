module dsa_scan_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic out
);

  // a kit cell, so that synthesis keeps the scan input for stitching
  sg13g2_mux2_1 u_cell (
    .X  (out),
    .A0 (functional),
    .A1 (scan),
    .S  (test_mode)
  );

endmodule
