module cre
  import cre_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  // each lane reset is also sampled as data by a core-side synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic         lane0_rst_n,
  input  logic         lane1_rst_n,
  input  logic         lane2_rst_n,
  input  logic         lane3_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [127:0] lane0_data,
  input  logic [127:0] lane1_data,
  input  logic [127:0] lane2_data,
  input  logic [127:0] lane3_data,
  input  logic [15:0]  lane0_sideband,
  input  logic [15:0]  lane1_sideband,
  input  logic [15:0]  lane2_sideband,
  input  logic [15:0]  lane3_sideband,
  output logic [3:0]   lane0_credit,
  output logic [3:0]   lane1_credit,
  output logic [3:0]   lane2_credit,
  output logic [3:0]   lane3_credit,
  output logic [63:0]  cmd_data,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic [95:0]  req_data,
  input  logic         req_valid,
  output logic         req_ready,
  output logic [511:0] ret_data,
  output logic [15:0]  ret_tag,
  output logic         ret_valid,
  input  logic         ret_ready,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock roots
  logic       core_clock;
  logic [3:0] rx_clock;
  logic [3:0] rx_clock_port;

  assign rx_clock_port = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  cre_clock_mux u_core_clock_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    cre_clock_mux u_rx_clock_mux (
      .clk(rx_clock_port[k]),
      .scan_clk(scan_clk),
      .scan_mode(scan_mode),
      .clk_out(rx_clock[k])
    );
  end

  // core reset
  logic core_reset;

  cre_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  // The lane's pointers, credit limit and reset count survive a core reset, so they take a copy
  // of it that is also asserted synchronously.
  logic core_reset_synchronous;

  cre_sync u_core_reset_resync (
    .clk(core_clock),
    .d(core_reset),
    .q(core_reset_synchronous)
  );

  // lane receivers
  logic [3:0]            lane_rst_n;
  logic [3:0][127:0]     lane_data;
  logic [3:0][15:0]      lane_sideband;
  logic [3:0][3:0]       lane_credit;
  logic [3:0]            line_valid;
  logic [3:0]            line_ready;
  logic [3:0][511:0]     line_data;
  logic [3:0][7:0]       line_tag;
  logic [3:0][5:0]       line_index;
  logic [3:0][1:0]       line_group;
  logic [3:0]            line_last;
  logic [3:0]            line_error;
  logic [3:0]            abort;
  logic [3:0][3:0]       reset_count;
  logic [3:0]            flush_pending;
  logic [3:0]            lane_ready;
  logic [3:0][3:0]       flush_sequence;
  logic [3:0]            flush_owed;
  logic [3:0]            flush_sent;

  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_sideband = {lane3_sideband, lane2_sideband, lane1_sideband, lane0_sideband};
  assign lane0_credit = lane_credit[0];
  assign lane1_credit = lane_credit[1];
  assign lane2_credit = lane_credit[2];
  assign lane3_credit = lane_credit[3];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    cre_lane_rx #(
      .LANE(k)
    ) u_lane_rx (
      .rx_clk(rx_clock[k]),
      .core_clk(core_clock),
      .lane_rst_n(lane_rst_n[k]),
      .core_reset(core_reset),
      .core_reset_synchronous(core_reset_synchronous),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .lane_data(lane_data[k]),
      .lane_sideband(lane_sideband[k]),
      .lane_credit(lane_credit[k]),
      .line_valid(line_valid[k]),
      .line_ready(line_ready[k]),
      .flush_owed(flush_owed[k]),
      .flush_sent(flush_sent[k]),
      .line_data(line_data[k]),
      .line_tag(line_tag[k]),
      .line_index(line_index[k]),
      .line_group(line_group[k]),
      .line_last(line_last[k]),
      .line_error(line_error[k]),
      .abort(abort[k]),
      .reset_count(reset_count[k]),
      .flush_pending(flush_pending[k]),
      .flush_sequence(flush_sequence[k]),
      .lane_ready(lane_ready[k])
    );
  end

  // line router: unit lines to the reorder buffer, member lines to the
  // rebuild unit
  logic [3:0]        wr_valid;
  logic [3:0]        wr_ready;
  logic [3:0][6:0]   wr_block;
  logic [3:0][2:0]   wr_line;
  logic [3:0][1:0]   wr_group;
  logic [3:0][511:0] wr_data;
  logic [3:0]        wr_last;
  logic [3:0]        wr_error;
  logic [3:0]        mem_valid;
  logic [3:0]        mem_ready;
  logic [3:0][1:0]   mem_slot;
  logic [3:0][3:0]   mem_member;
  logic [3:0][5:0]   mem_line;
  logic [3:0][511:0] mem_data;
  logic [3:0]        mem_last;
  logic [3:0]        mem_error;
  logic [3:0]        member_line;
  logic [3:0]        event_space;
  logic [3:0]        unit_done;
  logic [3:0]        hold_valid;
  logic [3:0][7:0]   hold_tag;
  logic [3:0]        hold_error;

  for (genvar k = 0; k < 4; k++) begin : g_router
    assign member_line[k] = line_tag[k][7];

    // the last line of a unit waits while its lane's completion is still held
    assign event_space[k] = !line_last[k] || !hold_valid[k];

    assign wr_valid[k] = line_valid[k] && !member_line[k] && event_space[k];
    assign wr_block[k] = line_tag[k][6:0];
    assign wr_data[k] = line_data[k];
    assign wr_line[k] = line_index[k][2:0];
    assign wr_group[k] = line_group[k];
    assign wr_last[k] = line_last[k];
    assign wr_error[k] = line_error[k];

    assign mem_valid[k] = line_valid[k] && member_line[k];
    assign mem_slot[k] = line_tag[k][6:5];
    assign mem_member[k] = line_tag[k][3:0];
    assign mem_line[k] = line_index[k];
    assign mem_data[k] = line_data[k];
    assign mem_last[k] = line_last[k];
    assign mem_error[k] = line_error[k];

    assign line_ready[k] = member_line[k] ? mem_ready[k] : wr_ready[k] && event_space[k];
    assign unit_done[k] = wr_valid[k] && wr_ready[k] && line_last[k];
  end

  // completion events, one held per lane, merged round-robin
  logic       cpl_valid;
  logic       cpl_ready;
  logic [7:0] cpl_tag;
  logic       cpl_error;
  logic [1:0] cpl_lane;
  logic [1:0] event_turn;
  logic [1:0] event_pick;
  logic       event_any;
  logic       event_take;
  logic [3:0] event_taken;

  always_comb begin
    event_any = 1'b0;
    event_pick = event_turn;
    for (int i = 3; i >= 0; i--) begin
      if (hold_valid[2'(event_turn + 2'(i))]) begin
        event_any = 1'b1;
        event_pick = 2'(event_turn + 2'(i));
      end
    end
  end

  assign event_take = event_any && (!cpl_valid || cpl_ready);

  always_comb begin
    event_taken = 4'd0;
    event_taken[event_pick] = event_take;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      hold_valid <= 4'd0;
      cpl_valid <= 1'b0;
      event_turn <= 2'd0;
    end else begin
      hold_valid <= (hold_valid & ~event_taken) | unit_done;
      if (event_take) begin
        cpl_valid <= 1'b1;
        event_turn <= event_pick + 2'd1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int k = 0; k < 4; k++) begin
      if (unit_done[k]) begin
        hold_tag[k] <= line_tag[k];
        hold_error[k] <= line_error[k];
      end
    end
    if (event_take) begin
      cpl_tag <= hold_tag[event_pick];
      cpl_error <= hold_error[event_pick];
      cpl_lane <= event_pick;
    end
  end

  // request decoder
  logic        hr_valid;
  logic        hr_ready;
  logic [11:0] hr_tag;
  logic [3:0]  hr_channel;
  logic [3:0]  hr_die;
  logic [1:0]  hr_plane;
  logic [11:0] hr_block;
  logic [9:0]  hr_page;
  logic [2:0]  hr_first;
  logic [2:0]  hr_last_sector;
  logic        splitter_idle;
  logic [3:0]  cfg_stripe_width;
  logic [3:0]  cfg_member_limit;
  logic [FAILED_ENTRIES-1:0][19:0] cfg_failed;
  logic [7:0]  free_blocks;
  logic [7:0]  free_entries;
  logic [3:0]  busy_slots;
  logic        ack_valid;
  logic        ack_ready;
  logic [11:0] ack_tag;
  logic        ack_error;
  logic [7:0]  ack_address;
  logic [31:0] ack_value;
  logic [31:0] lane_failed;
  logic [31:0] lane_dropped;
  logic [3:0]  failed_clear;
  logic [3:0]  dropped_clear;

  cre_request u_request (
    .clk(core_clock),
    .reset(core_reset),
    .req_data(req_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_tag(hr_tag),
    .hr_channel(hr_channel),
    .hr_die(hr_die),
    .hr_plane(hr_plane),
    .hr_block(hr_block),
    .hr_page(hr_page),
    .hr_first(hr_first),
    .hr_last_sector(hr_last_sector),
    .splitter_idle(splitter_idle),
    .cfg_stripe_width(cfg_stripe_width),
    .cfg_member_limit(cfg_member_limit),
    .cfg_failed(cfg_failed),
    .free_blocks(free_blocks),
    .free_entries(free_entries),
    .busy_slots(busy_slots),
    .flush_pending(flush_pending),
    .lane_failed(lane_failed),
    .lane_dropped(lane_dropped),
    .failed_clear(failed_clear),
    .dropped_clear(dropped_clear),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_tag(ack_tag),
    .ack_error(ack_error),
    .ack_address(ack_address),
    .ack_value(ack_value)
  );

  // lane fault counts
  logic [3:0] failed_line;
  logic [3:0] unit_dropped;
  logic       member_dropped;
  logic [1:0] member_dropped_lane;

  assign failed_line = line_valid & line_ready & line_last & line_error;

  cre_lane_counts u_lane_counts (
    .clk(core_clock),
    .reset(core_reset),
    .failed_line(failed_line),
    .unit_dropped(unit_dropped),
    .member_dropped(member_dropped),
    .member_dropped_lane(member_dropped_lane),
    .failed_clear(failed_clear),
    .dropped_clear(dropped_clear),
    .lane_failed(lane_failed),
    .lane_dropped(lane_dropped)
  );

  // splitter
  logic        alloc_valid;
  logic        alloc_ready;
  logic [6:0]  alloc_block;
  logic [11:0] alloc_host_tag;
  logic        alloc_read_last;
  logic [1:0]  alloc_kind;
  logic [1:0]  alloc_lane;
  logic        trk_alloc_valid;
  logic        trk_alloc_ready;
  logic [6:0]  trk_alloc_block;
  logic [1:0]  trk_alloc_kind;
  logic [1:0]  trk_alloc_lane;
  logic [1:0]  trk_alloc_slot;
  logic [2:0]  trk_alloc_sector;
  logic        slot_lookup_valid;
  logic [39:0] slot_lookup_key;
  logic        slot_hit;
  logic [1:0]  slot_hit_slot;
  logic        slot_free;
  logic [1:0]  slot_free_slot;
  logic        slot_alloc_valid;
  logic [3:0]  slot_alloc_members;
  logic        slot_join_valid;
  logic [1:0]  slot_join_slot;
  logic        member_issue_valid;
  logic [1:0]  member_issue_slot;
  logic [3:0]  member_issue_member;
  logic [1:0]  member_issue_lane;
  logic [3:0]  member_in_flight;

  cre_splitter u_splitter (
    .clk(core_clock),
    .reset(core_reset),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_tag(hr_tag),
    .hr_channel(hr_channel),
    .hr_die(hr_die),
    .hr_plane(hr_plane),
    .hr_block(hr_block),
    .hr_page(hr_page),
    .hr_first(hr_first),
    .hr_last_sector(hr_last_sector),
    .splitter_idle(splitter_idle),
    .cfg_stripe_width(cfg_stripe_width),
    .cfg_member_limit(cfg_member_limit),
    .cfg_failed(cfg_failed),
    .alloc_ready(alloc_ready),
    .alloc_block(alloc_block),
    .alloc_valid(alloc_valid),
    .alloc_host_tag(alloc_host_tag),
    .alloc_read_last(alloc_read_last),
    .alloc_kind(alloc_kind),
    .alloc_lane(alloc_lane),
    .trk_alloc_valid(trk_alloc_valid),
    .trk_alloc_ready(trk_alloc_ready),
    .trk_alloc_block(trk_alloc_block),
    .trk_alloc_kind(trk_alloc_kind),
    .trk_alloc_lane(trk_alloc_lane),
    .trk_alloc_slot(trk_alloc_slot),
    .trk_alloc_sector(trk_alloc_sector),
    .slot_lookup_valid(slot_lookup_valid),
    .slot_lookup_key(slot_lookup_key),
    .slot_hit(slot_hit),
    .slot_hit_slot(slot_hit_slot),
    .slot_free(slot_free),
    .slot_free_slot(slot_free_slot),
    .slot_alloc_valid(slot_alloc_valid),
    .slot_alloc_members(slot_alloc_members),
    .slot_join_valid(slot_join_valid),
    .slot_join_slot(slot_join_slot),
    .member_issue_valid(member_issue_valid),
    .member_issue_slot(member_issue_slot),
    .member_issue_member(member_issue_member),
    .member_issue_lane(member_issue_lane),
    .member_in_flight(member_in_flight),
    .abort(abort),
    .flush_pending(flush_pending),
    .lane_ready(lane_ready),
    .flush_sequence(flush_sequence),
    .flush_owed(flush_owed),
    .flush_sent(flush_sent),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready)
  );

  // sub-read tracker
  logic       slot_event_valid;
  logic       slot_event_ready;
  logic [1:0] slot_event_slot;
  logic       slot_event_failed;
  logic [3:0] slot_done;
  logic [3:0] slot_failed;
  logic       readback_valid;
  logic       readback_ready;
  logic [1:0] readback_slot;
  logic [2:0] readback_sector;
  logic [6:0] readback_block;
  logic       fail_valid;
  logic       fail_ready;
  logic [6:0] fail_block;
  logic [1:0] fail_slot;

  cre_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(core_clock),
    .reset(core_reset),
    .trk_alloc_valid(trk_alloc_valid),
    .trk_alloc_ready(trk_alloc_ready),
    .trk_alloc_block(trk_alloc_block),
    .trk_alloc_kind(trk_alloc_kind),
    .trk_alloc_lane(trk_alloc_lane),
    .trk_alloc_slot(trk_alloc_slot),
    .trk_alloc_sector(trk_alloc_sector),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .cpl_error(cpl_error),
    .cpl_lane(cpl_lane),
    .slot_event_valid(slot_event_valid),
    .slot_event_ready(slot_event_ready),
    .slot_event_slot(slot_event_slot),
    .slot_event_failed(slot_event_failed),
    .slot_done(slot_done),
    .slot_failed(slot_failed),
    .abort(abort),
    .readback_valid(readback_valid),
    .readback_ready(readback_ready),
    .readback_slot(readback_slot),
    .readback_sector(readback_sector),
    .readback_block(readback_block),
    .fail_valid(fail_valid),
    .fail_ready(fail_ready),
    .fail_block(fail_block),
    .fail_slot(fail_slot),
    .free_entries(free_entries)
  );

  // rebuild unit
  logic        rb_valid;
  logic        rb_ready;
  logic [6:0]  rb_block;
  logic [2:0]  rb_line;
  logic [1:0]  rb_group;
  logic [511:0] rb_data;
  logic        rb_last;

  cre_rebuild u_rebuild (
    .clk(core_clock),
    .reset(core_reset),
    .scan_en(scan_en),
    .slot_lookup_valid(slot_lookup_valid),
    .slot_lookup_key(slot_lookup_key),
    .slot_hit(slot_hit),
    .slot_hit_slot(slot_hit_slot),
    .slot_free(slot_free),
    .slot_free_slot(slot_free_slot),
    .slot_alloc_valid(slot_alloc_valid),
    .slot_alloc_members(slot_alloc_members),
    .slot_join_valid(slot_join_valid),
    .slot_join_slot(slot_join_slot),
    .member_issue_valid(member_issue_valid),
    .member_issue_slot(member_issue_slot),
    .member_issue_member(member_issue_member),
    .member_issue_lane(member_issue_lane),
    .member_in_flight(member_in_flight),
    .mem_valid(mem_valid),
    .mem_ready(mem_ready),
    .mem_slot(mem_slot),
    .mem_member(mem_member),
    .mem_line(mem_line),
    .mem_data(mem_data),
    .mem_last(mem_last),
    .mem_error(mem_error),
    .slot_event_valid(slot_event_valid),
    .slot_event_ready(slot_event_ready),
    .slot_event_slot(slot_event_slot),
    .slot_event_failed(slot_event_failed),
    .slot_done(slot_done),
    .slot_failed(slot_failed),
    .readback_valid(readback_valid),
    .readback_ready(readback_ready),
    .readback_slot(readback_slot),
    .readback_sector(readback_sector),
    .readback_block(readback_block),
    .fail_valid(fail_valid),
    .fail_ready(fail_ready),
    .fail_slot(fail_slot),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_block(rb_block),
    .rb_line(rb_line),
    .rb_group(rb_group),
    .rb_data(rb_data),
    .rb_last(rb_last),
    .abort(abort),
    .flush_pending(flush_pending),
    .busy_slots(busy_slots),
    .member_dropped(member_dropped),
    .member_dropped_lane(member_dropped_lane)
  );

  // reorder buffer and return streamer
  cre_reorder u_reorder (
    .core_clk(core_clock),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .alloc_ready(alloc_ready),
    .alloc_block(alloc_block),
    .alloc_valid(alloc_valid),
    .alloc_host_tag(alloc_host_tag),
    .alloc_read_last(alloc_read_last),
    .alloc_kind(alloc_kind),
    .alloc_lane(alloc_lane),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_block(wr_block),
    .wr_line(wr_line),
    .wr_group(wr_group),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_error(wr_error),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_block(rb_block),
    .rb_line(rb_line),
    .rb_group(rb_group),
    .rb_data(rb_data),
    .rb_last(rb_last),
    .fail_valid(fail_valid),
    .fail_ready(fail_ready),
    .fail_block(fail_block),
    .reset_count(reset_count),
    .flush_pending(flush_pending),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_tag(ack_tag),
    .ack_error(ack_error),
    .ack_address(ack_address),
    .ack_value(ack_value),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .free_blocks(free_blocks),
    .unit_dropped(unit_dropped)
  );

  // scan chains
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 16'd0;

endmodule
