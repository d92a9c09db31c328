module cre_splitter
  import cre_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        hr_valid,
  output logic        hr_ready,
  input  logic [11:0] hr_tag,
  input  logic [3:0]  hr_channel,
  input  logic [3:0]  hr_die,
  input  logic [1:0]  hr_plane,
  input  logic [11:0] hr_block,
  input  logic [9:0]  hr_page,
  input  logic [2:0]  hr_first,
  input  logic [2:0]  hr_last_sector,
  output logic        splitter_idle,

  input  logic [3:0]  cfg_stripe_width,
  input  logic [3:0]  cfg_member_limit,
  input  logic [FAILED_ENTRIES-1:0][19:0] cfg_failed,

  input  logic        alloc_ready,
  input  logic [6:0]  alloc_block,
  output logic        alloc_valid,
  output logic [11:0] alloc_host_tag,
  output logic        alloc_read_last,
  output logic [1:0]  alloc_kind,
  output logic [1:0]  alloc_lane,

  output logic        trk_alloc_valid,
  input  logic        trk_alloc_ready,
  output logic [6:0]  trk_alloc_block,
  output logic [1:0]  trk_alloc_kind,
  output logic [1:0]  trk_alloc_lane,
  output logic [1:0]  trk_alloc_slot,
  output logic [2:0]  trk_alloc_sector,

  output logic        slot_lookup_valid,
  output logic [39:0] slot_lookup_key,
  input  logic        slot_hit,
  input  logic [1:0]  slot_hit_slot,
  input  logic        slot_free,
  input  logic [1:0]  slot_free_slot,
  output logic        slot_alloc_valid,
  output logic [3:0]  slot_alloc_members,
  output logic        slot_join_valid,
  output logic [1:0]  slot_join_slot,
  output logic        member_issue_valid,
  output logic [1:0]  member_issue_slot,
  output logic [3:0]  member_issue_member,
  output logic [1:0]  member_issue_lane,
  input  logic [3:0]  member_in_flight,

  input  logic [3:0]  abort,
  input  logic [3:0]  flush_pending,
  input  logic [3:0]  lane_ready,
  input  logic [3:0][3:0] flush_sequence,
  output logic [3:0]  flush_owed,
  output logic [3:0]  flush_sent,

  output logic [63:0] cmd_data,
  output logic        cmd_valid,
  input  logic        cmd_ready
);

  // accept stage: read fields and the failed-plane compare
  logic        accept_valid;
  logic [11:0] accept_tag;
  logic [3:0]  accept_channel;
  logic [3:0]  accept_die;
  logic [1:0]  accept_plane;
  logic [11:0] accept_block;
  logic [9:0]  accept_page;
  logic [2:0]  accept_first;
  logic [2:0]  accept_last;
  logic        accept_matched;
  logic        accept_rebuild;
  logic [7:0]  accept_mask;
  logic [FAILED_ENTRIES-1:0] plane_match;
  logic        matched;
  logic        match_rebuild;
  logic [7:0]  match_mask;
  logic        carve_valid;
  logic        accept_advance;

  always_comb begin
    for (int n = 0; n < FAILED_ENTRIES; n++) begin
      plane_match[n] = cfg_failed[n][0]
                       && cfg_failed[n][5:2] == hr_channel
                       && cfg_failed[n][9:6] == hr_die
                       && cfg_failed[n][11:10] == hr_plane;
    end
  end

  // lowest matching entry sets the kind of every sector
  always_comb begin
    matched = 1'b0;
    match_rebuild = 1'b0;
    match_mask = 8'd0;
    for (int n = FAILED_ENTRIES - 1; n >= 0; n--) begin
      if (plane_match[n]) begin
        matched = 1'b1;
        match_rebuild = cfg_failed[n][1];
        match_mask = cfg_failed[n][19:12];
      end
    end
  end

  assign accept_advance = accept_valid && !carve_valid;
  assign hr_ready = !accept_valid || !carve_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
    end else if (hr_valid && hr_ready) begin
      accept_valid <= 1'b1;
    end else if (accept_advance) begin
      accept_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hr_valid && hr_ready) begin
      accept_tag <= hr_tag;
      accept_channel <= hr_channel;
      accept_die <= hr_die;
      accept_plane <= hr_plane;
      accept_block <= hr_block;
      accept_page <= hr_page;
      accept_first <= hr_first;
      accept_last <= hr_last_sector;
      accept_matched <= matched;
      accept_rebuild <= match_rebuild;
      accept_mask <= match_mask;
    end
  end

  // select stage
  logic [7:0] shifted_mask;
  logic [7:0] span_mask;
  logic       split;
  logic [7:0][1:0] sector_kinds;

  assign shifted_mask = accept_mask >> accept_first;
  assign span_mask = shifted_mask & (8'hFF >> (3'd7 - (accept_last - accept_first)));
  assign split = accept_matched && span_mask != 8'd0;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (!split) begin
        sector_kinds[s] = KIND_HEALTHY;
      end else if (!shifted_mask[s]) begin
        sector_kinds[s] = KIND_PLAIN;
      end else if (accept_rebuild) begin
        sector_kinds[s] = KIND_REBUILD;
      end else begin
        sector_kinds[s] = KIND_SOFT;
      end
    end
  end

  // carve stage: one unit per cycle at best
  logic [11:0] carve_tag;
  logic [3:0]  carve_channel;
  logic [3:0]  carve_die;
  logic [1:0]  carve_plane;
  logic [11:0] carve_block;
  logic [9:0]  carve_page;
  logic [2:0]  carve_sector;
  logic [2:0]  carve_last_sector;
  logic        carve_last;
  logic [7:0][1:0] carve_kinds;
  logic        carve_gap;
  logic        carve_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      carve_valid <= 1'b0;
      carve_gap <= 1'b0;
    end else begin
      if (accept_advance) begin
        carve_valid <= 1'b1;
      end else if (carve_fire && carve_last) begin
        carve_valid <= 1'b0;
      end
      carve_gap <= (carve_fire && carve_kinds[0] == KIND_REBUILD) || accept_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_advance) begin
      carve_tag <= accept_tag;
      carve_channel <= accept_channel;
      carve_die <= accept_die;
      carve_plane <= accept_plane;
      carve_block <= accept_block;
      carve_page <= accept_page;
      carve_sector <= accept_first;
      carve_last_sector <= accept_last;
      carve_last <= accept_first == accept_last;
      carve_kinds <= sector_kinds;
    end else if (carve_fire) begin
      carve_sector <= carve_sector + 3'd1;
      carve_last <= carve_sector + 3'd1 == carve_last_sector;
      carve_kinds <= {KIND_HEALTHY, carve_kinds[7:1]};
    end
  end

  assign splitter_idle = !accept_valid && !carve_valid;

  // lane state
  logic [3:0] flush_to_send;
  logic [3:0] lane_blocked;

  assign lane_blocked = flush_to_send | flush_pending;

  // command sources, in priority order: flush, member read, unit read
  logic        cmd_in_ready;
  logic        cmd_in_valid;
  logic [63:0] cmd_in_data;
  logic        flush_request;
  logic [1:0]  flush_lane;
  logic [3:0]  flush_candidates;
  logic        member_request;
  logic        member_grant;
  logic [63:0] member_cmd_data;

  logic [3:0]  flush_held;

  // A lane's flush waits while another flush of the lane is held in the skid or port register,
  // so that the sequence, which steps when a flush leaves the port, is the tag of the next one.
  assign flush_candidates = flush_to_send & lane_ready & ~flush_held;
  assign flush_request = |flush_candidates;
  assign flush_owed = flush_to_send | flush_held;

  always_comb begin
    flush_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (flush_candidates[l]) begin
        flush_lane = 2'(l);
      end
    end
  end


  always_ff @(posedge clk) begin
    if (reset) begin
      flush_to_send <= 4'hF;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (abort[l]) begin
          flush_to_send[l] <= 1'b1;
        end else if (flush_request && cmd_in_ready && flush_lane == 2'(l)) begin
          flush_to_send[l] <= 1'b0;
        end
      end
    end
  end

  // carve fire
  logic [1:0] carve_kind;
  logic [1:0] carve_lane;
  logic       needs_command;
  logic       needs_entry;
  logic       command_ok;
  logic       slot_ok;
  logic       job_full;
  logic       slot_allocate;
  logic [2:0] opcode;

  assign carve_kind = carve_kinds[0];
  assign carve_lane = carve_channel[3:2];
  assign needs_command = carve_kind != KIND_REBUILD;
  assign needs_entry = carve_kind != KIND_HEALTHY;
  assign command_ok = cmd_in_ready && !flush_request && !member_request && !lane_blocked[carve_lane];
  assign slot_ok = slot_hit || (slot_free && !job_full);

  // the slot lookup is a cycle behind the carve registers, so a rebuild sub-read waits a
  // cycle after a new read is loaded and after every rebuild fire
  assign carve_fire = carve_valid
                      && !(carve_gap && !needs_command)
                      && alloc_ready
                      && (!needs_entry || trk_alloc_ready)
                      && (needs_command ? command_ok : slot_ok);

  assign slot_allocate = carve_fire && !needs_command && !slot_hit;

  assign alloc_valid = carve_fire;
  assign alloc_host_tag = carve_tag;
  assign alloc_read_last = carve_last;
  assign alloc_kind = carve_kind;
  assign alloc_lane = carve_lane;

  assign trk_alloc_valid = carve_fire && needs_entry;
  assign trk_alloc_block = alloc_block;
  assign trk_alloc_kind = carve_kind;
  assign trk_alloc_lane = carve_lane;
  assign trk_alloc_slot = slot_hit ? slot_hit_slot : slot_free_slot;
  assign trk_alloc_sector = carve_sector;

  assign slot_lookup_valid = carve_valid && carve_kind == KIND_REBUILD;
  assign slot_lookup_key = {carve_channel, carve_die, carve_plane, carve_block, carve_page, 8'd0};
  assign slot_alloc_valid = slot_allocate;
  assign slot_join_valid = carve_fire && !needs_command;
  assign slot_join_slot = trk_alloc_slot;

  always_comb begin
    opcode = CMD_UNIT_READ;
    if (carve_kind == KIND_SOFT) begin
      opcode = CMD_SOFT_READ;
    end
  end

  // member jobs, one for each allocated slot
  typedef struct packed {
    logic [1:0]  slot;
    logic [3:0]  channel;
    logic [3:0]  die;
    logic [1:0]  plane;
    logic [11:0] block;
    logic [9:0]  page;
    logic [3:0]  members;
  } member_job_t;

  member_job_t job_queue [SLOTS];
  member_job_t job_head;
  member_job_t job_new;
  logic [1:0]  job_read;
  logic [1:0]  job_write;
  logic [2:0]  job_count;
  logic        job_pop;
  logic [3:0]  member_index;
  logic        member_cmd_valid;
  logic [1:0]  member_cmd_lane;
  logic [1:0]  member_cmd_slot;
  logic [3:0]  member_cmd_member;
  logic [3:0]  member_channel;
  logic [3:0]  member_limit;
  logic [3:0]  stripe_members;

  // a stripe of width 0 is 16 wide, and width 1 is taken as 2
  always_comb begin
    if (cfg_stripe_width == 4'd0) begin
      stripe_members = 4'd15;
    end else if (cfg_stripe_width == 4'd1) begin
      stripe_members = 4'd1;
    end else begin
      stripe_members = cfg_stripe_width - 4'd1;
    end
  end

  assign slot_alloc_members = stripe_members;
  assign job_full = job_count == 3'(SLOTS);
  assign job_head = job_queue[job_read];

  always_comb begin
    job_new.slot = slot_free_slot;
    job_new.channel = carve_channel;
    job_new.die = carve_die;
    job_new.plane = carve_plane;
    job_new.block = carve_block;
    job_new.page = carve_page;
    job_new.members = stripe_members;
  end

  assign job_pop = member_grant && member_index == job_head.members - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_read <= 2'd0;
      job_write <= 2'd0;
      job_count <= 3'd0;
    end else begin
      if (slot_allocate) begin
        job_write <= job_write + 2'd1;
      end
      if (job_pop) begin
        job_read <= job_read + 2'd1;
      end
      job_count <= job_count + 3'(slot_allocate) - 3'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_allocate) begin
      job_queue[job_write] <= job_new;
    end
  end

  // member reads: the next one is formed a cycle after the last issue, so
  // member_in_flight has counted the last one before it is compared again
  assign member_limit = cfg_member_limit == 4'd0 ? 4'd1 : cfg_member_limit;
  assign member_channel = job_head.channel + member_index + 4'd1;
  assign member_request = member_cmd_valid
                          && member_in_flight < member_limit
                          && !lane_blocked[member_cmd_lane];
  assign member_grant = member_request && !flush_request && cmd_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      member_cmd_valid <= 1'b0;
      member_index <= 4'd0;
    end else begin
      if (member_grant) begin
        member_cmd_valid <= 1'b0;
        member_index <= job_pop ? 4'd0 : member_index + 4'd1;
      end else if (!member_cmd_valid && job_count != 3'd0) begin
        member_cmd_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!member_cmd_valid) begin
      member_cmd_lane <= member_channel[3:2];
      member_cmd_slot <= job_head.slot;
      member_cmd_member <= member_index;
      member_cmd_data <= {CMD_MEMBER_READ,
                          1'b1, job_head.slot, 1'b0, member_index,
                          member_channel,
                          job_head.die,
                          job_head.plane,
                          job_head.block,
                          job_head.page,
                          3'd0,
                          18'd0};
    end
  end

  assign member_issue_valid = member_grant;
  assign member_issue_slot = member_cmd_slot;
  assign member_issue_member = member_cmd_member;
  assign member_issue_lane = member_cmd_lane;

  // command mux
  always_comb begin
    cmd_in_valid = 1'b0;
    cmd_in_data = 64'd0;
    if (flush_request) begin
      cmd_in_valid = 1'b1;
      cmd_in_data = {CMD_FLUSH, FLUSH_PREFIX, flush_sequence[flush_lane], flush_lane, 2'd0, 49'd0};
    end else if (member_request) begin
      cmd_in_valid = 1'b1;
      cmd_in_data = member_cmd_data;
    end else if (carve_fire && needs_command) begin
      cmd_in_valid = 1'b1;
      cmd_in_data = {opcode,
                     1'b0, alloc_block,
                     carve_channel,
                     carve_die,
                     carve_plane,
                     carve_block,
                     carve_page,
                     carve_sector,
                     18'd0};
    end
  end

  // command skid buffer
  logic [63:0] cmd_skid_data;
  logic        cmd_skid_valid;
  logic        cmd_in_fire;
  logic        cmd_port_valid;
  logic        cmd_port_load;
  logic [3:0]  cmd_in_flush;
  logic [3:0]  cmd_skid_flush;
  logic [3:0]  cmd_port_flush;

  assign cmd_in_ready = !cmd_skid_valid;
  assign cmd_in_fire = cmd_in_valid && cmd_in_ready;
  assign cmd_port_load = !cmd_port_valid || cmd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_port_valid <= 1'b0;
      cmd_skid_valid <= 1'b0;
    end else if (cmd_port_load) begin
      cmd_port_valid <= cmd_skid_valid || cmd_in_fire;
      cmd_skid_valid <= 1'b0;
    end else if (cmd_in_fire) begin
      cmd_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_port_load) begin
      cmd_data <= cmd_skid_valid ? cmd_skid_data : cmd_in_data;
    end
    if (!cmd_skid_valid) begin
      cmd_skid_data <= cmd_in_data;
    end
  end

  // the lane of a flush in each register, one bit a lane, cleared with the register's valid
  always_comb begin
    cmd_in_flush = 4'd0;
    cmd_in_flush[flush_lane] = flush_request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_port_flush <= 4'd0;
      cmd_skid_flush <= 4'd0;
    end else if (cmd_port_load) begin
      cmd_port_flush <= cmd_skid_valid ? cmd_skid_flush : (cmd_in_fire ? cmd_in_flush : 4'd0);
      cmd_skid_flush <= 4'd0;
    end else if (cmd_in_fire) begin
      cmd_skid_flush <= cmd_in_flush;
    end
  end

  assign flush_held = cmd_port_flush | cmd_skid_flush;

  // A flush is sent when it leaves the port register with cmd_ready high. That includes the first
  // edge of a core reset, at which the transfer can still complete, so the reset does not gate
  // this term; at the later edges of the reset the port register is empty.
  assign flush_sent = cmd_port_flush & {4{cmd_ready}};

  // the reset synchronizer asserts asynchronously, so the port closes as soon as core_rst_n falls
  assign cmd_valid = cmd_port_valid && !reset;

endmodule
