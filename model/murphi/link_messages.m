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
-- the link's exchange bits and exchange count. The fabric keeps its count of
-- exchanges done across a unit reset and writes the link's count from it
-- after the reset. The count never wraps here, because at most 2 exchanges
-- carry flits. DONE_NEEDS_ACK, LOST_NEEDS_OPEN_PART and COUNT_EMPTY, each set
-- to its other value, put back one rule of release 1.1. PARTNER_POSITION =
-- false keeps the repaired rules of the protocol but ignores positions.
--
-- A clear is atomic, so its answers carry the position after its outcome, as
-- the 12-cycle answer delay makes them in the RTL.
--
-- The position of a request that does not settle a part is kept for the next
-- start, as that of an answer is. REQUEST_KEEPS_POSITION = false keeps only
-- an answer's. RX_BIT_FROM_KEPT = true takes the receive exchange bit before a
-- start from a kept partner position of count + 1, as the RTL does, and false
-- from the end's own position alone. UP_NEEDS_COUNT = false lets a link come UP before the fabric
-- has written its count.
--
-- RESET_IN_WINDOW = false takes a unit reset only where the two ends already
-- agree on the next exchange (reset_allowed). RESET_IN_WINDOW = true takes it
-- anywhere. RESET_AT_COMPLETE = true takes a reset only at an end whose part
-- is complete and not yet done, and RESET_AT_DONE = true only at an end that
-- has reported done while the partner's part is open. These are the sides of
-- the window in which one exchange bit alone paired different exchanges.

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
  COUNT_MOD: 4;
  PHY_FLUSH: true;
  RESET_REPORTS_EPOCH: true;
  DONE_NEEDS_ACK: true;
  LOST_NEEDS_OPEN_PART: true;
  COUNT_EMPTY: false;
  PARTNER_POSITION: true;
  REQUEST_KEEPS_POSITION: true;
  RX_BIT_FROM_KEPT: true;
  UP_NEEDS_COUNT: true;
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
  Count: 0..COUNT_MOD-1;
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
    position: Count;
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

    -- receive bit and partner position
    opened: boolean;
    kept: boolean;
    partner: Count;

    -- exchange tracker and fabric
    epoch: boolean;
    busy: boolean;
    lost: boolean;
    counted: boolean;
    count: Count;
    written: boolean;
    produced: 0..EXCH_ITEMS;
    received: 0..EXCH_ITEMS;
    finished: ExchCount;

    -- halo banks, kept across a unit reset
    banked: ExchCount;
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

-- An exchange with both counts 0 on the link keeps its bits and its count.
function active(x: ExchId): boolean;
begin
  return COUNT_EMPTY | uses_link(x);
end;

-- The count that the fabric writes after a unit reset
function fabric_count(e: EndId): Count;
var n: ExchCount;
begin
  n := 0;
  for x: ExchId do
    if x <= ends[e].finished & active(x) then
      n := n + 1;
    end;
  end;
  return n % COUNT_MOD;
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

-- Open part of an active exchange, which a clear or an answer may settle
function part_open(e: EndId): boolean;
begin
  return ends[e].busy & active(current(e)) & !ends[e].lost & !ends[e].counted &
         !part_complete(e);
end;

function next_count(e: EndId): Count;
begin
  return (ends[e].count + 1) % COUNT_MOD;
end;

function position(e: EndId): Count;
begin
  if ends[e].busy & active(current(e)) & !ends[e].lost &
     (ends[e].counted | part_complete(e)) then
    return next_count(e);
  end;
  return ends[e].count;
end;

-- From a clear or unit reset to the next start the receive exchange bit
-- follows the own position, so that the partner's next exchange is held.
function rx_bit(e: EndId): boolean;
begin
  if ends[e].opened then
    return ends[e].rx_exch;
  end;
  if RX_BIT_FROM_KEPT & ends[e].kept & ends[e].partner = next_count(e) then
    return ends[e].partner % 2 = 0;
  end;
  return position(e) % 2 = 0;
end;

-- Both halo banks hold the other end's half-spinors of the exchange in flight
function halos_in_place(e: EndId): boolean;
var x: ExchId;
begin
  x := current(e);
  return (send_count(x, 1 - e) = 0 | ends[e].banked = x) &
         (send_count(x, e) = 0 | ends[1 - e].banked = x);
end;

