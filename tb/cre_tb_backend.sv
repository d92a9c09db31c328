module cre_tb_backend
  import cre_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  bit cmd_waiting = 0;
  logic [63:0] held_command = '0;
  bit was_in_reset = 0;
  real presented_time = 0.0;
  real taken_time = -1.0;
  real taken_presented_time = 0.0;
  initial cmd_ready = 1'b0;

  // commands held at the port or in its skid register when the core sees a reset may go out ahead of the flush.
  // The skid register's command shows at the port in the cycle after the port's command is taken.
  function automatic void check_lane_order(int lane, string what);
    real seen;
    bit held;
    seen = flush_required_time[lane] + 4.0 * core_period;
    held = presented_time <= seen ||
           (taken_presented_time <= seen && presented_time - taken_time < 1.5 * core_period);
    if (flush_required[lane] && !held)
      fail($sformatf("%s on lane %0d before the flush that follows its reset", what, lane));
    else if (flush_required[lane])
      held_commands[lane]++;
    else if (!flush_answered[lane])
      fail($sformatf("%s on lane %0d before the back-end sent the answer to its latest flush (tag %02h)", what, lane,
                     flush_latest_tag[lane]));
  endfunction

  function automatic void accept(logic [63:0] command);
    transfer_t transfer;
    transfer_t alias_transfer;
    int lane;
    transfer.opcode = int'(command[63:61]);
    transfer.tag = command[60:53];
    transfer.address.channel = command[52:49];
    transfer.address.die = command[48:45];
    transfer.address.plane = command[44:43];
    transfer.address.block = command[42:31];
    transfer.address.page = command[30:21];
    transfer.sector = command[20:18];
    transfer.item = -1;
    transfer.beats = 32;
    transfer.flush = 0;
    transfer.counted = 0;
    transfer.error_beats = '0;
    transfer.drop = DROP_NO;
    transfer.zero_data = 0;
    transfer.rebuild_width = 0;
    transfer.ready_time = $realtime + random_range(latency_min, latency_max) * core_period;
    lane = int'(transfer.address.channel[3:2]);
    commands_seen++;
    if (trace)
      note($sformatf("command opcode %0d tag %02h %s sector %0d", transfer.opcode, transfer.tag,
                     page_text(transfer.address), transfer.sector));
    if (command[17:0] != '0)
      fail($sformatf("command %016h has nonzero bits [17:0]", command));
    case (transfer.opcode)
      OP_UNIT, OP_SOFT: begin
        check_lane_order(lane, "unit command");
        transfer.item = model_unit_command(transfer.opcode, transfer.tag, transfer.address, transfer.sector);
        if (backend_error(transfer.address, transfer.sector, 0))
          transfer.error_beats = error_beats_for(transfer.beats, error_placement);
      end
      OP_MEMBER: begin
        check_lane_order(lane, "member command");
        model_member_command(transfer.tag, transfer.address, transfer.sector);
        transfer.beats = 256;
        if (backend_error(transfer.address, 3'd0, 1))
          transfer.error_beats = error_beats_for(transfer.beats, error_placement);

        // one issued while the engine had not yet seen its lane reset is lost, not in flight
        transfer.counted = !lane_window[lane];
        if (transfer.counted)
          members_in_flight++;
        if (check_member_limit && members_in_flight > member_limit())
          fail($sformatf("%0d member page reads in flight, MEMBER_LIMIT is %0d", members_in_flight,
                         member_limit()));
      end
      OP_FLUSH: begin
        if (transfer.address.channel[1:0] != 2'b00 || command[48:18] != '0)
          fail($sformatf("flush command %016h is not channel 4 x lane with a zero address", command));
        transfer.beats = 1;
        transfer.ready_time = $realtime;
        model_flush_command(lane, transfer.tag);
        transfer.flush = flush_commands[lane];
      end
      default: fail($sformatf("command %016h has opcode %0d", command, transfer.opcode));
    endcase

    // a command that a run has already answered, or answers with an alias first
    if (transfer.opcode != OP_FLUSH && skip_tags.exists(transfer.tag)) begin
      skip_tags.delete(transfer.tag);
      if (transfer.counted)
        members_in_flight--;
    end else if (transfer.opcode == OP_MEMBER && alias_members) begin
      alias_transfer = transfer;
      alias_transfer.tag = transfer.tag | 8'h10;
      alias_transfer.counted = 0;
      lane_queue[lane].push_back(alias_transfer);
      transfer.drop = DROP_YES;
      deferred[lane].push_back(transfer);
    end else begin
      lane_queue[lane].push_back(transfer);
    end
    taken_time = $realtime;
    taken_presented_time = presented_time;
  endfunction

  always @(posedge core_clk) begin
    if (!bench_armed) begin
      cmd_ready <= 1'($urandom);
      cmd_waiting = 0;
    end else begin
      if (cmd_waiting && core_rst_n && !was_in_reset) begin
        if (cmd_valid !== 1'b1)
          fail("cmd_valid fell before cmd_ready was high");
        else if (cmd_data !== held_command)
          fail("cmd_data changed while cmd_valid was high and cmd_ready low");
      end
      if (!cmd_waiting)
        presented_time = $realtime;
      if (core_rst_n && cmd_valid === 1'b1 && cmd_ready)
        accept(cmd_data);
      cmd_waiting = core_rst_n && cmd_valid === 1'b1 && !cmd_ready;
      held_command = cmd_data;
      cmd_ready <= chance(cmd_ready_percent) || cmd_grant_once;
      cmd_grant_once = 0;
      was_in_reset = !core_rst_n;
    end
  end

endmodule
