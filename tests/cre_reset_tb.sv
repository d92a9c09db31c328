// Core reset and the lane fault counts, at the ports of cre.
//
// The interface says that core_rst_n clears LANE_FAILED and LANE_DROPPED (Lane fault counts), and that after a core
// reset every lane has a flush pending, so that the beats still in a lane's FIFO are read and discarded and counted
// in neither register (Core reset alone; Lane fault counts). Both registers must therefore read zero after any core
// reset that no completion follows, wherever the reset falls in a completion's way through the lane receiver and
// the core.
//
// Run counts_core_reset: two completions with the error bit and tags that are not outstanding go out on every lane,
// and core_rst_n falls at the falling core_clk edge K cycles after the one at which the completions are queued, for
// every K from 0 to SWEEP_CYCLES. The lane clocks run at exactly 1.6 core periods, so that lane and core edges repeat every eight
// core cycles, and the completions are queued at a chosen cycle of those eight. Each pass of the sweep therefore
// meets the same lane phases at every K, and the fall lands once in each core cycle from before the first beat is
// launched to long after the counts have reached their fields, and so, for each lane, once in the cycle that
// follows each event that the interface names for a count: the edge at which a completion's last line leaves the
// lane receiver, the reorder buffer's grant of the unit's last line, and the rebuild unit's decision on the
// member's last line. The sweep is run at each of the eight cycles. After each reset the run waits for
// the flushes to be answered and reads both registers, which must be zero. A first pass without a reset reads both
// registers after the same completions, which must then show two counts in every field, so that the run is seen to
// read a count that is there.
//
// The bench is written from the interface alone. It reaches nothing inside the design, and uses no fork, DPI or
// file. Its models are kept to what the run needs: a back-end that takes every command and answers flushes, four
// lanes that send beats against the credit count, and a host that sends configuration reads one at a time.
module cre_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SWEEP_CYCLES = 64;
  localparam int RESET_CYCLES = 10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_LANE_FAILED = 8'h04;
  localparam logic [7:0] ADDRESS_LANE_DROPPED = 8'h05;
  localparam logic [2:0] OP_FLUSH = 3'd3;

  real core_period = 0.6944;
  string test_name = "counts_core_reset";
  int error_count = 0;

  logic         core_clk = 1'b0;
  logic         rx_clk[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane_rst_n[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [127:0] lane_data[4];
  logic [15:0]  lane_sideband[4];
  logic [3:0]   lane_credit[4];
  logic [63:0]  cmd_data;
  logic         cmd_valid;
  logic         cmd_ready = 1'b1;
  logic [95:0]  req_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [511:0] ret_data;
  logic [15:0]  ret_tag;
  logic         ret_valid;
  logic         ret_ready = 1'b1;
  logic [15:0]  scan_out;

  cre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_sideband(lane_sideband[0]),
    .lane1_sideband(lane_sideband[1]),
    .lane2_sideband(lane_sideband[2]),
    .lane3_sideband(lane_sideband[3]),
    .lane0_credit(lane_credit[0]),
    .lane1_credit(lane_credit[1]),
    .lane2_credit(lane_credit[2]),
    .lane3_credit(lane_credit[3]),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .req_data(req_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  // clocks: the lanes at 1.6 core periods (900 MHz at the 1,440 MHz core clock), each with a phase of its own, so
  // that lane and core edges repeat every eight core cycles; scan_clk runs with scan_mode low. Every half period is
  // a whole number of picoseconds, the time step, and ten lane half periods take exactly eight core periods, so the
  // phases do not drift.

  bit periods_set = 0;
  int core_half_ps;
  int core_cycles = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_half_ps = $rtoi(core_period * 500.0 + 0.5);
    periods_set = 1;
    forever #(core_half_ps / 1000.0) core_clk = ~core_clk;
  end

  always @(negedge core_clk)
    core_cycles++;

  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      int half[10];
      wait (periods_set);
      for (int i = 0; i < 10; i++)
        half[i] = ((i + 1) * 8 * core_half_ps) / 5 - (i * 8 * core_half_ps) / 5;
      #((110 + 270 * k) / 1000.0);
      forever
        for (int i = 0; i < 10; i++)
          #(half[i] / 1000.0) rx_clk[k] = ~rx_clk[k];
    end
  end

  initial forever #(5.0) scan_clk = ~scan_clk;

  // lanes: beats waiting per lane (sideband only; the data is a pattern), sent one per rx_clk edge while the
  // beats sent, modulo 16, differ from the credit count taken through two flops that share the lane reset

  localparam int LANE_SLOTS = 64;
  logic [15:0] lane_beats[4][LANE_SLOTS];
  int lane_queued[4] = '{0, 0, 0, 0};
  int lane_sent[4] = '{0, 0, 0, 0};
  int completions_sent[4] = '{0, 0, 0, 0};

  function automatic void queue_beat(int lane, logic [15:0] sideband);
    if (lane_queued[lane] - lane_sent[lane] >= LANE_SLOTS)
      fail($sformatf("lane %0d model holds more than %0d beats", lane, LANE_SLOTS));
    else begin
      lane_beats[lane][lane_queued[lane] % LANE_SLOTS] = sideband;
      lane_queued[lane]++;
    end
  endfunction

  // sideband: [0] valid, [1] first, [2] last, [3] error, [4] flush answer, [12:5] tag
  function automatic logic [15:0] beat_sideband(logic [7:0] tag, bit flush, bit error, bit last, bit first);
    return {3'b000, tag, flush, error, last, first, 1'b1};
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [3:0] credit_meta = '0;
    logic [3:0] credit_sync = '0;
    logic [3:0] beats_sent = '0;

    initial begin
      lane_data[k] = '0;
      lane_sideband[k] = '0;
    end

    always @(posedge rx_clk[k] or negedge lane_rst_n[k]) begin
      if (!lane_rst_n[k]) begin
        credit_meta <= '0;
        credit_sync <= '0;
      end else begin
        credit_meta <= lane_credit[k];
        credit_sync <= credit_meta;
      end
    end

    // data valid 0.45 ns after the edge that launches it, inside the 0.42 to 0.56 ns window
    always @(posedge rx_clk[k]) begin
      logic [127:0] data;
      logic [15:0] sideband;
      data = '0;
      sideband = '0;
      if (!lane_rst_n[k]) begin
        beats_sent = '0;
      end else if (lane_sent[k] != lane_queued[k] && beats_sent != gray_to_binary(credit_sync)) begin
        sideband = lane_beats[k][lane_sent[k] % LANE_SLOTS];
        data = {4{32'(k) << 24 | 32'(lane_sent[k])}};
        lane_sent[k]++;
        beats_sent++;
        if (sideband[2] && !sideband[4])
          completions_sent[k]++;
      end
      #(0.45);
      lane_data[k] = data;
      lane_sideband[k] = sideband;
    end
  end

  // back-end: every command is taken; a flush is answered on its lane with its tag. No host read is sent, so any
  // other command is an error.

  int flushes_taken = 0;

  always @(negedge core_clk) begin
    int lane;
    if (core_rst_n && cmd_valid === 1'b1 && cmd_ready) begin
      lane = int'(cmd_data[52:51]);
      if (cmd_data[63:61] != OP_FLUSH)
        fail($sformatf("command %016h is not a flush, and no host read was sent", cmd_data));
      else if (cmd_data[60:57] != 4'hF || cmd_data[50:49] != 2'b00 || cmd_data[48:0] != '0)
        fail($sformatf("flush command %016h is not tag 0xFn to channel 4 x lane with a zero address", cmd_data));
      else begin
        queue_beat(lane, beat_sideband(cmd_data[60:53], 1'b1, 1'b0, 1'b1, 1'b1));
        flushes_taken++;
      end
    end
  end

  // host: configuration reads one at a time, and their acknowledgements. Inputs change 0.1 ns after a rising edge
  // and outputs are sampled at the falling edge, where they hold the values of the next rising edge.

  logic [11:0] host_tag = 12'h100;
  bit ack_seen = 0;
  logic [31:0] ack_value;

  always @(negedge core_clk) begin
    if (core_rst_n && ret_valid === 1'b1) begin
      if (ack_seen)
        fail("a second line returned for one read");
      else if (ret_tag !== {4'b1011, host_tag})
        fail($sformatf("return tag %04h, not an acknowledgement of host tag %03h", ret_tag, host_tag));
      else if (ret_data[511:40] !== '0 || ret_data[39:32] !== req_data[19:12])
        fail($sformatf("acknowledgement of host tag %03h names address %02h (%0s above bit 39)", host_tag,
                       ret_data[39:32], ret_data[511:40] === '0 ? "zeros" : "not zeros"));
      ack_value = ret_data[31:0];
      ack_seen = 1;
    end
  end

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int cycles;
    @(posedge core_clk);
    #(0.1);
    host_tag++;
    ack_seen = 0;
    req_data = {4'd3, 72'd0, address, host_tag};
    req_valid = 1'b1;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (req_ready !== 1'b1 && cycles < 200);
    @(posedge core_clk);
    #(0.1);
    req_valid = 1'b0;
    if (cycles >= 200) begin
      fail($sformatf("read of %02h not taken in 200 core cycles", address));
      value = 'x;
      return;
    end
    cycles = 0;
    while (!ack_seen && cycles < 200) begin
      @(negedge core_clk);
      cycles++;
    end
    #(0.01);
    if (!ack_seen) begin
      fail($sformatf("no acknowledgement of the read of %02h in 200 core cycles", address));
      value = 'x;
    end else begin
      value = ack_value;
    end
  endtask

  // the flushes that follow a reset are answered: every lane's flush pending bit (STATUS [23:20]) clear
  task automatic wait_flushes(string when);
    logic [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      read_register(ADDRESS_STATUS, status);
      if (status[23:20] == 4'h0)
        return;
      repeat (8) @(negedge core_clk);
    end
    fail($sformatf("%s: flush pending bits %b after 20 reads of STATUS", when, status[23:20]));
  endtask

  task automatic check_counts(logic [31:0] failed_expected, logic [31:0] dropped_expected, string when);
    logic [31:0] value;
    read_register(ADDRESS_LANE_FAILED, value);
    if (value !== failed_expected)
      fail($sformatf("%s: LANE_FAILED reads %08h, not %08h", when, value, failed_expected));
    read_register(ADDRESS_LANE_DROPPED, value);
    if (value !== dropped_expected)
      fail($sformatf("%s: LANE_DROPPED reads %08h, not %08h", when, value, dropped_expected));
  endtask

  // two one-line completions on every lane, each of four beats with the error bit on the last: a unit completion
  // whose tag is not outstanding (no read was sent), which the reorder buffer drops, and then a member completion of
  // member 15, which is never outstanding and which the rebuild unit drops. Each counts once in each register.
  int completions_queued = 0;

  task automatic queue_completions();
    for (int lane = 0; lane < 4; lane++) begin
      for (int beat = 0; beat < 4; beat++)
        queue_beat(lane, beat_sideband(8'h10 + 8'(lane), 1'b0, beat == 3, beat == 3, beat == 0));
      for (int beat = 0; beat < 4; beat++)
        queue_beat(lane, beat_sideband(8'h8F + 8'(lane) * 8'h20, 1'b0, beat == 3, beat == 3, beat == 0));
    end
    completions_queued += 2;
  endtask

  // from a falling core_clk edge, so that the reset falls half a cycle from the rising edges
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic run_counts_core_reset();
    // power-up: both resets, longer than either minimum (8 core cycles, 10 rx_clk cycles)
    repeat (24) @(negedge core_clk);
    lane_rst_n = '{1'b1, 1'b1, 1'b1, 1'b1};
    core_rst_n = 1'b1;
    wait_flushes("after power-up");
    check_counts(32'h0, 32'h0, "after power-up");

    // the completions without a reset: two counts in every field
    queue_completions();
    wait (completions_sent[0] == completions_queued && completions_sent[1] == completions_queued &&
          completions_sent[2] == completions_queued && completions_sent[3] == completions_queued);
    repeat (200) @(negedge core_clk);
    check_counts(32'h02020202, 32'h02020202, "completions without a reset");

    // the same completions with core_rst_n falling K core cycles after they are queued, queued at each cycle of
    // the eight in which lane and core edges repeat; every wait below ends at a falling core_clk edge
    for (int phase = 0; phase < 8; phase++) begin
      for (int k = 0; k <= SWEEP_CYCLES; k++) begin
        string when;
        when = $sformatf("core reset %0d core cycles after the completions (queued at cycle %0d of 8)", k, phase);
        do @(negedge core_clk); while (core_cycles % 8 != phase);
        queue_completions();
        repeat (k) @(negedge core_clk);
        pulse_core_reset();
        wait_flushes(when);
        check_counts(32'h0, 32'h0, when);
        for (int lane = 0; lane < 4; lane++)
          if (lane_queued[lane] != lane_sent[lane])
            fail($sformatf("%s: beats still waiting to be sent on lane %0d", when, lane));
      end
    end
    $display("core resets in the sweep %0d", 8 * (SWEEP_CYCLES + 1));
    $display("flushes taken %0d, completions sent per lane %0d %0d %0d %0d", flushes_taken, completions_sent[0],
             completions_sent[1], completions_sent[2], completions_sent[3]);
  endtask

  // watchdog
  initial begin
    #(100000.0);
    fail("watchdog: run still going after 100000 ns");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "counts_core_reset": run_counts_core_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
