// ============================================================================
// hxu_link_tx.sv: link transmitter with retry and credits
// ============================================================================
module hxu_link_tx
  import hxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           state,
  input  logic                 confirm_owed,
  input  logic                 init_ready,
  input  logic [2:0]           position,
  output logic                 confirm_sent,
  input  logic                 clear,
  input  logic                 start,
  input  logic                 skip,

  input  logic                 stage_valid,
  input  logic [SLOT_BITS-1:0] stage_index,
  input  logic                 stage_exch,
  input  logic [HALF_BITS-1:0] stage_data,
  output logic                 stage_pop,

  input  logic [SEQ_BITS-1:0]  acknowledge,
  input  logic                 ack_valid,
  input  logic [SEQ_BITS-1:0]  ack_value,
  input  logic                 ack_nak,
  input  logic                 nak_request,
  input  logic                 duplicate,
  input  logic [15:0]          cfg_timeout,

  input  logic                 tx_credit,
  output logic                 tx_valid,
  output logic [BEAT_BITS-1:0] tx_data,

  output logic                 error,
  output logic                 unacked
);

  localparam int IDLE_BITS = $clog2(ACK_IDLE_CYCLES + 1);

  // --------------------------------------------------------------------------
  // Credits and serializer
  // --------------------------------------------------------------------------
  logic                      credit_in;
  logic [TX_CREDIT_BITS-1:0] credits;
  logic                      send_beat, slot_free, load;
  logic                      flit_valid;
  logic [1:0]                beat;
  logic [CRC_DATA_BITS-1:0]  flit, flit_next;
  logic [31:0]               crc, flit_crc;

  assign send_beat = flit_valid && (credits != '0 || credit_in);
  assign slot_free = !flit_valid || (send_beat && beat == 2'd3);

  // tx_credit pulses seen in reset are dropped with the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= tx_credit;
      credits <= credits + TX_CREDIT_BITS'(credit_in) - TX_CREDIT_BITS'(send_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      beat <= 2'd0;
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send_beat;
      if (send_beat) begin
        beat <= beat + 2'd1;
      end
      if (load) begin
        flit_valid <= 1'b1;
      end else if (send_beat && beat == 2'd3) begin
        flit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_beat) begin
      case (beat)
        2'd0:    tx_data <= flit[63:0];
        2'd1:    tx_data <= flit[127:64];
        2'd2:    tx_data <= flit[191:128];
        default: tx_data <= {flit_crc, flit[223:192]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      flit <= flit_next;
    end
  end

  // The CRC is needed only with the last beat, three edges after the load.
  hxu_crc32 u_crc (
    .data (flit),
    .crc  (crc)
  );

  always_ff @(posedge clk) begin
    flit_crc <= crc;
  end

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------
  logic [SEQ_BITS-1:0]  next_seq, base, send_ptr, acked;
  logic                 duplicate_owed, nak_owed;
  logic [15:0]          timer;
  logic [IDLE_BITS-1:0] idle;
  logic                 link_up, replay_pending, window_open, ack_owed;
  logic                 take_init, take_replay, take_new, take_ack, carries_ack;
  logic [SEQ_BITS-1:0]  outstanding, progress, pointer_gap;
  logic [SEQ_BITS-1:0]  base_next, next_seq_next, send_ptr_next;
  logic                 advance, pointer_behind, nak_replay, expire;
  logic                 read_enable, read_valid, read_exch;
  logic [SEQ_BITS-1:0]  read_ptr;
  logic [HALF_BITS-1:0] read_data;
  logic [SLOT_BITS-1:0] read_index;

  assign link_up = state == LINK_UP;
  assign outstanding = next_seq - base;
  assign replay_pending = send_ptr != next_seq;
  assign window_open = !outstanding[SEQ_BITS-1];
  assign ack_owed = acknowledge != acked || duplicate_owed;

  // --------------------------------------------------------------------------
  // Exchange gate
  // --------------------------------------------------------------------------
  // After an init clear the rest of the old face walk still reaches staging
  // with epoch 0, which equals the cleared tx epoch. Those entries are popped
  // and dropped until the next start, or the partner would hold them as
  // flits of its next exchange. A start in the cycle of the clear pulse is
  // the later event and wins.
  logic tx_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_open <= 1'b0;
    end else if (start) begin
      tx_open <= 1'b1;
    end else if (clear || skip) begin
      tx_open <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Flit choice
  // --------------------------------------------------------------------------
  // Init kinds outside UP, then a confirm, a replay once its word is read, a
  // new half-spinor, and an ack-only flit for a NAK or an ack owed while the
  // link has been quiet for 32 cycles.
  assign take_init = slot_free && init_ready;
  assign take_replay = slot_free && link_up && !confirm_owed && replay_pending &&
                       read_valid && read_ptr == send_ptr;
  assign take_new = slot_free && link_up && !confirm_owed && !replay_pending &&
                    stage_valid && tx_open && window_open;
  assign take_ack = slot_free && link_up && !confirm_owed && !replay_pending &&
                    !(stage_valid && tx_open && window_open) &&
                    (nak_owed || (ack_owed && idle >= IDLE_BITS'(ACK_IDLE_CYCLES)));
  assign load = take_init || take_replay || take_new || take_ack;
  assign carries_ack = take_replay || take_new || take_ack;
  assign stage_pop = take_new || (stage_valid && !tx_open);
  assign confirm_sent = take_init && state == LINK_UP;

  always_comb begin
    flit_next = '0;
    if (take_init) begin
      flit_next[FLIT_PAYLOAD_LSB +: 32] = INIT_MARKER;
      if (state == LINK_DOWN) begin
        flit_next[FLIT_KIND_LSB +: 3] = KIND_INIT_REQUEST;
        flit_next[FLIT_POSITION_LSB +: 2] = position[1:0];
      end else if (state == LINK_ANSWERING) begin
        flit_next[FLIT_KIND_LSB +: 3] = KIND_INIT_ANSWER;
        flit_next[FLIT_POSITION_LSB +: 2] = position[1:0];
      end else begin
        flit_next[FLIT_KIND_LSB +: 3] = KIND_INIT_CONFIRM;
      end
    end else begin
      flit_next[FLIT_KIND_LSB +: 3] = take_ack ? KIND_ACK : KIND_DATA;
      flit_next[FLIT_ACK_LSB +: SEQ_BITS] = acknowledge;
      flit_next[FLIT_NAK_BIT] = nak_owed;
      if (take_new) begin
        flit_next[FLIT_SEQ_LSB +: SEQ_BITS] = next_seq;
        flit_next[FLIT_EXCH_BIT] = stage_exch;
        flit_next[FLIT_INDEX_LSB +: SLOT_BITS] = stage_index;
        flit_next[FLIT_PAYLOAD_LSB +: HALF_BITS] = stage_data;
      end else if (take_replay) begin
        flit_next[FLIT_SEQ_LSB +: SEQ_BITS] = send_ptr;
        flit_next[FLIT_EXCH_BIT] = read_exch;
        flit_next[FLIT_INDEX_LSB +: SLOT_BITS] = read_index;
        flit_next[FLIT_PAYLOAD_LSB +: HALF_BITS] = read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledgment, NAK and timeout
  // --------------------------------------------------------------------------
  // The ack field frees the flits before it when it lies in (base, next_seq].
  // A NAK replays from its ack when that lies in [base, next_seq].
  // The comparisons use registers only and are muxed by the flit choice.
  assign progress = ack_value - base;
  assign pointer_gap = send_ptr - base;
  assign advance = ack_valid && progress != '0 && progress <= outstanding;
  assign base_next = advance ? ack_value : base;
  assign next_seq_next = take_new ? next_seq + 1'b1 : next_seq;
  assign nak_replay = ack_valid && ack_nak &&
                      (progress <= outstanding || (take_new && progress == outstanding + 1'b1));
  assign pointer_behind = take_replay ? pointer_gap + 1'b1 < progress :
                                         !take_new && pointer_gap < progress;

  always_comb begin
    send_ptr_next = send_ptr;
    if (take_new) begin
      send_ptr_next = next_seq + 1'b1;
    end else if (take_replay) begin
      send_ptr_next = send_ptr + 1'b1;
    end
    if (advance && pointer_behind) begin
      send_ptr_next = ack_value;
    end
    if (nak_replay) begin
      send_ptr_next = ack_value;
    end else if (expire) begin
      send_ptr_next = base_next;
    end
  end

  // The expiry is registered, so the send pointer returns to base two edges
  // after the count reaches cfg_timeout.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      expire <= 1'b0;
    end else begin
      expire <= !expire && link_up && outstanding != '0 && timer >= cfg_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      next_seq <= '0;
      base <= '0;
      send_ptr <= '0;
      acked <= '0;
      duplicate_owed <= 1'b0;
      nak_owed <= 1'b0;
      timer <= '0;
    end else begin
      next_seq <= next_seq_next;
      base <= base_next;
      send_ptr <= send_ptr_next;
      if (carries_ack) begin
        acked <= acknowledge;
      end
      if (duplicate) begin
        duplicate_owed <= 1'b1;
      end else if (carries_ack) begin
        duplicate_owed <= 1'b0;
      end
      if (nak_request) begin
        nak_owed <= 1'b1;
      end else if (carries_ack) begin
        nak_owed <= 1'b0;
      end
      if (advance || nak_replay || expire || outstanding == '0) begin
        timer <= '0;
      end else if (link_up) begin
        timer <= timer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
      error <= 1'b0;
    end else begin
      error <= carries_ack && nak_owed;
      if (load) begin
        idle <= '0;
      end else if (idle < IDLE_BITS'(ACK_IDLE_CYCLES)) begin
        idle <= idle + 1'b1;
      end
    end
  end

  assign unacked = outstanding != '0;

  // --------------------------------------------------------------------------
  // Retry buffer
  // --------------------------------------------------------------------------
  // The word at the send pointer is read at every edge of a replay and used
  // once the pointer has held for one edge, so a replay flit is loaded two
  // edges after the pointer moves and then keeps pace with the serializer. A
  // word written at the same edge reads back old contents, and that read is
  // not used.
  assign read_enable = replay_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ptr <= '0;
    end else begin
      read_valid <= read_enable &&
                    !(take_new && send_ptr[RETRY_ADDR_BITS-1:0] == next_seq[RETRY_ADDR_BITS-1:0]);
      read_ptr <= send_ptr;
    end
  end

  hxu_link_retry u_retry (
    .clk           (clk),
    .write_enable  (take_new),
    .write_address (next_seq[RETRY_ADDR_BITS-1:0]),
    .write_data    (stage_data),
    .write_index   (stage_index),
    .write_exch    (stage_exch),
    .read_enable   (read_enable),
    .read_address  (send_ptr[RETRY_ADDR_BITS-1:0]),
    .read_data     (read_data),
    .read_index    (read_index),
    .read_exch     (read_exch)
  );

endmodule
