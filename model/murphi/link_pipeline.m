-- ============================================================================
-- link_pipeline.m: cycle model of the link transmit and receive pipelines
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Scope
-- ----------------------------------------------------------------------------
-- One rule is one clock edge of both ports. Its parameters are the inputs of
-- that cycle (return arbiter ready, a staging entry, the ack-only timer, a
-- timeout, an acknowledgment delivered, a fabric start and a fault). PHY
-- credits return without delay. End A sends data and end B returns
-- acknowledgments, which is the path that carries retry, NAK, hold and
-- credits. The link is UP and framed at the start.
--
-- Cut down: a flit is two beats (the design has four), the receive buffer
-- holds four beats (16), sequence numbers have 2 bits with a window of 2
-- (7 bits and 64), and two exchanges of two half-spinors are sent. The
-- acknowledgments of B travel as whole flits through a two-entry channel
-- with any delay. A timeout is taken only when nothing is in flight and the
-- receiver has no flit to decide. Init flits, resets and the transmit path of
-- B are in link_messages.m, not here.
--
-- A fault can corrupt a beat, lose one beat, lose a whole flit or lose an
-- acknowledgment. A lost beat moves the sender's framing by one beat, and with
-- no init flit to realign on, the receiver finds the frame again only because
-- a hunting receiver takes any good flit at a tested position.

const
  BEATS: 2;
  RX_DEPTH: 4;
  SEQ_MOD: 4;
  WINDOW: 2;
  EXCH_ITEMS: 2;
  ITEMS: 4;
  ACK_CAP: 2;
  MAX_FAULTS: 2;

type
  SeqNum: 0..SEQ_MOD-1;
  SlotId: 0..WINDOW-1;
  ItemId: 0..ITEMS-1;
  BeatId: 0..BEATS-1;
  Fault: enum { NONE, CORRUPT_BEAT, LOSE_BEAT, LOSE_FLIT, LOSE_ACK };

  Beat: record
    seq: SeqNum;
    item: ItemId;
    exch: boolean;
    beat: BeatId;
    bad: boolean;
  end;

  AckFlit: record
    ack: SeqNum;
    nak: boolean;
    bad: boolean;
  end;

  HeaderEntry: record
    valid: boolean;
    item: ItemId;
    exch: boolean;
  end;

var
  -- staging queue head (registers in the datapath)
  stage_valid: boolean;
  stage_item: 0..ITEMS;

  -- transmitter of A
  next_seq: SeqNum;
  base: SeqNum;
  send_ptr: SeqNum;
  header: array [SlotId] of HeaderEntry;
  read_valid: boolean;
  read_ptr: SeqNum;
  read_item: ItemId;
  read_exch: boolean;
  flit_valid: boolean;
  flit_seq: SeqNum;
  flit_item: ItemId;
  flit_exch: boolean;
  flit_beat: BeatId;
  credits: 0..RX_DEPTH;
  credit_in: boolean;
  ack_in_valid: boolean;
  ack_in: SeqNum;
  nak_in: boolean;

  -- link from A to B
  tx_valid: boolean;
  tx_beat: Beat;
  lose_rest: boolean;

  -- receiver of B
  in_valid: boolean;
  in_beat: Beat;
  fifo_count: 0..RX_DEPTH;
  fifo: array [0..RX_DEPTH-1] of Beat;
  hunting: boolean;
  phase: BeatId;
  hunt_pending: boolean;
  hunt_pop: 0..BEATS;
  hunt_take: boolean;
  hunt_hold: boolean;
  expected: SeqNum;
  nak_pending: boolean;
  rx_exch: boolean;
  out_valid: boolean;
  out_held: boolean;
  out_item: ItemId;
  out_exch: boolean;
  credit_owed: 0..RX_DEPTH;
  credit_out: boolean;
  nak_owed: boolean;
  dup_owed: boolean;
  acked: SeqNum;

  -- acknowledgment channel from B to A
  ack_count: 0..ACK_CAP;
  ack_queue: array [0..ACK_CAP-1] of AckFlit;

  -- fabric of B and checks
  delivered: 0..ITEMS;
  received: 0..EXCH_ITEMS;
  faults: 0..MAX_FAULTS;

-- ----------------------------------------------------------------------------
-- Utility functions
-- ----------------------------------------------------------------------------
function wrap(value: 0..2*SEQ_MOD): SeqNum;
begin
  return value % SEQ_MOD;
end;

function item_exch(i: ItemId): boolean;
begin
  return i / EXCH_ITEMS % 2 = 0;
end;

