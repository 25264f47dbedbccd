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
  input  logic       start,
  input  logic       confirm_sent,
  output logic [1:0] state,
  output logic       confirm_owed,
  output logic       link_up,
  output logic       link_reset,
  output logic       init_clear
);

  logic       clear_now;
  logic [1:0] state_next;

  // A request in ANSWERING repeats the one being answered.
  assign clear_now = got_request && (state != LINK_ANSWERING);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    if (clear_now) begin
      state_next = LINK_ANSWERING;
    end else if (got_answer) begin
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
    end else if (got_answer) begin
      confirm_owed <= 1'b1;
    end else if (confirm_sent) begin
      confirm_owed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status pulses
  // --------------------------------------------------------------------------
  // A clear is reported as a link reset in UP, and also in DOWN once a start
  // has reached the link (or reaches it in the same cycle). The fabric's epoch
  // of the link would otherwise differ from the cleared tx epoch, and the
  // exchange would never finish.
  logic started;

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
      link_reset <= clear_now && (state == LINK_UP || started || start);
      init_clear <= clear_now;
    end
  end

endmodule
