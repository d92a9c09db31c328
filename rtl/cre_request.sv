module cre_request
  import cre_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [95:0] req_data,
  input  logic        req_valid,
  output logic        req_ready,

  output logic        hr_valid,
  input  logic        hr_ready,
  output logic [11:0] hr_tag,
  output logic [3:0]  hr_channel,
  output logic [3:0]  hr_die,
  output logic [1:0]  hr_plane,
  output logic [11:0] hr_block,
  output logic [9:0]  hr_page,
  output logic [2:0]  hr_first,
  output logic [2:0]  hr_last_sector,
  input  logic        splitter_idle,

  output logic [3:0]  cfg_stripe_width,
  output logic [3:0]  cfg_member_limit,
  output logic [FAILED_ENTRIES-1:0][19:0] cfg_failed,

  input  logic [7:0]  free_blocks,
  input  logic [7:0]  free_entries,
  input  logic [3:0]  busy_slots,
  input  logic [3:0]  flush_pending,
  input  logic [31:0] lane_failed,
  input  logic [31:0] lane_dropped,
  output logic [3:0]  failed_clear,
  output logic [3:0]  dropped_clear,

  output logic        ack_valid,
  input  logic        ack_ready,
  output logic [11:0] ack_tag,
  output logic        ack_error,
  output logic [7:0]  ack_address,
  output logic [31:0] ack_value
);

  // request skid buffer, holding only the opcode and the low 50 bits that
  // some opcode uses
  logic [53:0] req_used;
  logic [53:0] head_data;
  logic        head_valid;
  logic [53:0] skid_data;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        req_open;
  logic        head_pop;
  logic        req_accept;
  logic        unused_request;

  // the reset synchronizer asserts asynchronously, so the port closes as soon as core_rst_n falls
  assign req_ready = req_open && !reset;
  assign req_accept = req_valid && req_ready;
  assign req_used = {req_data[95:92], req_data[49:0]};
  assign unused_request = ^req_data[91:50];

  always_comb begin
    skid_valid_next = skid_valid;
    if (!head_valid || head_pop) begin
      skid_valid_next = 1'b0;
    end else if (req_accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_open <= 1'b0;
    end else begin
      if (!head_valid || head_pop) begin
        head_valid <= skid_valid || req_accept;
      end
      skid_valid <= skid_valid_next;
      req_open <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      head_data <= skid_valid ? skid_data : req_used;
    end
    if (head_valid && !head_pop && req_accept) begin
      skid_data <= req_used;
    end
  end

  // decode
  logic [3:0] opcode;
  logic [7:0] address;
  logic [19:0] write_data;
  logic is_read;
  logic is_write;
  logic is_cfg_read;
  logic failed_address;
  logic count_address;
  logic write_ok;
  logic read_ok;
  logic cfg_go;

  assign opcode = head_data[53:50];
  assign address = head_data[19:12];
  assign write_data = head_data[39:20];
  assign is_read = opcode == REQ_HOST_READ;
  assign is_write = opcode == REQ_CFG_WRITE;
  assign is_cfg_read = opcode == REQ_CFG_READ;
  assign failed_address = address[7:3] == CFG_FAILED_BASE[7:3];
  assign count_address = address == CFG_LANE_FAILED || address == CFG_LANE_DROPPED;
  assign write_ok = address == CFG_STRIPE || address == CFG_MEMBER_LIMIT || count_address || failed_address;
  assign read_ok = address <= CFG_LANE_DROPPED || failed_address;

  // an acknowledgement still waiting holds every later request, so that no
  // unit of a later read can be allocated ahead of it
  assign cfg_go = head_valid && !is_read && splitter_idle && !ack_valid;
  assign hr_valid = head_valid && is_read && !ack_valid;
  assign head_pop = cfg_go || (hr_valid && hr_ready);

  // host read fields
  logic [3:0] last_sum;

  assign hr_tag = head_data[11:0];
  assign hr_channel = head_data[15:12];
  assign hr_die = head_data[19:16];
  assign hr_plane = head_data[21:20];
  assign hr_block = head_data[33:22];
  assign hr_page = head_data[43:34];
  assign hr_first = head_data[46:44];
  assign last_sum = {1'b0, head_data[46:44]} + {1'b0, head_data[49:47]};
  assign hr_last_sector = last_sum[3] ? 3'd7 : last_sum[2:0];

  // register read
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign status_value = {8'd0, flush_pending, busy_slots, free_entries, free_blocks};

  always_comb begin
    read_value = 32'd0;
    if (failed_address) begin
      read_value = {12'd0, cfg_failed[address[2:0]]};
    end else begin
      case (address)
        CFG_ID: read_value = ID_VALUE;
        CFG_STRIPE: read_value = {28'd0, cfg_stripe_width};
        CFG_MEMBER_LIMIT: read_value = {28'd0, cfg_member_limit};
        CFG_STATUS: read_value = status_value;
        CFG_LANE_FAILED: read_value = lane_failed;
        CFG_LANE_DROPPED: read_value = lane_dropped;
        default: read_value = 32'd0;
      endcase
    end
  end

  // register write
  logic [31:0] written_value;
  logic write_go;

  assign write_go = cfg_go && is_write && write_ok;

  always_comb begin
    written_value = 32'd0;
    if (failed_address) begin
      written_value = {12'd0, write_data[19:0]};
    end else if (count_address) begin
      for (int lane = 0; lane < 4; lane++) begin
        written_value[8 * lane +: 8] = write_data[lane] ? 8'd0 : read_value[8 * lane +: 8];
      end
    end else begin
      written_value = {28'd0, write_data[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_stripe_width <= 4'd0;
      cfg_member_limit <= 4'd3;
      cfg_failed <= '0;
    end else if (write_go) begin
      if (address == CFG_STRIPE) begin
        cfg_stripe_width <= write_data[3:0];
      end
      if (address == CFG_MEMBER_LIMIT) begin
        cfg_member_limit <= write_data[3:0];
      end
      if (failed_address) begin
        cfg_failed[address[2:0]] <= write_data[19:0];
      end
    end
  end

  // lane count clears, one bit a lane
  assign failed_clear = write_go && address == CFG_LANE_FAILED ? write_data[3:0] : 4'd0;
  assign dropped_clear = write_go && address == CFG_LANE_DROPPED ? write_data[3:0] : 4'd0;

  // acknowledgement
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= 1'b0;
    end else if (cfg_go) begin
      ack_valid <= 1'b1;
    end else if (ack_ready) begin
      ack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_go) begin
      ack_tag <= head_data[11:0];
      ack_address <= address;
      ack_error <= !(is_write && write_ok) && !(is_cfg_read && read_ok);
      if (is_write && write_ok) begin
        ack_value <= written_value;
      end else if (is_cfg_read && read_ok) begin
        ack_value <= read_value;
      end else begin
        ack_value <= 32'd0;
      end
    end
  end

endmodule
