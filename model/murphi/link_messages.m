-- ============================================================================
-- link_messages.m: message model of one link, both ends
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------
-- Sequence numbers are cut to 2 bits with a window of 2 (the design has 7 bits
-- and 64), so the retry slot is seq[0] and the duplicate range is the 2 numbers
-- below the expected one. Each session carries two exchanges of three data
-- flits per direction, so sequence numbers wrap and slots are reused.
-- Left out: beats, framing and hunting (a flit cut by a reset is a flit with a
-- bad CRC here), credits (a channel holds at most CHAN_CAP flits), the
-- 32-cycle acknowledgment timer (an acknowledgment-only flit may go when an
-- acknowledgment is owed, no data flit can go and the outgoing channel is
-- empty) and the timeout count (a timeout fires only when every flit has been
-- sent and both channels are empty, so a timeout shorter than the round trip
-- is not covered). Faults act on the flit at the head of a channel, which
-- covers a fault at any position.
--
-- PHY_FLUSH = true models the PHY rule that a reset drops every flit in
-- flight in both directions: a reset is released only when its outgoing
-- channel has drained, and the release empties its incoming channel.
-- With PHY_FLUSH = false the model finds the stale answer counterexample.
--
-- Each end has the fabric's epoch of the link beside the link's own exchange
-- bits. A start sets both bits to the new epoch, a spinor of another epoch is
-- dropped at staging, and a reported link reset restarts the exchange and
-- stops its walk (the port drops what the old walk still stages).
-- RESET_REPORTS_EPOCH = false is the rule that reports a link reset only for
-- a request received in UP, and loses liveness.

const
  SEQ_MOD: 4;
  WINDOW: 2;
  EXCH_ITEMS: 3;
  EXCHANGES: 2;
  ITEMS: 6;
  CHAN_CAP: 2;
  MAX_RESETS: 1;
  MAX_FAULTS: 2;
  SESS_MOD: 4;
  PHY_FLUSH: true;
  RESET_REPORTS_EPOCH: true;

type
  EndId: 0..1;
  SeqNum: 0..SEQ_MOD-1;
  SlotId: 0..WINDOW-1;
  ItemId: 0..ITEMS-1;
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
    item: ItemId;
  end;

  Held: record
    valid: boolean;
    flit: Flit;
  end;

  LinkEnd: record
    state: LinkState;
    next_seq: SeqNum;
    base: SeqNum;
    send_ptr: SeqNum;
    retry: array [SlotId] of RetrySlot;
    confirm_owed: boolean;
    epoch: boolean;
    tx_exch: boolean;
    rx_exch: boolean;
    started: 0..EXCHANGES;
    produced: 0..EXCH_ITEMS;
    received: 0..EXCH_ITEMS;
    expected: SeqNum;
    nak_pending: boolean;
    nak_owed: boolean;
    ack_owed: boolean;
    held: Held;
    next_item: 0..ITEMS;
    delivered: 0..ITEMS;
    sess: SessId;
    source: SessId;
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
-- State clear (reset release or init request)
-- ----------------------------------------------------------------------------
procedure clear_sequence(e: EndId);
begin
  ends[e].next_seq := 0;
  ends[e].base := 0;
  ends[e].send_ptr := 0;
  for s: SlotId do
    ends[e].retry[s].valid := false;
    undefine ends[e].retry[s].exch;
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

-- The fabric drops the exchange of the link on a reported link reset.
procedure restart_fabric(e: EndId);
begin
  ends[e].epoch := false;
  ends[e].started := 0;
  ends[e].produced := 0;
  ends[e].received := 0;
end;

-- A clear in UP always reports a link reset. A clear in DOWN reports one
-- once a start has reached the link, because the fabric's epoch would
-- otherwise differ from the cleared tx epoch.
procedure clear_by_request(e: EndId);
begin
  if ends[e].state = UP | (RESET_REPORTS_EPOCH & ends[e].started > 0) then
    restart_fabric(e);
  end;
end;

-- A new session starts wherever the cleared state may have carried data.
-- An end in DOWN holds only the state of its last reset.
procedure new_session(e: EndId);
begin
  clear_sequence(e);
  ends[e].sess := (ends[e].sess + 1) % SESS_MOD;
