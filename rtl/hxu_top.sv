// ============================================================================
// hxu_top.sv: top level of the halo exchange unit
// ============================================================================
module hxu_top
  import hxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         fab_wr_valid,
  input  logic         fab_wr_cfg,
  input  logic [9:0]   fab_wr_addr,
  input  logic [383:0] fab_wr_data,
  output logic         fab_wr_ready,
  input  logic         fab_rd_valid,
  input  logic [8:0]   fab_rd_addr,
  output logic         fab_rd_ready,
  output logic         fab_rd_rvalid,
  output logic [191:0] fab_rd_rdata,
  output logic         fab_evt_done,
  output logic [7:0]   fab_evt_link_reset,
  output logic         fab_evt_link_error,

  output logic         lnk_xp_tx_valid,
  output logic [63:0]  lnk_xp_tx_data,
  input  logic         lnk_xp_tx_credit,
  input  logic         lnk_xp_rx_valid,
  input  logic [63:0]  lnk_xp_rx_data,
  output logic         lnk_xp_rx_credit,

  output logic         lnk_xm_tx_valid,
  output logic [63:0]  lnk_xm_tx_data,
  input  logic         lnk_xm_tx_credit,
  input  logic         lnk_xm_rx_valid,
  input  logic [63:0]  lnk_xm_rx_data,
  output logic         lnk_xm_rx_credit,

  output logic         lnk_yp_tx_valid,
  output logic [63:0]  lnk_yp_tx_data,
  input  logic         lnk_yp_tx_credit,
  input  logic         lnk_yp_rx_valid,
  input  logic [63:0]  lnk_yp_rx_data,
  output logic         lnk_yp_rx_credit,

  output logic         lnk_ym_tx_valid,
  output logic [63:0]  lnk_ym_tx_data,
  input  logic         lnk_ym_tx_credit,
  input  logic         lnk_ym_rx_valid,
  input  logic [63:0]  lnk_ym_rx_data,
  output logic         lnk_ym_rx_credit,

  output logic         lnk_zp_tx_valid,
  output logic [63:0]  lnk_zp_tx_data,
  input  logic         lnk_zp_tx_credit,
  input  logic         lnk_zp_rx_valid,
  input  logic [63:0]  lnk_zp_rx_data,
  output logic         lnk_zp_rx_credit,

  output logic         lnk_zm_tx_valid,
  output logic [63:0]  lnk_zm_tx_data,
  input  logic         lnk_zm_tx_credit,
  input  logic         lnk_zm_rx_valid,
  input  logic [63:0]  lnk_zm_rx_data,
  output logic         lnk_zm_rx_credit,

  output logic         lnk_tp_tx_valid,
  output logic [63:0]  lnk_tp_tx_data,
  input  logic         lnk_tp_tx_credit,
  input  logic         lnk_tp_rx_valid,
  input  logic [63:0]  lnk_tp_rx_data,
  output logic         lnk_tp_rx_credit,

  output logic         lnk_tm_tx_valid,
  output logic [63:0]  lnk_tm_tx_data,
  input  logic         lnk_tm_tx_credit,
  input  logic         lnk_tm_rx_valid,
  input  logic [63:0]  lnk_tm_rx_data,
  output logic         lnk_tm_rx_credit,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------
  logic         rst_q1;
  logic         rst_q2_x;
  logic         rst_q2_y;
  logic         rst_q2_mem;
  logic         rst_q2_z;
  logic         rst_q2_t;
  logic         port_enable;

  logic         wr_valid;
  logic         wr_cfg;
  logic [9:0]   wr_addr;
  logic [383:0] wr_data;
  logic         wr_ready;
  logic         hrd_valid;
  logic [8:0]   hrd_addr;
  logic         hrd_ready;
  logic         hrd_rvalid;
  logic [191:0] hrd_rdata;
  logic         evt_done;

  logic [3:0]   spn_valid;
  logic [3:0]   spn_face;
  logic [3:0]   spn_cfg;
  logic [3:0]   spn_epoch;
  logic [8:0]   spn_index [NUM_DIMS];
  logic [383:0] spn_data [NUM_DIMS];
  logic [383:0] spn_data_mem [NUM_DIMS];
  logic [3:0]   spn_credit_p;
  logic [3:0]   spn_credit_m;
  logic [3:0]   ret_valid;
  logic [3:0]   ret_link;
  logic [8:0]   ret_index [NUM_DIMS];
  logic [191:0] ret_data [NUM_DIMS];
  logic [191:0] ret_data_link [NUM_DIMS];
  logic [191:0] ft_in [NUM_DIMS];
  logic [191:0] ft_out [NUM_DIMS];
  logic [3:0]   ret_credit;

  logic [7:0]   sts_link_reset;
  logic [7:0]   sts_error;
  logic [7:0]   sts_acked;
  logic [7:0]   link_reset;
  logic [7:0]   link_acked;
  logic [15:0]  sts_partner;
  logic [7:0]   sts_heard;
  logic [15:0]  link_partner;
  logic [7:0]   link_heard;
  logic [23:0]  sts_position;
  logic [23:0]  link_position;
  logic [7:0]   evt_link_lost;
  logic [7:0]   link_tx_valid;
  logic [7:0]   link_rx_credit;
  logic [7:0]   scan_after_x;
  logic [7:0]   scan_after_y;
  logic [7:0]   scan_after_mem;
  logic [7:0]   scan_after_z;
  logic [7:0]   scan_after_t;

  // --------------------------------------------------------------------------
  // Reset and port gate
  // --------------------------------------------------------------------------
  hxu_top_reset u_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rst_q1     (rst_q1),
    .rst_q2_x   (rst_q2_x),
    .rst_q2_y   (rst_q2_y),
    .rst_q2_mem (rst_q2_mem),
    .rst_q2_z   (rst_q2_z),
    .rst_q2_t   (rst_q2_t),
    .port_enable(port_enable)
  );

  // --------------------------------------------------------------------------
  // Fabric write and read channels
  // --------------------------------------------------------------------------
  hxu_top_channel #(
    .WIDTH(1 + SITE_BITS + SPINOR_BITS)
  ) u_write (
    .clk        (core_clk),
    .rst_n      (rst_q1),
    .port_enable(port_enable),
    .in_valid   (fab_wr_valid),
    .in_payload ({fab_wr_cfg, fab_wr_addr, fab_wr_data}),
    .in_ready   (fab_wr_ready),
    .out_valid  (wr_valid),
    .out_payload({wr_cfg, wr_addr, wr_data}),
    .out_ready  (wr_ready)
  );

  hxu_top_channel #(
    .WIDTH(SLOT_BITS)
  ) u_read (
    .clk        (core_clk),
    .rst_n      (rst_q1),
    .port_enable(port_enable),
    .in_valid   (fab_rd_valid),
    .in_payload (fab_rd_addr),
    .in_ready   (fab_rd_ready),
    .out_valid  (hrd_valid),
    .out_payload(hrd_addr),
    .out_ready  (hrd_ready)
  );

  // --------------------------------------------------------------------------
  // Read return and events
  // --------------------------------------------------------------------------
  hxu_top_events u_events (
    .clk               (core_clk),
    .rst_n             (rst_q1),
    .port_enable       (port_enable),
    .hrd_rvalid        (hrd_rvalid),
    .hrd_rdata         (hrd_rdata),
    .evt_done          (evt_done),
    .sts_link_reset    (sts_link_reset),
    .sts_error         (sts_error),
    .sts_acked         (sts_acked),
    .sts_partner       (sts_partner),
    .sts_heard         (sts_heard),
    .sts_position      (sts_position),
    .evt_link_lost     (evt_link_lost),
    .link_reset        (link_reset),
    .link_acked        (link_acked),
    .link_partner      (link_partner),
    .link_heard        (link_heard),
    .link_position     (link_position),
    .fab_rd_rvalid     (fab_rd_rvalid),
    .fab_rd_rdata      (fab_rd_rdata),
    .fab_evt_done      (fab_evt_done),
    .fab_evt_link_reset(fab_evt_link_reset),
    .fab_evt_link_error(fab_evt_link_error)
  );

  // --------------------------------------------------------------------------
  // Link port gate
  // --------------------------------------------------------------------------
  assign lnk_xp_tx_valid = link_tx_valid[0] & port_enable;
  assign lnk_xm_tx_valid = link_tx_valid[1] & port_enable;
  assign lnk_yp_tx_valid = link_tx_valid[2] & port_enable;
  assign lnk_ym_tx_valid = link_tx_valid[3] & port_enable;
  assign lnk_zp_tx_valid = link_tx_valid[4] & port_enable;
  assign lnk_zm_tx_valid = link_tx_valid[5] & port_enable;
  assign lnk_tp_tx_valid = link_tx_valid[6] & port_enable;
  assign lnk_tm_tx_valid = link_tx_valid[7] & port_enable;

  assign lnk_xp_rx_credit = link_rx_credit[0] & port_enable;
  assign lnk_xm_rx_credit = link_rx_credit[1] & port_enable;
  assign lnk_yp_rx_credit = link_rx_credit[2] & port_enable;
  assign lnk_ym_rx_credit = link_rx_credit[3] & port_enable;
  assign lnk_zp_rx_credit = link_rx_credit[4] & port_enable;
  assign lnk_zm_rx_credit = link_rx_credit[5] & port_enable;
  assign lnk_tp_rx_credit = link_rx_credit[6] & port_enable;
  assign lnk_tm_rx_credit = link_rx_credit[7] & port_enable;

  // --------------------------------------------------------------------------
  // Link partition x
  // --------------------------------------------------------------------------
  hxu_link u_link_x (
    .core_clk       (core_clk),
    .core_rst_n     (rst_q2_x),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_after_x),
    .spn_valid      (spn_valid[DIM_X]),
    .spn_face       (spn_face[DIM_X]),
    .spn_cfg        (spn_cfg[DIM_X]),
    .spn_epoch      (spn_epoch[DIM_X]),
    .spn_index      (spn_index[DIM_X]),
    .spn_data       (spn_data[DIM_X]),
    .spn_credit_p   (spn_credit_p[DIM_X]),
    .spn_credit_m   (spn_credit_m[DIM_X]),
    .ret_valid      (ret_valid[DIM_X]),
    .ret_link       (ret_link[DIM_X]),
    .ret_index      (ret_index[DIM_X]),
    .ret_data       (ret_data_link[DIM_X]),
    .ret_credit     (ret_credit[DIM_X]),
    .sts_link_up    (),
    .sts_link_reset (sts_link_reset[2*DIM_X +: 2]),
    .sts_error      (sts_error[2*DIM_X +: 2]),
    .sts_idle       (),
    .sts_acked      (sts_acked[2*DIM_X +: 2]),
    .sts_partner    (sts_partner[4*DIM_X +: 4]),
    .sts_heard      (sts_heard[2*DIM_X +: 2]),
    .sts_position   (link_position[6*DIM_X +: 6]),
    .lnk_p_tx_valid (link_tx_valid[2*DIM_X]),
    .lnk_p_tx_data  (lnk_xp_tx_data),
    .lnk_p_tx_credit(lnk_xp_tx_credit),
    .lnk_p_rx_valid (lnk_xp_rx_valid),
    .lnk_p_rx_data  (lnk_xp_rx_data),
    .lnk_p_rx_credit(link_rx_credit[2*DIM_X]),
    .lnk_m_tx_valid (link_tx_valid[2*DIM_X + 1]),
    .lnk_m_tx_data  (lnk_xm_tx_data),
    .lnk_m_tx_credit(lnk_xm_tx_credit),
    .lnk_m_rx_valid (lnk_xm_rx_valid),
    .lnk_m_rx_data  (lnk_xm_rx_data),
    .lnk_m_rx_credit(link_rx_credit[2*DIM_X + 1])
  );

  // --------------------------------------------------------------------------
  // Link partition y
  // --------------------------------------------------------------------------
  hxu_link u_link_y (
    .core_clk       (core_clk),
    .core_rst_n     (rst_q2_y),
    .scan_en        (scan_en),
    .scan_in        (scan_after_x),
    .scan_out       (scan_after_y),
    .spn_valid      (spn_valid[DIM_Y]),
    .spn_face       (spn_face[DIM_Y]),
    .spn_cfg        (spn_cfg[DIM_Y]),
    .spn_epoch      (spn_epoch[DIM_Y]),
    .spn_index      (spn_index[DIM_Y]),
    .spn_data       (spn_data[DIM_Y]),
    .spn_credit_p   (spn_credit_p[DIM_Y]),
    .spn_credit_m   (spn_credit_m[DIM_Y]),
    .ret_valid      (ret_valid[DIM_Y]),
    .ret_link       (ret_link[DIM_Y]),
    .ret_index      (ret_index[DIM_Y]),
    .ret_data       (ret_data_link[DIM_Y]),
    .ret_credit     (ret_credit[DIM_Y]),
    .sts_link_up    (),
    .sts_link_reset (sts_link_reset[2*DIM_Y +: 2]),
    .sts_error      (sts_error[2*DIM_Y +: 2]),
    .sts_idle       (),
    .sts_acked      (sts_acked[2*DIM_Y +: 2]),
    .sts_partner    (sts_partner[4*DIM_Y +: 4]),
    .sts_heard      (sts_heard[2*DIM_Y +: 2]),
    .sts_position   (link_position[6*DIM_Y +: 6]),
    .lnk_p_tx_valid (link_tx_valid[2*DIM_Y]),
    .lnk_p_tx_data  (lnk_yp_tx_data),
    .lnk_p_tx_credit(lnk_yp_tx_credit),
    .lnk_p_rx_valid (lnk_yp_rx_valid),
    .lnk_p_rx_data  (lnk_yp_rx_data),
    .lnk_p_rx_credit(link_rx_credit[2*DIM_Y]),
    .lnk_m_tx_valid (link_tx_valid[2*DIM_Y + 1]),
    .lnk_m_tx_data  (lnk_ym_tx_data),
    .lnk_m_tx_credit(lnk_ym_tx_credit),
    .lnk_m_rx_valid (lnk_ym_rx_valid),
    .lnk_m_rx_data  (lnk_ym_rx_data),
    .lnk_m_rx_credit(link_rx_credit[2*DIM_Y + 1])
  );

  // --------------------------------------------------------------------------
  // Memory partition
  // --------------------------------------------------------------------------
  hxu_mem u_mem (
    .core_clk      (core_clk),
    .core_rst_n    (rst_q2_mem),
    .scan_en       (scan_en),
    .scan_in       (scan_after_y),
    .scan_out      (scan_after_mem),
    .wr_valid      (wr_valid),
    .wr_cfg        (wr_cfg),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .hrd_valid     (hrd_valid),
    .hrd_addr      (hrd_addr),
    .hrd_ready     (hrd_ready),
    .hrd_rvalid    (hrd_rvalid),
    .hrd_rdata     (hrd_rdata),
    .spn_x_valid   (spn_valid[DIM_X]),
    .spn_x_face    (spn_face[DIM_X]),
    .spn_x_cfg     (spn_cfg[DIM_X]),
    .spn_x_epoch   (spn_epoch[DIM_X]),
    .spn_x_index   (spn_index[DIM_X]),
    .spn_x_data    (spn_data_mem[DIM_X]),
    .spn_x_credit_p(spn_credit_p[DIM_X]),
    .spn_x_credit_m(spn_credit_m[DIM_X]),
    .ret_x_valid   (ret_valid[DIM_X]),
    .ret_x_link    (ret_link[DIM_X]),
    .ret_x_index   (ret_index[DIM_X]),
    .ret_x_data    (ret_data[DIM_X]),
    .ret_x_credit  (ret_credit[DIM_X]),
    .spn_y_valid   (spn_valid[DIM_Y]),
    .spn_y_face    (spn_face[DIM_Y]),
    .spn_y_cfg     (spn_cfg[DIM_Y]),
    .spn_y_epoch   (spn_epoch[DIM_Y]),
    .spn_y_index   (spn_index[DIM_Y]),
    .spn_y_data    (spn_data_mem[DIM_Y]),
    .spn_y_credit_p(spn_credit_p[DIM_Y]),
    .spn_y_credit_m(spn_credit_m[DIM_Y]),
    .ret_y_valid   (ret_valid[DIM_Y]),
    .ret_y_link    (ret_link[DIM_Y]),
    .ret_y_index   (ret_index[DIM_Y]),
    .ret_y_data    (ret_data[DIM_Y]),
    .ret_y_credit  (ret_credit[DIM_Y]),
    .spn_z_valid   (spn_valid[DIM_Z]),
    .spn_z_face    (spn_face[DIM_Z]),
    .spn_z_cfg     (spn_cfg[DIM_Z]),
    .spn_z_epoch   (spn_epoch[DIM_Z]),
    .spn_z_index   (spn_index[DIM_Z]),
    .spn_z_data    (spn_data_mem[DIM_Z]),
    .spn_z_credit_p(spn_credit_p[DIM_Z]),
    .spn_z_credit_m(spn_credit_m[DIM_Z]),
    .ret_z_valid   (ret_valid[DIM_Z]),
    .ret_z_link    (ret_link[DIM_Z]),
    .ret_z_index   (ret_index[DIM_Z]),
    .ret_z_data    (ret_data[DIM_Z]),
    .ret_z_credit  (ret_credit[DIM_Z]),
    .spn_t_valid   (spn_valid[DIM_T]),
    .spn_t_face    (spn_face[DIM_T]),
    .spn_t_cfg     (spn_cfg[DIM_T]),
    .spn_t_epoch   (spn_epoch[DIM_T]),
    .spn_t_index   (spn_index[DIM_T]),
    .spn_t_data    (spn_data_mem[DIM_T]),
    .spn_t_credit_p(spn_credit_p[DIM_T]),
    .spn_t_credit_m(spn_credit_m[DIM_T]),
    .ret_t_valid   (ret_valid[DIM_T]),
    .ret_t_link    (ret_link[DIM_T]),
    .ret_t_index   (ret_index[DIM_T]),
    .ret_t_data    (ret_data[DIM_T]),
    .ret_t_credit  (ret_credit[DIM_T]),
    .ft_x_in       (ft_in[DIM_X]),
    .ft_x_out      (ft_out[DIM_X]),
    .ft_y_in       (ft_in[DIM_Y]),
    .ft_y_out      (ft_out[DIM_Y]),
    .ft_z_in       (ft_in[DIM_Z]),
    .ft_z_out      (ft_out[DIM_Z]),
    .ft_t_in       (ft_in[DIM_T]),
    .ft_t_out      (ft_out[DIM_T]),
    .evt_link_reset(link_reset),
    .sts_link_acked(link_acked),
    .sts_link_partner(link_partner),
    .sts_link_heard   (link_heard),
    .sts_link_position(sts_position),
    .evt_link_lost (evt_link_lost),
    .evt_done      (evt_done)
  );

  // --------------------------------------------------------------------------
  // Far bus bits through the memory partition's repeaters
  // --------------------------------------------------------------------------
  // The x and y bits of the east slice and the z and t bits of the west slice
  // cross the memory partition's centre, so each passes its feedthrough
  // repeater: spinor bits 0 to 127 of the pair, return bits 128 to 191.
  for (genvar dim = 0; dim < NUM_DIMS; dim++) begin : g_far
    if (dim == DIM_X || dim == DIM_Y) begin : g_east
      assign ft_in[dim]    = {ret_data_link[dim][191:128], spn_data_mem[dim][383:256]};
      assign spn_data[dim] = {ft_out[dim][127:0], spn_data_mem[dim][255:0]};
      assign ret_data[dim] = {ft_out[dim][191:128], ret_data_link[dim][127:0]};
    end else begin : g_west
      assign ft_in[dim]    = {ret_data_link[dim][63:0], spn_data_mem[dim][127:0]};
      assign spn_data[dim] = {spn_data_mem[dim][383:128], ft_out[dim][127:0]};
      assign ret_data[dim] = {ret_data_link[dim][191:64], ft_out[dim][191:128]};
    end
  end

  // --------------------------------------------------------------------------
  // Link partition z
  // --------------------------------------------------------------------------
  hxu_link u_link_z (
    .core_clk       (core_clk),
    .core_rst_n     (rst_q2_z),
    .scan_en        (scan_en),
    .scan_in        (scan_after_mem),
    .scan_out       (scan_after_z),
    .spn_valid      (spn_valid[DIM_Z]),
    .spn_face       (spn_face[DIM_Z]),
    .spn_cfg        (spn_cfg[DIM_Z]),
    .spn_epoch      (spn_epoch[DIM_Z]),
    .spn_index      (spn_index[DIM_Z]),
    .spn_data       (spn_data[DIM_Z]),
    .spn_credit_p   (spn_credit_p[DIM_Z]),
    .spn_credit_m   (spn_credit_m[DIM_Z]),
    .ret_valid      (ret_valid[DIM_Z]),
    .ret_link       (ret_link[DIM_Z]),
    .ret_index      (ret_index[DIM_Z]),
    .ret_data       (ret_data_link[DIM_Z]),
    .ret_credit     (ret_credit[DIM_Z]),
    .sts_link_up    (),
    .sts_link_reset (sts_link_reset[2*DIM_Z +: 2]),
    .sts_error      (sts_error[2*DIM_Z +: 2]),
    .sts_idle       (),
    .sts_acked      (sts_acked[2*DIM_Z +: 2]),
    .sts_partner    (sts_partner[4*DIM_Z +: 4]),
    .sts_heard      (sts_heard[2*DIM_Z +: 2]),
    .sts_position   (link_position[6*DIM_Z +: 6]),
    .lnk_p_tx_valid (link_tx_valid[2*DIM_Z]),
    .lnk_p_tx_data  (lnk_zp_tx_data),
    .lnk_p_tx_credit(lnk_zp_tx_credit),
    .lnk_p_rx_valid (lnk_zp_rx_valid),
    .lnk_p_rx_data  (lnk_zp_rx_data),
    .lnk_p_rx_credit(link_rx_credit[2*DIM_Z]),
    .lnk_m_tx_valid (link_tx_valid[2*DIM_Z + 1]),
    .lnk_m_tx_data  (lnk_zm_tx_data),
    .lnk_m_tx_credit(lnk_zm_tx_credit),
    .lnk_m_rx_valid (lnk_zm_rx_valid),
    .lnk_m_rx_data  (lnk_zm_rx_data),
    .lnk_m_rx_credit(link_rx_credit[2*DIM_Z + 1])
  );

  // --------------------------------------------------------------------------
  // Link partition t
  // --------------------------------------------------------------------------
  hxu_link u_link_t (
    .core_clk       (core_clk),
    .core_rst_n     (rst_q2_t),
    .scan_en        (scan_en),
    .scan_in        (scan_after_z),
    .scan_out       (scan_after_t),
    .spn_valid      (spn_valid[DIM_T]),
    .spn_face       (spn_face[DIM_T]),
    .spn_cfg        (spn_cfg[DIM_T]),
    .spn_epoch      (spn_epoch[DIM_T]),
    .spn_index      (spn_index[DIM_T]),
    .spn_data       (spn_data[DIM_T]),
    .spn_credit_p   (spn_credit_p[DIM_T]),
    .spn_credit_m   (spn_credit_m[DIM_T]),
    .ret_valid      (ret_valid[DIM_T]),
    .ret_link       (ret_link[DIM_T]),
    .ret_index      (ret_index[DIM_T]),
    .ret_data       (ret_data_link[DIM_T]),
    .ret_credit     (ret_credit[DIM_T]),
    .sts_link_up    (),
    .sts_link_reset (sts_link_reset[2*DIM_T +: 2]),
    .sts_error      (sts_error[2*DIM_T +: 2]),
    .sts_idle       (),
    .sts_acked      (sts_acked[2*DIM_T +: 2]),
    .sts_partner    (sts_partner[4*DIM_T +: 4]),
    .sts_heard      (sts_heard[2*DIM_T +: 2]),
    .sts_position   (link_position[6*DIM_T +: 6]),
    .lnk_p_tx_valid (link_tx_valid[2*DIM_T]),
    .lnk_p_tx_data  (lnk_tp_tx_data),
    .lnk_p_tx_credit(lnk_tp_tx_credit),
    .lnk_p_rx_valid (lnk_tp_rx_valid),
    .lnk_p_rx_data  (lnk_tp_rx_data),
    .lnk_p_rx_credit(link_rx_credit[2*DIM_T]),
    .lnk_m_tx_valid (link_tx_valid[2*DIM_T + 1]),
    .lnk_m_tx_data  (lnk_tm_tx_data),
    .lnk_m_tx_credit(lnk_tm_tx_credit),
    .lnk_m_rx_valid (lnk_tm_rx_valid),
    .lnk_m_rx_data  (lnk_tm_rx_data),
    .lnk_m_rx_credit(link_rx_credit[2*DIM_T + 1])
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------
  // The top's own flops are stitched in here after placement, so that only
  // scan_out is rewired and every partition keeps the scan input given above.
  assign scan_out = scan_after_t;

endmodule
