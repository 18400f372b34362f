-- Cut down to finish within five minutes. It leaves out data from B to A, which mirrors A to
-- B, so A's input appears only through the codes it drives. It allows at most two resets,
-- resyncs or link errors between two settled states, and a one-cycle code from A only in
-- the cycle before A's reset. It leaves out errors that lose a flit (on valid, or on the vc
-- wires of a real flit) and errors on the credit wires, which the code does not cover.

-- SIZES
const
  VC_COUNT: 2;          -- the normal and escape VC of one class stand for all four
  NORMAL_VC: 0;
  ESCAPE_VC: 1;
  DEPTH: 2;             -- buffer entries per VC (32 in the router)
  MAX_LENGTH: 1;        -- body flits per packet
  QUIET: 8;
  MIN_RESET: 2;         -- the reset synchronizer holds the logic in reset for two cycles at least
  RESET_CREDIT: 0;
  FAULT_LIMIT: 2;       -- resets, resyncs and link errors between two settled states

-- RULE CHANGES
-- Each of these set to false (or 0) restores the earlier rule, and the model then fails with
-- the counterexample that doc/protocol_models.rst gives for it.
  FULL_BUFFER_DISCARD: true;     -- a flit that finds its buffer full is dropped without a state change
  LATCHED_CUT: true;             -- a cut packet is marked at link down, not read from the down flag
  QUIET_FROM_LINK_DOWN: true;    -- the input stops counting at link down, not after the closing
  LINK_QUIET_DISCARD: true;      -- from a reset or link down to the recount, arriving flits are dropped
  CREDIT_HOLD: QUIET;            -- cycles an output ignores credit pulses after its own reset

type
  vc_t: 0..VC_COUNT-1;
  source_t: 0..1;
  length_t: 0..MAX_LENGTH;
  entries_t: 0..DEPTH;
  quiet_t: 0..QUIET;
  hold_t: 0..CREDIT_HOLD;
  reset_length_t: 0..MIN_RESET;

  kind_t: enum {HEAD, BODY, FALSE_VALID};
  flit_t: record
    valid: boolean;
    vc: vc_t;
    kind: kind_t;
    length: length_t;        -- head: body flits that follow; body: body flits after this one
    poisoned: boolean;       -- uncorrectable at the receiver
  end;

  credit_t: record
    code: boolean;           -- every credit wire high
    reset_code: boolean;     -- ghost: the code is driven because the router is in reset
    pulse: array [vc_t] of boolean;
  end;

  code_t: enum {NO_CODE, RESYNC_CODE, RESET_CODE};
  detect_t: enum {LINK_UP, CODE_ONCE, LINK_DOWN};

  phase_t: enum {IDLE, HEAD_WAITING, SENDING};
  source_state_t: record
    phase: phase_t;
    length: length_t;        -- head: its length; sending: body flits still to send
    vc: vc_t;                -- output VC held by the packet
    cut: boolean;            -- rest of the packet is discarded
  end;

  input_vc_t: record
    busy: boolean;           -- mid-packet
    remaining: length_t;     -- body flits still expected by the framing
    expected: length_t;      -- ghost: body flits of the real packet after the last one written
    damaged: boolean;        -- ghost: the packet holds a false or filler flit
  end;

  mode_t: enum {COUNTING, QUIET_PERIOD, DOWN_WAIT, CLOSING};

  pending_t: record
    a_reset_now: boolean;
    b_reset_now: boolean;
    fault: 0..VC_COUNT+1;    -- A resync, then a poisoned flit or a false valid on a VC
  end;

var
-- CHOICES OF THE CYCLE
  step: 0..1;
  pending: pending_t;
  fault_count: 0..FAULT_LIMIT;

-- ROUTER A, SENDING SIDE
  a_reset_length: reset_length_t;
  a_credit: array [vc_t] of entries_t;
  a_owned: array [vc_t] of boolean;
  a_owner: array [vc_t] of source_t;
  a_detect: detect_t;
  a_hold: hold_t;
  a_credit_in: credit_t;                 -- tx_credit pin register
  a_switch: flit_t;                      -- ST stage
  a_tx: flit_t;                          -- output register at the pins
  a_source: array [source_t] of source_state_t;
  a_code_out: code_t;                    -- rx_credit of A toward B (B to A data is not modelled)
  a_resync_before_reset: boolean;        -- A's reset must start in the next cycle

