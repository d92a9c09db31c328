module cre_tb_lane
  import cre_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         rx_clk,
  input  logic         lane_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   lane_credit,
  output logic [127:0] lane_data,
  output logic [15:0]  lane_sideband
);

  timeunit 1ns;
  timeprecision 1ps;

  // core edges from the end of a lane reset to its first credit
  localparam int FIRST_CREDIT_LIMIT = 16;

  // the core side sees a lane reset through a synchronizer, so it may still grant for a few edges
  localparam int RESET_SYNC_EDGES = 3;

  logic [3:0] credit_meta = '0;
  logic [3:0] credit_sync = '0;
  int capture_item = -1;

  initial begin
    lane_data = '0;
    lane_sideband = '0;
  end

  // credit receiver, reset with the lane
  always @(posedge rx_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      credit_meta <= '0;
      credit_sync <= '0;
    end else begin
      credit_meta <= lane_credit;
      credit_sync <= credit_meta;
    end
  end

  function automatic bit eligible(int index);
    transfer_t transfer;
    transfer = lane_queue[LANE][index];
    if (transfer.ready_time > $realtime)
      return 0;
    if (shuffle_within_channel)
      return 1;
    for (int earlier = 0; earlier < index; earlier++) begin
      if (!shuffle_channels)
        return 0;
      if (lane_queue[LANE][earlier].address.channel == transfer.address.channel)
        return 0;
    end
    return 1;
  endfunction

  // next transfer, never past a flush
  function automatic void select_transfer();
    int barrier;
    int candidates[$];
    int pick;
    if (lane_queue[LANE].size() == 0)
      return;
    barrier = lane_queue[LANE].size();
    for (int i = 0; i < lane_queue[LANE].size(); i++)
      if (lane_queue[LANE][i].opcode == OP_FLUSH) begin
        barrier = i;
        break;
      end
    if (barrier == 0) begin
      if (flush_answer_allowance[LANE] == 0)
        return;
      if (flush_answer_allowance[LANE] > 0)
        flush_answer_allowance[LANE]--;
      pick = 0;
    end else begin
      for (int i = 0; i < barrier; i++)
        if (eligible(i))
          candidates.push_back(i);
      if (candidates.size() == 0)
        return;
      pick = candidates[$urandom % candidates.size()];
    end
    lane_current[LANE] = lane_queue[LANE][pick];
    lane_queue[LANE].delete(pick);
    lane_busy[LANE] = 1;
    lane_beat[LANE] = 0;
  endfunction

  function automatic logic [127:0] beat_data(transfer_t transfer, int beat);
    if (transfer.zero_data)
      return '0;
    if (transfer.rebuild_width != 0)
      return rebuild_beat(transfer.address, transfer.rebuild_width, transfer.sector, beat);
    if (transfer.opcode == OP_MEMBER)
      return pattern_beat(transfer.address, 3'(beat / 32), beat % 32);
    if (transfer.opcode == OP_FLUSH)
      return {$urandom, $urandom, $urandom, $urandom};
    return pattern_beat(transfer.address, transfer.sector, beat);
  endfunction

  always @(posedge rx_clk) begin
    logic [127:0] data;
    logic [15:0] sideband;
    transfer_t transfer;
    bit credit_open;
    bit last;
    real settle;

    if (capture_item >= 0) begin
      if (lane_rst_n)
        passthrough_capture(LANE, capture_item, $realtime);
      capture_item = -1;
    end
    data = {$urandom, $urandom, $urandom, $urandom};
    sideband = {3'b000, 8'($urandom), 5'b00000};

    if (!bench_armed) begin
      sideband = 16'($urandom);
    end else if (!lane_rst_n) begin
      // the transfer in progress is lost with the link, queued commands stay
      lane_busy[LANE] = 0;
      lane_holding[LANE] = 0;
      lane_sent_total[LANE] = 0;
    end else begin
      if (!lane_busy[LANE])
        select_transfer();
      if (!lane_busy[LANE])
        lane_idle[LANE]++;
      if (lane_busy[LANE]) begin
        transfer = lane_current[LANE];
        last = lane_beat[LANE] == transfer.beats - 1;
        credit_open = 4'(lane_sent_total[LANE]) != gray_to_binary(credit_sync);
        lane_holding[LANE] = last && transfer.opcode != OP_FLUSH &&
                             (hold_last[LANE] || (transfer.opcode == OP_MEMBER && hold_member_last));
        if (!lane_holding[LANE] && !credit_open) begin
          if (transfer.opcode == OP_MEMBER)
            member_stalls[LANE]++;
          else
            unit_stalls[LANE]++;
        end else if (!lane_holding[LANE] && !chance(beat_gap_percent)) begin
          data = beat_data(transfer, lane_beat[LANE]);
          sideband = {3'b000, transfer.tag, transfer.opcode == OP_FLUSH, transfer.error_beats[lane_beat[LANE]],
                      last, lane_beat[LANE] == 0, 1'b1};
          if (transfer.opcode == OP_UNIT && lane_beat[LANE] == 3)
            capture_item = transfer.item;
          if (last && transfer.opcode <= OP_SOFT && transfer.item >= ret_head)
            items[transfer.item].last_beat_time = $realtime;
          if (last && transfer.counted)
            members_in_flight--;
          if (transfer.opcode == OP_MEMBER && measure_members) begin
            member_bytes += 16;
            if (member_first_time < 0.0)
              member_first_time = $realtime;
            member_last_time = $realtime;
          end
          if (transfer.opcode == OP_FLUSH)
            model_flush_answer(LANE, transfer.flush, transfer.tag);
          lane_sent_total[LANE]++;
          lane_beat[LANE]++;
          if (last) begin
            lane_busy[LANE] = 0;
            lane_last_time[LANE] = $realtime;
            count_completion(LANE, transfer);
          end
        end
      end
    end

    // launch window
    settle = 0.42 + ($urandom % 141) / 1000.0;
    #(0.42);
    lane_data = 'x;
    lane_sideband = 'x;
    #(settle - 0.42);
    lane_data = data;
    lane_sideband = sideband;
  end

  // credit count seen from the core side

  int credit_total = 0;
  logic [3:0] credit_last = '0;
  int lane_reset_edges = 0;
  int core_reset_edges = 0;
  int release_edges = -1;

  always @(posedge core_clk) begin
    logic [3:0] value;
    int step;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    value = gray_to_binary(lane_credit);
    if (!bench_armed) begin
      credit_total = 0;
      credit_last = value;
      lane_reset_edges = 0;
      release_edges = -1;
    end else if (!lane_rst_n) begin
      lane_reset_edges++;
      release_edges = -1;
      credit_total = 0;
      if ($isunknown(lane_credit))
        fail($sformatf("lane %0d credit is unknown (%b) during its reset", LANE, lane_credit));
      else if (value != credit_last && value != 4'd0 && lane_reset_edges > RESET_SYNC_EDGES)
        fail($sformatf("lane %0d credit stepped from %0d to %0d during its reset", LANE, credit_last, value));
      credit_last = value;
    end else if ($isunknown(lane_credit)) begin
      fail($sformatf("lane %0d credit is unknown (%b)", LANE, lane_credit));
    end else begin
      if (lane_reset_edges > 0) begin
        if (lane_reset_edges >= 8 && credit_last != 4'd0)
          fail($sformatf("lane %0d credit is %0d, not zero, when its reset ends", LANE, credit_last));
        lane_reset_edges = 0;
        release_edges = 0;
        credit_total = 0;
      end
      step = int'(4'(value - credit_last));
      if (step > 1)
        fail($sformatf("lane %0d credit count stepped by %0d in one core cycle", LANE, step));
      if (step != 0 && core_reset_edges >= 2)
        fail($sformatf("lane %0d credit granted during core reset", LANE));
      if (core_reset_edges != 0)
        release_edges = -1;

      // first 15 credits
      if (release_edges >= 0) begin
        release_edges++;
        if (credit_total == 0 && step == 0 && release_edges > FIRST_CREDIT_LIMIT) begin
          fail($sformatf("lane %0d granted no credit in %0d core cycles after its reset", LANE, FIRST_CREDIT_LIMIT));
          release_edges = -1;
        end else if (credit_total > 0 && credit_total < 15 && step == 0) begin
          fail($sformatf("lane %0d paused after %0d of its first 15 credits", LANE, credit_total));
          release_edges = -1;
        end else if (credit_total + step >= 15) begin
          release_edges = -1;
        end
      end

      credit_total += step;
      credit_last = value;
      lane_credit_total[LANE] = credit_total;
      if (credit_total - lane_sent_total[LANE] > 15)
        fail($sformatf("lane %0d credit count %0d is more than 15 ahead of %0d beats sent", LANE, credit_total,
                       lane_sent_total[LANE]));
    end
  end

endmodule
