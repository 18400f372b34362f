--- a/tb/hutchel_rtr_tb.sv
+++ b/tb/hutchel_rtr_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] COORD = 12'h008;
   localparam logic [11:0] ROUTE = 12'h00c;
   localparam logic [11:0] LINK = 12'h010;
+  localparam logic [11:0] LINK_EVENT = 12'h014;
   localparam logic [11:0] REPAIR_X = 12'h100;
   localparam logic [11:0] REPAIR_Y = 12'h200;
   localparam logic [11:0] COUNTERS = 12'h300;
@@ -180,6 +181,7 @@
   int repair_entries = 16;
   bit traffic_ready = 0;
   int watchdog_cycles = MAX_CYCLES;
+  int core_release_cycle = 0;     // last edge before core_rst_n rose
 
   typedef struct {
     bit enabled;
@@ -711,6 +713,7 @@
     #(period_ns * 0.3);
     core_rst_n = 1'b1;
     axi_rst_n = 1'b1;
+    core_release_cycle = cycle;
     wait_links_up(downs, 40);
     read_register(INFO, info);
     if (info[15:8] != 8'd5 || info[23:16] != 8'd32 || info[31:24] != 0 || info[7:0] < 8 || info[7:0] > 32)
@@ -773,6 +776,7 @@
       "axi": run_axi();
       "repair": run_repair();
       "random": run_random();
+      "link_event": run_link_event();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -1031,6 +1035,8 @@
     #(period_ns * 0.3);
     core_rst_n = 1'b1;
     release_cycle = cycle;
+    core_release_cycle = cycle;
+    model.link_event = 5'b0;
     fork
       begin
         wait_cycles(7);
@@ -1599,6 +1605,8 @@
     read_expect(LINK, 32'b0, OKAY);
     write_expect(LINK, 32'h1f, 4'hf, SLVERR);
     read_expect(LINK, 32'b0, OKAY);
+    read_expect(LINK_EVENT, 32'b0, OKAY);
+    write_expect(LINK_EVENT, 32'hffff_ffff, 4'hf, OKAY);
 
     // read-write fields and strobes
     check_read_write(COORD, 32'h03ff_03ff, 8);
@@ -1641,7 +1649,7 @@
     check_counters();
 
     // unmapped addresses
-    unmapped = '{12'h014, 12'h018, 12'h0fc, 12'h30c, 12'h34c, 12'h350, 12'h354, 12'h3fc, 12'h400, 12'h800, 12'hffc};
+    unmapped = '{12'h018, 12'h0fc, 12'h30c, 12'h34c, 12'h350, 12'h354, 12'h3fc, 12'h400, 12'h800, 12'hffc};
     unmapped.push_back(REPAIR_X + 12'(4 * repair_entries));
     unmapped.push_back(REPAIR_Y + 12'(4 * repair_entries));
     unmapped.push_back(12'h1fc);
@@ -1837,4 +1845,291 @@
     program_config(1);
   endtask
 
+  // LINK EVENTS
+
+  task automatic check_events(string where);
+    logic [31:0] data;
+    logic [1:0] response;
+    int accepted;
+    int answered;
+    axi_read(LINK_EVENT, data, response, accepted, answered);
+    if (response !== OKAY || data !== {27'b0, model.link_event})
+      fail($sformatf("%s: LINK_EVENT reads %h response %b, expected %h", where, data, response, model.link_event));
+  endtask
+
+  task automatic write_events(logic [31:0] data, logic [3:0] strobe = 4'hf);
+    write_expect(LINK_EVENT, data, strobe, OKAY);
+    model.write_link_event(data, strobe);
+  endtask
+
+  // the model's flag rise for a code on the port's pins from cycle first, for the given cycles
+  function automatic void note_code(int port, int first, int length);
+    int rise = down_rise(first - core_release_cycle, first + length - 1 - core_release_cycle);
+    if (rise >= 0) model.down_flag_rise(port, rise);
+  endfunction
+
+  // Resets the neighbours of the given ports together and waits for their links to settle.
+  task automatic event_resets(logic [4:0] ports, int length, string where);
+    for (int port = 0; port < PORTS; port++) if (ports[port]) neighbour[port].request_own_reset(length);
+    wait_cycles(1);
+    skew();
+    for (int port = 0; port < PORTS; port++) if (ports[port]) note_code(port, neighbour[port].code_driven, length);
+    wait_settled(400, where);
+  endtask
+
+  // The first access after a reset is presented at once, and must be taken by the given core edge
+  // after the release.
+  task automatic first_read(logic [11:0] address, logic [31:0] expected, int release_cycle, int latest,
+                            string where);
+    logic [31:0] data;
+    logic [1:0] response;
+    int accepted;
+    int answered;
+    axi_read(address, data, response, accepted, answered, 0, 1);
+    $display("BENCH INFO: %s: first read of %h taken at core edge %0d after the release, %h", where, address,
+             accepted - release_cycle, data);
+    if (response !== OKAY || data !== expected)
+      fail($sformatf("%s: first read of %h returned %h response %b, expected %h", where, address, data, response,
+                     expected));
+    if (accepted < 0 || accepted - release_cycle > latest)
+      fail($sformatf("%s: first read of %h taken at core edge %0d after the release, expected by edge %0d", where,
+                     address, accepted - release_cycle, latest));
+  endtask
+
+  task automatic settle_after_core_reset(int downs[PORTS], string where);
+    wait_links_up(downs, 60);
+    board.clear_expected_counters();
+    check_counters();
+    program_config(0);
+    for (int port = 0; port < PORTS; port++) neighbour[port].hold_new = 0;
+    wait_settled(2000, where);
+  endtask
+
+  // A core reset of 20 cycles with the port's neighbour driving its code from cycle first to cycle
+  // last, counted from our release. The first access reads LINK or LINK_EVENT.
+  task automatic core_reset_with_neighbour(int port, int first, int last, bit link_first);
+    string where = $sformatf("%s code in cycles %0d to %0d of our reset", port_name(port), first, last);
+    int downs[PORTS];
+    int assert_cycle;
+    int release_cycle;
+    int rise = down_rise(first, last);
+    for (int other = 0; other < PORTS; other++) downs[other] = neighbour[other].link_downs;
+    wait_cycles(1);
+    skew();
+    fork
+      core_reset_pulse(20, assert_cycle, release_cycle);
+      begin
+        wait_cycles(20 + first - 1);
+        skew();
+        neighbour[port].request_own_reset(last - first + 1);
+      end
+    join
+    note_code(port, release_cycle + first, last - first + 1);
+    $display("BENCH INFO: %s: flag rise expected in cycle %0d, LINK_EVENT %b", where, rise, model.link_event);
+    if (link_first) begin
+      first_read(LINK, 32'(1 << port), release_cycle, 9, where);
+      check_events(where);
+    end else begin
+      first_read(LINK_EVENT, {27'b0, model.link_event}, release_cycle, 9, where);
+    end
+    wait_cycles(last + 4);
+    if (neighbour[port].code_driven != release_cycle + first)
+      fail($sformatf("bench: %s: the code started in cycle %0d", where, neighbour[port].code_driven - release_cycle));
+    read_expect(LINK, 32'b0, OKAY);
+    check_events(where);
+    settle_after_core_reset(downs, where);
+  endtask
+
+  task automatic run_link_event();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] other_response;
+    int accepted;
+    int other_accepted;
+    int answered;
+    int other_answered;
+    int start;
+    int downs[PORTS];
+    int assert_cycle;
+    int release_cycle;
+    int order[PORTS] = '{SOUTH, NORTH, LOCAL, EAST, WEST};
+
+    check_events("power-up");
+
+    // each neighbour alone
+    for (int port = 0; port < PORTS; port++) begin
+      event_resets(5'(1 << port), 3, $sformatf("%s neighbour reset", port_name(port)));
+      if (model.link_event != 5'(1 << port)) fail($sformatf("bench: model holds %b", model.link_event));
+      check_events($sformatf("%s neighbour reset", port_name(port)));
+      write_events(32'(1 << port));
+      check_events($sformatf("%s cleared", port_name(port)));
+    end
+
+    // writes that keep every bit, then one bit cleared at a time
+    event_resets(5'h1f, 4, "every neighbour reset");
+    check_events("every neighbour reset");
+    write_events(32'h0);
+    check_events("zero written");
+    write_events(32'hffff_ffff, 4'b1110);
+    check_events("ones written with wstrb[0] low");
+    write_events(32'hffff_ffe0);
+    check_events("ones written above bit 4");
+    foreach (order[i]) begin
+      write_events(32'(1 << order[i]), i % 2 == 0 ? 4'hf : 4'b0001);
+      check_events($sformatf("%s cleared alone", port_name(order[i])));
+    end
+
+    // A write of 1 taken at edge h clears the bit at the end of cycle h + 4. The east flag rises
+    // one cycle before that, in it, and one cycle after.
+    for (int offset = -1; offset <= 1; offset++) begin
+      string where = $sformatf("east rise %0d cycles from the clear", offset);
+      event_resets(5'(1 << EAST), 3, where);
+      @(posedge axi_clk);
+      skew();
+      start = cycle;
+      fork
+        axi_write(LINK_EVENT, 32'(1 << EAST), 4'hf, response, accepted, answered, 0, 0, 0, 1);
+        begin
+          wait_cycles(2 + offset);
+          skew();
+          neighbour[EAST].request_own_reset(3);
+        end
+      join
+      if (accepted != start + 2 || neighbour[EAST].code_driven != start + 3 + offset)
+        fail($sformatf("bench: %s: write taken at %0d, code from %0d, expected %0d and %0d", where, accepted,
+                       neighbour[EAST].code_driven, start + 2, start + 3 + offset));
+      if (offset < 0) note_code(EAST, neighbour[EAST].code_driven, 3);
+      model.write_link_event(32'(1 << EAST), 4'hf);
+      if (offset >= 0) note_code(EAST, neighbour[EAST].code_driven, 3);
+      wait_settled(400, where);
+      check_events(where);
+    end
+    write_events(32'h1f);
+
+    // A rise between the read and the clear is cleared with the bit, and LINK still shows the
+    // neighbour in reset.
+    event_resets(5'(1 << SOUTH), 3, "south neighbour reset");
+    check_events("south before the clear");
+    neighbour[SOUTH].request_own_reset(60);
+    wait_cycles(1 + DOWN_DELAY + 2);
+    write_events(32'(1 << SOUTH));
+    check_events("south rise before the clear");
+    read_expect(LINK, 32'(1 << SOUTH), OKAY);
+    wait_settled(400, "long south neighbour reset");
+    check_events("south after its reset");
+
+    // A write and a read taken at one edge: the read returns the bits after the clear, and the
+    // local rise in cycle h + 6.
+    event_resets(5'((1 << NORTH) | (1 << WEST)), 3, "north and west neighbour resets");
+    @(posedge axi_clk);
+    skew();
+    start = cycle;
+    fork
+      axi_write(LINK_EVENT, 32'(1 << NORTH), 4'hf, response, accepted, answered, 0, 0, 0, 1);
+      axi_read(LINK_EVENT, data, other_response, other_accepted, other_answered, 0, 1);
+      begin
+        wait_cycles(4);
+        skew();
+        neighbour[LOCAL].request_own_reset(3);
+      end
+    join
+    model.write_link_event(32'(1 << NORTH), 4'hf);
+    note_code(LOCAL, neighbour[LOCAL].code_driven, 3);
+    if (accepted != start + 2 || other_accepted != start + 2 || neighbour[LOCAL].code_driven != start + 5)
+      fail($sformatf("bench: write and read taken at %0d and %0d, local code from %0d", accepted, other_accepted,
+                     neighbour[LOCAL].code_driven));
+    if (response !== OKAY || other_response !== OKAY || data !== {27'b0, model.link_event})
+      fail($sformatf("write and read of LINK_EVENT together: read %h response %b, expected %h", data, other_response,
+                     model.link_event));
+    wait_settled(400, "local neighbour reset");
+    check_events("after the write and read together");
+
+    // Shared core resets: neighbours released with us, one edge and six edges later. Then
+    // neighbour codes that start in cycles 5 and 6 after our release, with flags rising in cycles 8
+    // and 9.
+    core_reset_with_neighbour(WEST, -6, 5, 0);
+    core_reset_with_neighbour(EAST, -6, 6, 0);
+    core_reset_with_neighbour(NORTH, -6, 11, 1);
+    core_reset_with_neighbour(SOUTH, 5, 14, 1);
+    core_reset_with_neighbour(LOCAL, 6, 15, 0);
+    write_events(32'h1f);
+
+    // a core reset in traffic clears every bit
+    event_resets(5'b10101, 3, "neighbour resets before traffic");
+    for (int port = 0; port < PORTS; port++) set_traffic(port, -1, 4'hf, 6, 24, 3);
+    wait_cycles(150);
+    skew();
+    for (int port = 0; port < PORTS; port++) downs[port] = neighbour[port].link_downs;
+    core_reset_pulse(30, assert_cycle, release_cycle);
+    first_read(LINK_EVENT, 32'b0, release_cycle, 9, "core reset in traffic");
+    stop_traffic();
+    settle_after_core_reset(downs, "core reset in traffic");
+
+    // a write of ones taken at the edge after the reset is asserted: SLVERR
+    event_resets(5'b01011, 3, "neighbour resets before a write cut by core reset");
+    for (int port = 0; port < PORTS; port++) downs[port] = neighbour[port].link_downs;
+    @(posedge axi_clk);
+    skew();
+    start = cycle;
+    fork
+      axi_write(LINK_EVENT, 32'h1f, 4'hf, response, accepted, answered, 0, 0, 0, 1);
+      begin
+        #(period_ns * 0.1);
+        core_reset_pulse(20, assert_cycle, release_cycle);
+        first_read(LINK_EVENT, 32'b0, release_cycle, 9, "write cut by core reset");
+      end
+    join
+    if (accepted != start + 2 || response !== SLVERR)
+      fail($sformatf("write of LINK_EVENT cut by core reset: taken at edge %0d of the reset, response %b",
+                     accepted - assert_cycle, response));
+    settle_after_core_reset(downs, "write cut by core reset");
+
+    // Write address before the reset, data after it and after a north rise: SLVERR, and the north
+    // bit stays. The data is taken about 18 cycles after the release, while the latency check is
+    // still off.
+    for (int port = 0; port < PORTS; port++) downs[port] = neighbour[port].link_downs;
+    fork
+      axi_write(LINK_EVENT, 32'h1f, 4'hf, response, accepted, answered, 0, 20, 0);
+      begin
+        wait (monitor_aw);
+        @(posedge axi_clk);
+        skew();
+        core_reset_pulse(20, assert_cycle, release_cycle);
+        wait_cycles(6);
+        skew();
+        neighbour[NORTH].request_own_reset(3);
+        wait_cycles(1);
+        skew();
+        note_code(NORTH, neighbour[NORTH].code_driven, 3);
+      end
+    join
+    if (response !== SLVERR || accepted <= neighbour[NORTH].code_driven + DOWN_DELAY)
+      fail($sformatf("write split by core reset: response %b, data taken %0d cycles after release", response,
+                     accepted - release_cycle));
+    check_events("write split by core reset");
+    settle_after_core_reset(downs, "write split by core reset");
+    write_events(32'h1f);
+
+    // an AXI reset keeps the bits, and a rise during it is recorded
+    event_resets(5'b01010, 3, "neighbour resets before AXI reset");
+    fork
+      axi_reset_pulse(6);
+      begin
+        wait_cycles(4);
+        skew();
+        neighbour[LOCAL].request_own_reset(3);
+        wait_cycles(1);
+        skew();
+        note_code(LOCAL, neighbour[LOCAL].code_driven, 3);
+      end
+    join
+    if (model.link_event != 5'b11010) fail($sformatf("bench: model holds %b", model.link_event));
+    $display("BENCH INFO: local flag rise in cycle %0d, AXI reset released after edge %0d",
+             neighbour[LOCAL].code_driven + DOWN_DELAY, cycle);
+    first_read(LINK_EVENT, {27'b0, model.link_event}, cycle, 14, "AXI reset");
+    wait_settled(400, "local neighbour reset in AXI reset");
+    write_events(32'h1f);
+    check_events("end of test");
+  endtask
+
 endmodule
