// ============================================================================
// hxu_link_rx.sv: link receiver, framing, checks and credits
// ============================================================================
module hxu_link_rx
  import hxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rx_beat_valid,
  input  logic [BEAT_BITS-1:0] rx_beat_data,
  output logic                 rx_credit,

  input  logic [1:0]           state,
  input  logic                 start,
  input  logic                 start_exch,
  input  logic [2:0]           position,
  input  logic                 record_ahead,

  output logic                 rx_valid,
  output logic [SLOT_BITS-1:0] rx_index,
  output logic [HALF_BITS-1:0] rx_data,
  input  logic                 rx_ready,

  output logic                 got_request,
  output logic                 got_answer,
  output logic                 got_confirm,
  output logic                 got_data,
  output logic [1:0]           init_position,

  output logic [SEQ_BITS-1:0]  acknowledge,
  output logic                 ack_valid,
  output logic [SEQ_BITS-1:0]  ack_value,
  output logic                 ack_nak,
  output logic                 nak_request,
  output logic                 duplicate,
  output logic                 busy
);

  localparam int CREDIT_BITS = $clog2(RX_FIFO_DEPTH + 1);
  localparam logic [SEQ_BITS-1:0] DUPLICATE_RANGE = SEQ_BITS'(RETRY_WINDOW);

  // --------------------------------------------------------------------------
  // Input register and receive buffer
  // --------------------------------------------------------------------------
  logic                 in_valid, window_valid, queue_empty;
  logic [BEAT_BITS-1:0] in_data;
  logic [BEAT_BITS-1:0] window [FLIT_BEATS];
  logic [2:0]           pop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_beat_valid) begin
      in_data <= rx_beat_data;
    end
  end

  hxu_link_rx_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .pop_count    (pop_count),
    .window       (window),
    .window_valid (window_valid),
    .empty        (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Window decode
  // --------------------------------------------------------------------------
  logic [FLIT_BITS-1:0] flit;
  logic [31:0]          crc;
  logic [2:0]           kind;
  logic [SEQ_BITS-1:0]  seq;
  logic                 exch, init_beat, good;

  assign flit = {window[3], window[2], window[1], window[0]};
  assign kind = flit[FLIT_KIND_LSB +: 3];
  assign seq = flit[FLIT_SEQ_LSB +: SEQ_BITS];
  assign exch = flit[FLIT_EXCH_BIT];

  hxu_crc32 u_crc (
    .data (flit[CRC_DATA_BITS-1:0]),
    .crc  (crc)
  );

  assign init_beat = flit[FLIT_PAYLOAD_LSB +: 32] == INIT_MARKER &&
                     flit[FLIT_PAYLOAD_LSB-1:3] == '0 &&
                     (kind == KIND_INIT_REQUEST || kind == KIND_INIT_ANSWER ||
                      kind == KIND_INIT_CONFIRM);
  assign good = crc == flit[FLIT_CRC_LSB +: 32] &&
                (kind == KIND_DATA || kind == KIND_ACK || init_beat);

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  // Framed, a window is decided once per flit and popped at once. Hunting,
  // every beat position is tested and the pop waits for the registered result,
  // so the CRC tree never drives the buffer's shift. Any good flit found while
  // hunting sets the framing, because a lost beat moves the partner's framing
  // and an UP partner sends no init flit to realign on.
  logic [SEQ_BITS-1:0] expected;
  logic                hunting, hunt_pending, hunt_take, hunt_hold;
  logic [1:0]          phase;
  logic                nak_pending, rx_exch, rx_started, exch_now;

  logic                held, held_exch, release_held, counted;
  logic                evaluate, at_frame, take, bad, clear_now;
  logic                data_open, in_order, is_duplicate, deliver, hold, raise_nak;
  logic [SEQ_BITS-1:0] distance;

  // Until a start after reset or a clear, the expected exchange bit is the
  // one after this end's position, so the partner's next exchange waits. An
  // answer one ahead makes this end's next exchange complete already, so the
  // partner's flits belong to the one after it and wait as well.
  assign exch_now = rx_started ? rx_exch : (position[0] == record_ahead);
  assign release_held = held && held_exch == exch_now;
  assign evaluate = window_valid && !held && (!rx_valid || rx_ready) && !hunt_pending;
  assign at_frame = !hunting || phase == 2'd0;
  assign take = evaluate && good;
  assign bad = evaluate && at_frame && !good;

  assign got_request = take && init_beat && kind == KIND_INIT_REQUEST;
  assign got_answer = take && init_beat && kind == KIND_INIT_ANSWER;
  assign got_confirm = take && init_beat && kind == KIND_INIT_CONFIRM;
  assign got_data = take && kind == KIND_DATA;
  assign init_position = flit[FLIT_POSITION_LSB +: 2];
  assign clear_now = got_request && state != LINK_ANSWERING;

  // Data is taken in UP, and in ANSWERING where it stands for a lost confirm.
  assign data_open = got_data && state != LINK_DOWN;
  assign distance = expected - seq;
  assign in_order = distance == '0;
  assign is_duplicate = !in_order && distance <= DUPLICATE_RANGE;
  assign deliver = data_open && in_order && exch == exch_now;
  assign hold = data_open && in_order && exch != exch_now;
  assign raise_nak = !nak_pending &&
                     ((bad && state == LINK_UP) || (data_open && !in_order && !is_duplicate));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      phase <= 2'd0;
      hunt_pending <= 1'b0;
      hunt_take <= 1'b0;
      hunt_hold <= 1'b0;
    end else begin
      hunt_pending <= evaluate && hunting;
      hunt_take <= take;
      hunt_hold <= hold;
      if (take) begin
        hunting <= 1'b0;
      end else if (bad) begin
        hunting <= 1'b1;
      end
      if (hunt_pending) begin
        phase <= hunt_take ? 2'd0 : phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      nak_pending <= 1'b0;
      rx_exch <= 1'b0;
      rx_started <= 1'b0;
    end else begin
      if (clear_now) begin
        expected <= '0;
      end else if (deliver || release_held) begin
        expected <= expected + 1'b1;
      end
      if (clear_now || (data_open && in_order)) begin
        nak_pending <= 1'b0;
      end else if (raise_nak) begin
        nak_pending <= 1'b1;
      end
      if (clear_now) begin
        rx_started <= 1'b0;
      end else if (start) begin
        rx_exch <= start_exch;
        rx_started <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return port and held flit
  // --------------------------------------------------------------------------
  // A flit of the next exchange waits in the output register with rx_valid
  // low and its four credits withheld, until a start sets rx_exch to its bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      held <= 1'b0;
      held_exch <= 1'b0;
    end else begin
      if (evaluate) begin
        rx_valid <= deliver;
      end else if (release_held) begin
        rx_valid <= 1'b1;
      end else if (rx_ready) begin
        rx_valid <= 1'b0;
      end
      if (hold) begin
        held <= 1'b1;
        held_exch <= exch;
      end else if (release_held) begin
        held <= 1'b0;
      end
    end
  end

  // A delivered flit is acknowledged only once the return path has taken it.
  // A unit reset then cuts no halo write that an acknowledgment has covered.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      counted <= 1'b0;
    end else if (deliver || release_held) begin
      counted <= 1'b1;
    end
  end

  assign acknowledge = expected - SEQ_BITS'(rx_valid && !rx_ready && counted);

  always_ff @(posedge clk) begin
    if (evaluate) begin
      rx_index <= flit[FLIT_INDEX_LSB +: SLOT_BITS];
      rx_data <= flit[FLIT_PAYLOAD_LSB +: HALF_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Events for the transmitter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      nak_request <= 1'b0;
      duplicate <= 1'b0;
    end else begin
      ack_valid <= data_open || (take && kind == KIND_ACK && state == LINK_UP);
      nak_request <= raise_nak;
      duplicate <= data_open && is_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ack_value <= flit[FLIT_ACK_LSB +: SEQ_BITS];
      ack_nak <= flit[FLIT_NAK_BIT];
    end
  end

  // --------------------------------------------------------------------------
  // Buffer pop and receive credits
  // --------------------------------------------------------------------------
  logic [2:0]             returned;
  logic [CREDIT_BITS-1:0] owed_sum, credit_owed;

  always_comb begin
    pop_count = 3'd0;
    returned = 3'd0;
    if (evaluate && !hunting) begin
      pop_count = 3'(FLIT_BEATS);
      returned = hold ? 3'd0 : 3'(FLIT_BEATS);
    end else if (hunt_pending) begin
      pop_count = hunt_take ? 3'(FLIT_BEATS) : 3'd1;
      returned = hunt_hold ? 3'd0 : pop_count;
    end
  end

  // Freed beats are counted one edge after the pop, off the CRC path. The 16
  // initial credits are owed from reset and go out one a cycle.
  logic [2:0] returned_late;

  assign owed_sum = credit_owed + CREDIT_BITS'(returned_late) +
                    (release_held ? CREDIT_BITS'(FLIT_BEATS) : '0) -
                    CREDIT_BITS'(credit_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_late <= 3'd0;
      credit_owed <= CREDIT_BITS'(RX_FIFO_DEPTH);
      rx_credit <= 1'b0;
    end else begin
      returned_late <= returned;
      credit_owed <= owed_sum;
      rx_credit <= credit_owed != '0;
    end
  end

  assign busy = !queue_empty || held || rx_valid;

endmodule
