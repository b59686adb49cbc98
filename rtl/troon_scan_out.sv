module troon_scan_out (
  input  logic chain_tail,
  input  logic test_mode,
  output logic scan_out
);

  // the flow reconnects A to the last flop of the stitched chain
  sg13g2_and2_1 u_cell (
    .A(chain_tail),
    .B(test_mode),
    .X(scan_out)
  );

endmodule