-- Last exchange whose part on the link is complete at end e in fact, whatever
-- the end has reported. A flit still unacknowledged keeps its exchange open.
function settled(e: EndId): ExchCount;
var n: ExchCount;
begin
  n := ends[e].finished;
  if ends[e].busy & !ends[e].lost & (ends[e].counted | part_complete(e)) then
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
  if k != CONFIRM then
    f.position := position(e);
  end;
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
  ends[e].opened := false;
end;

-- The partner has completed the open part with every half-spinor of it, so
-- none is sent or expected any more.
procedure count_complete(e: EndId);
begin
  assert halos_in_place(e) "part counted complete without its half-spinors";
  ends[e].counted := true;
end;

procedure drop_position(e: EndId);
begin
  ends[e].kept := false;
  undefine ends[e].partner;
end;

-- The count rises at most once before the next active start, so a position
-- other than count + 1 or count + 2 can never match there. Such a position is
-- dropped at once, which changes no outcome and keeps the state space small.
-- Before the fabric writes the count nothing can be dropped.
procedure keep_position(e: EndId; p: Count);
begin
  if !ends[e].written | p = next_count(e) | p = (ends[e].count + 2) % COUNT_MOD then
    ends[e].kept := true;
    ends[e].partner := p;
  else
    drop_position(e);
  end;
end;

-- The link reports the clear in UP, and in DOWN once a start has reached it.
-- In DOWN without a start e_L is already 0 and no exchange is in flight, so
-- the model reports every clear. The tracker settles an open part by the
-- partner's position p and leaves a complete part alone.
procedure clear_by_request(e: EndId; p: Count);
var settles: boolean;
begin
  settles := false;
  if ends[e].state = UP | RESET_REPORTS_EPOCH then
    cover ends[e].busy & !ends[e].lost & !part_complete(e) "clear of an open part";
    cover ends[e].busy & !ends[e].lost & part_complete(e) "clear of a complete part";
    cover !ends[e].busy & ends[e].finished > 0 "clear between exchanges";

    -- Only a reset inside the window of one exchange bit reaches a partner
    -- that is one exchange ahead, so the covers of the position outcomes
    -- ask for a hit only when resets are taken anywhere.
    if part_open(e) | (!LOST_NEEDS_OPEN_PART & ends[e].busy & !ends[e].lost &
                       !ends[e].counted & active(current(e))) then
      settles := true;
      cover !RESET_IN_WINDOW | p = next_count(e) "clear counts an open part complete";
      if PARTNER_POSITION & LOST_NEEDS_OPEN_PART & p = next_count(e) then
        count_complete(e);
      else
        ends[e].lost := true;
      end;
    end;
    ends[e].epoch := false;
  end;

  if REQUEST_KEEPS_POSITION & !settles then
    keep_position(e, p);
  else
    drop_position(e);
  end;
end;

procedure take_answer(e: EndId; q: Count);
begin
  cover !RESET_IN_WINDOW | (q = next_count(e) & part_open(e))
    "answer counts an open part complete";
  if PARTNER_POSITION & q = next_count(e) & part_open(e) then
    count_complete(e);
    drop_position(e);
  else
    keep_position(e, q);
  end;
  ends[e].state := UP;
  ends[e].confirm_owed := true;
end;

-- A new session starts wherever the cleared state may have carried data.
-- An end in DOWN holds only the state of its last reset.
procedure new_session(e: EndId);
begin
  clear_sequence(e);
  ends[e].sess := (ends[e].sess + 1) % SESS_MOD;
end;

-- The fabric keeps its count of finished exchanges across the reset, and the
-- unit's count waits for the fabric to write it.
procedure unit_reset(e: EndId);
begin
  resets := resets + 1;
  new_session(e);
  drop_position(e);
  ends[e].epoch := false;
  ends[e].busy := false;
  ends[e].lost := false;
  ends[e].counted := false;
  ends[e].count := 0;
  ends[e].written := false;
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
  assert ends[e].busy & !ends[e].lost & !ends[e].counted & f.exchange = current(e)
    "half-spinor of another exchange delivered";
  assert f.index = ends[e].received & ends[e].received < send_count(f.exchange, 1 - e)
    "half-spinor delivered twice in its exchange";
  ends[e].delivered := ends[e].delivered + 1;
  ends[e].received := ends[e].received + 1;
  if ends[e].received = send_count(f.exchange, 1 - e) then
    ends[e].banked := f.exchange;
  end;
  ends[e].expected := seq_add(ends[e].expected, 1);
  ends[e].ack_owed := true;
  ends[e].nak_pending := false;
