module cre_reorder
  import cre_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,

  output logic              alloc_ready,
  output logic [6:0]        alloc_block,
  input  logic              alloc_valid,
  input  logic [11:0]       alloc_host_tag,
  input  logic              alloc_read_last,
  input  logic [1:0]        alloc_kind,
  input  logic [1:0]        alloc_lane,

  input  logic [3:0]        wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [3:0][6:0]   wr_block,
  input  logic [3:0][2:0]   wr_line,
  input  logic [3:0][1:0]   wr_group,
  input  logic [3:0][511:0] wr_data,
  input  logic [3:0]        wr_last,
  input  logic [3:0]        wr_error,

  input  logic              rb_valid,
  output logic              rb_ready,
  input  logic [6:0]        rb_block,
  input  logic [2:0]        rb_line,
  input  logic [1:0]        rb_group,
  input  logic [511:0]      rb_data,
  input  logic              rb_last,

  input  logic              fail_valid,
  output logic              fail_ready,
  input  logic [6:0]        fail_block,

  input  logic [3:0][3:0]   reset_count,
  input  logic [3:0]        flush_pending,

  input  logic              ack_valid,
  output logic              ack_ready,
  input  logic [11:0]       ack_tag,
  input  logic              ack_error,
  input  logic [7:0]        ack_address,
  input  logic [31:0]       ack_value,

  output logic [511:0]      ret_data,
  output logic [15:0]       ret_tag,
  output logic              ret_valid,
  input  logic              ret_ready,

  output logic [7:0]        free_blocks,
  output logic [3:0]        unit_dropped
);

  localparam int WRITERS = 5;
  localparam int READBACK = 4;
  localparam int AGENTS = 6;
  localparam int FAILER = 5;

  typedef struct packed {
    logic [11:0] host_tag;
    logic        read_last;
    logic [1:0]  kind;
    logic [1:0]  lane;
    logic [3:0]  reset_count;
  } descriptor_t;

  typedef struct packed {
    descriptor_t descriptor;
    logic [6:0]  next;
  } link_word_t;

  // writers: the four lanes, then read-back
  logic [WRITERS-1:0]          writer_valid;
  logic [WRITERS-1:0][6:0]     writer_block;
  logic [WRITERS-1:0][2:0]     writer_line;
  logic [WRITERS-1:0]          writer_last;
  logic [WRITERS-1:0]          writer_error;
  logic [WRITERS-1:0][511:0]   writer_data;
  logic [WRITERS-1:0][1:0]     writer_group;
  logic [WRITERS-1:0]          writer_busy;
  logic [WRITERS-1:0]          writer_keep;
  logic [WRITERS-1:0]          writer_grant;
  logic [WRITERS-1:0]          writer_store;
  logic [WRITERS-1:0]          writer_abort;

  assign writer_valid = {rb_valid, wr_valid};
  assign writer_block = {rb_block, wr_block};
  assign writer_line = {rb_line, wr_line};
  assign writer_group = {rb_group, wr_group};
  assign writer_last = {rb_last, wr_last};
  assign writer_error = {1'b0, wr_error};
  assign writer_data = {rb_data, wr_data};

  // Fill state of the blocks being written. An agent holds its block from
  // the first line until the status macro has taken the final count, so
  // that a block is always described either here or in the macro. Lines of
  // a unit arrive in order, so line 0 is what tells a writer's next unit from
  // the one its agent still holds, without a block compare in the grant path.
  logic [AGENTS-1:0]      agent_hold;
  logic [AGENTS-1:0][6:0] agent_block;
  logic [AGENTS-1:0][3:0] agent_count;
  logic [AGENTS-1:0]      agent_final;
  logic [AGENTS-1:0]      agent_error;
  logic [AGENTS-1:0]      agent_write;
  logic [AGENTS-1:0]      agent_release;

  logic [BLOCKS-1:0] awaiting;

  // group arbitration
  logic [3:0][1:0]         lane_pointer;
  logic [3:0][WRITERS-1:0] group_writer;
  logic [3:0]              group_write;
  logic [3:0]              group_read;
  logic                    read_valid;
  logic [2:0]              read_line;
  logic [1:0]              read_group;
  logic                    read_ready;
  logic [2:0]              lane;
  logic                    taken;

  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      writer_busy[w] = agent_hold[w] && (agent_final[w] || writer_line[w] == 3'd0);
      writer_keep[w] = awaiting[writer_block[w]];
    end

    // lines that a lane delivers while its flush is pending belong to aborted transfers
    writer_keep[3:0] = writer_keep[3:0] & ~flush_pending;
  end

  logic [3:0][WRITERS-1:0] group_wants;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int w = 0; w < WRITERS; w++) begin
        group_wants[group][w] = writer_valid[w] && !writer_busy[w] && writer_group[w] == 2'(group);
      end
    end
  end

  always_comb begin
    group_writer = '0;
    group_write = '0;
    lane = '0;
    taken = 1'b0;
    for (int group = 0; group < 4; group++) begin
      taken = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        lane = {1'b0, lane_pointer[group] + 2'(offset)};
        if (!taken && group_wants[group][lane]) begin
          group_writer[group][lane] = 1'b1;
          taken = 1'b1;
        end
      end
      if (!taken && group_wants[group][READBACK]) begin
        group_writer[group][READBACK] = 1'b1;
        taken = 1'b1;
      end
      group_write[group] = |group_wants[group];
    end
  end

  always_comb begin
    writer_grant = '0;
    for (int group = 0; group < 4; group++) begin
      writer_grant = writer_grant | group_writer[group];
    end
  end

  assign wr_ready = writer_grant[3:0];
  assign rb_ready = writer_grant[READBACK];
  assign writer_store = writer_grant & writer_keep;
  assign unit_dropped = writer_grant[3:0] & writer_last[3:0] & ~writer_keep[3:0] & ~flush_pending;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_pointer <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        for (int k = 0; k < 4; k++) begin
          if (group_writer[group][k]) begin
            lane_pointer[group] <= 2'(k + 1);
          end
        end
      end
    end
  end

  // head and next units
  descriptor_t [1:0] slot_descriptor;
  logic [1:0]        slot_valid;
  logic [1:0][6:0]   slot_block;

  assign read_group = slot_block[0][1:0] + read_line[1:0];
  assign read_ready = !group_write[read_group];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_read[group] = read_valid && read_ready && read_group == 2'(group);
    end
  end

  // data macro inputs
  logic [3:0]        group_ce;
  logic [3:0]        group_we;
  logic [3:0][7:0]   group_address;
  logic [3:0][511:0] group_wdata;
  logic [3:0][511:0] group_rdata;
  logic [3:0][7:0]   write_address;
  logic [3:0][511:0] write_data;
  logic [3:0]        write_store;

  always_comb begin
    write_address = '0;
    write_data = '0;
    write_store = '0;
    for (int group = 0; group < 4; group++) begin
      for (int w = 0; w < WRITERS; w++) begin
        if (group_writer[group][w]) begin
          write_address[group] = write_address[group] | {writer_block[w], writer_line[w][2]};
          write_data[group] = write_data[group] | writer_data[w];
          write_store[group] = write_store[group] | writer_keep[w];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int group = 0; group < 4; group++) begin
      if (core_reset) begin
        group_ce[group] <= 1'b0;
        group_we[group] <= 1'b0;
      end else begin
        group_ce[group] <= (group_write[group] && write_store[group]) || group_read[group];
        group_we[group] <= group_write[group];
      end
      if (group_write[group]) begin
        group_address[group] <= write_address[group];
      end else if (group_read[group]) begin
        group_address[group] <= {slot_block[0], read_line[2]};
      end
      if (group_write[group] && write_store[group]) begin
        group_wdata[group] <= write_data[group];
      end
    end
  end

  for (genvar group = 0; group < 4; group++) begin : group_bank
    for (genvar slice = 0; slice < 8; slice++) begin : slice_bank
      cre_sram_256x64 u_data (
        .clk(core_clk),
        .scan_en(scan_en),
        .ce(group_ce[group]),
        .we(group_we[group]),
        .addr(group_address[group]),
        .wdata(group_wdata[group][64*slice +: 64]),
        .rdata(group_rdata[group][64*slice +: 64])
      );
    end
  end

  // status macro access
  logic [1:0]             status_ce;
  logic [1:0]             status_we;
  logic [1:0][5:0]        status_address;
  logic [1:0][27:0]       status_wdata;
  logic [1:0][27:0]       status_rdata;
  logic [1:0][AGENTS-1:0] status_writer;
  logic [1:0]             status_write;
  logic [1:0][6:0]        status_write_block;
  logic [1:0][4:0]        status_write_word;
  logic [1:0]             slot_read_request;
  logic [1:0]             slot_read_grant;
  logic [6:0]             read_request_block;
  logic                   status_read;
  logic                   status_read_macro;
  logic                   status_sent;
  logic [6:0]             status_sent_block;
  logic                   status_back;
  logic [6:0]             status_back_block;
  logic [3:0]             status_back_count;
  logic                   status_back_error;

  always_comb begin
    status_writer = '0;
    status_write = '0;
    status_write_block = '0;
    status_write_word = '0;
    for (int macro = 0; macro < 2; macro++) begin
      for (int a = 0; a < AGENTS; a++) begin
        if (!status_write[macro] && agent_write[a] && agent_block[a][0] == 1'(macro)) begin
          status_writer[macro][a] = 1'b1;
          status_write[macro] = 1'b1;
          status_write_block[macro] = agent_block[a];
          status_write_word[macro] = {agent_error[a], agent_count[a]};
        end
      end
    end
  end

  // the head reads first
  assign read_request_block = slot_read_request[0] ? slot_block[0] : slot_block[1];
  assign status_read_macro = read_request_block[0];
  assign status_read = |slot_read_request && !status_write[status_read_macro];
  assign slot_read_grant[0] = status_read && slot_read_request[0];
  assign slot_read_grant[1] = status_read && !slot_read_request[0];

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (core_reset) begin
        status_ce[macro] <= 1'b0;
      end else begin
        status_ce[macro] <= status_write[macro] || (status_read && status_read_macro == 1'(macro));
      end
      status_we[macro] <= status_write[macro];
      if (status_write[macro]) begin
        status_address[macro] <= status_write_block[macro][6:1];
        status_wdata[macro] <= {23'b0, status_write_word[macro]};
      end else begin
        status_address[macro] <= read_request_block[6:1];
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : status_bank
    cre_sram_64x28 u_status (
      .clk(core_clk),
      .scan_en(scan_en),
      .ce(status_ce[macro]),
      .we(status_we[macro]),
      .addr(status_address[macro]),
      .wdata(status_wdata[macro]),
      .rdata(status_rdata[macro])
    );
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_sent <= 1'b0;
      status_back <= 1'b0;
    end else begin
      status_sent <= status_read;
      status_back <= status_sent;
    end
    if (status_read) begin
      status_sent_block <= read_request_block;
    end
    if (status_sent) begin
      status_back_block <= status_sent_block;
    end
  end

  assign status_back_count = status_rdata[status_back_block[0]][3:0];
  assign status_back_error = status_rdata[status_back_block[0]][4];

  // agents
  always_comb begin
    for (int w = 0; w < WRITERS; w++) begin
      writer_abort[w] = agent_hold[w] && !agent_final[w] && writer_valid[w] && writer_keep[w] && writer_line[w] == 3'd0;
    end
    writer_abort[3:0] = writer_abort[3:0] | (flush_pending & agent_hold[3:0] & ~agent_final[3:0]);
  end

  assign fail_ready = !core_reset && !agent_hold[FAILER];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      agent_hold <= '0;
      agent_final <= '0;
      agent_write <= '0;
      agent_release <= '0;
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        if (agent_release[a]) begin
          agent_hold[a] <= 1'b0;
          agent_release[a] <= 1'b0;
        end
        if (status_writer[0][a] || status_writer[1][a]) begin
          agent_write[a] <= 1'b0;
          agent_release[a] <= 1'b1;
        end
      end
      for (int w = 0; w < WRITERS; w++) begin
        if (writer_store[w]) begin
          agent_hold[w] <= 1'b1;
          agent_block[w] <= writer_block[w];
          agent_count[w] <= {1'b0, writer_line[w]} + 4'd1;
          agent_final[w] <= writer_last[w];
          agent_error[w] <= writer_last[w] && writer_error[w];
          agent_write[w] <= writer_last[w];
        end else if (writer_abort[w]) begin
          agent_final[w] <= 1'b1;
          agent_write[w] <= 1'b1;
        end
      end
      if (fail_valid && fail_ready) begin
        agent_hold[FAILER] <= 1'b1;
        agent_block[FAILER] <= fail_block;
        agent_count[FAILER] <= '0;
        agent_final[FAILER] <= 1'b1;
        agent_error[FAILER] <= 1'b1;
        agent_write[FAILER] <= 1'b1;
      end
    end
  end

  // link macros, free list and return queue
  logic [1:0]        link_ce;
  logic [1:0]        link_we;
  logic [1:0][5:0]   link_address;
  link_word_t [1:0]  link_wdata;
  link_word_t [1:0]  link_rdata;

  logic              link_write;
  logic [6:0]        link_write_block;
  link_word_t        link_write_word;

  // After reset every block is free and never linked: blocks from
  // fresh_block up to 127 are handed out in order before the linked part
  // of the free list is used, so the link macros need no reset walk.
  logic [7:0]        fresh_block;
  logic [6:0]        free_head;
  logic [6:0]        free_tail;
  logic [7:0]        free_linked;
  logic              free_linked_one;
  logic              free_linked_several;
  logic [6:0]        free_next;
  logic              free_next_known;
  logic [7:0]        free_count;

  logic              release_pending;
  logic [6:0]        release_block;
  logic              release_held;
  logic              release_fire;

  logic [6:0]        queue_tail;
  descriptor_t       queue_tail_descriptor;
  logic [6:0]        walk_block;
  logic [7:0]        walk_remaining;

  logic              alloc_fire;
  descriptor_t       alloc_descriptor;
  logic              prefetch_request;
  logic              walk_request;
  logic              walk_direct;
  logic [1:0]        link_read;
  logic [1:0]        link_read_walk;
  logic              prefetch_sent;
  logic              prefetch_back;
  logic              prefetch_macro;
  logic              walk_sent;
  logic              walk_back;
  logic              walk_macro;
  logic              walk_push;
  descriptor_t       walk_descriptor;
  logic              head_done;
  logic              promote;

  assign alloc_descriptor = '{host_tag: alloc_host_tag, read_last: alloc_read_last, kind: alloc_kind, lane: alloc_lane, reset_count: reset_count[alloc_lane]};
  assign alloc_ready = !core_reset && !link_write && !release_pending && (!fresh_block[7] || free_linked_one || (free_linked_several && free_next_known));
  assign alloc_block = fresh_block[7] ? free_head : fresh_block[6:0];
  assign alloc_fire = alloc_valid && alloc_ready;
  assign free_blocks = free_count;

  always_comb begin
    release_held = 1'b0;
    for (int a = 0; a < AGENTS; a++) begin
      release_held = release_held || (agent_hold[a] && agent_block[a] == release_block);
    end
  end

  // a freed block waits until no agent describes it any more
  assign release_fire = release_pending && !link_write && !release_held;

  assign prefetch_request = free_linked_several && !free_next_known && !prefetch_sent && !prefetch_back;
  assign walk_direct = !slot_valid[1] && walk_remaining == 8'd1 && !walk_sent && !walk_back;
  assign walk_request = !slot_valid[1] && walk_remaining > 8'd1 && !walk_sent && !walk_back && !link_write;

  always_comb begin
    link_read = '0;
    link_read_walk = '0;
    for (int macro = 0; macro < 2; macro++) begin
      if (!(link_write && link_write_block[0] == 1'(macro))) begin
        if (prefetch_request && free_head[0] == 1'(macro)) begin
          link_read[macro] = 1'b1;
        end else if (walk_request && walk_block[0] == 1'(macro)) begin
          link_read[macro] = 1'b1;
          link_read_walk[macro] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (core_reset) begin
        link_ce[macro] <= 1'b0;
      end else begin
        link_ce[macro] <= (link_write && link_write_block[0] == 1'(macro)) || link_read[macro];
      end
      link_we[macro] <= link_write && link_write_block[0] == 1'(macro);
      if (link_write && link_write_block[0] == 1'(macro)) begin
        link_address[macro] <= link_write_block[6:1];
        link_wdata[macro] <= link_write_word;
      end else if (link_read_walk[macro]) begin
        link_address[macro] <= walk_block[6:1];
      end else begin
        link_address[macro] <= free_head[6:1];
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : link_bank
    cre_sram_64x28 u_link (
      .clk(core_clk),
      .scan_en(scan_en),
      .ce(link_ce[macro]),
      .we(link_we[macro]),
      .addr(link_address[macro]),
      .wdata(link_wdata[macro]),
      .rdata(link_rdata[macro])
    );
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      prefetch_sent <= 1'b0;
      prefetch_back <= 1'b0;
      walk_sent <= 1'b0;
      walk_back <= 1'b0;
    end else begin
      prefetch_sent <= |(link_read & ~link_read_walk);
      prefetch_back <= prefetch_sent;
      walk_sent <= |link_read_walk;
      walk_back <= walk_sent;
    end
    if (|(link_read & ~link_read_walk)) begin
      prefetch_macro <= free_head[0];
    end
    if (|link_read_walk) begin
      walk_macro <= walk_block[0];
    end
  end

  assign walk_push = walk_direct || walk_back;
  assign walk_descriptor = walk_back ? link_rdata[walk_macro].descriptor : queue_tail_descriptor;

  // list updates
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fresh_block <= '0;
      free_linked <= '0;
      free_linked_one <= 1'b0;
      free_linked_several <= 1'b0;
      free_next_known <= 1'b0;
      free_count <= 8'(BLOCKS);
      release_pending <= 1'b0;
      link_write <= 1'b0;
      walk_remaining <= '0;
    end else begin
      link_write <= 1'b0;

      if (alloc_fire) begin
        if (!fresh_block[7]) begin
          fresh_block <= fresh_block + 8'd1;
        end else begin
          free_head <= free_next;
          free_linked <= free_linked - 8'd1;
          free_linked_one <= free_linked == 8'd2;
          free_linked_several <= free_linked > 8'd2;
          free_next_known <= 1'b0;
        end
        free_count <= free_count - 8'd1;
        queue_tail <= alloc_block;
        queue_tail_descriptor <= alloc_descriptor;
        if (walk_remaining != 8'd0) begin
          link_write <= 1'b1;
          link_write_block <= queue_tail;
          link_write_word <= '{descriptor: queue_tail_descriptor, next: alloc_block};
        end
      end

      if (release_fire) begin
        release_pending <= 1'b0;
        free_count <= free_count + 8'd1;
        free_linked <= free_linked + 8'd1;
        free_linked_one <= free_linked == 8'd0;
        free_linked_several <= free_linked != 8'd0;
        free_tail <= release_block;
        if (free_linked == 8'd0) begin
          free_head <= release_block;
        end else begin
          link_write <= 1'b1;
          link_write_block <= free_tail;
          link_write_word <= '{descriptor: '0, next: release_block};
        end
        if (free_linked == 8'd1) begin
          free_next <= release_block;
          free_next_known <= 1'b1;
        end
      end

      if (head_done) begin
        release_pending <= 1'b1;
        release_block <= slot_block[0];
      end

      if (prefetch_back) begin
        free_next <= link_rdata[prefetch_macro].next;
        free_next_known <= 1'b1;
      end

      walk_remaining <= walk_remaining + {7'b0, alloc_fire} - {7'b0, walk_push};
      if (walk_back) begin
        walk_block <= link_rdata[walk_macro].next;
      end
      if (alloc_fire && (walk_remaining == 8'd0 || walk_direct)) begin
        walk_block <= alloc_block;
      end
    end
  end

  // awaiting vector
  logic              lazy_fail;
  logic [BLOCKS-1:0] awaiting_set;
  logic [BLOCKS-1:0] awaiting_clear;

  always_comb begin
    awaiting_set = '0;
    awaiting_clear = '0;
    if (alloc_fire) begin
      awaiting_set[alloc_block] = 1'b1;
    end
    for (int macro = 0; macro < 2; macro++) begin
      if (status_write[macro]) begin
        awaiting_clear[status_write_block[macro]] = 1'b1;
      end
    end
    if (lazy_fail) begin
      awaiting_clear[slot_block[0]] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      awaiting <= '0;
    end else begin
      awaiting <= (awaiting & ~awaiting_clear) | awaiting_set;
    end
  end

  // slot state: 0 is the head of the return queue, 1 the unit after it
  logic [1:0][3:0]   slot_count;
  logic [1:0]        slot_final;
  logic [1:0]        slot_error;
  logic [1:0]        slot_unknown;
  logic [1:0]        slot_reading;
  logic [1:0]        slot_mirror;
  logic [1:0]        slot_awaiting;
  logic [1:0]        slot_back;
  logic [1:0][3:0]   mirror_count;
  logic [1:0]        mirror_final;
  logic [1:0]        mirror_error;
  logic [1:0][3:0]   next_count;
  logic [1:0]        next_final;
  logic [1:0]        next_error;
  logic [1:0]        next_unknown;
  logic [1:0]        next_reading;
  logic              head_reset_moved;

  always_comb begin
    slot_mirror = '0;
    mirror_count = '0;
    mirror_final = '0;
    mirror_error = '0;
    for (int s = 0; s < 2; s++) begin
      for (int a = AGENTS - 1; a >= 0; a--) begin
        if (!slot_mirror[s] && agent_hold[a] && agent_block[a] == slot_block[s]) begin
          slot_mirror[s] = 1'b1;
          mirror_count[s] = agent_count[a];
          mirror_final[s] = agent_final[a];
          mirror_error[s] = agent_error[a];
        end
      end
      slot_awaiting[s] = awaiting[slot_block[s]];
      slot_back[s] = status_back && slot_reading[s] && status_back_block == slot_block[s];
      slot_read_request[s] = slot_valid[s] && slot_unknown[s] && !slot_reading[s] && !slot_mirror[s] && !slot_awaiting[s];
    end
  end

  assign head_reset_moved = reset_count[slot_descriptor[0].lane] != slot_descriptor[0].reset_count;

  // A unit at the head that a lane reset has cut off before any of its
  // lines arrived is failed here. The flush must be over first, so that no
  // late line of the aborted transfer can land in the block after reuse.
  assign lazy_fail = slot_valid[0] && !slot_unknown[0] && !slot_final[0] && !slot_mirror[0] && slot_descriptor[0].kind != KIND_REBUILD && head_reset_moved && !flush_pending[slot_descriptor[0].lane];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_count[s] = slot_count[s];
      next_final[s] = slot_final[s];
      next_error[s] = slot_error[s];
      next_unknown[s] = slot_unknown[s];
      next_reading[s] = slot_reading[s] || slot_read_grant[s];
      if (slot_mirror[s]) begin
        next_count[s] = mirror_count[s];
        next_final[s] = mirror_final[s];
        next_error[s] = mirror_error[s];
        next_unknown[s] = 1'b0;
      end else if (slot_back[s]) begin
        next_count[s] = status_back_count;
        next_final[s] = 1'b1;
        next_error[s] = status_back_error;
        next_unknown[s] = 1'b0;
        next_reading[s] = 1'b0;
      end else if (slot_unknown[s] && !slot_reading[s] && slot_awaiting[s]) begin
        next_unknown[s] = 1'b0;
      end
    end
    if (lazy_fail) begin
      next_final[0] = 1'b1;
    end
  end

  assign promote = head_done || !slot_valid[0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_valid <= '0;
      slot_reading <= '0;
    end else begin
      if (promote) begin
        slot_valid[0] <= slot_valid[1];
        slot_block[0] <= slot_block[1];
        slot_descriptor[0] <= slot_descriptor[1];
        slot_count[0] <= next_count[1];
        slot_final[0] <= next_final[1];
        slot_error[0] <= next_error[1];
        slot_unknown[0] <= next_unknown[1];
        slot_reading[0] <= next_reading[1];
      end else begin
        slot_count[0] <= next_count[0];
        slot_final[0] <= next_final[0];
        slot_error[0] <= next_error[0];
        slot_unknown[0] <= next_unknown[0];
        slot_reading[0] <= next_reading[0];
      end
      if (walk_push) begin
        slot_valid[1] <= 1'b1;
        slot_block[1] <= walk_block;
        slot_descriptor[1] <= walk_descriptor;
        slot_count[1] <= '0;
        slot_final[1] <= 1'b0;
        slot_error[1] <= 1'b0;
        slot_unknown[1] <= 1'b1;
        slot_reading[1] <= 1'b0;
      end else if (promote) begin
        slot_valid[1] <= 1'b0;
        slot_reading[1] <= 1'b0;
      end else begin
        slot_count[1] <= next_count[1];
        slot_final[1] <= next_final[1];
        slot_error[1] <= next_error[1];
        slot_unknown[1] <= next_unknown[1];
        slot_reading[1] <= next_reading[1];
      end
    end
  end

  // streamer
  logic       head_valid;
  logic       head_zero;
  logic       head_error;
  logic [7:0] alloc_count;

  assign head_valid = slot_valid[0] && !slot_unknown[0];
  assign head_zero = slot_final[0] && (slot_descriptor[0].kind == KIND_REBUILD || !flush_pending[slot_descriptor[0].lane]);
  assign head_error = slot_error[0] || (slot_final[0] && slot_count[0] != 4'd8);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      alloc_count <= '0;
    end else if (alloc_fire) begin
      alloc_count <= alloc_count + 8'd1;
    end
  end

  cre_streamer u_streamer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_tag(ack_tag),
    .ack_error(ack_error),
    .ack_address(ack_address),
    .ack_value(ack_value),
    .alloc_count(alloc_count),
    .head_valid(head_valid),
    .head_tag(slot_descriptor[0].host_tag),
    .head_read_last(slot_descriptor[0].read_last),
    .head_count(slot_count[0]),
    .head_zero(head_zero),
    .head_error(head_error),
    .head_done(head_done),
    .release_ready(!release_pending),
    .read_valid(read_valid),
    .read_line(read_line),
    .read_group(read_group),
    .read_ready(read_ready),
    .group_rdata(group_rdata),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready)
  );

endmodule
