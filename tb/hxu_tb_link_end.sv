// ============================================================================
// hxu_tb_link_end.sv: partner link end of the link protocol
// ============================================================================
module hxu_tb_link_end #(
  parameter string NAME = "partner"
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           edge_count,

  output logic         tx_valid,
  output logic [63:0]  tx_data,
  input  logic         tx_credit,
  input  logic         rx_valid,
  input  logic [63:0]  rx_data,
  output logic         rx_credit,

  input  logic         stage_valid,
  input  logic [8:0]   stage_index,
  input  logic [191:0] stage_half,
  output int           stage_freed,

  input  logic         count_write,
  input  logic [1:0]   count_value,
  input  logic         start,
  input  int           start_send,
  input  int           start_receive,
  input  logic [15:0]  timeout,
  input  int           stray_acks,

  output logic         accept_valid,
  output logic [8:0]   accept_index,
  output logic         accept_exch,
  output logic [191:0] accept_half,

  output logic         count_written,
  output logic         part_done,
  output logic         part_lost,
  output logic         part_counts,
  output logic         part_busy,
  output int           unacked,
  output int           acked_seq,
  output int           data_loads,
  output int           part_received,

  output logic         link_up,
  output logic         link_reset,
  output logic         init_clear,
  output int           tx_beat_position,
  output int           crc_errors,
  output int           errors
);

  import hxu_pkg::*;
  import hxu_tb_pkg::*;

  typedef enum int {DOWN, ANSWERING, UP} state_t;

  localparam int ACK_IDLE     = 8;
  localparam int ANSWER_DELAY = 12;

  // ==========================================================================
  // State
  // ==========================================================================
  state_t       state;
  logic         tx_exch;
  logic         rx_exch;
  logic         exch_set;

  logic [201:0] stage [4];
  int           stage_count;

  int           credits;
  logic [255:0] current;
  int           beat;
  logic         busy;

  logic [6:0]   next_seq;
  logic [6:0]   base;
  logic [6:0]   send_seq;
  logic [201:0] retry [64];
  int           timer;
  int           idle_cycles;
  logic         ack_owed;
  logic         nak_to_send;
  logic         confirm_owed;

  logic [63:0]  rx_fifo [16];
  int           rx_head;
  int           rx_count;
  int           credits_owed;
  int           reset_credits;
  logic [63:0]  window [4];
  int           framed;
  logic         hunting;
  logic [6:0]   expected;
  logic         nak_pending;
  logic         holding;
  logic [255:0] held;

  int           freed;
  int           this_edge;
  int           strays_sent;

  // Exchange tracker
  logic [1:0]   count;
  logic         written;
  logic         kept_valid;
  logic [1:0]   kept;
  int           clear_edge;
  logic         in_flight;
  logic         started;
  logic         tx_open;
  int           send_total;
  int           receive_total;
  int           staged;
  int           received;
  logic         end_pending;
  logic         end_lost;
  logic         end_counts;
  int           loads;

  function automatic logic in_window(input logic [6:0] value, input logic [6:0] low,
                                     input logic [6:0] high);
    return 7'(value - low) <= 7'(high - low);
  endfunction

  task automatic clear_link();
    next_seq = '0;
    base = '0;
    send_seq = '0;
    timer = 0;
    ack_owed = 1'b0;
    nak_to_send = 1'b0;
    confirm_owed = 1'b0;
    expected = '0;
    nak_pending = 1'b0;
    holding = 1'b0;
    exch_set = 1'b0;
    freed += stage_count;
    stage_count = 0;
  endtask

  task automatic reset_all();
    state = DOWN;
    count = 2'd0;
    written = 1'b0;
    kept_valid = 1'b0;
    kept = 2'd0;
    clear_edge = 0;
    tx_exch = 1'b0;
    rx_exch = 1'b0;
    received = 0;
    in_flight = 1'b0;
    started = 1'b0;
    tx_open = 1'b0;
    end_pending = 1'b0;
    end_lost = 1'b0;
    end_counts = 1'b0;
    stage_count = 0;
    clear_link();
    credits = 0;
    busy = 1'b0;
    beat = 0;
    idle_cycles = 0;
    rx_head = 0;
    rx_count = 0;
    credits_owed = 0;
    reset_credits = 16;
    framed = 0;
    hunting = 1'b1;
    window = '{default: '0};
  endtask

  initial begin
    freed = 0;
    strays_sent = 0;
    loads = 0;
    reset_all();
    tx_valid = 1'b0;
    tx_data = '0;
    rx_credit = 1'b0;
    stage_freed = 0;
    accept_valid = 1'b0;
    accept_index = '0;
    accept_exch = 1'b0;
    accept_half = '0;
    count_written = 1'b0;
    part_done = 1'b0;
    part_lost = 1'b0;
    part_counts = 1'b0;
    part_busy = 1'b0;
    unacked = 0;
    acked_seq = 0;
    data_loads = 0;
    part_received = 0;
    link_up = 1'b0;
    link_reset = 1'b0;
    init_clear = 1'b0;
    tx_beat_position = 0;
    crc_errors = 0;
    errors = 0;
  end

  // ==========================================================================
  // Exchange tracker
  // ==========================================================================
  // The part of this end is complete once every half-spinor of the exchange
  // has been staged, sent and acknowledged and the receive count is met.
  function automatic logic part_complete();
    return in_flight && received == receive_total && staged == send_total && stage_count == 0 &&
           base == next_seq;
  endfunction

  // A node of one link is done with an exchange as soon as its part is, so
  // the count rises at once and the position of this end is its count.
  task automatic end_part(input logic lost);
    if (in_flight && !lost) begin
      count = count + 2'd1;
    end
    end_counts = in_flight && !lost;
    in_flight = 1'b0;
    end_pending = 1'b1;
    end_lost = lost;
  endtask

  // Until a start after a reset or clear sets it, the receive exchange bit is
  // the inverse of bit 0 of the position. A kept partner position one ahead
  // means that the partner's next exchange is the one after this end's next
  // start, so its flits must wait, and the bit is bit 0 of the position.
  function automatic logic rx_bit();
    if (exch_set) return rx_exch;
    if (kept_valid && kept == count + 2'd1) return count[0];
    return !count[0];
  endfunction

  // An active start takes the exchange bit from the count. A kept position
  // one ahead of the count means that the partner completed this exchange
  // before its reset, so the part is counted complete without a flit.
  task automatic take_start();
    logic active;
    active = start_send != 0 || start_receive != 0;
    started = 1'b1;
    staged = 0;
    received = 0;
    send_total = start_send;
    receive_total = start_receive;
    if (!active) begin
      end_part(1'b0);
    end else begin
      tx_exch = count[0];
      rx_exch = count[0];
      exch_set = 1'b1;
      in_flight = 1'b1;
      if (kept_valid && kept == count + 2'd1) begin
        end_part(1'b0);
      end else begin
        tx_open = 1'b1;
      end
      kept_valid = 1'b0;
    end
  endtask

  // A clear taken in UP, or in DOWN after a start, is reported. It counts an
  // open part complete when the partner's position is one ahead of the count,
  // and loses it otherwise. A clear that settles no part keeps the position
  // for the next start, as an answer does.
  task automatic take_clear(input logic [1:0] position_in);
    if ((state == UP || started) && in_flight && !part_complete()) begin
      end_part(position_in != count + 2'd1);
      kept_valid = 1'b0;
    end else begin
      kept_valid = 1'b1;
      kept = position_in;
    end
    started = 1'b0;
    tx_open = 1'b0;
    clear_edge = this_edge;
    clear_link();
  endtask

  // An answer one ahead counts the open part complete at once, and any other
  // is kept for the next start.
  task automatic take_answer(input logic [1:0] position_in);
    if (in_flight && !part_complete() && position_in == count + 2'd1) begin
      end_part(1'b0);
      tx_open = 1'b0;
      freed += stage_count;
      stage_count = 0;
      kept_valid = 1'b0;
    end else begin
      kept_valid = 1'b1;
      kept = position_in;
    end
  endtask

  // ==========================================================================
  // Receive side
  // ==========================================================================
  task automatic take_ack(input logic [255:0] flit);
    logic [6:0] ack;
    ack = flit[16:10];
    if (ack != base && in_window(ack, base, next_seq)) begin
      base = ack;
      timer = 0;
      if (!in_window(send_seq, base, next_seq)) begin
        send_seq = base;
      end
    end
    if (flit[17] && in_window(ack, base, next_seq)) begin
      send_seq = ack;
      timer = 0;
    end
  endtask

  task automatic request_nak();
    if (!nak_pending) begin
      nak_pending = 1'b1;
      nak_to_send = 1'b1;
    end
  endtask

  // A flit of the next exchange is held until the local start.
  task automatic take_data(input logic [255:0] flit, output logic wait_for_start);
    logic [6:0] seq;
    seq = flit[9:3];
    wait_for_start = 1'b0;
    if (seq == expected) begin
      if (flit[18] != rx_bit()) begin
        wait_for_start = 1'b1;
        return;
      end
      accept_valid <= 1'b1;
      accept_index <= flit[27:19];
      accept_exch <= flit[18];
      accept_half <= flit[223:32];
      received++;
      expected = expected + 7'd1;
      ack_owed = 1'b1;
      nak_pending = 1'b0;
    end else if (7'(expected - seq) >= 7'd1 && 7'(expected - seq) <= 7'd64) begin
      ack_owed = 1'b1;
    end else begin
      request_nak();
    end
  endtask

  task automatic take_flit(input logic [255:0] flit);
    case (flit[2:0])
      KIND_INIT_REQUEST: begin
        if (state != ANSWERING) begin
          if (state == UP) begin
            link_reset <= 1'b1;
          end
          init_clear <= 1'b1;
          take_clear(flit[65:64]);
          state = ANSWERING;
        end
      end
      // Until the count is written an answer can only belong to a request of
      // an earlier session, so the link takes none and stays where it is.
      KIND_INIT_ANSWER: begin
        if (written) begin
          if (state != UP) begin
            take_answer(flit[65:64]);
          end
          state = UP;
          confirm_owed = 1'b1;
        end
      end
      KIND_INIT_CONFIRM: begin
        if (state == ANSWERING) begin
          state = UP;
        end
      end
      KIND_DATA, KIND_ACK: begin
        if (state == ANSWERING && flit[2:0] == KIND_DATA) begin
          state = UP;
        end
        if (state == UP) begin
          take_ack(flit);
          if (flit[2:0] == KIND_DATA) begin
            take_data(flit, holding);
            held = flit;
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // A good CRC with a valid kind: data, acknowledgment only, or an init kind
  // with its exact first beat.
  function automatic logic valid_flit(input logic [255:0] flit);
    if (!crc_good(flit)) return 1'b0;
    case (flit[2:0])
      KIND_DATA, KIND_ACK: return 1'b1;
      KIND_INIT_REQUEST, KIND_INIT_ANSWER, KIND_INIT_CONFIRM: return is_init_beat(flit[63:0]);
      default: return 1'b0;
    endcase
  endfunction

  task automatic receive_beat(input logic [63:0] beat_data);
    logic [255:0] flit;
    window[0] = window[1];
    window[1] = window[2];
    window[2] = window[3];
    window[3] = beat_data;
    framed++;
    flit = {window[3], window[2], window[1], window[0]};
    if (hunting && framed < 4 && valid_flit(flit)) begin
      framed = 4;
    end
    if (framed == 4) begin
      framed = 0;
      if (crc_good(flit)) begin
        hunting = 1'b0;
        take_flit(flit);
      end else begin
        hunting = 1'b1;
        crc_errors <= crc_errors + 1;
        if (state == UP) begin
          request_nak();
        end
      end
    end
  endtask

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  task automatic next_flit(output logic [255:0] flit);
    logic [201:0] entry;
    flit = '0;
    // Requests wait for the count. The first answer after a clear waits 12
    // cycles, so that it carries the position after the outcome of the clear.
    case (state)
      DOWN: begin
        if (written) flit = init_flit(KIND_INIT_REQUEST, count);
      end
      ANSWERING: begin
        if (written && this_edge >= clear_edge + ANSWER_DELAY) flit = init_flit(KIND_INIT_ANSWER, count);
      end
      default: begin
        if (confirm_owed) begin
          confirm_owed = 1'b0;
          flit = init_flit(KIND_INIT_CONFIRM);
        end else if (send_seq != next_seq) begin
          entry = retry[send_seq[5:0]];
          flit = data_flit(send_seq, expected, nak_to_send, entry[201], entry[200:192], entry[191:0]);
          send_seq = send_seq + 7'd1;
          ack_owed = 1'b0;
          nak_to_send = 1'b0;
        end else if (stage_count > 0 && 7'(next_seq - base) < 7'd64) begin
          entry = stage[0];
          stage[0] = stage[1];
          stage[1] = stage[2];
          stage[2] = stage[3];
          stage_count--;
          freed++;
          loads++;
          retry[next_seq[5:0]] = entry;
          flit = data_flit(next_seq, expected, nak_to_send, entry[201], entry[200:192], entry[191:0]);
          next_seq = next_seq + 7'd1;
          send_seq = next_seq;
          ack_owed = 1'b0;
          nak_to_send = 1'b0;
        end else if (nak_to_send || (ack_owed && idle_cycles >= ACK_IDLE)) begin
          flit = ack_flit(expected, nak_to_send);
          ack_owed = 1'b0;
          nak_to_send = 1'b0;
        end else if (strays_sent < stray_acks) begin
          // An acknowledgment outside the unit's window, which it must ignore
          flit = ack_flit(expected + 7'd10, 1'b0);
          strays_sent++;
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================
  always @(posedge clk) begin
    this_edge = edge_count + 1;
    freed = 0;
    tx_valid <= 1'b0;
    rx_credit <= 1'b0;
    accept_valid <= 1'b0;
    link_reset <= 1'b0;
    init_clear <= 1'b0;

    if (!rst_n) begin
      reset_all();
      freed = 0;
    end else begin
      if (tx_credit) begin
        credits++;
      end

      if (count_write) begin
        count = count_value;
        written = 1'b1;
      end

      // Staging. Half-spinors that reach a face closed by a clear are dropped
      // and their credits returned.
      if (start) begin
        take_start();
      end
      if (stage_valid && !tx_open) begin
        freed++;
      end else if (stage_valid) begin
        staged++;
        if (stage_count >= 4) begin
          $error("%s: staging overflow at edge %0d", NAME, this_edge);
          errors <= errors + 1;
        end else begin
          stage[stage_count] = {tx_exch, stage_index, stage_half};
          stage_count++;
        end
      end

      // Receive
      if (rx_valid) begin
        if (rx_count >= 16) begin
          $error("%s: receive buffer overflow at edge %0d", NAME, this_edge);
          errors <= errors + 1;
        end else begin
          rx_fifo[(rx_head + rx_count) % 16] = rx_data;
          rx_count++;
        end
      end
      if (holding && held[18] == rx_bit()) begin
        take_data(held, holding);
      end
      if (!holding && rx_count > 0) begin
        receive_beat(rx_fifo[rx_head]);
        rx_head = (rx_head + 1) % 16;
        rx_count--;
        credits_owed++;
      end
      if (reset_credits > 0) begin
        rx_credit <= 1'b1;
        reset_credits--;
      end else if (credits_owed > 0) begin
        rx_credit <= 1'b1;
        credits_owed--;
      end

      // Timeout
      if (base != next_seq) begin
        timer++;
        if (timer >= int'(timeout)) begin
          timer = 0;
          send_seq = base;
        end
      end else begin
        timer = 0;
      end

      // Transmit
      idle_cycles++;
      if (!busy && credits > 0) begin
        next_flit(current);
        if (current[2:0] != KIND_NONE) begin
          busy = 1'b1;
          beat = 0;
          idle_cycles = 0;
        end
      end
      if (busy && credits > 0) begin
        tx_valid <= 1'b1;
        tx_data <= current[64 * beat +: 64];
        credits--;
        beat++;
        if (beat == 4) begin
          busy = 1'b0;
          beat = 0;
        end
      end
    end

    if (part_complete()) begin
      end_part(1'b0);
    end

    count_written <= written;
    part_done <= end_pending;
    part_lost <= end_pending && end_lost;
    part_counts <= end_pending && end_counts;
    end_pending = 1'b0;
    part_busy <= in_flight || start;
    unacked <= int'(7'(next_seq - base));
    acked_seq <= int'(base);
    data_loads <= loads;
    part_received <= received;
    stage_freed <= freed;
    link_up <= (state == UP);
    tx_beat_position <= beat;
  end

endmodule