end;

-- ----------------------------------------------------------------------------
-- Receive processing in UP
-- ----------------------------------------------------------------------------
procedure take_ack(e: EndId; f: Flit);
var progress: 0..SEQ_MOD-1;
begin
  progress := seq_dist(ends[e].base, f.ack);
  if progress > 0 & progress <= unacked(e) then
    for i: 0..SEQ_MOD-1 do
      if i < progress then
        assert !isundefined(f.source) & f.source = ends[e].sess &
          ends[e].retry[seq_add(ends[e].base, i) % WINDOW].item < f.got
          "flit freed that the partner has not delivered";
        ends[e].retry[seq_add(ends[e].base, i) % WINDOW].valid := false;
        undefine ends[e].retry[seq_add(ends[e].base, i) % WINDOW].exch;
        undefine ends[e].retry[seq_add(ends[e].base, i) % WINDOW].item;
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
  assert f.exch = ends[e].rx_exch "data of another exchange delivered";
  assert f.exch = (f.item / EXCH_ITEMS % 2 = 0) "exchange bit not the one sent";
  assert ends[e].received < EXCH_ITEMS "more data than the exchange holds";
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
    restart_fabric(e);
    ends[e].sess := e;
    ends[e].state := DOWN;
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
    ends[e].started > 0 & ends[e].produced < EXCH_ITEMS &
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
    ends[e].retry[slot].item := ends[e].next_item;
    undefine f;
    f.kind := DATA;
    f.seq := ends[e].next_seq;
    f.exch := ends[e].tx_exch;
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
    f.item := ends[e].retry[slot].item;
    send_with_ack(e, f);
    ends[e].send_ptr := seq_add(ends[e].send_ptr, 1);
  end;

  rule "send ack only"
    ends[e].state = UP & !ends[e].confirm_owed & chan[e].count = 0 &
    (ends[e].ack_owed | ends[e].nak_owed) &
    ends[e].send_ptr = ends[e].next_seq &
    !(ends[e].started > 0 & ends[e].produced < EXCH_ITEMS & unacked(e) < WINDOW)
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
    ends[e].state != RESET & ends[e].started > 0 &
    ends[e].produced < EXCH_ITEMS & ends[e].epoch != ends[e].tx_exch
  ==>
  begin
    ends[e].produced := ends[e].produced + 1;
    ends[e].next_item := ends[e].next_item + 1;
  end;

  rule "start exchange"
    ends[e].state != RESET & ends[e].started < EXCHANGES &
    (ends[e].started = 0 |
     (ends[e].produced = EXCH_ITEMS & ends[e].received = EXCH_ITEMS))
  ==>
  begin
    ends[e].epoch := !ends[e].epoch;
    ends[e].tx_exch := ends[e].epoch;
    ends[e].rx_exch := ends[e].epoch;
    ends[e].started := ends[e].started + 1;
    ends[e].produced := 0;
    ends[e].received := 0;
    if ends[e].held.valid & ends[e].held.flit.exch = ends[e].rx_exch then
      ends[e].held.valid := false;
      deliver(e, ends[e].held.flit);
      undefine ends[e].held.flit;
    end;
  end;

  rule "reset asserted, last flit cut"
    resets < MAX_RESETS & ends[e].state != RESET & chan[e].count > 0
  ==>
  begin
    resets := resets + 1;
    chan[e].queue[chan[e].count - 1].good := false;
    new_session(e);
    restart_fabric(e);
    ends[e].state := RESET;
  end;

  rule "reset asserted between flits"
    resets < MAX_RESETS & ends[e].state != RESET
  ==>
  begin
    resets := resets + 1;
    new_session(e);
    restart_fabric(e);
    ends[e].state := RESET;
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

liveness "link up and every exchange delivered"
  forall e: EndId do
    ends[e].state = UP & ends[e].started = EXCHANGES &
    ends[e].produced = EXCH_ITEMS & ends[e].received = EXCH_ITEMS &
    unacked(e) = 0 & !ends[e].held.valid
  end;
