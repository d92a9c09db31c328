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
  initial cmd_ready = 1'b0;

  function automatic void check_lane_order(int lane, string what);
    // a command already presented when the reset arrived may still go out ahead of the flush
    if (flush_required[lane] && presented_time > flush_required_time[lane] + 4.0 * core_period)
      fail($sformatf("%s on lane %0d before the flush that follows its reset", what, lane));
    if (flush_commands[lane] != flush_answers[lane])
      fail($sformatf("%s on lane %0d before the back-end sent its flush answer", what, lane));
  endfunction

  function automatic void accept(logic [63:0] command);
    transfer_t transfer;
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
    transfer.counted = 0;
    transfer.error = 0;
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
        transfer.error = backend_error(transfer.address, transfer.sector, 0);
      end
      OP_MEMBER: begin
        check_lane_order(lane, "member command");
        model_member_command(transfer.tag, transfer.address, transfer.sector);
        transfer.beats = 256;
        transfer.error = backend_error(transfer.address, 3'd0, 1);

        // one issued while the engine had not yet seen its lane reset is lost, not in flight
        transfer.counted = !lane_window[lane];
        if (transfer.counted)
          members_in_flight++;
        if (check_member_limit && members_in_flight > member_limit())
          fail($sformatf("%0d member page reads in flight, MEMBER_LIMIT is %0d", members_in_flight,
                         member_limit()));
      end
      OP_FLUSH: begin
        if (transfer.tag != 8'hff || transfer.address.channel[1:0] != 2'b00 || command[48:18] != '0)
          fail($sformatf("flush command %016h is not opcode 3, tag ff, channel 4 x lane, zero address", command));
        transfer.beats = 1;
        transfer.ready_time = $realtime;
        model_flush_command(lane);
      end
      default: fail($sformatf("command %016h has opcode %0d", command, transfer.opcode));
    endcase
    lane_queue[lane].push_back(transfer);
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
