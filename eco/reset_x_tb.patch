--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -38,6 +38,7 @@
   logic [31:0] s_axi_rdata;
   logic [1:0] s_axi_rresp;
   logic s_axi_arvalid = 1'b0;
+  logic [11:0] s_axi_araddr = 12'b0;
   logic s_axi_rready = 1'b0;
   logic [511:0] wbus_out;
   logic [55:0] scan_out;
@@ -105,7 +106,7 @@
     .s_axi_bresp(s_axi_bresp),
     .s_axi_arvalid(s_axi_arvalid),
     .s_axi_arready(s_axi_arready),
-    .s_axi_araddr(12'b0),
+    .s_axi_araddr(s_axi_araddr),
     .s_axi_rvalid(s_axi_rvalid),
     .s_axi_rready(s_axi_rready),
     .s_axi_rdata(s_axi_rdata),
@@ -165,18 +166,19 @@
     repeat (15) @(posedge axi_clk);
   endtask
 
-  // A read of INFO once both domains are up: a known answer.
-  task automatic read_info();
+  // A read once both domains are up: a known answer, compared in the bits of the mask.
+  task automatic read_known(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
     @(posedge axi_clk);
     #(PERIOD * 0.2);
+    s_axi_araddr = address;
     s_axi_arvalid = 1'b1;
     s_axi_rready = 1'b1;
     do @(posedge axi_clk); while (s_axi_arready !== 1'b1 && cycle < 2000);
     #(PERIOD * 0.2);
     s_axi_arvalid = 1'b0;
     do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1 && cycle < 2000);
-    if (s_axi_rresp !== 2'b00 || $isunknown(s_axi_rdata) || s_axi_rdata[23:8] !== 16'h2005) begin
-      $error("INFO reads %h response %b", s_axi_rdata, s_axi_rresp);
+    if (s_axi_rresp !== 2'b00 || $isunknown(s_axi_rdata) || (s_axi_rdata & mask) !== expected) begin
+      $error("%h reads %h response %b", address, s_axi_rdata, s_axi_rresp);
       errors++;
     end
     #(PERIOD * 0.2);
@@ -209,7 +211,8 @@
     axi_reset(6);
     core_reset(1);
     axi_reset(1);
-    read_info();
+    read_known(12'h000, 32'h00ff_ff00, 32'h0020_0500);
+    read_known(12'h014, 32'hffff_ffff, 32'h0);
 
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
