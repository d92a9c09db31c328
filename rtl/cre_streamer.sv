module cre_streamer
  import cre_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_reset,

  input  logic              ack_valid,
  output logic              ack_ready,
  input  logic [11:0]       ack_tag,
  input  logic              ack_error,
  input  logic [7:0]        ack_address,
  input  logic [31:0]       ack_value,
  input  logic [7:0]        alloc_count,

  input  logic              head_valid,
  input  logic [11:0]       head_tag,
  input  logic              head_read_last,
  input  logic [3:0]        head_count,
  input  logic              head_zero,
  input  logic              head_error,
  output logic              head_done,
  input  logic              release_ready,

  output logic              read_valid,
  output logic [2:0]        read_line,
  input  logic [1:0]        read_group,
  input  logic              read_ready,
  input  logic [3:0][511:0] group_rdata,

  output logic [511:0]      ret_data,
  output logic [15:0]       ret_tag,
  output logic              ret_valid,
  input  logic              ret_ready
);

  // Items between the issue and the port: the address stage, the macro
  // stage, the return register, three queue entries, the skid register and
  // the port register. Five credits keep one line a cycle moving while
  // ret_ready is high, and every issued item still has an entry when
  // ret_ready stays low.
  localparam int CREDITS = 5;
  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic [11:0] tag;
    logic        error;
    logic [7:0]  address;
    logic [31:0] value;
    logic [7:0]  units;
  } ack_entry_t;

  // acknowledgement fifo
  ack_entry_t ack_fifo [4];
  logic [1:0] ack_write_pointer;
  logic [1:0] ack_read_pointer;
  logic [2:0] ack_count;
  ack_entry_t ack_head;
  logic       ack_push;
  logic       ack_pop;

  assign ack_ready = !core_reset && ack_count != 3'd4;
  assign ack_push = ack_valid && ack_ready;
  assign ack_head = ack_fifo[ack_read_pointer];

  always_ff @(posedge core_clk) begin
    if (ack_push) begin
      ack_fifo[ack_write_pointer] <= '{tag: ack_tag, error: ack_error, address: ack_address, value: ack_value, units: alloc_count};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_write_pointer <= '0;
      ack_read_pointer <= '0;
      ack_count <= '0;
    end else begin
      if (ack_push) begin
        ack_write_pointer <= ack_write_pointer + 2'd1;
      end
      if (ack_pop) begin
        ack_read_pointer <= ack_read_pointer + 2'd1;
      end
      ack_count <= ack_count + {2'b0, ack_push} - {2'b0, ack_pop};
    end
  end

  // issue
  logic [2:0] line;
  logic [7:0] units_issued;
  logic [2:0] outstanding;
  logic       room;
  logic       line_present;
  logic       ack_issue;
  logic       zero_issue;
  logic       read_issue;
  logic       line_issue;
  logic       issue;
  logic       output_pop;
  logic       last_line;

  assign room = outstanding != 3'(CREDITS);
  assign line_present = head_valid && {1'b0, line} < head_count;
  assign last_line = line == 3'd7;

  // An acknowledgement waits for every unit allocated before its push, and
  // only goes out between units.
  assign ack_issue = room && ack_count != 3'd0 && ack_head.units == units_issued && line == 3'd0;
  // the last line waits while the previous block is still being released
  assign read_valid = room && !ack_issue && line_present && (release_ready || !last_line);
  assign read_line = line;
  assign read_issue = read_valid && read_ready;
  assign zero_issue = room && !ack_issue && head_valid && !line_present && head_zero && (release_ready || !last_line);
  assign line_issue = read_issue || zero_issue;
  assign issue = ack_issue || line_issue;
  assign ack_pop = ack_issue;
  assign head_done = line_issue && last_line;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      line <= '0;
      units_issued <= '0;
      outstanding <= '0;
    end else begin
      if (line_issue) begin
        line <= line + 3'd1;
      end
      if (head_done) begin
        units_issued <= units_issued + 8'd1;
      end
      outstanding <= outstanding + {2'b0, issue} - {2'b0, output_pop};
    end
  end

  // address and macro stages
  logic        address_valid;
  logic [4:0]  address_select;
  logic [15:0] address_tag;
  logic [39:0] address_payload;
  logic        macro_valid;
  logic [4:0]  macro_select;
  logic [15:0] macro_tag;
  logic [39:0] macro_payload;
  logic [4:0]  issue_select;
  logic [15:0] issue_tag;

  always_comb begin
    issue_select = '0;
    if (ack_issue) begin
      issue_select[4] = 1'b1;
    end else if (line_present) begin
      issue_select[{1'b0, read_group}] = 1'b1;
    end
  end

  always_comb begin
    issue_tag = '0;
    if (ack_issue) begin
      issue_tag[11:0] = ack_head.tag;
      issue_tag[RET_UNIT_LAST] = 1'b1;
      issue_tag[RET_READ_LAST] = 1'b1;
      issue_tag[RET_ERROR] = ack_head.error;
      issue_tag[RET_ACK] = 1'b1;
    end else begin
      issue_tag[11:0] = head_tag;
      issue_tag[RET_UNIT_LAST] = last_line;
      issue_tag[RET_READ_LAST] = last_line && head_read_last;
      issue_tag[RET_ERROR] = last_line && head_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      macro_valid <= address_valid;
    end
  end

  // The address stage loads on every cycle with room, not on the issue, so the late macro
  // grant reaches only address_valid. Its fields are used only with address_valid.
  always_ff @(posedge core_clk) begin
    if (room) begin
      address_select <= issue_select;
      address_tag <= issue_tag;
      address_payload <= {ack_head.address, ack_head.value};
    end
    if (address_valid) begin
      macro_select <= address_select;
      macro_tag <= address_tag;
      macro_payload <= address_payload;
    end
  end

  // return register
  logic         return_valid;
  logic [511:0] return_data;
  logic [15:0]  return_tag;
  logic [511:0] selected_data;

  always_comb begin
    selected_data = {472'b0, macro_payload & {40{macro_select[4]}}};
    for (int group = 0; group < 4; group++) begin
      selected_data = selected_data | (group_rdata[group] & {512{macro_select[group]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= macro_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (macro_valid) begin
      return_data <= selected_data;
      return_tag <= macro_tag;
    end
  end

  // return queue
  // Entries leave the queue, or the return register when the queue is empty, into the output
  // skid buffer whenever its skid register is empty, so ret_ready reaches only the port
  // register and the two valid flags.
  logic [511:0] queue_data [QUEUE_DEPTH];
  logic [15:0]  queue_tag [QUEUE_DEPTH];
  logic [1:0]   queue_write_pointer;
  logic [1:0]   queue_read_pointer;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_empty;
  logic         port_in_valid;
  logic         port_in_fire;
  logic [511:0] port_in_data;
  logic [15:0]  port_in_tag;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [15:0]  skid_tag;
  logic         port_valid;
  logic         port_load;

  assign queue_empty = queue_count == 3'd0;
  assign port_in_valid = !queue_empty || return_valid;
  assign port_in_fire = port_in_valid && !skid_valid;
  assign port_in_data = queue_empty ? return_data : queue_data[queue_read_pointer];
  assign port_in_tag = queue_empty ? return_tag : queue_tag[queue_read_pointer];
  assign queue_pop = !queue_empty && !skid_valid;
  assign queue_push = return_valid && !(queue_empty && !skid_valid);

  function automatic logic [1:0] queue_next(input logic [1:0] pointer);
    return pointer == 2'(QUEUE_DEPTH - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue_data[queue_write_pointer] <= return_data;
      queue_tag[queue_write_pointer] <= return_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_next(queue_write_pointer);
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_next(queue_read_pointer);
      end
      queue_count <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};
    end
  end

  // output skid buffer
  assign port_load = !port_valid || ret_ready;
  assign output_pop = port_valid && ret_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid || port_in_fire;
      skid_valid <= 1'b0;
    end else if (port_in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid_data <= port_in_data;
      skid_tag <= port_in_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_load) begin
      ret_data <= skid_valid ? skid_data : port_in_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ret_tag <= '0;
    end else if (port_load) begin
      ret_tag <= skid_valid ? skid_tag : port_in_tag;
    end
  end

  // the reset synchronizer asserts asynchronously, so the port closes as soon as core_rst_n falls
  assign ret_valid = port_valid && !core_reset;

endmodule
