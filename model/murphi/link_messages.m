-- ============================================================================
-- link_messages.m: message model of one link, both ends
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------
-- Sequence numbers are cut to 2 bits with a window of 2 (the design has 7 bits
-- and 64), so the retry slot is seq[0] and the duplicate range is the 2 numbers
-- below the expected one. The fabric of each end runs three exchanges in
-- order. The first and the last carry EXCH_ITEMS half-spinors each way, and
-- the second (EMPTY_EXCHANGE) has send and receive counts of 0 on the link.
-- In ONE_WAY_EXCHANGE, if set, only end 0 sends.
--
-- Beats, framing and hunting are left out, so the rule that a hunting
-- receiver frames on any good flit is checked only in link_pipeline.m. A flit
-- cut by a reset is a flit with a bad CRC here. Also left out are credits (a
-- channel holds at most CHAN_CAP flits), the 8-cycle acknowledgment-only
-- timer (an acknowledgment-only flit may go when one is owed, no data flit can
-- go and the outgoing channel is empty) and the timeout count (a timeout fires
-- only when every flit has been sent and both channels are empty, so a
-- timeout shorter than the round trip is not covered). Faults act on the flit
-- at the head of a channel, which covers a fault at any position. The other
-- links of the node show only as a done that may come any time after the
-- link's own part is complete.
--
-- PHY_FLUSH = true models the PHY rule that a reset drops every flit in flight
-- in both directions. A reset is released only when its outgoing channel has
-- drained, and the release empties its incoming channel.
--
-- Each end has the memory partition's epoch e_L and exchange tracker beside
-- the link's exchange bits, and the fabric's count of exchanges done on the
-- link, which a unit reset keeps. DONE_NEEDS_ACK, LOST_NEEDS_OPEN_PART and
-- TOGGLE_EMPTY, each set to its other value, put back one rule of release 1.1.
--
-- RESET_IN_WINDOW = false takes a unit reset only where its outcome is
-- settled (reset_allowed). A reset between one end's completion of an
-- exchange and the other's makes the two ends pair different exchanges, which
-- one exchange bit cannot tell apart after the reset. RESET_AT_COMPLETE = true
-- takes a reset only at an end whose part is complete and not yet done, and
-- RESET_AT_DONE = true only at an end that has reported done while the
-- partner's part is open. Each shows one more side of that window.

const
  SEQ_MOD: 4;
  WINDOW: 2;
  EXCH_ITEMS: 2;
  EXCHANGES: 3;
  EMPTY_EXCHANGE: 2;
  ONE_WAY_EXCHANGE: 0;
  ITEMS: 4;
  CHAN_CAP: 2;
  MAX_RESETS: 1;
  MAX_FAULTS: 2;
  SESS_MOD: 4;
  PHY_FLUSH: true;
  RESET_REPORTS_EPOCH: true;
  DONE_NEEDS_ACK: true;
  LOST_NEEDS_OPEN_PART: true;
  TOGGLE_EMPTY: false;
  RESET_IN_WINDOW: false;
  RESET_AT_COMPLETE: false;
  RESET_AT_DONE: false;