end;

procedure take_data(e: EndId; f: Flit);
var distance: 0..SEQ_MOD-1;
begin
  distance := seq_dist(f.seq, ends[e].expected);
  if distance = 0 then
    if f.exch = rx_bit(e) then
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

-- Until the fabric writes the count, the receive exchange bit would follow
-- a count of 0, so a link then takes only requests and stays out of UP.
procedure receive(e: EndId; f: Flit);
var count_ready: boolean;
begin
  count_ready := ends[e].written | !UP_NEEDS_COUNT;
  switch ends[e].state
  case RESET:
  case DOWN:
    if f.good then
      switch f.kind
      case REQUEST:
        clear_by_request(e, f.position);
        clear_sequence(e);
        ends[e].state := ANSWERING;
      case ANSWER:
        if count_ready then
          take_answer(e, f.position);
        end;
      else
      end;
    end;
  case ANSWERING:
    if f.good & count_ready then
      switch f.kind
      case ANSWER:
        take_answer(e, f.position);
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
        clear_by_request(e, f.position);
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
    drop_position(e);
    ends[e].epoch := false;
    ends[e].busy := false;
    ends[e].lost := false;
    ends[e].counted := false;
    ends[e].count := 0;
    ends[e].written := false;
    ends[e].produced := 0;
    ends[e].received := 0;
    ends[e].finished := 0;
    ends[e].banked := 0;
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
    (ends[e].state = DOWN | ends[e].state = ANSWERING) & ends[e].written &
    chan[e].count < CHAN_CAP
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
    ends[e].busy & !ends[e].lost & !ends[e].counted & !sending_done(e) &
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
    !(ends[e].busy & !ends[e].lost & !ends[e].counted & !sending_done(e) &
      unacked(e) < WINDOW)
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
    ends[e].state != RESET & ends[e].busy & !ends[e].lost & !ends[e].counted &
    !sending_done(e) & ends[e].epoch != ends[e].tx_exch
  ==>
  begin
    ends[e].produced := ends[e].produced + 1;
  end;

  rule "count written"
    ends[e].state != RESET & !ends[e].written
  ==>
  begin
    ends[e].count := fabric_count(e);
    ends[e].written := true;
  end;

  -- An active start sets both exchange bits to bit 0 of the count and uses a
  -- kept partner position once. Other starts leave the bits alone.
  rule "start exchange"
    ends[e].state != RESET & ends[e].written & !ends[e].busy &
    ends[e].finished < EXCHANGES
  ==>
  begin
    ends[e].busy := true;
    ends[e].lost := false;
    ends[e].counted := false;
    ends[e].produced := 0;
    ends[e].received := 0;
    if active(current(e)) then
      ends[e].epoch := ends[e].count % 2 = 1;
      ends[e].tx_exch := ends[e].epoch;
      ends[e].rx_exch := ends[e].epoch;
      ends[e].opened := true;
      if ends[e].kept then
        cover !RESET_IN_WINDOW | ends[e].partner = next_count(e)
          "kept position counts a part complete";
        if PARTNER_POSITION & ends[e].partner = next_count(e) then
          count_complete(e);
        end;
        drop_position(e);
      end;
    end;
    if ends[e].held.valid & ends[e].held.flit.exch = rx_bit(e) then
      ends[e].held.valid := false;
      deliver(e, ends[e].held.flit);
      undefine ends[e].held.flit;
    end;
  end;

  -- A lost part is started again as the same exchange after this done.
  rule "exchange done"
    ends[e].busy & (ends[e].lost | ends[e].counted | done_ready(e))
  ==>
  begin
    cover !uses_link(current(e)) & ends[1 - e].finished + 1 < current(e)
      "exchange without flits done ahead of the partner";
    if !ends[e].lost then
      if active(current(e)) then
        ends[e].count := next_count(e);
      end;
      ends[e].finished := ends[e].finished + 1;
    end;
    ends[e].busy := false;
    ends[e].lost := false;
    ends[e].counted := false;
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

invariant "exchange count agrees with the fabric"
  forall e: EndId do
    !ends[e].written | ends[e].count = fabric_count(e)
  end;

liveness "every exchange done at both ends"
  forall e: EndId do
    ends[e].state = UP & ends[e].finished = EXCHANGES & !ends[e].busy &
    unacked(e) = 0 & !ends[e].held.valid
  end;
