-- Cut down to finish within five minutes. It has one output port with its normal and escape
-- VC, since two ports ran past the limit. Other inputs only take the output for a cycle and
-- claim or release its VCs, and at most one credit returns per cycle. Write-side discards,
-- resync and the core reset are left to the link model.

-- SIZES
const
  VC_COUNT: 2;          -- normal and escape VC of one class, at the input and at each output
  NORMAL_VC: 0;
  ESCAPE_VC: 1;
  PORT_COUNT: 1;        -- output ports; the normal and escape VC of each
  DEPTH: 3;             -- input buffer entries per VC (32 in the router)
  MAX_LENGTH: 1;        -- body flits per packet
  OUTPUT_DEPTH: 2;      -- credits per output VC (32 in the router)
  HEADS: PORT_COUNT * (MAX_LENGTH + 1);   -- head flits one VC can receive
  ARRIVALS: 2 * HEADS + VC_COUNT;

type
  vc_t: 0..VC_COUNT-1;
  port_t: 0..PORT_COUNT-1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  length_t: 0..MAX_LENGTH;
  credit_t: 0..OUTPUT_DEPTH;
  owner_t: 0..VC_COUNT+1;      -- 0 free, 1 + v owned by input VC v, VC_COUNT + 1 another input

  route_t: record
    normal_valid: boolean;
    normal_port: port_t;
    escape_port: port_t;
    length: length_t;
  end;

  entry_t: record
    written: boolean;
    head: boolean;
    route: route_t;            -- a head's own route, as route compute gives it
    tag: boolean;              -- ghost: flips with every packet written on the VC
  end;

  queue_entry_t: record
    route: route_t;
    tag: boolean;              -- ghost
  end;

  phase_t: enum {WAIT_HEAD, SEND_BODY, CUT};
  reader_t: record
    phase: phase_t;
    port: port_t;              -- held output
    vc: vc_t;                  -- held output VC
    remaining: length_t;       -- body flits still to grant or discard
    tag: boolean;              -- ghost
  end;

  request_t: record
    valid: boolean;
    head: boolean;
    last: boolean;
    normal_valid: boolean;
    normal_port: port_t;
    escape_valid: boolean;
    escape_port: port_t;
  end;

  detect_t: enum {LINK_UP, CODE_ONCE, LINK_DOWN};

var
-- CHOICES OF THE CYCLE
  step: 0..2;
  code: 0..PORT_COUNT;         -- link-reset code seen on the tx_credit of output code - 1
  pulse: 0..PORT_COUNT*VC_COUNT;
  other: 0..PORT_COUNT*VC_COUNT*2;

-- INPUT VCS
  write_busy: array [vc_t] of boolean;
  write_remaining: array [vc_t] of length_t;
  write_tag: array [vc_t] of boolean;
  buffer: array [vc_t] of array [slot_t] of entry_t;
  read_pointer: array [vc_t] of slot_t;
  write_pointer: array [vc_t] of slot_t;
  occupancy: array [vc_t] of fill_t;
  queue: array [vc_t] of array [slot_t] of queue_entry_t;
  queue_count: array [vc_t] of fill_t;
  reader: array [vc_t] of reader_t;
  request: array [vc_t] of request_t;

-- OUTPUT TABLES
  credit: array [port_t] of array [vc_t] of credit_t;
  owner: array [port_t] of array [vc_t] of owner_t;
  detect: array [port_t] of detect_t;

-- GHOST
  won: array [vc_t] of boolean;               -- granted in the last cycle, more of the packet buffered
  outstanding: array [port_t] of array [vc_t] of credit_t;   -- flits whose credit is still to come

-- PROCEDURES AND FUNCTIONS
procedure clear_entry(var entry: entry_t);
begin
  entry.written := false;
  undefine entry.head;
  undefine entry.route;
  undefine entry.tag;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.head;
  undefine r.last;
  undefine r.normal_valid;
  undefine r.normal_port;
  undefine r.escape_valid;
  undefine r.escape_port;
end;

procedure clear_reader(var r: reader_t);
begin
  r.phase := WAIT_HEAD;
  undefine r.port;
  undefine r.vc;
  undefine r.remaining;
  undefine r.tag;
end;

procedure pop_queue(v: vc_t);
begin
  assert queue_count[v] > 0 "route queue popped while empty";
  for i: slot_t do
    if i < DEPTH-1 then
      queue[v][i] := queue[v][i+1];
    else
      undefine queue[v][i];
    endif;
  end;
  queue_count[v] := queue_count[v] - 1;
