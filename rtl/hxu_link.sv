// ============================================================================
// hxu_link.sv: link partition, datapath and two link ports
// ============================================================================
module hxu_link
  import hxu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  input  logic                   spn_valid,
  input  logic                   spn_face,
  input  logic                   spn_cfg,
  input  logic                   spn_epoch,
  input  logic [SLOT_BITS-1:0]   spn_index,
  input  logic [SPINOR_BITS-1:0] spn_data,
  output logic                   spn_credit_p,
  output logic                   spn_credit_m,

  output logic                   ret_valid,
  output logic                   ret_link,
  output logic [SLOT_BITS-1:0]   ret_index,
  output logic [HALF_BITS-1:0]   ret_data,
  input  logic                   ret_credit,

  output logic [1:0]             sts_link_up,
  output logic [1:0]             sts_link_reset,
  output logic [1:0]             sts_error,
  output logic                   sts_idle,
  output logic [1:0]             sts_acked,
  output logic [3:0]             sts_partner,
  output logic [1:0]             sts_heard,
  input  logic [5:0]             sts_position,

  output logic                   lnk_p_tx_valid,
  output logic [BEAT_BITS-1:0]   lnk_p_tx_data,
  input  logic                   lnk_p_tx_credit,
  input  logic                   lnk_p_rx_valid,
  input  logic [BEAT_BITS-1:0]   lnk_p_rx_data,
  output logic                   lnk_p_rx_credit,

  output logic                   lnk_m_tx_valid,
  output logic [BEAT_BITS-1:0]   lnk_m_tx_data,
  input  logic                   lnk_m_tx_credit,
  input  logic                   lnk_m_rx_valid,
  input  logic [BEAT_BITS-1:0]   lnk_m_rx_data,
  output logic                   lnk_m_rx_credit
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  logic                   spn_valid_q;
  logic                   spn_face_q;
  logic                   spn_cfg_q;
  logic                   spn_epoch_q;
  logic [SLOT_BITS-1:0]   spn_index_q;
  logic [SPINOR_BITS-1:0] spn_data_q;
  logic                   ret_credit_q;
  logic [5:0]             position_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      spn_valid_q  <= 1'b0;
      ret_credit_q <= 1'b0;
      position_q   <= '0;
    end else begin
      spn_valid_q  <= spn_valid;
      ret_credit_q <= ret_credit;
      position_q   <= sts_position;
    end
  end

  logic [15:0] cfg_value;
  logic        proj_in_hold;

  always_ff @(posedge core_clk) begin
    spn_face_q  <= spn_face;
    spn_cfg_q   <= spn_cfg;
    spn_epoch_q <= spn_epoch;
    spn_index_q <= spn_index;
  end

  // The spinor register keeps a spinor that waits for a projector lane. The
  // issue budget sends no spinor then, and register values take a register
  // of their own.
  if (LANES < 12) begin : g_spinor_gated
    logic spinor_clk;

    always_ff @(posedge core_clk) begin
      cfg_value <= spn_data[15:0];
    end

    hxu_clock_gate u_spinor_gate (
      .clk    (core_clk),
      .rst_n  (rst_n_q),
      .enable (~proj_in_hold),
      .scan_en(scan_en),
      .gclk   (spinor_clk)
    );

    always_ff @(posedge spinor_clk) begin
      spn_data_q <= spn_data;
    end
  end else begin : g_spinor
    always_ff @(posedge core_clk) begin
      spn_data_q <= spn_data;
    end

    assign cfg_value = spn_data_q[15:0];
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic        cfg_write;
  logic [1:0]  cfg_dim;
  logic [15:0] cfg_timeout;
  logic [1:0]  start;
  logic [1:0]  start_epoch;
  logic [1:0]  start_parity;
  logic [1:0]  reset_parity;
  logic [1:0]  resets_seen;
  logic [1:0]  link_reset;

  assign cfg_write    = spn_valid_q & spn_cfg_q;
  assign start_epoch  = {cfg_value[3], cfg_value[1]};
  assign start_parity = {cfg_value[5], cfg_value[4]};
  assign start        = {2{cfg_write && (spn_index_q == LINK_REG_START)}} & {cfg_value[2], cfg_value[0]}
                        & ~(start_parity ^ resets_seen);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      cfg_dim     <= 2'd0;
      cfg_timeout <= TIMEOUT_RESET;
    end else if (cfg_write) begin
      if (spn_index_q == LINK_REG_DIM) begin
        cfg_dim <= cfg_value[1:0];
      end
      if (spn_index_q == LINK_REG_TIMEOUT) begin
        cfg_timeout <= cfg_value;
      end
    end
  end

  // Link reset parity. A face takes a start only if the memory partition had
  // applied every link reset reported here when it sent the start. Otherwise
  // the tracker counts the face as lost, so the face stays closed.
  assign resets_seen = reset_parity ^ link_reset;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      reset_parity <= 2'b00;
    end else begin
      reset_parity <= resets_seen;
    end
  end

  // Start pulses to the ports, one cycle after the staging epochs change
  logic [1:0] port_start;
  logic [1:0] port_start_exch;
  logic [1:0] port_take;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      port_start <= 2'b00;
    end else begin
      port_start <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    port_start_exch <= start_epoch;
  end

  // A reset reported in the cycle before the port takes a start is missing
  // from that start's parity, and staging closes the face one edge later, so
  // the port leaves the start out too.
  assign port_take = port_start & ~link_reset;

  // ==========================================================================
  // Projector
  // ==========================================================================
  logic                 proj_in_valid;
  logic                 proj_out_valid;
  logic                 proj_out_face;
  logic [HALF_BITS-1:0] proj_out_data;
  logic                 proj_busy;

  assign proj_in_valid = spn_valid_q & ~spn_cfg_q;

  hxu_link_proj u_proj (
    .clk      (core_clk),
    .rst_n    (rst_n_q),
    .scan_en  (scan_en),
    .dim      (cfg_dim),
    .in_valid (proj_in_valid),
    .in_face  (spn_face_q),
    .in_data  (spn_data_q),
    .out_valid(proj_out_valid),
    .out_face (proj_out_face),
    .out_data (proj_out_data),
    .in_hold  (proj_in_hold),
    .busy     (proj_busy)
  );

  // ==========================================================================
  // Staging queues, face 0 p and 1 m
  // ==========================================================================
  // Staging closes a face only on a clear that is reported as a link reset.
  // A clear on a link that is DOWN and not started is not reported, and the
  // tracker keeps the walk of the face running, so its spinors must be sent.
  logic [1:0]           stage_valid;
  logic [SLOT_BITS-1:0] stage_index [2];
  logic [1:0]           stage_exch;
  logic [HALF_BITS-1:0] stage_data [2];
  logic [1:0]           stage_pop;
  logic [1:0]           stage_credit;
  logic [1:0]           stage_empty;

  for (genvar face = 0; face < 2; face++) begin : g_face
    hxu_link_stage u_stage (
      .clk        (core_clk),
      .rst_n      (rst_n_q),
      .scan_en    (scan_en),
      .enter_valid(proj_in_valid && (spn_face_q == 1'(face))),
      .enter_index(spn_index_q),
      .enter_epoch(spn_epoch_q),
      .start      (start[face]),
      .start_epoch(start_epoch[face]),
      .write_valid(proj_out_valid && (proj_out_face == 1'(face))),
      .write_data (proj_out_data),
      .clear      (link_reset[face]),
      .stage_valid(stage_valid[face]),
      .stage_index(stage_index[face]),
      .stage_exch (stage_exch[face]),
      .stage_data (stage_data[face]),
      .stage_pop  (stage_pop[face]),
      .credit     (stage_credit[face]),
      .empty      (stage_empty[face])
    );
  end

  assign spn_credit_p = stage_credit[0];
  assign spn_credit_m = stage_credit[1];

  // ==========================================================================
  // Link ports
  // ==========================================================================
  logic [1:0]           rx_valid;
  logic [SLOT_BITS-1:0] rx_index [2];
  logic [HALF_BITS-1:0] rx_data [2];
  logic [1:0]           rx_ready;
  logic [1:0]           link_up;
  logic [1:0]           error;
  logic [1:0]           idle;
  logic [1:0]           unacked;
  logic [3:0]           partner_position;
  logic [1:0]           heard;

  hxu_link_port u_port_p (
    .core_clk     (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[0]),
    .stage_index  (stage_index[0]),
    .stage_exch   (stage_exch[0]),
    .stage_data   (stage_data[0]),
    .stage_pop    (stage_pop[0]),
    .rx_valid     (rx_valid[0]),
    .rx_index     (rx_index[0]),
    .rx_data      (rx_data[0]),
    .rx_ready     (rx_ready[0]),
    .start        (port_take[0]),
    .start_exch   (port_start_exch[0]),
    .position     (position_q[3*0 +: 3]),
    .cfg_timeout  (cfg_timeout),
    .link_up      (link_up[0]),
    .link_reset   (link_reset[0]),
    .partner_position(partner_position[2*0 +: 2]),
    .heard        (heard[0]),
    .error        (error[0]),
    .idle         (idle[0]),
    .unacked      (unacked[0]),
    .tx_valid     (lnk_p_tx_valid),
    .tx_data      (lnk_p_tx_data),
    .tx_credit    (lnk_p_tx_credit),
    .rx_beat_valid(lnk_p_rx_valid),
    .rx_beat_data (lnk_p_rx_data),
    .rx_credit    (lnk_p_rx_credit)
  );

  hxu_link_port u_port_m (
    .core_clk     (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[1]),
    .stage_index  (stage_index[1]),
    .stage_exch   (stage_exch[1]),
    .stage_data   (stage_data[1]),
    .stage_pop    (stage_pop[1]),
    .rx_valid     (rx_valid[1]),
    .rx_index     (rx_index[1]),
    .rx_data      (rx_data[1]),
    .rx_ready     (rx_ready[1]),
    .start        (port_take[1]),
    .start_exch   (port_start_exch[1]),
    .position     (position_q[3*1 +: 3]),
    .cfg_timeout  (cfg_timeout),
    .link_up      (link_up[1]),
    .link_reset   (link_reset[1]),
    .partner_position(partner_position[2*1 +: 2]),
    .heard        (heard[1]),
    .error        (error[1]),
    .idle         (idle[1]),
    .unacked      (unacked[1]),
    .tx_valid     (lnk_m_tx_valid),
    .tx_data      (lnk_m_tx_data),
    .tx_credit    (lnk_m_tx_credit),
    .rx_beat_valid(lnk_m_rx_valid),
    .rx_beat_data (lnk_m_rx_data),
    .rx_credit    (lnk_m_rx_credit)
  );

  // ==========================================================================
  // Return arbiter
  // ==========================================================================
  localparam int RET_COUNT_BITS = $clog2(RET_DEPTH + 1);

  logic [RET_COUNT_BITS-1:0] ret_credits;
  logic                      ret_prefer_m;
  logic                      ret_grant;
  logic                      ret_clk;

  assign rx_ready[0] = rx_valid[0] && (ret_credits != '0) && (!rx_valid[1] || !ret_prefer_m);
  assign rx_ready[1] = rx_valid[1] && (ret_credits != '0) && (!rx_valid[0] || ret_prefer_m);
  assign ret_grant   = |rx_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      ret_credits  <= RET_COUNT_BITS'(RET_DEPTH);
      ret_prefer_m <= 1'b0;
      ret_valid    <= 1'b0;
    end else begin
      ret_credits <= ret_credits + RET_COUNT_BITS'(ret_credit_q) - RET_COUNT_BITS'(ret_grant);
      if (ret_grant) begin
        ret_prefer_m <= rx_ready[0];
      end
      ret_valid <= ret_grant;
    end
  end

  hxu_clock_gate u_ret_gate (
    .clk    (core_clk),
    .rst_n  (rst_n_q),
    .enable (ret_grant),
    .scan_en(scan_en),
    .gclk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_link  <= rx_ready[1];
    ret_index <= rx_ready[1] ? rx_index[1] : rx_index[0];
    ret_data  <= rx_ready[1] ? rx_data[1] : rx_data[0];
  end

  // The reset registers start at random in simulation, and so does the
  // reset chain for its first three edges. The checks hold once the reset
  // has been seen low on four edges in a row.
  logic [2:0] reset_low = 3'd0;

  always @(posedge core_clk) begin
    if (reset_low != 3'd4) begin
      reset_low <= rst_n_q ? 3'd0 : reset_low + 3'd1;
    end
  end

  // The reset parity is exact only while no two reported resets of a face
  // fall within 6 edges. The link must come UP again between two of them.
  logic [2:0] reset_age [2];

  always @(posedge core_clk) begin
    for (int face = 0; face < 2; face++) begin
      if (!rst_n_q || link_reset[face]) begin
        reset_age[face] <= rst_n_q ? 3'd0 : 3'd7;
      end else if (reset_age[face] != 3'd7) begin
        reset_age[face] <= reset_age[face] + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n_q && reset_low == 3'd4) begin
      assert (!(ret_credit_q && !ret_grant && (ret_credits == RET_COUNT_BITS'(RET_DEPTH))))
        else $error("hxu_link: return credit above the queue depth");
      for (int face = 0; face < 2; face++) begin
        assert (!(link_reset[face] && reset_age[face] < 3'd5))
          else $error("hxu_link: two link resets of face %0d within 6 edges", face);
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  // A face is acknowledged when none of its half-spinors is in the partition
  // or unacknowledged on its link. Staging counts a spinor from the edge after
  // it leaves the spinor register, so that register is checked too.
  logic [1:0] acked;

  for (genvar face = 0; face < 2; face++) begin : g_acked
    assign acked[face] = stage_empty[face] && !unacked[face] &&
                         !(proj_in_valid && (spn_face_q == 1'(face)));
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      sts_link_up    <= 2'b00;
      sts_link_reset <= 2'b00;
      sts_error      <= 2'b00;
      sts_idle       <= 1'b0;
      sts_acked      <= 2'b00;
      sts_heard      <= 2'b00;
    end else begin
      sts_link_up    <= link_up;
      sts_link_reset <= link_reset;
      sts_error      <= error;
      sts_idle       <= (&idle) && (&stage_empty) && !proj_busy && !(|rx_valid) && !ret_valid;
      sts_acked      <= acked;
      sts_heard      <= heard;
    end
  end

  always_ff @(posedge core_clk) begin
    sts_partner <= partner_position;
  end

endmodule
