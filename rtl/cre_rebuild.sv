module cre_rebuild (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              slot_lookup_valid,
  input  logic [39:0]       slot_lookup_key,
  output logic              slot_hit,
  output logic [1:0]        slot_hit_slot,
  output logic              slot_free,
  output logic [1:0]        slot_free_slot,
  input  logic              slot_alloc_valid,
  input  logic [3:0]        slot_alloc_members,
  input  logic              slot_join_valid,
  input  logic [1:0]        slot_join_slot,

  input  logic              member_issue_valid,
  input  logic [1:0]        member_issue_slot,
  input  logic [3:0]        member_issue_member,
  input  logic [1:0]        member_issue_lane,
  output logic [3:0]        member_in_flight,

  input  logic [3:0]        mem_valid,
  output logic [3:0]        mem_ready,
  input  logic [3:0][1:0]   mem_slot,
  input  logic [3:0][3:0]   mem_member,
  input  logic [3:0][5:0]   mem_line,
  input  logic [3:0][511:0] mem_data,
  input  logic [3:0]        mem_last,
  input  logic [3:0]        mem_error,

  output logic              slot_event_valid,
  input  logic              slot_event_ready,
  output logic [1:0]        slot_event_slot,
  output logic              slot_event_failed,
  output logic [3:0]        slot_done,
  output logic [3:0]        slot_failed,

  input  logic              readback_valid,
  output logic              readback_ready,
  input  logic [1:0]        readback_slot,
  input  logic [2:0]        readback_sector,
  input  logic [6:0]        readback_block,

  input  logic              fail_valid,
  input  logic              fail_ready,
  input  logic [1:0]        fail_slot,

  output logic              rb_valid,
  input  logic              rb_ready,
  output logic [6:0]        rb_block,
  output logic [2:0]        rb_line,
  output logic [1:0]        rb_group,
  output logic [511:0]      rb_data,
  output logic              rb_last,

  input  logic [3:0]        abort,
  input  logic [3:0]        flush_pending,

  output logic [3:0]        busy_slots,
  output logic              member_dropped,
  output logic [1:0]        member_dropped_lane
);

  import cre_pkg::SLOTS;

  localparam int MEMBERS = 15;

  // slot table
  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][39:0]           slot_key;
  logic [SLOTS-1:0][3:0]            slot_expected;
  logic [SLOTS-1:0][3:0]            slot_issued;
  logic [SLOTS-1:0][7:0]            slot_joins;
  logic [SLOTS-1:0]                 event_pending;
  logic [SLOTS-1:0][MEMBERS-1:0]    member_outstanding;
  logic [SLOTS-1:0][MEMBERS-1:0]    member_stale;
  logic [SLOTS-1:0][MEMBERS-1:0][1:0] member_lane;
  logic [SLOTS-1:0][63:0]           line_written;

  // lookup and allocation
  // the key compare is registered, so the splitter holds a rebuild sub-read for a cycle
  // after a slot allocation and after loading a new read, while the compare is stale
  logic [SLOTS-1:0] key_equal;
  logic [SLOTS-1:0] key_hit;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      key_equal[s] <= slot_key[s] == slot_lookup_key;
    end
  end

  always_comb begin
    slot_hit = 1'b0;
    slot_hit_slot = 2'd0;
    slot_free = 1'b0;
    slot_free_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      key_hit[s] = slot_valid[s] & ~slot_failed[s] & key_equal[s];
      if (key_hit[s]) begin
        slot_hit = 1'b1;
        slot_hit_slot = 2'(s);
      end
      if (~slot_valid[s]) begin
        slot_free = 1'b1;
        slot_free_slot = 2'(s);
      end
    end
  end

  assign busy_slots = slot_valid;

  // member line intake, round-robin over the lanes
  logic         s1_valid;
  logic         s1_decided;
  logic [1:0]   s1_slot;
  logic [3:0]   s1_member;
  logic [5:0]   s1_line;
  logic         s1_last;
  logic         s1_error;
  logic [511:0] s1_data;
  logic         s1_plain;
  logic         s1_drop;
  logic         s1_moves;
  logic         decide_now;
  logic [1:0]   last_lane;
  logic [1:0]   intake_lane;
  logic         intake_open;
  logic         intake_fire;

  always_comb begin
    intake_lane = last_lane;
    for (int offset = 4; offset >= 1; offset--) begin
      if (mem_valid[last_lane + 2'(offset)]) begin
        intake_lane = last_lane + 2'(offset);
      end
    end
  end

  assign intake_open = ~reset & (~s1_valid | s1_moves);
  assign intake_fire = intake_open & (|mem_valid);
  assign mem_ready = intake_fire ? 4'b0001 << intake_lane : 4'b0000;

  // accumulate pipeline
  // A line is decided in S1 (store read issued for the next cycle), its read
  // data returns two cycles after the decision while its own data sits in S2,
  // and its XOR result is written in the cycle after that. Two lines overlap,
  // so the store takes one member line every two cycles.
  logic         p1_valid;
  logic         p1_plain;
  logic         p1_drop;
  logic [1:0]   p1_slot;
  logic [3:0]   p1_member;
  logic [5:0]   p1_line;
  logic         p1_last;
  logic         p1_error;
  logic [1:0]   p1_lane;
  logic         p2_valid;
  logic         p2_drop;
  logic [1:0]   p2_slot;
  logic [3:0]   p2_member;
  logic [5:0]   p2_line;
  logic         p2_last;
  logic         p2_error;
  logic         p2_write;
  logic         s2_valid;
  logic [511:0] s2_data;

  // store ports, straight from registers
  logic         store_ce;
  logic         store_we;
  logic [7:0]   store_addr;
  logic [511:0] store_wdata;
  logic [511:0] store_rdata;
  logic [511:0] accumulated;

  // read-back
  logic         request_valid;
  logic [1:0]   request_slot;
  logic [2:0]   request_sector;
  logic [6:0]   request_block;
  logic [2:0]   request_line;
  logic         readback_want;
  logic         readback_take;
  logic         readback_turn;
  logic         rb_read_valid;
  logic [2:0]   rb_read_line;
  logic [6:0]   rb_read_block;
  logic         rb_data_valid;
  logic [2:0]   rb_data_line;
  logic [6:0]   rb_data_block;

  assign s1_plain = ~line_written[s1_slot][s1_line];
  assign s1_drop = (s1_member == 4'd15) | ~member_outstanding[s1_slot][s1_member];
  assign p2_write = p2_valid & ~p2_drop;
  assign member_dropped = p1_valid & p1_drop & p1_last;
  assign member_dropped_lane = p1_lane;

  assign readback_want = request_valid & ~rb_read_valid & ~rb_data_valid & ~rb_valid;
  assign readback_take = readback_want & ~p2_write & (readback_turn | ~(s1_valid & ~s1_decided));
  assign decide_now = s1_valid & ~s1_decided & ~p2_write & ~readback_take;
  assign s1_moves = s1_valid & (s1_decided | decide_now) & (~s2_valid | p2_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_decided <= 1'b0;
      last_lane <= 2'd0;
    end else if (intake_fire) begin
      s1_valid <= 1'b1;
      s1_decided <= 1'b0;
      last_lane <= intake_lane;
    end else if (s1_moves) begin
      s1_valid <= 1'b0;
    end else if (decide_now) begin
      s1_decided <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_fire) begin
      s1_slot <= mem_slot[intake_lane];
      s1_member <= mem_member[intake_lane];
      s1_line <= mem_line[intake_lane];
      s1_last <= mem_last[intake_lane];
      s1_error <= mem_error[intake_lane];
      s1_data <= mem_data[intake_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      p1_valid <= decide_now;
      p2_valid <= p1_valid;
      if (s1_moves) begin
        s2_valid <= 1'b1;
      end else if (p2_valid) begin
        s2_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    p1_plain <= s1_plain;
    p1_drop <= s1_drop;
    p1_slot <= s1_slot;
    p1_member <= s1_member;
    p1_line <= s1_line;
    p1_last <= s1_last;
    p1_lane <= last_lane;
    p1_error <= s1_error;
    p2_drop <= p1_drop;
    p2_slot <= p1_slot;
    p2_member <= p1_member;
    p2_line <= p1_line;
    p2_last <= p1_last;
    p2_error <= p1_error;
    if (s1_moves) begin
      s2_data <= s1_data;
    end
  end

  // forward the word that the store is writing this cycle
  // The compare is made a cycle ahead, on the write being loaded and the line moving into P2.
  // Both selects are copied per 64-bit slice to keep their fanout local.
  logic [7:0] forward_slice;
  logic [7:0] plain_slice;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      forward_slice[k] <= p2_write & (p2_slot == p1_slot) & (p2_line == p1_line);
      plain_slice[k] <= p1_plain;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (plain_slice[k]) begin
        accumulated[64*k +: 64] = s2_data[64*k +: 64];
      end else if (forward_slice[k]) begin
        accumulated[64*k +: 64] = s2_data[64*k +: 64] ^ store_wdata[64*k +: 64];
      end else begin
        accumulated[64*k +: 64] = s2_data[64*k +: 64] ^ store_rdata[64*k +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
    end else if (p2_write) begin
      store_ce <= 1'b1;
      store_we <= 1'b1;
    end else if (decide_now & ~s1_plain & ~s1_drop) begin
      store_ce <= 1'b1;
      store_we <= 1'b0;
    end else if (readback_take) begin
      store_ce <= 1'b1;
      store_we <= 1'b0;
    end else begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_write) begin
      store_addr <= {p2_slot, p2_line};
      store_wdata <= accumulated;
    end else if (decide_now) begin
      store_addr <= {s1_slot, s1_line};
    end else if (readback_take) begin
      store_addr <= {request_slot, request_sector, request_line};
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_store
    cre_sram_256x64 u_store (
      .clk(clk),
      .scan_en(scan_en),
      .ce(store_ce),
      .we(store_we),
      .addr(store_addr),
      .wdata(store_wdata[64*k +: 64]),
      .rdata(store_rdata[64*k +: 64])
    );
  end

  // read-back of a joined sector
  assign readback_ready = ~reset & ~request_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      readback_turn <= 1'b0;
      rb_read_valid <= 1'b0;
      rb_data_valid <= 1'b0;
      rb_valid <= 1'b0;
    end else begin
      if (readback_valid & readback_ready) begin
        request_valid <= 1'b1;
      end else if (readback_take & (request_line == 3'd7)) begin
        request_valid <= 1'b0;
      end
      if (readback_want & ~p2_write & s1_valid & ~s1_decided) begin
        readback_turn <= ~readback_turn;
      end
      rb_read_valid <= readback_take;
      rb_data_valid <= rb_read_valid;
      if (rb_data_valid) begin
        rb_valid <= 1'b1;
      end else if (rb_ready) begin
        rb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_valid & readback_ready) begin
      request_slot <= readback_slot;
      request_sector <= readback_sector;
      request_block <= readback_block;
      request_line <= 3'd0;
    end else if (readback_take) begin
      request_line <= request_line + 3'd1;
    end
    rb_read_line <= request_line;
    rb_read_block <= request_block;
    rb_data_line <= rb_read_line;
    rb_data_block <= rb_read_block;
    if (rb_data_valid) begin
      rb_data <= store_rdata;
      rb_line <= rb_data_line;
      rb_group <= rb_data_block[1:0] + rb_data_line[1:0];
      rb_block <= rb_data_block;
      rb_last <= rb_data_line == 3'd7;
    end
  end

  // slot state
  logic [SLOTS-1:0]              alloc_here;
  logic [SLOTS-1:0]              join_here;
  logic [SLOTS-1:0]              issue_here;
  logic [SLOTS-1:0]              retire_here;
  logic [SLOTS-1:0]              leave_here;
  logic [SLOTS-1:0]              abort_hit;
  logic [SLOTS-1:0]              done_set;
  logic [SLOTS-1:0]              fail_set;
  logic [SLOTS-1:0]              free_now;
  logic [SLOTS-1:0]              event_taken;
  logic [3:0]                    flush_pending_last;
  logic [3:0]                    flush_end;
  logic                          event_locked;
  logic                          join_held;
  logic [1:0]                    join_held_slot;
  logic [1:0]                    event_slot_held;
  logic [1:0]                    event_next;

  assign flush_end = flush_pending_last & ~flush_pending;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_here[s] = slot_alloc_valid & (slot_free_slot == 2'(s));
      join_here[s] = join_held & (join_held_slot == 2'(s));
      issue_here[s] = member_issue_valid & (member_issue_slot == 2'(s));
      retire_here[s] = p2_write & p2_last & (p2_slot == 2'(s));
      leave_here[s] = (readback_valid & readback_ready & (readback_slot == 2'(s))) | (fail_valid & fail_ready & (fail_slot == 2'(s)));
      event_taken[s] = event_locked & slot_event_ready & (event_slot_held == 2'(s));
      // a member issued in the abort cycle is lost as well, though not yet outstanding
      abort_hit[s] = issue_here[s] & abort[member_issue_lane];
      for (int m = 0; m < MEMBERS; m++) begin
        abort_hit[s] = abort_hit[s] | (member_outstanding[s][m] & abort[member_lane[s][m]]);
      end
      done_set[s] = slot_valid[s] & ~slot_done[s] & ~slot_failed[s] & (slot_issued[s] == slot_expected[s]) & ~|member_outstanding[s];
      fail_set[s] = slot_valid[s] & ~slot_done[s] & ~slot_failed[s] & (abort_hit[s] | (retire_here[s] & p2_error));
      free_now[s] = slot_valid[s] & (slot_done[s] | slot_failed[s]) & (slot_joins[s] == 8'd0) & ~|member_outstanding[s] & (slot_issued[s] == slot_expected[s]) & ~event_pending[s] & ~(request_valid & (request_slot == 2'(s))) & ~join_here[s] & ~(slot_lookup_valid & key_hit[s]);
    end
  end

  // A join is counted a cycle after the carve, so that the carve decision ends at these flops.
  // Until then the slot that the lookup hits is kept from being freed.
  always_ff @(posedge clk) begin
    if (reset) begin
      join_held <= 1'b0;
    end else begin
      join_held <= slot_join_valid;
    end
    join_held_slot <= slot_join_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending_last <= 4'hF;
    end else begin
      flush_pending_last <= flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_valid[s] <= 1'b0;
        slot_done[s] <= 1'b0;
        slot_failed[s] <= 1'b0;
        event_pending[s] <= 1'b0;
        slot_joins[s] <= 8'd0;
      end else if (alloc_here[s]) begin
        slot_valid[s] <= 1'b1;
        slot_done[s] <= 1'b0;
        slot_failed[s] <= 1'b0;
        event_pending[s] <= 1'b0;
        slot_joins[s] <= 8'(join_here[s]);
      end else begin
        if (free_now[s]) begin
          slot_valid[s] <= 1'b0;
          slot_done[s] <= 1'b0;
          slot_failed[s] <= 1'b0;
        end
        if (done_set[s]) begin
          slot_done[s] <= 1'b1;
        end
        if (fail_set[s]) begin
          slot_failed[s] <= 1'b1;
        end
        if (done_set[s] | fail_set[s]) begin
          event_pending[s] <= 1'b1;
        end else if (event_taken[s]) begin
          event_pending[s] <= 1'b0;
        end
        slot_joins[s] <= slot_joins[s] + 8'(join_here[s]) - 8'(leave_here[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_here[s]) begin
        slot_key[s] <= slot_lookup_key;
        slot_expected[s] <= slot_alloc_members;
        slot_issued[s] <= 4'(issue_here[s]);
      end else if (issue_here[s]) begin
        slot_issued[s] <= slot_issued[s] + 4'd1;
      end
    end
  end

  // member state
  // A member on an aborted lane stays outstanding, marked stale, until the
  // lane's flush pending falls, because its command may still be answered
  // before the flush answer and those beats are discarded by the lane.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        if (reset) begin
          member_outstanding[s][m] <= 1'b0;
          member_stale[s][m] <= 1'b0;
        end else if (issue_here[s] & (member_issue_member == 4'(m))) begin
          member_outstanding[s][m] <= 1'b1;
          member_stale[s][m] <= abort[member_issue_lane];
        end else if (alloc_here[s]) begin
          member_outstanding[s][m] <= 1'b0;
          member_stale[s][m] <= 1'b0;
        end else if ((retire_here[s] & (p2_member == 4'(m))) | (member_stale[s][m] & flush_end[member_lane[s][m]])) begin
          member_outstanding[s][m] <= 1'b0;
          member_stale[s][m] <= 1'b0;
        end else if (member_outstanding[s][m] & abort[member_lane[s][m]]) begin
          member_stale[s][m] <= 1'b1;
        end
        if (issue_here[s] & (member_issue_member == 4'(m))) begin
          member_lane[s][m] <= member_issue_lane;
        end
      end
    end
  end

  // written lines
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset | alloc_here[s]) begin
        line_written[s] <= 64'd0;
      end else if (decide_now & ~s1_drop & (s1_slot == 2'(s))) begin
        line_written[s][s1_line] <= 1'b1;
      end
    end
  end

  // members in flight, counted per lane
  logic [3:0][3:0] lane_in_flight;
  logic            retire_live;
  logic [1:0]      retire_lane;
  logic [5:0]      in_flight_total;

  assign retire_live = p2_write & p2_last & ~member_stale[p2_slot][p2_member];
  assign retire_lane = member_lane[p2_slot][p2_member];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (reset | abort[lane]) begin
        lane_in_flight[lane] <= 4'd0;
      end else begin
        lane_in_flight[lane] <= lane_in_flight[lane] + 4'(member_issue_valid & (member_issue_lane == 2'(lane))) - 4'(retire_live & (retire_lane == 2'(lane)));
      end
    end
  end

  always_comb begin
    in_flight_total = '0;
    for (int lane = 0; lane < 4; lane++) begin
      in_flight_total = in_flight_total + 6'(lane_in_flight[lane]);
    end
  end

  // registered, which is safe because the splitter forms a new member read only a cycle after an issue
  always_ff @(posedge clk) begin
    if (reset) begin
      member_in_flight <= 4'd0;
    end else begin
      member_in_flight <= in_flight_total > 6'd15 ? 4'd15 : in_flight_total[3:0];
    end
  end

  // slot events, one held at a time
  always_comb begin
    event_next = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (event_pending[s]) begin
        event_next = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_locked <= 1'b0;
    end else if (event_locked) begin
      event_locked <= ~slot_event_ready;
    end else begin
      event_locked <= |event_pending;
    end
    if (~event_locked) begin
      event_slot_held <= event_next;
    end
  end

  assign slot_event_valid = event_locked;
  assign slot_event_slot = event_slot_held;
  assign slot_event_failed = slot_failed[event_slot_held];

endmodule
