module cre_tb_host
  import cre_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [95:0]  req_data,
  output logic         req_valid,
  input  logic         req_ready,
  input  logic [511:0] ret_data,
  input  logic [15:0]  ret_tag,
  input  logic         ret_valid,
  output logic         ret_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  bit ret_waiting = 0;
  logic [511:0] held_data = '0;
  logic [15:0] held_tag = '0;
  bit was_in_reset = 0;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    ret_ready = 1'b0;
  end

  always @(posedge core_clk) begin
    bit accepted;
    bit next_ready;

    if (!bench_armed) begin
      req_valid <= 1'($urandom);
      req_data <= {$urandom, $urandom, $urandom};
      ret_ready <= 1'($urandom);
      ret_waiting = 0;
      was_in_reset = 0;
    end else begin

      // request handshake
      accepted = core_rst_n && req_valid && req_ready === 1'b1;
      if (accepted) begin
        if (request_queue.size() == 0)
          fail("request accepted while the host drove no packet");
        else begin
          if (trace)
            note($sformatf("request %024h", request_queue[0]));
          model_request(request_queue.pop_front());
        end
      end

      // return stability and handshake
      if (ret_waiting && core_rst_n && !was_in_reset) begin
        if (ret_valid !== 1'b1)
          fail("ret_valid fell before ret_ready was high");
        else if (ret_data !== held_data || ret_tag !== held_tag)
          fail("ret_data or ret_tag changed while ret_valid was high and ret_ready low");
      end
      if (core_rst_n && ret_valid === 1'b1 && ret_ready) begin
        passthrough_return(ret_head, ret_line);
        model_return(ret_data, ret_tag);
      end
      ret_waiting = core_rst_n && ret_valid === 1'b1 && !ret_ready;
      held_data = ret_data;
      held_tag = ret_tag;
      if (!ret_ready)
        passthrough_item = -1;

      // drive the next cycle
      next_ready = chance(ret_ready_percent);
      ret_ready <= next_ready;
      ret_ready_now = next_ready;
      if (req_valid && !accepted && request_queue.size() != 0) begin
        req_valid <= 1'b1;
        req_data <= request_queue[0];
      end else if (request_queue.size() != 0 && !chance(req_gap_percent)) begin
        req_valid <= 1'b1;
        req_data <= request_queue[0];
      end else begin
        req_valid <= 1'b0;
        req_data <= {$urandom, $urandom, $urandom};
      end
      was_in_reset = !core_rst_n;
    end
  end

endmodule
