--- a/rtl/rtr_config.sv
+++ b/rtl/rtr_config.sv
@@ -49,6 +49,7 @@
   logic        select_coord;
   logic        select_route;
   logic        select_link;
+  logic        select_event;
   logic        select_repair_x;
   logic        select_repair_y;
   logic        select_counter;
@@ -78,6 +79,12 @@
   logic [4:0]            table_index_q;
   logic [ENTRY_BITS-1:0] table_entry_q;
 
+  logic [4:0]  down_before_q;         // flags of the cycle before
+  logic [3:0]  settle_q;              // one more bit set each cycle after reset
+  logic        recording;
+  logic [4:0]  event_clear_q;
+  logic [4:0]  event_q;
+
   logic [15:0] counter_value;
   logic [31:0] read_value;
 
@@ -105,6 +112,7 @@
   assign select_coord = (access_address == 10'h002);
   assign select_route = (access_address == 10'h003);
   assign select_link = (access_address == 10'h004);
+  assign select_event = (access_address == 10'h005);
   assign entry_index = access_address[4:0];
   assign select_repair_x = (access_address[9:5] == 5'b00010) & (32'(entry_index) < REPAIR_ENTRIES);
   assign select_repair_y = (access_address[9:5] == 5'b00100) & (32'(entry_index) < REPAIR_ENTRIES);
@@ -113,7 +121,7 @@
   assign select_counter = (access_address[9:5] == 5'b00110) & (counter_port < 3'd5) & (counter_kind != 2'd3);
 
   assign read_only = select_info | select_link | select_counter;
-  assign mapped = read_only | select_ctrl | select_coord | select_route | select_repair_x | select_repair_y;
+  assign mapped = read_only | select_ctrl | select_coord | select_route | select_event | select_repair_x | select_repair_y;
   assign write_ok = active_q & access_write & mapped & ~read_only;
 
   // COORD AND ROUTE
@@ -194,6 +202,26 @@
 
   assign cfg_stat_clear = clear_q;
 
+  // LINK EVENTS
+  // Every down flag leaves reset at 0, and a neighbour released with us or
+  // one edge later raises its flag in cycle 8 at the latest. Rises are
+  // recorded from cycle 9 on, so a shared reset sets no bit.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      down_before_q <= '0;
+      settle_q <= '0;
+      event_clear_q <= '0;
+      event_q <= '0;
+    end else begin
+      down_before_q <= link_down;
+      settle_q <= {settle_q[2:0], 1'b1};
+      event_clear_q <= (write_ok & select_event & access_wstrb[0]) ? access_wdata[4:0] : 5'd0;
+      event_q <= (event_q & ~event_clear_q) | (link_down & ~down_before_q & {5{recording}});
+    end
+  end
+
+  assign recording = settle_q[3];
+
   // TABLE WRITE
   // The merged entry is registered once and drives the broadcast port and the
   // master copy together, so all six copies change at the same edge.
@@ -315,6 +343,9 @@
     if (select_link) begin
       read_value = {27'd0, link_down};
     end
+    if (select_event) begin
+      read_value = {27'd0, event_q};
+    end
     if (select_repair_x | select_repair_y) begin
       read_value = {entry_current[10], 21'd0, entry_current[9:0]};
     end
