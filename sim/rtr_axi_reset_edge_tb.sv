// Slave engine test with axi_rst_n falling 10 ps before or after a capture edge.
`timescale 1ps/1ps

module rtr_axi_reset_edge_tb;

  localparam int PERIOD = 2500;         // axi_clk, 400 MHz
  localparam int SKEW = 10;             // fall to or from edge E
  localparam int DRIVE = 300;           // master outputs change after an edge
  localparam int DROP = 50;             // valids dropped after E
  localparam int SNAPSHOT = 100;
  localparam int REGISTERS = 16;
  localparam int BEFORE = 0;
  localparam int AFTER = 1;
  localparam int AW_W = 0;
  localparam int W_HELD_AW = 1;
  localparam int AR = 2;
  localparam int PULSES [2] = '{100, 11250};
  localparam string SCENARIOS [3] = '{"aw_w", "w_held_aw", "ar"};

  localparam logic [11:0] AW_ADDRESS = 12'h0a4;
  localparam logic [11:0] HELD_AW_ADDRESS = 12'h3f0;
  localparam logic [11:0] AR_ADDRESS = 12'h0c8;
  localparam logic [11:0] READ_ADDRESS = 12'h014;
  localparam logic [31:0] WDATA = 32'h1234_5678;
  localparam logic [3:0]  WSTRB = 4'b1011;
  localparam logic [31:0] HELD_WDATA = 32'hcafe_f00d;
  localparam logic [3:0]  HELD_WSTRB = 4'b0110;

  // CLOCK, RESET AND PORTS
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        axi_rst_sync_n;
  logic        engine_rst_n;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_ack = 1'b0;
  logic [31:0] access_rdata;
  logic        access_error;

  always #(PERIOD / 2) axi_clk = ~axi_clk;

  // DESIGN
  rtr_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_rst_sync_n)
  );

  rtr_reset_pipe #(
    .STAGES (3)
  ) u_axi_reset_pipe (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_sync_n),
    .rst_n_out (engine_rst_n)
  );

  rtr_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .rst_n          (engine_rst_n),
    .rst_early_n    (axi_rst_sync_n),
    .core_rst_n     (1'b1),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // CORE MODEL
  // The ack follows the request by one cycle and drops with it.
  function automatic logic [31:0] read_data(logic [9:0] address);
    return {16'hc0de, 6'd0, address};
  endfunction

  always @(posedge axi_clk) access_ack <= access_request === 1'b1;
  assign access_rdata = read_data(access_address);
  assign access_error = 1'b0;

  // ERRORS
  int    errors = 0;
  string label;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR %s: %s", label, text);
  endfunction

  // REQUESTS TO THE CORE
  // A rise is seen at the edge after it, so the time kept is that of the raising edge.
  typedef struct {
    time         at;
    logic        write;
    logic [9:0]  address;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
  } request_t;

  request_t requests[$];
  bit       request_high = 1'b0;

  always @(posedge axi_clk) begin
    if (access_request === 1'b1 && !request_high) begin
      requests.push_back('{$time - PERIOD, access_write, access_address, access_wdata, access_wstrb});
    end
    request_high = access_request === 1'b1;
  end

  function automatic bit carries(request_t seen, request_t wanted);
    if (seen.write !== wanted.write || seen.address !== wanted.address) return 1'b0;
    return !wanted.write || (seen.wdata === wanted.wdata && seen.wstrb === wanted.wstrb);
  endfunction

  function automatic string describe(request_t request);
    if (request.write !== 1'b0) begin
      return $sformatf("write address 'h%03h data 'h%08h strobes 'b%04b", request.address,
                       request.wdata, request.wstrb);
    end
    return $sformatf("read address 'h%03h", request.address);
  endfunction

  // QUIET PORT
  // Watched from the fall of axi_rst_n: no ready or valid at any edge up to edge 6 after the rise,
  // and every ready at edge 7.
  bit  watch = 1'b0;
  int  rise_edges;
  time edge_time;                       // edge E

  function automatic void check_quiet();
    string where;
    logic [4:0] outputs;
    string names [5] = '{"s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};

    outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    where = rise_edges == 0 ? $sformatf("E+%0d", ($time - edge_time) / PERIOD)
                            : $sformatf("edge %0d after the rise", rise_edges);
    for (int i = 0; i < 5; i++) begin
      if (outputs[4 - i] !== 1'b0) fail($sformatf("%s is %b at %s, after the fall of axi_rst_n", names[i], outputs[4 - i], where));
    end
  endfunction

  always @(posedge axi_clk) begin
    if (watch) begin
      if (axi_rst_n === 1'b1) rise_edges++;
      if (rise_edges < 7) begin
        check_quiet();
      end else begin
        watch = 1'b0;
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) begin
          fail($sformatf("readies %b (AW, W, AR) at edge 7 after the rise, all 1 expected",
                         {s_axi_awready, s_axi_wready, s_axi_arready}));
        end
      end
    end
  end

  // REGISTER SNAPSHOTS
  logic [31:0] snapshots [2][REGISTERS];
  string register_names [REGISTERS] = '{"state_q", "aw_held_q", "w_held_q", "ar_held_q", "abort_q",
    "aw_address_q", "ar_address_q", "wdata_q", "wstrb_q", "request_q", "write_q", "bvalid_q",
    "rvalid_q", "resp_q", "rdata_q", "core_reset_q"};

  task automatic take_snapshot(int side);
    snapshots[side][0] = 32'(u_axi_slave.state_q);
    snapshots[side][1] = 32'(u_axi_slave.aw_held_q);
    snapshots[side][2] = 32'(u_axi_slave.w_held_q);
    snapshots[side][3] = 32'(u_axi_slave.ar_held_q);
    snapshots[side][4] = 32'(u_axi_slave.abort_q);
    snapshots[side][5] = 32'(u_axi_slave.aw_address_q);
    snapshots[side][6] = 32'(u_axi_slave.ar_address_q);
    snapshots[side][7] = 32'(u_axi_slave.wdata_q);
    snapshots[side][8] = 32'(u_axi_slave.wstrb_q);
    snapshots[side][9] = 32'(u_axi_slave.request_q);
    snapshots[side][10] = 32'(u_axi_slave.write_q);
    snapshots[side][11] = 32'(u_axi_slave.bvalid_q);
    snapshots[side][12] = 32'(u_axi_slave.rvalid_q);
    snapshots[side][13] = 32'(u_axi_slave.resp_q);
    snapshots[side][14] = 32'(u_axi_slave.rdata_q);
    snapshots[side][15] = 32'(u_axi_slave.core_reset_q);
  endtask

  task automatic compare_snapshots(int scenario, int pulse);
    label = $sformatf("%s, pulse %0d ps", SCENARIOS[scenario], pulse);
    for (int i = 0; i < REGISTERS; i++) begin
      if (snapshots[BEFORE][i] !== snapshots[AFTER][i]) begin
        fail($sformatf("%s differs 100 ps after E, 'h%0h with the fall before E and 'h%0h with the fall after it",
                       register_names[i], snapshots[BEFORE][i], snapshots[AFTER][i]));
      end
    end
  endtask

  // STIMULUS
  function automatic request_t offered(int scenario);
    case (scenario)
      AW_W: return '{0, 1'b1, AW_ADDRESS[11:2], WDATA, WSTRB};
      W_HELD_AW: return '{0, 1'b1, HELD_AW_ADDRESS[11:2], HELD_WDATA, HELD_WSTRB};
      default: return '{0, 1'b0, AR_ADDRESS[11:2], 'x, 'x};
    endcase
  endfunction

  task automatic offer(int scenario);
    case (scenario)
      AW_W: begin
        {s_axi_awvalid, s_axi_awaddr} = {1'b1, AW_ADDRESS};
        {s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = {1'b1, WDATA, WSTRB};
      end
      W_HELD_AW: {s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = {1'b1, HELD_WDATA, HELD_WSTRB};
      default: {s_axi_arvalid, s_axi_araddr} = {1'b1, AR_ADDRESS};
    endcase
  endtask

  task automatic run(int scenario, int pulse, int side);
    request_t wanted;
    request_t read_back;
    time      read_edge_time;
    int       accepted;
    int       window;
    int       reads;
    bit       answered;

    label = $sformatf("%s, fall %s E, pulse %0d ps", SCENARIOS[scenario], side == BEFORE ? "before" : "after", pulse);

    // CLEAN START
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #(PERIOD / 2) axi_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
    requests.delete();
    #DRIVE;

    // EARLIER AW
    if (scenario == W_HELD_AW) begin
      {s_axi_awvalid, s_axi_awaddr} = {1'b1, HELD_AW_ADDRESS};
      @(posedge axi_clk);
      if (s_axi_awready !== 1'b1) fail("the earlier AW was not taken");
      #DRIVE s_axi_awvalid = 1'b0;
      @(posedge axi_clk);
      #DRIVE;
    end

    // FALL AT EDGE E
    offer(scenario);
    edge_time = $time - DRIVE + PERIOD;
    fork
      begin
        #(PERIOD - DRIVE + (side == AFTER ? SKEW : -SKEW));
        axi_rst_n = 1'b0;
        rise_edges = 0;
        watch = 1'b1;
        #(pulse) axi_rst_n = 1'b1;
      end
      begin
        #(PERIOD - DRIVE + DROP);
        {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = '0;
      end
      begin
        #(PERIOD - DRIVE + SNAPSHOT);
        take_snapshot(side);
      end
    join

    // READ AFTER THE RESET
    // Presented in the first cycle after the rise and held until it is taken.
    read_back = '{0, 1'b0, READ_ADDRESS[11:2], 'x, 'x};
    read_edge_time = '1;
    accepted = 0;
    answered = 1'b0;
    @(posedge axi_clk);
    #DRIVE;
    {s_axi_arvalid, s_axi_araddr, s_axi_rready} = {1'b1, READ_ADDRESS, 1'b1};
    for (int number = 2; number <= 12 && accepted == 0; number++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) begin
        accepted = number;
        read_edge_time = $time;
      end
    end
    #DRIVE s_axi_arvalid = 1'b0;
    if (accepted != 7) fail($sformatf("the read after the reset taken at edge %0d after the rise, edge 7 expected", accepted));
    for (int number = 0; number < 20 && !answered; number++) begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        if (s_axi_rdata !== read_data(READ_ADDRESS[11:2]) || s_axi_rresp !== 2'b00) begin
          fail($sformatf("the read after the reset answered 'h%08h resp %b", s_axi_rdata, s_axi_rresp));
        end
      end
    end
    #DRIVE s_axi_rready = 1'b0;
    if (!answered) fail("the read presented after the reset was not answered");
    repeat (3) @(posedge axi_clk);

    // REQUESTS
    // With the fall before E the master saw no handshake, so no request may reach the core. With
    // the fall after E the handshake is complete and open_q took 1 at E, so the transfer goes to the
    // core at E+1 as it would without the reset, and only its response is lost. In both runs the
    // read after the reset must be the only later request.
    wanted = offered(scenario);
    window = 0;
    reads = 0;
    foreach (requests[i]) begin
      int position;
      position = (requests[i].at - edge_time) / PERIOD;
      if (requests[i].at < edge_time) begin
        fail($sformatf("request raised before E: %s", describe(requests[i])));
      end else if (requests[i].at < read_edge_time) begin
        window++;
        if (side == BEFORE) begin
          fail($sformatf("request raised at E+%0d, where none may follow a fall before E: %s", position, describe(requests[i])));
        end else if (!carries(requests[i], wanted)) begin
          fail($sformatf("request at E+%0d carries %s, where %s was offered", position, describe(requests[i]), describe(wanted)));
        end else if (position != 1) begin
          fail($sformatf("request raised at E+%0d, at E+1 expected", position));
        end
      end else begin
        reads++;
        if (!carries(requests[i], read_back)) begin
          fail($sformatf("request after the reset carries %s, where %s was offered", describe(requests[i]), describe(read_back)));
        end
      end
    end
    if (side == AFTER && window != 1) fail($sformatf("%0d requests raised from E to the reset, one at E+1 expected", window));
    if (reads != 1) fail($sformatf("%0d requests for the read after the reset, one expected", reads));
  endtask

  // MAIN
  initial begin
    foreach (SCENARIOS[scenario]) begin
      foreach (PULSES[pulse]) begin
        run(scenario, PULSES[pulse], BEFORE);
        run(scenario, PULSES[pulse], AFTER);
        compare_snapshots(scenario, PULSES[pulse]);
      end
    end
    $display("BENCH INFO: %0d runs, %0d errors", 2 * $size(SCENARIOS) * $size(PULSES), errors);
    finish_run();
  end

  initial begin
    #200_000_000;
    label = "watchdog";
    fail("still running after 200 us");
    finish_run();
  end

  // The simulator exits 1 after $error, so a failing run still ends with BENCH FAIL.
  task automatic finish_run();
    if (errors != 0) begin
      $error("%0d bench errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
