package rtr_model_pkg;

  // SIZES AND ENCODINGS

  localparam int PORTS = 5;
  localparam int VCS = 4;
  localparam int DEPTH = 32;
  localparam int QUIET_CYCLES = 8;
  localparam int MAX_REPAIR = 32;
  localparam int MAX_NODES = 8;

  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam int LOCAL = 4;

  // turn bit order in the ROUTE register
  localparam int RNE = 0;
  localparam int RNW = 1;
  localparam int REN = 2;
  localparam int RES = 3;
  localparam int RSE = 4;
  localparam int RSW = 5;
  localparam int RWN = 6;
  localparam int RWS = 7;
  localparam logic [7:0] TURN_XY = 8'b1100_1100;  // Ren, Res, Rwn, Rws

  // A link-reset code of two cycles or more that starts on tx_credit in cycle c raises the output's
  // down flag in c + 3. After the router's own core reset the credit input register holds its reset
  // value up to cycle 5, and LINK_EVENT records rises from cycle 9.
  localparam int DOWN_DELAY = 3;
  localparam int CREDIT_INPUT_CYCLE = 5;
  localparam int EVENT_FIRST_CYCLE = 9;

  localparam logic [8:0] IDLE_CHECK = 9'h003;
  localparam logic [31:0] HEAD_TAG = 32'hc3a5_96e1;

  typedef logic [137:0] flit_t;

  typedef enum int {CLEAN, CORRECTED, UNCORRECTABLE} decode_status_t;

  typedef struct {
    decode_status_t status;
    flit_t flit;
    logic [1:0] vc;
    logic [8:0] syndrome;
  } decode_t;

  typedef struct {
    bit normal_valid;
    int normal_port;
    bit escape_valid;
    int escape_port;
  } route_t;

  function automatic string port_name(int port);
    case (port)
      NORTH: return "north";
      EAST: return "east";
      SOUTH: return "south";
      WEST: return "west";
      LOCAL: return "local";
      default: return $sformatf("node%0d", port);
    endcase
  endfunction

  // ERROR COUNT

  int error_count = 0;
  int current_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR cycle %0d: %s", current_cycle, message);
  endfunction

  // SEC-DED COLUMNS

  logic [8:0] column_table[131];
  logic [130:0] check_mask[9];
  bit columns_ready = 0;

  function automatic void build_columns();
    int taken3 = 0;
    int taken5 = 0;
    logic [8:0] weight3[$];
    logic [8:0] weight5[$];
    for (int value = 0; value < 512; value++) begin
      logic [8:0] word = value[8:0];
      if ($countones(word) == 3) weight3.push_back(word);
      if ($countones(word) == 5) weight5.push_back(word);
    end
    for (int j = 0; j < 131; j++) column_table[j] = (j < 84) ? weight3[j] : weight5[j - 84];
    for (int k = 0; k < 9; k++) begin
      for (int j = 0; j < 131; j++) check_mask[k][j] = column_table[j][k];
    end
    columns_ready = 1;
  endfunction

  function automatic logic [8:0] column(int position);
    if (!columns_ready) build_columns();
    return column_table[position];
  endfunction

  // ENCODE, DECODE, VC FIX-UP

  function automatic logic [8:0] encode(logic [127:0] data, logic head, logic [1:0] vc);
    logic [130:0] bits = {vc, head, data};
    logic [8:0] check;
    if (!columns_ready) build_columns();
    for (int k = 0; k < 9; k++) check[k] = ^(bits & check_mask[k]);
    return check;
  endfunction

  function automatic logic [8:0] syndrome(flit_t flit, logic [1:0] vc);
    return flit[136:128] ^ encode(flit[127:0], flit[137], vc);
  endfunction

  function automatic decode_t decode(flit_t flit, logic [1:0] vc);
    decode_t result;
    logic [8:0] value = syndrome(flit, vc);
    result.flit = flit;
    result.vc = vc;
    result.syndrome = value;
    result.status = UNCORRECTABLE;
    if (value == 0) begin
      result.status = CLEAN;
    end else if ($countones(value) == 1) begin
      result.status = CORRECTED;
      result.flit[136:128] = flit[136:128] ^ value;
    end else begin
      for (int j = 0; j < 131; j++) begin
        if (column(j) == value) begin
          result.status = CORRECTED;
          if (j < 128) result.flit[j] = ~flit[j];
          else if (j == 128) result.flit[137] = ~flit[137];
          else result.vc[j - 129] = ~vc[j - 129];
        end
      end
    end
    return result;
  endfunction

  // Moving a flit from input VC to output VC flips the vc columns in its check bits.
  function automatic flit_t fix_vc(flit_t flit, logic [1:0] input_vc, logic [1:0] output_vc);
    flit_t result = flit;
    if (input_vc[0] != output_vc[0]) result[136:128] = result[136:128] ^ column(129);
    if (input_vc[1] != output_vc[1]) result[136:128] = result[136:128] ^ column(130);
    return result;
  endfunction

  function automatic flit_t encode_flit(logic [127:0] data, logic head, logic [1:0] vc);
    return {head, encode(data, head, vc), data};
  endfunction

  function automatic flit_t idle_flit();
    return {1'b0, IDLE_CHECK, 128'b0};
  endfunction

  function automatic flit_t poison_flit(logic [1:0] vc);
    return {1'b0, encode(128'b0, 1'b0, vc) ^ IDLE_CHECK, 128'b0};
  endfunction

  // LINK EVENTS

  // Cycle in which the down flag rises for a code on the pins from cycle first to cycle last, both
  // counted from the router's own reset, or -1 when the flag stays low.
  function automatic int down_rise(int first, int last);
    if (first < CREDIT_INPUT_CYCLE) first = CREDIT_INPUT_CYCLE;
    return last > first ? first + DOWN_DELAY : -1;
  endfunction

  // CONFIGURATION AND REPAIR TRANSLATION

  class rtr_config;
    logic [9:0] my_x;
    logic [9:0] my_y;
    logic [3:0] connect = 4'hf;
    logic [7:0] turn = TURN_XY;
    int entries = 16;
    bit repair_x_valid[MAX_REPAIR];
    logic [9:0] repair_x_threshold[MAX_REPAIR];
    bit repair_y_valid[MAX_REPAIR];
    logic [9:0] repair_y_threshold[MAX_REPAIR];
    logic [4:0] link_event = 5'b0;

    function new(int entries = 16);
      this.entries = entries;
      clear_tables();
    endfunction

    function void clear_tables();
      for (int i = 0; i < MAX_REPAIR; i++) begin
        repair_x_valid[i] = 0;
        repair_x_threshold[i] = 0;
        repair_y_valid[i] = 0;
        repair_y_threshold[i] = 0;
      end
    endfunction

    function logic [9:0] translate_x(logic [9:0] logical);
      logic [9:0] physical = logical;
      for (int i = 0; i < entries; i++)
        if (repair_x_valid[i] && repair_x_threshold[i] <= logical) physical = physical + 10'd1;
      return physical;
    endfunction

    function logic [9:0] translate_y(logic [9:0] logical);
      logic [9:0] physical = logical;
      for (int i = 0; i < entries; i++)
        if (repair_y_valid[i] && repair_y_threshold[i] <= logical) physical = physical + 10'd1;
      return physical;
    endfunction

    // a logical index lies at most one per valid entry below its physical one
    function int logical_x(logic [9:0] physical);
      for (int value = int'(physical); value >= 0 && value >= int'(physical) - entries; value--)
        if (translate_x(value[9:0]) == physical) return value;
      return -1;
    endfunction

    function int logical_y(logic [9:0] physical);
      for (int value = int'(physical); value >= 0 && value >= int'(physical) - entries; value--)
        if (translate_y(value[9:0]) == physical) return value;
      return -1;
    endfunction

    // a rise of the port's down flag, in a cycle counted from the router's own reset
    function void down_flag_rise(int port, int rise);
      if (rise >= EVENT_FIRST_CYCLE) link_event[port] = 1'b1;
    endfunction

    function void write_link_event(logic [31:0] data, logic [3:0] strobe);
      if (strobe[0]) link_event = link_event & ~data[4:0];
    endfunction

    function void copy_from(rtr_config other);
      my_x = other.my_x;
      my_y = other.my_y;
      connect = other.connect;
      turn = other.turn;
      entries = other.entries;
      for (int i = 0; i < MAX_REPAIR; i++) begin
        repair_x_valid[i] = other.repair_x_valid[i];
        repair_x_threshold[i] = other.repair_x_threshold[i];
        repair_y_valid[i] = other.repair_y_valid[i];
        repair_y_threshold[i] = other.repair_y_threshold[i];
      end
    endfunction
  endclass

  // ROUTE COMPUTE

  function automatic bit output_allowed(rtr_config setup, int input_port, int output_port);
    if (output_port == LOCAL) return 1;
    return setup.connect[output_port] && output_port != input_port;
  endfunction

  function automatic route_t route(rtr_config setup, int input_port, logic [1:0] vc,
                                   logic [9:0] dst_x_logical, logic [9:0] dst_y_logical);
    route_t result;
    logic [9:0] dst_x = setup.translate_x(dst_x_logical);
    logic [9:0] dst_y = setup.translate_y(dst_y_logical);
    bit east = dst_x > setup.my_x;
    bit west = dst_x < setup.my_x;
    bit north = dst_y > setup.my_y;
    bit south = dst_y < setup.my_y;
    bit north_escape;
    bit east_escape;
    bit west_escape;
    bit south_escape;
    logic [7:0] turn = setup.turn;

    result = '{normal_valid: 0, normal_port: 0, escape_valid: 0, escape_port: 0};

    if (!east && !west && !north && !south) begin
      result.escape_valid = 1;
      result.escape_port = LOCAL;
      if (!vc[0]) begin
        result.normal_valid = 1;
        result.normal_port = LOCAL;
      end
      return result;
    end

    // normal: x first, then y, among allowed outputs
    if (!vc[0]) begin
      if (east && output_allowed(setup, input_port, EAST)) begin
        result.normal_valid = 1;
        result.normal_port = EAST;
      end else if (west && output_allowed(setup, input_port, WEST)) begin
        result.normal_valid = 1;
        result.normal_port = WEST;
      end else if (north && output_allowed(setup, input_port, NORTH)) begin
        result.normal_valid = 1;
        result.normal_port = NORTH;
      end else if (south && output_allowed(setup, input_port, SOUTH)) begin
        result.normal_valid = 1;
        result.normal_port = SOUTH;
      end
    end

    // escape: LBDR terms
    north_escape = (north && !east && !west) || (north && east && turn[RNE]) || (north && west && turn[RNW]);
    east_escape = (east && !north && !south) || (east && north && turn[REN]) || (east && south && turn[RES]);
    west_escape = (west && !north && !south) || (west && north && turn[RWN]) || (west && south && turn[RWS]);
    south_escape = (south && !east && !west) || (south && east && turn[RSE]) || (south && west && turn[RSW]);
    if (east_escape && output_allowed(setup, input_port, EAST)) begin
      result.escape_valid = 1;
      result.escape_port = EAST;
    end else if (west_escape && output_allowed(setup, input_port, WEST)) begin
      result.escape_valid = 1;
      result.escape_port = WEST;
    end else if (north_escape && output_allowed(setup, input_port, NORTH)) begin
      result.escape_valid = 1;
      result.escape_port = NORTH;
    end else if (south_escape && output_allowed(setup, input_port, SOUTH)) begin
      result.escape_valid = 1;
      result.escape_port = SOUTH;
    end
    return result;
  endfunction

  // RANDOM NUMBERS

  // Own generator, so that a seed gives the same traffic in every simulator.
  class rtr_random;
    logic [63:0] state;

    function new(int seed = 1);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'b0, seed};
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] value = next();
      if (high <= low) return low;
      return low + int'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] data128();
      return {next(), next()};
    endfunction
  endclass

  // PACKETS

  class rtr_packet;
    int id;
    int source;                   // sending node
    int input_port;               // router input it enters on
    logic [1:0] vc;
    int serial;
    logic [9:0] dst_x;
    logic [9:0] dst_y;
    int length;

    flit_t wire_flit[];           // as driven, errors included
    logic [1:0] wire_vc[];
    flit_t stored_flit[];         // as the router buffers it
    decode_status_t status[];

    bit deliver = 1;              // 0: the router drops the whole packet
    bit counted = 0;              // the router's counters see this packet
    int allowed_node[$];
    int allowed_vc[$];
    bit ordered = 1;
    int start_after = 0;          // earliest cycle for the head

    // progress
    int sent = 0;
    int head_in_cycle = -1;
    int head_out_cycle = -1;
    int last_cycle = -1;
    int delivered = 0;
    int wire_seen = 0;            // flits seen at the output, dropped ones included
    int out_node = -1;
    int out_vc = -1;
    bit started = 0;
    bit complete = 0;
    bit at_risk = 0;
    bit truncated = 0;
    int cut_after = -1;           // flits sent before the sender's own reset cut it

    function int flits();
      return length + 1;
    endfunction

    function bit uncorrectable_sent(int index);
      return status[index] == UNCORRECTABLE;
    endfunction

    function string describe();
      return $sformatf("packet %0d (from %s vc %0d seq %0d, dst %0d,%0d, length %0d)",
                       id, port_name(source), vc, serial, dst_x, dst_y, length);
    endfunction
  endclass

  // SCOREBOARD

  class rtr_scoreboard;
    rtr_packet packets[int];
    rtr_packet stream[MAX_NODES * VCS][$];   // per source node and vc, in sending order
    rtr_packet in_flight[$];
    rtr_packet current[MAX_NODES][VCS];      // open packet per receiving node and vc
    rtr_packet dropped[MAX_NODES][VCS];      // last packet cut at a receiving node
    int next_id = 1;
    int next_serial[MAX_NODES * VCS];

    // expected router counters per input port
    int expected_corrected[PORTS];
    int expected_uncorrectable[PORTS];
    int expected_discarded[PORTS];

    // figures
    int max_head_latency = 0;
    int flits_delivered = 0;
    int source_cycle[MAX_NODES];
    int source_count[MAX_NODES];

    function new();
      clear_expected_counters();
      for (int node = 0; node < MAX_NODES; node++) begin
        source_cycle[node] = -1;
        source_count[node] = 0;
        for (int vc = 0; vc < VCS; vc++) begin
          current[node][vc] = null;
          dropped[node][vc] = null;
          next_serial[node * VCS + vc] = 0;
        end
      end
    endfunction

    function void clear_expected_counters();
      for (int port = 0; port < PORTS; port++) begin
        expected_corrected[port] = 0;
        expected_uncorrectable[port] = 0;
        expected_discarded[port] = 0;
      end
    endfunction

    // Builds a clean packet: head with destination and length, the id in the payload.
    function rtr_packet create(int source, int input_port, logic [1:0] vc, logic [9:0] dst_x,
                               logic [9:0] dst_y, int length, rtr_random random);
      rtr_packet packet = new;
      logic [127:0] data;
      int key = source * VCS + vc;
      packet.id = next_id++;
      packet.source = source;
      packet.input_port = input_port;
      packet.vc = vc;
      packet.serial = next_serial[key]++;
      packet.dst_x = dst_x;
      packet.dst_y = dst_y;
      packet.length = length;
      packet.wire_flit = new[length + 1];
      packet.wire_vc = new[length + 1];
      packet.stored_flit = new[length + 1];
      packet.status = new[length + 1];
      data = random.data128();
      data[9:0] = dst_x;
      data[19:10] = dst_y;
      data[24:20] = length[4:0];
      data[95:64] = packet.id;
      data[127:96] = packet.id ^ HEAD_TAG;
      packet.wire_flit[0] = encode_flit(data, 1'b1, vc);
      for (int index = 1; index <= length; index++) begin
        data = random.data128();
        data[15:0] = index[15:0];
        packet.wire_flit[index] = encode_flit(data, 1'b0, vc);
      end
      foreach (packet.wire_vc[index]) packet.wire_vc[index] = vc;
      return packet;
    endfunction

    // Flips wires of one flit: 0..127 data, 128..136 check, 137 head, 138..139 vc.
    function void inject(rtr_packet packet, int index, int position);
      flit_t flit = packet.wire_flit[index];
      logic [1:0] vc = packet.wire_vc[index];
      if (position < 138) flit = flit ^ (138'b1 << position);
      else vc = vc ^ (2'b1 << (position - 138));
      packet.wire_flit[index] = flit;
      packet.wire_vc[index] = vc;
    endfunction

    // Expected handling in one router: framing by VC state, route, counters.
    function void plan(rtr_packet packet, rtr_config setup, int node_of_port[PORTS]);
      route_t result;
      decode_t head;
      int port = packet.input_port;
      for (int index = 0; index < packet.flits(); index++) begin
        decode_t value = decode(packet.wire_flit[index], packet.wire_vc[index]);
        packet.status[index] = value.status;
        packet.stored_flit[index] = value.flit;
        if (value.vc != packet.vc) fail($sformatf("bench: %s flit %0d lands in another VC", packet.describe(), index));
      end
      head = decode(packet.wire_flit[0], packet.wire_vc[0]);
      packet.allowed_node.delete();
      packet.allowed_vc.delete();
      if (head.status == UNCORRECTABLE || !head.flit[137]) begin
        packet.deliver = 0;
      end else begin
        result = route(setup, port, packet.vc, head.flit[9:0], head.flit[19:10]);
        if (head.flit[24:20] != packet.length[4:0]) fail($sformatf("bench: %s length field", packet.describe()));
        if (result.normal_valid) begin
          packet.allowed_node.push_back(node_of_port[result.normal_port]);
          packet.allowed_vc.push_back({packet.vc[1], 1'b0});
        end
        if (result.escape_valid) begin
          packet.allowed_node.push_back(node_of_port[result.escape_port]);
          packet.allowed_vc.push_back({packet.vc[1], 1'b1});
        end
        packet.deliver = packet.allowed_node.size() > 0;
      end
      packet.counted = 1;
    endfunction

    // Multi-hop: any VC of the class at the destination node.
    function void plan_remote(rtr_packet packet, int destination);
      for (int index = 0; index < packet.flits(); index++) begin
        packet.status[index] = CLEAN;
        packet.stored_flit[index] = packet.wire_flit[index];
      end
      packet.allowed_node.delete();
      packet.allowed_vc.delete();
      packet.allowed_node.push_back(destination);
      packet.allowed_vc.push_back({packet.vc[1], 1'b0});
      packet.allowed_node.push_back(destination);
      packet.allowed_vc.push_back({packet.vc[1], 1'b1});
      packet.deliver = 1;
      packet.ordered = 0;
    endfunction

    function void add(rtr_packet packet);
      packets[packet.id] = packet;
      stream[packet.source * VCS + packet.vc].push_back(packet);
    endfunction

    // SENDING SIDE

    // The router counts what it receives, so counters follow the flits sent.
    function void flit_sent(rtr_packet packet, int index, int cycle);
      if (index == 0) begin
        packet.head_in_cycle = cycle;
        in_flight.push_back(packet);
      end
      packet.sent = index + 1;
      if (packet.counted) begin
        if (packet.status[index] == CORRECTED) expected_corrected[packet.input_port]++;
        if (packet.status[index] == UNCORRECTABLE) expected_uncorrectable[packet.input_port]++;
        if (!packet.deliver) expected_discarded[packet.input_port]++;
      end
    endfunction

    // The router was reset: whatever it held may be lost.
    function void mark_in_flight_at_risk();
      rtr_packet keep[$];
      foreach (in_flight[i]) begin
        if (!in_flight[i].complete) begin
          in_flight[i].at_risk = 1;
          keep.push_back(in_flight[i]);
        end
      end
      in_flight = keep;
    endfunction

    // The sending neighbour's own reset cut the packet: the router closes it with fillers.
    function void cut_at_source(rtr_packet packet);
      packet.cut_after = packet.sent;
    endfunction

    // RECEIVING SIDE

    function flit_t expected_flit(rtr_packet packet, int index, int output_vc);
      if (packet.cut_after >= 0 && index >= packet.cut_after) return poison_flit(output_vc[1:0]);
      return fix_vc(packet.stored_flit[index], packet.vc, output_vc[1:0]);
    endfunction

    function bit allowed(rtr_packet packet, int node, int vc);
      foreach (packet.allowed_node[i])
        if (packet.allowed_node[i] == node && packet.allowed_vc[i] == vc) return 1;
      return 0;
    endfunction

    function string allowed_text(rtr_packet packet);
      string text = "";
      foreach (packet.allowed_node[i])
        text = {text, $sformatf(" %s/vc%0d", port_name(packet.allowed_node[i]), packet.allowed_vc[i])};
      return text == "" ? " none" : text;
    endfunction

    function rtr_packet identify(flit_t flit);
      int id = flit[95:64];
      if (flit[127:96] != (flit[95:64] ^ HEAD_TAG)) return null;
      if (!packets.exists(id)) return null;
      return packets[id];
    endfunction

    function void count_source(rtr_packet packet, int cycle);
      if (source_cycle[packet.source] == cycle) begin
        source_count[packet.source]++;
        if (source_count[packet.source] == 2)
          fail($sformatf("input %s sent two flits in cycle %0d", port_name(packet.source), cycle));
      end else begin
        source_cycle[packet.source] = cycle;
        source_count[packet.source] = 1;
      end
    endfunction

    bit check_sources = 1;        // one flit per input and cycle, in a single router

    function void deliver(int node, int vc, flit_t flit, int cycle);
      rtr_packet packet = current[node][vc];
      flit_t expected;
      flits_delivered++;
      if (packet == null) begin
        if (dropped[node][vc] != null && !flit[137]) begin
          // tail of a packet that this node's reset cut, still in flight
          dropped[node][vc].wire_seen++;
          if (dropped[node][vc].wire_seen > dropped[node][vc].flits())
            fail($sformatf("%s vc%0d: extra flit after %s", port_name(node), vc, dropped[node][vc].describe()));
          return;
        end
        packet = identify(flit);
        if (packet == null) begin
          fail($sformatf("%s vc%0d: flit with no open packet and no known head: %h", port_name(node), vc, flit));
          return;
        end
        dropped[node][vc] = null;
        if (!flit[137]) fail($sformatf("%s vc%0d: %s starts with a body flit", port_name(node), vc, packet.describe()));
        if (!packet.deliver) fail($sformatf("%s vc%0d: %s should have been discarded", port_name(node), vc, packet.describe()));
        if (packet.started) begin
          fail($sformatf("%s vc%0d: %s delivered twice", port_name(node), vc, packet.describe()));
          return;
        end
        if (packet.head_in_cycle < 0) fail($sformatf("%s vc%0d: %s delivered before it was sent", port_name(node), vc, packet.describe()));
        if (!allowed(packet, node, vc))
          fail($sformatf("%s vc%0d: %s may only leave on%s", port_name(node), vc, packet.describe(), allowed_text(packet)));
        check_order(packet, cycle);
        packet.started = 1;
        packet.out_node = node;
        packet.out_vc = vc;
        packet.head_out_cycle = cycle;
        packet.delivered = 0;
        if (cycle - packet.head_in_cycle > max_head_latency) max_head_latency = cycle - packet.head_in_cycle;
      end
      if (check_sources) count_source(packet, cycle);
      expected = expected_flit(packet, packet.delivered, vc);
      if (flit != expected)
        fail($sformatf("%s vc%0d: %s flit %0d is %h, expected %h", port_name(node), vc, packet.describe(),
                       packet.delivered, flit, expected));
      packet.delivered++;
      packet.wire_seen++;
      packet.last_cycle = cycle;
      if (packet.delivered == packet.flits()) begin
        packet.complete = 1;
        current[node][vc] = null;
      end else begin
        current[node][vc] = packet;
      end
    endfunction

    function void check_order(rtr_packet packet, int cycle);
      int key = packet.source * VCS + packet.vc;
      if (!packet.ordered) return;
      while (stream[key].size() > 0 && (stream[key][0].complete || stream[key][0].truncated || !stream[key][0].deliver))
        void'(stream[key].pop_front());
      foreach (stream[key][i]) begin
        if (stream[key][i] == packet) break;
        if (stream[key][i].deliver && !stream[key][i].at_risk && !stream[key][i].complete
            && !stream[key][i].truncated && stream[key][i].sent > 0)
          fail($sformatf("%s overtook %s on its input VC", packet.describe(), stream[key][i].describe()));
      end
    endfunction

    // The router went through reset: packets open at this node end here.
    function int close_at_receiver(int node, output int remaining[VCS]);
      int count = 0;
      for (int vc = 0; vc < VCS; vc++) begin
        remaining[vc] = 0;
        if (current[node][vc] != null) begin
          rtr_packet packet = current[node][vc];
          if (!packet.at_risk) fail($sformatf("%s vc%0d: %s cut at the receiver", port_name(node), vc, packet.describe()));
          packet.truncated = 1;
          remaining[vc] = packet.flits() - packet.delivered;
          current[node][vc] = null;
          count++;
        end
      end
      return count;
    endfunction

    // This node's own reset drops what it holds and what arrives during it.
    function void drop_at_receiver(int node);
      for (int vc = 0; vc < VCS; vc++) begin
        if (current[node][vc] != null) begin
          current[node][vc].truncated = 1;
          dropped[node][vc] = current[node][vc];
          current[node][vc] = null;
        end
      end
    endfunction

    function void arrive_in_reset(int node, int vc, flit_t flit);
      rtr_packet packet;
      if (dropped[node][vc] != null && !flit[137]) begin
        dropped[node][vc].wire_seen++;
        return;
      end
      packet = identify(flit);
      if (packet == null || !flit[137]) begin
        fail($sformatf("%s vc%0d: unknown flit while the neighbour is in reset: %h", port_name(node), vc, flit));
        return;
      end
      if (packet.started) fail($sformatf("%s vc%0d: %s delivered twice", port_name(node), vc, packet.describe()));
      if (!allowed(packet, node, vc))
        fail($sformatf("%s vc%0d: %s may only leave on%s", port_name(node), vc, packet.describe(), allowed_text(packet)));
      packet.started = 1;
      packet.truncated = 1;
      packet.out_node = node;
      packet.out_vc = vc;
      packet.wire_seen = 1;
      dropped[node][vc] = packet;
    endfunction

    // END CHECKS

    function int outstanding();
      int count = 0;
      foreach (packets[id]) begin
        rtr_packet packet = packets[id];
        if (packet.deliver && !packet.complete && !packet.truncated && !packet.at_risk && packet.cut_after != 0)
          count++;
      end
      return count;
    endfunction

    function void check_all_delivered();
      foreach (packets[id]) begin
        rtr_packet packet = packets[id];
        if (packet.sent < packet.flits() && packet.cut_after < 0 && !packet.at_risk)
          fail($sformatf("%s never fully sent (%0d flits)", packet.describe(), packet.sent));
        else if (packet.deliver && !packet.complete && !packet.truncated && !packet.at_risk && packet.cut_after != 0)
          fail($sformatf("%s not delivered (%0d of %0d flits, allowed%s)", packet.describe(), packet.delivered,
                         packet.flits(), allowed_text(packet)));
      end
    endfunction

    // Forgets finished packets so that long runs stay small.
    function void retire();
      int ids[$];
      foreach (packets[id]) begin
        rtr_packet packet = packets[id];
        if (packet.complete || packet.truncated || (!packet.deliver && packet.sent == packet.flits())
            || (packet.at_risk && packet.sent > 0) || packet.cut_after == 0)
          ids.push_back(id);
      end
      foreach (ids[i]) packets.delete(ids[i]);
      in_flight.delete();
    endfunction
  endclass

endpackage