type
  EndId: 0..1;
  SeqNum: 0..SEQ_MOD-1;
  SlotId: 0..WINDOW-1;
  ItemId: 0..ITEMS-1;
  ExchId: 1..EXCHANGES;
  ExchCount: 0..EXCHANGES;
  IndexId: 0..EXCH_ITEMS-1;
  SessId: 0..SESS_MOD-1;
  LinkState: enum { RESET, DOWN, ANSWERING, UP };
  FlitKind: enum { DATA, ACKONLY, REQUEST, ANSWER, CONFIRM };

  Flit: record
    kind: FlitKind;
    good: boolean;
    seq: SeqNum;
    ack: SeqNum;
    nak: boolean;
    exch: boolean;
    exchange: ExchId;
    index: IndexId;
    item: ItemId;
    sess: SessId;
    source: SessId;
    got: 0..ITEMS;
  end;

  Channel: record
    count: 0..CHAN_CAP;
    queue: array [0..CHAN_CAP-1] of Flit;
  end;

  RetrySlot: record
    valid: boolean;
    exch: boolean;
    exchange: ExchId;
    index: IndexId;
    item: ItemId;
  end;

  Held: record
    valid: boolean;
    flit: Flit;
  end;

  LinkEnd: record
    -- link port
    state: LinkState;
    next_seq: SeqNum;
    base: SeqNum;
    send_ptr: SeqNum;
    retry: array [SlotId] of RetrySlot;
    confirm_owed: boolean;
    tx_exch: boolean;
    rx_exch: boolean;
    expected: SeqNum;
    nak_pending: boolean;
    nak_owed: boolean;
    ack_owed: boolean;
    held: Held;
    next_item: 0..ITEMS;
    delivered: 0..ITEMS;
    sess: SessId;
    source: SessId;

    -- exchange tracker and fabric
    epoch: boolean;
    busy: boolean;
    lost: boolean;
    produced: 0..EXCH_ITEMS;
    received: 0..EXCH_ITEMS;
    finished: ExchCount;
  end;

var
  ends: array [EndId] of LinkEnd;
  chan: array [EndId] of Channel;
  resets: 0..MAX_RESETS;
  faults: 0..MAX_FAULTS;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------
function seq_add(a: SeqNum; n: 0..SEQ_MOD): SeqNum;
begin
  return (a + n) % SEQ_MOD;
end;

function seq_dist(first: SeqNum; last: SeqNum): 0..SEQ_MOD-1;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function unacked(e: EndId): 0..SEQ_MOD-1;
begin
  return seq_dist(ends[e].base, ends[e].next_seq);
end;

-- ----------------------------------------------------------------------------
-- Exchange counts
-- ----------------------------------------------------------------------------
-- Half-spinors that end e sends on the link in exchange x
function send_count(x: ExchId; e: EndId): 0..EXCH_ITEMS;
begin
  if x = EMPTY_EXCHANGE | (x = ONE_WAY_EXCHANGE & e = 1) then
    return 0;
  end;
  return EXCH_ITEMS;
end;

function uses_link(x: ExchId): boolean;
begin
  return send_count(x, 0) > 0 | send_count(x, 1) > 0;
end;

function current(e: EndId): ExchId;
begin
  return ends[e].finished + 1;
end;

-- First exchange from x on that has a flit on the link
function next_used(x: 1..EXCHANGES+1): 1..EXCHANGES+1;
var n: 1..EXCHANGES+1;
begin
  n := x;
  while n <= EXCHANGES & !uses_link(n) do
    n := n + 1;
  end;
  return n;
end;

function sending_done(e: EndId): boolean;
begin
  return ends[e].produced = send_count(current(e), e);
end;

function receiving_done(e: EndId): boolean;
begin
  return ends[e].received = send_count(current(e), 1 - e);
end;

-- The link's part of the exchange in flight, as the tracker sees it
function part_complete(e: EndId): boolean;
begin
  return sending_done(e) & receiving_done(e) & unacked(e) = 0;
end;

function done_ready(e: EndId): boolean;
begin
  return sending_done(e) & receiving_done(e) & (unacked(e) = 0 | !DONE_NEEDS_ACK);
end;

-- Last exchange whose part on the link is complete at end e in fact, whatever
-- the end has reported. A flit still unacknowledged keeps its exchange open.
function settled(e: EndId): ExchCount;
var n: ExchCount;
begin
  n := ends[e].finished;
  if ends[e].busy & !ends[e].lost & part_complete(e) then
    n := n + 1;
  end;
  for s: SlotId do
    if ends[e].retry[s].valid & ends[e].retry[s].exchange <= n then
      n := ends[e].retry[s].exchange - 1;
    end;
  end;
  return n;
end;

