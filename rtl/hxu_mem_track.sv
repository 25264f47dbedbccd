// ============================================================================
// hxu_mem_track.sv: exchange tracker, epochs and done event
// ============================================================================
module hxu_mem_track
  import hxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cfg_write,
  input  logic       count_write,
  input  logic [2:0] cfg_link,
  input  logic [9:0] cfg_value,

  input  logic       start,
  input  logic [7:0] start_mask,
  output logic [7:0] start_include,
  output logic [7:0] start_epoch,
  output logic [7:0] start_parity,

  input  logic [7:0] halo_write,
  input  logic [7:0] finished,
  input  logic [7:0] sending,
  input  logic [7:0] acked,
  input  logic [7:0] link_reset,
  input  logic [7:0] heard,
  input  logic [15:0] partner_position,

  output logic       busy,
  output logic [7:0] epoch,
  output logic [7:0] stop,
  output logic [23:0] position,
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
  logic [7:0] active_q;
  logic [7:0] lost_q;
  logic [7:0] counted_q;
  logic       busy_q;
  logic [7:0] active;
  logic [7:0] complete;
  logic [7:0] open_part;
  logic [7:0] partner_ahead;
  logic [7:0] record_ahead;
  logic [7:0] lost_now;
  logic [7:0] counted_now;
  logic [7:0] count_lsb;
  logic [7:0] skip_start;
  logic [7:0] link_done;
  logic       all_done;

  // --------------------------------------------------------------------------
  // Epochs and outcomes of clears and answers
  // --------------------------------------------------------------------------
  // The exchange bit of an active link is bit 0 of its exchange count, so the
  // k-th active exchange on a link carries bit k[0] at both ends. A link with
  // nothing to send or receive keeps its count and gets the bit of the last
  // exchange before its count, which the receiver expects before a start.
  // The partner's flits of the next active exchange are then held.
  assign start_epoch = (start_mask & active & count_lsb) | (start_mask & ~active & ~count_lsb) |
                       (~start_mask & epoch_q);

  // A part still open is in flight, neither lost nor counted, and not complete.
  // A clear whose partner is one exchange ahead finds the partner done with
  // this exchange, so the part counts as complete. Any other clear loses it.
  assign open_part = {8{busy_q}} & mask_q & ~lost_q & ~counted_q & ~complete;
  assign lost_now = link_reset & open_part & ~partner_ahead;
  assign counted_now = (link_reset & open_part & partner_ahead) | (heard & open_part & partner_ahead);

  // An answer that no open part takes waits for the next start of its link.
  assign skip_start = start_mask & active & record_ahead;
  assign start_include = start_mask & ~skip_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
      lost_q <= '0;
      counted_q <= '0;
      mask_q <= '0;
      active_q <= '0;
      evt_lost <= '0;
    end else begin
      evt_lost <= lost_now;
      if (start) begin
        epoch_q <= start_epoch;
        lost_q <= (lost_q | lost_now) & ~start_mask;
        counted_q <= ((counted_q | counted_now) & ~start_mask) | skip_start;
        mask_q <= start_mask;
        active_q <= start_mask & active;
      end else begin
        lost_q <= lost_q | lost_now;
        counted_q <= counted_q | counted_now;
      end
    end
  end

  // The walk of a face stops on every reported clear and on a part counted
  // complete while it runs.
  assign stop = link_reset | counted_now;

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
    logic [1:0] count_q;
    logic       count_written_q;
    logic [1:0] count_next;
    logic [1:0] partner_q;
    logic [1:0] record_q;
    logic       record_valid_q;
    logic       record_now;
    logic [1:0] record_value;
    logic [1:0] position_value;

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

    // Exchange count, written by the fabric after a unit reset and counted on
    // at each done for every active link that was not lost.
    assign count_next = count_q + 2'd1;
    assign count_lsb[link] = count_q[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
        count_written_q <= 1'b0;
      end else if (count_write && (cfg_link == 3'(link))) begin
        count_q <= cfg_value[1:0];
        count_written_q <= 1'b1;
      end else if (busy_q && all_done && active_q[link] && !lost_q[link]) begin
        count_q <= count_next;
      end
    end

    // Partner positions from requests and answers
    assign partner_q = partner_position[2*link +: 2];
    assign partner_ahead[link] = partner_q == count_next;

    assign record_now = heard[link] | link_reset[link] | record_valid_q;
    assign record_value = (heard[link] | link_reset[link]) ? partner_q : record_q;
    assign record_ahead[link] = record_now && (record_value == count_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid_q <= 1'b0;
      end else if (start && start_mask[link]) begin
        record_valid_q <= 1'b0;
      end else if (heard[link] || link_reset[link]) begin
        record_valid_q <= !counted_now[link] && !lost_now[link];
      end
    end

    always_ff @(posedge clk) begin
      if (heard[link] || link_reset[link]) begin
        record_q <= partner_q;
      end
    end

    // Own position, sent in init flits by the link partition
    assign position_value = count_q + 2'(busy_q && active_q[link] && !lost_q[link] &&
                                         (complete[link] || counted_q[link]));
    assign position[3*link +: 3] = {count_written_q, position_value};

    assign active[link] = sending[link] | (receive_count_q != '0);
    assign complete[link] = (received_q == receive_count_q) & finished[link] & acked[link]
                            & (settle_q == ACKED_SETTLE);
    assign link_done[link] = ~mask_q[link] | lost_q[link] | counted_q[link] | complete[link];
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
