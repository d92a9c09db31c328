module cre_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Built from kit cells, because synthesis turns a behavioural mux into a hazard-free gate whose
  // consensus term passes scan_clk while scan_mode is low.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1(clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