-- A reset of end e is outside the window when its fabric starts next the
-- exchange that the partner has settled up to, and the partner cannot
-- complete that exchange before the request arrives, because end e has not
-- yet taken every half-spinor that the partner sends in it.
function reset_allowed(e: EndId): boolean;
var next: 1..EXCHANGES+1;
begin
  if RESET_IN_WINDOW then
    return true;
  end;
  if RESET_AT_COMPLETE then
    return ends[e].busy & !ends[e].lost & part_complete(e) &
           uses_link(current(e));
  end;
  if RESET_AT_DONE then
    return !ends[e].busy & ends[e].finished > 0 &
           ends[1 - e].busy & !ends[1 - e].lost & !part_complete(1 - e) &
           uses_link(current(1 - e));
  end;
  next := next_used(ends[e].finished + 1);
  if next_used(settled(1 - e) + 1) != next then
    return false;
  end;
  if next > EXCHANGES then
    return true;
  end;
  return !(ends[e].busy & current(e) = next &
           ends[e].received = send_count(next, 1 - e));
end;

-- ----------------------------------------------------------------------------
-- Channel operations
-- ----------------------------------------------------------------------------
procedure push(e: EndId; f: Flit);
begin
  assert chan[e].count < CHAN_CAP "channel overflow";
  chan[e].queue[chan[e].count] := f;
  chan[e].count := chan[e].count + 1;
end;

procedure pop(e: EndId);
begin
  for i: 0..CHAN_CAP-2 do
    if i + 1 < chan[e].count then
      chan[e].queue[i] := chan[e].queue[i + 1];
    end;
  end;
  chan[e].count := chan[e].count - 1;
  undefine chan[e].queue[chan[e].count];
end;

procedure flush(e: EndId);
begin
  chan[e].count := 0;
  undefine chan[e].queue;
end;

function control_flit(e: EndId; k: FlitKind): Flit;
var f: Flit;
begin
  undefine f;
  f.kind := k;
  f.good := true;
  f.sess := ends[e].sess;
  return f;
end;

-- Ack-only and data flits carry the receiver's expected number and NAK.
procedure send_with_ack(e: EndId; var f: Flit);
begin
  f.good := true;
  f.ack := ends[e].expected;
  f.nak := ends[e].nak_owed;
  f.sess := ends[e].sess;
  if !isundefined(ends[e].source) then
    f.source := ends[e].source;
  end;
  f.got := ends[e].delivered;
  ends[e].nak_owed := false;
  ends[e].ack_owed := false;
  push(e, f);
end;

-- ----------------------------------------------------------------------------
-- Link clear and unit reset
-- ----------------------------------------------------------------------------
procedure clear_sequence(e: EndId);
begin
  ends[e].next_seq := 0;
  ends[e].base := 0;
  ends[e].send_ptr := 0;
  for s: SlotId do
    ends[e].retry[s].valid := false;
    undefine ends[e].retry[s].exch;
    undefine ends[e].retry[s].exchange;
    undefine ends[e].retry[s].index;
    undefine ends[e].retry[s].item;
  end;
  ends[e].confirm_owed := false;
  ends[e].tx_exch := false;
  ends[e].rx_exch := false;
  ends[e].expected := 0;
  ends[e].nak_pending := false;
  ends[e].nak_owed := false;
  ends[e].ack_owed := false;
  ends[e].held.valid := false;
  undefine ends[e].held.flit;
  ends[e].next_item := 0;
  ends[e].delivered := 0;
  undefine ends[e].source;
end;

-- The link reports the clear in UP, and in DOWN once a start has reached it.
-- In DOWN without a start e_L is already 0 and no exchange is in flight, so
-- the model reports every clear. The tracker counts the link lost only while
-- its part of the exchange in flight is open.
procedure clear_by_request(e: EndId);
begin
  if ends[e].state = UP | RESET_REPORTS_EPOCH then
    cover ends[e].busy & !ends[e].lost & !part_complete(e) "clear of an open part";
    cover ends[e].busy & !ends[e].lost & part_complete(e) "clear of a complete part";
    cover !ends[e].busy & ends[e].finished > 0 "clear between exchanges";
    if ends[e].busy & !ends[e].lost &
       (!LOST_NEEDS_OPEN_PART | !part_complete(e)) then
      ends[e].lost := true;
    end;
    ends[e].epoch := false;
  end;
end;

