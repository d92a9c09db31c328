module cre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cre_tb_pkg::*;

  logic         core_clk = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   lane_rst_n = '0;
  logic [3:0][127:0] lane_data;
  logic [3:0][15:0]  lane_sideband;
  logic [3:0][3:0]   lane_credit;
  logic [63:0]  cmd_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [95:0]  req_data;
  logic         req_valid;
  logic         req_ready;
  logic [511:0] ret_data;
  logic [15:0]  ret_tag;
  logic         ret_valid;
  logic         ret_ready;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_out;

  // design under test
`ifdef CRE_TB_R1
  cre #(
    .TRACKER_ENTRIES(32)
  ) dut (
`elsif CRE_TB_ENTRIES
  cre #(
    .TRACKER_ENTRIES(`CRE_TB_ENTRIES)
  ) dut (
`else
  cre dut (
`endif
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
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // neighbours
  cre_tb_host host (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_data(req_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready)
  );

  cre_tb_backend backend (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    cre_tb_lane #(
      .LANE(k)
    ) lane (
      .rx_clk(rx_clk[k]),
      .lane_rst_n(lane_rst_n[k]),
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .lane_credit(lane_credit[k]),
      .lane_data(lane_data[k]),
      .lane_sideband(lane_sideband[k])
    );
  end

  // clocks
  real last_core_edge = -1.0;
  real next_core_edge = 0.0;
  real rx_phase[4];
  real rx_period_of[4];
  bit clocks_set = 0;

  // functional clocks stop low while held, so that scan_clk alone reaches the logic
  bit clocks_held = 0;

  initial begin
    real period;
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index < test_name.len(); index++) begin
      if (test_name[index] == ",") begin
        case_list = test_name.substr(index + 1, test_name.len() - 1);
        test_name = test_name.substr(0, index - 1);
        break;
      end
    end
    trace = $test$plusargs("trace");

    // one nominal frequency, within 100 ppm, so that each lane's phase to the core drifts slowly
    for (int k = 0; k < 4; k++) begin
      rx_phase[k] = ($urandom % 1000) * rx_period / 1000.0;
      rx_period_of[k] = rx_period * (1.0 + (real'(int'($urandom % 201)) - 100.0) * 1.0e-6);
    end
    clocks_set = 1;
  end

  initial begin
    longint edge_count;
    wait (clocks_set);
    edge_count = 0;
    forever begin
      #(edge_count * core_period / 2.0 + core_period / 2.0 - $realtime);
      if (!core_clk && !clocks_held) begin
        last_core_edge = $realtime;
        next_core_edge = $realtime + core_period;
      end
      if (core_clk || !clocks_held)
        core_clk = ~core_clk;
      edge_count++;
    end
  end

  // scan clock at its own period, with scan_mode low it must not reach the logic
  real scan_period = 10.0;

  initial begin
    wait (clocks_set);
    #(scan_period / 4.0);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      longint edge_count;
      wait (clocks_set);
      edge_count = 0;
      #(rx_phase[k]);
      forever begin
        #(rx_phase[k] + (edge_count + 1) * rx_period_of[k] / 2.0 - $realtime);
        if (rx_clk[k] || !clocks_held)
          rx_clk[k] = ~rx_clk[k];
        edge_count++;
      end
    end
  end

  // ports behind a reset accept nothing

  localparam int ACCEPT_LIMIT = 6;

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit request_after_reset = 0;
  int requests_after_reset = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1)
        model_core_reset_edge(cmd_ready === 1'b1);
      if (bench_armed && core_low_edges >= 2) begin
        if (req_ready !== 1'b0)
          fail("req_ready is high during core reset");
        if (cmd_valid !== 1'b0)
          fail("cmd_valid is high during core reset");
        if (ret_valid !== 1'b0)
          fail("ret_valid is high during core reset");
      end
      request_after_reset = bench_armed && core_low_edges >= 2;
    end else begin
      core_high_edges++;
      if (core_low_edges != 0 && core_high_edges == 1)
        core_low_edges = 0;
      if (bench_armed && scan_out !== 16'h0)
        fail($sformatf("scan_out is %04h, not tied low", scan_out));
      if (bench_armed && $isunknown({req_ready, cmd_valid, ret_valid}))
        fail($sformatf("control output unknown after reset: req_ready %b cmd_valid %b ret_valid %b", req_ready,
                       cmd_valid, ret_valid));

      // first request after reset
      if (request_after_reset) begin
        if (core_high_edges <= 3 && req_ready === 1'b1)
          fail($sformatf("req_ready high at core edge %0d after the core reset ended", core_high_edges));
        if (req_valid && req_ready === 1'b1) begin
          request_after_reset = 0;
          requests_after_reset++;
          if (core_high_edges > ACCEPT_LIMIT)
            fail($sformatf("first request after core reset accepted at edge %0d, not within %0d", core_high_edges,
                           ACCEPT_LIMIT));
        end else if (!req_valid) begin
          request_after_reset = 0;
        end else if (core_high_edges > ACCEPT_LIMIT) begin
          fail($sformatf("request held from the first cycle after core reset not accepted by edge %0d",
                         ACCEPT_LIMIT));
          request_after_reset = 0;
        end
      end
    end
  end

  // resets

  // a reset edge in the same time step as a clock edge races with the flops that it clears
  function automatic bit near_core_edge();
    return $realtime - last_core_edge < 0.005 || next_core_edge - $realtime < 0.005;
  endfunction

  // the flush that each lane shows at the port as core_rst_n falls
  function automatic void core_reset_falls();
    for (int k = 0; k < 4; k++)
      model_core_reset_fall(k, core_rst_n && cmd_valid === 1'b1 && cmd_data[63:61] == 3'(OP_FLUSH) &&
                               int'(cmd_data[52:51]) == k);
  endfunction

  task automatic pulse_core_reset(real length_ns);
    if (near_core_edge())
      #(0.02);
    core_reset_falls();
    core_rst_n = 1'b0;
    reset_active = 1;
    core_resets++;
    if (trace)
      note($sformatf("core reset for %0.3f ns", length_ns));
    model_core_reset();
    #(length_ns);
    if (near_core_edge())
      #(0.02);
    core_rst_n = 1'b1;
    reset_active = 0;
  endtask

  task automatic pulse_lane_reset(int lane, real length_ns);
    if (near_core_edge())
      #(0.02);
    lane_rst_n[lane] = 1'b0;
    lane_resets[lane]++;
    if (trace)
      note($sformatf("lane %0d reset for %0.3f ns", lane, length_ns));
    model_lane_reset(lane);
    #(length_ns);
    lane_rst_n[lane] = 1'b1;
  endtask

  // reset pulses beside the calling process

  // no fork in the bench: a compiler that splits a long process into functions can lose the state of its join
  bit core_reset_start = 0;
  real core_reset_ns = 0.0;
  bit [3:0] lane_reset_start = '0;
  real lane_reset_ns[4] = '{default: 0.0};

  initial begin
    forever begin
      wait (core_reset_start);
      pulse_core_reset(core_reset_ns);
      core_reset_start = 0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    initial begin
      forever begin
        wait (lane_reset_start[k]);
        pulse_lane_reset(k, lane_reset_ns[k]);
        lane_reset_start[k] = 0;
      end
    end
  end

  task automatic start_core_reset(real length_ns);
    core_reset_ns = length_ns;
    core_reset_start = 1;
  endtask

  task automatic start_lane_reset(int lane, real length_ns);
    lane_reset_ns[lane] = length_ns;
    lane_reset_start[lane] = 1;
  endtask

  task automatic wait_resets();
    wait (!core_reset_start && lane_reset_start == '0);
  endtask

  // all resets together
  task automatic pulse_all_resets(real core_ns, real lane_ns[4]);
    start_core_reset(core_ns);
    for (int k = 0; k < 4; k++)
      start_lane_reset(k, lane_ns[k]);
    wait_resets();
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // random start, then every reset
  task automatic start_up(bit minimum);
    real lane_ns[4];
    real core_ns;
    bench_armed = 0;
    core_reset_falls();
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    core_cycles(3);
    bench_armed = 1;
    for (int k = 0; k < 4; k++)
      lane_ns[k] = (minimum ? 10.0 : 14.0) * rx_period_of[k];
    core_ns = (minimum ? 8.0 : 12.0) * core_period;
    pulse_all_resets(core_ns, lane_ns);
    wait_flushes(2000.0);
    check_status_at_rest();
    read_registers();
  endtask

  task automatic read_registers();
    send_read_register(8'h00);
    send_read_register(8'h01);
    send_read_register(8'h02);
    send_read_register(8'h04);
    send_read_register(8'h05);
    for (int n = 0; n < 8; n++)
      send_read_register(8'h10 + 8'(n));
  endtask

  task automatic wait_flushes(real limit_ns, bit [3:0] lanes = 4'hf);
    real start;
    start = $realtime;
    while ($realtime - start < limit_ns) begin
      bit done;
      done = 1;
      for (int k = 0; k < 4; k++)
        if (lanes[k] && (flush_required[k] || !flush_answered[k]))
          done = 0;
      if (done)
        return;
      core_cycles(1);
    end
    fail("flush commands not sent or answered after reset");
  endtask

  // traffic

  task automatic wait_drain(real limit_ns);
    real start;
    start = $realtime;
    while (request_queue.size() != 0 || outstanding() != 0 || !backend_idle()) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("not drained after %0.0f ns: %0d requests queued, %0d items outstanding (head host tag %03h)",
                       limit_ns, request_queue.size(), outstanding(),
                       outstanding() != 0 ? items[ret_head].host_tag : 12'h0));
        report_run();
      end
      core_cycles(1);
    end
    core_cycles(60);
  endtask

  task automatic wait_queue(int depth);
    while (request_queue.size() > depth)
      core_cycles(1);
  endtask

  task automatic check_status_at_rest();
    wait_drain(20000.0);

    // every beat read, so each lane is owed exactly its 15 credits
    for (int k = 0; k < 4; k++)
      if (lane_credit_total[k] - lane_sent_total[k] != 15)
        fail($sformatf("lane %0d at rest grants %0d credits beyond its %0d beats sent, not 15", k,
                       lane_credit_total[k] - lane_sent_total[k], lane_sent_total[k]));

    status_quiescent = 1;
    send_read_register(8'h03);
    wait_queue(0);
    status_quiescent = 0;

    // every count in its field
    while ($realtime - count_last_event < COUNT_SETTLE_CYCLES * core_period)
      core_cycles(1);
    void'(send_count_read(COUNT_FAILED));
    void'(send_count_read(COUNT_DROPPED));
    wait_drain(2000.0);
  endtask

  // traffic pauses while a process waits for its packets to be taken
  bit traffic_hold = 0;

  // failed planes for the runs that mix kinds
  page_t soft_plane;
  page_t rebuild_plane;
  page_t wide_plane;

  task automatic configure_failed(int width);
    soft_plane = random_page(1);
    rebuild_plane = random_page(6);
    wide_plane = random_page(11);
    send_write(8'h01, 32'(width));
    send_write(8'h10, failed_entry(0, 1, soft_plane.die, soft_plane.plane, 8'h0f));
    send_write(8'h11, failed_entry(1, 6, rebuild_plane.die, rebuild_plane.plane, 8'hf0));
    send_write(8'h12, failed_entry(1, 11, wide_plane.die, wide_plane.plane, 8'hff));
    traffic_hold = 1;
    wait_queue(0);
    traffic_hold = 0;
  endtask

  function automatic page_t on_plane(page_t plane);
    page_t address;
    address = random_page(plane.channel);
    address.die = plane.die;
    address.plane = plane.plane;
    return address;
  endfunction

  // a read of any kind
  function automatic void send_mixed_read(int healthy_percent);
    int choice;
    int first;
    int count;
    first = random_range(0, 7);
    count = random_range(1, 8);
    if (chance(healthy_percent)) begin
      send_read(random_page(random_range(0, 15)), first, count);
      return;
    end
    choice = random_range(0, 2);
    if (choice == 0)
      send_read(on_plane(soft_plane), first, count);
    else if (choice == 1)
      send_read(on_plane(rebuild_plane), first, count);
    else
      send_read(on_plane(wide_plane), first, count);
  endfunction

  // healthy reads, lanes in turn
  int next_lane = 0;

  task automatic healthy_traffic(real until_ns);
    while ($realtime < until_ns) begin
      if (request_queue.size() < 4 && !traffic_hold) begin
        send_read(random_page(4 * next_lane + random_range(0, 3)), 0, 8);
        next_lane = (next_lane + 1) % 4;
      end else begin
        core_cycles(1);
      end
    end
  endtask

  bit traffic_stop = 0;

  task automatic mixed_traffic(real until_ns, int healthy_percent);
    while ($realtime < until_ns && !traffic_stop) begin
      if (request_queue.size() < 2 && outstanding() < 160 && !traffic_hold)
        send_mixed_read(healthy_percent);
      else
        core_cycles(1);
    end
  endtask

  // traffic beside the calling process
  bit traffic_on = 0;
  real traffic_until = 0.0;
  int traffic_healthy_percent = 100;

  initial begin
    forever begin
      wait (traffic_on);
      if (traffic_healthy_percent >= 100)
        healthy_traffic(traffic_until);
      else
        mixed_traffic(traffic_until, traffic_healthy_percent);
      traffic_on = 0;
    end
  end

  task automatic start_traffic(real length_ns, int healthy_percent);
    traffic_stop = 0;
    traffic_until = $realtime + length_ns;
    traffic_healthy_percent = healthy_percent;
    traffic_on = 1;
  endtask

  task automatic wait_traffic();
    wait (!traffic_on);
  endtask

  // return rate over a window

  task automatic measure_return(real warmup_ns, real window_ns, output real rate);
    int lines;
    #(warmup_ns);
    lines = lines_returned;
    #(window_ns);
    rate = 64.0 * (lines_returned - lines) / (window_ns / core_period);
  endtask

  // scan_mode with scan_en low, functional clocks stopped
  localparam int SCAN_SETTLE_CYCLES = 60;

  task automatic scan_clock_check();
    bit lanes_apart;
    lanes_apart = 0;
    wait_drain(20000.0);
    clocks_held = 1;
    #(2.0 * rx_period);
    bench_armed = 0;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    scan_mode = 1'b1;
    repeat (12) @(posedge scan_clk);
    #(scan_period / 4.0);
    core_rst_n = 1'b1;
    lane_rst_n = '1;

    // Every root runs on scan_clk and every reset is taken from its pin, so four lanes released together must
    // step their credits on the same edges. A lane that lags has kept a synchronizer in its reset path.
    for (int cycle = 1; cycle <= SCAN_SETTLE_CYCLES; cycle++) begin
      @(posedge scan_clk);
      #(scan_period / 4.0);
      for (int k = 1; k < 4; k++)
        if (lane_credit[k] !== lane_credit[0] && !lanes_apart) begin
          fail($sformatf("lane %0d credit is %b and lane 0 credit %b at scan_clk cycle %0d out of reset in scan_mode",
                         k, lane_credit[k], lane_credit[0], cycle));
          lanes_apart = 1;
        end
    end
    for (int k = 0; k < 4; k++)
      if (lane_credit[k] !== 4'b1000)
        fail($sformatf("lane %0d credit is %b after %0d scan_clk cycles out of reset in scan_mode, not 15 credits", k,
                       lane_credit[k], SCAN_SETTLE_CYCLES));
    if (req_ready !== 1'b1)
      fail($sformatf("req_ready is %b after %0d scan_clk cycles out of reset in scan_mode", req_ready,
                     SCAN_SETTLE_CYCLES));
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    repeat (4) @(posedge scan_clk);
    #(scan_period / 4.0);
    scan_mode = 1'b0;
    clocks_held = 0;
    model_sequence_unknown();
    note("scan_mode phase done, engine reset again");
  endtask

  // runs

  task automatic run_workload();
    real rate;
    shuffle_channels = 0;
    latency_min = 8;
    latency_max = 40;
    start_traffic(40000.0, 100);
    measure_return(2000.0, 36000.0, rate);
    wait_traffic();
    $display("FIGURE return_bytes_per_cycle %0.2f", rate);
    if (rate < 39.5)
      fail($sformatf("healthy return rate %0.2f bytes per cycle, goal 39.5", rate));
    for (int k = 0; k < 4; k++)
      note($sformatf("lane %0d: %0d rx cycles without credit, %0d with nothing to send", k, unit_stalls[k],
                     lane_idle[k]));
    wait_drain(10000.0);
  endtask

  task automatic run_r1();
    real rate;
    real start;
    int lines;
    shuffle_channels = 0;
    latency_min = 500;
    latency_max = 600;
    start = $realtime;
    start_traffic(14000.0, 100);
    #(3000.0);
    lines = lines_returned;

    // tracker entries in mid-traffic, judged when the read is accepted
    #(1000.0);
    status_entries_expected = tracker_entries;
    send_read_register(8'h03);

    #(start + 13000.0 - $realtime);
    rate = 64.0 * (lines_returned - lines) / (10000.0 / core_period);
    wait_traffic();
    $display("FIGURE return_bytes_per_cycle %0.2f", rate);
    note($sformatf("STATUS gives %0d tracker entries, all free during healthy traffic", tracker_entries));
    if (rate < 39.5)
      fail($sformatf("healthy return rate %0.2f bytes per cycle with %0d tracker entries, goal 39.5", rate,
                     tracker_entries));
    wait_drain(10000.0);
    subread_load(8000.0);

    // the joins come in bursts of a few, so each fill starts them at another entry
    for (int skip = 0; skip < 3; skip++)
      tracker_fill(skip);
  endtask

  // every tracker entry on one held page slot
  localparam real TRACKER_FILL_LIMIT_NS = 3000.0;

  // core cycles, at most one carve each, by which STATUS may lag the free entry count
  localparam int STATUS_ENTRIES_LAG = 4;

  task automatic wait_taken(real limit_ns, string what);
    real start;
    start = $realtime;
    while (request_queue.size() != 0 && $realtime - start < limit_ns)
      core_cycles(1);
    if (request_queue.size() != 0)
      fail($sformatf("%s not taken within %0.0f ns, with tracker entries and blocks free", what, limit_ns));
  endtask

  task automatic tracker_fill(int skip);
    page_t plane;
    page_t address;
    int reads;
    int returned;
    shuffle_channels = 0;
    latency_min = 20;
    latency_max = 40;
    reads = (tracker_entries < REORDER_BLOCKS ? tracker_entries : REORDER_BLOCKS) / 8;
    plane = random_page(0);
    send_write(8'h10, failed_entry(1, 0, plane.die, plane.plane, 8'hff));
    wait_queue(0);
    address = fresh_page(0, plane.die, plane.plane);
    hold_member_last = 1;
    member_slot_seen = -1;
    repeat (reads)
      send_read(address, 0, 8);

    // straight behind the reads the free entry count may still lag the last carves
    status_expected_value = {12'h000, 4'h0, 8'(tracker_entries - 8 * reads), 8'(REORDER_BLOCKS - 8 * reads)};
    status_expected_mask = 32'h00f0_00ff;
    status_entries_slack = STATUS_ENTRIES_LAG;
    send_read_register(8'h03);
    wait_taken(TRACKER_FILL_LIMIT_NS, $sformatf("%0d rebuild sub-reads of one page", 8 * reads));

    // status once the counts have settled
    core_cycles(200);
    status_expected_value = {8'h00, 4'h0, 4'h1 << (member_slot_seen < 0 ? 0 : member_slot_seen),
                             8'(tracker_entries - 8 * reads), 8'(REORDER_BLOCKS - 8 * reads)};
    status_expected_mask = 32'h00ff_ffff;
    send_read_register(8'h03);
    wait_taken(TRACKER_FILL_LIMIT_NS, "STATUS read behind them");
    core_cycles(200);
    hold_member_last = 0;

    // one join per unit returned, so that a lower group turns due again while a higher one is part-way through
    returned = units_returned + skip;
    for (int late = 0; late < 8 * reads; late++) begin
      wait (units_returned > returned);
      returned = units_returned;
      send_read(address, random_range(0, 7), 1);
    end
    wait_drain(30000.0);
  endtask

  // sub-reads on every lane, completed out of order, with rebuilds among them that hold their entries, so that
  // the tracker fills to its last entries
  task automatic subread_load(real length_ns);
    page_t planes[8];
    int plane_index;
    real end_time;
    shuffle_channels = 1;
    latency_min = 500;
    latency_max = 900;
    send_write(8'h01, 32'd3);
    for (int n = 0; n < 8; n++) begin
      planes[n] = random_page(2 * n);
      if (n % 4 == 3)
        send_write(8'h10 + 8'(n), failed_entry(1, 2 * n, planes[n].die, planes[n].plane, 8'h3c));
      else
        send_write(8'h10 + 8'(n), failed_entry(0, 2 * n, planes[n].die, planes[n].plane,
                                               (n % 2) ? 8'hff : 8'h5a));
    end
    wait_queue(0);
    plane_index = 0;
    end_time = $realtime + length_ns;
    while ($realtime < end_time) begin
      if (request_queue.size() < 4) begin
        send_read(on_plane(planes[plane_index]), 0, 8);
        plane_index = (plane_index + 3) % 8;
      end else begin
        core_cycles(1);
      end
    end
    wait_drain(30000.0);
  endtask

  task automatic run_mix();
    real span;
    shuffle_channels = 1;
    latency_min = 8;
    latency_max = 60;
    error_permille = 30;
    configure_failed(4);
    measure_members = 1;
    mixed_traffic($realtime + 8000.0, 30);
    wait_drain(20000.0);
    measure_members = 0;
    span = (member_last_time - member_first_time) / core_period;
    $display("FIGURE rebuild_bytes_per_cycle %0.2f", span > 0.0 ? member_bytes / span : 0.0);
    if (member_bytes == 0)
      fail("no member bytes arrived in the rebuild run");
    for (int k = 0; k < 4; k++) begin
      if (member_stalls[k] != 0)
        fail($sformatf("lane %0d stalled %0d rx cycles without credit during member transfers", k,
                       member_stalls[k]));
    end
    member_congestion();
  endtask

  // member lines on four lanes, more than the store takes
  task automatic member_congestion();
    page_t plane;
    error_permille = 0;
    send_write(8'h01, 32'd0);
    send_write(8'h02, 32'd15);
    plane = random_page(5);
    send_write(8'h13, failed_entry(1, 5, plane.die, plane.plane, 8'hff));
    wait_queue(0);
    for (int count = 0; count < 6; count++)
      send_read(fresh_page(5, plane.die, plane.plane), 0, 8);
    wait_drain(30000.0);
  endtask

  task automatic run_backpressure();
    shuffle_channels = 1;
    latency_min = 4;
    latency_max = 200;
    ret_ready_percent = 55;
    cmd_ready_percent = 45;
    req_gap_percent = 40;
    beat_gap_percent = 25;
    error_permille = 40;
    configure_failed(3);
    mixed_traffic($realtime + 7000.0, 50);
    wait_drain(30000.0);
  endtask

  task automatic run_config();
    page_t plane;
    shuffle_channels = 1;
    latency_min = 20;
    latency_max = 300;
    ret_ready_percent = 80;
    check_member_limit = 0;
    plane = random_page(5);
    send_write(8'h01, 32'd3);

    // FAILED entries in mid-traffic
    for (int round = 0; round < 24; round++) begin
      int entry;
      entry = random_range(0, 7);
      repeat (random_range(1, 4))
        send_read(on_plane(plane), random_range(0, 7), random_range(1, 8));
      case (random_range(0, 5))
        0: send_write(8'h10 + 8'(entry), failed_entry(1'($urandom), int'(plane.channel), plane.die, plane.plane,
                                                     8'($urandom)));
        1: send_write(8'h10 + 8'(entry), 32'h0);
        2: send_write(8'h10 + 8'(entry), $urandom & 32'hffff_fff3);
        3: send_write(8'h01, 32'(random_range(2, 5)));
        4: send_read_register(8'h10 + 8'(entry));
        default: send_read_register(8'h03);
      endcase
      repeat (random_range(0, 3))
        send_read(random_page(random_range(0, 15)), random_range(0, 7), random_range(1, 8));
      core_cycles(random_range(0, 40));
    end

    // a stripe width of 1 is taken as 2
    send_write(8'h01, 32'd1);
    send_write(8'h10, failed_entry(1, int'(plane.channel), plane.die, plane.plane, 8'hff));
    repeat (3)
      send_read(on_plane(plane), random_range(0, 7), random_range(1, 8));
    send_read_register(8'h01);

    // registers and error packets
    send_write(8'h02, 32'hffff_fff3);
    send_read_register(8'h02);
    send_write(8'h01, 32'h1234_5675);
    send_read_register(8'h01);
    send_read_register(8'h00);
    send_write(8'h00, 32'h1);
    send_write(8'h03, 32'h1);
    send_write(8'h18, 32'h1);
    send_write(8'h06, 32'hf);
    send_read_register(8'h04);
    send_read_register(8'h05);
    send_read_register(8'h06);
    send_read_register(8'h07);
    send_read_register(8'h18);
    send_read_register(8'hff);
    request_queue.push_back({4'd0, 80'h0, take_tag()});
    request_queue.push_back({4'd7, 80'h0, take_tag()});
    request_queue.push_back({4'd15, 80'h0, take_tag()});
    for (int n = 0; n < 8; n++)
      send_read_register(8'h10 + 8'(n));
    wait_drain(40000.0);
  endtask

  task automatic run_resets();
    latency_min = 8;
    latency_max = 120;
    shuffle_channels = 1;
    configure_failed(3);
    for (int round = 0; round < 10; round++) begin
      start_traffic(600.0, 40);
      #(random_range(200, 500) * 1.0);
      if (round % 5 == 4) begin
        @(posedge core_clk);
        #(random_range(10, 600) / 1000.0);
        wait_queue(1);
        if (request_queue.size() == 0)
          send_mixed_read(50);
        pulse_core_reset(random_range(8, 40) * core_period + random_range(0, 600) / 1000.0);
        wait_flushes(3000.0);
        read_registers();
        configure_failed(3);
      end else begin
        int lane;
        lane = round % 5;
        @(posedge rx_clk[lane]);
        #(random_range(10, 1100) / 1000.0);
        pulse_lane_reset(lane, random_range(10, 30) * rx_period + random_range(0, 1100) / 1000.0);
      end
      wait_traffic();
    end
    wait_drain(30000.0);
    for (int variant = 0; variant < 4; variant++)
      stale_answer_phase(variant);
    if (requests_after_reset < 2)
      fail($sformatf("a request was held into the first cycle after only %0d of 2 core resets",
                     requests_after_reset));
  endtask

  // flush answers held back by the back-end

  localparam real FLUSH_WAIT_NS = 2000.0;

  task automatic wait_flush_sent(int lane, int count);
    real start;
    start = $realtime;
    while (flush_commands[lane] < count) begin
      if ($realtime - start > FLUSH_WAIT_NS) begin
        fail($sformatf("lane %0d sent %0d flushes, not %0d, within %0.0f ns", lane, flush_commands[lane], count,
                       FLUSH_WAIT_NS));
        return;
      end
      core_cycles(1);
    end
  endtask

  // the oldest held answer goes out, later ones stay held
  task automatic release_flush_answer(int lane);
    int count;
    real start;
    count = flush_answers[lane];
    start = $realtime;
    flush_answer_allowance[lane] = 1;
    while (flush_answers[lane] == count) begin
      if ($realtime - start > FLUSH_WAIT_NS) begin
        fail($sformatf("lane %0d sent no held flush answer within %0.0f ns", lane, FLUSH_WAIT_NS));
        break;
      end
      core_cycles(1);
    end
    flush_answer_allowance[lane] = 0;
  endtask

  task automatic wait_returned(real limit_ns);
    real start;
    start = $realtime;
    while (request_queue.size() != 0 || outstanding() != 0) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d requests queued and %0d items outstanding after %0.0f ns", request_queue.size(),
                       outstanding(), limit_ns));
        return;
      end
      core_cycles(1);
    end
  endtask

  function automatic void send_lane_reads(int lane, int count);
    for (int n = 0; n < count; n++) begin
      send_read(random_page(4 * lane + random_range(0, 3)), 0, 8);
      if (n % 3 == 2)
        send_read(random_page(4 * ((lane + random_range(1, 3)) % 4) + random_range(0, 3)), random_range(0, 7), 2);
    end
  endfunction

  // older flush answers after a newer flush: lane resets in place of core resets in variant 1, a member read in
  // variant 2, and the second answer after the third flush in variant 3
  task automatic stale_answer_phase(int variant);
    page_t plane;
    int flushes;
    wait_drain(20000.0);
    shuffle_channels = 1;
    latency_min = 8;
    latency_max = 40;
    plane = random_page(3);
    flushes = flush_commands[1];
    flush_answer_allowance[1] = 0;
    if (trace)
      note($sformatf("stale flush answers, variant %0d", variant));

    // two flushes, the first answer held
    pulse_lane_reset(1, 12.0 * rx_period);
    wait_flush_sent(1, flushes + 1);
    core_cycles(20);
    if (variant == 1) begin
      pulse_lane_reset(1, 12.0 * rx_period);
    end else begin
      pulse_core_reset(random_range(8, 20) * core_period);
      wait_flushes(FLUSH_WAIT_NS, 4'b1101);
    end
    wait_flush_sent(1, flushes + 2);

    // the stale answer, then a read for the closed lane
    release_flush_answer(1);
    core_cycles(40);
    if (variant == 2) begin
      send_write(8'h01, 32'd2);
      send_write(8'h10, failed_entry(1, 3, plane.die, plane.plane, 8'hff));
    end
    status_expected_value = {8'h00, 4'b0010, 4'h0, 8'(tracker_entries), 8'(REORDER_BLOCKS)};
    status_expected_mask = 32'h00ff_ffff;
    send_read_register(8'h03);
    wait_returned(FLUSH_WAIT_NS);
    if (variant == 2)
      send_read(fresh_page(3, plane.die, plane.plane), random_range(0, 7), 1);
    else
      send_read(random_page(4 + random_range(0, 3)), 0, 8);
    core_cycles(300);

    // the third flush, with the second answer during its reset or after the flush
    units_may_fail = 1;
    if (variant == 1) begin
      pulse_lane_reset(1, 12.0 * rx_period);
      send_lane_reads(1, 6);
    end else begin
      start_core_reset(random_range(12, 24) * core_period);
      wait (!core_rst_n);
      if (variant == 2) begin
        send_write(8'h01, 32'd2);
        send_write(8'h10, failed_entry(1, 3, plane.die, plane.plane, 8'hff));
        send_read(fresh_page(3, plane.die, plane.plane), random_range(0, 7), 1);
      end
      send_lane_reads(1, 6);
    end
    if (variant == 3)
      wait_flush_sent(1, flushes + 3);
    release_flush_answer(1);
    wait_resets();
    wait_flush_sent(1, flushes + 3);
    core_cycles(200);
    flush_answer_allowance[1] = -1;
    wait_drain(20000.0);
    units_may_fail = 0;
  endtask

  task automatic run_reset_min();
    real lane_ns[4];
    latency_min = 8;
    latency_max = 100;
    shuffle_channels = 1;
    configure_failed(3);
    start_traffic(100000.0, 40);
    for (int step = 0; step < 24; step++) begin
      int lane;
      int kind;
      lane = step % 4;
      kind = step % 3;

      // reset edge across the rx cycle
      wait_transfer(lane, -1, 3000.0);
      #((step / 3) * rx_period / 8.0 + 0.001);
      for (int k = 0; k < 4; k++)
        lane_ns[k] = 10.0 * rx_period_of[k];
      case (kind)
        0: pulse_lane_reset(lane, lane_ns[lane]);
        1: pulse_core_reset(8.0 * core_period);
        default: pulse_all_resets(8.0 * core_period, lane_ns);
      endcase
      if (kind != 0) begin
        wait_flushes(3000.0);
        configure_failed(3);
      end
      #(random_range(150, 350) * 1.0);
    end
    traffic_stop = 1;
    wait_traffic();
    wait_drain(30000.0);
  endtask

  // wait for a unit transfer
  task automatic wait_transfer(int lane, int beat, real limit_ns);
    real start;
    start = $realtime;
    forever begin
      @(posedge rx_clk[lane]);
      #0.01;
      if (lane_busy[lane] && lane_current[lane].opcode <= OP_SOFT && (beat < 0 || lane_beat[lane] == beat))
        return;
      if ($realtime - start > limit_ns) begin
        note($sformatf("lane %0d had no unit transfer for %0.0f ns", lane, limit_ns));
        return;
      end
    end
  endtask

  task automatic run_l1();
    page_t plane;
    latency_min = 8;
    latency_max = 80;
    shuffle_channels = 1;
    configure_failed(3);
    start_traffic(100000.0, 50);
    for (int beat = 0; beat < 32; beat++) begin
      int lane;
      lane = beat % 4;
      wait_transfer(lane, beat, 3000.0);
      pulse_lane_reset(lane, random_range(10, 16) * rx_period);
      #(random_range(100, 250) * 1.0);
    end

    // member reads that are waiting at cmd_data when their lane is reset
    for (int round = 0; round < 30; round++) begin
      int lane;
      lane = 1 + round % 3;
      cmd_ready_percent = 0;
      core_cycles(2);
      for (int cycle = 0; cycle < 4000; cycle++) begin
        @(posedge core_clk);
        if (cmd_valid === 1'b1 && cmd_ready === 1'b0 && cmd_data[63:61] == 3'(OP_MEMBER) &&
            int'(cmd_data[52:51]) == lane)
          break;
        if (cmd_valid === 1'b1 && cmd_ready === 1'b0)
          cmd_grant_once = 1;
      end
      start_lane_reset(lane, random_range(10, 16) * rx_period);
      core_cycles(1);
      cmd_ready_percent = 100;
      #(random_range(150, 300) * 1.0);
    end
    traffic_stop = 1;
    wait_traffic();
    wait_resets();
    wait_drain(30000.0);

    // a member read and a unit read for lane 1 held at the port and in its skid register
    plane = random_page(3);
    send_write(8'h01, 32'd2);
    send_write(8'h13, failed_entry(1, 3, plane.die, plane.plane, 8'hff));
    wait_queue(0);
    latency_min = 1;
    latency_max = 30;
    for (int round = 0; round < 8; round++)
      held_command_phase(plane, round % 2 == 0, round >= 4);
  endtask

  task automatic wait_port(int opcode, int lane);
    real start;
    start = $realtime;
    forever begin
      @(posedge core_clk);
      if (cmd_valid === 1'b1 && cmd_data[63:61] == 3'(opcode) && int'(cmd_data[52:51]) == lane)
        return;
      if ($realtime - start > FLUSH_WAIT_NS) begin
        fail($sformatf("no command of opcode %0d for lane %0d at the port within %0.0f ns", opcode, lane,
                       FLUSH_WAIT_NS));
        return;
      end
    end
  endtask

  // held commands go out ahead of the flush and fail
  task automatic held_command_phase(page_t plane, bit member_first, bit long_hold);
    page_t address;
    page_t unit;
    int held;
    address = fresh_page(3, plane.die, plane.plane);
    unit = random_page(4 + random_range(0, 1));
    cmd_ready_percent = 0;
    core_cycles(4);

    // a unit read of more than one sector would fill the skid register itself
    if (member_first) begin
      send_read(address, random_range(0, 7), random_range(1, 8));
      wait_port(OP_MEMBER, 1);
      send_read(unit, 0, 8);
    end else begin
      send_read(unit, random_range(0, 7), 1);
      wait_port(OP_UNIT, 1);
      send_read(address, random_range(0, 7), random_range(1, 8));
    end
    wait_queue(0);
    core_cycles(40);
    for (int i = ret_head; i < items.size(); i++)
      if (items[i].kind == KIND_REBUILD && items[i].address == address)
        items[i].expect_error = 1;
    held = held_commands[1];
    start_lane_reset(1, 10.0 * rx_period_of[1]);
    core_cycles(long_hold ? random_range(300, 600) : random_range(0, 24));
    cmd_ready_percent = 100;
    wait_resets();
    wait_flushes(FLUSH_WAIT_NS);
    if (held_commands[1] - held < 2)
      fail($sformatf("%0d of the 2 commands held at the port went out ahead of the flush of lane 1",
                     held_commands[1] - held));
    wait_drain(20000.0);
  endtask

  task automatic run_l2();
    real lane_ns[4];
    scan_clock_check();
    start_up(0);
    latency_min = 8;
    latency_max = 60;
    shuffle_channels = 1;
    start_traffic(7000.0, 100);
    for (int step = 0; step < 16; step++) begin
      int lane;
      lane = step % 4;
      #(random_range(200, 400) * 1.0);
      for (int k = 0; k < 4; k++)
        lane_ns[k] = 10.0 * rx_period_of[k];
      if (step % 8 == 7) begin
        pulse_all_resets(8.0 * core_period, lane_ns);
        wait_flushes(3000.0);
      end else if (step % 4 == 3) begin
        start_lane_reset(lane, lane_ns[lane]);
        start_lane_reset((lane + 2) % 4, lane_ns[(lane + 2) % 4]);
        wait_resets();
      end else begin
        @(posedge rx_clk[lane]);
        #(random_range(0, 1100) / 1000.0);
        pulse_lane_reset(lane, lane_ns[lane]);
      end
    end
    wait_traffic();
    wait_drain(30000.0);
  endtask

  task automatic run_r3();
    page_t plane;
    latency_min = 10;
    latency_max = 400;
    shuffle_within_channel = 1;
    plane = random_page(9);
    send_write(8'h10, failed_entry(0, 9, plane.die, plane.plane, 8'h5a));
    wait_queue(0);
    for (int count = 0; count < 260; count++) begin
      page_t address;
      wait_queue(2);
      if (chance(50))
        address = on_plane(plane);
      else
        address = random_page(chance(70) ? 9 : 8);
      send_read(address, random_range(0, 7), random_range(1, 8));
    end
    wait_drain(40000.0);
    stray_completions();
  endtask

  // A completion whose tag is not outstanding must be dropped. Each round sends one for every block of a healthy
  // read that has arrived and waits for return behind a low ret_ready, with the data of another page.
  task automatic stray_completions();
    latency_min = 60;
    latency_max = 80;
    for (int lane = 0; lane < 4; lane++) begin
      page_t address;
      transfer_t sent[$];
      int seen;
      address = random_page(4 * lane + 2 * random_range(0, 1));
      ret_ready_percent = 0;
      seen = commands_seen;
      send_read(address, 0, 8);
      wait_lane_commands(lane, seen + 8);
      sent = lane_queue[lane];
      wait_lane_idle(lane);
      core_cycles(40);

      foreach (sent[i]) begin
        transfer_t stray;
        stray = sent[i];
        stray.address.page = sent[i].address.page ^ 10'h001;
        stray.item = -1;
        stray.error_beats = '0;
        stray.drop = DROP_YES;
        stray.counted = 0;
        stray.ready_time = $realtime;
        lane_queue[lane].push_back(stray);
      end
      if (trace)
        note($sformatf("%0d stray completions on lane %0d", sent.size(), lane));
      wait_lane_idle(lane);
      core_cycles(40);

      ret_ready_percent = 100;
      wait_drain(20000.0);
    end
  endtask

  task automatic wait_lane_commands(int lane, int count);
    real start;
    start = $realtime;
    while (commands_seen < count || lane_queue[lane].size() < 8) begin
      if ($realtime - start > 2000.0) begin
        fail($sformatf("lane %0d holds %0d commands, not 8, after 2000 ns", lane, lane_queue[lane].size()));
        return;
      end
      core_cycles(1);
    end
  endtask

  task automatic wait_lane_idle(int lane);
    real start;
    start = $realtime;
    while (lane_busy[lane] || lane_queue[lane].size() != 0) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("lane %0d still sending after 5000 ns", lane));
        return;
      end
      core_cycles(1);
    end
  endtask

  // joins around the completion event, then around the slot's failure
  task automatic run_r4();
    page_t plane;
    latency_min = 20;
    latency_max = 40;
    plane = random_page(2);
    send_write(8'h01, 32'd3);
    send_write(8'h10, failed_entry(1, 2, plane.die, plane.plane, 8'hff));
    wait_queue(0);
    join_sweep(plane, 0, 0);
    join_sweep(plane, 1, 0);
    join_sweep(plane, 1, 0);
    join_sweep(plane, 1, tracker_entries - 16);
    join_sweep(plane, 1, tracker_entries - 16);
  endtask

  task automatic join_sweep(page_t plane, bit member_error, int fill);
    for (int offset = -12; offset <= 24; offset++) begin
      page_t address;
      int first;
      int count;
      address = fresh_page(2, plane.die, plane.plane);
      if (member_error)
        forced_member_errors[member_page(address, 0)] = 1;
      hold_member_last = 1;
      if (fill == 0)
        send_read(address, random_range(0, 7), 1);
      for (int sent = 0; sent < fill; sent += 8)
        send_read(address, 0, fill - sent < 8 ? fill - sent : 8);
      wait (lane_holding[0] && lane_holding[1]);

      // The fill waits in the lowest entries, so the joins take entries of the top group. They are timed from
      // the end of its carving.
      if (fill != 0) begin
        wait_queue(0);
        core_cycles(4 * fill);
      end
      core_cycles(random_range(1, 3));

      // The splitter carves a rebuild sub-read every four cycles, so eight of them put one on the failure's
      // cycle at about one offset in four.
      if (member_error) begin
        first = 0;
        count = 8;
      end else begin
        first = random_range(0, 7);
        count = random_range(1, 3);
      end
      if (offset < 0) begin
        send_read(address, first, count);
        core_cycles(-offset);
        hold_member_last = 0;
      end else begin
        hold_member_last = 0;
        core_cycles(offset);
        send_read(address, first, count);
      end
      wait_drain(5000.0);
    end
  endtask

  // reads of rebuild members
  task automatic run_l4();
    page_t plane;
    latency_min = 100;
    latency_max = 300;
    shuffle_channels = 1;
    plane = random_page(7);
    send_write(8'h01, 32'd5);
    send_write(8'h10, failed_entry(1, 7, plane.die, plane.plane, 8'h3c));
    wait_queue(0);
    for (int round = 0; round < 12; round++) begin
      page_t address;
      address = fresh_page(7, plane.die, plane.plane);
      if (round % 3 == 0)
        send_read(member_page(address, random_range(0, 3)), random_range(0, 7), random_range(1, 8));
      send_read(address, 2, 4);
      core_cycles(random_range(0, 200));
      send_read(member_page(address, random_range(0, 3)), random_range(0, 7), random_range(1, 8));
      send_read(member_page(address, random_range(0, 3)), 0, 8);
      core_cycles(random_range(0, 100));
      send_read(address, random_range(0, 7), random_range(1, 8));
      if (round % 4 == 3)
        wait_drain(20000.0);
    end
    wait_drain(20000.0);
  endtask

  // older flush answers sent around the acceptance of the next flush of their lane
  localparam int STALE_LANE_LOW = -6;
  localparam int STALE_LANE_HIGH = 12;

  // half core cycles
  localparam int STALE_CORE_LOW = -4;
  localparam int STALE_CORE_HIGH = 24;

  int stale_offsets[int];
  string stale_opened = "";

  // The newer flush follows a second lane reset or a core reset. The older answer goes out on an rx edge, and the
  // port takes its first command the given number of core cycles later. Of the next rx edges, the one whose
  // distance to a core edge comes closest to the offset is used, so that half cycles can be placed.
  task automatic stale_answer_trial(int lane, bit core_reset, real ahead);
    int errors;
    int flushes;
    int answers;
    int offset;
    real core_edge;
    real rx_edge;
    real lead;
    real best;
    real send_time;
    real accept_time;
    real release_time;
    real ready_time;
    real first_taken;
    errors = error_count;
    flushes = flush_commands[lane];
    flush_answer_allowance[lane] = 0;

    // the older flush, answer held
    cmd_ready_percent = 100;
    pulse_lane_reset(lane, random_range(10, 14) * rx_period_of[lane]);
    wait_flush_sent(lane, flushes + 1);
    core_cycles(random_range(10, 30));

    // the newer flush waits at the port
    cmd_ready_percent = 0;
    core_cycles(2);
    if (core_reset) begin
      pulse_core_reset(random_range(8, 20) * core_period);
      core_cycles(20);
    end else begin
      pulse_lane_reset(lane, random_range(10, 14) * rx_period_of[lane]);
      wait_port(OP_FLUSH, lane);
      core_cycles(40);
    end

    // send and acceptance edges
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge rx_clk[lane]);
    rx_edge = $realtime;
    #(0.01);
    lead = (ahead < 1.5 ? 1.5 - ahead : 0.0) * core_period + 1.0;
    best = core_period;
    send_time = 0.0;
    accept_time = 0.0;
    for (int k = 1; k < 12; k++) begin
      real send;
      real accept;
      send = rx_edge + k * rx_period_of[lane];
      accept = core_edge + core_period * $floor((send + ahead * core_period - core_edge) / core_period + 0.5);
      if (send - $realtime > lead && (accept - send - ahead * core_period) ** 2 < best ** 2) begin
        best = accept - send - ahead * core_period;
        send_time = send;
        accept_time = accept;
      end
    end
    release_time = send_time - rx_period_of[lane] + 0.01;
    ready_time = accept_time - 1.5 * core_period;

    // cmd_ready is sampled at the core edge before the acceptance
    answers = flush_answers[lane];
    if (ready_time < release_time) begin
      #(ready_time - $realtime);
      cmd_ready_percent = 100;
      #(release_time - $realtime);
      flush_answer_allowance[lane] = 1;
    end else begin
      #(release_time - $realtime);
      flush_answer_allowance[lane] = 1;
      #(ready_time - $realtime);
      cmd_ready_percent = 100;
    end
    while (flush_answers[lane] == answers && $realtime - send_time < FLUSH_WAIT_NS)
      core_cycles(1);
    flush_answer_allowance[lane] = 0;
    wait_flush_sent(lane, flushes + 2);
    first_taken = flush_command_time[lane];
    for (int k = 0; k < 4; k++)
      if (flush_command_time[k] > ready_time && flush_command_time[k] < first_taken)
        first_taken = flush_command_time[k];
    if (flush_answers[lane] == answers || flush_answer_time[lane] - send_time > 0.05 ||
        flush_answer_time[lane] - send_time < -0.05 || first_taken - accept_time > 0.05 ||
        first_taken - accept_time < -0.05)
      fail($sformatf("lane %0d older flush answer at %0.3f ns and first flush taken at %0.3f ns, not as placed",
                     lane, flush_answer_time[lane], first_taken));
    offset = int'($floor(2.0 * (flush_command_time[lane] - flush_answer_time[lane]) / core_period + 0.5));
    stale_offsets[offset] = stale_offsets.exists(offset) ? stale_offsets[offset] + 1 : 1;
    if (trace)
      note($sformatf("lane %0d older flush answer %0.1f core cycles ahead of the newer flush", lane, offset / 2.0));

    // the lane stays closed to a read and in STATUS until the latest answer
    core_cycles(40);
    status_expected_value = 32'(1) << (20 + lane);
    status_expected_mask = 32'(1) << (20 + lane);
    send_read_register(8'h03);
    send_read(random_page(4 * lane + random_range(0, 3)), random_range(0, 7), 1);
    wait_queue(0);
    core_cycles(100);
    release_flush_answer(lane);
    wait_drain(5000.0);
    flush_answer_allowance[lane] = -1;
    if (error_count != errors)
      stale_opened = {stale_opened, $sformatf(" %0d:%0.1f", lane, offset / 2.0)};
  endtask

  task automatic run_stale_answers();
    string offsets_text;
    latency_min = 8;
    latency_max = 40;
    for (int ahead = STALE_LANE_LOW; ahead <= STALE_LANE_HIGH; ahead++)
      stale_answer_trial(1, 0, ahead);
    for (int ahead = STALE_CORE_LOW; ahead <= STALE_CORE_HIGH; ahead++)
      for (int lane = 0; lane < 4; lane++)
        stale_answer_trial(lane, 1, ahead / 2.0);

    offsets_text = "";
    for (int offset = 2 * STALE_LANE_LOW - 2; offset <= STALE_CORE_HIGH + 16; offset++)
      if (stale_offsets.exists(offset))
        offsets_text = {offsets_text, $sformatf(" %0.1f:%0d", offset / 2.0, stale_offsets[offset])};
    note($sformatf("older flush answers by core cycles ahead of the newer flush's acceptance, with trials:%s",
                   offsets_text));
    if (stale_opened != "")
      note($sformatf("trials that opened a lane on an older answer, by lane and core cycles ahead:%s", stale_opened));
  endtask

  // lane fault counts

  // the fields that a run expects, before they stop at 255
  int known_failed[4] = '{default: 0};
  int known_dropped[4] = '{default: 0};

  task automatic wait_lanes_idle(real limit_ns);
    real start;
    start = $realtime;
    while (!backend_idle()) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("lanes still sending after %0.0f ns", limit_ns));
        return;
      end
      core_cycles(1);
    end
  endtask

  task automatic wait_counts_settled();
    wait_lanes_idle(40000.0);
    while ($realtime - count_last_event < COUNT_SETTLE_CYCLES * core_period)
      core_cycles(1);
  endtask

  function automatic transfer_t stray_transfer(int lane, logic [7:0] tag, int beats);
    transfer_t transfer;
    transfer.opcode = tag[7] ? OP_MEMBER : OP_UNIT;
    transfer.tag = tag;
    transfer.address = random_page(4 * lane + random_range(0, 3));
    transfer.sector = 3'($urandom);
    transfer.ready_time = $realtime;
    transfer.item = -1;
    transfer.beats = beats;
    transfer.flush = 0;
    transfer.counted = 0;
    transfer.error_beats = '0;
    transfer.drop = DROP_YES;
    transfer.zero_data = 0;
    transfer.rebuild_width = 0;
    return transfer;
  endfunction

  // stray completion
  function automatic void send_stray(int lane, logic [7:0] tag, int beats, bit error, int placement = PLACE_LAST);
    transfer_t transfer;
    transfer = stray_transfer(lane, tag, beats);
    if (error)
      transfer.error_beats = error_beats_for(beats, placement);
    lane_queue[lane].push_back(transfer);
    known_dropped[lane]++;
    if (error)
      known_failed[lane]++;
  endfunction

  // completion for a lane whose flush is pending
  function automatic transfer_t discarded_transfer(int lane, logic [7:0] tag, int beats, int placement);
    transfer_t transfer;
    transfer = stray_transfer(lane, tag, beats);
    transfer.error_beats = error_beats_for(beats, placement);
    return transfer;
  endfunction

  function automatic logic [7:0] unit_tag();
    return 8'($urandom % 128);
  endfunction

  function automatic logic [7:0] member_tag();
    return {1'b1, 2'($urandom), 1'b0, 4'($urandom)};
  endfunction

  task automatic take_count_ack(logic [11:0] tag, output count_ack_t ack);
    real start;
    start = $realtime;
    ack = '{value: '0, accept_time: 0.0};
    while (!count_acks.exists(int'(tag))) begin
      if ($realtime - start > 20000.0) begin
        fail($sformatf("no acknowledgement for host tag %03h within 20000 ns", tag));
        return;
      end
      core_cycles(1);
    end
    ack = count_acks[int'(tag)];
    count_acks.delete(int'(tag));
  endtask

  function automatic int field_of(logic [31:0] value, int lane);
    return int'(value[8 * lane +: 8]);
  endfunction

  function automatic int saturated(int count);
    return count > 255 ? 255 : count;
  endfunction

  function automatic int known_count(int register_index, int lane);
    return saturated(register_index == COUNT_FAILED ? known_failed[lane] : known_dropped[lane]);
  endfunction

  function automatic void set_known(int register_index, int lane, int count);
    if (register_index == COUNT_FAILED)
      known_failed[lane] = count;
    else
      known_dropped[lane] = count;
  endfunction

  function automatic void expect_register(string what, int register_index, logic [31:0] value,
                                          logic [3:0] cleared = '0);
    for (int lane = 0; lane < 4; lane++) begin
      int expected;
      expected = cleared[lane] ? 0 : known_count(register_index, lane);
      if (field_of(value, lane) != expected)
        fail($sformatf("%s: %s lane %0d is %0d, expected %0d", what, count_name(register_index), lane,
                       field_of(value, lane), expected));
    end
  endfunction

  task automatic read_counts(output logic [31:0] failed, output logic [31:0] dropped);
    logic [11:0] failed_tag;
    logic [11:0] dropped_tag;
    count_ack_t ack;
    failed_tag = send_count_read(COUNT_FAILED);
    dropped_tag = send_count_read(COUNT_DROPPED);
    take_count_ack(failed_tag, ack);
    failed = ack.value;
    take_count_ack(dropped_tag, ack);
    dropped = ack.value;
  endtask

  // both registers once every count is in its field
  task automatic check_counts(string what);
    logic [31:0] failed;
    logic [31:0] dropped;
    wait_counts_settled();
    read_counts(failed, dropped);
    expect_register(what, COUNT_FAILED, failed);
    expect_register(what, COUNT_DROPPED, dropped);
  endtask

  // write on settled counts
  task automatic write_counts(int register_index, logic [31:0] data, string what);
    count_ack_t ack;
    take_count_ack(send_count_write(register_index, data), ack);
    expect_register(what, register_index, ack.value, data[3:0]);
    for (int lane = 0; lane < 4; lane++)
      if (data[lane])
        set_known(register_index, lane, 0);
  endtask

  task automatic wait_held(int lane);
    real start;
    start = $realtime;
    while (!lane_holding[lane]) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("lane %0d did not reach a held last beat within 5000 ns", lane));
        return;
      end
      core_cycles(1);
    end
  endtask

  // the held last beat goes out on the next rx edge of its lane
  task automatic release_last_beat(int lane, output real launch_time);
    real previous;
    previous = lane_last_time[lane];
    @(posedge rx_clk[lane]);
    #(0.01);
    hold_last[lane] = 0;
    wait (lane_last_time[lane] != previous);
    launch_time = lane_last_time[lane];
  endtask

  // packets presented about offset core cycles after the held last beat goes out, or before it if negative
  task automatic packets_around_launch(int lane, int offset, logic [95:0] packets[$], output real launch_time);
    if (offset < 0) begin
      foreach (packets[i])
        request_queue.push_back(packets[i]);
      core_cycles(-offset);
      release_last_beat(lane, launch_time);
    end else begin
      release_last_beat(lane, launch_time);
      core_cycles(offset);
      foreach (packets[i])
        request_queue.push_back(packets[i]);
    end
  endtask

  function automatic int cycles_after(real time_ns, real launch_time);
    return int'($floor((time_ns - launch_time) / core_period + 0.5));
  endfunction

  task automatic wait_beat(int lane, int beat);
    real start;
    start = $realtime;
    forever begin
      @(posedge rx_clk[lane]);
      #(0.01);
      if (lane_busy[lane] && lane_current[lane].opcode != OP_FLUSH && lane_beat[lane] == beat)
        return;
      if ($realtime - start > 5000.0) begin
        fail($sformatf("lane %0d reached no beat %0d within 5000 ns", lane, beat));
        return;
      end
    end
  endtask

  // until only the flush is left ahead of the lane's next answer
  task automatic wait_flush_head(int lane);
    real start;
    start = $realtime;
    while (lane_busy[lane] || lane_queue[lane].size() == 0 || lane_queue[lane][0].opcode != OP_FLUSH) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("lane %0d has no flush answer at the head of its queue within 5000 ns", lane));
        return;
      end
      core_cycles(1);
    end
  endtask

  function automatic string placement_text(int placement);
    case (placement)
      PLACE_FIRST: return "the first beat";
      PLACE_LATER: return "a later beat";
      PLACE_SEVERAL: return "several beats";
      default: return "the last beat";
    endcase
  endfunction

  // failed and dropped completions, lane by lane, with the error bit on one beat or several
  task automatic run_counts_basic();
    page_t planes[4];
    latency_min = 20;
    latency_max = 40;

    // failed units: lane N fails N + 1 of the 8 sectors of a read
    for (int placement = PLACE_LAST; placement <= PLACE_SEVERAL; placement++) begin
      error_placement = placement;
      for (int lane = 0; lane < 4; lane++) begin
        page_t address;
        address = random_page(4 * lane + random_range(0, 3));
        forced_unit_errors[address] = 8'((1 << (lane + 1)) - 1);
        send_read(address, 0, 8);
        known_failed[lane] += lane + 1;
      end
      wait_drain(20000.0);
      check_counts($sformatf("units failed with the error on %s", placement_text(placement)));
    end

    // failed member pages: lane N carries both members of a rebuild on channel 4N + 1
    send_write(8'h01, 32'd3);
    for (int lane = 0; lane < 4; lane++) begin
      planes[lane] = random_page(4 * lane + 1);
      send_write(8'h10 + 8'(lane), failed_entry(1, 4 * lane + 1, planes[lane].die, planes[lane].plane, 8'hff));
    end
    for (int placement = PLACE_LAST; placement <= PLACE_SEVERAL; placement++) begin
      error_placement = placement;
      for (int lane = 0; lane < 4; lane++) begin
        page_t address;
        address = fresh_page(4 * lane + 1, planes[lane].die, planes[lane].plane);
        forced_member_errors[member_page(address, 0)] = 1;
        send_read(address, random_range(0, 7), random_range(1, 3));
        known_failed[lane]++;
      end
      wait_drain(20000.0);
      check_counts($sformatf("member pages failed with the error on %s", placement_text(placement)));
    end
    for (int n = 0; n < 4; n++)
      send_write(8'h10 + 8'(n), 32'h0);
    error_placement = PLACE_LAST;

    // stray completions: lane N gets 2N + 1 unit and N + 1 member completions
    for (int lane = 0; lane < 4; lane++) begin
      repeat (2 * lane + 1)
        send_stray(lane, unit_tag(), 32, 0);
      repeat (lane + 1)
        send_stray(lane, member_tag(), 256, 0);
    end
    check_counts("stray unit and member completions");

    write_counts(COUNT_FAILED, 32'hf, "clear of every lane of LANE_FAILED");
    write_counts(COUNT_DROPPED, 32'hf, "clear of every lane of LANE_DROPPED");
    check_counts("after clearing every lane");
  endtask

  // a clear swept over the edge of a count
  localparam int CLEAR_SWEEP_LOW = 0;
  localparam int CLEAR_SWEEP_HIGH = 14;

  task automatic run_counts_saturate();
    bit outcomes[2][2];
    string text;
    latency_min = 8;
    latency_max = 20;
    error_placement = PLACE_RANDOM;
    outcomes = '{default: '{default: 0}};

    // LANE_DROPPED of lane 0 from stray member completions, LANE_FAILED of lane 1 from failed units
    repeat (250)
      send_stray(0, member_tag(), 32, 0);
    for (int n = 0; n < 31; n++) begin
      page_t address;
      address = random_page(4 + random_range(0, 3));
      forced_unit_errors[address] = 8'hff;
      send_read(address, 0, 8);
      known_failed[1] += 8;
    end
    wait_drain(40000.0);
    check_counts("just below 255");
    repeat (10)
      send_stray(0, member_tag(), 32, 0);
    for (int n = 0; n < 2; n++) begin
      page_t address;
      address = random_page(4 + random_range(0, 3));
      forced_unit_errors[address] = 8'hff;
      send_read(address, 0, 8);
      known_failed[1] += 8;
    end
    wait_drain(20000.0);
    check_counts("past 255");
    repeat (20)
      send_stray(0, member_tag(), 32, 1, PLACE_RANDOM);
    wait_drain(20000.0);
    check_counts("counting on at 255");

    write_counts(COUNT_DROPPED, 32'h1, "clear of lane 0 at 255");
    write_counts(COUNT_FAILED, 32'h3, "clear of lanes 0 and 1 at 255");
    check_counts("after the clears at 255");

    // Each trial fills lane 2 to 255 in both registers, then sends one more count and clears the field of one
    // register around it. The ports do not show the edge of a count, so the sweep crosses it in core cycles and
    // every outcome must be 0 (count before the clear) or 1 (count at the clear's edge or later).
    text = "";
    for (int trial = 0; trial < 2 * (CLEAR_SWEEP_HIGH - CLEAR_SWEEP_LOW + 1); trial++) begin
      int offset;
      int register_index;
      int field;
      logic [11:0] tag;
      real launch_time;
      count_ack_t ack;
      logic [31:0] failed;
      logic [31:0] dropped;
      offset = CLEAR_SWEEP_LOW + trial / 2;
      register_index = trial % 2;
      repeat (255)
        send_stray(2, unit_tag(), 4, 1);
      wait_counts_settled();
      hold_last[2] = 1;
      send_stray(2, unit_tag(), 32, 1, PLACE_FIRST);
      wait_held(2);
      core_cycles(20);
      tag = take_tag();
      packets_around_launch(2, offset, '{config_write_packet(tag, 8'(4 + register_index), 32'h4)}, launch_time);
      take_count_ack(tag, ack);
      wait_counts_settled();
      read_counts(failed, dropped);
      field = field_of(register_index == COUNT_FAILED ? failed : dropped, 2);
      if (field > 1)
        fail($sformatf("%s lane 2 is %0d after a clear at 255 beside one count, expected 0 or 1",
                       count_name(register_index), field));
      else
        outcomes[register_index][field] = 1;
      set_known(register_index, 2, field);
      text = {text, $sformatf(" %0d:%0d", cycles_after(ack.accept_time, launch_time), field)};
    end
    note($sformatf("clears at 255 by core cycles from the last beat's launch to acceptance, and the field left:%s",
                   text));
    for (int register_index = 0; register_index < 2; register_index++)
      if (!outcomes[register_index][0] || !outcomes[register_index][1])
        fail($sformatf("the clears of %s at 255 never fell on both sides of the count", count_name(register_index)));
    check_counts("after the sweep of clears at 255");
  endtask

  // the acknowledgement of a write, and the error bit of the addresses beside the count registers
  task automatic run_counts_clear_ack();
    logic [95:0] packet;
    logic [3:0] opcodes[4];
    opcodes = '{4'd0, 4'd4, 4'd7, 4'd15};
    for (int lane = 0; lane < 4; lane++) begin
      repeat (lane + 2)
        send_stray(lane, unit_tag(), 32, 1, PLACE_FIRST);
      repeat (2 * lane + 1)
        send_stray(lane, member_tag(), 256, 0);
    end
    check_counts("before the writes");

    // lane bits clear their fields, the others are acknowledged as sampled
    write_counts(COUNT_FAILED, 32'h1, "write of lane bit 0 to LANE_FAILED");
    write_counts(COUNT_DROPPED, 32'h6, "write of lane bits 1 and 2 to LANE_DROPPED");
    write_counts(COUNT_FAILED, 32'h0, "write of no lane bit to LANE_FAILED");
    write_counts(COUNT_DROPPED, 32'hffff_fff0, "write of bits [31:4] to LANE_DROPPED");
    write_counts(COUNT_FAILED, 32'h1234_5670, "write of bits [31:4] to LANE_FAILED");
    check_counts("after the writes");

    // packets that must change no count
    send_read_register(8'h06);
    send_read_register(8'h07);
    send_write(8'h06, 32'hf);
    send_write(8'h07, 32'hf);
    send_write(8'h03, 32'hf);
    send_write(8'h00, 32'hf);
    foreach (opcodes[n]) begin
      packet = config_write_packet(take_tag(), 8'h04 + 8'(n % 2), 32'hf);
      packet[95:92] = opcodes[n];
      request_queue.push_back(packet);
    end
    packet = config_read_packet(take_tag(), 8'h04);
    packet[51:20] = 32'hf;
    request_queue.push_back(packet);
    packet = config_read_packet(take_tag(), 8'h05);
    packet[51:20] = 32'hf;
    request_queue.push_back(packet);
    wait_queue(0);
    check_counts("after packets with the error bit and reads with lane bits");

    // writes with counts on their way, each acknowledgement against the model
    for (int n = 0; n < 40; n++) begin
      send_stray(random_range(0, 3), unit_tag(), 4 * random_range(1, 8), chance(50), PLACE_RANDOM);
      if (chance(40))
        void'(send_count_write(random_range(0, 1), $urandom));
      else
        void'(send_count_read(random_range(0, 1)));
      core_cycles(random_range(0, 30));
    end
    wait_counts_settled();
    write_counts(COUNT_FAILED, 32'hf, "clear of every lane of LANE_FAILED");
    write_counts(COUNT_DROPPED, 32'hf, "clear of every lane of LANE_DROPPED");
    check_counts("after clearing every lane");
  endtask

  // which fields a write clears
  task automatic run_counts_clear_lane_bits();
    logic [31:0] failed;
    logic [31:0] dropped;
    int failed_counts[4];
    int dropped_extra[4];
    failed_counts = '{5, 1, 3, 2};
    dropped_extra = '{1, 4, 2, 6};
    for (int lane = 0; lane < 4; lane++) begin
      repeat (failed_counts[lane])
        send_stray(lane, unit_tag(), 32, 1, PLACE_LATER);
      repeat (dropped_extra[lane])
        send_stray(lane, unit_tag(), 32, 0);
    end
    check_counts("before the writes");

    // a value read and written back clears the lanes whose bits 0 to 3 it holds
    wait_counts_settled();
    read_counts(failed, dropped);
    if (failed != 32'h0203_0105)
      fail($sformatf("LANE_FAILED reads %08h, expected 02030105", failed));
    write_counts(COUNT_FAILED, failed, "write-back of the value of LANE_FAILED");
    write_counts(COUNT_DROPPED, dropped, "write-back of the value of LANE_DROPPED");
    check_counts("after the write-backs");

    // field bits clear nothing, and each lane bit clears its field alone
    write_counts(COUNT_FAILED, 32'h0f00_0000, "write of the field bits of lane 3");
    write_counts(COUNT_FAILED, 32'h000f_fff0, "write of bits [19:4]");
    write_counts(COUNT_FAILED, 32'hfff0_0000, "write of bits [31:20]");
    write_counts(COUNT_DROPPED, 32'hffff_fff0, "write of bits [31:4]");
    for (int lane = 3; lane >= 0; lane--) begin
      write_counts(COUNT_FAILED, (32'(1) << lane) | ($urandom & 32'hffff_fff0),
                   $sformatf("write of lane bit %0d to LANE_FAILED", lane));
      write_counts(COUNT_DROPPED, (32'(1) << lane) | ($urandom & 32'hffff_fff0),
                   $sformatf("write of lane bit %0d to LANE_DROPPED", lane));
      check_counts($sformatf("after clearing lane %0d", lane));
    end
  endtask

  // lane resets around the last beat, and the core reset
  localparam int CUT_SWEEP_HIGH = 28;

  task automatic run_counts_cutoff();
    int unit_beats[4];
    int member_beats[3];
    string text;
    logic [31:0] failed;
    logic [31:0] dropped;
    latency_min = 8;
    latency_max = 20;
    unit_beats = '{1, 9, 20, 31};
    member_beats = '{1, 100, 255};

    // cut before the last beat, with and without an error on an earlier beat: counted in neither
    for (int trial = 0; trial < 24; trial++) begin
      int lane;
      int kind;
      int beat;
      bit error;
      lane = trial % 4;
      kind = (trial / 4) % 3;
      error = trial % 2 == 0;
      beat = kind == 2 ? member_beats[(trial / 2) % 3] : unit_beats[(trial / 3) % 4];
      if (kind == 0) begin
        page_t address;
        address = random_page(4 * lane + random_range(0, 3));
        if (error)
          forced_unit_errors[address] = 8'hff;
        error_placement = PLACE_FIRST;
        send_read(address, random_range(0, 7), 1);
      end else begin
        transfer_t transfer;
        transfer = stray_transfer(lane, kind == 1 ? unit_tag() : member_tag(), kind == 1 ? 32 : 256);
        if (error)
          transfer.error_beats = error_beats_for(transfer.beats, PLACE_FIRST);
        lane_queue[lane].push_back(transfer);
      end
      wait_beat(lane, beat);
      pulse_lane_reset(lane, random_range(10, 14) * rx_period_of[lane]);
      wait_flushes(3000.0);
      wait_drain(5000.0);
    end
    error_placement = PLACE_LAST;
    check_counts("completions cut off by lane resets before their last beat");

    // a lane reset keeps the counts, also while it lasts
    for (int lane = 0; lane < 4; lane++)
      repeat (lane + 1)
        send_stray(lane, unit_tag(), 32, 1, PLACE_LATER);
    check_counts("before lane resets");
    start_lane_reset(1, 200.0 * rx_period_of[1]);
    core_cycles(40);
    read_counts(failed, dropped);
    expect_register("during a reset of lane 1", COUNT_FAILED, failed);
    expect_register("during a reset of lane 1", COUNT_DROPPED, dropped);
    wait_resets();
    for (int lane = 0; lane < 4; lane++)
      if (lane != 1)
        pulse_lane_reset(lane, 12.0 * rx_period_of[lane]);
    wait_flushes(3000.0);
    check_counts("after a reset of every lane");

    // A lane reset after the last beat: the unit line is counted in both registers at one edge or is cut off,
    // and a line captured 14 core cycles or more before the reset has left the lane receiver.
    text = "";
    for (int offset = 0; offset <= CUT_SWEEP_HIGH; offset += 2) begin
      transfer_t transfer;
      real launch_time;
      real reset_time;
      real captured;
      int failed_step;
      int dropped_step;
      transfer = stray_transfer(3, unit_tag(), 32);
      transfer.error_beats = error_beats_for(32, PLACE_FIRST);
      hold_last[3] = 1;
      lane_queue[3].push_back(transfer);
      wait_held(3);
      core_cycles(10);
      release_last_beat(3, launch_time);
      core_cycles(offset);
      reset_time = $realtime;
      pulse_lane_reset(3, 12.0 * rx_period_of[3]);
      wait_flushes(3000.0);
      wait_counts_settled();
      read_counts(failed, dropped);
      failed_step = field_of(failed, 3) - known_failed[3];
      dropped_step = field_of(dropped, 3) - known_dropped[3];
      captured = (reset_time - launch_time - rx_period_of[3]) / core_period;
      if (failed_step != dropped_step || failed_step < 0 || failed_step > 1)
        fail($sformatf("a unit line cut %0.1f core cycles after capture steps the counts by %0d and %0d", captured,
                       failed_step, dropped_step));
      else if (captured >= 14.0 && failed_step != 1)
        fail($sformatf("a unit line captured %0.1f core cycles before a lane reset is not counted", captured));
      known_failed[3] += failed_step;
      known_dropped[3] += dropped_step;
      text = {text, $sformatf(" %0.1f:%0d", captured, failed_step)};
    end
    note($sformatf("lane resets by core cycles from the capture of the last beat, and the count:%s", text));

    // the core reset clears both registers
    check_counts("before the core reset");
    pulse_core_reset(12.0 * core_period);
    wait_flushes(3000.0);
    known_failed = '{default: 0};
    known_dropped = '{default: 0};
    check_counts("after the core reset");
  endtask

  // stray completions with the error bit count in both registers
  task automatic run_counts_dropped_error();
    latency_min = 20;
    latency_max = 40;
    for (int lane = 0; lane < 4; lane++) begin
      repeat (lane + 1)
        send_stray(lane, unit_tag(), 32, 1, PLACE_RANDOM);
      send_stray(lane, member_tag(), 256, 1, PLACE_RANDOM);
      repeat (2)
        send_stray(lane, unit_tag(), 32, 0);
    end
    check_counts("stray completions with and without the error bit");

    // failed units that are kept count in LANE_FAILED alone
    error_placement = PLACE_RANDOM;
    for (int lane = 0; lane < 4; lane++) begin
      page_t address;
      address = random_page(4 * lane + random_range(0, 3));
      forced_unit_errors[address] = 8'h03;
      send_read(address, 0, 2);
      known_failed[lane] += 2;
    end
    wait_drain(20000.0);
    error_placement = PLACE_LAST;
    check_counts("failed units beside the stray completions");
  endtask

  // completions and flush answers that the lane discards while its flush is pending
  task automatic queue_discarded(int lane, int position);
    lane_queue[lane].insert(position, discarded_transfer(lane, unit_tag(), 32, PLACE_FIRST));
    lane_queue[lane].insert(position + 1, discarded_transfer(lane, member_tag(), 256, PLACE_LATER));
    lane_queue[lane].insert(position + 2, discarded_transfer(lane, unit_tag(), 4, PLACE_LAST));
  endtask

  function automatic transfer_t answer_transfer(int lane, logic [7:0] tag, bit error);
    transfer_t transfer;
    transfer = stray_transfer(lane, tag, 1);
    transfer.opcode = OP_FLUSH;
    transfer.drop = DROP_NO;
    transfer.error_beats[0] = error;
    return transfer;
  endfunction

  task automatic run_counts_flush();
    int flushes;
    latency_min = 8;
    latency_max = 20;

    // completions behind the flush of a lane reset, ahead of its answer
    for (int lane = 0; lane < 4; lane++) begin
      flushes = flush_commands[lane];
      flush_answer_allowance[lane] = 0;
      pulse_lane_reset(lane, 12.0 * rx_period_of[lane]);
      wait_flush_sent(lane, flushes + 1);
      queue_discarded(lane, 0);
      wait_flush_head(lane);
      release_flush_answer(lane);
      flush_answer_allowance[lane] = -1;
      send_stray(lane, unit_tag(), 32, 1);
    end
    check_counts("completions discarded ahead of the flush answer");

    // completions on each side of an older answer that arrives while a newer flush is pending
    flushes = flush_commands[2];
    flush_answer_allowance[2] = 0;
    pulse_lane_reset(2, 12.0 * rx_period_of[2]);
    wait_flush_sent(2, flushes + 1);
    core_cycles(20);
    pulse_lane_reset(2, 12.0 * rx_period_of[2]);
    wait_flush_sent(2, flushes + 2);
    queue_discarded(2, 0);
    queue_discarded(2, 4);
    wait_flush_head(2);
    release_flush_answer(2);
    wait_flush_head(2);
    status_expected_value = 32'(1) << 22;
    status_expected_mask = 32'(1) << 22;
    send_read_register(8'h03);
    wait_queue(0);
    core_cycles(40);
    release_flush_answer(2);
    flush_answer_allowance[2] = -1;
    send_stray(2, unit_tag(), 32, 1);
    check_counts("completions around an older flush answer");

    // flush answers with the error bit: the one that ends the flush, and others on an open lane
    flushes = flush_commands[3];
    flush_answer_allowance[3] = 0;
    pulse_lane_reset(3, 12.0 * rx_period_of[3]);
    wait_flush_sent(3, flushes + 1);
    wait_flush_head(3);
    lane_queue[3][0].error_beats[0] = 1'b1;
    release_flush_answer(3);
    flush_answer_allowance[3] = -1;
    lane_queue[3].push_back(answer_transfer(3, flush_latest_tag[3], 1));
    lane_queue[3].push_back(answer_transfer(3, flush_latest_tag[3] - 8'd1, 1));
    lane_queue[3].push_back(answer_transfer(3, unit_tag(), 1));
    lane_queue[3].push_back(answer_transfer(3, member_tag(), 1));
    lane_queue[3].push_back(answer_transfer(3, 8'hff, 0));
    send_stray(3, unit_tag(), 32, 1);
    check_counts("flush answers with the error bit");

    // completions in flight across a core reset
    for (int lane = 0; lane < 4; lane++)
      repeat (3)
        lane_queue[lane].push_back(discarded_transfer(lane, unit_tag(), 32, PLACE_RANDOM));
    wait_beat(0, 10);
    pulse_core_reset(12.0 * core_period);
    wait_flushes(5000.0);
    known_failed = '{default: 0};
    known_dropped = '{default: 0};
    check_counts("completions across a core reset");
    for (int lane = 0; lane < 4; lane++)
      send_stray(lane, unit_tag(), 32, 1);
    check_counts("after the core reset's flush answers");
  endtask

  // member tags that no page slot holds as outstanding
  task automatic run_counts_member();
    page_t plane;
    int seen;
    int slot;
    latency_min = 20;
    latency_max = 40;

    // no page slot in use: members 0 to 14, member 15 and tags with bit 4 set
    for (int lane = 0; lane < 4; lane++) begin
      send_stray(lane, {1'b1, 2'($urandom), 1'b0, 4'(random_range(0, 14))}, 256, 0);
      send_stray(lane, {1'b1, 2'(lane), 1'b0, 4'd15}, 256, 0);
      send_stray(lane, {1'b1, 2'($urandom), 1'b1, 4'($urandom)}, 256, 0);
    end
    check_counts("member completions with no page slot in use");

    // a page slot waits for members 0 and 1 on lane 1; its other tags and another slot's are not outstanding
    plane = random_page(5);
    send_write(8'h01, 32'd3);
    send_write(8'h10, failed_entry(1, 5, plane.die, plane.plane, 8'hff));
    wait_queue(0);
    latency_min = 600;
    latency_max = 700;
    seen = commands_seen;
    member_slot_seen = -1;
    send_read(fresh_page(5, plane.die, plane.plane), 0, 8);
    while (commands_seen < seen + 2)
      core_cycles(1);
    slot = member_slot_seen;
    send_stray(0, {1'b1, 2'(slot), 1'b0, 4'd15}, 256, 0);
    send_stray(2, {1'b1, 2'(slot), 1'b0, 4'd5}, 256, 0);
    send_stray(3, {1'b1, 2'(slot + 1), 1'b0, 4'd0}, 256, 0);
    send_stray(0, {1'b1, 2'(slot), 1'b1, 4'd15}, 256, 0);
    wait_drain(20000.0);
    check_counts("member tags beside a page slot in use");
  endtask

  // every member answered first by its alias with tag bit 4 set, which the rebuild unit takes as the member
  task automatic run_counts_member_alias();
    page_t plane;
    check_member_limit = 0;
    plane = random_page(2);
    send_write(8'h01, 32'd3);
    send_write(8'h02, 32'd8);
    send_write(8'h10, failed_entry(1, 2, plane.die, plane.plane, 8'hff));
    wait_queue(0);
    latency_min = 200;
    latency_max = 240;
    member_slots_seen = '0;
    for (int round = 0; round < 3; round++) begin
      alias_members = 1;
      for (int page = 0; page < 4; page++)
        send_read(fresh_page(2, plane.die, plane.plane), random_range(0, 7), random_range(1, 8));
      wait_returned(20000.0);
      alias_members = 0;

      // the real answers come after every unit is back, and find no member outstanding
      for (int lane = 0; lane < 4; lane++)
        while (deferred[lane].size() != 0) begin
          transfer_t transfer;
          transfer = deferred[lane].pop_front();
          transfer.ready_time = $realtime;
          lane_queue[lane].push_back(transfer);
          known_dropped[lane]++;
        end
      wait_drain(20000.0);
    end
    check_counts("answers that follow their aliases");
    if (member_slots_seen != 4'hf)
      fail($sformatf("the aliases reached page slots %b, not all four", member_slots_seen));
  endtask

  // member 0 answered twice, on lane 0 and lane 2, the second completion starting offset core cycles later
  localparam int RACE_LOW = -12;
  localparam int RACE_HIGH = 12;
  localparam int RACE_APART = 600;

  task automatic run_counts_member_retire_race();
    page_t plane;
    string text;
    plane = random_page(2);
    text = "";
    for (int offset = RACE_LOW; offset <= RACE_HIGH + 3; offset++) begin
      int apart;
      int index;
      real start;
      transfer_t twin;
      logic [31:0] failed;
      logic [31:0] previous;
      logic [31:0] after;
      int first_step;
      int second_step;
      apart = offset > RACE_HIGH ? RACE_APART : offset;
      latency_min = 100;
      latency_max = 100;
      send_write(8'h01, 32'd3);
      send_write(8'h10, failed_entry(1, 2, plane.die, plane.plane, 8'hff));
      wait_counts_settled();
      read_counts(failed, previous);

      // the twin carries zeros, so that the rebuilt data holds whichever is written first; a twin that
      // retires the member first loses the last lines of the real one, which hold sector 7
      send_read(fresh_page(2, plane.die, plane.plane), 0, 7);
      index = -1;
      start = $realtime;
      while (index < 0 && $realtime - start < 2000.0) begin
        core_cycles(1);
        foreach (lane_queue[0][i])
          if (lane_queue[0][i].opcode == OP_MEMBER && lane_queue[0][i].tag[3:0] == 4'd0)
            index = i;
      end
      if (index < 0) begin
        fail("no member read of member 0 on lane 0 within 2000 ns");
        break;
      end
      twin = lane_queue[0][index];
      twin.zero_data = 1;
      twin.counted = 0;
      twin.ready_time = twin.ready_time + apart * core_period;
      twin.drop = apart == RACE_APART ? DROP_YES : DROP_EITHER;
      lane_queue[0][index].drop = apart == RACE_APART ? DROP_NO : DROP_EITHER;
      lane_queue[2].push_back(twin);
      wait_drain(20000.0);
      wait_counts_settled();
      read_counts(failed, after);
      first_step = field_of(after, 0) - field_of(previous, 0);
      second_step = field_of(after, 2) - field_of(previous, 2);
      if (apart == RACE_APART && (first_step != 0 || second_step != 1))
        fail($sformatf("member 0 answered again %0d core cycles later steps lanes 0 and 2 by %0d and %0d, not 0 and 1",
                       apart, first_step, second_step));
      else if (first_step < 0 || second_step < 0 || first_step + second_step > 1)
        fail($sformatf("answers of member 0 %0d core cycles apart step lanes 0 and 2 by %0d and %0d, not one at most",
                       apart, first_step, second_step));
      text = {text, $sformatf(" %0d:%0d%0d", apart, first_step, second_step)};

      // Two answers that are both kept retire the member twice, and the interface leaves the engine's state
      // after that open. A core reset starts each trial afresh.
      pulse_core_reset(12.0 * core_period);
      wait_flushes(3000.0);
    end
    note($sformatf("twin answers by core cycles of delay, and the steps of lanes 0 and 2:%s", text));
  endtask

  // A phase holds a healthy read of lane 2 at the return port, so that its blocks are written and not
  // outstanding and stay allocated, and their tags can go on stray unit completions. It then rebuilds pages
  // whose members fill all four lanes, more than the store takes, so that the decision on a member line can
  // wait until the grant of the unit line behind it. The port stays closed for less than the 10 us watchdog.
  task automatic two_event_phase(page_t plane, int pairs, bit clears);
    logic [7:0] tags[$];
    int seen;
    wait_drain(20000.0);
    ret_ready_percent = 0;
    latency_min = 300;
    latency_max = 320;
    seen = commands_seen;
    send_read(random_page(8 + random_range(0, 3)), 0, 8);
    wait_lane_commands(2, seen + 8);
    foreach (lane_queue[2][i])
      tags.push_back(lane_queue[2][i].tag);
    latency_min = 20;
    latency_max = 40;
    wait_lane_idle(2);
    core_cycles(40);

    for (int page = 0; page < 4; page++)
      send_read(fresh_page(5, plane.die, plane.plane), random_range(0, 7), 1);
    seen = commands_seen;
    while (commands_seen < seen + 20)
      core_cycles(1);
    for (int pair = 0; pair < pairs; pair++) begin
      send_stray(2, {1'b1, 2'($urandom), 1'b0, 4'd15}, 4, 0);
      send_stray(2, tags[$urandom % tags.size()], 4, 0);
      if (clears) begin
        core_cycles(random_range(0, 12));
        void'(send_count_write(COUNT_DROPPED, pair % 3 == 0 ? 32'h4 : 32'h0));
      end
      core_cycles(random_range(10, 40));
    end
    wait_lanes_idle(20000.0);
    ret_ready_percent = 100;
    wait_drain(20000.0);
  endtask

  task automatic run_counts_dropped_two_events();
    page_t plane;
    plane = random_page(5);
    send_write(8'h01, 32'd0);
    send_write(8'h02, 32'd15);
    send_write(8'h10, failed_entry(1, 5, plane.die, plane.plane, 8'hff));
    for (int phase = 0; phase < 4; phase++)
      two_event_phase(plane, phase < 3 ? 32 : 31, 0);
    check_counts("127 pairs of dropped completions on lane 2");
    two_event_phase(plane, 1, 0);
    check_counts("a pair at 254");
    two_event_phase(plane, 2, 0);
    check_counts("pairs at 255");
    write_counts(COUNT_DROPPED, 32'h4, "clear of lane 2 at 255");

    // clears of lane 2 sent among the pairs, each acknowledgement and read against the model
    two_event_phase(plane, 24, 1);
    wait_counts_settled();
    write_counts(COUNT_DROPPED, 32'h4, "clear of lane 2 after the pairs");
    check_counts("after the pairs with clears");
  endtask

  // reads and clears swept across the arrival of one count on lane 3
  localparam int WINDOW_LOW = -8;
  localparam int WINDOW_HIGH = 24;

  task automatic run_counts_read_window();
    bit outcomes[2];
    string text;
    latency_min = 20;
    latency_max = 40;

    // a read shows the field with or without the count, and the next read shows it
    outcomes = '{default: 0};
    text = "";
    for (int offset = WINDOW_LOW; offset <= WINDOW_HIGH; offset++) begin
      int register_index;
      int previous;
      int field;
      logic [11:0] tag;
      real launch_time;
      count_ack_t ack;
      register_index = (offset - WINDOW_LOW) % 2;
      previous = known_count(register_index, 3);
      hold_last[3] = 1;
      send_stray(3, unit_tag(), 32, 1, PLACE_FIRST);
      wait_held(3);
      core_cycles(20);
      tag = take_tag();
      packets_around_launch(3, offset, '{config_read_packet(tag, 8'(4 + register_index))}, launch_time);
      take_count_ack(tag, ack);
      field = field_of(ack.value, 3);
      if (field != previous && field != previous + 1)
        fail($sformatf("%s lane 3 read beside one count gives %0d, expected %0d or %0d", count_name(register_index),
                       field, previous, previous + 1));
      else
        outcomes[field - previous] = 1;
      text = {text, $sformatf(" %0d:%0d", cycles_after(ack.accept_time, launch_time), field - previous)};
      check_counts("after a read beside one count");
    end
    note($sformatf("reads by core cycles from the last beat's launch to acceptance, and whether they showed it:%s",
                   text));
    if (!outcomes[0] || !outcomes[1])
      fail("the reads beside one count never fell on both sides of it");

    // a read and a clear together: a count that the read showed is cleared, one that it left out may survive
    outcomes = '{default: 0};
    text = "";
    for (int offset = WINDOW_LOW; offset <= WINDOW_HIGH; offset += 2) begin
      int register_index;
      int previous;
      int shown;
      int field;
      logic [11:0] read_tag;
      logic [11:0] clear_tag;
      real launch_time;
      count_ack_t ack;
      logic [31:0] failed;
      logic [31:0] dropped;
      register_index = ((offset - WINDOW_LOW) / 2) % 2;
      previous = known_count(register_index, 3);
      hold_last[3] = 1;
      send_stray(3, unit_tag(), 32, 1, PLACE_FIRST);
      wait_held(3);
      core_cycles(20);
      read_tag = take_tag();
      clear_tag = take_tag();
      packets_around_launch(3, offset, '{config_read_packet(read_tag, 8'(4 + register_index)),
                                         config_write_packet(clear_tag, 8'(4 + register_index), 32'h8)}, launch_time);
      take_count_ack(read_tag, ack);
      shown = field_of(ack.value, 3) - previous;
      take_count_ack(clear_tag, ack);
      wait_counts_settled();
      read_counts(failed, dropped);
      field = field_of(register_index == COUNT_FAILED ? failed : dropped, 3);
      if (field > 1 || (shown == 1 && field != 0))
        fail($sformatf("%s lane 3 is %0d after a clear beside one count that the read before it %s",
                       count_name(register_index), field, shown == 1 ? "showed" : "left out"));
      else
        outcomes[field] = 1;
      set_known(register_index, 3, field);
      text = {text, $sformatf(" %0d:%0d%0d", cycles_after(ack.accept_time, launch_time), shown, field)};
    end
    note($sformatf("clears by core cycles from the last beat's launch, the read before and the field left:%s", text));
    if (!outcomes[0] || !outcomes[1])
      fail("the clears beside one count never fell on both sides of it");
    check_counts("after the clears beside one count");

    // clears acknowledged while a completion arrives, held at its last beat: it counts after them
    for (int lane = 0; lane < 4; lane++) begin
      hold_last[lane] = 1;
      send_stray(lane, lane % 2 == 0 ? unit_tag() : member_tag(), lane % 2 == 0 ? 32 : 256, 1, PLACE_FIRST);
    end
    for (int lane = 0; lane < 4; lane++)
      wait_held(lane);
    known_failed = '{default: 0};
    known_dropped = '{default: 0};
    write_counts(COUNT_FAILED, 32'hf, "clear while completions arrive");
    write_counts(COUNT_DROPPED, 32'hf, "clear while completions arrive");
    for (int lane = 0; lane < 4; lane++) begin
      real launch_time;
      release_last_beat(lane, launch_time);
      known_failed[lane] = 1;
      known_dropped[lane] = 1;
    end
    check_counts("completions that arrived during the clears");
  endtask

  // completions whose tags are outstanding before their commands leave the port

  // The back-end answers a command held at the port early, and then never answers it again. An engine that
  // drops the early answer would wait for ever, so after a time the bench sends the answer after all.
  task automatic answer_early(int lane, transfer_t early, string what);
    real start;
    lane_queue[lane].push_back(early);
    skip_tags[early.tag] = 1;
    wait_counts_settled();
    cmd_ready_percent = 100;
    ret_ready_percent = 100;
    while (skip_tags.exists(early.tag))
      core_cycles(1);
    start = $realtime;
    while (outstanding() != 0 && $realtime - start < 3000.0)
      core_cycles(1);
    if (outstanding() != 0) begin
      fail($sformatf("the early answer of %s (tag %02h) was not kept", what, early.tag));
      early.ready_time = $realtime;
      lane_queue[lane].push_back(early);
    end
    wait_drain(10000.0);
    check_counts($sformatf("early answer of %s", what));
  endtask

  task automatic run_counts_unissued_tag();
    page_t plane;
    latency_min = 20;
    latency_max = 40;

    // a unit held at the command port: its block waits from the carve, so an early answer is kept, and the
    // unit is not returned before the port takes its command
    for (int lane = 0; lane < 4; lane++) begin
      page_t address;
      int sector;
      transfer_t early;
      ret_ready_percent = 0;
      cmd_ready_percent = 0;
      core_cycles(4);
      address = random_page(4 * lane + random_range(0, 3));
      sector = random_range(0, 7);
      send_read(address, sector, 1);
      wait_port(OP_UNIT, lane);
      early = stray_transfer(lane, cmd_data[60:53], 32);
      early.address = address;
      early.sector = 3'(sector);
      early.drop = DROP_NO;
      answer_early(lane, early, "a unit held at the command port");

      // the same tag after its unit has been written and returned
      send_stray(lane, early.tag, 32, 0);
      check_counts("the tag of a returned unit");
    end

    // a member read held at the command port is outstanding in its page slot
    plane = random_page(2);
    send_write(8'h01, 32'd3);
    send_write(8'h10, failed_entry(1, 2, plane.die, plane.plane, 8'hff));
    wait_queue(0);
    for (int round = 0; round < 4; round++) begin
      real start;
      transfer_t early;
      cmd_ready_percent = 0;
      core_cycles(4);
      send_read(fresh_page(2, plane.die, plane.plane), random_range(0, 7), random_range(1, 8));
      start = $realtime;
      while (!(cmd_valid === 1'b1 && cmd_data[63:61] == 3'(OP_MEMBER)) && $realtime - start < 2000.0)
        core_cycles(1);
      early = stray_transfer(int'(cmd_data[52:51]), cmd_data[60:53], 256);
      early.address.channel = cmd_data[52:49];
      early.address.die = cmd_data[48:45];
      early.address.plane = cmd_data[44:43];
      early.address.block = cmd_data[42:31];
      early.address.page = cmd_data[30:21];
      early.drop = DROP_NO;
      answer_early(int'(cmd_data[52:51]), early, "a member read held at the command port");
    end

    // A rebuild sub-read waits for its members, held at their last beats. Its block waits from the carve though
    // its tag is never sent, so of 128 completions on lane 3 that carry every unit tag and the rebuilt data, one
    // is kept. It may complete the unit ahead of the read-back.
    for (int round = 0; round < 2; round++) begin
      page_t address;
      int sector;
      logic [31:0] failed;
      logic [31:0] dropped;
      int previous;
      address = fresh_page(2, plane.die, plane.plane);
      sector = random_range(0, 7);
      previous = known_dropped[3];
      hold_member_last = 1;
      send_read(address, sector, 1);
      wait (lane_holding[0] && lane_holding[1]);
      for (int tag = 0; tag < 128; tag++) begin
        transfer_t answer;
        answer = stray_transfer(3, 8'(tag), 32);
        answer.address = address;
        answer.sector = 3'(sector);
        answer.rebuild_width = 3;
        answer.drop = DROP_EITHER;
        lane_queue[3].push_back(answer);
      end
      wait_lane_idle(3);
      core_cycles(40);
      hold_member_last = 0;
      wait_drain(20000.0);
      wait_counts_settled();
      read_counts(failed, dropped);
      known_dropped[3] = previous + 127;
      expect_register("128 answers beside a rebuild sub-read", COUNT_DROPPED, dropped);
      known_dropped[3] = field_of(dropped, 3);
    end
  endtask

  // completions of whole lines shorter than a unit or a member page
  task automatic run_counts_short_completion();
    int unit_lengths[4];
    int member_lengths[3];
    unit_lengths = '{4, 8, 16, 32};
    member_lengths = '{4, 64, 128};
    for (int lane = 0; lane < 4; lane++) begin
      foreach (unit_lengths[n]) begin
        send_stray(lane, unit_tag(), unit_lengths[n], 1, PLACE_LATER);
        send_stray(lane, unit_tag(), unit_lengths[n], 1, PLACE_SEVERAL);
        send_stray(lane, unit_tag(), unit_lengths[n], 0);
      end
      foreach (member_lengths[n])
        send_stray(lane, member_tag(), member_lengths[n], 1, n == 0 ? PLACE_FIRST : PLACE_SEVERAL);
    end
    check_counts("short completions, counted once each");
  endtask

  // a read sent behind a failing read is applied before the completion arrives
  task automatic run_counts_read_order();
    for (int trial = 0; trial < 8; trial++) begin
      page_t address;
      count_ack_t ack;
      int previous;
      latency_min = 100 + 50 * trial;
      latency_max = latency_min;
      address = random_page(4 + random_range(0, 3));
      forced_unit_errors[address] = 8'hff;
      previous = known_count(COUNT_FAILED, 1);
      send_read(address, random_range(0, 7), 1);
      take_count_ack(send_count_read(COUNT_FAILED), ack);
      known_failed[1]++;

      // the back-end answers at least 100 core cycles after the command, which leaves after the carve
      if (field_of(ack.value, 1) != previous)
        fail($sformatf("LANE_FAILED behind a unit failing %0d cycles after its command gives %0d on lane 1, not %0d",
                       latency_min, field_of(ack.value, 1), previous));
      take_count_ack(send_count_read(COUNT_FAILED), ack);
      expect_register("read sent after the failed unit returned", COUNT_FAILED, ack.value);
    end
    check_counts("after the reads behind failed units");
  endtask

  // mixed traffic with errors on any beats, member 15 completions, reads, clears and lane resets
  task automatic run_counts_busy();
    int resets;
    shuffle_channels = 1;
    latency_min = 8;
    latency_max = 120;
    ret_ready_percent = 70;
    beat_gap_percent = 10;
    error_permille = 60;
    error_placement = PLACE_RANDOM;
    configure_failed(3);
    resets = 0;
    start_traffic(8000.0, 40);
    while (traffic_on) begin
      core_cycles(random_range(50, 250));
      case (random_range(0, 6))
        0, 1: begin
          int lane;
          transfer_t transfer;
          lane = random_range(0, 3);
          transfer = stray_transfer(lane, {1'b1, 2'($urandom), 1'($urandom), 4'd15}, 4 * random_range(1, 64));
          if (chance(50))
            transfer.error_beats = error_beats_for(transfer.beats, PLACE_RANDOM);
          lane_queue[lane].push_back(transfer);
        end
        2: void'(send_count_read(random_range(0, 1)));
        3: void'(send_count_write(random_range(0, 1), $urandom));
        4: begin
          void'(send_count_read(COUNT_FAILED));
          void'(send_count_read(COUNT_DROPPED));
        end
        default: begin
          if (resets < 3) begin
            pulse_lane_reset(random_range(0, 3), random_range(10, 14) * rx_period);
            resets++;
          end
        end
      endcase
    end
    wait_traffic();
    wait_drain(30000.0);
  endtask

  // flush sequence

  // two flushes of lane 0 from lane resets, W and X, with their answers held
  task automatic flush_held_pair(output int flushes);
    flushes = flush_commands[0];
    flush_answer_allowance[0] = 0;
    for (int n = 1; n <= 2; n++) begin
      pulse_lane_reset(0, 10.0 * rx_period_of[0]);
      wait_flush_sent(0, flushes + n);
      core_cycles(20);
    end
  endtask

  // After L, W's answer must leave lane 0 closed, so read C waits for the answer to the latest flush. A lane reset
  // then sends M, and the held answers go out in the barrier's order: X, L (stale once M is sent), C's completion if
  // C went out, and M.
  task automatic flush_stale_answers(int flushes);
    page_t unit;
    wait_flush_sent(0, flushes + 3);
    wait_flushes(FLUSH_WAIT_NS, 4'b1110);

    // W's answer
    release_flush_answer(0);
    core_cycles(40);
    status_expected_value = 32'(1) << 20;
    status_expected_mask = 32'(1) << 20;
    send_read_register(8'h03);
    wait_returned(FLUSH_WAIT_NS);

    // unit C
    unit.channel = 4'd1;
    unit.die = 4'd2;
    unit.plane = 2'd3;
    unit.block = 12'd4;
    unit.page = 10'd5;
    send_read(unit, 0, 1);
    wait_queue(0);
    core_cycles(100);

    // M, then the held answers
    pulse_lane_reset(0, 10.0 * rx_period_of[0]);
    wait_flush_sent(0, flushes + 4);
    core_cycles(20);
    repeat (3)
      release_flush_answer(0);
    flush_answer_allowance[0] = -1;
    wait_returned(FLUSH_WAIT_NS);

    // reads of channel 2 on the open lane
    for (int n = 0; n < 16; n++)
      send_read(random_page(2), 0, 8);
    wait_drain(20000.0);
  endtask

  // Core resets find lane 0's flush waiting at the port with cmd_ready low, while W's and X's answers are held.
  // None of the waiting flushes is sent, so L carries the sequence after X's.
  task automatic run_flush_core_resets();
    int flushes;
    latency_min = 20;
    latency_max = 20;
    if (flush_sequence_next[0] < 0)
      fail("lane 0's flush sequence is unknown at the start of flush_core_resets");
    flush_held_pair(flushes);

    cmd_ready_percent = 0;
    core_cycles(2);
    for (int reset = 1; reset <= 15; reset++) begin
      pulse_core_reset(8.0 * core_period);
      core_cycles(30);
      #(0.01);
      if (cmd_valid !== 1'b1 || cmd_data[63:61] != 3'(OP_FLUSH) || cmd_data[52:51] != 2'd0)
        fail($sformatf("lane 0's flush is not at the port 30 core cycles after core reset %0d of 15", reset));
    end
    cmd_ready_percent = 100;
    flush_stale_answers(flushes);
  endtask

  // The sequence is walked to ff, W (f0) and X (f1) are sent with their answers held, and the core and lane 0 are
  // reset together. No reset clears the sequence, so L carries f2 and W's answer is stale.
  task automatic run_flush_both_resets();
    int flushes;
    latency_min = 20;
    latency_max = 20;
    if (flush_sequence_next[0] < 0)
      fail("lane 0's flush sequence is unknown at the start of flush_both_resets");
    for (int n = 0; n < 16 && flush_latest_tag[0] != 8'hff; n++) begin
      pulse_lane_reset(0, 10.0 * rx_period_of[0]);
      wait_flushes(FLUSH_WAIT_NS, 4'b0001);
    end
    if (flush_latest_tag[0] != 8'hff)
      fail($sformatf("lane 0's flush tag is %02h, not ff, after 16 lane resets", flush_latest_tag[0]));
    flush_held_pair(flushes);

    // lane 0's reset falls in the core cycle in which core_rst_n falls, and ends 10 rx cycles after it
    start_core_reset(20.0 * core_period);
    start_lane_reset(0, 20.0 * core_period + 10.0 * rx_period_of[0]);
    wait_resets();
    flush_stale_answers(flushes);
  endtask

  // lane 0's flush waits at the port with cmd_ready low. cmd_ready rises at an edge, and core_rst_n falls half a
  // cycle later, so the reset's first edge finds the flush at the port with cmd_ready high and counts it as sent.
  // The back-end never sees it, and the lane's next flush carries the sequence after it.
  task automatic run_flush_reset_edge();
    logic [3:0] expected;
    if (flush_sequence_next[0] < 0)
      fail("lane 0's flush sequence is unknown at the start of flush_reset_edge");
    cmd_ready_percent = 0;
    core_cycles(2);
    pulse_lane_reset(0, 10.0 * rx_period_of[0]);
    for (int n = 0; n < 100 && !(cmd_valid === 1'b1 && cmd_data[63:61] == 3'(OP_FLUSH) && cmd_data[52:51] == 2'd0);
         n++)
      core_cycles(1);
    if (cmd_valid !== 1'b1 || cmd_data[63:61] != 3'(OP_FLUSH) || cmd_data[52:51] != 2'd0)
      fail("lane 0's flush is not at the port within 100 core cycles of its reset");
    expected = 4'(flush_sequence_next[0]);

    // the back-end draws cmd_ready at each edge, so the change waits until the edge that saw the flush is past
    #(0.1);
    cmd_ready_percent = 100;
    @(posedge core_clk);
    #(core_period / 2.0);
    if (cmd_ready !== 1'b1 || cmd_valid !== 1'b1 || cmd_data[63:61] != 3'(OP_FLUSH))
      fail("lane 0's flush is not at the port with cmd_ready high before the core reset");
    pulse_core_reset(8.0 * core_period);
    wait_flushes(FLUSH_WAIT_NS);
    if (flush_latest_tag[0] != {4'hf, expected + 4'd1})
      fail($sformatf("lane 0's flush after the core reset has tag %02h, expected %02h", flush_latest_tag[0],
                     {4'hf, expected + 4'd1}));
    for (int n = 0; n < 8; n++)
      send_read(random_page(0), 0, 8);
    wait_drain(20000.0);
  endtask


  // pass-through probes
  task automatic probe_passthrough();
    ret_ready_percent = 100;
    cmd_ready_percent = 100;
    req_gap_percent = 0;
    beat_gap_percent = 0;
    error_permille = 0;
    shuffle_channels = 0;
    shuffle_within_channel = 0;
    latency_min = 20;
    latency_max = 20;
    for (int k = 0; k < 4; k++) begin
      page_t address;
      address = random_page(4 * k + random_range(0, 3));
      for (int n = 0; n < 8; n++)
        if (cfg_failed[n][0] && cfg_failed[n][5:2] == address.channel)
          address.channel = address.channel ^ 4'd1;
      send_read(address, 0, 1);
      wait_drain(5000.0);
    end
  endtask

  // summary and verdict
  function automatic void report_run();
    if (passthrough_samples == 0 && error_count == 0)
      fail("no pass-through sample was taken");
    $display("FIGURE passthrough_cycles %0.1f", passthrough_worst);
    note($sformatf("%0d units (%0d failed), %0d acknowledgements, %0d commands, %0d core and %0d lane resets",
                   units_returned, failed_units_returned, acks_returned, commands_seen, core_resets,
                   lane_resets[0] + lane_resets[1] + lane_resets[2] + lane_resets[3]));
    if (stale_answers.sum() != 0 || held_commands.sum() != 0)
      note($sformatf("%0d stale flush answers, %0d commands held at the port across a lane reset", stale_answers.sum(),
                     held_commands.sum()));
    if (cut_slots_judged != 0)
      note($sformatf("%0d rebuild units whose member read a lane reset cut were held to fail", cut_slots_judged));
    note($sformatf("%0d failed and %0d dropped completions counted, %0d count reads exact and %0d within a range",
                   count_events_total[COUNT_FAILED], count_events_total[COUNT_DROPPED], count_acks_exact,
                   count_acks_ranged));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // cases after a run's own test
  // The sign-off takes at most 12 runs, so the lane fault count and flush sequence cases follow the runs' own
  // tests, named after the test in +test=, all separated by commas. Each starts from a full reset with the run
  // settings at their defaults.
  task automatic run_case(string name);
    case (name)
        "counts_basic": run_counts_basic();
        "counts_saturate": run_counts_saturate();
        "counts_clear_ack": run_counts_clear_ack();
        "counts_clear_lane_bits": run_counts_clear_lane_bits();
        "counts_cutoff": run_counts_cutoff();
        "counts_dropped_error": run_counts_dropped_error();
        "counts_flush": run_counts_flush();
        "counts_member": run_counts_member();
        "counts_member_alias": run_counts_member_alias();
        "counts_member_retire_race": run_counts_member_retire_race();
        "counts_dropped_two_events": run_counts_dropped_two_events();
        "counts_read_window": run_counts_read_window();
        "counts_unissued_tag": run_counts_unissued_tag();
        "counts_short_completion": run_counts_short_completion();
        "counts_read_order": run_counts_read_order();
        "counts_busy": run_counts_busy();
        "flush_core_resets": run_flush_core_resets();
        "flush_both_resets": run_flush_both_resets();
        "flush_reset_edge": run_flush_reset_edge();
      default: fail($sformatf("unknown case '%s'", name));
    endcase
  endtask

  task automatic run_cases();
    string list;
    string name;
    list = case_list;
    if (list == "")
      return;
    name = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (error_count == 0) begin
          wait_drain(20000.0);
          default_settings();
          start_up(0);
          known_failed = '{default: 0};
          known_dropped = '{default: 0};
          wait_drain(5000.0);
          note($sformatf("case %s", name));
          run_case(name);
        end
        name = "";
      end else begin
        name = {name, string'(list[index])};
      end
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      check_status_at_rest();
      probe_passthrough();
    end
    report_run();
  endtask

  // watchdogs
  initial begin
    real limit;
    limit = 200000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int lines;
    forever begin
      lines = lines_returned + acks_returned;
      #(10000.0);
      if (lines == lines_returned + acks_returned && outstanding() != 0) begin
        fail($sformatf("watchdog: nothing returned for 10 us with %0d items outstanding (head host tag %03h)",
                       outstanding(), items[ret_head].host_tag));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    wait (clocks_set);
    start_up(test_name == "reset_min");

    case (test_name)
      "workload": run_workload();
      "mix": run_mix();
      "backpressure": run_backpressure();
      "config": run_config();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "r1": run_r1();
      "r3": run_r3();
      "r4": run_r4();
      "l1": begin
        run_l1();
        run_stale_answers();
      end
      "l2": run_l2();
      "l4": run_l4();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    run_cases();
    finish_run();
  end

endmodule
