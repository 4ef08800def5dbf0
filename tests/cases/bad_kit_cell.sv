// Bad input for the kit-cell check: a flop taken straight from the sky130 library
module bad_kit_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // sky130_fd_sc_hd__dfxtp_1 in this comment must not count
  sky130_fd_sc_hd__dfxtp_1 u_flop (
    .CLK(clk),
    .D  (d),
    .Q  (q)
  );

endmodule
