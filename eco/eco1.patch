diff --git a/design.json b/design.json
index 05a83e9..9b1ace5 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/cre_rebuild.sv",
     "rtl/cre_streamer.sv",
     "rtl/cre_reorder.sv",
+    "rtl/cre_lane_counts.sv",
     "rtl/cre.sv"
   ],
   "inc": [],
diff --git a/rtl/cre.sv b/rtl/cre.sv
index d5dcd5f..c66fc5d 100644
--- a/rtl/cre.sv
+++ b/rtl/cre.sv
@@ -284,6 +284,10 @@ module cre
   logic        ack_error;
   logic [7:0]  ack_address;
   logic [31:0] ack_value;
+  logic [31:0] lane_failed;
+  logic [31:0] lane_dropped;
+  logic [3:0]  failed_clear;
+  logic [3:0]  dropped_clear;
 
   cre_request u_request (
     .clk(core_clock),
@@ -309,6 +313,10 @@ module cre
     .free_entries(free_entries),
     .busy_slots(busy_slots),
     .flush_pending(flush_pending),
+    .lane_failed(lane_failed),
+    .lane_dropped(lane_dropped),
+    .failed_clear(failed_clear),
+    .dropped_clear(dropped_clear),
     .ack_valid(ack_valid),
     .ack_ready(ack_ready),
     .ack_tag(ack_tag),
@@ -317,6 +325,27 @@ module cre
     .ack_value(ack_value)
   );
 
+  // lane fault counts
+  logic [3:0] failed_line;
+  logic [3:0] unit_dropped;
+  logic       member_dropped;
+  logic [1:0] member_dropped_lane;
+
+  assign failed_line = line_valid & line_ready & line_last & line_error;
+
+  cre_lane_counts u_lane_counts (
+    .clk(core_clock),
+    .reset(core_reset),
+    .failed_line(failed_line),
+    .unit_dropped(unit_dropped),
+    .member_dropped(member_dropped),
+    .member_dropped_lane(member_dropped_lane),
+    .failed_clear(failed_clear),
+    .dropped_clear(dropped_clear),
+    .lane_failed(lane_failed),
+    .lane_dropped(lane_dropped)
+  );
+
   // splitter
   logic        alloc_valid;
   logic        alloc_ready;
@@ -517,7 +546,9 @@ module cre
     .rb_last(rb_last),
     .abort(abort),
     .flush_pending(flush_pending),
-    .busy_slots(busy_slots)
+    .busy_slots(busy_slots),
+    .member_dropped(member_dropped),
+    .member_dropped_lane(member_dropped_lane)
   );
 
   // reorder buffer and return streamer
@@ -562,7 +593,8 @@ module cre
     .ret_tag(ret_tag),
     .ret_valid(ret_valid),
     .ret_ready(ret_ready),
-    .free_blocks(free_blocks)
+    .free_blocks(free_blocks),
+    .unit_dropped(unit_dropped)
   );
 
   // scan chains
