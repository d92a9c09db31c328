module cre_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  // no access while the chains shift
  logic ce_in;
  assign ce_in = ce & ~scan_en;

  fakeram7_64x28 u_macro (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