function queued(): 0..RX_DEPTH+1;
begin
  return fifo_count + (in_valid ? 1 : 0);
end;

function queue_beat(k: 0..RX_DEPTH): Beat;
begin
  if k < fifo_count then
    return fifo[k];
  else
    return in_beat;
  end;
end;

function window_good(): boolean;
var first: Beat;
    b: Beat;
begin
  first := queue_beat(0);
  for k: 0..BEATS-1 do
    b := queue_beat(k);
    if b.bad | b.beat != k | b.seq != first.seq | b.item != first.item |
       b.exch != first.exch then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "link up, nothing sent"
begin
  stage_valid := false;
  stage_item := 0;
  next_seq := 0;
  base := 0;
  send_ptr := 0;
  for s: SlotId do
    header[s].valid := false;
    undefine header[s].item;
    undefine header[s].exch;
  end;
  read_valid := false;
  undefine read_ptr;
  undefine read_item;
  undefine read_exch;
  flit_valid := false;
  undefine flit_seq;
  undefine flit_item;
  undefine flit_exch;
  flit_beat := 0;
  credits := 0;
  credit_in := false;
  ack_in_valid := false;
  undefine ack_in;
  undefine nak_in;
  tx_valid := false;
  undefine tx_beat;
  lose_rest := false;
  in_valid := false;
  undefine in_beat;
  fifo_count := 0;
  undefine fifo;
  hunting := false;
  phase := 0;
  hunt_pending := false;
  hunt_pop := 0;
  hunt_take := false;
  hunt_hold := false;
  expected := 0;
  nak_pending := false;
  rx_exch := true;
  out_valid := false;
  out_held := false;
  undefine out_item;
  undefine out_exch;
  credit_owed := RX_DEPTH;
  credit_out := false;
  nak_owed := false;
  dup_owed := false;
  acked := 0;
  ack_count := 0;
  undefine ack_queue;
  delivered := 0;
  received := 0;
  faults := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
ruleset rx_ready: boolean; new_entry: boolean; ack_timer: boolean;
        timeout: boolean; ack_deliver: boolean; fabric_start: boolean;
        fault: Fault do
rule "clock edge"
  (fault = NONE | faults < MAX_FAULTS) &
  (fault != CORRUPT_BEAT | tx_valid) &
  (fault != LOSE_BEAT | tx_valid) &
  (fault != LOSE_FLIT | (tx_valid & tx_beat.beat = 0)) &
  (fault != LOSE_ACK | ack_count > 0) &
  (!new_entry | (!stage_valid & stage_item < ITEMS)) &
  (!fabric_start | (received = EXCH_ITEMS & delivered < ITEMS)) &
  (!ack_deliver | (ack_count > 0 & fault != LOSE_ACK)) &
  (!timeout | (wrap(next_seq + SEQ_MOD - base) > 0 & send_ptr = next_seq &
               !flit_valid & !tx_valid & ack_count = 0 & !ack_in_valid &
               !hunt_pending & (queued() < BEATS | out_held)))
==>
var
  avail: 0..RX_DEPTH+1;
  load: boolean;
  take_replay: boolean;
  take_new: boolean;
  send: boolean;
  eval: boolean;
  at_frame: boolean;
  was_hunting: boolean;
  good: boolean;
  hold_now: boolean;
  step: 0..BEATS;
  w: Beat;
  pop: 0..BEATS;
  pop_credit: 0..BEATS;
  n_fifo_count: 0..RX_DEPTH;
  n_fifo: array [0..RX_DEPTH-1] of Beat;
  n_in_valid: boolean;
  n_in_beat: Beat;
  distance: 0..SEQ_MOD-1;
  progress: 0..SEQ_MOD-1;
  slot: SlotId;
  f: AckFlit;
  n_base: SeqNum;
  n_send_ptr: SeqNum;
  n_next_seq: SeqNum;
  credit_pulse: boolean;
  old_header: array [SlotId] of HeaderEntry;