end;

function head_vc(arrival: 1..ARRIVALS): vc_t;
begin
  return (arrival <= HEADS) ? NORMAL_VC : ESCAPE_VC;
end;

function same_route(a: route_t; b: route_t): boolean;
begin
  return a.normal_valid = b.normal_valid &
         (a.normal_valid -> a.normal_port = b.normal_port) &
         a.escape_port = b.escape_port & a.length = b.length;
end;

function slot_after(slot: slot_t): slot_t;
begin
  return (slot = DEPTH-1) ? 0 : slot + 1;
end;

-- normal candidate first, then escape; 0 none, 1 + port*VC_COUNT + vc otherwise
function target(v: vc_t): 0..PORT_COUNT*VC_COUNT;
begin
  if !request[v].valid then
    return 0;
  endif;
  if request[v].head then
    if request[v].normal_valid &
       owner[request[v].normal_port][NORMAL_VC] = 0 &
       credit[request[v].normal_port][NORMAL_VC] > 0 then
      return 1 + request[v].normal_port * VC_COUNT + NORMAL_VC;
    endif;
    if request[v].escape_valid &
       owner[request[v].escape_port][ESCAPE_VC] = 0 &
       credit[request[v].escape_port][ESCAPE_VC] > 0 then
      return 1 + request[v].escape_port * VC_COUNT + ESCAPE_VC;
    endif;
    return 0;
  endif;
  if request[v].normal_valid then
    if credit[request[v].normal_port][NORMAL_VC] > 0 then
      return 1 + request[v].normal_port * VC_COUNT + NORMAL_VC;
    endif;
  elsif credit[request[v].escape_port][ESCAPE_VC] > 0 then
    return 1 + request[v].escape_port * VC_COUNT + ESCAPE_VC;
  endif;
  return 0;
end;

function heads_buffered(v: vc_t): fill_t;
var
  count: fill_t;
begin
  count := 0;
  for i: slot_t do
    if buffer[v][i].written & buffer[v][i].head then
      count := count + 1;
    endif;
  end;
  return count;
end;

function other_port(): port_t;
begin
  return (other - 1) / (VC_COUNT * 2);
end;

function other_vc(): vc_t;
begin
  return ((other - 1) / 2) % VC_COUNT;
end;

-- Packet tags are only compared with each other, so the tags of a VC are flipped together
-- until the oldest is false. This halves the states of each VC.
procedure normalize_tags(v: vc_t);
var
  flip: boolean;
begin
  if reader[v].phase != WAIT_HEAD then
    flip := reader[v].tag;
  elsif queue_count[v] > 0 then
    flip := queue[v][0].tag;
  elsif occupancy[v] > 0 then
    flip := buffer[v][read_pointer[v]].tag;
  else
    flip := write_tag[v];
  endif;
  if flip then
    write_tag[v] := !write_tag[v];
    if reader[v].phase != WAIT_HEAD then
      reader[v].tag := !reader[v].tag;
    endif;
    for i: slot_t do
      if i < queue_count[v] then
        queue[v][i].tag := !queue[v][i].tag;
      endif;
      if buffer[v][i].written then
        buffer[v][i].tag := !buffer[v][i].tag;
      endif;
    end;
  endif;
end;

-- START
startstate "after reset"
begin
  step := 0;
  code := 0;
  pulse := 0;
  other := 0;
  for v: vc_t do
    write_busy[v] := false;
    undefine write_remaining[v];
    write_tag[v] := false;
    for i: slot_t do
      clear_entry(buffer[v][i]);
      undefine queue[v][i];
    end;
    read_pointer[v] := 0;
    write_pointer[v] := 0;
    occupancy[v] := 0;
    queue_count[v] := 0;
    clear_reader(reader[v]);
    clear_request(request[v]);
    won[v] := false;
  end;
  for o: port_t do
    for w: vc_t do
      credit[o][w] := OUTPUT_DEPTH;
      outstanding[o][w] := 0;
      owner[o][w] := 0;
    end;
    detect[o] := LINK_UP;
  end;
end;

-- OUTPUT EVENTS
-- Another input that wins an output takes it for the cycle and may claim or release an
-- output VC. Its credits are left out, since credit return already moves the counters.
-- Rare choices are taken in steps of their own, so that the verifier tries a few dozen
-- rules per state instead of the product of every choice.
ruleset code_choice: 0..PORT_COUNT; pulse_choice: 0..PORT_COUNT*VC_COUNT do
rule "code and credit return"
  step = 0 &
  (code_choice > 0 | pulse_choice > 0) &
  (pulse_choice > 0 ->
    ((pulse_choice - 1) / VC_COUNT + 1 != code_choice &
     detect[(pulse_choice - 1) / VC_COUNT] != LINK_DOWN &
     outstanding[(pulse_choice - 1) / VC_COUNT][(pulse_choice - 1) % VC_COUNT] > 0))
