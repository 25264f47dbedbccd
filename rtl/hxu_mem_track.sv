// ============================================================================
// hxu_mem_track.sv: exchange tracker, epochs and done event
// ============================================================================
module hxu_mem_track
  import hxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cfg_write,
  input  logic [2:0] cfg_link,
  input  logic [9:0] cfg_value,

  input  logic       start,
  input  logic [7:0] start_mask,
  output logic [7:0] start_epoch,
  output logic [7:0] start_parity,

  input  logic [7:0] halo_write,
  input  logic [7:0] finished,
  input  logic [7:0] sending,
  input  logic [7:0] acked,
  input  logic [7:0] link_reset,

  output logic       busy,
  output logic [7:0] epoch,
  output logic [7:0] evt_lost,
  output logic       evt_done
);

  // The acknowledged status of a face passes the link partition's status
  // register, the top's event register and the input register here. It is
  // used once the face's last read has been issued for this many edges, so
  // that the last spinor has reached the link partition in the status seen.
  localparam logic [2:0] ACKED_SETTLE = 3'd7;

  logic [7:0] epoch_q;
  logic [7:0] reset_parity_q;
  logic [7:0] mask_q;
  logic [7:0] lost_q;
  logic       busy_q;
  logic [7:0] active;
  logic [7:0] complete;
  logic [7:0] lost_now;
  logic [7:0] link_done;
  logic       all_done;

  // --------------------------------------------------------------------------
  // Epochs and lost links
  // --------------------------------------------------------------------------
  // A link reset reported at the edge of a start is applied first, so the
  // start packet carries the toggled value of the cleared epoch. A link with
  // nothing to send or receive keeps its epoch, since no flit of its partner
  // would mark the exchange.
  assign start_epoch = (epoch_q & ~link_reset) ^ (start_mask & active);

  // A reset loses the link's part of the exchange only while that part is in
  // flight and not yet complete here. Any other reset costs no exchange.
  assign lost_now = link_reset & {8{busy_q}} & mask_q & ~lost_q & ~complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
      lost_q <= '0;
      mask_q <= '0;
      evt_lost <= '0;
    end else begin
      evt_lost <= lost_now;
      if (start) begin
        epoch_q <= start_epoch;
        lost_q <= (lost_q | lost_now) & ~start_mask;
        mask_q <= start_mask;
      end else begin
        epoch_q <= epoch_q & ~link_reset;
        lost_q <= lost_q | lost_now;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link reset parity
  // --------------------------------------------------------------------------
  // Each start carries the parity of the link resets applied here, so that a
  // link partition can leave out a start sent before its last reported reset
  // arrived. That face is counted as lost, and must stay closed.
  assign start_parity = reset_parity_q ^ link_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_parity_q <= '0;
    end else begin
      reset_parity_q <= start_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Received halo counts
  // --------------------------------------------------------------------------
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    logic [9:0] receive_count_q;
    logic [9:0] received_q;
    logic [2:0] settle_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receive_count_q <= '0;
      end else if (cfg_write && (cfg_link == 3'(link))) begin
        receive_count_q <= cfg_value;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        received_q <= '0;
      end else if (start && start_mask[link]) begin
        received_q <= '0;
      end else if (halo_write[link]) begin
        received_q <= received_q + 10'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settle_q <= '0;
      end else if ((start && start_mask[link]) || !finished[link]) begin
        settle_q <= '0;
      end else if (settle_q != ACKED_SETTLE) begin
        settle_q <= settle_q + 3'd1;
      end
    end

    assign active[link] = sending[link] | (receive_count_q != '0);
    assign complete[link] = (received_q == receive_count_q) & finished[link] & acked[link]
                            & (settle_q == ACKED_SETTLE);
    assign link_done[link] = ~mask_q[link] | lost_q[link] | complete[link];
  end

  // --------------------------------------------------------------------------
  // Done
  // --------------------------------------------------------------------------
  assign all_done = &link_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      evt_done <= 1'b0;
    end else begin
      busy_q <= start | (busy_q & ~all_done);
      evt_done <= busy_q & all_done;
    end
  end

  assign busy = busy_q;
  assign epoch = epoch_q;

endmodule
