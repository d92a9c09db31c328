module cre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // scan bypass: the port drives the reset directly in test
  cre_reset_mux u_bypass (
    .functional_reset(!stage2_n),
    .scan_reset(!rst_n),
    .scan_mode(scan_mode),
    .reset(reset)
  );

endmodule
