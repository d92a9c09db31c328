module cre_lane_counts (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  failed_line,
  input  logic [3:0]  unit_dropped,
  input  logic        member_dropped,
  input  logic [1:0]  member_dropped_lane,
  input  logic [3:0]  failed_clear,
  input  logic [3:0]  dropped_clear,
  output logic [31:0] lane_failed,
  output logic [31:0] lane_dropped
);

  logic [3:0] failed_event;
  logic [3:0] unit_event;
  logic [3:0] member_event;

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      failed_event <= 4'd0;
      unit_event <= 4'd0;
      member_event <= 4'd0;
    end else begin
      failed_event <= failed_line;
      unit_event <= unit_dropped;
      member_event <= member_dropped ? 4'b0001 << member_dropped_lane : 4'd0;
    end
  end

  // saturating counts
  // Each step is added with its carries taken from the count's registers in parallel, and a clear
  // from a write selects the events' own count in place of the sum, so that neither the carry chain
  // nor the write's decode sets the counter's path.
  function automatic logic [7:0] count_up(input logic [7:0] count, input logic one, input logic two);
    logic [7:0] sum;
    logic       carry_one;
    logic       carry_two;
    carry_one = count[0] & one;
    carry_two = count[1] & (two | carry_one);
    sum[0] = count[0] ^ one;
    sum[1] = count[1] ^ two ^ carry_one;
    sum[2] = count[2] ^ carry_two;
    sum[3] = count[3] ^ (carry_two & count[2]);
    sum[4] = count[4] ^ (carry_two & &count[3:2]);
    sum[5] = count[5] ^ (carry_two & &count[4:2]);
    sum[6] = count[6] ^ (carry_two & &count[5:2]);
    sum[7] = count[7] ^ (carry_two & &count[6:2]);
    return carry_two && &count[7:2] ? 8'd255 : sum;
  endfunction

  logic [3:0][7:0] failed_next;
  logic [3:0][7:0] dropped_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (failed_clear[lane]) begin
        failed_next[lane] = {7'd0, failed_event[lane]};
      end else begin
        failed_next[lane] = count_up(lane_failed[8 * lane +: 8], failed_event[lane], 1'b0);
      end
      if (dropped_clear[lane]) begin
        dropped_next[lane] = {6'd0, unit_event[lane] & member_event[lane], unit_event[lane] ^ member_event[lane]};
      end else begin
        dropped_next[lane] = count_up(lane_dropped[8 * lane +: 8], unit_event[lane] ^ member_event[lane],
                                      unit_event[lane] & member_event[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_failed <= 32'd0;
      lane_dropped <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_failed[8 * lane +: 8] <= failed_next[lane];
        lane_dropped[8 * lane +: 8] <= dropped_next[lane];
      end
    end
  end

endmodule
