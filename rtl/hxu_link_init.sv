// ============================================================================
// hxu_link_init.sv: link state machine for init and confirm
// ============================================================================
module hxu_link_init
  import hxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       got_request,
  input  logic       got_answer,
  input  logic       got_confirm,
  input  logic       got_data,
  input  logic [1:0] init_position,
  input  logic [2:0] position,
  input  logic       start,
  input  logic       confirm_sent,
  output logic [1:0] state,
  output logic       confirm_owed,
  output logic       init_ready,
  output logic       link_up,
  output logic       link_reset,
  output logic       init_clear,
  output logic       start_open,
  output logic       skip,
  output logic       record_ahead,
  output logic [1:0] partner_position,
  output logic       heard
);

  logic       clear_now;
  logic       answer_in;
  logic [1:0] state_next;

  // A request in ANSWERING repeats the one being answered. Until its count is
  // written a link takes no answer, which could only belong to a request of an
  // earlier session, so that it never comes UP without a position.
  assign clear_now = got_request && (state != LINK_ANSWERING);
  assign answer_in = got_answer && position[2];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    if (clear_now) begin
      state_next = LINK_ANSWERING;
    end else if (answer_in) begin
      state_next = LINK_UP;
    end else if ((got_confirm || got_data) && state == LINK_ANSWERING) begin
      state_next = LINK_UP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      link_up <= 1'b0;
    end else begin
      state <= state_next;
      link_up <= state_next == LINK_UP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_owed <= 1'b0;
    end else if (clear_now) begin
      confirm_owed <= 1'b0;
    end else if (answer_in) begin
      confirm_owed <= 1'b1;
    end else if (confirm_sent) begin
      confirm_owed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Init flits
  // --------------------------------------------------------------------------
  // Requests need the exchange count. An answer waits until the memory
  // partition has applied the clear, so that it carries the position after it.
  localparam int WAIT_BITS = $clog2(ANSWER_DELAY_CYCLES + 1);

  logic [WAIT_BITS-1:0] answer_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_wait <= '0;
    end else if (clear_now) begin
      answer_wait <= WAIT_BITS'(ANSWER_DELAY_CYCLES);
    end else if (answer_wait != '0) begin
      answer_wait <= answer_wait - 1'b1;
    end
  end

  assign init_ready = (state == LINK_DOWN && position[2]) ||
                      (state == LINK_ANSWERING && position[2] && answer_wait == '0) ||
                      (state == LINK_UP && confirm_owed);

  // --------------------------------------------------------------------------
  // Partner position
  // --------------------------------------------------------------------------
  // A request that clears the link, or an answer taken outside UP, tells
  // whether the partner is one exchange ahead. The part of this link in
  // flight, or else at the next start, then counts as complete, and no
  // half-spinor of it is sent. The tracker settles a part in flight at the
  // clear itself, which raises this end's position, so a kept request
  // position then finds no next start one behind it.
  logic       started;
  logic       take_answer;
  logic       record_valid;
  logic [1:0] position_next;

  assign take_answer = answer_in && state != LINK_UP;
  assign position_next = position[1:0] + 2'd1;
  assign record_ahead = record_valid && partner_position == position_next;
  assign start_open = start && !record_ahead;
  assign skip = take_answer && started && init_position == position_next;

  always_ff @(posedge clk) begin
    if (clear_now || take_answer) begin
      partner_position <= init_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      heard <= 1'b0;
    end else begin
      heard <= take_answer || (clear_now && !report);
      if (take_answer) begin
        record_valid <= !skip;
      end else if (clear_now) begin
        record_valid <= 1'b1;
      end else if (start) begin
        record_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status pulses
  // --------------------------------------------------------------------------
  // A clear is reported as a link reset in UP, and also in DOWN once a start
  // has reached the link (or reaches it in the same cycle). The tracker would
  // otherwise wait for a face that the clear has closed at the port.

  logic report;

  assign report = state == LINK_UP || started || start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (clear_now) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset <= 1'b0;
      init_clear <= 1'b0;
    end else begin
      link_reset <= clear_now && report;
      init_clear <= clear_now;
    end
  end

endmodule
