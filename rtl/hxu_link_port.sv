// ============================================================================
// hxu_link_port.sv: one link port, transmitter, receiver and init
// ============================================================================
module hxu_link_port
  import hxu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 stage_valid,
  input  logic [SLOT_BITS-1:0] stage_index,
  input  logic                 stage_exch,
  input  logic [HALF_BITS-1:0] stage_data,
  output logic                 stage_pop,

  output logic                 rx_valid,
  output logic [SLOT_BITS-1:0] rx_index,
  output logic [HALF_BITS-1:0] rx_data,
  input  logic                 rx_ready,

  input  logic                 start,
  input  logic                 start_exch,
  input  logic [2:0]           position,
  input  logic [15:0]          cfg_timeout,

  output logic                 link_up,
  output logic                 link_reset,
  output logic [1:0]           partner_position,
  output logic                 heard,
  output logic                 error,
  output logic                 idle,
  output logic                 unacked,

  output logic                 tx_valid,
  output logic [BEAT_BITS-1:0] tx_data,
  input  logic                 tx_credit,
  input  logic                 rx_beat_valid,
  input  logic [BEAT_BITS-1:0] rx_beat_data,
  output logic                 rx_credit
);

  logic [1:0]          state;
  logic                confirm_owed, confirm_sent;
  logic                got_request, got_answer, got_confirm, got_data;
  logic [SEQ_BITS-1:0] acknowledge, ack_value;
  logic                ack_valid, ack_nak, nak_request, duplicate;
  logic                rx_busy;
  logic                init_clear;
  logic                init_ready;
  logic [1:0]          init_position;
  logic                start_open;
  logic                skip;
  logic                record_ahead;

  // The port has no clock gate, so scan_en is not used.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Units connect by name: every signal above and every port of the link
  // port carries the name of the unit port that it serves.
  hxu_link_init u_init (
    .clk (core_clk),
    .*
  );

  hxu_link_tx u_tx (
    .clk   (core_clk),
    .clear (init_clear),
    .start (start_open),
    .*
  );

  hxu_link_rx u_rx (
    .clk  (core_clk),
    .busy (rx_busy),
    .*
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !unacked && !rx_busy;
    end
  end

endmodule