diff --git a/rtl/cre_lane_counts.sv b/rtl/cre_lane_counts.sv
new file mode 100644
index 0000000..c526a14
--- /dev/null
+++ b/rtl/cre_lane_counts.sv
@@ -0,0 +1,83 @@
+module cre_lane_counts (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic [3:0]  failed_line,
+  input  logic [3:0]  unit_dropped,
+  input  logic        member_dropped,
+  input  logic [1:0]  member_dropped_lane,
+  input  logic [3:0]  failed_clear,
+  input  logic [3:0]  dropped_clear,
+  output logic [31:0] lane_failed,
+  output logic [31:0] lane_dropped
+);
+
+  logic [3:0] failed_event;
+  logic [3:0] unit_event;
+  logic [3:0] member_event;
+
+  // events
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      failed_event <= 4'd0;
+      unit_event <= 4'd0;
+      member_event <= 4'd0;
+    end else begin
+      failed_event <= failed_line;
+      unit_event <= unit_dropped;
+      member_event <= member_dropped ? 4'b0001 << member_dropped_lane : 4'd0;
+    end
+  end
+
+  // saturating counts
+  // Each step is added with its carries taken from the count's registers in parallel, and a clear
+  // from a write selects the events' own count in place of the sum, so that neither the carry chain
+  // nor the write's decode sets the counter's path.
+  function automatic logic [7:0] count_up(input logic [7:0] count, input logic one, input logic two);
+    logic [7:0] sum;
+    logic       carry_one;
+    logic       carry_two;
+    carry_one = count[0] & one;
+    carry_two = count[1] & (two | carry_one);
+    sum[0] = count[0] ^ one;
+    sum[1] = count[1] ^ two ^ carry_one;
+    sum[2] = count[2] ^ carry_two;
+    sum[3] = count[3] ^ (carry_two & count[2]);
+    sum[4] = count[4] ^ (carry_two & &count[3:2]);
+    sum[5] = count[5] ^ (carry_two & &count[4:2]);
+    sum[6] = count[6] ^ (carry_two & &count[5:2]);
+    sum[7] = count[7] ^ (carry_two & &count[6:2]);
+    return carry_two && &count[7:2] ? 8'd255 : sum;
+  endfunction
+
+  logic [3:0][7:0] failed_next;
+  logic [3:0][7:0] dropped_next;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (failed_clear[lane]) begin
+        failed_next[lane] = {7'd0, failed_event[lane]};
+      end else begin
+        failed_next[lane] = count_up(lane_failed[8 * lane +: 8], failed_event[lane], 1'b0);
+      end
+      if (dropped_clear[lane]) begin
+        dropped_next[lane] = {6'd0, unit_event[lane] & member_event[lane], unit_event[lane] ^ member_event[lane]};
+      end else begin
+        dropped_next[lane] = count_up(lane_dropped[8 * lane +: 8], unit_event[lane] ^ member_event[lane],
+                                      unit_event[lane] & member_event[lane]);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lane_failed <= 32'd0;
+      lane_dropped <= 32'd0;
+    end else begin
+      for (int lane = 0; lane < 4; lane++) begin
+        lane_failed[8 * lane +: 8] <= failed_next[lane];
+        lane_dropped[8 * lane +: 8] <= dropped_next[lane];
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/cre_pkg.sv b/rtl/cre_pkg.sv
index b07e86d..d6781c9 100644
--- a/rtl/cre_pkg.sv
+++ b/rtl/cre_pkg.sv
@@ -39,6 +39,8 @@ package cre_pkg;
   localparam logic [7:0] CFG_STRIPE = 8'h01;
   localparam logic [7:0] CFG_MEMBER_LIMIT = 8'h02;
   localparam logic [7:0] CFG_STATUS = 8'h03;
+  localparam logic [7:0] CFG_LANE_FAILED = 8'h04;
+  localparam logic [7:0] CFG_LANE_DROPPED = 8'h05;
   localparam logic [7:0] CFG_FAILED_BASE = 8'h10;
   localparam logic [31:0] ID_VALUE = 32'h43524501;
 
diff --git a/rtl/cre_rebuild.sv b/rtl/cre_rebuild.sv
index 72494e1..564edaf 100644
--- a/rtl/cre_rebuild.sv
+++ b/rtl/cre_rebuild.sv
@@ -57,7 +57,9 @@ module cre_rebuild (
   input  logic [3:0]        abort,
   input  logic [3:0]        flush_pending,
 
-  output logic [3:0]        busy_slots
+  output logic [3:0]        busy_slots,
+  output logic              member_dropped,
+  output logic [1:0]        member_dropped_lane
 );
 
   import cre_pkg::SLOTS;
@@ -152,6 +154,7 @@ module cre_rebuild (
   logic [5:0]   p1_line;
   logic         p1_last;
   logic         p1_error;
+  logic [1:0]   p1_lane;
   logic         p2_valid;
   logic         p2_drop;
   logic [1:0]   p2_slot;
@@ -190,6 +193,8 @@ module cre_rebuild (
   assign s1_plain = ~line_written[s1_slot][s1_line];
   assign s1_drop = (s1_member == 4'd15) | ~member_outstanding[s1_slot][s1_member];
   assign p2_write = p2_valid & ~p2_drop;
+  assign member_dropped = p1_valid & p1_drop & p1_last;
+  assign member_dropped_lane = p1_lane;
 
   assign readback_want = request_valid & ~rb_read_valid & ~rb_data_valid & ~rb_valid;
   assign readback_take = readback_want & ~p2_write & (readback_turn | ~(s1_valid & ~s1_decided));
@@ -246,6 +251,7 @@ module cre_rebuild (
     p1_member <= s1_member;
     p1_line <= s1_line;
     p1_last <= s1_last;
+    p1_lane <= last_lane;
     p1_error <= s1_error;
     p2_drop <= p1_drop;
     p2_slot <= p1_slot;
diff --git a/rtl/cre_reorder.sv b/rtl/cre_reorder.sv
index f4bf242..18aeac4 100644
--- a/rtl/cre_reorder.sv
+++ b/rtl/cre_reorder.sv
@@ -49,7 +49,8 @@ module cre_reorder
   output logic              ret_valid,
   input  logic              ret_ready,
 
-  output logic [7:0]        free_blocks
+  output logic [7:0]        free_blocks,
+  output logic [3:0]        unit_dropped
 );
 
   localparam int WRITERS = 5;
@@ -171,6 +172,7 @@ module cre_reorder
   assign wr_ready = writer_grant[3:0];
   assign rb_ready = writer_grant[READBACK];
   assign writer_store = writer_grant & writer_keep;
+  assign unit_dropped = writer_grant[3:0] & writer_last[3:0] & ~writer_keep[3:0] & ~flush_pending;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
diff --git a/rtl/cre_request.sv b/rtl/cre_request.sv
index ea5f3ba..1c80dc3 100644
--- a/rtl/cre_request.sv
+++ b/rtl/cre_request.sv
@@ -28,6 +28,10 @@ module cre_request
   input  logic [7:0]  free_entries,
   input  logic [3:0]  busy_slots,
   input  logic [3:0]  flush_pending,
+  input  logic [31:0] lane_failed,
+  input  logic [31:0] lane_dropped,
+  output logic [3:0]  failed_clear,
+  output logic [3:0]  dropped_clear,
 
   output logic        ack_valid,
   input  logic        ack_ready,
@@ -96,6 +100,7 @@ module cre_request
   logic is_write;
   logic is_cfg_read;
   logic failed_address;
+  logic count_address;
   logic write_ok;
   logic read_ok;
   logic cfg_go;
@@ -107,8 +112,9 @@ module cre_request
   assign is_write = opcode == REQ_CFG_WRITE;
   assign is_cfg_read = opcode == REQ_CFG_READ;
   assign failed_address = address[7:3] == CFG_FAILED_BASE[7:3];
-  assign write_ok = address == CFG_STRIPE || address == CFG_MEMBER_LIMIT || failed_address;
-  assign read_ok = address <= CFG_STATUS || failed_address;
+  assign count_address = address == CFG_LANE_FAILED || address == CFG_LANE_DROPPED;
+  assign write_ok = address == CFG_STRIPE || address == CFG_MEMBER_LIMIT || count_address || failed_address;
+  assign read_ok = address <= CFG_LANE_DROPPED || failed_address;
 
   // an acknowledgement still waiting holds every later request, so that no
   // unit of a later read can be allocated ahead of it
@@ -145,6 +151,8 @@ module cre_request
         CFG_STRIPE: read_value = {28'd0, cfg_stripe_width};
         CFG_MEMBER_LIMIT: read_value = {28'd0, cfg_member_limit};
         CFG_STATUS: read_value = status_value;
+        CFG_LANE_FAILED: read_value = lane_failed;
+        CFG_LANE_DROPPED: read_value = lane_dropped;
         default: read_value = 32'd0;
       endcase
     end
@@ -160,6 +168,10 @@ module cre_request
     written_value = 32'd0;
     if (failed_address) begin
       written_value = {12'd0, write_data[19:0]};
+    end else if (count_address) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        written_value[8 * lane +: 8] = write_data[lane] ? 8'd0 : read_value[8 * lane +: 8];
+      end
     end else begin
       written_value = {28'd0, write_data[3:0]};
     end
@@ -183,6 +195,10 @@ module cre_request
     end
   end
 
+  // lane count clears, one bit a lane
+  assign failed_clear = write_go && address == CFG_LANE_FAILED ? write_data[3:0] : 4'd0;
+  assign dropped_clear = write_go && address == CFG_LANE_DROPPED ? write_data[3:0] : 4'd0;
+
   // acknowledgement
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/tb/files.f b/tb/files.f
index de7305e..b10f9fc 100644
--- a/tb/files.f
+++ b/tb/files.f
@@ -19,6 +19,7 @@ rtl/cre_tracker.sv
 rtl/cre_rebuild.sv
 rtl/cre_streamer.sv
 rtl/cre_reorder.sv
+rtl/cre_lane_counts.sv
 rtl/cre.sv
 tb/cre_tb_pkg.sv
 tb/cre_tb_host.sv
