module xprop_block (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic req_valid,
  output logic req_ready,
  output logic cmd_valid
);

  logic reset;
  logic pending;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= 1'b1;
    end
  end

  // pending has no reset, so it never leaves X
  always_ff @(posedge core_clk) begin
    pending <= pending ^ req_valid;
  end

  assign cmd_valid = pending;

endmodule
