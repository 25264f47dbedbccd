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
  input  logic [7:0] link_reset,

  output logic       busy,
  output logic [7:0] epoch,
  output logic       evt_done
);

  logic [7:0] epoch_q;
  logic [7:0] reset_parity_q;
  logic [7:0] mask_q;
  logic [7:0] lost_q;
  logic       busy_q;
  logic [7:0] link_done;
  logic       all_done;

  // --------------------------------------------------------------------------
  // Epochs and lost links
  // --------------------------------------------------------------------------
  // A link reset reported at the edge of a start is applied first, so the
  // start packet carries the toggled value of the cleared epoch.
  assign start_epoch = (epoch_q & ~link_reset) ^ start_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
      lost_q <= '0;
      mask_q <= '0;
    end else if (start) begin
      epoch_q <= start_epoch;
      lost_q <= (lost_q | link_reset) & ~start_mask;
      mask_q <= start_mask;
    end else begin
      epoch_q <= epoch_q & ~link_reset;
      lost_q <= lost_q | link_reset;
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

    assign link_done[link] = ~mask_q[link] | lost_q[link]
                             | ((received_q == receive_count_q) & finished[link]);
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
