--- a/model/rtr_model_pkg.sv
+++ b/model/rtr_model_pkg.sv
@@ -26,6 +26,13 @@
   localparam int RWS = 7;
   localparam logic [7:0] TURN_XY = 8'b1100_1100;  // Ren, Res, Rwn, Rws
 
+  // A link-reset code of two cycles or more that starts on tx_credit in cycle c raises the output's
+  // down flag in c + 3. After the router's own core reset the credit input register holds its reset
+  // value up to cycle 5, and LINK_EVENT records rises from cycle 9.
+  localparam int DOWN_DELAY = 3;
+  localparam int CREDIT_INPUT_CYCLE = 5;
+  localparam int EVENT_FIRST_CYCLE = 9;
+
   localparam logic [8:0] IDLE_CHECK = 9'h003;
   localparam logic [31:0] HEAD_TAG = 32'hc3a5_96e1;
 
@@ -155,6 +162,15 @@
     return {1'b0, encode(128'b0, 1'b0, vc) ^ IDLE_CHECK, 128'b0};
   endfunction
 
+  // LINK EVENTS
+
+  // Cycle in which the down flag rises for a code on the pins from cycle first to cycle last, both
+  // counted from the router's own reset, or -1 when the flag stays low.
+  function automatic int down_rise(int first, int last);
+    if (first < CREDIT_INPUT_CYCLE) first = CREDIT_INPUT_CYCLE;
+    return last > first ? first + DOWN_DELAY : -1;
+  endfunction
+
   // CONFIGURATION AND REPAIR TRANSLATION
 
   class rtr_config;
@@ -167,6 +183,7 @@
     logic [9:0] repair_x_threshold[MAX_REPAIR];
     bit repair_y_valid[MAX_REPAIR];
     logic [9:0] repair_y_threshold[MAX_REPAIR];
+    logic [4:0] link_event = 5'b0;
 
     function new(int entries = 16);
       this.entries = entries;
@@ -209,6 +226,15 @@
       return -1;
     endfunction
 
+    // a rise of the port's down flag, in a cycle counted from the router's own reset
+    function void down_flag_rise(int port, int rise);
+      if (rise >= EVENT_FIRST_CYCLE) link_event[port] = 1'b1;
+    endfunction
+
+    function void write_link_event(logic [31:0] data, logic [3:0] strobe);
+      if (strobe[0]) link_event = link_event & ~data[4:0];
+    endfunction
+
     function void copy_from(rtr_config other);
       my_x = other.my_x;
       my_y = other.my_y;
