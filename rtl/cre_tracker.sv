module cre_tracker #(
  parameter int ENTRIES = 128
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       trk_alloc_valid,
  output logic       trk_alloc_ready,
  input  logic [6:0] trk_alloc_block,
  input  logic [1:0] trk_alloc_kind,
  input  logic [1:0] trk_alloc_lane,
  input  logic [1:0] trk_alloc_slot,
  input  logic [2:0] trk_alloc_sector,

  input  logic       cpl_valid,
  output logic       cpl_ready,
  input  logic [7:0] cpl_tag,
  // the error travels with the unit's last line to the reorder buffer
  // verilator lint_off UNUSEDSIGNAL
  input  logic       cpl_error,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0] cpl_lane,

  input  logic       slot_event_valid,
  output logic       slot_event_ready,
  input  logic [1:0] slot_event_slot,
  input  logic       slot_event_failed,
  input  logic [3:0] slot_done,
  input  logic [3:0] slot_failed,

  input  logic [3:0] abort,

  output logic       readback_valid,
  input  logic       readback_ready,
  output logic [1:0] readback_slot,
  output logic [2:0] readback_sector,
  output logic [6:0] readback_block,

  output logic       fail_valid,
  input  logic       fail_ready,
  output logic [6:0] fail_block,
  output logic [1:0] fail_slot,

  output logic [7:0] free_entries
);

  import cre_pkg::KIND_REBUILD;

  // a size that is not a multiple of 16 leaves the top group partly empty
  localparam int GROUPS = (ENTRIES + 15) / 16;
  localparam int SPAN = GROUPS * 16;
  localparam int INDEX_BITS = $clog2(SPAN);
  localparam int GROUP_BITS = INDEX_BITS - 4;

  function automatic logic [15:0] lowest_one_hot(input logic [15:0] bits);
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < 16; j++) begin
      lowest_one_hot[j] = bits[j] & ~seen;
      seen = seen | bits[j];
    end
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] one_hot);
    encode16 = 4'd0;
    for (int j = 0; j < 16; j++) begin
      encode16 = encode16 | ({4{one_hot[j]}} & 4'(j));
    end
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] bits);
    count16 = 5'd0;
    for (int j = 0; j < 16; j++) begin
      count16 = count16 + 5'(bits[j]);
    end
  endfunction

  // entry table
  logic [SPAN-1:0]      entry_valid;
  logic [SPAN-1:0]      entry_rebuild;
  logic [SPAN-1:0]      entry_due;
  logic [SPAN-1:0]      entry_fail;
  logic [SPAN-1:0][6:0] entry_block;
  logic [SPAN-1:0][1:0] entry_lane;
  logic [SPAN-1:0][1:0] entry_slot;
  logic [SPAN-1:0][2:0] entry_sector;

  // completion match
  logic [GROUPS-1:0]      cpl_live;
  logic [GROUPS-1:0][6:0] cpl_block;
  logic [GROUPS-1:0][1:0] cpl_lane_copy;
  logic [SPAN-1:0]        cpl_hit;
  logic [SPAN-1:0]        cpl_match;

  assign cpl_ready = ~reset;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      cpl_live[g] <= cpl_valid & cpl_ready & ~cpl_tag[7];
      cpl_block[g] <= cpl_tag[6:0];
      cpl_lane_copy[g] <= cpl_lane;
    end
  end

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      cpl_hit[i] = cpl_live[i / 16] & entry_valid[i] & ~entry_rebuild[i] & (entry_block[i] == cpl_block[i / 16]) & (entry_lane[i] == cpl_lane_copy[i / 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_match <= '0;
    end else begin
      cpl_match <= cpl_hit;
    end
  end

  // slot event match
  // The event is held by the rebuild unit until the marking cycle, so the slot
  // cannot be freed and reused while an old event is still in this stage.
  logic                   event_loaded;
  logic                   event_marking;
  logic                   event_failed_held;
  logic [GROUPS-1:0][1:0] event_slot_copy;
  logic [SPAN-1:0]        event_hit;
  logic [SPAN-1:0]        event_match;

  assign slot_event_ready = event_marking;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_loaded <= 1'b0;
      event_marking <= 1'b0;
    end else begin
      event_loaded <= slot_event_valid & ~event_loaded & ~event_marking;
      event_marking <= event_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (~event_loaded & ~event_marking) begin
      event_failed_held <= slot_event_failed;
      for (int g = 0; g < GROUPS; g++) begin
        event_slot_copy[g] <= slot_event_slot;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      event_hit[i] = event_loaded & entry_valid[i] & entry_rebuild[i] & ~entry_due[i] & (entry_slot[i] == event_slot_copy[i / 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_match <= '0;
    end else begin
      event_match <= event_hit;
    end
  end

  // lane aborts
  logic [GROUPS-1:0][3:0] abort_copy;
  logic [SPAN-1:0]        abort_hit;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (reset) begin
        abort_copy[g] <= 4'd0;
      end else begin
        abort_copy[g] <= abort;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      abort_hit[i] = entry_valid[i] & ~entry_rebuild[i] & abort_copy[i / 16][entry_lane[i]];
    end
  end

  // next free entry
  logic [SPAN-1:0] present;

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      present[i] = i < ENTRIES;
    end
  end

  // A found entry is handed out once, then the write and the two search
  // stages run on the updated table before the next alloc is accepted.
  logic [GROUPS-1:0]      free_any;
  logic [GROUPS-1:0][3:0] free_index;
  logic [GROUP_BITS-1:0]  free_group;
  logic                   free_found;
  logic                   next_valid;
  logic [INDEX_BITS-1:0]  next_index;
  logic [1:0]             alloc_settle;
  logic                   alloc_fire;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      free_any[g] <= |(~entry_valid[16*g +: 16] & present[16*g +: 16]);
      free_index[g] <= encode16(lowest_one_hot(~entry_valid[16*g +: 16] & present[16*g +: 16]));
    end
  end

  always_comb begin
    free_group = '0;
    free_found = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (free_any[g]) begin
        free_group = GROUP_BITS'(g);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      alloc_settle <= 2'd2;
    end else begin
      next_valid <= free_found;
      if (alloc_fire) begin
        alloc_settle <= 2'd3;
      end else if (alloc_settle != 2'd0) begin
        alloc_settle <= alloc_settle - 2'd1;
      end
    end
    next_index <= {free_group, free_index[free_group]};
  end

  assign trk_alloc_ready = next_valid & (alloc_settle == 2'd0);
  assign alloc_fire = trk_alloc_valid & trk_alloc_ready;

  // allocation register
  // The entry is written a cycle after the allocation, so that the splitter's carve decision
  // ends at these flops. Slot state and aborts are sampled at the write, so none is missed.
  logic                  write_valid;
  logic [INDEX_BITS-1:0] write_index;
  logic [6:0]            write_block;
  logic                  write_rebuild;
  logic [1:0]            write_lane;
  logic [1:0]            write_slot;
  logic [2:0]            write_sector;
  logic                  write_aborted;
  logic [SPAN-1:0]       write_here;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      write_index <= next_index;
      write_block <= trk_alloc_block;
      write_rebuild <= trk_alloc_kind == KIND_REBUILD;
      write_lane <= trk_alloc_lane;
      write_slot <= trk_alloc_slot;
      write_sector <= trk_alloc_sector;
    end
  end

  assign write_aborted = ~write_rebuild & abort_copy[0][write_lane];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      write_here[i] = write_valid & (write_index == INDEX_BITS'(i));
    end
  end

  // select, first half: lowest due entry of each group
  logic [GROUPS-1:0][15:0] due_first;
  logic [GROUPS-1:0][6:0]  due_first_block;
  logic [GROUPS-1:0][2:0]  due_first_sector;
  logic [GROUPS-1:0][1:0]  due_first_slot;
  logic [GROUPS-1:0]       due_first_fail;
  logic                    due_any_entry;
  logic                    select_open;
  logic                    select_busy;
  logic [GROUPS-1:0]       pick_any;
  logic [GROUPS-1:0][3:0]  pick_index;
  logic [GROUPS-1:0][6:0]  pick_block;
  logic [GROUPS-1:0][2:0]  pick_sector;
  logic [GROUPS-1:0][1:0]  pick_slot;
  logic [GROUPS-1:0]       pick_fail;

  assign select_open = ~select_busy & ~readback_valid & ~fail_valid;
  assign due_any_entry = |(entry_valid & entry_due);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      due_first[g] = lowest_one_hot(entry_valid[16*g +: 16] & entry_due[16*g +: 16]);
      due_first_block[g] = '0;
      due_first_sector[g] = '0;
      due_first_slot[g] = '0;
      due_first_fail[g] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        due_first_block[g] = due_first_block[g] | ({7{due_first[g][j]}} & entry_block[16*g + j]);
        due_first_sector[g] = due_first_sector[g] | ({3{due_first[g][j]}} & entry_sector[16*g + j]);
        due_first_slot[g] = due_first_slot[g] | ({2{due_first[g][j]}} & entry_slot[16*g + j]);
        due_first_fail[g] = due_first_fail[g] | (due_first[g][j] & entry_fail[16*g + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_busy <= 1'b0;
    end else begin
      select_busy <= select_open & due_any_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (select_open) begin
      for (int g = 0; g < GROUPS; g++) begin
        pick_any[g] <= |due_first[g];
        pick_index[g] <= encode16(due_first[g]);
        pick_block[g] <= due_first_block[g];
        pick_sector[g] <= due_first_sector[g];
        pick_slot[g] <= due_first_slot[g];
        pick_fail[g] <= due_first_fail[g];
      end
    end
  end

  // select, second half: lowest group, output and free
  logic [GROUP_BITS-1:0] chosen_group;
  logic [SPAN-1:0]       select_clear;
  logic                  chosen_fail;

  always_comb begin
    chosen_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (pick_any[g]) begin
        chosen_group = GROUP_BITS'(g);
      end
    end
  end

  assign chosen_fail = pick_fail[chosen_group];

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      select_clear[i] = select_busy & (chosen_group == GROUP_BITS'(i / 16)) & (pick_index[i / 16] == 4'(i % 16));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_valid <= 1'b0;
      fail_valid <= 1'b0;
    end else begin
      if (readback_ready) begin
        readback_valid <= 1'b0;
      end
      if (fail_ready) begin
        fail_valid <= 1'b0;
      end
      if (select_busy & ~chosen_fail) begin
        readback_valid <= 1'b1;
      end
      if (select_busy & chosen_fail) begin
        fail_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_busy) begin
      readback_slot <= pick_slot[chosen_group];
      readback_sector <= pick_sector[chosen_group];
      readback_block <= pick_block[chosen_group];
      fail_block <= pick_block[chosen_group];
      fail_slot <= pick_slot[chosen_group];
    end
  end

  // entry update
  always_ff @(posedge clk) begin
    for (int i = 0; i < SPAN; i++) begin
      if (reset || i >= ENTRIES) begin
        entry_valid[i] <= 1'b0;
        entry_due[i] <= 1'b0;
        entry_fail[i] <= 1'b0;
      end else if (write_here[i]) begin
        entry_valid[i] <= ~write_aborted;
        entry_due[i] <= write_rebuild & (slot_done[write_slot] | slot_failed[write_slot]);
        entry_fail[i] <= write_rebuild & slot_failed[write_slot];
      end else begin
        if (cpl_match[i] | abort_hit[i] | select_clear[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (event_match[i] & entry_valid[i] & ~entry_due[i]) begin
          entry_due[i] <= 1'b1;
          entry_fail[i] <= event_failed_held;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SPAN; i++) begin
      if (write_here[i]) begin
        entry_rebuild[i] <= write_rebuild;
        entry_block[i] <= write_block;
        entry_lane[i] <= write_lane;
        entry_slot[i] <= write_slot;
        entry_sector[i] <= write_sector;
      end
    end
  end

  // free entry count
  logic [GROUPS-1:0][4:0] group_free;
  logic [7:0]             free_total;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] <= count16(~entry_valid[16*g +: 16] & present[16*g +: 16]);
    end
  end

  always_comb begin
    free_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      free_total = free_total + 8'(group_free[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entries <= 8'd0;
    end else begin
      free_entries <= free_total;
    end
  end

endmodule