-- ROUTER B, RECEIVING SIDE
  b_reset_length: reset_length_t;
  b_rx: flit_t;                          -- RX register
  b_dc: flit_t;                          -- DC register, processed in RC
  b_vc: array [vc_t] of input_vc_t;
  b_occupancy: array [vc_t] of entries_t;
  b_owed: array [vc_t] of entries_t;
  b_mode: mode_t;
  b_quiet: quiet_t;
  b_link_quiet: boolean;
  b_credit_out: credit_t;                -- rx_credit register of B
  b_detect: detect_t;                    -- B's output watching A's code
  b_code_in: code_t;                     -- tx_credit pin register of B
  b_dirty: array [vc_t] of boolean;      -- ghost: a false flit was written since the last recount

-- PROCEDURES AND FUNCTIONS
procedure clear_flit(var flit: flit_t);
begin
  flit.valid := false;
  undefine flit.vc;
  undefine flit.kind;
  undefine flit.length;
  undefine flit.poisoned;
end;

procedure clear_credit(var credit: credit_t; code: boolean; reset_code: boolean);
begin
  credit.code := code;
  credit.reset_code := reset_code;
  for v: vc_t do
    credit.pulse[v] := false;
  end;
end;

procedure clear_source(var source: source_state_t);
begin
  source.phase := IDLE;
  undefine source.length;
  undefine source.vc;
  undefine source.cut;
end;

procedure clear_input_vc(var input: input_vc_t);
begin
  input.busy := false;
  undefine input.remaining;
  undefine input.expected;
  undefine input.damaged;
end;

procedure reset_a();
begin
  a_reset_length := 0;
  for v: vc_t do
    a_credit[v] := RESET_CREDIT;
    a_owned[v] := false;
    undefine a_owner[v];
  end;
  a_detect := LINK_UP;
  a_hold := CREDIT_HOLD;
  clear_credit(a_credit_in, false, false);
  clear_flit(a_switch);
  clear_flit(a_tx);
  for s: source_t do
    clear_source(a_source[s]);
  end;
  a_code_out := RESET_CODE;
  a_resync_before_reset := false;
end;

procedure reset_b();
begin
  b_reset_length := 0;
  clear_flit(b_rx);
  clear_flit(b_dc);
  for v: vc_t do
    clear_input_vc(b_vc[v]);
    b_occupancy[v] := 0;
    b_owed[v] := 0;
  end;
  b_mode := QUIET_PERIOD;
  b_quiet := QUIET;
  b_link_quiet := true;
  clear_credit(b_credit_out, true, true);
  b_detect := LINK_UP;
  b_code_in := NO_CODE;
  for v: vc_t do
    b_dirty[v] := false;
  end;
end;

procedure clear_pending();
begin
  undefine pending;
end;

function new_faults(a_reset_now: boolean; b_reset_now: boolean; fault: 0..VC_COUNT+1): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if a_reset_now & a_reset_length = 0 then count := count + 1; endif;
  if b_reset_now & b_reset_length = 0 then count := count + 1; endif;
  if fault > 0 then count := count + 1; endif;
  return count;
end;

function settled(): boolean;
begin
  return a_reset_length = 0 & b_reset_length = 0 & a_hold = 0 &
         a_detect = LINK_UP & b_detect = LINK_UP & b_mode = COUNTING &
         a_code_out = NO_CODE & b_code_in = NO_CODE &
         !a_credit_in.code & !b_credit_out.code &
         !(b_rx.valid & b_rx.poisoned) & !(b_dc.valid & b_dc.poisoned) &
         forall v: vc_t do !b_dirty[v] endforall &
         forall s: source_t do !(a_source[s].phase = SENDING & a_source[s].cut) endforall;
end;

function link_quiet(): boolean;
begin
  return step = 0 & a_reset_length = 0 & b_reset_length = 0 & a_hold = 0 &
         a_detect = LINK_UP & b_detect = LINK_UP & b_mode = COUNTING &
         a_code_out = NO_CODE & b_code_in = NO_CODE &
         !a_switch.valid & !a_tx.valid & !b_rx.valid & !b_dc.valid &
         forall v: vc_t do
           !a_credit_in.code & !a_credit_in.pulse[v] &
           !b_credit_out.code & !b_credit_out.pulse[v] & b_owed[v] = 0
         endforall;
end;