begin
  if fault != NONE then
    faults := faults + 1;
  end;

  -- Combinational values of this cycle
  credit_pulse := credit_out;
  avail := queued();
  eval := avail >= BEATS & !out_held & (!out_valid | rx_ready) & !hunt_pending;
  good := false;
  hold_now := false;
  if eval then
    good := window_good();
    w := queue_beat(0);
  end;
  send := flit_valid & (credits > 0 | credit_in);
  load := !flit_valid | (send & flit_beat = BEATS - 1);
  take_replay := load & send_ptr != next_seq & read_valid & read_ptr = send_ptr;
  take_new := load & send_ptr = next_seq & stage_valid &
              wrap(next_seq + SEQ_MOD - base) < WINDOW;

  -- Receiver of B: pending hunt step, credit output, return port
  pop := 0;
  pop_credit := 0;
  if hunt_pending then
    pop := hunt_pop;
    pop_credit := hunt_hold ? 0 : hunt_pop;
    phase := hunt_take ? 0 : (phase + hunt_pop) % BEATS;
    hunt_pending := false;
    hunt_take := false;
    hunt_hold := false;
  end;
  credit_out := credit_owed > 0;
  if credit_owed > 0 then
    credit_owed := credit_owed - 1;
  end;
  if out_valid & rx_ready then
    out_valid := false;
    undefine out_item;
    undefine out_exch;
  end;
  if out_held & out_exch = rx_exch then
    out_held := false;
    out_valid := true;
    assert out_item = delivered "held half-spinor out of order";
    delivered := delivered + 1;
    received := received + 1;
    expected := wrap(expected + 1);
    credit_owed := credit_owed + BEATS;
  end;

  -- Receiver of B: window decision
  if eval then
    was_hunting := hunting;
    at_frame := !hunting | phase = 0;
    if good then
      hunting := false;
      step := BEATS;
      distance := wrap(expected + SEQ_MOD - w.seq);
      if distance = 0 then
        nak_pending := false;
        if w.exch = rx_exch then
          assert w.item = delivered "half-spinor lost, repeated or out of order";
          assert w.exch = item_exch(w.item) "exchange bit not the one sent";
          out_valid := true;
          out_item := w.item;
          out_exch := w.exch;
          delivered := delivered + 1;
          received := received + 1;
          expected := wrap(expected + 1);
        else
          hold_now := true;
          out_held := true;
          out_item := w.item;
          out_exch := w.exch;
        end;
      elsif distance <= WINDOW then
        dup_owed := true;
      elsif !nak_pending then
        nak_pending := true;
        nak_owed := true;
      end;
    elsif at_frame then
      step := was_hunting ? 1 : BEATS;
      hunting := true;
      if !nak_pending then
        nak_pending := true;
        nak_owed := true;
      end;
    else
      step := 1;
    end;
    if was_hunting then
      hunt_pending := true;
      hunt_pop := step;
      hunt_take := !hunting;
      hunt_hold := hold_now;
    else
      pop := step;
      pop_credit := hold_now ? 0 : step;
    end;
  end;
  credit_owed := credit_owed + pop_credit;

  -- Receive buffer: pop at the head, push the input register
  n_fifo_count := 0;
  undefine n_fifo;
  for k: 0..RX_DEPTH do
    if k >= pop & k < avail then
      n_fifo[n_fifo_count] := queue_beat(k);
      n_fifo_count := n_fifo_count + 1;
    end;
  end;
  fifo_count := n_fifo_count;
  fifo := n_fifo;
  n_in_valid := tx_valid & !lose_rest & fault != LOSE_FLIT & fault != LOSE_BEAT;
  if n_in_valid then
    n_in_beat := tx_beat;
    if fault = CORRUPT_BEAT then
      n_in_beat.bad := true;
    end;
  else
    undefine n_in_beat;
  end;
  -- A beat lost on the wire frees its PHY slot at once.
  if tx_valid & !n_in_valid then
    credit_owed := credit_owed + 1;
  end;
  if tx_valid & fault = LOSE_FLIT then
    lose_rest := true;
  elsif tx_valid & tx_beat.beat = BEATS - 1 then
    lose_rest := false;
  end;
  assert !n_in_valid | fifo_count < RX_DEPTH "beat sent without a receive credit";
  in_valid := n_in_valid;
  in_beat := n_in_beat;

  -- Transmitter of B: acknowledgment flits
  if (nak_owed | ((expected != acked | dup_owed) & ack_timer)) & ack_count < ACK_CAP then
    f.ack := expected;
    f.nak := nak_owed;
    ack_queue[ack_count] := f;
    ack_count := ack_count + 1;
    nak_owed := false;
    dup_owed := false;
    acked := expected;
  end;

  -- Acknowledgment channel into the input register of A
  ack_in_valid := false;
  undefine ack_in;
  undefine nak_in;
  if ack_deliver | fault = LOSE_ACK then
    f := ack_queue[0];
    for k: 0..ACK_CAP-2 do
      if k + 1 < ack_count then
        ack_queue[k] := ack_queue[k + 1];
      end;
    end;
    ack_count := ack_count - 1;
    undefine ack_queue[ack_count];
    if fault != LOSE_ACK then
      ack_in_valid := true;
      ack_in := f.ack;
      nak_in := f.nak;
    end;
  end;

  -- Transmitter of A: serializer and credits
  credits := credits + (credit_in ? 1 : 0) - (send ? 1 : 0);
  credit_in := credit_pulse;
  tx_valid := send;
  if send then
    tx_beat.seq := flit_seq;
    tx_beat.item := flit_item;
    tx_beat.exch := flit_exch;
    tx_beat.beat := flit_beat;
    tx_beat.bad := false;
    flit_beat := (flit_beat + 1) % BEATS;
  else
    undefine tx_beat;
  end;

  -- Transmitter of A: flit selection and retry write
  old_header := header;
  n_base := base;
  n_send_ptr := send_ptr;
  n_next_seq := next_seq;
  if load then
    flit_valid := false;
    flit_beat := 0;
    undefine flit_seq;
    undefine flit_item;
    undefine flit_exch;
  end;
  if take_replay then
    slot := send_ptr % WINDOW;
    assert header[slot].valid "replay of a freed retry slot";
    assert !isundefined(read_item) & read_item = header[slot].item &
      read_exch = header[slot].exch "replay carries another flit's data";
    flit_valid := true;
    flit_seq := send_ptr;
    flit_item := read_item;
    flit_exch := read_exch;
    n_send_ptr := wrap(send_ptr + 1);
  elsif take_new then
    slot := next_seq % WINDOW;
    assert !header[slot].valid "retry slot overwritten while unacknowledged";
    header[slot].valid := true;
    header[slot].item := stage_item;
    header[slot].exch := item_exch(stage_item);
    flit_valid := true;
    flit_seq := next_seq;
    flit_item := stage_item;
    flit_exch := item_exch(stage_item);
    n_next_seq := wrap(next_seq + 1);
    n_send_ptr := n_next_seq;
    stage_valid := false;
    stage_item := stage_item + 1;
  end;

  -- Transmitter of A: acknowledgment input register applied
  if ack_in_valid then
    progress := wrap(ack_in + SEQ_MOD - base);
    if progress > 0 & progress <= wrap(next_seq + SEQ_MOD - base) then
      for i: 0..SEQ_MOD-1 do
        if i < progress then
          assert header[wrap(base + i) % WINDOW].item < delivered
            "flit freed that the receiver has not delivered";
          header[wrap(base + i) % WINDOW].valid := false;
          undefine header[wrap(base + i) % WINDOW].item;
          undefine header[wrap(base + i) % WINDOW].exch;
        end;
      end;
      if wrap(n_send_ptr + SEQ_MOD - base) < progress then
        n_send_ptr := ack_in;
      end;
      n_base := ack_in;
    end;
    if nak_in & wrap(ack_in + SEQ_MOD - n_base) <= wrap(n_next_seq + SEQ_MOD - n_base) then
      n_send_ptr := ack_in;
    end;
  end;
  if timeout then
    n_send_ptr := base;
  end;
  base := n_base;
  next_seq := n_next_seq;

  -- The retry word at the send pointer of this cycle is read at this edge
  -- and used while the pointer holds. A word written at the same edge reads
  -- back its old contents, so that read is not taken.
  read_valid := send_ptr != next_seq & !(take_new & send_ptr = next_seq);
  if read_valid then
    read_ptr := send_ptr;
    if old_header[send_ptr % WINDOW].valid then
      read_item := old_header[send_ptr % WINDOW].item;
      read_exch := old_header[send_ptr % WINDOW].exch;
    else
      undefine read_item;
      undefine read_exch;
    end;
  else
    undefine read_ptr;
    undefine read_item;
    undefine read_exch;
  end;
  send_ptr := n_send_ptr;

  -- Staging queue and fabric start of B
  if new_entry then
    stage_valid := true;
  end;
  if fabric_start then
    rx_exch := !rx_exch;
    received := 0;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "window never exceeded"
  wrap(next_seq + SEQ_MOD - base) <= WINDOW;

invariant "credits match the free receive slots"
  credits + (credit_in ? 1 : 0) + credit_owed + (credit_out ? 1 : 0) +
  (tx_valid ? 1 : 0) + queued() + (out_held ? BEATS : 0) -
  (hunt_hold ? BEATS : 0) = RX_DEPTH;

liveness "every half-spinor delivered and acknowledged"
  delivered = ITEMS & wrap(next_seq + SEQ_MOD - base) = 0 & !out_held;