==>
begin
  code := code_choice;
  pulse := pulse_choice;
  step := 1;
end;
end;

ruleset other_choice: 1..PORT_COUNT*VC_COUNT*2 do
rule "another input wins an output"
  step < 2 &
  (owner[(other_choice - 1) / (VC_COUNT * 2)][((other_choice - 1) / 2) % VC_COUNT] = 0 |
   owner[(other_choice - 1) / (VC_COUNT * 2)][((other_choice - 1) / 2) % VC_COUNT] = VC_COUNT + 1)
==>
begin
  other := other_choice;
  step := 2;
end;
end;

-- ONE CLOCK CYCLE
-- The flit in RC is chosen by arrival: first the heads on VC 0 (normal port, the escape
-- port being the next one, and length), then the heads on VC 1 (escape port, length), then
-- a body on VC 0 or 1. The sender's credits guarantee room, which the link model checks.
ruleset arrival: 0..ARRIVALS; pick: vc_t do
rule "cycle"
  ((arrival >= 1 & arrival <= 2*HEADS) ->
     (!write_busy[head_vc(arrival)] & occupancy[head_vc(arrival)] < DEPTH)) &
  (arrival > 2*HEADS -> (write_busy[arrival - 2*HEADS - 1] & occupancy[arrival - 2*HEADS - 1] < DEPTH)) &
  (pick = 1 -> ((target(0) > 0 & target(1) > 0) |
                (reader[0].phase = CUT & occupancy[0] > 0 & reader[1].phase = CUT & occupancy[1] > 0)))
==>
var
  targets: array [vc_t] of 0..PORT_COUNT*VC_COUNT;
  chosen: 0..VC_COUNT;
  granted: boolean;
  grant_vc: vc_t;
  grant_port: port_t;
  grant_out: vc_t;
  grant_last: boolean;
  entry: entry_t;
  front: queue_entry_t;
  discarded: boolean;
  av: vc_t;
  route: route_t;
  next_credit: 0..OUTPUT_DEPTH+1;
  returned: boolean;
  used: boolean;
  zero: array [port_t] of boolean;
  down: array [port_t] of boolean;
