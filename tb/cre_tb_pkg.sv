package cre_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KIND_HEALTHY = 0;
  localparam int KIND_PLAIN = 1;
  localparam int KIND_SOFT = 2;
  localparam int KIND_REBUILD = 3;
  localparam int KIND_ACK = 4;

  localparam int OP_UNIT = 0;
  localparam int OP_SOFT = 1;
  localparam int OP_MEMBER = 2;
  localparam int OP_FLUSH = 3;

  localparam logic [31:0] ID_VALUE = 32'h43524501;
  localparam int REORDER_BLOCKS = 128;
  localparam int MESSAGE_LIMIT = 40;

  // what the engine must do with a completion's tag
  localparam int DROP_NO = 0;
  localparam int DROP_YES = 1;
  localparam int DROP_EITHER = 2;

  // beats that carry a back-end error
  localparam int PLACE_LAST = 0;
  localparam int PLACE_FIRST = 1;
  localparam int PLACE_LATER = 2;
  localparam int PLACE_SEVERAL = 3;
  localparam int PLACE_RANDOM = 4;

  // lane fault count registers
  localparam int COUNT_FAILED = 0;
  localparam int COUNT_DROPPED = 1;

  typedef struct packed {
    logic [3:0] channel;
    logic [3:0] die;
    logic [1:0] plane;
    logic [11:0] block;
    logic [9:0] page;
  } page_t;

  typedef struct {
    int kind;
    logic [11:0] host_tag;
    page_t address;
    logic [2:0] sector;
    bit read_last;
    int width;
    bit expect_error;
    bit may_fail;
    bit zero_ok;
    logic [7:0] tag;
    real last_beat_time;
    bit ack_error;
    bit ack_address_known;
    logic [7:0] ack_address;
    logic [31:0] ack_value;
    logic [31:0] ack_mask;
    bit learn_entries;
    int entries_low;
    int entries_high;
    bit command_seen;
    int count_register;
    logic [3:0] count_clear;
    real accept_time;
  } item_t;

  typedef struct {
    int opcode;
    logic [7:0] tag;
    page_t address;
    logic [2:0] sector;
    real ready_time;
    int item;
    int beats;
    int flush;
    bit counted;
    logic [255:0] error_beats;
    int drop;
    bit zero_data;
    int rebuild_width;
  } transfer_t;

  typedef struct {
    int register_index;
    int lane;
    real sent;
    real settled;
    bit sure;
    int item;
  } count_event_t;

  typedef struct {
    logic [31:0] value;
    real accept_time;
  } count_ack_t;

  // run settings
  string test_name = "";
  string case_list = "";
  real core_period = 0.6944;
  real rx_period = 1.1111;
  int ret_ready_percent = 100;
  int cmd_ready_percent = 100;
  bit cmd_grant_once = 0;
  int req_gap_percent = 0;
  int beat_gap_percent = 0;
  int latency_min = 8;
  int latency_max = 40;
  bit shuffle_channels = 0;
  bit shuffle_within_channel = 0;
  int error_permille = 0;
  int error_placement = PLACE_LAST;
  bit hold_member_last = 0;
  bit hold_last[4] = '{default: 0};
  bit alias_members = 0;
  bit skip_tags[logic [7:0]];
  bit bench_armed = 0;
  bit measure_members = 0;
  bit check_member_limit = 1;
  bit units_may_fail = 0;
  int members_in_flight = 0;
  bit trace = 0;

  function automatic void default_settings();
    ret_ready_percent = 100;
    cmd_ready_percent = 100;
    cmd_grant_once = 0;
    req_gap_percent = 0;
    beat_gap_percent = 0;
    latency_min = 8;
    latency_max = 40;
    shuffle_channels = 0;
    shuffle_within_channel = 0;
    error_permille = 0;
    error_placement = PLACE_LAST;
    hold_member_last = 0;
    hold_last = '{default: 0};
    alias_members = 0;
    skip_tags.delete();
    measure_members = 0;
    check_member_limit = 1;
    units_may_fail = 0;
  endfunction

  // configuration in request order
  logic [31:0] cfg_stripe = 32'h0;
  logic [31:0] cfg_member_limit = 32'h3;
  logic [31:0] cfg_failed [8] = '{default: 32'h0};
  int tracker_entries = -1;
  int status_entries_expected = -1;
  bit status_quiescent = 0;
  logic [31:0] status_expected_value = '0;
  logic [31:0] status_expected_mask = '0;
  int status_entries_slack = 0;
  int member_slot_seen = -1;

  // expected return stream
  item_t items[$];
  int ret_head = 0;
  int ret_line = 0;
  logic [511:0] unit_lines [8];
  int tag_owner[128] = '{default: -1};
  bit [15:0] rebuild_widths[page_t];
  bit tainted_keys[page_t];

  // host and back-end queues
  logic [95:0] request_queue[$];
  transfer_t lane_queue[4][$];
  transfer_t lane_current[4];
  transfer_t deferred[4][$];
  bit lane_busy[4] = '{default: 0};
  int lane_beat[4] = '{default: 0};
  bit lane_holding[4] = '{default: 0};
  int lane_sent_total[4] = '{default: 0};
  real lane_last_time[4] = '{default: 0.0};
  int lane_credit_total[4] = '{default: 0};

  // lane reset windows
  bit lane_window[4] = '{default: 0};
  bit flush_required[4] = '{default: 0};
  real flush_required_time[4] = '{default: 0.0};
  bit reset_active = 0;
  int core_resets = 0;
  int lane_resets[4] = '{default: 0};
  int flush_commands[4] = '{default: 0};
  int flush_answers[4] = '{default: 0};
  int stale_answers[4] = '{default: 0};
  int held_commands[4] = '{default: 0};

  // flush tags and answers
  int flush_sequence_next[4] = '{default: -1};
  bit flush_at_reset[4] = '{default: 0};
  int flush_skips[4] = '{default: 0};
  logic [7:0] flush_latest_tag[4] = '{default: 8'h00};
  bit flush_answered[4] = '{default: 0};
  int flush_answer_allowance[4] = '{default: -1};
  real flush_command_time[4] = '{default: 0.0};
  real flush_answer_time[4] = '{default: 0.0};

  // figures and counters
  int error_count = 0;
  int lines_returned = 0;
  int acks_returned = 0;
  int units_returned = 0;
  int failed_units_returned = 0;
  int commands_seen = 0;
  int cut_slots_judged = 0;
  int unit_stalls[4] = '{default: 0};
  int lane_idle[4] = '{default: 0};
  int member_stalls[4] = '{default: 0};
  longint member_bytes = 0;
  real member_first_time = -1.0;
  real member_last_time = -1.0;
  bit ret_ready_now = 0;
  int passthrough_item = -1;
  real passthrough_start = 0.0;
  real passthrough_worst = -1.0;
  int passthrough_samples = 0;
  bit [3:0] member_slots_seen = '0;

  // lane fault counts: completions on their way to a field, the last clear of each field, and the
  // acknowledgements of the count registers by host tag
  localparam int COUNT_SETTLE_CYCLES = 200;
  localparam real COUNT_CUT_NS = 30.0;
  count_event_t count_events[$];
  real count_clear_accept[2][4] = '{default: '{default: 0.0}};
  real count_clear_return[2][4] = '{default: '{default: 0.0}};
  real count_last_event = -1.0e6;
  count_ack_t count_acks[int];
  int count_acks_exact = 0;
  int count_acks_ranged = 0;
  int count_events_total[2] = '{default: 0};

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    else if (error_count == MESSAGE_LIMIT + 1)
      $display("BENCH ERROR %0.3f ns: further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("BENCH NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = ^gray[3:2];
    binary[1] = ^gray[3:1];
    binary[0] = ^gray[3:0];
    return binary;
  endfunction

  function automatic string page_text(page_t address);
    return $sformatf("ch %0d die %0d plane %0d block %0d page %0d", address.channel, address.die, address.plane,
                     address.block, address.page);
  endfunction

  // data pattern

  function automatic logic [31:0] pattern_word(page_t address, logic [2:0] sector, int word);
    logic [31:0] hash;
    hash = {address.channel, address.die, address.plane, sector, address.block, 7'(word)};
    hash = hash ^ ({22'b0, address.page} * 32'h27d4eb2f);
    hash = hash * 32'h9e3779b1;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h85ebca6b;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hc2b2ae35;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  function automatic logic [127:0] pattern_beat(page_t address, logic [2:0] sector, int beat);
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32 * i +: 32] = pattern_word(address, sector, 4 * beat + i);
    return data;
  endfunction

  function automatic logic [511:0] pattern_line(page_t address, logic [2:0] sector, int line);
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = pattern_word(address, sector, 16 * line + i);
    return data;
  endfunction

  function automatic logic [127:0] rebuild_beat(page_t address, int width, logic [2:0] sector, int beat);
    logic [127:0] data;
    data = '0;
    for (int member = 0; member < width - 1; member++)
      data = data ^ pattern_beat(member_page(address, member), sector, beat);
    return data;
  endfunction

  function automatic page_t member_page(page_t address, int member);
    page_t result;
    result = address;
    result.channel = 4'((int'(address.channel) + member + 1) % 16);
    return result;
  endfunction

  function automatic logic [511:0] rebuild_line(page_t address, int width, logic [2:0] sector, int line);
    logic [511:0] data;
    data = '0;
    for (int member = 0; member < width - 1; member++)
      data = data ^ pattern_line(member_page(address, member), sector, line);
    return data;
  endfunction

  // the back-end reports an uncorrectable read for a fixed set of addresses
  bit forced_member_errors[page_t];
  logic [7:0] forced_unit_errors[page_t];

  function automatic bit backend_error(page_t address, logic [2:0] sector, bit member);
    if (member && forced_member_errors.exists(address))
      return 1;
    if (!member && forced_unit_errors.exists(address) && forced_unit_errors[address][sector])
      return 1;
    if (error_permille == 0)
      return 0;
    return int'(pattern_word(address, sector, member ? 127 : 126) % 1000) < error_permille;
  endfunction

  // the error bit on one beat or several, and on the last beat by default
  function automatic logic [255:0] error_beats_for(int beats, int placement);
    logic [255:0] mask;
    mask = '0;
    case (placement)
      PLACE_FIRST: mask[0] = 1'b1;
      PLACE_LATER: mask[beats / 2 + 1] = 1'b1;
      PLACE_SEVERAL: begin
        mask[0] = 1'b1;
        mask[beats / 4 + 1] = 1'b1;
        mask[beats / 2 + 2] = 1'b1;
        mask[beats - 1] = 1'b1;
      end
      PLACE_RANDOM: begin
        repeat (1 + $urandom % 3)
          mask[$urandom % beats] = 1'b1;
      end
      default: mask[beats - 1] = 1'b1;
    endcase
    return mask & ((256'(1) << beats) - 256'(1));
  endfunction

  function automatic int stripe_width();
    if (cfg_stripe[3:0] == 4'd0)
      return 16;
    if (cfg_stripe[3:0] == 4'd1)
      return 2;
    return int'(cfg_stripe[3:0]);
  endfunction

  // request packets

  function automatic logic [95:0] host_read_packet(logic [11:0] tag, page_t address, int first, int count);
    logic [95:0] packet;
    packet = '0;
    packet[95:92] = 4'd1;
    packet[11:0] = tag;
    packet[15:12] = address.channel;
    packet[19:16] = address.die;
    packet[21:20] = address.plane;
    packet[33:22] = address.block;
    packet[43:34] = address.page;
    packet[46:44] = 3'(first);
    packet[49:47] = 3'(count - 1);
    return packet;
  endfunction

  function automatic logic [95:0] config_write_packet(logic [11:0] tag, logic [7:0] register, logic [31:0] value);
    logic [95:0] packet;
    packet = '0;
    packet[95:92] = 4'd2;
    packet[11:0] = tag;
    packet[19:12] = register;
    packet[51:20] = value;
    return packet;
  endfunction

  function automatic logic [95:0] config_read_packet(logic [11:0] tag, logic [7:0] register);
    logic [95:0] packet;
    packet = '0;
    packet[95:92] = 4'd3;
    packet[11:0] = tag;
    packet[19:12] = register;
    return packet;
  endfunction

  // reference model

  function automatic item_t new_item(int kind, logic [11:0] tag);
    item_t item;
    item.kind = kind;
    item.host_tag = tag;
    item.address = '0;
    item.sector = '0;
    item.read_last = 0;
    item.width = 0;
    item.expect_error = 0;
    item.may_fail = 0;
    item.zero_ok = 0;
    item.tag = '0;
    item.last_beat_time = -1.0;
    item.ack_error = 0;
    item.ack_address_known = 0;
    item.ack_address = '0;
    item.ack_value = '0;
    item.ack_mask = '0;
    item.learn_entries = 0;
    item.entries_low = -1;
    item.entries_high = -1;
    item.command_seen = 0;
    item.count_register = -1;
    item.count_clear = '0;
    item.accept_time = $realtime;
    return item;
  endfunction

  function automatic bit rebuild_on_lane(page_t address, int width, int lane);
    for (int member = 0; member < width - 1; member++)
      if (int'(member_page(address, member).channel[3:2]) == lane)
        return 1;
    return 0;
  endfunction

  function automatic void model_host_read(logic [95:0] packet);
    page_t address;
    int first;
    int last;
    int match;
    logic [11:0] tag;
    tag = packet[11:0];
    address.channel = packet[15:12];
    address.die = packet[19:16];
    address.plane = packet[21:20];
    address.block = packet[33:22];
    address.page = packet[43:34];
    first = int'(packet[46:44]);
    last = first + int'(packet[49:47]);
    if (last > 7)
      last = 7;
    match = -1;
    for (int n = 7; n >= 0; n--)
      if (cfg_failed[n][0] && cfg_failed[n][5:2] == address.channel && cfg_failed[n][9:6] == address.die &&
          cfg_failed[n][11:10] == address.plane)
        match = n;
    for (int sector = first; sector <= last; sector++) begin
      item_t item;
      int kind;
      if (match < 0)
        kind = KIND_HEALTHY;
      else if (!cfg_failed[match][12 + sector])
        kind = KIND_PLAIN;
      else if (cfg_failed[match][1])
        kind = KIND_REBUILD;
      else
        kind = KIND_SOFT;
      item = new_item(kind, tag);
      item.address = address;
      item.sector = 3'(sector);
      item.read_last = (sector == last);
      if (kind == KIND_REBUILD) begin
        item.width = stripe_width();
        for (int member = 0; member < item.width - 1; member++)
          if (backend_error(member_page(address, member), 3'd0, 1))
            item.expect_error = 1;
        rebuild_widths[address] = rebuild_widths.exists(address) ? rebuild_widths[address] : 16'h0;
        rebuild_widths[address][item.width - 1] = 1'b1;
        if (tainted_keys.exists(address))
          item.may_fail = 1;
      end else begin
        item.expect_error = backend_error(address, 3'(sector), 0);
      end
      if (units_may_fail) begin
        item.may_fail = 1;
        item.zero_ok = 1;
      end
      items.push_back(item);
    end
  endfunction

  function automatic void model_request(logic [95:0] packet);
    logic [3:0] opcode;
    logic [7:0] register;
    logic [31:0] value;
    item_t item;
    opcode = packet[95:92];
    register = packet[19:12];
    value = packet[51:20];
    if (opcode == 4'd1) begin
      model_host_read(packet);
      return;
    end
    item = new_item(KIND_ACK, packet[11:0]);
    if (opcode == 4'd2) begin
      item.ack_address_known = 1;
      item.ack_address = register;
      item.ack_mask = '1;
      if (register == 8'h04 || register == 8'h05) begin
        item.count_register = int'(register) - 4;
        item.count_clear = value[3:0];
        item.ack_mask = '0;
      end else if (register == 8'h01 || register == 8'h02 || (register >= 8'h10 && register <= 8'h17)) begin
        value = value & ((register >= 8'h10) ? 32'h000f_ffff : 32'h0000_000f);
        item.ack_value = value;
        if (register == 8'h01)
          cfg_stripe = value;
        else if (register == 8'h02)
          cfg_member_limit = value;
        else
          cfg_failed[register - 8'h10] = value;
      end else begin
        item.ack_error = 1;
      end
    end else if (opcode == 4'd3) begin
      item.ack_address_known = 1;
      item.ack_address = register;
      item.ack_mask = '1;
      case (register)
        8'h00: item.ack_value = ID_VALUE;
        8'h01: item.ack_value = cfg_stripe;
        8'h02: item.ack_value = cfg_member_limit;
        8'h03: begin
          item.ack_mask = '0;
          if (status_quiescent) begin
            item.ack_value = {16'h0, 8'h00, 8'(REORDER_BLOCKS)};
            item.ack_mask = 32'hffff_00ff;
            if (tracker_entries >= 0) begin
              item.ack_value[15:8] = 8'(tracker_entries > 255 ? 255 : tracker_entries);
              item.ack_mask[15:8] = 8'hff;
            end else begin
              item.learn_entries = 1;
            end
          end else if (status_expected_mask != '0) begin
            item.ack_value = status_expected_value;
            item.ack_mask = status_expected_mask;
            if (status_entries_slack > 0) begin
              item.ack_mask[15:8] = 8'h00;
              item.entries_low = int'(status_expected_value[15:8]);
              item.entries_high = item.entries_low + status_entries_slack;
            end
            status_expected_mask = '0;
            status_entries_slack = 0;
          end else if (status_entries_expected >= 0) begin
            item.ack_value[15:8] = 8'(status_entries_expected);
            item.ack_mask[15:8] = 8'hff;
            status_entries_expected = -1;
          end
        end
        8'h04, 8'h05: begin
          item.count_register = int'(register) - 4;
          item.ack_mask = '0;
        end
        default: begin
          if (register >= 8'h10 && register <= 8'h17)
            item.ack_value = cfg_failed[register - 8'h10];
          else begin
            item.ack_error = 1;
            item.ack_value = '0;
          end
        end
      endcase
    end else begin
      item.ack_error = 1;
      item.ack_mask = '1;
    end
    items.push_back(item);
  endfunction

  function automatic void model_core_reset();
    ret_head = items.size();
    ret_line = 0;
    cfg_stripe = 32'h0;
    cfg_member_limit = 32'h3;
    for (int n = 0; n < 8; n++)
      cfg_failed[n] = 32'h0;
    for (int n = 0; n < 128; n++)
      tag_owner[n] = -1;
    count_events.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int register_index = 0; register_index < 2; register_index++) begin
        count_clear_accept[register_index][lane] = $realtime;
        count_clear_return[register_index][lane] = $realtime;
      end
      lane_window[lane] = 0;
      flush_required[lane] = 1;
      flush_required_time[lane] = $realtime;
      for (int i = 0; i < lane_queue[lane].size(); i++)
        lane_queue[lane][i].item = -1;
      lane_current[lane].item = -1;
      forget_members(lane);
    end
    passthrough_item = -1;
  endfunction

  // member reads the engine no longer waits for after a reset
  function automatic void forget_members(int lane);
    for (int i = 0; i < lane_queue[lane].size(); i++)
      if (lane_queue[lane][i].counted) begin
        lane_queue[lane][i].counted = 0;
        members_in_flight--;
      end
    if (lane_busy[lane] && lane_current[lane].counted) begin
      lane_current[lane].counted = 0;
      members_in_flight--;
    end
  endfunction

  function automatic int member_limit();
    return (cfg_member_limit[3:0] == 4'd0) ? 1 : int'(cfg_member_limit[3:0]);
  endfunction

  // a unit whose last beat had not gone out when its lane was reset can never complete;
  // one that went out shortly before may still have been in the lane FIFO
  function automatic void model_lane_reset(int lane);
    for (int i = ret_head; i < items.size(); i++) begin
      if (items[i].kind <= KIND_SOFT && items[i].command_seen && int'(items[i].address.channel[3:2]) == lane) begin
        if (items[i].last_beat_time < 0.0) begin
          items[i].expect_error = 1;
          items[i].zero_ok = 1;
        end else if ($realtime - items[i].last_beat_time < 30.0) begin
          items[i].may_fail = 1;
          items[i].zero_ok = 1;
        end
      end
      if (items[i].kind == KIND_REBUILD && rebuild_on_lane(items[i].address, items[i].width, lane)) begin
        items[i].may_fail = 1;
        items[i].zero_ok = 1;
        tainted_keys[items[i].address] = 1;
      end
    end
    fail_cut_slots(lane);
    forget_members(lane);
    count_lane_reset(lane);
    lane_window[lane] = 1;
    flush_required[lane] = 1;
    flush_required_time[lane] = $realtime;
    passthrough_item = -1;
  endfunction

  // a member read that the reset cuts off, that waits behind it, or that goes out after it fails its page slot.
  // Only a page that one rebuild sub-read asked for in the whole run is judged, since that sub-read alone can hold
  // the slot.
  function automatic void fail_slot(page_t key);
    int count;
    int index;
    count = 0;
    index = -1;
    for (int i = 0; i < items.size(); i++)
      if (items[i].kind == KIND_REBUILD && items[i].address == key) begin
        count++;
        index = i;
      end
    if (count == 1 && index >= ret_head && !items[index].expect_error) begin
      items[index].expect_error = 1;
      cut_slots_judged++;
    end
  endfunction

  function automatic page_t member_key(page_t address, logic [7:0] tag);
    page_t key;
    key = address;
    key.channel = 4'((int'(address.channel) + 15 - int'(tag[3:0])) % 16);
    return key;
  endfunction

  function automatic void fail_cut_slots(int lane);
    transfer_t cut[$];
    cut = lane_queue[lane];
    if (lane_busy[lane])
      cut.push_back(lane_current[lane]);
    foreach (cut[n])
      if (cut[n].opcode == OP_MEMBER && cut[n].counted)
        fail_slot(member_key(cut[n].address, cut[n].tag));
  endfunction

  // a block is freed when its last line leaves the buffer, which may be a few lines ahead of the port
  localparam int FREED_LINES_IN_FLIGHT = 8;

  function automatic int lines_until_returned(int index);
    int lines;
    if (index < ret_head)
      return 0;
    lines = -ret_line;
    for (int i = ret_head; i <= index; i++)
      lines += (items[i].kind == KIND_ACK) ? 1 : 8;
    return lines;
  endfunction

  // unit commands: host order is kept within a lane, lanes may overtake each other

  function automatic int model_unit_command(int opcode, logic [7:0] tag, page_t address, logic [2:0] sector);
    int index;
    int lane;
    int expected_opcode;
    index = -1;
    lane = int'(address.channel[3:2]);
    for (int i = ret_head; i < items.size(); i++) begin
      if (items[i].kind > KIND_SOFT || items[i].command_seen || int'(items[i].address.channel[3:2]) != lane)
        continue;
      index = i;
      break;
    end
    if (index < 0) begin
      fail($sformatf("unit command (opcode %0d, tag %02h, %s sector %0d) matches no outstanding host read", opcode, tag,
                     page_text(address), sector));
      return -1;
    end
    expected_opcode = (items[index].kind == KIND_SOFT) ? OP_SOFT : OP_UNIT;
    if (opcode != expected_opcode || address != items[index].address || sector != items[index].sector)
      fail($sformatf("unit command opcode %0d %s sector %0d, expected opcode %0d %s sector %0d (host tag %03h)",
                     opcode, page_text(address), sector, expected_opcode, page_text(items[index].address),
                     items[index].sector, items[index].host_tag));
    if (tag[7])
      fail($sformatf("unit command tag %02h has bit 7 set", tag));
    else if (lines_until_returned(tag_owner[tag[6:0]]) > FREED_LINES_IN_FLIGHT)
      fail($sformatf("block %0d issued for host tag %03h while it still holds a unit of host tag %03h", tag[6:0],
                     items[index].host_tag, items[tag_owner[tag[6:0]]].host_tag));
    if (!tag[7])
      tag_owner[tag[6:0]] = index;
    items[index].tag = tag;
    items[index].command_seen = 1;
    if (lane_window[lane]) begin
      items[index].expect_error = 1;
      items[index].zero_ok = 1;
    end
    return index;
  endfunction

  function automatic void model_member_command(logic [7:0] tag, page_t address, logic [2:0] sector);
    int member;
    page_t key;
    bit found;
    member = int'(tag[3:0]);
    found = 0;
    if (tag[7] != 1'b1 || tag[4] != 1'b0 || member > 14)
      fail($sformatf("member command tag %02h is not {1, slot, 0, member 0 to 14}", tag));
    if (sector != 3'd0)
      fail($sformatf("member command for %s has sector %0d", page_text(address), sector));
    member_slot_seen = int'(tag[6:5]);
    member_slots_seen[tag[6:5]] = 1'b1;
    key = member_key(address, tag);
    if (rebuild_widths.exists(key)) begin
      for (int width = 2; width <= 16; width++)
        if (rebuild_widths[key][width - 1] && member <= width - 2)
          found = 1;
    end
    if (!found)
      fail($sformatf("member command (tag %02h, %s) belongs to no requested rebuild", tag, page_text(address)));
    if (lane_window[address.channel[3:2]]) begin
      tainted_keys[key] = 1;
      for (int i = ret_head; i < items.size(); i++)
        if (items[i].kind == KIND_REBUILD && items[i].address == key)
          items[i].may_fail = 1;
      fail_slot(key);
    end
  endfunction

  // flush tags are {f, sequence}. No reset clears the sequence, so each lane's is learnt from its first flush and
  // then steps once per flush. A flush at the port when core_rst_n falls counts as sent if cmd_ready is high at the
  // next core edge, although the port shows cmd_valid low by then, so the lane's next flush skips one.
  function automatic void model_core_reset_fall(int lane, bit flush_valid);
    flush_at_reset[lane] = flush_valid;
  endfunction

  function automatic void model_core_reset_edge(bit ready);
    for (int lane = 0; lane < 4; lane++) begin
      if (flush_at_reset[lane] && ready)
        flush_skips[lane]++;
      flush_at_reset[lane] = 0;
    end
  endfunction

  // the scan phase runs the engine on scan_clk, where the back-end sees no command
  function automatic void model_sequence_unknown();
    for (int lane = 0; lane < 4; lane++) begin
      flush_sequence_next[lane] = -1;
      flush_at_reset[lane] = 0;
      flush_skips[lane] = 0;
    end
  endfunction

  function automatic void model_flush_command(int lane, logic [7:0] tag);
    logic [3:0] expected;
    expected = 4'(flush_sequence_next[lane]);
    if (tag[7:4] != 4'hf)
      fail($sformatf("flush on lane %0d has tag %02h, outside f0 to ff", lane, tag));
    else if (flush_sequence_next[lane] >= 0 && tag[3:0] != expected + 4'(flush_skips[lane]))
      fail($sformatf("flush on lane %0d has tag %02h, expected %02h", lane, tag,
                     {4'hf, expected + 4'(flush_skips[lane])}));
    flush_sequence_next[lane] = (int'(tag[3:0]) + 1) % 16;
    flush_skips[lane] = 0;
    flush_latest_tag[lane] = tag;
    flush_answered[lane] = 0;
    lane_window[lane] = 0;
    flush_required[lane] = 0;
    flush_commands[lane]++;
    flush_command_time[lane] = $realtime;
  endfunction

  // only the answer to the latest flush opens the lane
  function automatic void model_flush_answer(int lane, int flush, logic [7:0] tag);
    flush_answers[lane]++;
    flush_answer_time[lane] = $realtime;
    if (flush == flush_commands[lane]) begin
      flush_answered[lane] = 1;
      if (trace)
        note($sformatf("lane %0d flush answer %02h", lane, tag));
    end else begin
      stale_answers[lane]++;
      if (trace)
        note($sformatf("lane %0d stale flush answer %02h, latest flush %02h", lane, tag, flush_latest_tag[lane]));
    end
  endfunction

  // lane fault counts

  // Each counted completion reaches its field between the launch of its last beat and a settle time, which is
  // cut short when its unit is returned. A packet reads the field at some edge between its acceptance and the
  // return of its acknowledgement, so the count it shows lies between the completions certainly in the field
  // and those that may be. A completion near a lane reset may never be counted.

  // beats that a lane discards while its flush is pending count in neither register
  function automatic bit count_open(int lane);
    return !flush_required[lane] && flush_answered[lane];
  endfunction

  function automatic void count_event(int register_index, int lane, int item, bit sure);
    count_event_t entry;
    entry.register_index = register_index;
    entry.lane = lane;
    entry.sent = $realtime;
    entry.settled = $realtime + COUNT_SETTLE_CYCLES * core_period;
    entry.sure = sure;
    entry.item = item;
    count_events.push_back(entry);
    count_last_event = $realtime;
    count_events_total[register_index]++;
  endfunction

  // called when the last beat of a completion goes out
  function automatic void count_completion(int lane, transfer_t transfer);
    if (transfer.opcode == OP_FLUSH || !count_open(lane))
      return;
    if (transfer.error_beats != '0)
      count_event(COUNT_FAILED, lane, transfer.drop == DROP_NO ? transfer.item : -1, 1);
    if (transfer.drop != DROP_NO)
      count_event(COUNT_DROPPED, lane, -1, transfer.drop == DROP_YES);
  endfunction

  function automatic void count_unit_returned(int index);
    foreach (count_events[i])
      if (count_events[i].item == index && count_events[i].settled > $realtime)
        count_events[i].settled = $realtime;
  endfunction

  // a completion whose last line may still be in the lane receiver when the core sees the reset
  function automatic void count_lane_reset(int lane);
    foreach (count_events[i])
      if (count_events[i].lane == lane && $realtime - count_events[i].sent < COUNT_CUT_NS)
        count_events[i].sure = 0;
  endfunction

  function automatic void count_bounds(int register_index, int lane, real accept_time, real return_time,
                                       output int low, output int high);
    low = 0;
    high = 0;
    foreach (count_events[i]) begin
      count_event_t entry;
      entry = count_events[i];
      if (entry.register_index != register_index || entry.lane != lane)
        continue;
      if (entry.sure && entry.sent >= count_clear_return[register_index][lane] && entry.settled <= accept_time)
        low++;
      if (entry.settled > count_clear_accept[register_index][lane] && entry.sent < return_time)
        high++;
    end
    if (low > 255)
      low = 255;
    if (high > 255)
      high = 255;
  endfunction

  function automatic string count_name(int register_index);
    return register_index == COUNT_FAILED ? "LANE_FAILED" : "LANE_DROPPED";
  endfunction

  // a write acknowledges the value sampled when it is applied, with the cleared fields at zero
  function automatic void check_count_ack(item_t item, logic [31:0] value);
    int low;
    int high;
    bit exact;
    exact = 1;
    for (int lane = 0; lane < 4; lane++) begin
      int field;
      field = int'(value[8 * lane +: 8]);
      if (item.count_clear[lane]) begin
        if (field != 0)
          fail($sformatf("%s write for host tag %03h clears lane %0d, acknowledged field %0d, expected 0",
                         count_name(item.count_register), item.host_tag, lane, field));
        continue;
      end
      count_bounds(item.count_register, lane, item.accept_time, $realtime, low, high);
      if (low != high)
        exact = 0;
      if (field < low || field > high)
        fail($sformatf("%s for host tag %03h gives %0d on lane %0d, expected %0d%s", count_name(item.count_register),
                       item.host_tag, field, lane, low, high == low ? "" : $sformatf(" to %0d", high)));
    end
    for (int lane = 0; lane < 4; lane++)
      if (item.count_clear[lane]) begin
        count_clear_accept[item.count_register][lane] = item.accept_time;
        count_clear_return[item.count_register][lane] = $realtime;
      end
    if (exact)
      count_acks_exact++;
    else
      count_acks_ranged++;
    count_acks[int'(item.host_tag)] = '{value: value, accept_time: item.accept_time};
    if (trace)
      note($sformatf("%s %08h for host tag %03h", count_name(item.count_register), value, item.host_tag));
  endfunction

  // return check

  function automatic string kind_text(int kind);
    case (kind)
      KIND_HEALTHY: return "healthy";
      KIND_PLAIN: return "plain";
      KIND_SOFT: return "soft";
      KIND_REBUILD: return "rebuild";
      default: return "ack";
    endcase
  endfunction

  function automatic logic [511:0] expected_line(item_t item, int line);
    if (item.kind == KIND_REBUILD)
      return rebuild_line(item.address, item.width, item.sector, line);
    return pattern_line(item.address, item.sector, line);
  endfunction

  function automatic string line_difference(logic [511:0] got, logic [511:0] expected);
    for (int i = 0; i < 16; i++)
      if (got[32 * i +: 32] !== expected[32 * i +: 32])
        return $sformatf("word %0d is %08h, expected %08h", i, got[32 * i +: 32], expected[32 * i +: 32]);
    return "equal";
  endfunction

  function automatic void check_unit(int index, bit error);
    item_t item;
    string where;
    item = items[index];
    where = $sformatf("%s unit, host tag %03h, %s sector %0d", kind_text(item.kind), item.host_tag,
                      page_text(item.address), item.sector);
    if (error && !item.expect_error && !item.may_fail)
      fail($sformatf("%s: error bit set on a unit that should complete", where));
    if (!error && item.expect_error)
      fail($sformatf("%s: error bit missing on a unit that cannot complete", where));
    for (int line = 0; line < 8; line++) begin
      logic [511:0] expected;
      bit strict;
      expected = expected_line(item, line);
      strict = !error || !(item.zero_ok || item.kind == KIND_REBUILD);
      if (unit_lines[line] === expected)
        continue;
      if (!strict && unit_lines[line] === '0)
        continue;
      fail($sformatf("%s line %0d: %s%s", where, line, line_difference(unit_lines[line], expected),
                     strict ? "" : " (nor zero)"));
    end
    units_returned++;
    count_unit_returned(index);
    if (error)
      failed_units_returned++;
    if (trace)
      note($sformatf("return %s unit host tag %03h sector %0d block %0d%s", kind_text(item.kind), item.host_tag,
                     item.sector, item.tag[6:0], error ? " with error" : ""));
  endfunction

  function automatic void model_return(logic [511:0] data, logic [15:0] tag);
    item_t item;
    if (ret_head >= items.size()) begin
      fail($sformatf("return beat (tag %04h) with nothing outstanding", tag));
      return;
    end
    item = items[ret_head];
    if (item.kind == KIND_ACK) begin
      if (tag !== {1'b1, item.ack_error, 2'b11, item.host_tag})
        fail($sformatf("acknowledgement tag %04h, expected %04h", tag, {1'b1, item.ack_error, 2'b11, item.host_tag}));
      if (data[511:40] !== '0)
        fail($sformatf("acknowledgement for host tag %03h has nonzero data above bit 39", item.host_tag));
      if (item.ack_address_known && data[39:32] !== item.ack_address)
        fail($sformatf("acknowledgement for host tag %03h has address %02h, expected %02h", item.host_tag,
                       data[39:32], item.ack_address));
      if ((data[31:0] & item.ack_mask) !== (item.ack_value & item.ack_mask))
        fail($sformatf("acknowledgement for host tag %03h (address %02h) has value %08h, expected %08h under mask %08h",
                       item.host_tag, item.ack_address, data[31:0], item.ack_value, item.ack_mask));
      if (item.entries_low >= 0 && (int'(data[15:8]) < item.entries_low || int'(data[15:8]) > item.entries_high))
        fail($sformatf("STATUS for host tag %03h gives %0d free tracker entries, expected %0d to %0d", item.host_tag,
                       data[15:8], item.entries_low, item.entries_high));
      if (item.count_register >= 0)
        check_count_ack(item, data[31:0]);
      if (item.learn_entries) begin
        tracker_entries = int'(data[15:8]);
        if (tracker_entries < 32 || tracker_entries > 128)
          fail($sformatf("STATUS gives %0d free tracker entries at rest, outside 32 to 128", tracker_entries));
      end
      acks_returned++;
      ret_head++;
      ret_line = 0;
      return;
    end
    if (tag[15] !== 1'b0 || tag[11:0] !== item.host_tag || tag[12] !== (ret_line == 7) ||
        tag[13] !== (ret_line == 7 && item.read_last) || (ret_line != 7 && tag[14] !== 1'b0))
      fail($sformatf("line %0d of %s unit (host tag %03h, sector %0d): tag %04h, expected %01b0%01b%01b %03h", ret_line,
                     kind_text(item.kind), item.host_tag, item.sector, tag, 1'b0, ret_line == 7 && item.read_last,
                     ret_line == 7, item.host_tag));
    unit_lines[ret_line] = data;
    lines_returned++;
    if (ret_line == 7) begin
      check_unit(ret_head, tag[14] === 1'b1);
      ret_head++;
      ret_line = 0;
    end else begin
      ret_line++;
    end
  endfunction

  // pass-through: from the rx edge that captures beat 3 of a healthy unit that is next in order,
  // with the other lanes quiet, to the core edge that puts its first line on ret_data

  localparam real PASSTHROUGH_LIMIT = 14.0;

  function automatic void passthrough_capture(int lane, int index, real capture_time);
    if (index < 0 || index != ret_head || ret_line != 0 || !ret_ready_now || reset_active)
      return;
    if (items[index].kind != KIND_HEALTHY || items[index].expect_error || items[index].may_fail)
      return;
    for (int other = 0; other < 4; other++)
      if (other != lane && lane_busy[other])
        return;
    passthrough_item = index;
    passthrough_start = capture_time;
  endfunction

  function automatic void passthrough_return(int index, int line);
    real cycles;
    if (passthrough_item < 0 || index != passthrough_item)
      return;
    if (line == 0) begin
      cycles = ($realtime - passthrough_start) / core_period - 1.0;
      passthrough_samples++;
      if (cycles > passthrough_worst)
        passthrough_worst = cycles;
      if (cycles > PASSTHROUGH_LIMIT)
        fail($sformatf("pass-through of host tag %03h took %0.1f core cycles, limit %0.0f", items[index].host_tag,
                       cycles, PASSTHROUGH_LIMIT));
    end
    passthrough_item = -1;
  endfunction

  // host side helpers

  logic [11:0] next_host_tag = 12'h001;
  int next_block = 1;

  function automatic logic [11:0] take_tag();
    logic [11:0] tag;
    tag = next_host_tag;
    next_host_tag = next_host_tag + 12'd1;
    return tag;
  endfunction

  function automatic void send_read(page_t address, int first, int count);
    request_queue.push_back(host_read_packet(take_tag(), address, first, count));
  endfunction

  function automatic void send_write(logic [7:0] register, logic [31:0] value);
    request_queue.push_back(config_write_packet(take_tag(), register, value));
  endfunction

  function automatic void send_read_register(logic [7:0] register);
    request_queue.push_back(config_read_packet(take_tag(), register));
  endfunction

  function automatic logic [11:0] send_count_read(int register_index);
    logic [11:0] tag;
    tag = take_tag();
    request_queue.push_back(config_read_packet(tag, 8'(4 + register_index)));
    return tag;
  endfunction

  function automatic logic [11:0] send_count_write(int register_index, logic [31:0] value);
    logic [11:0] tag;
    tag = take_tag();
    request_queue.push_back(config_write_packet(tag, 8'(4 + register_index), value));
    return tag;
  endfunction

  function automatic logic [31:0] failed_entry(bit rebuild, int channel, int die, int plane, logic [7:0] mask);
    return {12'h0, mask, 2'(plane), 4'(die), 4'(channel), rebuild, 1'b1};
  endfunction

  function automatic page_t random_page(int channel);
    page_t address;
    address.channel = 4'(channel);
    address.die = 4'($urandom);
    address.plane = 2'($urandom);
    address.block = 12'($urandom);
    address.page = 10'($urandom);
    return address;
  endfunction

  // fresh page on a failed plane
  function automatic page_t fresh_page(int channel, int die, int plane);
    page_t address;
    address.channel = 4'(channel);
    address.die = 4'(die);
    address.plane = 2'(plane);
    address.block = 12'(next_block);
    address.page = 10'($urandom);
    next_block = next_block + 1;
    return address;
  endfunction

  function automatic int outstanding();
    return items.size() - ret_head;
  endfunction

  function automatic bit backend_idle();
    for (int lane = 0; lane < 4; lane++)
      if (lane_busy[lane] || lane_queue[lane].size() != 0)
        return 0;
    return 1;
  endfunction

endpackage
