module cre_reset_mux (
  input  logic functional_reset,
  input  logic scan_reset,
  input  logic scan_mode,
  output logic reset
);

  // kit cells, because synthesis builds a behavioural mux as a hazard-free gate whose consensus
  // term passes scan_reset while scan_mode is low
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1(functional_reset),
    .A2(scan_mode_n),
    .B1(scan_reset),
    .B2(scan_mode),
    .Y(reset)
  );

endmodule