begin
  -- LINK-RESET CODE PER OUTPUT
  for o: port_t do
    zero[o] := code = o + 1 & detect[o] = LINK_UP;
    down[o] := code = o + 1 & detect[o] = CODE_ONCE;
  end;

  -- ALLOCATION
  -- input stage over this port's VCs, then the output stage against the other inputs
  for v: vc_t do
    targets[v] := target(v);
  end;
  chosen := 0;
  if targets[pick] > 0 then
    chosen := pick + 1;
  elsif targets[1 - pick] > 0 then
    chosen := 2 - pick;
  endif;
  granted := false;
  if chosen > 0 then
    grant_vc := chosen - 1;
    grant_port := (targets[grant_vc] - 1) / VC_COUNT;
    grant_out := (targets[grant_vc] - 1) % VC_COUNT;
    granted := other = 0 | other_port() != grant_port;
  endif;

  -- GRANT: READ, CREDIT, OWNERSHIP
  for v: vc_t do
    won[v] := false;
  end;
  if granted then
    assert occupancy[grant_vc] > 0 "grant of a VC with an empty buffer";
    entry := buffer[grant_vc][read_pointer[grant_vc]];
    assert entry.written "flit read before it is written";
    grant_last := request[grant_vc].last;

    if request[grant_vc].head then
      assert reader[grant_vc].phase = WAIT_HEAD "head request while mid-packet";
      assert entry.head "head grant reads a body flit";
      assert queue_count[grant_vc] > 0 "head grant with an empty route queue";
      front := queue[grant_vc][0];
      assert front.tag = entry.tag & same_route(front.route, entry.route) "route queue entry does not pair with the head";
      assert grant_last = (front.route.length = 0) "last flag of a head";
      assert owner[grant_port][grant_out] = 0 "head claims an owned output VC";
      if front.route.length > 0 then
        owner[grant_port][grant_out] := grant_vc + 1;
        reader[grant_vc].phase := SEND_BODY;
        reader[grant_vc].port := grant_port;
        reader[grant_vc].vc := grant_out;
        reader[grant_vc].remaining := front.route.length;
        reader[grant_vc].tag := entry.tag;
      endif;
    else
      assert reader[grant_vc].phase = SEND_BODY "body request without a packet";
      assert !entry.head "body grant reads a head flit";
      assert entry.tag = reader[grant_vc].tag "body flit of another packet";
      assert reader[grant_vc].port = grant_port & reader[grant_vc].vc = grant_out "body leaves on another output VC";
      assert owner[grant_port][grant_out] = grant_vc + 1 "body on an output VC the packet does not own";
      assert grant_last = (reader[grant_vc].remaining = 1) "last flag of a body";
      reader[grant_vc].remaining := reader[grant_vc].remaining - 1;
      if grant_last then
        owner[grant_port][grant_out] := 0;
        clear_reader(reader[grant_vc]);
      endif;
    endif;

    if grant_last then
      pop_queue(grant_vc);
    endif;

    clear_entry(buffer[grant_vc][read_pointer[grant_vc]]);
    read_pointer[grant_vc] := slot_after(read_pointer[grant_vc]);
    occupancy[grant_vc] := occupancy[grant_vc] - 1;
  endif;

  -- ANOTHER INPUT ON ITS OUTPUT
  if other > 0 then
    if owner[other_port()][other_vc()] = 0 then
      if (other - 1) % 2 = 0 then
        owner[other_port()][other_vc()] := VC_COUNT + 1;
      endif;
    elsif (other - 1) % 2 = 1 then
      owner[other_port()][other_vc()] := 0;
    endif;
  endif;

  -- READ-SIDE DISCARD
  -- one read-side free per port and cycle, so a discard waits for a cycle without a grant
  discarded := false;
  if !granted then
    for k: vc_t do
      av := (k = 0) ? pick : 1 - pick;
      if !discarded & reader[av].phase = CUT & occupancy[av] > 0 then
        discarded := true;
        entry := buffer[av][read_pointer[av]];
        assert entry.written & !entry.head & entry.tag = reader[av].tag "discard of a flit outside the cut packet";
        clear_entry(buffer[av][read_pointer[av]]);
        read_pointer[av] := slot_after(read_pointer[av]);
        occupancy[av] := occupancy[av] - 1;
        reader[av].remaining := reader[av].remaining - 1;
        if reader[av].remaining = 0 then
          clear_reader(reader[av]);
          pop_queue(av);
        endif;
      endif;
    end;
  endif;

  -- WRITE SIDE (RC)
  if arrival >= 1 & arrival <= 2*HEADS then
    av := head_vc(arrival);
    if av = NORMAL_VC then
      route.normal_valid := true;
      route.normal_port := (arrival - 1) / (MAX_LENGTH + 1);
      route.escape_port := (route.normal_port + 1) % PORT_COUNT;
      route.length := (arrival - 1) % (MAX_LENGTH + 1);
    else
      route.normal_valid := false;
      undefine route.normal_port;
      route.escape_port := (arrival - HEADS - 1) / (MAX_LENGTH + 1);
      route.length := (arrival - HEADS - 1) % (MAX_LENGTH + 1);
    endif;
    write_tag[av] := !write_tag[av];
    assert !buffer[av][write_pointer[av]].written "write over an unread flit";
    buffer[av][write_pointer[av]].written := true;
    buffer[av][write_pointer[av]].head := true;
    buffer[av][write_pointer[av]].route := route;
    buffer[av][write_pointer[av]].tag := write_tag[av];
    assert queue_count[av] < DEPTH "route queue overflows";
    queue[av][queue_count[av]].route := route;
    queue[av][queue_count[av]].tag := write_tag[av];
    queue_count[av] := queue_count[av] + 1;
    if route.length > 0 then
      write_busy[av] := true;
      write_remaining[av] := route.length;
    endif;
  elsif arrival > 2*HEADS then
    av := arrival - 2*HEADS - 1;
    assert !buffer[av][write_pointer[av]].written "write over an unread flit";
    buffer[av][write_pointer[av]].written := true;
    buffer[av][write_pointer[av]].head := false;
    undefine buffer[av][write_pointer[av]].route;
    buffer[av][write_pointer[av]].tag := write_tag[av];
    write_remaining[av] := write_remaining[av] - 1;
    if write_remaining[av] = 0 then
      write_busy[av] := false;
      undefine write_remaining[av];
    endif;
  endif;
  if arrival > 0 then
    write_pointer[av] := slot_after(write_pointer[av]);
    occupancy[av] := occupancy[av] + 1;
  endif;

  -- CREDIT COUNTERS
  -- grant and credit return in the same cycle; the first cycle of the code clears the counter
  for o: port_t do
    for w: vc_t do
      returned := pulse = 1 + o * VC_COUNT + w;
      used := granted & grant_port = o & grant_out = w;
      next_credit := credit[o][w];
      if returned then
        next_credit := next_credit + 1;
      endif;
      if used then
        if next_credit = 0 then
          error "output credit counter below zero";
        endif;
        next_credit := next_credit - 1;
      endif;
      if next_credit > OUTPUT_DEPTH then
        error "output credit counter above the buffer size";
      endif;
      credit[o][w] := zero[o] ? 0 : next_credit;

      if zero[o] then
        -- the neighbour's recount returns every credit
        outstanding[o][w] := OUTPUT_DEPTH;
      elsif returned & !used then
        outstanding[o][w] := outstanding[o][w] - 1;
      elsif used & !returned then
        outstanding[o][w] := outstanding[o][w] + 1;
      endif;
    end;
  end;

  -- LINK DOWN AND UP
  for o: port_t do
    if down[o] then
      assert !(granted & grant_port = o) "grant on an output as it goes down";
      for w: vc_t do
        owner[o][w] := 0;
      end;
      for v: vc_t do
        if reader[v].phase = SEND_BODY & reader[v].port = o then
          reader[v].phase := CUT;
        endif;
      end;
      detect[o] := LINK_DOWN;
    elsif zero[o] then
      detect[o] := CODE_ONCE;
    elsif code != o + 1 then
      detect[o] := LINK_UP;
    endif;
  end;

  -- REQUEST REGISTERS
  -- loaded from the state after this cycle's grant, discard, write and pop
  for v: vc_t do
    clear_request(request[v]);
    if occupancy[v] > 0 then
      entry := buffer[v][read_pointer[v]];
      assert entry.written "request for an empty buffer entry";
      switch reader[v].phase
      case WAIT_HEAD:
        assert entry.head "front flit of an idle VC is a body flit";
        assert queue_count[v] > 0 & queue[v][0].tag = entry.tag "head at the front has no route queue entry";
        request[v].valid := true;
        request[v].head := true;
        request[v].last := queue[v][0].route.length = 0;
        request[v].normal_valid := queue[v][0].route.normal_valid;
        if queue[v][0].route.normal_valid then
          request[v].normal_port := queue[v][0].route.normal_port;
        endif;
        request[v].escape_valid := true;
        request[v].escape_port := queue[v][0].route.escape_port;
      case SEND_BODY:
        assert !entry.head & entry.tag = reader[v].tag "front flit of a sending VC is not its body";
        request[v].valid := true;
        request[v].head := false;
        request[v].last := reader[v].remaining = 1;
        request[v].normal_valid := reader[v].vc = NORMAL_VC;
        request[v].escape_valid := reader[v].vc = ESCAPE_VC;
        if reader[v].vc = NORMAL_VC then
          request[v].normal_port := reader[v].port;
        else
          request[v].escape_port := reader[v].port;
        endif;
      endswitch;
    endif;
  end;

  -- BACK TO BACK
  -- a VC that wins and has another flit buffered must request in the next cycle
  if granted & occupancy[grant_vc] > 0 then
    assert request[grant_vc].valid "winning VC does not request again";
    won[grant_vc] := !grant_last;
  endif;

  for v: vc_t do
    normalize_tags(v);
  end;
  code := 0;
  pulse := 0;
  other := 0;
  step := 0;
end;
end;

-- PROPERTIES
invariant "route queue holds one entry per buffered or sending packet"
  forall v: vc_t do
    queue_count[v] = heads_buffered(v) + ((reader[v].phase = WAIT_HEAD) ? 0 : 1)
  endforall;

invariant "every output credit is counted or on its way back"
  forall o: port_t do forall w: vc_t do
    credit[o][w] + outstanding[o][w] = OUTPUT_DEPTH
  endforall endforall;

invariant "a winning VC can win again"
  forall v: vc_t do
    (won[v] & step = 0 & credit[reader[v].port][reader[v].vc] > 0) -> target(v) > 0
  endforall;

invariant "ownership follows the packets"
  forall o: port_t do forall w: vc_t do forall v: vc_t do
    owner[o][w] = v + 1 ->
      (reader[v].phase = SEND_BODY & reader[v].port = o & reader[v].vc = w)
  endforall endforall endforall;