function sending_on(v: vc_t): boolean;
begin
  return exists s: source_t do
    a_source[s].phase = SENDING & a_source[s].vc = v & !a_source[s].cut
  endexists;
end;

function is_real(flit: flit_t; v: vc_t): boolean;
begin
  return flit.valid & flit.vc = v & flit.kind != FALSE_VALID;
end;

function real_in_flight(v: vc_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if is_real(a_switch, v) then count := count + 1; endif;
  if is_real(a_tx, v) then count := count + 1; endif;
  if is_real(b_rx, v) then count := count + 1; endif;
  if is_real(b_dc, v) then count := count + 1; endif;
  return count;
end;

-- A pulse that reaches A while A holds off counting is not a credit.
function pulses_in_flight(v: vc_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if !a_credit_in.code & a_credit_in.pulse[v] & a_hold = 0 then
    count := count + 1;
  endif;
  if !b_credit_out.code & b_credit_out.pulse[v] & a_hold <= 1 then
    count := count + 1;
  endif;
  return count;
end;

function counting_mode(mode: mode_t): boolean;
begin
  if QUIET_FROM_LINK_DOWN then
    return mode = COUNTING;
  endif;
  return mode = COUNTING | mode = CLOSING;
end;

-- START
startstate "both routers leave reset"
begin
  step := 0;
  clear_pending();
  fault_count := 0;
  reset_a();
  reset_b();
end;

-- FAULTS OF ONE CYCLE
-- A cycle with a fault or a reset takes its choice in a step of its own, so that the
-- verifier tries a few dozen rules per state instead of the product of every choice.
-- The rotating pointer that picks the waiting VC when every VC is owed a credit is a free
-- choice here, which covers every pointer value.
ruleset a_reset_now: boolean; b_reset_now: boolean; fault: 0..VC_COUNT+1 do
rule "faults"
  step = 0 &
  (a_reset_now | b_reset_now | fault > 0) &
  ((a_reset_length > 0 & a_reset_length < MIN_RESET) -> a_reset_now) &
  ((b_reset_length > 0 & b_reset_length < MIN_RESET) -> b_reset_now) &
  (fault = 1 -> (!a_reset_now & a_code_out = NO_CODE & fault_count + 2 <= FAULT_LIMIT)) &
  (a_resync_before_reset -> a_reset_now) &
  (fault >= 2 -> (!b_reset_now & (a_tx.valid -> fault = 2))) &
  new_faults(a_reset_now, b_reset_now, fault) + fault_count <= FAULT_LIMIT
==>
begin
  fault_count := fault_count + new_faults(a_reset_now, b_reset_now, fault);
  pending.a_reset_now := a_reset_now;
  pending.b_reset_now := b_reset_now;
  pending.fault := fault;
  step := 1;
end;
end;

-- ONE CLOCK CYCLE OF BOTH ROUTERS
ruleset choice_0: 0..MAX_LENGTH+1; choice_1: 0..MAX_LENGTH+1;
        drain: 0..VC_COUNT; no_route: boolean; waiting: vc_t do
rule "cycle"
  (waiting > 0 -> forall v: vc_t do b_owed[v] > 0 endforall) &
  (step = 0 -> (!a_resync_before_reset &
                !(a_reset_length > 0 & a_reset_length < MIN_RESET) &
                !(b_reset_length > 0 & b_reset_length < MIN_RESET))) &
  (((step = 1 & pending.a_reset_now) | a_source[0].phase = HEAD_WAITING) -> choice_0 = 0) &
  (((step = 1 & pending.a_reset_now) | a_source[1].phase = HEAD_WAITING) -> choice_1 = 0) &
  (a_source[0].phase = SENDING -> choice_0 <= 1) &
  (a_source[1].phase = SENDING -> choice_1 <= 1) &
  ((step = 1 & pending.b_reset_now) -> (drain = 0 & !no_route)) &
  (drain > 0 -> b_occupancy[drain-1] > 0) &
  (no_route -> (b_dc.valid & b_dc.kind = HEAD & !b_dc.poisoned & !b_vc[b_dc.vc].busy))
==>
var
  old_a_tx: flit_t;
  old_a_code: code_t;
  old_b_credit: credit_t;
  old_b_rx: flit_t;
  reset_length: reset_length_t;
  a_reset_now: boolean;
  b_reset_now: boolean;
  fault: 0..VC_COUNT+1;
  link_event: 0..VC_COUNT;
  choice: array [source_t] of 0..MAX_LENGTH+1;
  available: array [source_t] of boolean;
  discarding: boolean;
  granted: boolean;
  grant_vc: vc_t;
  new_flit: flit_t;
  w: vc_t;
  eligible: boolean;
  next_credit: 0..DEPTH+1;
  code_seen: boolean;
  flit: flit_t;
  v: vc_t;
  uncorrectable: boolean;
  resync: boolean;
  returned: array [vc_t] of 0..2;
  all_owed: boolean;
  next_owed: 0..DEPTH+2;
  link_up: boolean;
  link_down: boolean;
  any_busy: boolean;
begin
  old_a_tx := a_tx;
  old_a_code := a_code_out;
  old_b_credit := b_credit_out;
  old_b_rx := b_rx;
  if step = 0 then
    a_reset_now := false;
    b_reset_now := false;
    fault := 0;
  else
    a_reset_now := pending.a_reset_now;
    b_reset_now := pending.b_reset_now;
    fault := pending.fault;
  endif;
  link_event := (fault >= 2) ? fault - 1 : 0;
  choice[0] := choice_0;
  choice[1] := choice_1;

-- ROUTER A
  if a_reset_now then
    reset_length := a_reset_length;
    reset_a();
    a_reset_length := (reset_length < MIN_RESET) ? reset_length + 1 : MIN_RESET;
  else
    a_reset_length := 0;
    code_seen := a_credit_in.code;

    -- new packets and flit arrival at the sources
    for s: source_t do
      if a_source[s].phase = IDLE & choice[s] > 0 then
        a_source[s].phase := HEAD_WAITING;
        a_source[s].length := choice[s] - 1;
      endif;
      available[s] := a_source[s].phase = HEAD_WAITING |
                      (a_source[s].phase = SENDING & choice[s] = 1);
    end;

    -- allocation, source 0 first
    -- A fixed order loses nothing, because either source may find its flit missing.
    granted := false;
    clear_flit(new_flit);
    for s: source_t do
      if a_source[s].phase = SENDING then
        if LATCHED_CUT then
          discarding := a_source[s].cut;
        else
          discarding := a_detect = LINK_DOWN;
        endif;
      else
        discarding := false;
      endif;

      if discarding then
        if available[s] then
          a_source[s].length := a_source[s].length - 1;
          if a_source[s].length = 0 then
            clear_source(a_source[s]);
          endif;
        endif;
      elsif !granted & available[s] then
        eligible := false;
        if a_source[s].phase = HEAD_WAITING then
          if !a_owned[NORMAL_VC] & a_credit[NORMAL_VC] > 0 then
            w := NORMAL_VC;
            eligible := true;
          elsif !a_owned[ESCAPE_VC] & a_credit[ESCAPE_VC] > 0 then
            w := ESCAPE_VC;
            eligible := true;
          endif;
        else
          w := a_source[s].vc;
          eligible := a_credit[w] > 0;
        endif;

        if eligible then
          granted := true;
          grant_vc := w;
          new_flit.valid := true;
          new_flit.vc := w;
          new_flit.poisoned := false;
          if a_source[s].phase = HEAD_WAITING then
            new_flit.kind := HEAD;
            new_flit.length := a_source[s].length;
            if a_source[s].length > 0 then
              a_owned[w] := true;
              a_owner[w] := s;
              a_source[s].phase := SENDING;
              a_source[s].vc := w;
              a_source[s].cut := false;
            else
              clear_source(a_source[s]);
            endif;
          else
            if !a_owned[w] | a_owner[w] != s then
              error "body flit sent on an output VC that its packet does not own";
            endif;
            new_flit.kind := BODY;
            new_flit.length := a_source[s].length - 1;
            a_source[s].length := a_source[s].length - 1;
            if a_source[s].length = 0 then
              a_owned[w] := false;
              undefine a_owner[w];
              clear_source(a_source[s]);
            endif;
          endif;
        endif;
      endif;
    end;

    -- credit counters
    for u: vc_t do
      if code_seen then
        a_credit[u] := 0;
      else
        next_credit := a_credit[u];
        if a_hold = 0 & a_credit_in.pulse[u] then
          next_credit := next_credit + 1;
        endif;
        if granted & grant_vc = u then
          next_credit := next_credit - 1;
        endif;
        if next_credit > DEPTH then
          error "output credit counter above the buffer size";
        endif;
        a_credit[u] := next_credit;
      endif;
    end;

    -- link-reset code on tx_credit
    if code_seen then
      switch a_detect
      case LINK_UP:
        a_detect := CODE_ONCE;
      case CODE_ONCE:
        if !a_credit_in.reset_code then
          error "link down without a reset of the neighbour";
        endif;
        a_detect := LINK_DOWN;
        for u: vc_t do
          a_owned[u] := false;
          undefine a_owner[u];
        end;
        if LATCHED_CUT then
          for s: source_t do
            if a_source[s].phase = SENDING then
              a_source[s].cut := true;
            endif;
          end;
        endif;
      endswitch;
    else
      a_detect := LINK_UP;
    endif;

    a_tx := a_switch;
    a_switch := new_flit;
    a_credit_in := old_b_credit;
    if a_hold > 0 then
      a_hold := a_hold - 1;
    endif;
    a_code_out := (fault = 1) ? RESYNC_CODE : NO_CODE;
    a_resync_before_reset := fault = 1;
  endif;

-- ROUTER B
  if b_reset_now then
    reset_length := b_reset_length;
    reset_b();
    b_reset_length := (reset_length < MIN_RESET) ? reset_length + 1 : MIN_RESET;
  else
    b_reset_length := 0;
    resync := false;
    for u: vc_t do
      returned[u] := 0;
    end;

    -- RC: framing by the VC's state
    flit := b_dc;
    if flit.valid then
      v := flit.vc;
      uncorrectable := flit.kind = FALSE_VALID | flit.poisoned;
      if LINK_QUIET_DISCARD & b_link_quiet then
        -- left over from before the reset or false: dropped, no credit
      elsif b_mode = CLOSING & b_vc[v].busy then
        error "flit arrives on a VC that is being closed with fillers";
      elsif b_vc[v].busy then
        if uncorrectable then
          resync := true;
        endif;
        if b_occupancy[v] = DEPTH then
          if !FULL_BUFFER_DISCARD then
            error "flit written into a full buffer";
          endif;
          if flit.kind != FALSE_VALID & !b_dirty[v] then
            error "real flit finds a full buffer";
          endif;
        else
          b_occupancy[v] := b_occupancy[v] + 1;
          switch flit.kind
          case HEAD:
            error "head flit written as a body flit";
          case FALSE_VALID:
            b_vc[v].damaged := true;
            b_dirty[v] := true;
          case BODY:
            if b_vc[v].damaged then
              if flit.length >= b_vc[v].expected then
                error "body flit out of order in a damaged packet";
              endif;
            elsif flit.length + 1 != b_vc[v].expected then
              error "body flit out of order";
            endif;
            b_vc[v].expected := flit.length;
          endswitch;
          b_vc[v].remaining := b_vc[v].remaining - 1;
          if b_vc[v].remaining = 0 then
            clear_input_vc(b_vc[v]);
          endif;
        endif;
      elsif uncorrectable then
        resync := true;
      elsif flit.kind = HEAD & !no_route then
        if b_occupancy[v] = DEPTH then
          if !FULL_BUFFER_DISCARD then
            error "flit written into a full buffer";
          endif;
          if !b_dirty[v] then
            error "real flit finds a full buffer";
          endif;
        else
          b_occupancy[v] := b_occupancy[v] + 1;
          if flit.length > 0 then
            b_vc[v].busy := true;
            b_vc[v].remaining := flit.length;
            b_vc[v].expected := flit.length;
            b_vc[v].damaged := false;
          endif;
        endif;
      else
        returned[v] := returned[v] + 1;
      endif;
    endif;

    -- fillers close cut packets, one a cycle per VC while there is room
    if b_mode = CLOSING then
      for u: vc_t do
        if b_vc[u].busy & b_occupancy[u] < DEPTH & !(flit.valid & flit.vc = u) then
          b_occupancy[u] := b_occupancy[u] + 1;
          b_vc[u].damaged := true;
          b_vc[u].remaining := b_vc[u].remaining - 1;
          if b_vc[u].remaining = 0 then
            clear_input_vc(b_vc[u]);
          endif;
        endif;
      end;
    endif;

    -- read side
    if drain > 0 then
      b_occupancy[drain-1] := b_occupancy[drain-1] - 1;
      returned[drain-1] := returned[drain-1] + 1;
    endif;

    -- credit return
    if resync & counting_mode(b_mode) then
      clear_credit(b_credit_out, true, false);
    elsif !counting_mode(b_mode) then
      clear_credit(b_credit_out, false, false);
    else
      all_owed := true;
      for u: vc_t do
        if b_owed[u] = 0 then
          all_owed := false;
        endif;
      end;
      clear_credit(b_credit_out, false, false);
      for u: vc_t do
        b_credit_out.pulse[u] := b_owed[u] > 0 & !(all_owed & u = waiting);
        next_owed := b_owed[u] + returned[u];
        if b_credit_out.pulse[u] then
          next_owed := next_owed - 1;
        endif;
        if next_owed > DEPTH then
          error "owed credits above the buffer size";
        endif;
        b_owed[u] := next_owed;
      end;
    endif;

    -- A's code on B's tx_credit
    link_up := false;
    link_down := false;
    if b_code_in != NO_CODE then
      switch b_detect
      case LINK_UP:
        b_detect := CODE_ONCE;
      case CODE_ONCE:
        if b_code_in != RESET_CODE then
          error "link down without a reset of the neighbour";
        endif;
        b_detect := LINK_DOWN;
        link_down := true;
      endswitch;
    else
      link_up := b_detect = LINK_DOWN;
      b_detect := LINK_UP;
    endif;

    -- mode of the credit return
    if link_up then
      b_mode := CLOSING;
      undefine b_quiet;
      b_link_quiet := true;
    elsif link_down & QUIET_FROM_LINK_DOWN then
      b_mode := DOWN_WAIT;
      undefine b_quiet;
      b_link_quiet := true;
    else
      switch b_mode
      case COUNTING:
        if resync then
          b_mode := QUIET_PERIOD;
          b_quiet := QUIET;
        endif;
      case QUIET_PERIOD:
        if resync then
          b_quiet := QUIET;
        else
          b_quiet := b_quiet - 1;
        endif;
      case CLOSING:
        any_busy := false;
        for u: vc_t do
          if b_vc[u].busy then
            any_busy := true;
          endif;
        end;
        if !any_busy then
          b_mode := QUIET_PERIOD;
          b_quiet := QUIET;
        endif;
      endswitch;
    endif;

    if !counting_mode(b_mode) then
      for u: vc_t do
        b_owed[u] := 0;
      end;
    endif;

    -- recount at the end of the quiet period
    if b_mode = QUIET_PERIOD & b_quiet = 0 then
      b_mode := COUNTING;
      undefine b_quiet;
      b_link_quiet := false;
      for u: vc_t do
        b_owed[u] := DEPTH - b_occupancy[u];
        b_dirty[u] := false;
      end;
    endif;

    -- link: errors and false valid
    b_dc := old_b_rx;
    b_rx := old_a_tx;
    if old_a_tx.valid then
      if link_event = 1 then
        b_rx.poisoned := true;
      endif;
    elsif link_event > 0 then
      b_rx.valid := true;
      b_rx.vc := link_event - 1;
      b_rx.kind := FALSE_VALID;
      b_rx.poisoned := true;
    endif;
    b_code_in := old_a_code;
  endif;

  if settled() then
    fault_count := 0;
  endif;
  clear_pending();
  step := 0;
end;
end;

-- PROPERTIES
invariant "credits never exceed the free entries"
  forall v: vc_t do
    b_dirty[v] | (a_credit[v] + pulses_in_flight(v) + b_owed[v] +
    real_in_flight(v) + b_occupancy[v] <= DEPTH)
  endforall;

invariant "the code is every credit wire high"
  forall v: vc_t do b_credit_out.code -> !b_credit_out.pulse[v] endforall &
  exists v: vc_t do !b_credit_out.pulse[v] endexists;

-- Every state in which the link has gone quiet is checked, which catches a lost or an extra
-- credit, an output VC that nobody will release and an input VC that waits for flits that
-- will never come. Every state can reach such a state, because the timers run out and the
-- sources may stall.
invariant "a quiet link has every credit home and no stuck packet"
  link_quiet() ->
  forall v: vc_t do
    a_credit[v] + b_occupancy[v] = DEPTH &
    a_owned[v] = sending_on(v) &
    (b_vc[v].busy -> sending_on(v))
  endforall;