-- A new session starts wherever the cleared state may have carried data.
-- An end in DOWN holds only the state of its last reset.
procedure new_session(e: EndId);
begin
  clear_sequence(e);
  ends[e].sess := (ends[e].sess + 1) % SESS_MOD;
end;

-- The fabric keeps its count of finished exchanges across the reset.
procedure unit_reset(e: EndId);
begin
  resets := resets + 1;
  new_session(e);
  ends[e].epoch := false;
  ends[e].busy := false;
  ends[e].lost := false;
  ends[e].produced := 0;
  ends[e].received := 0;
  ends[e].state := RESET;
end;

-- ----------------------------------------------------------------------------
-- Receive processing in UP
-- ----------------------------------------------------------------------------
procedure take_ack(e: EndId; f: Flit);
var progress: 0..SEQ_MOD-1;
    slot: SlotId;
begin
  progress := seq_dist(ends[e].base, f.ack);
  if progress > 0 & progress <= unacked(e) then
    for i: 0..SEQ_MOD-1 do
      if i < progress then
        slot := seq_add(ends[e].base, i) % WINDOW;
        assert !isundefined(f.source) & f.source = ends[e].sess &
          ends[e].retry[slot].item < f.got
          "flit freed that the partner has not delivered";
        ends[e].retry[slot].valid := false;
        undefine ends[e].retry[slot].exch;
        undefine ends[e].retry[slot].exchange;
        undefine ends[e].retry[slot].index;
        undefine ends[e].retry[slot].item;
      end;
    end;
    if seq_dist(ends[e].base, ends[e].send_ptr) < progress then
      ends[e].send_ptr := f.ack;
    end;
    ends[e].base := f.ack;
  end;
  if f.nak & seq_dist(ends[e].base, f.ack) <= unacked(e) then
    ends[e].send_ptr := f.ack;
  end;
end;

procedure flag_error(e: EndId);
begin
  if !ends[e].nak_pending then
    ends[e].nak_pending := true;
    ends[e].nak_owed := true;
  end;
end;

procedure deliver(e: EndId; f: Flit);
begin
  if ends[e].delivered = 0 then
    ends[e].source := f.sess;
  end;
  assert f.sess = ends[e].source "data of two sender sessions mixed";
  assert f.item = ends[e].delivered "data out of order, lost or duplicated";
  assert ends[e].busy & !ends[e].lost & f.exchange = current(e)
    "half-spinor of another exchange delivered";
  assert f.index = ends[e].received & ends[e].received < send_count(f.exchange, 1 - e)
    "half-spinor delivered twice in its exchange";
  ends[e].delivered := ends[e].delivered + 1;
  ends[e].received := ends[e].received + 1;
  ends[e].expected := seq_add(ends[e].expected, 1);
  ends[e].ack_owed := true;
  ends[e].nak_pending := false;
end;

procedure take_data(e: EndId; f: Flit);
var distance: 0..SEQ_MOD-1;
begin
  distance := seq_dist(f.seq, ends[e].expected);
  if distance = 0 then
    if f.exch = ends[e].rx_exch then
      deliver(e, f);
    else
      cover f.exchange > ends[e].finished + 1 "half-spinor of the next exchange held";
      ends[e].held.valid := true;
      ends[e].held.flit := f;
    end;
  elsif distance <= WINDOW then
    ends[e].ack_owed := true;
  else
    flag_error(e);
  end;
end;

procedure receive(e: EndId; f: Flit);
begin
  switch ends[e].state
  case RESET:
  case DOWN:
    if f.good then
      switch f.kind
      case REQUEST:
        clear_by_request(e);
        clear_sequence(e);
        ends[e].state := ANSWERING;
      case ANSWER:
        ends[e].state := UP;
        ends[e].confirm_owed := true;
      else
      end;
    end;
  case ANSWERING:
    if f.good then
      switch f.kind
      case ANSWER:
        ends[e].state := UP;
        ends[e].confirm_owed := true;
      case CONFIRM:
        ends[e].state := UP;
      case DATA:
        ends[e].state := UP;
        take_ack(e, f);
        take_data(e, f);
      else
      end;
    end;
  case UP:
    if !f.good then
      flag_error(e);
    else
      switch f.kind
      case REQUEST:
        clear_by_request(e);
        new_session(e);
        ends[e].state := ANSWERING;
      case ANSWER:
        ends[e].confirm_owed := true;
      case CONFIRM:
      case DATA:
        take_ack(e, f);
        take_data(e, f);
      case ACKONLY:
        take_ack(e, f);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "both ends out of reset"
