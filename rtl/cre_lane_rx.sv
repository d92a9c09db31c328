module cre_lane_rx #(
  parameter int LANE = 0
) (
  input  logic         rx_clk,
  input  logic         core_clk,
  input  logic         lane_rst_n,
  input  logic         core_reset,
  input  logic         core_reset_synchronous,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [127:0] lane_data,
  input  logic [15:0]  lane_sideband,
  input  logic         line_ready,
  input  logic         flush_owed,
  input  logic         flush_sent,
  output logic [3:0]   lane_credit,
  output logic         line_valid,
  output logic [511:0] line_data,
  output logic [7:0]   line_tag,
  output logic [5:0]   line_index,
  output logic [1:0]   line_group,
  output logic         line_last,
  output logic         line_error,
  output logic         abort,
  output logic [3:0]   reset_count,
  output logic         flush_pending,
  output logic [3:0]   flush_sequence,
  output logic         lane_ready
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 140;

  // entry fields: data, then sideband bits 12 down to 1
  localparam int FIELD_FIRST = 127 + cre_pkg::SB_FIRST;
  localparam int FIELD_LAST = 127 + cre_pkg::SB_LAST;
  localparam int FIELD_ERROR = 127 + cre_pkg::SB_ERROR;
  localparam int FIELD_FLUSH = 127 + cre_pkg::SB_FLUSH;
  localparam int FIELD_TAG = 127 + cre_pkg::SB_TAG_LSB;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic                   rx_reset;
  logic [127:0]           capture_data;
  logic [12:0]            capture_sideband;
  logic                   capture_enabled;
  logic                   write_enable;
  logic [3:0]             write_address;
  logic [3:0]             write_gray;
  logic                   stopped_rx;
  logic                   clear_request;
  logic                   clear_done;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0]       entry_clk;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  logic                   lane_rst_n_core;
  logic                   lane_reset;
  logic                   lane_reset_seen;
  logic                   read_stopped;
  logic                   clear_acknowledged;
  logic                   lane_down;
  logic [3:0]             write_gray_core;
  logic [3:0]             read_address;
  logic [3:0]             read_gray;
  logic                   fifo_filled;
  logic                   assembler_open;
  logic                   read_enable;
  logic [3:0]             credit_limit;
  logic                   credit_step;

  logic                   beat_valid;
  logic [ENTRY_WIDTH-1:0] beat;
  logic                   flush_answer;
  logic                   flush_match;
  logic [3:0]             flush_latest;
  logic                   beat_accept;
  logic [1:0]             beat_position;
  logic [1:0]             place;
  logic [5:0]             line_number;
  logic [5:0]             line_number_now;
  logic                   line_close;
  logic                   line_load;
  logic                   line_bypass;
  logic                   slot_full;
  logic [511:0]           slot_data;
  logic [7:0]             slot_tag;
  logic [5:0]             slot_index;
  logic [1:0]             slot_group;
  logic                   slot_last;
  logic                   slot_error;
  logic                   error_seen;
  logic                   error_now;

  logic                   unused_reserved;
  logic                   unused_lane;

  // sideband bits 15 to 13 are reserved zero and have no capture flops
  assign unused_reserved = ^lane_sideband[15:13];
  assign unused_lane = LANE[0];

  // rx domain

  cre_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n(lane_rst_n),
    .scan_mode(scan_mode),
    .reset(rx_reset)
  );

  // capture bank
  // The capture flops have neither reset nor enable, so every bit of the lane has the same
  // pin-to-D path. The lane reset qualifies a captured beat one stage later instead.
  always_ff @(posedge rx_clk) begin
    capture_data <= lane_data;
    capture_sideband <= lane_sideband[12:0];
  end

  always_ff @(posedge rx_clk) begin
    capture_enabled <= !rx_reset;
  end

  assign write_enable = capture_enabled && capture_sideband[cre_pkg::SB_VALID];

  // write pointer
  // The pointer is cleared only while the core side reports that it has stopped reading, never
  // by the lane reset directly, so the read side never sees the pointer jump. The acknowledge
  // follows the clear by one edge because it crosses on a synchronizer of its own.
  assign clear_request = stopped_rx && !clear_done;

  always_ff @(posedge rx_clk) begin
    if (clear_request) begin
      write_address <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_address <= write_address + 4'd1;
      write_gray <= to_gray(write_address + 4'd1);
    end
  end

  always_ff @(posedge rx_clk) begin
    clear_done <= !rx_reset && stopped_rx && (clear_done || write_gray == '0);
  end

  cre_sync u_stopped_sync (
    .clk(rx_clk),
    .d(read_stopped),
    .q(stopped_rx)
  );

  // fifo entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = write_enable && write_address == 4'(i);

    cre_clock_gate u_entry_gate (
      .clk(rx_clk),
      .enable(entry_write[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {capture_sideband[12:1], capture_data};
    end

    assign entry[i] = stored;
  end

  // core domain

  // lane reset seen by the core
  cre_sync u_lane_reset_sync (
    .clk(core_clk),
    .d(lane_rst_n),
    .q(lane_rst_n_core)
  );

  cre_reset_mux u_lane_reset_bypass (
    .functional_reset(!lane_rst_n_core),
    .scan_reset(!lane_rst_n),
    .scan_mode(scan_mode),
    .reset(lane_reset)
  );

  always_ff @(posedge core_clk) begin
    lane_reset_seen <= lane_reset;
  end

  assign abort = lane_reset && !lane_reset_seen;

  // The count is cleared only while both resets are asserted, as at power-up. A lane reset
  // during a core reset can then leave it unchanged, which is safe because no unit is issued
  // on the lane before its flush answer. The core reset that clears it is the synchronously
  // asserted copy, because core_rst_n does not reset the count.
  always_ff @(posedge core_clk) begin
    if (lane_reset && core_reset_synchronous) begin
      reset_count <= '0;
    end else if (abort) begin
      reset_count <= reset_count + 4'd1;
    end
  end

  // stop handshake
  cre_sync u_clear_sync (
    .clk(core_clk),
    .d(clear_done),
    .q(clear_acknowledged)
  );

  always_ff @(posedge core_clk) begin
    if (lane_reset) begin
      read_stopped <= 1'b1;
    end else if (clear_acknowledged) begin
      read_stopped <= 1'b0;
    end
  end

  assign lane_down = lane_reset || read_stopped;
  assign lane_ready = !lane_down;

  // read pointer
  cre_sync #(
    .WIDTH(4)
  ) u_write_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign fifo_filled = read_gray != write_gray_core;

  // Reading stops while a line could be left in the slot behind the output line next cycle, so
  // the beat register never has to hold and line_ready stays out of the read path.
  assign assembler_open = !(slot_full && line_valid) && !(line_close && (slot_full || line_valid));

  // the pointers survive a core reset, so they stop on its synchronously asserted copy
  assign read_enable = fifo_filled && assembler_open && !lane_down && !core_reset_synchronous;

  always_ff @(posedge core_clk) begin
    if (lane_down) begin
      read_address <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_address <= read_address + 4'd1;
      read_gray <= to_gray(read_address + 4'd1);
    end
  end

  // credit count
  // The count grants credit until it equals the read pointer less one, so no separate count of
  // owed credit is kept. The step is closed as soon as core_rst_n falls and changes one Gray bit
  // of the count and nothing else, so an assertion close to an edge leaves the old or the new count.
  always_ff @(posedge core_clk) begin
    if (lane_down) begin
      credit_limit <= to_gray(4'd15);
    end else if (read_enable) begin
      credit_limit <= read_gray;
    end
  end

  assign credit_step = credit_limit != lane_credit && !lane_down && !core_reset;

  // The count is held inverted because the kit's flops have only an inverted output, so the
  // pins are driven straight from the flops with no gate after them.
  logic [3:0] credit_inverted;

  always_ff @(posedge core_clk) begin
    if (lane_down) begin
      credit_inverted <= '1;
    end else if (credit_step) begin
      credit_inverted <= ~to_gray(from_gray(lane_credit) + 4'd1);
    end
  end

  assign lane_credit = ~credit_inverted;

  // read register
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      beat <= entry[read_address];
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_down || core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_enable;
    end
  end

  // flush sequence
  // No reset clears the sequence, because the back-end may owe the answer to any flush sent before
  // a reset, core and lane reset together included; its value after power-up is arbitrary. It steps
  // at the edge at which a flush of the lane leaves the command port. No flush of the lane enters
  // the command port while another is held there, so the next flush carries the new sequence, and
  // the latest flush sent is the sequence less one.
  always_ff @(posedge core_clk) begin
    if (flush_sent) begin
      flush_sequence <= flush_sequence + 4'd1;
    end
  end

  assign flush_latest = flush_sequence - 4'd1;

  // flush state
  // Only the answer to the latest flush sent ends the flush, and none while the lane has a flush to
  // send or held at the command port. Any other flush answer is stale and is dropped like a beat.
  assign flush_answer = beat[FIELD_FLUSH];
  assign flush_match = flush_answer && !flush_owed && beat[FIELD_TAG +: 8] == {cre_pkg::FLUSH_PREFIX, flush_latest};

  always_ff @(posedge core_clk) begin
    if (lane_down || core_reset) begin
      flush_pending <= 1'b1;
    end else if (beat_valid && flush_match) begin
      flush_pending <= 1'b0;
    end
  end

  // line assembler
  assign beat_accept = beat_valid && !flush_pending && !flush_answer;
  assign place = beat[FIELD_FIRST] ? 2'd0 : beat_position;
  assign line_number_now = beat[FIELD_FIRST] ? 6'd0 : line_number;
  assign line_close = beat_accept && place == 2'd3;
  assign line_load = slot_full && !line_valid;
  assign line_bypass = line_close && !slot_full && !line_valid;

  // an error on any beat fails the whole completion, so it is carried to every later line
  assign error_now = beat[FIELD_ERROR] || (error_seen && !beat[FIELD_FIRST]);

  always_ff @(posedge core_clk) begin
    if (lane_down || core_reset) begin
      error_seen <= 1'b0;
    end else if (beat_accept) begin
      error_seen <= error_now && !beat[FIELD_LAST];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (beat_accept && place == 2'(p)) begin
        slot_data[128 * p +: 128] <= beat[127:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (line_close) begin
      slot_tag <= beat[FIELD_TAG +: 8];
      slot_index <= line_number_now;
      slot_group <= beat[FIELD_TAG +: 2] + line_number_now[1:0];
      slot_last <= beat[FIELD_LAST];
      slot_error <= error_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_down || core_reset) begin
      beat_position <= '0;
      line_number <= '0;
    end else if (line_close) begin
      beat_position <= '0;
      line_number <= beat[FIELD_LAST] ? 6'd0 : line_number_now + 6'd1;
    end else if (beat_accept) begin
      beat_position <= place + 2'd1;
      line_number <= line_number_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_down || core_reset) begin
      slot_full <= 1'b0;
    end else if (line_close && !line_bypass) begin
      slot_full <= 1'b1;
    end else if (line_load) begin
      slot_full <= 1'b0;
    end
  end

  // line output register
  // The line leaves through its own register, placed beside the reorder array, which loads only
  // while empty so that line_ready reaches line_valid alone. A line that closes while no line
  // waits goes straight in with its last beat.
  always_ff @(posedge core_clk) begin
    if (lane_down || core_reset) begin
      line_valid <= 1'b0;
    end else if (line_load || line_bypass) begin
      line_valid <= 1'b1;
    end else if (line_ready) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (line_load) begin
      line_data <= slot_data;
      line_tag <= slot_tag;
      line_index <= slot_index;
      line_group <= slot_group;
      line_last <= slot_last;
      line_error <= slot_error;
    end else if (line_bypass) begin
      line_data <= {beat[127:0], slot_data[383:0]};
      line_tag <= beat[FIELD_TAG +: 8];
      line_index <= line_number_now;
      line_group <= beat[FIELD_TAG +: 2] + line_number_now[1:0];
      line_last <= beat[FIELD_LAST];
      line_error <= error_now;
    end
  end

endmodule
