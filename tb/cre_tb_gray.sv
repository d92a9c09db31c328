module cre_tb_gray
  import cre_tb_pkg::*;
(
  input logic       rx_clk,
  input logic       lane_rst_n,
  input logic       stopped_rx,
  input logic [3:0] write_gray
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [3:0] gray_last;
  logic       stopped_last;
  logic       reset_seen = 1'b0;
  logic       armed = 1'b0;

  // The pointer is judged from the first release of the lane reset, which leaves it at zero, so
  // the random start state is never compared. The clear to zero is a jump of several bits, and is
  // allowed on an edge that saw the stop state, since the core side does not read the pointer then.
  always @(posedge rx_clk) begin
    if (armed && !stopped_last && $countones(write_gray ^ gray_last) > 1)
      fail($sformatf("%m: write pointer went from %b to %b on one rx edge, not a Gray step", gray_last,
                     write_gray));
    gray_last <= write_gray;
    stopped_last <= stopped_rx;
    if (!lane_rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      armed <= 1'b1;
  end

endmodule

bind cre_lane_rx cre_tb_gray u_gray (
  .rx_clk(rx_clk),
  .lane_rst_n(lane_rst_n),
  .stopped_rx(stopped_rx),
  .write_gray(write_gray)
);
