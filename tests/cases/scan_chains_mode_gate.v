module scan_block_mode_gate (clk_a, clk_b, scan_clk, scan_mode, scan_en, rst_n, data_in, scan_in, scan_out, data_out);
  input clk_a;
  input clk_b;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input rst_n;
  input [1:0] data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output data_out;
  wire scan_mode_n;
  wire scan_mode_buffered;
  wire end_0, end_2;
  wire clock_a;
  wire clock_b;
  wire gated_b;
  wire q0_0, q0_1, q0_2, q0_3, q0_4;
  wire q1_0, q1_1, lockup_1, q1_2, q1_2_n, q1_3;
  wire q2_0, q2_1, q2_2, q2_3, q2_4, q2_5;
  wire d2_0, d2_1, d2_2;
  wire reset_n;

  // clock roots
  INVx1_ASAP7_75t_L mode_inverter (.A(scan_mode), .Y(scan_mode_n));
  AO22x1_ASAP7_75t_L root_a (.A1(clk_a), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(clock_a));
  AO22x1_ASAP7_75t_L root_b (.A1(clk_b), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(clock_b));
  ICGx1_ASAP7_75t_R gate_b (.CLK(clock_b), .ENA(data_in[1]), .SE(scan_en), .GCLK(gated_b));

  // scan_out gates
  BUFx2_ASAP7_75t_L mode_buffer (.A(scan_mode), .Y(scan_mode_buffered));

  // chain 0: five flops on clock_a
  SDFHx1_ASAP7_75t_L f0_0 (.CLK(clock_a), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L f0_1 (.CLK(clock_a), .D(q0_0), .SE(scan_en), .SI(q0_0), .QN(q0_1));
  SDFHx2_ASAP7_75t_SL f0_2 (.CLK(clock_a), .D(q0_1), .SE(scan_en), .SI(q0_1), .QN(q0_2));
  SDFHx1_ASAP7_75t_L f0_3 (.CLK(clock_a), .D(q0_2), .SE(scan_en), .SI(q0_2), .QN(q0_3));
  SDFHx1_ASAP7_75t_L f0_4 (.CLK(clock_a), .D(q0_3), .SE(scan_en), .SI(q0_3), .QN(q0_4));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(q0_4), .B(scan_mode), .Y(end_0));
  BUFx2_ASAP7_75t_L out_0 (.A(end_0), .Y(scan_out[0]));

  // chain 1: clock_a to clock_b through a lockup latch, one inverter between flops
  SDFHx1_ASAP7_75t_L f1_0 (.CLK(clock_a), .D(q0_4), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L f1_1 (.CLK(clock_a), .D(q1_0), .SE(scan_en), .SI(q1_0), .QN(q1_1));
  DLLx1_ASAP7_75t_L lockup (.CLK(clock_a), .D(q1_1), .Q(lockup_1));
  SDFHx1_ASAP7_75t_L f1_2 (.CLK(clock_b), .D(q1_1), .SE(scan_en), .SI(lockup_1), .QN(q1_2));
  INVx1_ASAP7_75t_L invert_1 (.A(q1_2), .Y(q1_2_n));
  SDFHx1_ASAP7_75t_L f1_3 (.CLK(clock_b), .D(q1_2), .SE(scan_en), .SI(q1_2_n), .QN(q1_3));
  assign scan_out[1] = q1_3;

  // chain 2: six flops behind a clock gate
  AND2x2_ASAP7_75t_L and_0 (.A(q2_0), .B(q2_1), .Y(d2_0));
  AND2x2_ASAP7_75t_L and_1 (.A(q2_2), .B(q2_3), .Y(d2_1));
  AND2x2_ASAP7_75t_L and_2 (.A(q2_4), .B(q1_3), .Y(d2_2));
  SDFHx1_ASAP7_75t_L f2_0 (.CLK(gated_b), .D(d2_2), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_L f2_1 (.CLK(gated_b), .D(d2_0), .SE(scan_en), .SI(q2_0), .QN(q2_1));
  SDFHx1_ASAP7_75t_L f2_2 (.CLK(gated_b), .D(d2_0), .SE(scan_en), .SI(q2_1), .QN(q2_2));
  SDFHx1_ASAP7_75t_L f2_3 (.CLK(gated_b), .D(d2_1), .SE(scan_en), .SI(q2_2), .QN(q2_3));
  SDFHx1_ASAP7_75t_L f2_4 (.CLK(gated_b), .D(d2_1), .SE(scan_en), .SI(q2_3), .QN(q2_4));
  SDFHx1_ASAP7_75t_L f2_5 (.CLK(gated_b), .D(d2_2), .SE(scan_en), .SI(q2_4), .QN(q2_5));
  AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(scan_mode_buffered), .B(q2_5), .Y(end_2));
  BUFx2_ASAP7_75t_L out_2 (.A(end_2), .Y(scan_out[2]));

  // reset synchronizer, outside the chains
  DFFASRHQNx1_ASAP7_75t_L reset_sync (.CLK(clock_a), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(reset_n));
  AND2x2_ASAP7_75t_L data_gate (.A(reset_n), .B(q2_5), .Y(data_out));
endmodule