begin
  for e: EndId do
    undefine ends[e];
    clear_sequence(e);
    ends[e].sess := e;
    ends[e].state := DOWN;
    ends[e].epoch := false;
    ends[e].busy := false;
    ends[e].lost := false;
    ends[e].produced := 0;
    ends[e].received := 0;
    ends[e].finished := 0;
    flush(e);
  end;
  resets := 0;
  faults := 0;
end;

-- ----------------------------------------------------------------------------
-- Rules of each end
-- ----------------------------------------------------------------------------
ruleset e: EndId do

  rule "send request or answer"
    (ends[e].state = DOWN | ends[e].state = ANSWERING) & chan[e].count < CHAN_CAP
  ==>
  begin
    if ends[e].state = DOWN then
      push(e, control_flit(e, REQUEST));
    else
      push(e, control_flit(e, ANSWER));
    end;
  end;

  rule "send confirm"
    ends[e].state = UP & ends[e].confirm_owed & chan[e].count < CHAN_CAP
  ==>
  begin
    push(e, control_flit(e, CONFIRM));
    ends[e].confirm_owed := false;
  end;

  rule "send new data"
    ends[e].state = UP & !ends[e].confirm_owed & chan[e].count < CHAN_CAP &
    ends[e].busy & !ends[e].lost & !sending_done(e) &
    ends[e].epoch = ends[e].tx_exch &
    ends[e].send_ptr = ends[e].next_seq & unacked(e) < WINDOW
  ==>
  var f: Flit;
      slot: SlotId;
  begin
    slot := ends[e].next_seq % WINDOW;
    assert !ends[e].retry[slot].valid "retry slot overwritten while unacknowledged";
    ends[e].retry[slot].valid := true;
    ends[e].retry[slot].exch := ends[e].tx_exch;
    ends[e].retry[slot].exchange := current(e);
    ends[e].retry[slot].index := ends[e].produced;
    ends[e].retry[slot].item := ends[e].next_item;
    undefine f;
    f.kind := DATA;
    f.seq := ends[e].next_seq;
    f.exch := ends[e].tx_exch;
    f.exchange := current(e);
    f.index := ends[e].produced;
    f.item := ends[e].next_item;
    send_with_ack(e, f);
    ends[e].next_seq := seq_add(ends[e].next_seq, 1);
    ends[e].send_ptr := ends[e].next_seq;
    ends[e].produced := ends[e].produced + 1;
    ends[e].next_item := ends[e].next_item + 1;
  end;

  rule "send replay"
    ends[e].state = UP & !ends[e].confirm_owed & chan[e].count < CHAN_CAP &
    ends[e].send_ptr != ends[e].next_seq
  ==>
  var f: Flit;
      slot: SlotId;
  begin
    slot := ends[e].send_ptr % WINDOW;
    assert ends[e].retry[slot].valid "replay of a freed retry slot";
    undefine f;
    f.kind := DATA;
    f.seq := ends[e].send_ptr;
    f.exch := ends[e].retry[slot].exch;
    f.exchange := ends[e].retry[slot].exchange;
    f.index := ends[e].retry[slot].index;
    f.item := ends[e].retry[slot].item;
    send_with_ack(e, f);
    ends[e].send_ptr := seq_add(ends[e].send_ptr, 1);
  end;

  rule "send ack only"
    ends[e].state = UP & !ends[e].confirm_owed & chan[e].count = 0 &
    (ends[e].ack_owed | ends[e].nak_owed) &
    ends[e].send_ptr = ends[e].next_seq &
    !(ends[e].busy & !ends[e].lost & !sending_done(e) & unacked(e) < WINDOW)
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := ACKONLY;
    f.seq := 0;
    f.exch := false;
    send_with_ack(e, f);
  end;

  rule "timeout"
    ends[e].state = UP & unacked(e) > 0 & ends[e].send_ptr = ends[e].next_seq &
    chan[e].count = 0 & chan[1 - e].count = 0
  ==>
  begin
    ends[e].send_ptr := ends[e].base;
  end;

  rule "receive"
    chan[1 - e].count > 0 & !ends[e].held.valid
  ==>
  var f: Flit;
  begin
    f := chan[1 - e].queue[0];
    pop(1 - e);
    receive(e, f);
  end;

  -- A spinor of another epoch is dropped at the staging write.
  rule "stale spinor dropped"
    ends[e].state != RESET & ends[e].busy & !ends[e].lost & !sending_done(e) &
    ends[e].epoch != ends[e].tx_exch
  ==>
  begin
    ends[e].produced := ends[e].produced + 1;
  end;

  -- The link partition sets both exchange bits to the epoch that it is given,
  -- which a start toggles only where the link carries a flit.
  rule "start exchange"
    ends[e].state != RESET & !ends[e].busy & ends[e].finished < EXCHANGES
  ==>
  begin
    ends[e].busy := true;
    ends[e].lost := false;
    ends[e].produced := 0;
    ends[e].received := 0;
    if TOGGLE_EMPTY | uses_link(current(e)) then
      ends[e].epoch := !ends[e].epoch;
    end;
    ends[e].tx_exch := ends[e].epoch;
    ends[e].rx_exch := ends[e].epoch;
    if ends[e].held.valid & ends[e].held.flit.exch = ends[e].rx_exch then
      ends[e].held.valid := false;
      deliver(e, ends[e].held.flit);
      undefine ends[e].held.flit;
    end;
  end;

  -- A lost part is started again as the same exchange after this done.
  rule "exchange done"
    ends[e].busy & (ends[e].lost | done_ready(e))
  ==>
  begin
    cover !uses_link(current(e)) & ends[1 - e].finished + 1 < current(e)
      "exchange without flits done ahead of the partner";
    if !ends[e].lost then
      ends[e].finished := ends[e].finished + 1;
    end;
    ends[e].busy := false;
    ends[e].lost := false;
  end;

  rule "reset asserted, last flit cut"
    resets < MAX_RESETS & ends[e].state != RESET & chan[e].count > 0 &
    reset_allowed(e)
  ==>
  begin
    chan[e].queue[chan[e].count - 1].good := false;
    unit_reset(e);
  end;

  rule "reset asserted between flits"
    resets < MAX_RESETS & ends[e].state != RESET & reset_allowed(e)
  ==>
  begin
    unit_reset(e);
  end;

  rule "reset released"
    ends[e].state = RESET & (!PHY_FLUSH | chan[e].count = 0)
  ==>
  begin
    if PHY_FLUSH then
      flush(1 - e);
    end;
    ends[e].state := DOWN;
  end;

  rule "flit corrupted"
    faults < MAX_FAULTS & chan[e].count > 0 & chan[e].queue[0].good
  ==>
  begin
    faults := faults + 1;
    chan[e].queue[0].good := false;
  end;

  rule "flit lost"
    faults < MAX_FAULTS & chan[e].count > 0
  ==>
  begin
    faults := faults + 1;
    pop(e);
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "retry slots hold exactly the unacknowledged flits"
  forall e: EndId do
    ends[e].state != UP |
    forall i: 0..SEQ_MOD-1 do
      (i < unacked(e)) = ends[e].retry[seq_add(ends[e].base, i) % WINDOW].valid |
      i >= WINDOW
    end
  end;

invariant "window never exceeded"
  forall e: EndId do unacked(e) <= WINDOW end;

liveness "every exchange done at both ends"
  forall e: EndId do
    ends[e].state = UP & ends[e].finished = EXCHANGES & !ends[e].busy &
    unacked(e) = 0 & !ends[e].held.valid
  end;
