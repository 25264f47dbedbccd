// ============================================================================
// hxu_tb.sv: self-checking top-level testbench of the unit
// ============================================================================
`timescale 1ns / 1ps

module hxu_tb;

  import hxu_pkg::*;
  import hxu_tb_pkg::*;

  // ==========================================================================
  // Latency offsets
  // ==========================================================================
  // Offsets between port events and the internal events of the two latency
  // bounds, from the Cradock-HXU interface specification, section 7.3.
  localparam int T_ISSUE = 5;
  localparam int T_BEAT  = 3;
  localparam int T_DONE  = 3;

  localparam int SEND_BOUND     = 7;
  localparam int RECEIVE_BOUND  = 6;
  localparam int EXCHANGE_BOUND = 300;
  localparam int WATCHDOG       = 60000;
  localparam int RESET_CYCLES   = 24;

  localparam string LINK_NAME [8] = '{"xp", "xm", "yp", "ym", "zp", "zm", "tp", "tm"};

  // ==========================================================================
  // Clock, reset and run control
  // ==========================================================================
  logic  core_clk = 1'b0;
  logic  core_rst_n = 1'b0;
  int    edge_count = 0;
  real   period_ns = 1.0;
  string test_name = "";
  string test_list = "";
  int    test_start_edge = 0;
  int    comma;
  int    seed = 1;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Unit ports
  // ==========================================================================
  logic         fab_wr_valid = 1'b0;
  logic         fab_wr_cfg = 1'b0;
  logic [9:0]   fab_wr_addr = '0;
  logic [383:0] fab_wr_data = '0;
  logic         fab_wr_ready;
  logic         fab_rd_valid = 1'b0;
  logic [8:0]   fab_rd_addr = '0;
  logic         fab_rd_ready;
  logic         fab_rd_rvalid;
  logic [191:0] fab_rd_rdata;
  logic         fab_evt_done;
  logic [7:0]   fab_evt_link_reset;
  logic         fab_evt_link_error;
  logic [7:0]   scan_out;

  logic [7:0]   tx_valid;
  logic [63:0]  tx_data [8];
  logic [7:0]   tx_credit = 8'h00;
  logic [7:0]   rx_valid = 8'h00;
  logic [63:0]  rx_data [8] = '{default: '0};
  logic [7:0]   rx_credit;

  // The bench drives and samples the unit's pins at the falling edge, so that
  // no model depends on the order of events at the rising edge.
  logic [7:0]   seen_tx_valid = 8'h00;
  logic [63:0]  seen_tx_data [8] = '{default: '0};
  logic [7:0]   seen_rx_credit = 8'h00;
  logic         seen_done = 1'b0;
  logic [7:0]   seen_link_reset = 8'h00;
  logic         seen_link_error = 1'b0;

  hxu_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_wr_valid      (fab_wr_valid),
    .fab_wr_cfg        (fab_wr_cfg),
    .fab_wr_addr       (fab_wr_addr),
    .fab_wr_data       (fab_wr_data),
    .fab_wr_ready      (fab_wr_ready),
    .fab_rd_valid      (fab_rd_valid),
    .fab_rd_addr       (fab_rd_addr),
    .fab_rd_ready      (fab_rd_ready),
    .fab_rd_rvalid     (fab_rd_rvalid),
    .fab_rd_rdata      (fab_rd_rdata),
    .fab_evt_done      (fab_evt_done),
    .fab_evt_link_reset(fab_evt_link_reset),
    .fab_evt_link_error(fab_evt_link_error),
    .lnk_xp_tx_valid   (tx_valid[0]),
    .lnk_xp_tx_data    (tx_data[0]),
    .lnk_xp_tx_credit  (tx_credit[0]),
    .lnk_xp_rx_valid   (rx_valid[0]),
    .lnk_xp_rx_data    (rx_data[0]),
    .lnk_xp_rx_credit  (rx_credit[0]),
    .lnk_xm_tx_valid   (tx_valid[1]),
    .lnk_xm_tx_data    (tx_data[1]),
    .lnk_xm_tx_credit  (tx_credit[1]),
    .lnk_xm_rx_valid   (rx_valid[1]),
    .lnk_xm_rx_data    (rx_data[1]),
    .lnk_xm_rx_credit  (rx_credit[1]),
    .lnk_yp_tx_valid   (tx_valid[2]),
    .lnk_yp_tx_data    (tx_data[2]),
    .lnk_yp_tx_credit  (tx_credit[2]),
    .lnk_yp_rx_valid   (rx_valid[2]),
    .lnk_yp_rx_data    (rx_data[2]),
    .lnk_yp_rx_credit  (rx_credit[2]),
    .lnk_ym_tx_valid   (tx_valid[3]),
    .lnk_ym_tx_data    (tx_data[3]),
    .lnk_ym_tx_credit  (tx_credit[3]),
    .lnk_ym_rx_valid   (rx_valid[3]),
    .lnk_ym_rx_data    (rx_data[3]),
    .lnk_ym_rx_credit  (rx_credit[3]),
    .lnk_zp_tx_valid   (tx_valid[4]),
    .lnk_zp_tx_data    (tx_data[4]),
    .lnk_zp_tx_credit  (tx_credit[4]),
    .lnk_zp_rx_valid   (rx_valid[4]),
    .lnk_zp_rx_data    (rx_data[4]),
    .lnk_zp_rx_credit  (rx_credit[4]),
    .lnk_zm_tx_valid   (tx_valid[5]),
    .lnk_zm_tx_data    (tx_data[5]),
    .lnk_zm_tx_credit  (tx_credit[5]),
    .lnk_zm_rx_valid   (rx_valid[5]),
    .lnk_zm_rx_data    (rx_data[5]),
    .lnk_zm_rx_credit  (rx_credit[5]),
    .lnk_tp_tx_valid   (tx_valid[6]),
    .lnk_tp_tx_data    (tx_data[6]),
    .lnk_tp_tx_credit  (tx_credit[6]),
    .lnk_tp_rx_valid   (rx_valid[6]),
    .lnk_tp_rx_data    (rx_data[6]),
    .lnk_tp_rx_credit  (rx_credit[6]),
    .lnk_tm_tx_valid   (tx_valid[7]),
    .lnk_tm_tx_data    (tx_data[7]),
    .lnk_tm_tx_credit  (tx_credit[7]),
    .lnk_tm_rx_valid   (rx_valid[7]),
    .lnk_tm_rx_data    (rx_data[7]),
    .lnk_tm_rx_credit  (rx_credit[7]),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Fabric
  // ==========================================================================
  logic         bench_wr_valid;
  logic         bench_wr_cfg;
  logic [9:0]   bench_wr_addr;
  logic [383:0] bench_wr_data;
  logic         bench_rd_valid;
  logic [8:0]   bench_rd_addr;
  logic         seen_wr_ready = 1'b0;
  logic         seen_rd_ready = 1'b0;
  logic         seen_rvalid = 1'b0;
  logic [191:0] seen_rdata = '0;

  int write_gap = 0;
  int read_gap = 0;
  int writes_done;
  int writes_pending;
  int starts_accepted;
  int last_write_edge;
  int start_edge;
  int reads_pending;
  int returns;
  int last_read_edge;
  int last_return_edge;
  int writes_discarded;
  int reads_discarded;
  int read_mismatches;
  int fabric_errors;
  logic hold_in_reset = 1'b0;

  // In a sweep, the test judges partner flits and halo reads itself and
  // records each case, so that every case runs before the verdict.
  logic sweep_mode = 1'b0;

  // With partner nodes, exchanges are numbered at both ends and each end
  // checks its halos at its own done.
  logic node_mode = 1'b0;

  hxu_tb_fabric u_fabric (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .edge_count      (edge_count),
    .wr_valid        (bench_wr_valid),
    .wr_cfg          (bench_wr_cfg),
    .wr_addr         (bench_wr_addr),
    .wr_data         (bench_wr_data),
    .wr_ready        (seen_wr_ready),
    .rd_valid        (bench_rd_valid),
    .rd_addr         (bench_rd_addr),
    .rd_ready        (seen_rd_ready),
    .rd_rvalid       (seen_rvalid),
    .rd_rdata        (seen_rdata),
    .write_gap       (write_gap),
    .read_gap        (read_gap),
    .hold_in_reset   (hold_in_reset),
    .count_mismatches(sweep_mode),
    .writes_done     (writes_done),
    .writes_pending  (writes_pending),
    .last_write_edge (last_write_edge),
    .starts_done     (starts_accepted),
    .start_edge      (start_edge),
    .reads_done      (),
    .reads_pending   (reads_pending),
    .returns         (returns),
    .last_read_edge  (last_read_edge),
    .last_return_edge(last_return_edge),
    .writes_discarded(writes_discarded),
    .reads_discarded (reads_discarded),
    .read_mismatches (read_mismatches),
    .errors          (fabric_errors)
  );

  always @(negedge core_clk) begin
    fab_wr_valid <= bench_wr_valid;
    fab_wr_cfg <= bench_wr_cfg;
    fab_wr_addr <= bench_wr_addr;
    fab_wr_data <= bench_wr_data;
    fab_rd_valid <= bench_rd_valid;
    fab_rd_addr <= bench_rd_addr;
    seen_wr_ready <= fab_wr_ready;
    seen_rd_ready <= fab_rd_ready;
    seen_rvalid <= fab_rd_rvalid;
    seen_rdata <= fab_rd_rdata;
    seen_done <= fab_evt_done;
    seen_link_reset <= fab_evt_link_reset;
    seen_link_error <= fab_evt_link_error;
  end

  // ==========================================================================
  // Links: PHY models and partners
  // ==========================================================================
  // A looped-back pair connects the unit's tx of link L to its own rx of link
  // L^1. Otherwise link L faces a partner link end through two PHY models.
  logic [7:0]   loopback = 8'hFF;
  logic [7:0]   partner_rst_n = 8'h00;
  logic [15:0]  phy_hold = 16'h0000;
  int           phy_allowance [16] = '{default: 0};
  int           phy_credit_gap [16] = '{default: 0};
  int           phy_hold_grants [16];
  int           phy_source_credits [16];
  int           phy_queued [16];
  logic [7:0]   rx_hold = 8'h00;
  logic [7:0]   spurious_credit = 8'h00;
  logic [7:0]   spurious_q = 8'h00;
  logic [7:0]   loopback_q = 8'hFF;

  // Settings that the sequence changes at the falling edge reach the pins one
  // cycle later through these copies.
  always @(posedge core_clk) begin
    spurious_q <= spurious_credit;
    loopback_q <= loopback;
  end
  int           phy_latency = 2;
  int           phy_turnaround = 1;
  int           phy_extra [8] = '{default: 0};

  int           fault_kind [16] = '{default: 0};
  logic [7:0]   fault_kinds [16] = '{default: 8'h00};
  int           fault_seq [16] = '{default: -1};
  int           fault_beat [16] = '{default: 0};
  int           fault_request [16] = '{default: 0};
  int           fault_done [16];
  logic [15:0]  phy_blackout = 16'h0000;

  logic         out_valid [8];
  logic [63:0]  out_data [8];
  logic [7:0]   out_credit;
  logic         out_flit_valid [8];
  logic [255:0] out_flit [8];
  int           out_first_edge [8];
  int           out_beat_position [8];
  int           out_delivered_position [8];
  int           out_delivered_edge [8];
  int           out_errors [8];

  logic         in_valid [8];
  logic [63:0]  in_data [8];
  logic         in_credit [8];
  logic         in_flit_valid [8];
  logic [255:0] in_flit [8];
  int           in_errors [8];
  int           in_delivered_edge [8];

  logic         partner_tx_valid [8];
  logic [63:0]  partner_tx_data [8];
  logic         partner_rx_credit [8];
  logic         partner_stage_valid [8] = '{default: 1'b0};
  logic [8:0]   partner_stage_index [8] = '{default: '0};
  logic [191:0] partner_stage_half [8] = '{default: '0};
  int           partner_stage_freed [8];
  logic         partner_start [8] = '{default: 1'b0};
  logic         partner_count_write [8] = '{default: 1'b0};
  logic [1:0]   partner_count_value [8] = '{default: 2'd0};
  logic         partner_count_written [8];
  logic         partner_part_counts [8];
  int           partner_start_send [8] = '{default: 0};
  int           partner_start_receive [8] = '{default: 0};
  logic         partner_part_done [8];
  logic         partner_part_lost [8];
  logic         partner_part_busy [8];
  int           partner_unacked [8];
  int           partner_acked_seq [8];
  int           partner_data_loads [8];
  int           partner_part_received [8];
  logic [15:0]  partner_timeout = 16'd256;
  int           partner_stray_acks [8] = '{default: 0};
  logic         partner_accept [8];
  logic [8:0]   partner_accept_index [8];
  logic         partner_accept_exch [8];
  logic [191:0] partner_accept_half [8];
  logic         partner_up [8];
  logic         partner_link_reset [8];
  logic         partner_init_clear [8];
  int           partner_tx_position [8];
  int           partner_crc_errors [8];
  int           partner_errors [8];

  for (genvar l = 0; l < 8; l++) begin : g_link
    localparam int PEER = l ^ 1;

    always @(negedge core_clk) begin
      rx_valid[l] <= loopback_q[l] ? out_valid[PEER] : in_valid[l];
      rx_data[l] <= loopback_q[l] ? out_data[PEER] : in_data[l];
      tx_credit[l] <= out_credit[l] | spurious_q[l];
      seen_tx_valid[l] <= tx_valid[l];
      seen_tx_data[l] <= tx_data[l];
      seen_rx_credit[l] <= rx_credit[l];
    end

    hxu_tb_phy #(.NAME({"phy_out_", LINK_NAME[l]})) u_out (
      .clk            (core_clk),
      .edge_count     (edge_count),
      .source_reset   (!core_rst_n),
      .sink_reset     (loopback[l] ? !core_rst_n : !partner_rst_n[l]),
      .source_rx_credit(seen_rx_credit[l]),
      .check_source   (1'b1),
      .in_valid       (seen_tx_valid[l]),
      .in_data        (seen_tx_data[l]),
      .credit         (out_credit[l]),
      .out_valid      (out_valid[l]),
      .out_data       (out_data[l]),
      .sink_credit    (loopback[l] ? seen_rx_credit[PEER] : partner_rx_credit[l]),
      .hold_delivery  (1'b0),
      .latency        (phy_latency + phy_extra[l]),
      .turnaround     (phy_turnaround),
      .hold           (phy_hold[l]),
      .allowance      (phy_allowance[l]),
      .credit_gap     (phy_credit_gap[l]),
      .hold_grants    (phy_hold_grants[l]),
      .source_credits (phy_source_credits[l]),
      .fault_kind     (fault_kind[l]),
      .fault_kinds    (fault_kinds[l]),
      .fault_seq      (fault_seq[l]),
      .fault_beat     (fault_beat[l]),
      .fault_request  (fault_request[l]),
      .fault_done     (fault_done[l]),
      .blackout       (phy_blackout[l]),
      .flit_valid     (out_flit_valid[l]),
      .flit           (out_flit[l]),
      .flit_first_edge(out_first_edge[l]),
      .beat_position  (out_beat_position[l]),
      .out_position   (out_delivered_position[l]),
      .delivered_edge (out_delivered_edge[l]),
      .queued         (phy_queued[l]),
      .errors         (out_errors[l])
    );

    hxu_tb_phy #(.NAME({"phy_in_", LINK_NAME[l]})) u_in (
      .clk            (core_clk),
      .edge_count     (edge_count),
      .source_reset   (!partner_rst_n[l]),
      .sink_reset     (!core_rst_n),
      .source_rx_credit(partner_rx_credit[l]),
      .check_source   (1'b0),
      .in_valid       (partner_tx_valid[l]),
      .in_data        (partner_tx_data[l]),
      .credit         (in_credit[l]),
      .out_valid      (in_valid[l]),
      .out_data       (in_data[l]),
      .sink_credit    (!loopback[l] && seen_rx_credit[l]),
      .hold_delivery  (rx_hold[l]),
      .latency        (phy_latency),
      .turnaround     (phy_turnaround),
      .hold           (phy_hold[8 + l]),
      .allowance      (phy_allowance[8 + l]),
      .credit_gap     (phy_credit_gap[8 + l]),
      .hold_grants    (phy_hold_grants[8 + l]),
      .source_credits (phy_source_credits[8 + l]),
      .fault_kind     (fault_kind[8 + l]),
      .fault_kinds    (fault_kinds[8 + l]),
      .fault_seq      (fault_seq[8 + l]),
      .fault_beat     (fault_beat[8 + l]),
      .fault_request  (fault_request[8 + l]),
      .fault_done     (fault_done[8 + l]),
      .blackout       (phy_blackout[8 + l]),
      .flit_valid     (in_flit_valid[l]),
      .flit           (in_flit[l]),
      .flit_first_edge(),
      .beat_position  (),
      .out_position   (),
      .delivered_edge (in_delivered_edge[l]),
      .queued         (phy_queued[8 + l]),
      .errors         (in_errors[l])
    );

    hxu_tb_link_end #(.NAME({"partner_", LINK_NAME[l]})) u_partner (
      .clk             (core_clk),
      .rst_n           (partner_rst_n[l]),
      .edge_count      (edge_count),
      .tx_valid        (partner_tx_valid[l]),
      .tx_data         (partner_tx_data[l]),
      .tx_credit       (in_credit[l]),
      .rx_valid        (!loopback[l] && out_valid[l]),
      .rx_data         (out_data[l]),
      .rx_credit       (partner_rx_credit[l]),
      .stage_valid     (partner_stage_valid[l]),
      .stage_index     (partner_stage_index[l]),
      .stage_half      (partner_stage_half[l]),
      .stage_freed     (partner_stage_freed[l]),
      .count_write     (partner_count_write[l]),
      .count_value     (partner_count_value[l]),
      .start           (partner_start[l]),
      .start_send      (partner_start_send[l]),
      .start_receive   (partner_start_receive[l]),
      .timeout         (partner_timeout),
      .stray_acks      (partner_stray_acks[l]),
      .accept_valid    (partner_accept[l]),
      .accept_index    (partner_accept_index[l]),
      .accept_exch     (partner_accept_exch[l]),
      .accept_half     (partner_accept_half[l]),
      .count_written   (partner_count_written[l]),
      .part_done       (partner_part_done[l]),
      .part_lost       (partner_part_lost[l]),
      .part_counts     (partner_part_counts[l]),
      .part_busy       (partner_part_busy[l]),
      .unacked         (partner_unacked[l]),
      .acked_seq       (partner_acked_seq[l]),
      .data_loads      (partner_data_loads[l]),
      .part_received   (partner_part_received[l]),
      .link_up         (partner_up[l]),
      .link_reset      (partner_link_reset[l]),
      .init_clear      (partner_init_clear[l]),
      .tx_beat_position(partner_tx_position[l]),
      .crc_errors      (partner_crc_errors[l]),
      .errors          (partner_errors[l])
    );
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================
  logic [383:0] site_ref [1024];
  face_t        face_cfg [8];
  logic [1:0]   dim_cfg [4];
  logic [15:0]  timeout_cfg [4];
  logic         unit_epoch [8];

  logic [191:0] halo_ref [512];
  logic         halo_known [512];
  logic         halo_busy [512];

  // Flits that the unit must send on each link, by link, exchange bit and k.
  logic [191:0] send_ref [8][2][512];
  int           send_count [8][2];
  logic [8:0]   send_origin [8][2];
  logic         send_open [8][2];

  // Flits that a partner sends, by link.
  int           partner_count [8];
  logic [8:0]   partner_origin [8];
  int           partner_tag [8];
  int           partner_receive [8] = '{default: -1};
  logic         partner_invert [8] = '{default: 1'b0};

  function automatic logic [191:0] partner_payload(input int link, input int k);
    return partner_half(seed, partner_tag[link], k) ^ {192{partner_invert[link]}};
  endfunction

  // Without a node plan a partner receives what face L of the unit sends.
  function automatic int partner_receive_count(input int link);
    return (partner_receive[link] >= 0) ? partner_receive[link] : walk_length(face_cfg[link]);
  endfunction

  initial begin
    for (int s = 0; s < 1024; s++) begin
      site_ref[s] = '0;
    end
    for (int s = 0; s < 512; s++) begin
      halo_ref[s] = '0;
      halo_known[s] = 1'b0;
      halo_busy[s] = 1'b0;
    end
    for (int l = 0; l < 8; l++) begin
      face_cfg[l] = '0;
      unit_epoch[l] = 1'b0;
      partner_count[l] = 0;
      partner_origin[l] = '0;
      partner_tag[l] = 0;
      for (int e = 0; e < 2; e++) begin
        send_count[l][e] = 0;
        send_origin[l][e] = '0;
        send_open[l][e] = 1'b0;
      end
    end
    for (int d = 0; d < 4; d++) begin
      dim_cfg[d] = 2'(d);
      timeout_cfg[d] = TIMEOUT_RESET;
    end
  end

  // ==========================================================================
  // Partner flit generators
  // ==========================================================================
  // Each partner's fabric writes its exchange count of the link at the first
  // edge after a reset of the partner, and counts the exchanges whose part
  // completed or was counted complete.
  int   partner_starts [8] = '{default: 0};
  int   partner_started [8] = '{default: 0};
  int   generator_k [8] = '{default: 0};
  int   generator_credits [8] = '{default: 4};
  int   partner_fabric_count [8] = '{default: 0};
  logic count_due [8] = '{default: 1'b1};

  for (genvar l = 0; l < 8; l++) begin : g_generator
    always @(posedge core_clk) begin
      partner_start[l] <= 1'b0;
      partner_stage_valid[l] <= 1'b0;
      partner_count_write[l] <= 1'b0;
      if (!partner_rst_n[l]) begin
        generator_credits[l] = 4;
        generator_k[l] = partner_count[l];
        partner_started[l] = partner_starts[l];
        count_due[l] = 1'b1;
      end else begin
        generator_credits[l] += partner_stage_freed[l];
        if (partner_part_counts[l]) begin
          partner_fabric_count[l]++;
        end
        if (count_due[l]) begin
          partner_count_write[l] <= 1'b1;
          partner_count_value[l] <= 2'(partner_fabric_count[l]);
          count_due[l] = 1'b0;
        end
        if (partner_init_clear[l]) begin
          generator_k[l] = partner_count[l];
        end else if (partner_started[l] != partner_starts[l]) begin
          // The partner's fabric holds a start until its count is written
          // and its exchange before is done.
          if (!partner_start[l] && !partner_part_busy[l] && partner_count_written[l]) begin
            partner_started[l]++;
            partner_start[l] <= 1'b1;
            partner_start_send[l] <= partner_count[l];
            partner_start_receive[l] <= partner_receive_count(l);
            generator_k[l] = 0;
          end
        end else if (generator_k[l] < partner_count[l] && generator_credits[l] > 0) begin
          partner_stage_valid[l] <= 1'b1;
          partner_stage_index[l] <= 9'(int'(partner_origin[l]) + generator_k[l]);
          partner_stage_half[l] <= partner_payload(l, generator_k[l]);
          generator_k[l]++;
          generator_credits[l]--;
        end
      end
    end
  end

  // ==========================================================================
  // Exchange counts of the unit
  // ==========================================================================
  // The unit's fabric counts, by link, the exchanges reported done with the
  // link active and not reported lost, and writes the count after every unit
  // reset. Each start packet queued and not yet done holds its active links.
  localparam logic [3:0] FACE_REG_EXCHANGE_COUNT = 4'd11;

  int         fabric_count [8] = '{default: 0};
  logic [7:0] pending_active [$];
  int         written_count [8] = '{default: -1};
  int         count_write_edge [8] = '{default: 0};
  int         starts_at_reset = 0;

  function automatic logic [7:0] active_links();
    logic [7:0] active;
    for (int l = 0; l < 8; l++) begin
      active[l] = face_cfg[l].send_count != 0 || face_cfg[l].receive_count != 0;
    end
    return active;
  endfunction

  // Count that a start queued now finds on the link, if every start ahead
  // of it is done without losing the link
  function automatic int count_ahead(input int link);
    int count;
    count = fabric_count[link];
    foreach (pending_active[i]) count += int'(pending_active[i][link]);
    return count;
  endfunction

  always @(posedge core_clk) begin
    if (fab_wr_valid && fab_wr_ready && fab_wr_cfg && fab_wr_addr[9:7] == 3'd0 &&
        fab_wr_addr[3:0] == FACE_REG_EXCHANGE_COUNT) begin
      written_count[fab_wr_addr[6:4]] = int'(fab_wr_data[1:0]);
      count_write_edge[fab_wr_addr[6:4]] = edge_count + 1;
    end
  end

  function automatic string init_name(input logic [2:0] kind);
    case (kind)
      KIND_INIT_REQUEST: return "request";
      KIND_INIT_ANSWER:  return "answer";
      default:           return "confirm";
    endcase
  endfunction

  // Init flits go out only once the count is written: requests and answers
  // wait for it, and a confirm follows an answer taken after it. A request
  // carries the count while no exchange has started since the reset, and an
  // answer carries the count, or one more while an exchange is in flight.
  task automatic check_init_flit(input int link, input logic [255:0] flit, input int first_edge);
    int position;
    int count;
    position = int'(flit[65:64]);
    count = fabric_count[link] % 4;
    if (written_count[link] < 0 || first_edge <= count_write_edge[link]) begin
      fail_now($sformatf("link %s sent an init %s at edge %0d before its exchange count was written",
                         LINK_NAME[link], init_name(flit[2:0]), first_edge));
    end else if (flit[2:0] == KIND_INIT_CONFIRM) begin
      return;
    end else if (flit[2:0] == KIND_INIT_REQUEST && starts_accepted == starts_at_reset &&
                 position != written_count[link]) begin
      fail_now($sformatf("link %s sent position %0d in an init request at edge %0d, count %0d written",
                         LINK_NAME[link], position, first_edge, written_count[link]));
    end else if (position != count && !(pending_active.size() > 0 && position == (count + 1) % 4)) begin
      fail_now($sformatf("link %s sent position %0d in an init %s at edge %0d, count %0d%s", LINK_NAME[link],
                         position, init_name(flit[2:0]), first_edge, count,
                         (pending_active.size() > 0) ? " with an exchange in flight" : ""));
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int   done_count = 0;
  int   done_edge = 0;
  int   link_reset_count [8] = '{default: 0};
  int   link_reset_edge [8] = '{default: 0};
  int   partner_clears [8] = '{default: 0};
  int   partner_clear_edge [8] = '{default: 0};
  int   link_error_count = 0;
  int   data_flits [8] = '{default: 0};
  int   last_init_edge [8] = '{default: 0};
  int   first_data_edge [8] = '{default: 0};
  int   old_exchange_flits [8] = '{default: 0};
  int   partner_resets [8] = '{default: 0};
  int   partner_data_flits [8] = '{default: 0};
  int   newest_seq [8] = '{default: -1};
  logic last_was_new [8] = '{default: 1'b1};
  int   replay_gap [8] = '{default: 0};
  int   last_seq [8] = '{default: -1};
  int   last_ack [8] = '{default: -1};
  int   ack_change_edge [8] = '{default: 0};
  int   partner_received [8] = '{default: 0};
  int   closed_edge [8] = '{default: 0};
  int   nak_flits [8] = '{default: 0};
  int   last_nak_ack [8] = '{default: -1};
  int   partner_last_ack [8] = '{default: -1};
  int   previous_seq [8] = '{default: -1};
  int   last_answer_edge [8] = '{default: 0};
  int   previous_edge [8] = '{default: 0};
  int   tx_beats [8] = '{default: 0};
  int   data_last_edge [8] = '{default: 0};
  int   seq_sends [8][128] = '{default: '{default: 0}};
  logic [201:0] first_sent [8][128];
  logic first_sent_valid [8][128] = '{default: '{default: 1'b0}};

  // Init flits that the unit sent, and init answers that reached its rx pins,
  // since the last unit reset
  int   requests_sent [8] = '{default: 0};
  int   answers_sent [8] = '{default: 0};
  int   confirms_sent [8] = '{default: 0};
  int   first_request_edge [8] = '{default: 0};
  int   first_confirm_edge [8] = '{default: 0};
  int   answers_heard [8] = '{default: 0};

  // The exchange of the oldest start not yet done is the one in flight, and a
  // link reset event loses its link from the count.
  always @(posedge core_clk) begin
    logic [7:0] counted;
    if (core_rst_n) begin
      for (int l = 0; l < 8; l++) begin
        if (seen_link_reset[l] && pending_active.size() > 0) pending_active[0][l] = 1'b0;
      end
      if (seen_done && pending_active.size() > 0) begin
        counted = pending_active.pop_front();
        for (int l = 0; l < 8; l++) begin
          if (counted[l]) fabric_count[l]++;
        end
      end
      if (seen_done) begin
        done_count <= done_count + 1;
        done_edge <= edge_count + 1;
      end
      if (seen_link_error) begin
        link_error_count <= link_error_count + 1;
      end
      for (int l = 0; l < 8; l++) begin
        if (seen_link_reset[l]) begin
          link_reset_count[l] <= link_reset_count[l] + 1;
          link_reset_edge[l] <= edge_count + 1;
          send_open[l][0] = 1'b0;
          send_open[l][1] = 1'b0;
          closed_edge[l] = edge_count + 1;
        end
      end
    end
  end

  // Every data flit that the unit sends is checked against the projection of
  // the site that its face walk gives, in the bank of its exchange bit.
  task automatic check_sent_flit(input int link, input logic [255:0] flit, input int first_edge);
    int exch;
    int k;
    if (!crc_good(flit)) begin
      return;
    end
    if (flit[2:0] == KIND_DATA || flit[2:0] == KIND_ACK) begin
      if (int'(flit[16:10]) != last_ack[link]) begin
        last_ack[link] = int'(flit[16:10]);
        ack_change_edge[link] = first_edge + 3;
      end
      if (flit[17]) begin
        nak_flits[link]++;
        last_nak_ack[link] = int'(flit[16:10]);
        if (node_mode) begin
          $display("hxu_tb: %s sent a NAK with ack %0d at edge %0d", LINK_NAME[link], flit[16:10], first_edge);
        end
      end
    end
    if (flit[2:0] != KIND_DATA) begin
      if (flit[2:0] != KIND_ACK) begin
        last_init_edge[link] = first_edge + 3;
        newest_seq[link] = -1;
        for (int s = 0; s < 128; s++) first_sent_valid[link][s] = 1'b0;
      end
      case (flit[2:0])
        KIND_INIT_REQUEST: begin
          if (requests_sent[link] == 0) first_request_edge[link] = first_edge;
          requests_sent[link]++;
        end
        KIND_INIT_ANSWER: begin
          last_answer_edge[link] = first_edge;
          answers_sent[link]++;
        end
        KIND_INIT_CONFIRM: begin
          if (confirms_sent[link] == 0) first_confirm_edge[link] = first_edge;
          confirms_sent[link]++;
        end
        default: begin
        end
      endcase
      if (flit[2:0] != KIND_ACK) begin
        check_init_flit(link, flit, first_edge);
      end
      return;
    end
    exch = int'(flit[18]);
    k = int'(9'(flit[27:19] - send_origin[link][exch]));
    if (data_flits[link] == 0 || first_data_edge[link] < start_edge) begin
      first_data_edge[link] = first_edge;
    end
    data_flits[link]++;
    last_seq[link] = int'(flit[9:3]);
    // No NAK or timeout can ask for a flit again within two flit times.
    if (int'(flit[9:3]) == previous_seq[link] && first_edge - previous_edge[link] <= 8) begin
      fail_now($sformatf("link %s sent seq %0d twice in a row, %0d cycles apart", LINK_NAME[link],
                         flit[9:3], first_edge - previous_edge[link]));
    end
    previous_seq[link] = int'(flit[9:3]);
    previous_edge[link] = first_edge;
    seq_sends[link][flit[9:3]]++;
    if (int'(flit[9:3]) == ((newest_seq[link] + 1) & 127)) begin
      newest_seq[link] = int'(flit[9:3]);
      last_was_new[link] = 1'b1;
      first_sent[link][flit[9:3]] = {flit[27:18], flit[223:32]};
      first_sent_valid[link][flit[9:3]] = 1'b1;
    end else begin
      // A replay repeats the exchange bit, index and payload of its sequence number
      if (!first_sent_valid[link][flit[9:3]]) begin
        fail_now($sformatf("link %s replayed seq %0d, which it never sent", LINK_NAME[link],
                           flit[9:3]));
      end else if ({flit[27:18], flit[223:32]} !== first_sent[link][flit[9:3]]) begin
        fail_now($sformatf("link %s replayed seq %0d as index %0d exch %0d, first sent as index %0d exch %0d",
                           LINK_NAME[link], flit[9:3], flit[27:19], flit[18],
                           first_sent[link][flit[9:3]][201:193], first_sent[link][flit[9:3]][192]));
      end
      if (last_was_new[link]) begin
        replay_gap[link] = first_edge - ack_change_edge[link ^ 1];
      end
      last_was_new[link] = 1'b0;
    end
    if (exch != int'(unit_epoch[link])) begin
      old_exchange_flits[link]++;
    end
    // A flit that started before the link reset event may still belong to the
    // exchange that the reset ended.
    if (sweep_mode || node_mode) begin
      return;
    end
    if (!send_open[link][exch] && first_edge >= closed_edge[link]) begin
      fail_now($sformatf("link %s sent a data flit (index %0d) for no open exchange",
                         LINK_NAME[link], flit[27:19]));
    end else if (k >= send_count[link][exch]) begin
      fail_now($sformatf("link %s sent index %0d outside its face walk", LINK_NAME[link],
                         flit[27:19]));
    end else if (flit[223:32] !== send_ref[link][exch][k]) begin
      fail_now($sformatf("link %s flit k=%0d index %0d carries %h, expected %h", LINK_NAME[link],
                         k, flit[27:19], flit[223:32], send_ref[link][exch][k]));
    end
  endtask

  // A partner accepts the flits of its exchange in walk order.
  task automatic check_partner_flit(input int link);
    int e;
    int k;
    e = int'(unit_epoch[link]);
    k = partner_received[link];
    if (partner_accept_exch[link] !== unit_epoch[link]) begin
      fail_now($sformatf("partner %s accepted a flit of exchange bit %0d", LINK_NAME[link],
                         partner_accept_exch[link]));
    end else if (k >= send_count[link][e]) begin
      fail_now($sformatf("partner %s accepted more than %0d flits", LINK_NAME[link],
                         send_count[link][e]));
    end else if (partner_accept_index[link] != 9'(int'(send_origin[link][e]) + k) ||
                 partner_accept_half[link] !== send_ref[link][e][k]) begin
      fail_now($sformatf("partner %s accepted index %0d as flit %0d of its exchange",
                         LINK_NAME[link], partner_accept_index[link], k));
    end
    partner_received[link]++;
  endtask

  // Flits that the partner of the swept link accepts, by exchange bit
  int           sweep_link = 0;
  int           partner_log_count [2] = '{default: 0};
  logic [8:0]   partner_log_index [2][64];
  logic [191:0] partner_log_half [2][64];

  task automatic log_partner_flit(input int link);
    int e;
    if (link != sweep_link) begin
      return;
    end
    e = int'(partner_accept_exch[link]);
    if (partner_log_count[e] < 64) begin
      partner_log_index[e][partner_log_count[e]] = partner_accept_index[link];
      partner_log_half[e][partner_log_count[e]] = partner_accept_half[link];
    end
    partner_log_count[e]++;
  endtask

  // First flit on the unit's rx pins of one link once armed: the edge at
  // which the unit samples its last beat, and its first beat
  int           watch_link = -1;
  int           watch_beats = 0;
  int           watch_edge = 0;
  logic [63:0]  watch_first_beat = '0;

  always @(posedge core_clk) begin
    if (watch_link >= 0 && rx_valid[watch_link]) begin
      if (watch_beats == 0) begin
        watch_first_beat = rx_data[watch_link];
      end
      watch_beats++;
      if (watch_beats == 4) begin
        watch_edge = edge_count + 1;
        watch_link = -1;
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_monitor
    always @(posedge core_clk) begin
      if (out_flit_valid[l]) begin
        check_sent_flit(l, out_flit[l], out_first_edge[l]);
        if (out_flit[l][2:0] == KIND_DATA) data_last_edge[l] = edge_count;
      end
      if (seen_tx_valid[l]) begin
        tx_beats[l]++;
      end
      if (rx_valid[l] && rx_data[l] == init_first_beat(KIND_INIT_ANSWER)) begin
        answers_heard[l]++;
      end
      if (in_flit_valid[l] && in_flit[l][2:0] == KIND_DATA) begin
        partner_data_flits[l]++;
      end
      if (in_flit_valid[l] && (in_flit[l][2:0] == KIND_DATA || in_flit[l][2:0] == KIND_ACK)) begin
        partner_last_ack[l] = int'(in_flit[l][16:10]);
      end
      if (partner_link_reset[l]) begin
        partner_resets[l]++;
      end
      if (partner_init_clear[l]) begin
        partner_clears[l]++;
        partner_clear_edge[l] = edge_count;
      end
      if (partner_accept[l] && node_mode) begin
      end else if (partner_accept[l] && sweep_mode) begin
        log_partner_flit(l);
      end else if (partner_accept[l]) begin
        check_partner_flit(l);
      end
    end
  end


  // ==========================================================================
  // Partner nodes
  // ==========================================================================
  // A partner node runs numbered exchanges on its link and keeps its halos
  // across its own reset. Exchange j of the unit pairs with exchange j of the
  // node: the unit's face walk of j goes to the node, and the node's flits of
  // j go to the unit's halo slots from node_origin.
  localparam int NODE_EXCHANGES = 8;
  localparam int NODE_FLITS     = 64;

  int           node_planned [8] = '{default: 0};
  int           node_send [8][NODE_EXCHANGES];
  int           node_receive [8][NODE_EXCHANGES];
  int           node_origin [8] = '{default: 0};
  logic         node_hold [8] = '{default: 1'b0};
  int           node_current [8] = '{default: -1};
  int           node_last_done [8] = '{default: -1};
  int           node_received [8] = '{default: 0};
  int           node_start_edge [8] = '{default: 0};
  int           node_done_edge [8] = '{default: 0};
  int           node_lost [8] = '{default: 0};
  logic [191:0] node_halo [8][512];

  int           unit_send [8][NODE_EXCHANGES];
  int           unit_origin [8] = '{default: 0};
  logic [191:0] unit_ref [8][NODE_EXCHANGES][NODE_FLITS];

  // Each bring-up is a new round, so that no halo of an earlier test can
  // match a later one.
  int           node_round = 0;

  function automatic int node_tag(input int link, input int number);
    return 1000 + 128 * node_round + 16 * link + number;
  endfunction

  // Exchange number of the unit's half-spinor, or -1
  function automatic int unit_exchange_of(input int link, input int k, input logic [191:0] half);
    for (int n = 0; n < NODE_EXCHANGES; n++) begin
      if (k < unit_send[link][n] && unit_ref[link][n][k] === half) return n;
    end
    return -1;
  endfunction

  task automatic node_origins(input int link, input int partner_slot, input int unit_slot);
    node_origin[link] = partner_slot;
    unit_origin[link] = unit_slot;
  endtask

  task automatic node_plan(input int link, input int number, input int send, input int receive);
    node_send[link][number] = send;
    node_receive[link][number] = receive;
    unit_send[link][number] = receive;
    if (node_planned[link] <= number) node_planned[link] = number + 1;
  endtask

  task automatic node_start(input int link, input int number);
    node_current[link] = number;
    node_received[link] = 0;
    node_start_edge[link] = edge_count;
    plan_partner(link, node_send[link][number], node_origin[link], node_tag(link, number));
    partner_receive[link] = node_receive[link][number];
    partner_starts[link]++;
    $display("hxu_tb: partner %s starts exchange %0d at edge %0d", LINK_NAME[link], number, edge_count);
  endtask

  task automatic node_accept(input int link);
    int number;
    number = node_current[link];
    if (number < 0) begin
      fail_now($sformatf("partner %s accepted index %0d with no exchange running", LINK_NAME[link],
                         partner_accept_index[link]));
    end else if (node_received[link] >= node_receive[link][number]) begin
      fail_now($sformatf("partner %s accepted more than %0d flits in exchange %0d", LINK_NAME[link],
                         node_receive[link][number], number));
    end
    node_halo[link][partner_accept_index[link]] = partner_accept_half[link];
    node_received[link]++;
  endtask

  // Done at the node: its receive count met and every flit that it sent
  // acknowledged. Its halos must then hold the unit's exchange of the same
  // number.
  task automatic node_finish(input int link);
    int number;
    int slot;
    int found;
    number = node_current[link];
    for (int k = 0; k < node_receive[link][number]; k++) begin
      slot = (unit_origin[link] + k) % 512;
      if (node_halo[link][slot] !== unit_ref[link][number][k]) begin
        found = unit_exchange_of(link, k, node_halo[link][slot]);
        fail_now($sformatf("partner %s done with exchange %0d: halo slot %0d holds %s, expected flit %0d of %0d",
                           LINK_NAME[link], number, slot,
                           (found < 0) ? "no flit of the unit" : $sformatf("flit %0d of the unit's exchange %0d", k, found),
                           k, number));
      end
    end
    node_current[link] = -1;
    node_last_done[link] = number;
    node_done_edge[link] = edge_count;
    $display("hxu_tb: partner %s done with exchange %0d at edge %0d, %0d halos checked", LINK_NAME[link],
             number, edge_count, node_receive[link][number]);
    if (!node_hold[link] && number + 1 < node_planned[link]) begin
      node_start(link, number + 1);
    end
  endtask

  // The node's fabric starts a lost exchange again at once, since its done
  // follows the loss of its only link.
  task automatic node_part_lost(input int link);
    int number;
    number = node_current[link];
    node_lost[link]++;
    $display("hxu_tb: partner %s lost its part of exchange %0d at edge %0d", LINK_NAME[link], number,
             edge_count);
    node_start(link, number);
  endtask

  // Halos taken at an edge are counted before a done of the same edge.
  always @(negedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (node_mode && partner_accept[l]) begin
        node_accept(l);
      end
      if (node_mode && partner_part_done[l] && node_current[l] >= 0) begin
        if (partner_part_lost[l]) node_part_lost(l);
        else node_finish(l);
      end
    end
  end

  // A node's fabric after its own reset starts the exchange that was in
  // flight, or the one after its last done.
  task automatic node_reset(input int link, input int length);
    int number;
    $display("hxu_tb: partner %s reset at edge %0d for %0d cycles", LINK_NAME[link], edge_count, length);
    partner_rst_n[link] = 1'b0;
    cycles(length);
    partner_rst_n[link] = 1'b1;
    number = (node_current[link] >= 0) ? node_current[link] : node_last_done[link] + 1;
    node_current[link] = -1;
    cycles(1);
    if (!node_hold[link] && number < node_planned[link]) begin
      node_start(link, number);
    end
  endtask

  // The sequence numbers of a link start at 0 after the bring-up, so the ack
  // field counts the unit's flits that the partner has acknowledged.
  task automatic wait_partner_ack(input int link, input int count, input int limit_cycles);
    int limit;
    limit = edge_count + limit_cycles;
    while (partner_last_ack[link] < count) begin
      if (edge_count > limit) begin
        fail_now($sformatf("partner %s acknowledged %0d flits in %0d cycles, expected %0d", LINK_NAME[link],
                           partner_last_ack[link], limit_cycles, count));
      end
      cycles(1);
    end
  endtask

  task automatic wait_node_done(input int link, input int number, input int limit_cycles);
    int limit;
    limit = edge_count + limit_cycles;
    while (node_last_done[link] < number) begin
      if (edge_count > limit) begin
        fail_now($sformatf("partner %s not done with exchange %0d within %0d cycles (last done %0d)",
                           LINK_NAME[link], number, limit_cycles, node_last_done[link]));
      end
      cycles(1);
    end
  endtask

  // ==========================================================================
  // Port rules around reset
  // ==========================================================================
  int reset_edge_a = 0;
  int reset_edge_b = 0;
  logic port_checks = 1'b0;

  always @(posedge core_clk) begin
    int this_edge;
    int edge_r;
    this_edge = edge_count + 1;
    edge_r = reset_edge_b + 4;
    if (port_checks) begin
      if (this_edge > reset_edge_a && (reset_edge_b == 0 || this_edge < edge_r)) begin
        if (seen_wr_ready !== 1'b0 || seen_rd_ready !== 1'b0 || seen_rvalid !== 1'b0 ||
            seen_tx_valid !== 8'h00 || seen_rx_credit !== 8'h00) begin
          fail_now($sformatf("port active at edge %0d inside reset (a=%0d, b=%0d)", this_edge,
                             reset_edge_a, reset_edge_b));
        end
      end
      if (reset_edge_b != 0 && this_edge >= edge_r && this_edge < edge_r + 16) begin
        if (seen_rx_credit !== 8'hFF) begin
          fail_now($sformatf("rx_credit %b at edge R+%0d, expected all ones", seen_rx_credit,
                             this_edge - edge_r));
        end
      end
      if (this_edge > reset_edge_a) begin
        if ($isunknown({seen_wr_ready, seen_rd_ready, seen_rvalid, seen_tx_valid, seen_rx_credit})) begin
          fail_now($sformatf("unknown ready, valid or credit at edge %0d", this_edge));
        end
      end
      if (reset_edge_b != 0 && this_edge >= edge_r) begin
        if ($isunknown({seen_done, seen_link_reset, seen_link_error})) begin
          fail_now($sformatf("unknown event output at edge %0d", this_edge));
        end
      end
    end
  end

  // ==========================================================================
  // Failure and end of run
  // ==========================================================================
  function automatic int total_errors();
    int total;
    total = fabric_errors;
    for (int l = 0; l < 8; l++) begin
      total += out_errors[l] + in_errors[l] + partner_errors[l];
    end
    return total;
  endfunction

  task automatic fail_now(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (total_errors() > 0 && !sweep_mode) begin
      fail_now("a model or driver check failed (see the error above)");
    end
    if (edge_count - test_start_edge > WATCHDOG) begin
      fail_now($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG));
    end
  end

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // With noise, tx_credit pulses are sent in the middle of the reset and at
  // edges b+1 and b+2, where the unit must ignore them.
  task automatic reset_unit(input int length, input logic noise = 1'b0);
    core_rst_n = 1'b0;
    reset_edge_a = edge_count + 1;
    reset_edge_b = 0;
    port_checks = 1'b1;
    cycles(length / 2);
    spurious_credit = noise ? 8'hFF : 8'h00;
    cycles(1);
    spurious_credit = 8'h00;
    cycles(length - length / 2 - 1);
    core_rst_n = 1'b1;
    reset_edge_b = edge_count + 1;
    spurious_credit = noise ? 8'hFF : 8'h00;
    pending_active.delete();
    starts_at_reset = starts_accepted;
    for (int l = 0; l < 8; l++) begin
      unit_epoch[l] = 1'(fabric_count[l]);
      written_count[l] = -1;
      for (int e = 0; e < 2; e++) begin
        send_open[l][e] = 1'b0;
      end
    end
    for (int f = 0; f < 8; f++) begin
      face_cfg[f] = '0;
    end
    for (int d = 0; d < 4; d++) begin
      dim_cfg[d] = 2'd0;
      timeout_cfg[d] = TIMEOUT_RESET;
    end
    cycles(2);
    spurious_credit = 8'h00;
    for (int s = 0; s < 512; s++) begin
      if (halo_busy[s]) halo_known[s] = 1'b0;
      halo_busy[s] = 1'b0;
    end
    for (int l = 0; l < 8; l++) begin
      last_init_edge[l] = 0;
      newest_seq[l] = -1;
      last_was_new[l] = 1'b1;
      requests_sent[l] = 0;
      answers_sent[l] = 0;
      confirms_sent[l] = 0;
      first_request_edge[l] = 0;
      first_confirm_edge[l] = 0;
      answers_heard[l] = 0;
    end
  endtask

  // Waits out the release and the 16 credit pulses of the last reset, then
  // writes the exchange count of every link, which must come before any start.
  // A delay keeps the links DOWN, or their answers back, until the write.
  int count_write_delay = 0;

  task automatic wait_ports_open();
    while (edge_count < reset_edge_b + 4 + 16) begin
      cycles(1);
    end
    cycles(count_write_delay);
    for (int l = 0; l < 8; l++) begin
      write_register(CFG_FACE_BASE + 10'(16 * l) + 10'(FACE_REG_EXCHANGE_COUNT), 16'(fabric_count[l] % 4));
    end
  endtask

  // Every node is reset at once, and every exchange count starts at 0.
  task automatic power_up();
    logic [7:0] partners;
    partners = partner_rst_n;
    fabric_count = '{default: 0};
    partner_fabric_count = '{default: 0};
    fork
      reset_unit(RESET_CYCLES);
      begin
        partner_rst_n = 8'h00;
        cycles(RESET_CYCLES);
        partner_rst_n = partners;
      end
    join
  endtask

  task automatic push_start(input logic [7:0] mask);
    pending_active.push_back(mask & active_links());
    write_register(CFG_START, 16'(mask));
  endtask

  task automatic write_register(input logic [9:0] address, input logic [15:0] value);
    u_fabric.push_write(1'b1, address, {368'd0, value});
  endtask

  // Right after a reset, registers that are to hold their reset value can be
  // left unwritten, so that the reset values themselves are tested.
  logic sparse_writes = 1'b0;

  task automatic write_setting(input logic [9:0] address, input logic [15:0] value,
                               input logic [15:0] reset_value);
    if (!sparse_writes || value != reset_value) begin
      write_register(address, value);
    end
  endtask

  task automatic write_site(input int site, input logic [383:0] value);
    u_fabric.push_write(1'b0, 10'(site), value);
    site_ref[site] = value;
  endtask

  task automatic write_face(input int link, input face_t face);
    logic [9:0] base;
    base = 10'(16 * link);
    face_cfg[link] = face;
    write_setting(base + 10'd0, 16'(face.base), 16'd0);
    write_setting(base + 10'd1, 16'(face.stride0), 16'd0);
    write_setting(base + 10'd2, 16'(face.stride1), 16'd0);
    write_setting(base + 10'd3, 16'(face.stride2), 16'd0);
    write_setting(base + 10'd4, 16'(face.count0), 16'd0);
    write_setting(base + 10'd5, 16'(face.count1), 16'd0);
    write_setting(base + 10'd6, 16'(face.count2), 16'd0);
    write_setting(base + 10'd7, 16'(face.parity), 16'd0);
    write_setting(base + 10'd8, 16'(face.origin), 16'd0);
    write_setting(base + 10'd9, 16'(face.send_count), 16'd0);
    write_setting(base + 10'd10, 16'(face.receive_count), 16'd0);
  endtask

  task automatic write_dimension(input int partition, input int dimension);
    dim_cfg[partition] = 2'(dimension);
    write_setting(CFG_LINK_BASE + 10'(64 * partition) + 10'(LINK_REG_DIM), 16'(dimension), 16'd0);
  endtask

  task automatic write_timeout(input int partition, input int cycles_value);
    timeout_cfg[partition] = 16'(cycles_value);
    write_register(CFG_LINK_BASE + 10'(64 * partition) + 10'(LINK_REG_TIMEOUT), 16'(cycles_value));
  endtask

  task automatic write_masks(input logic [7:0] mask0, input logic [7:0] mask1);
    write_setting(CFG_BANK_MASK0, 16'(mask0), 16'(BANK_MASK0_RESET));
    write_setting(CFG_BANK_MASK1, 16'(mask1), 16'(BANK_MASK1_RESET));
  endtask

  // Faces of an lx x ly x lz x lt lattice at site base, halo origins 64 apart.
  // A looped-back link L receives what face L^1 sends; a partner sends
  // partner_count flits.
  task automatic configure_lattice(input int lx, input int ly, input int lz, input int lt,
                                   input logic parity_enable, input logic parity, input int base);
    face_t face;
    face_t peer;
    for (int l = 0; l < 8; l++) begin
      face = lattice_face(l, lx, ly, lz, lt, parity_enable, parity, base);
      peer = lattice_face(l ^ 1, lx, ly, lz, lt, parity_enable, parity, base);
      face.origin = 9'(64 * l);
      face.receive_count = loopback[l] ? 10'(walk_length(peer)) : 10'(partner_count[l]);
      write_face(l, face);
    end
    for (int d = 0; d < 4; d++) begin
      write_dimension(d, d);
    end
  endtask

  task automatic write_lattice(input int first, input int count, input int generation);
    for (int s = first; s < first + count; s++) begin
      write_site(s, spinor_value(seed, s, generation));
    end
  endtask

  // The fabric's counts are registered, so one edge passes before they show
  // writes pushed in this cycle.
  task automatic wait_writes();
    int limit;
    limit = edge_count + 5000;
    cycles(1);
    while (writes_pending != 0 || bench_wr_valid) begin
      if (edge_count > limit) fail_now("fabric writes not accepted within 5000 cycles");
      cycles(1);
    end
  endtask

  // Links are up once no init flit has gone out on any link for 64 cycles.
  task automatic wait_links_up();
    int limit;
    int last;
    limit = edge_count + 3000;
    forever begin
      last = 0;
      for (int l = 0; l < 8; l++) begin
        if (last_init_edge[l] > last) last = last_init_edge[l];
        if (!loopback[l] && partner_rst_n[l] && !partner_up[l]) last = edge_count;
      end
      if (last > reset_edge_b && edge_count > last + 64) break;
      if (edge_count > limit) fail_now("links not up within 3000 cycles");
      cycles(1);
    end
  endtask

  task automatic plan_partner(input int link, input int count, input int origin, input int tag);
    partner_count[link] = count;
    partner_origin[link] = 9'(origin);
    partner_tag[link] = tag;
  endtask

  task automatic start_partner(input int link, input int count, input int origin, input int tag);
    plan_partner(link, count, origin, tag);
    partner_starts[link]++;
  endtask

  // Starts an exchange on mask: computes what every face in it must send and
  // what every halo slot must hold afterwards, then queues the start packet.
  task automatic start_exchange(input logic [7:0] mask);
    int e;
    int n;
    face_t face;
    for (int l = 0; l < 8; l++) begin
      if (mask[l]) begin
        if (active_links()[l]) unit_epoch[l] = 1'(count_ahead(l));
        e = int'(unit_epoch[l]);
        face = face_cfg[l];
        n = walk_length(face);
        send_count[l][e] = n;
        send_origin[l][e] = face.origin;
        send_open[l][e] = 1'b1;
        for (int k = 0; k < n; k++) begin
          send_ref[l][e][k] = project(site_ref[walk_site(face, k)], int'(dim_cfg[l / 2]), l[0]);
        end
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (mask[l] && loopback[l]) begin
        e = int'(unit_epoch[l ^ 1]);
        for (int k = 0; k < send_count[l ^ 1][e]; k++) begin
          expect_halo(9'(int'(send_origin[l ^ 1][e]) + k), send_ref[l ^ 1][e][k]);
        end
      end else if (mask[l]) begin
        for (int k = 0; k < partner_count[l]; k++) begin
          expect_halo(9'(int'(partner_origin[l]) + k), partner_payload(l, k));
        end
      end
    end
    push_start(mask);
  endtask

  function automatic void expect_halo(input logic [8:0] slot, input logic [191:0] value);
    halo_ref[slot] = value;
    halo_known[slot] = 1'b1;
    halo_busy[slot] = 1'b1;
  endfunction

  // Returns the number of cycles from the start packet's acceptance to done.
  task automatic wait_done(input int expected_done, input int limit_cycles, output int cycles_taken);
    int limit;
    limit = edge_count + limit_cycles;
    while (done_count < expected_done) begin
      if (edge_count > limit) begin
        fail_now($sformatf("no done event within %0d cycles (done %0d of %0d)", limit_cycles,
                           done_count, expected_done));
      end
      cycles(1);
    end
    if (done_count > expected_done) begin
      fail_now($sformatf("%0d done events for %0d starts", done_count, expected_done));
    end
    for (int s = 0; s < 512; s++) begin
      halo_busy[s] = 1'b0;
    end
    cycles_taken = done_edge - start_edge;
  endtask

  task automatic run_exchange(input logic [7:0] mask, output int cycles_taken);
    int expected;
    expected = done_count + 1;
    start_exchange(mask);
    wait_done(expected, 4000, cycles_taken);
  endtask

  task automatic read_halos(input int gap);
    int limit;
    int count;
    read_gap = gap;
    count = 0;
    for (int s = 0; s < 512; s++) begin
      if (halo_known[s] && !halo_busy[s]) begin
        u_fabric.push_read(9'(s), 1'b1, halo_ref[s]);
        count++;
      end
    end
    limit = edge_count + 5000;
    cycles(2);
    while (reads_pending != 0) begin
      if (edge_count > limit) fail_now("halo reads not returned within 5000 cycles");
      cycles(1);
    end
    read_gap = 0;
    $display("hxu_tb: edge %0d, %0d halo slots read and checked", edge_count, count);
  endtask

  task automatic check_partners_received();
    for (int l = 0; l < 8; l++) begin
      if (!loopback[l] && send_open[l][unit_epoch[l]] &&
          partner_received[l] != send_count[l][unit_epoch[l]]) begin
        fail_now($sformatf("partner %s received %0d flits, expected %0d", LINK_NAME[l],
                           partner_received[l], send_count[l][unit_epoch[l]]));
      end
    end
  endtask

  task automatic clear_partner_counts(input logic [7:0] mask);
    for (int l = 0; l < 8; l++) begin
      if (mask[l]) partner_received[l] = 0;
    end
  endtask

  task automatic expect_no_link_events(input string phase);
    for (int l = 0; l < 8; l++) begin
      if (link_reset_count[l] != 0) begin
        fail_now($sformatf("%s: link reset event on %s", phase, LINK_NAME[l]));
      end
    end
    if (link_error_count != 0) begin
      fail_now($sformatf("%s: %0d link error events on clean links", phase, link_error_count));
    end
  endtask

  task automatic set_fault(input int channel, input int kind, input logic [7:0] kinds,
                           input int seq, input int count);
    fault_kind[channel] = kind;
    fault_kinds[channel] = kinds;
    fault_seq[channel] = seq;
    fault_request[channel] = fault_done[channel] + count;
  endtask

  task automatic wait_faults(input int limit_cycles);
    int limit;
    limit = edge_count + limit_cycles;
    for (int c = 0; c < 16; c++) begin
      while (fault_kind[c] != 0 && fault_done[c] < fault_request[c]) begin
        if (edge_count > limit) fail_now($sformatf("fault on channel %0d not applied", c));
        cycles(1);
      end
    end
  endtask

  task automatic clear_faults();
    for (int c = 0; c < 16; c++) begin
      fault_kind[c] = 0;
      fault_request[c] = fault_done[c];
    end
  endtask

  // Brings the unit out of reset with the lattice written and every link up.
  task automatic bring_up(input int lx, input int ly, input int lz, input int lt,
                          input logic parity, input int generation);
    power_up();
    wait_ports_open();
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(lx, ly, lz, lt, 1'b1, parity, 0);
    write_lattice(0, lx * ly * lz * lt, generation);
    wait_writes();
    wait_links_up();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    int expected;
    int exchange_cycles;
    int unused;

    loopback = 8'hFF;
    bring_up(4, 4, 4, 8, 1'b0, 1);

    // Fabric stream into the upper half while the exchange runs
    expected = done_count + 1;
    start_exchange(8'hFF);
    write_lattice(512, 512, 2);
    wait_done(expected, 4000, exchange_cycles);
    $display("FIGURE exchange_cycles %0d", exchange_cycles);
    read_halos(0);

    // Exchange of the streamed copy
    wait_writes();
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 512);
    run_exchange(8'hFF, unused);
    read_halos(0);
    expect_no_link_events("workload");

    if (exchange_cycles > EXCHANGE_BOUND) begin
      fail_now($sformatf("exchange took %0d cycles, bound %0d", exchange_cycles, EXCHANGE_BOUND));
    end
  endtask

  // ==========================================================================
  // Test: exchange_time
  // ==========================================================================
  // The workload as the first exchange after reset and link-up, on PHYs of
  // latency 2 with a credit turnaround of 1, and of latency and turnaround 4,
  // 6 and 8. Every figure is printed before the bound is applied.
  localparam int TIME_CASES = 4;
  localparam int TIME_LATENCY [TIME_CASES]    = '{2, 4, 6, 8};
  localparam int TIME_TURNAROUND [TIME_CASES] = '{1, 4, 6, 8};

  task automatic test_exchange_time();
    int expected;
    int measured [TIME_CASES];
    int resets_before [8];
    int errors_before;
    string over;

    loopback = 8'hFF;
    over = "";
    for (int c = 0; c < TIME_CASES; c++) begin
      phy_latency = TIME_LATENCY[c];
      phy_turnaround = TIME_TURNAROUND[c];
      bring_up(4, 4, 4, 8, 1'b0, 1);
      resets_before = link_reset_count;
      errors_before = link_error_count;

      expected = done_count + 1;
      start_exchange(8'hFF);
      write_lattice(512, 512, 2);
      wait_done(expected, 4000, measured[c]);
      $display("FIGURE exchange_cycles_phy%0d %0d", TIME_LATENCY[c], measured[c]);
      read_halos(0);
      wait_writes();
      if (link_reset_count != resets_before || link_error_count != errors_before) begin
        fail_now($sformatf("exchange_time, PHY latency %0d: link reset or error events on clean links",
                           TIME_LATENCY[c]));
      end
      if (measured[c] > EXCHANGE_BOUND) begin
        over = {over, $sformatf(" %0d cycles at latency %0d,", measured[c], TIME_LATENCY[c])};
      end
    end
    phy_latency = 2;
    phy_turnaround = 1;

    if (over != "") begin
      fail_now($sformatf("exchange over %0d cycles:%s", EXCHANGE_BOUND, over.substr(0, over.len() - 2)));
    end
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================
  // One flit on one link at a time, so nothing contends. Done waits for the
  // acknowledgment of every half-spinor of the mask's faces, so the receive
  // latency is taken from a partner's flit on a face that sends nothing,
  // where done follows the last halo write.
  task automatic test_latency();
    face_t face;
    face_t peer;
    int unused;
    int send_raw;
    int receive_raw;
    int worst_send;
    int worst_receive;

    loopback = 8'hFF;
    bring_up(4, 4, 4, 8, 1'b0, 1);
    worst_send = 0;
    for (int l = 0; l < 8; l++) begin
      face = face_cfg[l];
      face.send_count = 10'd1;
      face.receive_count = 10'd0;
      write_face(l, face);
      peer = face_cfg[l ^ 1];
      peer.send_count = 10'd0;
      peer.receive_count = 10'd1;
      write_face(l ^ 1, peer);
      wait_writes();
      cycles(80);

      run_exchange(8'(3 << (2 * (l / 2))), unused);
      send_raw = first_data_edge[l] - start_edge;
      $display("hxu_tb: link %s start to first beat %0d cycles", LINK_NAME[l], send_raw);
      if (send_raw > worst_send) worst_send = send_raw;
    end
    read_halos(0);

    // Receive side against partners
    partner_rst_n = 8'hFF;
    loopback = 8'h00;
    for (int l = 0; l < 8; l++) plan_partner(l, 0, 64 * l, 0);
    power_up();
    wait_ports_open();
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
    wait_writes();
    wait_links_up();
    worst_receive = 0;
    for (int l = 0; l < 8; l++) begin
      face = face_cfg[l];
      face.send_count = 10'd0;
      face.receive_count = 10'd1;
      write_face(l, face);
      plan_partner(l, 1, 64 * l, 70 + l);
      wait_writes();
      cycles(40);

      // The partner's flit must not wait for the start at the link port
      start_exchange(8'(1 << l));
      cycles(20);
      partner_starts[l]++;
      wait_done(done_count + 1, 1000, unused);
      receive_raw = done_edge - in_delivered_edge[l];
      $display("hxu_tb: link %s last beat to done %0d cycles", LINK_NAME[l], receive_raw);
      if (receive_raw > worst_receive) worst_receive = receive_raw;
    end
    read_halos(0);

    if (T_ISSUE < 0 || T_BEAT < 0 || T_DONE < 0) begin
      $display("FIGURE send_port_cycles %0d", worst_send);
      $display("FIGURE receive_port_cycles %0d", worst_receive);
      fail_now("latency offsets T_ISSUE, T_BEAT and T_DONE are not set");
    end
    $display("FIGURE send_latency %0d", worst_send - T_ISSUE - T_BEAT);
    $display("FIGURE receive_latency %0d", worst_receive - T_DONE);
    if (worst_send - T_ISSUE - T_BEAT > SEND_BOUND) begin
      fail_now($sformatf("send latency %0d above %0d", worst_send - T_ISSUE - T_BEAT, SEND_BOUND));
    end
    if (worst_receive - T_DONE > RECEIVE_BOUND) begin
      fail_now($sformatf("receive latency %0d above %0d", worst_receive - T_DONE, RECEIVE_BOUND));
    end
  endtask

  // ==========================================================================
  // Test: link_errors
  // ==========================================================================
  localparam int FAULT_CORRUPT = 1;
  localparam int FAULT_DROP = 2;
  localparam int FAULT_DROP_BEAT = 3;
  localparam logic [7:0] DATA_KIND = 8'h02;
  localparam logic [7:0] ACK_KIND = 8'h04;
  localparam logic [7:0] CONFIRM_KIND = 8'h40;

  localparam int UNIT_DATA = 0;
  localparam int UNIT_OLD = 1;
  localparam int PARTNER_RECEIVED = 2;
  localparam int PARTNER_DATA = 3;

  function automatic int counter(input int kind, input int link);
    case (kind)
      UNIT_DATA: return data_flits[link];
      UNIT_OLD: return old_exchange_flits[link];
      PARTNER_RECEIVED: return partner_received[link];
      default: return partner_data_flits[link];
    endcase
  endfunction

  task automatic wait_for(input string what, input int limit_cycles, input int kind, input int link,
                          input int target);
    int limit;
    limit = edge_count + limit_cycles;
    while (counter(kind, link) < target) begin
      if (edge_count > limit) fail_now($sformatf("%s not seen within %0d cycles", what, limit_cycles));
      cycles(1);
    end
  endtask

  // Channels whose fault makes the receiving link send a NAK
  localparam logic NAK_EXPECTED [8] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};

  task automatic test_link_errors();
    int unused;
    int sent_before [8];
    int naks_before [8];
    int errors_before;
    int expected;
    int old_before;

    loopback = 8'hFF;
    phy_latency = 4;
    bring_up(4, 4, 4, 8, 1'b0, 1);
    write_timeout(2, 100);
    write_timeout(3, 64);
    wait_writes();

    // Bad CRC, lost data flits, lost acknowledgments, timeout on the last flit
    for (int l = 0; l < 8; l++) begin
      sent_before[l] = data_flits[l];
      naks_before[l] = nak_flits[l];
    end
    errors_before = link_error_count;
    set_fault(0, FAULT_CORRUPT, DATA_KIND, (newest_seq[0] + 6) & 127, 1);
    set_fault(1, FAULT_CORRUPT, DATA_KIND, (newest_seq[1] + 9) & 127, 1);
    set_fault(2, FAULT_DROP, DATA_KIND, (newest_seq[2] + 11) & 127, 1);
    set_fault(3, FAULT_DROP, DATA_KIND, -1, 2);
    set_fault(4, FAULT_CORRUPT, DATA_KIND, (newest_seq[4] + 20) & 127, 1);
    set_fault(5, FAULT_DROP, ACK_KIND, -1, 2);
    set_fault(6, FAULT_DROP, DATA_KIND, (newest_seq[6] + 32) & 127, 1);
    set_fault(7, FAULT_CORRUPT, DATA_KIND, (newest_seq[7] + 5) & 127, 1);
    run_exchange(8'hFF, unused);
    wait_for("replay after lost acknowledgments on zp", 2000, UNIT_DATA, 4, sent_before[4] + 65);
    wait_faults(2000);
    if (data_flits[0] <= sent_before[0] + 64 || data_flits[2] <= sent_before[2] + 64 ||
        data_flits[6] <= sent_before[6] + 32) begin
      fail_now("no replay after a bad CRC, a lost flit or a timeout");
    end
    if (link_error_count <= errors_before) begin
      fail_now("no link error event after a bad CRC");
    end
    foreach (NAK_EXPECTED[c]) begin
      if (NAK_EXPECTED[c] && nak_flits[c ^ 1] == naks_before[c ^ 1]) begin
        fail_now($sformatf("%s sent no NAK for the flit lost or corrupted on %s", LINK_NAME[c ^ 1],
                           LINK_NAME[c]));
      end
    end
    read_halos(0);
    clear_faults();

    // Acknowledgments lost across an exchange boundary on the t links. Done
    // waits until every flit is acknowledged, so tp replays flits of the new
    // exchange on its timeout and none of the exchange before.
    cycles(100);
    expected = done_count + 1;
    start_exchange(8'hC0);
    wait_done(expected, 2000, unused);
    old_before = old_exchange_flits[6];
    sent_before[6] = data_flits[6];
    set_fault(7, FAULT_DROP, DATA_KIND | ACK_KIND, -1, 1000);
    expected = done_count + 1;
    start_exchange(8'hC0);
    wait_for("timeout replay on tp", 1000, UNIT_DATA, 6, sent_before[6] + send_count[6][unit_epoch[6]] + 1);
    if (old_exchange_flits[6] != old_before) begin
      fail_now($sformatf("tp sent %0d flits of an exchange already done", old_exchange_flits[6] - old_before));
    end
    clear_faults();
    wait_done(expected, 3000, unused);
    read_halos(0);

    expected = done_count + 1;
    set_fault(6, FAULT_CORRUPT, DATA_KIND, (newest_seq[6] + 1) & 127, 1);
    start_exchange(8'hC0);
    wait_done(expected, 3000, unused);
    if (fault_done[6] != fault_request[6]) fail_now("first flit of the exchange not corrupted");
    read_halos(0);
    clear_faults();

    // Sequence wrap on the x links
    for (int n = 0; n < 2; n++) begin
      run_exchange(8'h03, unused);
      read_halos(0);
    end
    if (data_flits[0] - sent_before[0] < 3 * 64) begin
      fail_now($sformatf("only %0d flits on xp, the sequence did not wrap", data_flits[0] - sent_before[0]));
    end

    // Only acknowledgments lost, so every replayed flit is a duplicate
    lost_acknowledgments(1'b0);
    lost_acknowledgments(1'b1);

    nak_during_replay();
    full_window();
  endtask

  // xp sends 128 flits while the credits of xm are held, so that its
  // acknowledgments stop once the credits that the unit already holds are
  // used. xp must stop 64 flits past the last acknowledgment sent, replay
  // them on its timeout with the 65th still in staging, and finish once the
  // credits return.
  task automatic full_window();
    face_t face;
    int expected;
    int unused;
    int limit;
    int last;
    int sends_before [128];

    for (int l = 0; l < 8; l++) begin
      face = face_cfg[l];
      face.send_count = (l == 0) ? 10'd128 : 10'd0;
      face.receive_count = (l == 1) ? 10'd128 : 10'd0;
      write_face(l, face);
    end
    write_timeout(0, 300);
    wait_writes();
    expect_quiet("before the full window", 100, 100);

    phy_allowance[1] = phy_hold_grants[1];
    phy_hold[1] = 1'b1;
    sends_before = seq_sends[0];
    expected = done_count + 1;
    start_exchange(8'h03);
    cycles(300);

    // Window full, then the timeout replay
    last = (last_ack[1] + 63) & 127;
    limit = edge_count + 2000;
    while (seq_sends[0][last] < sends_before[last] + 2 || newest_seq[0] != last) begin
      if (newest_seq[0] == ((last + 1) & 127)) begin
        fail_now($sformatf("xp sent seq %0d, 65 flits past the last acknowledgment %0d", newest_seq[0],
                           last_ack[1]));
      end
      if (edge_count > limit) begin
        fail_now($sformatf("xp reached seq %0d and no replay of seq %0d within 2000 cycles",
                           newest_seq[0], last));
      end
      cycles(1);
    end
    $display("hxu_tb: xp stopped at seq %0d with acknowledgment %0d and replayed, edge %0d",
             newest_seq[0], last_ack[1], edge_count);
    phy_hold[1] = 1'b0;
    wait_done(expected, 2000, unused);
    read_halos(0);
  endtask

  // Each p face sends 32 flits to its m peer. The fifth flit is lost and the m
  // link loses every acknowledgment, NAK included, so the p link replays on
  // its timeout. Once every p link replays, acknowledgments pass again and a
  // later replayed flit is corrupted, so that its NAK reaches the sender while
  // the replay is still running. The m links of the four dimensions return
  // with 0 to 3 cycles of extra latency, so that the NAK meets each phase of
  // the flit being sent.
  task automatic nak_during_replay();
    face_t face;
    int expected;
    int unused;
    int first [8];
    int sent_before [8];
    int naks_before [8];
    int sends_before [8];

    for (int l = 0; l < 8; l++) begin
      face = face_cfg[l];
      face.send_count = l[0] ? 10'd0 : 10'd32;
      face.receive_count = l[0] ? 10'd32 : 10'd0;
      write_face(l, face);
    end
    for (int d = 0; d < 4; d++) write_timeout(d, 200);
    wait_writes();
    expect_quiet("before the NAK during a replay", 100, 100);
    for (int d = 0; d < 4; d++) phy_extra[2 * d + 1] = d;

    for (int l = 0; l < 8; l += 2) begin
      first[l] = (newest_seq[l] + 1) & 127;
      sent_before[l] = data_flits[l];
      set_fault(l, FAULT_DROP, DATA_KIND, (first[l] + 4) & 127, 1);
      set_fault(l + 1, FAULT_DROP, ACK_KIND, -1, 1000);
    end
    expected = done_count + 1;
    start_exchange(8'hFF);
    for (int l = 0; l < 8; l += 2) begin
      wait_for($sformatf("timeout replay on %s", LINK_NAME[l]), 1000, UNIT_DATA, l, sent_before[l] + 33);
    end

    // Corrupt flit 12 of the replay
    for (int l = 0; l < 8; l += 2) begin
      naks_before[l] = nak_flits[l + 1];
      sends_before[l] = seq_sends[l][(first[l] + 12) & 127];
      set_fault(l + 1, 0, 8'h00, -1, 0);
      set_fault(l, FAULT_CORRUPT, DATA_KIND, (first[l] + 12) & 127, 1);
    end
    wait_faults(1000);
    wait_done(expected, 2000, unused);
    cycles(200);
    clear_faults();
    phy_extra = '{default: 0};

    // Set-up: the NAK came back and the flit went out once more
    for (int l = 0; l < 8; l += 2) begin
      $display("hxu_tb: %s replayed seq %0d %0d more times, %0d NAKs from %s", LINK_NAME[l],
               (first[l] + 12) & 127, seq_sends[l][(first[l] + 12) & 127] - sends_before[l],
               nak_flits[l + 1] - naks_before[l], LINK_NAME[l + 1]);
      if (nak_flits[l + 1] == naks_before[l] ||
          seq_sends[l][(first[l] + 12) & 127] < sends_before[l] + 2) begin
        fail_now($sformatf("%s sent %0d NAKs and %s sent seq %0d %0d more times during the replay",
                           LINK_NAME[l + 1], nak_flits[l + 1] - naks_before[l], LINK_NAME[l],
                           (first[l] + 12) & 127, seq_sends[l][(first[l] + 12) & 127] - sends_before[l]));
      end
    end
    read_halos(0);
  endtask

  // One face of each dimension sends and its peer only acknowledges, and every
  // acknowledgment is lost until each sender has replayed on its timeout. Each
  // replay reaches the receiver as a duplicate: it must be acknowledged again,
  // without a NAK, and done then comes and the links fall silent.
  task automatic lost_acknowledgments(input logic minus_sends);
    face_t face;
    int expected;
    int unused;
    int sent_before [8];
    int errors_before;
    logic sender;

    for (int l = 0; l < 8; l++) begin
      sender = (l[0] == minus_sends);
      face = face_cfg[l];
      face.send_count = sender ? 10'd16 : 10'd0;
      face.receive_count = sender ? 10'd0 : 10'd16;
      write_face(l, face);
    end
    for (int d = 0; d < 4; d++) write_timeout(d, 80);
    wait_writes();
    expect_quiet("before the lost acknowledgments", 100, 200);

    errors_before = link_error_count;
    for (int l = 0; l < 8; l++) begin
      sent_before[l] = data_flits[l];
      if (l[0] != minus_sends) set_fault(l, FAULT_DROP, ACK_KIND, -1, 1000);
    end
    expected = done_count + 1;
    start_exchange(8'hFF);
    for (int l = 0; l < 8; l++) begin
      if (l[0] == minus_sends) begin
        wait_for($sformatf("replay on %s", LINK_NAME[l]), 1000, UNIT_DATA, l, sent_before[l] + 17);
      end
    end
    if (done_count >= expected) fail_now("done while acknowledgments were lost");
    clear_faults();
    wait_done(expected, 1000, unused);
    expect_quiet("after the lost acknowledgments", 300, 300);
    if (link_error_count != errors_before) begin
      fail_now($sformatf("%0d link error events for duplicates only", link_error_count - errors_before));
    end
    read_halos(0);
  endtask

  // Once every flit is acknowledged, an idle unit sends nothing: no ack-only
  // flit without an owed acknowledgment, and no replay.
  task automatic expect_quiet(input string phase, input int settle, input int window);
    int beats [8];
    cycles(settle);
    beats = tx_beats;
    cycles(window);
    for (int l = 0; l < 8; l++) begin
      if (tx_beats[l] != beats[l]) begin
        fail_now($sformatf("%s: %s sent %0d beats in %0d cycles on idle links", phase, LINK_NAME[l],
                           tx_beats[l] - beats[l], window));
      end
    end
  endtask

  // ==========================================================================
  // Test: unit_reset
  // ==========================================================================
  task automatic start_all(input int tag, input logic [7:0] mask);
    for (int l = 0; l < 8; l++) begin
      if (mask[l]) start_partner(l, 16, 64 * l, tag);
    end
    clear_partner_counts(mask);
    start_exchange(mask);
  endtask

  task automatic finish_all(input int expected);
    int unused;
    wait_done(expected, 4000, unused);
    for (int l = 0; l < 8; l++) begin
      if (!loopback[l] && send_open[l][unit_epoch[l]]) begin
        wait_for($sformatf("all flits at partner %s", LINK_NAME[l]), 2000, PARTNER_RECEIVED, l,
                 send_count[l][unit_epoch[l]]);
      end
    end
    check_partners_received();
    read_halos(0);
  endtask

  // Every link faces a partner; one exchange runs before the test proper.
  task automatic partner_bring_up();
    int expected;
    partner_rst_n = 8'hFF;
    loopback = 8'h00;
    for (int l = 0; l < 8; l++) plan_partner(l, 16, 64 * l, 0);
    bring_up(4, 4, 4, 8, 1'b0, 1);
    expected = done_count + 1;
    start_all(1, 8'hFF);
    finish_all(expected);
  endtask

  task automatic test_unit_reset();
    int expected;
    int link;
    int resets_before [8];
    int crc_errors_before;

    partner_bring_up();

    // Unit reset at each beat position of a flit on xp, yp, zp, tp
    for (int p = 0; p < 4; p++) begin
      link = 2 * p;
      for (int l = 0; l < 8; l++) resets_before[l] = partner_resets[l];
      start_all(10 + p, 8'hFF);
      wait_for("data flits", 2000, UNIT_DATA, link, data_flits[link] + 3);
      while (!(tx_valid[link] && out_beat_position[link] == p)) cycles(1);
      crc_errors_before = partner_crc_errors[link];
      reset_unit(RESET_CYCLES);
      rewrite_after_reset(20 + p);
      $display("hxu_tb: unit reset after beat %0d on %s, %0d CRC errors at the partner", p,
               LINK_NAME[link], partner_crc_errors[link] - crc_errors_before);
      if (p != 0 && partner_crc_errors[link] == crc_errors_before) begin
        fail_now($sformatf("partner %s saw no cut flit after the unit reset", LINK_NAME[link]));
      end
      for (int l = 0; l < 8; l++) begin
        if (partner_resets[l] != resets_before[l] + 1) begin
          fail_now($sformatf("partner %s saw %0d link resets after a unit reset, expected 1",
                             LINK_NAME[l], partner_resets[l] - resets_before[l]));
        end
      end
      expected = done_count + 1;
      start_all(30 + p, 8'hFF);
      finish_all(expected);
    end

    // Unit reset again while the partners still answer its init requests, so
    // that answers of the first handshake are in flight
    reset_unit(RESET_CYCLES);
    wait_ports_open();
    cycles(4);
    reset_unit(RESET_CYCLES);
    rewrite_after_reset(40);
    expected = done_count + 1;
    start_all(41, 8'hFF);
    finish_all(expected);

    start_before_link_up(42);
  endtask

  // The unit and every partner are reset together, and the PHYs grant no
  // credit until the start has reached every link, so the start meets links
  // that are still DOWN. The partners' requests then clear the links, and each
  // clear must be reported as one link reset so that done can come.
  task automatic start_before_link_up(input int tag);
    int expected;
    int resets_before [8];
    int limit;
    int unused;

    for (int c = 0; c < 16; c++) phy_allowance[c] = phy_hold_grants[c];
    phy_hold = 16'hFFFF;
    for (int l = 0; l < 8; l++) resets_before[l] = link_reset_count[l];
    partner_rst_n = 8'hFF;
    power_up();

    wait_ports_open();
    for (int l = 0; l < 8; l++) plan_partner(l, 16, 64 * l, tag);
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
    write_lattice(0, 512, tag);
    expected = done_count + 1;
    start_exchange(8'hFF);
    wait_writes();
    cycles(40);
    if (done_count >= expected) fail_now("done before any link came up");

    // Partners' requests first, then the unit's flits
    phy_hold[15:8] = 8'h00;
    limit = edge_count + 300;
    for (int l = 0; l < 8; l++) begin
      while (link_reset_count[l] == resets_before[l]) begin
        if (edge_count > limit) begin
          fail_now($sformatf("no link reset event on %s for a request after the start", LINK_NAME[l]));
        end
        cycles(1);
      end
    end
    $display("hxu_tb: start accepted at edge %0d, link reset events on all links by edge %0d",
             start_edge, edge_count);
    phy_hold[7:0] = 8'h00;
    wait_done(expected, 1000, unused);
    wait_links_up();
    for (int l = 0; l < 8; l++) begin
      if (link_reset_count[l] != resets_before[l] + 1) begin
        fail_now($sformatf("%0d link reset events on %s for one clear after the start",
                           link_reset_count[l] - resets_before[l], LINK_NAME[l]));
      end
    end

    expected = done_count + 1;
    start_all(tag + 1, 8'hFF);
    finish_all(expected);
  endtask

  task automatic rewrite_after_reset(input int generation);
    wait_ports_open();
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
    write_lattice(0, 512, generation);
    wait_writes();
    wait_links_up();
  endtask

  // ==========================================================================
  // Test: partner_reset
  // ==========================================================================
  task automatic test_partner_reset();
    int expected;
    int link;
    int unit_resets_before [8];
    int errors_before;
    int corrupt_edge;

    partner_bring_up();

    // Partner reset at each beat position, the unit surviving
    for (int p = 0; p < 4; p++) begin
      link = 2 * p + 1;
      for (int l = 0; l < 8; l++) unit_resets_before[l] = link_reset_count[l];
      expected = done_count + 1;
      start_all(40 + p, 8'hFF);
      wait_for("partner flits", 2000, PARTNER_DATA, link, partner_data_flits[link] + 3);
      while (!(partner_tx_valid[link] && ((partner_tx_position[link] + 3) % 4) == p)) cycles(1);
      errors_before = link_error_count;
      partner_rst_n[link] = 1'b0;
      cycles(RESET_CYCLES);
      partner_rst_n[link] = 1'b1;
      finish_after_link_reset(expected, link, unit_resets_before, 1, 1);
      $display("hxu_tb: partner %s reset after beat %0d, %0d link error events", LINK_NAME[link],
               p, link_error_count - errors_before);
      if (p != 0 && link_error_count == errors_before) begin
        fail_now($sformatf("no link error event for the flit cut on %s", LINK_NAME[link]));
      end
      restart_link(link, 50 + p);
    end

    // Repeated init requests from a partner reset twice
    link = 3;
    for (int l = 0; l < 8; l++) unit_resets_before[l] = link_reset_count[l];
    expected = done_count + 1;
    start_all(60, 8'hFF);
    cycles(30);
    partner_rst_n[link] = 1'b0;
    cycles(RESET_CYCLES);
    partner_rst_n[link] = 1'b1;
    cycles(6);
    partner_rst_n[link] = 1'b0;
    cycles(RESET_CYCLES);
    partner_rst_n[link] = 1'b1;
    finish_after_link_reset(expected, link, unit_resets_before, 1, 2);
    restart_link(link, 61);

    // Partner reset on zp with its first confirm corrupted: the unit stays
    // ANSWERING and goes on sending answers until a good confirm arrives.
    link = 4;
    for (int l = 0; l < 8; l++) unit_resets_before[l] = link_reset_count[l];
    expected = done_count + 1;
    start_all(62, 8'hFF);
    cycles(30);
    set_fault(8 + link, FAULT_CORRUPT, CONFIRM_KIND, -1, 1);
    partner_rst_n[link] = 1'b0;
    cycles(RESET_CYCLES);
    partner_rst_n[link] = 1'b1;
    wait_faults(2000);
    corrupt_edge = edge_count;
    finish_after_link_reset(expected, link, unit_resets_before, 1, 1);
    $display("hxu_tb: confirm corrupted on %s at edge %0d, last answer at edge %0d", LINK_NAME[link],
             corrupt_edge, last_answer_edge[link]);
    if (last_answer_edge[link] < corrupt_edge + 8) begin
      fail_now($sformatf("%s stopped answering at edge %0d on a confirm corrupted at edge %0d",
                         LINK_NAME[link], last_answer_edge[link], corrupt_edge));
    end
    clear_faults();
    restart_link(link, 63);

    // Acknowledgments outside the window of idle links are ignored
    expect_quiet("before the stray acknowledgments", 300, 100);
    for (int l = 0; l < 8; l++) partner_stray_acks[l]++;
    expect_quiet("after the stray acknowledgments", 100, 400);
  endtask

  // Done comes for an exchange whose link was reset; only that link reports it.
  task automatic finish_after_link_reset(input int expected, input int link, input int reset_before [8],
                                         input int low, input int high);
    int unused;
    wait_done(expected, 4000, unused);
    wait_links_up();
    for (int l = 0; l < 8; l++) begin
      if (l == link) begin
        if (link_reset_count[l] - reset_before[l] < low || link_reset_count[l] - reset_before[l] > high) begin
          fail_now($sformatf("%0d link reset events on %s, expected %0d to %0d",
                             link_reset_count[l] - reset_before[l], LINK_NAME[l], low, high));
        end
      end else if (link_reset_count[l] != reset_before[l]) begin
        fail_now($sformatf("link reset event on %s, which was not reset", LINK_NAME[l]));
      end
    end
  endtask

  // Restarts the exchange on one link only, with a link mask.
  task automatic restart_link(input int link, input int tag);
    int expected;
    expected = done_count + 1;
    start_all(tag, 8'(1 << link));
    finish_all(expected);
  endtask

  // ==========================================================================
  // Test: next_exchange
  // ==========================================================================
  task automatic test_next_exchange();
    int expected;
    int sent_before [8];

    partner_bring_up();

    // Partners run ahead into the next exchange while halos are read, the
    // second time with the complement of the first data, so that every bit of
    // the full receive buffer carries both values
    for (int round = 0; round < 2; round++) begin
      expected = done_count + 1;
      for (int l = 0; l < 8; l++) begin
        sent_before[l] = partner_data_flits[l];
        partner_invert[l] = round[0];
        start_partner(l, 16, 64 * l, 2);
      end
      cycles(60);
      read_halos(2);
      if (done_count >= expected) fail_now("done event without a start");

      // The waiting flit holds back receive credits, so the partners stall
      // with at most the unit's buffer and the PHY full of flits.
      for (int l = 0; l < 8; l++) begin
        if (partner_data_flits[l] - sent_before[l] > 10) begin
          fail_now($sformatf("partner %s sent %0d flits before the unit started the exchange",
                             LINK_NAME[l], partner_data_flits[l] - sent_before[l]));
        end
      end
      clear_partner_counts(8'hFF);
      start_exchange(8'hFF);
      finish_all(expected);
    end

    // The unit runs ahead of the partners
    for (int l = 0; l < 8; l++) begin
      partner_invert[l] = 1'b0;
      plan_partner(l, 16, 64 * l, 3);
    end
    expected = done_count + 1;
    clear_partner_counts(8'hFF);
    start_exchange(8'hFF);
    cycles(150);
    if (done_count >= expected) fail_now("done before the partners sent their flits");
    for (int l = 0; l < 8; l++) partner_starts[l]++;
    finish_all(expected);
    expect_no_link_events("next_exchange");
    expect_quiet("next_exchange", 300, 300);
  endtask

  // ==========================================================================
  // Test: contention
  // ==========================================================================
  // Halo origins whose XOR fold is zero, so flit k of every link meets one bank.
  localparam int CROWDED_ORIGIN [8] = '{0, 80, 160, 240, 272, 320, 432, 480};

  // The last flit of one x link stops after two beats for want of credits,
  // and its peer is held until then, so that the stalled link owes
  // acknowledgments for flits that arrive behind the cut flit. The
  // acknowledgment must wait for the flit to finish, which the PHY sees as a
  // flit with a good CRC. The timeout of x is raised so that no replay starts
  // while the acknowledgments are held.
  task automatic stalled_last_flit(input int link);
    face_t face;
    int expected;
    int unused;
    int sent_before [2];
    int peer;

    peer = link ^ 1;
    write_timeout(0, 4000);
    face = face_cfg[link];
    face.origin = 9'd0;
    face.send_count = 10'd64;
    face.receive_count = 10'd16;
    write_face(link, face);
    face = face_cfg[peer];
    face.origin = 9'd64;
    face.send_count = 10'd16;
    face.receive_count = 10'd64;
    write_face(peer, face);
    wait_writes();
    cycles(100);

    phy_hold[1:0] = 2'b11;
    cycles(2);
    phy_allowance[link] = phy_hold_grants[link] + 4 * 64 - 2 - phy_source_credits[link];
    phy_allowance[peer] = phy_hold_grants[peer];
    sent_before[0] = data_flits[link];
    sent_before[1] = data_flits[peer];
    expected = done_count + 1;
    start_exchange(8'h03);
    while (phy_hold_grants[link] < phy_allowance[link]) cycles(1);
    cycles(20);
    if (data_flits[link] != sent_before[0] + 63) begin
      fail_now($sformatf("%s sent %0d flits before its stall, expected 63", LINK_NAME[link],
                         data_flits[link] - sent_before[0]));
    end

    phy_hold[peer] = 1'b0;
    wait_for($sformatf("flits on %s", LINK_NAME[peer]), 1000, UNIT_DATA, peer, sent_before[1] + 16);
    cycles(2 * ACK_IDLE_CYCLES);
    phy_hold[link] = 1'b0;
    wait_done(expected, 2000, unused);
    read_halos(0);
  endtask

  task automatic test_contention();
    face_t face;
    int expected;
    int unused;
    int first_done;

    loopback = 8'hFF;
    phy_latency = 6;
    bring_up(4, 4, 4, 8, 1'b0, 1);
    run_exchange(8'hFF, unused);
    read_halos(0);

    // Bank masks of zero put every x face site in one bank
    write_masks(8'h00, 8'h00);
    write_lattice(0, 512, 2);
    for (int l = 0; l < 8; l++) begin
      face = face_cfg[l];
      face.origin = 9'(CROWDED_ORIGIN[l]);
      face.send_count = 10'd16;
      face.receive_count = 10'd16;
      write_face(l, face);
    end
    wait_writes();
    cycles(60);

    // Write stream, read traffic, back-pressure and a held start
    expected = done_count + 1;
    start_exchange(8'hFF);
    write_gap = 1;
    write_lattice(512, 256, 3);
    for (int s = 0; s < 512; s++) begin
      if (halo_known[s] && !halo_busy[s]) u_fabric.push_read(9'(s), 1'b1, halo_ref[s]);
    end
    start_exchange(8'hFF);
    wait_done(expected, 4000, unused);
    first_done = done_edge;
    wait_done(expected + 1, 4000, unused);
    if (start_edge <= first_done) begin
      fail_now($sformatf("start accepted at edge %0d before done at edge %0d", start_edge, first_done));
    end
    write_gap = 0;
    read_halos(0);
    expect_no_link_events("contention");
    stalled_last_flit(0);
    stalled_last_flit(1);

    // Done waits for the last read of a face whose link is stalled
    core_rst_n = 1'b0;
    cycles(2);
    loopback = 8'hFC;
    cycles(2);
    partner_rst_n = 8'h03;
    plan_partner(0, 64, 0, 5);
    plan_partner(1, 64, 64, 5);
    bring_up(4, 4, 4, 8, 1'b0, 4);
    start_partner(0, 64, 0, 5);
    start_partner(1, 64, 64, 5);
    clear_partner_counts(8'h03);
    phy_hold[0] = 1'b1;
    set_fault(0, FAULT_CORRUPT, DATA_KIND, 2, 1);
    expected = done_count + 1;
    start_exchange(8'hFF);
    cycles(400);
    if (done_count >= expected) fail_now("done while face xp still had reads to issue");
    phy_hold[0] = 1'b0;
    wait_done(expected, 4000, unused);
    for (int k = 0; k < send_count[0][unit_epoch[0]]; k++) begin
      write_site(int'(walk_site(face_cfg[0], k)), spinor_value(seed, k, 9));
    end
    finish_all(expected);
  endtask

  // ==========================================================================
  // Test: reset
  // ==========================================================================
  task automatic test_reset();
    int written;
    int stream_sites [64];
    int stream_length;
    int accept_edge;
    int discarded_before;
    int returns_before;
    int read_latency;
    int site;
    int completed;
    logic [383:0] old_value [64];
    int writes_before;
    int edge_r;
    int unused;
    logic [1:0] valid_at_a;
    logic [1:0] valid_after_a;
    face_t face;

    loopback = 8'hFF;
    bring_up(4, 4, 4, 8, 1'b0, 1);
    run_exchange(8'hFF, unused);
    read_halos(0);
    u_fabric.push_read(9'd300, 1'b1, halo_ref[300]);
    cycles(40);
    read_latency = last_return_edge - last_read_edge;
    $display("hxu_tb: halo read latency %0d cycles", read_latency);

    for (int c = 0; c < 8; c++) begin
      // x exchange with a write stream into face yp and reads of other halos
      face = face_cfg[2];
      wait_writes();
      writes_before = writes_done + 1;
      start_exchange(8'h03);
      write_gap = 2;
      stream_length = 0;
      for (int k = 0; k < walk_length(face); k++) begin
        site = int'(walk_site(face, k));
        if (site % 4 == 1 || site % 4 == 2) begin
          stream_sites[stream_length] = site;
          old_value[stream_length] = site_ref[site];
          write_site(site, spinor_value(seed, site, 100 + c));
          stream_length++;
        end
      end
      for (int s = 128; s < 512; s++) begin
        u_fabric.push_read(9'(s), halo_known[s], halo_ref[s]);
      end
      wait_for("x data flits", 2000, UNIT_DATA, 0, data_flits[0] + 8);
      if (c < 4) begin
        while (!(tx_valid[0] && out_beat_position[0] == c)) cycles(1);
      end else begin
        while (!(out_valid[0] && ((out_delivered_position[0] + 3) % 4) == c - 4)) cycles(1);
      end

      reset_at_release(completed);
      write_gap = 0;
      written = completed - writes_before;
      for (int k = 0; k < stream_length; k++) begin
        if (k >= written) site_ref[stream_sites[k]] = old_value[k];
      end
      $display("hxu_tb: reset case %0d at edge %0d, %0d of %0d stream writes completed", c,
               reset_edge_a, written, stream_length);
      if (written <= 0 || written >= stream_length) begin
        fail_now("reset did not fall inside the write stream");
      end

      // Access in the first cycle after reset
      edge_r = reset_edge_b + 4;
      if (last_write_edge != edge_r || last_read_edge != edge_r) begin
        fail_now($sformatf("first write at edge %0d and read at edge %0d, expected edge R=%0d",
                           last_write_edge, last_read_edge, edge_r));
      end

      recover_and_check();
    end

    // Reset at each cycle from the acceptance of a write and a read on
    for (int offset = 0; offset < 8; offset++) begin
      site = int'(walk_site(face_cfg[2], 1));
      old_value[0] = site_ref[site];
      wait_writes();
      cycles(4);
      accept_edge = edge_count + 2;
      discarded_before = writes_discarded + reads_discarded;
      returns_before = returns;
      write_site(site, spinor_value(seed, site, 200 + offset));
      u_fabric.push_read(9'd400, halo_known[400], halo_ref[400]);
      cycles(1 + offset);
      reset_unit(RESET_CYCLES);
      if (offset == 0) begin
        site_ref[site] = old_value[0];
        if (writes_discarded + reads_discarded != discarded_before + 2) begin
          fail_now($sformatf("%0d transfers taken at reset edge %0d, expected a write and a read",
                             writes_discarded + reads_discarded - discarded_before, reset_edge_a));
        end
      end else if (last_write_edge != accept_edge || last_read_edge != accept_edge) begin
        fail_now($sformatf("write and read not accepted at edge %0d", accept_edge));
      end
      if ((returns > returns_before) != (offset > 0 && read_latency <= offset)) begin
        fail_now($sformatf("read accepted %0d cycles before reset edge %0d %s its data", offset,
                           reset_edge_a, (returns > returns_before) ? "returned" : "lost"));
      end
      recover_and_check();
    end

    // Write and read first valid at a+1 and kept valid through the reset.
    // Ready is low from a+1, so both must wait and complete exactly at R.
    site = int'(walk_site(face_cfg[2], 2));
    wait_writes();
    cycles(4);
    discarded_before = writes_discarded + reads_discarded;
    returns_before = returns;
    hold_in_reset = 1'b1;
    write_site(site, spinor_value(seed, site, 300));
    u_fabric.push_read(9'd400, halo_known[400], halo_ref[400]);
    fork
      reset_unit(RESET_CYCLES);
      begin
        cycles(1);
        valid_at_a = {fab_wr_valid, fab_rd_valid};
        cycles(1);
        valid_after_a = {fab_wr_valid, fab_rd_valid};
      end
    join
    wait_ports_open();
    hold_in_reset = 1'b0;
    edge_r = reset_edge_b + 4;
    $display("hxu_tb: write and read valid from edge a+1=%0d, taken at edges %0d and %0d, R=%0d",
             reset_edge_a + 1, last_write_edge, last_read_edge, edge_r);
    if (valid_at_a != 2'b00 || valid_after_a != 2'b11) begin
      fail_now($sformatf("write and read valid %b at edge a and %b at a+1, expected 00 and 11", valid_at_a,
                         valid_after_a));
    end
    if (writes_discarded + reads_discarded != discarded_before) begin
      fail_now($sformatf("%0d transfers taken inside the reset from edge a+1=%0d",
                         writes_discarded + reads_discarded - discarded_before, reset_edge_a + 1));
    end
    if (last_write_edge != edge_r || last_read_edge != edge_r || returns != returns_before + 1) begin
      fail_now($sformatf("write taken at edge %0d, read at edge %0d with %0d returns, %s", last_write_edge,
                         last_read_edge, returns - returns_before,
                         $sformatf("expected both at R=%0d and one return", edge_r)));
    end
    recover_and_check();
  endtask

  task automatic recover_and_check();
    int unused;
    wait_ports_open();
    sparse_writes = 1'b1;
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
    sparse_writes = 1'b0;
    wait_writes();
    wait_links_up();
    run_exchange(8'hFF, unused);
    read_halos(0);
  endtask

  // Resets the unit for the minimum length and presents a write and a read so
  // that both are valid at edge R.
  task automatic reset_at_release(output int completed);
    int site;
    site = int'(walk_site(face_cfg[3], 0));
    fork
      reset_unit(RESET_CYCLES, 1'b1);
      begin
        cycles(RESET_CYCLES);
        completed = writes_done;
        write_site(site, spinor_value(seed, site, 7));
        u_fabric.push_read(9'd500, halo_known[500], halo_ref[500]);
      end
    join
    while (edge_count < reset_edge_b + 6) cycles(1);
  endtask

  // ==========================================================================
  // Test: config
  // ==========================================================================
  localparam logic [9:0] UNLISTED [16] = '{10'h00C, 10'h05F, 10'h07E, 10'h082, 10'h08F, 10'h091,
                                           10'h0FF, 10'h103, 10'h150, 10'h190, 10'h191, 10'h1FF,
                                           10'h200, 10'h2A2, 10'h390, 10'h3FF};

  task automatic test_config();
    int expected;
    int unused;
    int flits_before;
    int drop_seq [2];
    int gap;
    int link;
    int offset;

    loopback = 8'hFF;

    // 8 x 4 x 4 x 4, other parity, other bank masks
    power_up();
    wait_ports_open();
    write_masks(8'h45, 8'h4A);
    configure_lattice(8, 4, 4, 4, 1'b1, 1'b1, 0);
    write_lattice(0, 512, 3);
    wait_writes();
    wait_links_up();
    run_exchange(8'hFF, unused);
    read_halos(0);

    // 4 x 4 x 4 x 4 at site 256 under the default masks
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(4, 4, 4, 4, 1'b1, 1'b0, 256);
    write_lattice(256, 256, 4);
    wait_writes();
    run_exchange(8'hFF, unused);
    read_halos(0);

    // Start with an empty mask
    flits_before = 0;
    for (int l = 0; l < 8; l++) flits_before += data_flits[l];
    expected = done_count + 1;
    start_exchange(8'h00);
    wait_done(expected, 40, unused);
    for (int l = 0; l < 8; l++) flits_before -= data_flits[l];
    if (flits_before != 0) fail_now("data flits sent for a start with an empty mask");

    // Packets to unlisted addresses are dropped
    foreach (UNLISTED[i]) write_register(UNLISTED[i], 16'h0001);

    // Dimension registers swapped between the x and t partitions
    write_dimension(0, 3);
    write_dimension(3, 0);
    wait_writes();
    run_exchange(8'hFF, unused);
    read_halos(0);
    write_dimension(0, 0);
    write_dimension(3, 3);

    // Replay timeout of 40 and 120 cycles on the last flit of both x and y
    // links. The replay follows the timeout register cycle for cycle, so the
    // offset from it must be the same on every link.
    offset = -1;
    for (int d = 0; d < 2; d++) begin
      write_timeout(d, (d == 0) ? 40 : 120);
      write_dimension(d, d);
      wait_writes();
      cycles(100);
      for (int m = 0; m < 2; m++) begin
        drop_seq[m] = (newest_seq[2 * d + m] + walk_length(face_cfg[2 * d + m])) & 127;
        set_fault(2 * d + m, FAULT_DROP, DATA_KIND, drop_seq[m], 1);
      end
      run_exchange(8'(3 << (2 * d)), unused);
      read_halos(0);
      for (int m = 0; m < 2; m++) begin
        link = 2 * d + m;
        gap = replay_gap[link];
        $display("hxu_tb: timeout %0d on %s, last acknowledgment to replay %0d cycles",
                 timeout_cfg[d], LINK_NAME[link], gap);
        if (last_seq[link] != drop_seq[m] || gap < int'(timeout_cfg[d]) ||
            gap > int'(timeout_cfg[d]) + 24) begin
          fail_now($sformatf("replay on %s %0d cycles after the last acknowledgment, timeout %0d",
                             LINK_NAME[link], gap, timeout_cfg[d]));
        end
        if (offset < 0) offset = gap - int'(timeout_cfg[d]);
        if (gap - int'(timeout_cfg[d]) != offset) begin
          fail_now($sformatf("replay on %s %0d cycles after the timeout of %0d, %0d on %s",
                             LINK_NAME[link], gap - int'(timeout_cfg[d]), timeout_cfg[d], offset,
                             LINK_NAME[0]));
        end
      end
      clear_faults();
    end

    // Walks that wrap, and a middle loop longer than 256 on xm
    wrapped_walks();
    expect_no_link_events("config");
    expect_quiet("config", 100, 200);
  endtask

  task automatic wrapped_walks();
    face_t face;
    int unused;

    write_lattice(0, 260, 5);
    for (int l = 0; l < 8; l++) begin
      face = '0;
      face.base = 10'(300 + 20 * l);
      face.stride0 = 10'd1;
      face.stride1 = 10'(2 + l % 3);
      face.stride2 = 10'd7;
      face.count0 = 10'(2 + l % 2);
      face.count1 = 10'd2;
      face.count2 = 10'd1;
      face.origin = 9'(16 * l);
      face.send_count = 10'(walk_sites(face) + 3 + l);
      face_cfg[l] = face;
    end
    face_cfg[1].base = 10'd0;
    face_cfg[1].count0 = 10'd1;
    face_cfg[1].count1 = 10'd257;
    face_cfg[1].stride1 = 10'd1;
    face_cfg[1].origin = 9'd200;
    face_cfg[1].send_count = 10'd260;
    for (int l = 0; l < 8; l++) begin
      face = face_cfg[l];
      face.receive_count = face_cfg[l ^ 1].send_count;
      write_face(l, face);
    end
    wait_writes();
    run_exchange(8'hFF, unused);
    read_halos(0);
  endtask


  // ==========================================================================
  // Test: link_reset_window
  // ==========================================================================
  // The partner's init request is decided by the link port at edge C, one
  // edge after its last beat is sampled on the rx pins, and the start packet
  // leaves the write queue at S, four edges after its acceptance. Each case
  // holds the partner's flits in its PHY and releases them so that C falls at
  // the wanted offset from S.
  localparam int WINDOW_LINK           = 1;
  localparam int WINDOW_FLITS          = 16;
  localparam int WINDOW_PARTNER_ORIGIN = 64;
  localparam int WINDOW_FIRST_ORIGIN   = 256;
  localparam int WINDOW_RESTART_ORIGIN = 320;
  localparam int WINDOW_LEAD           = 16;
  localparam int WINDOW_SETTLE         = 40;

  logic [191:0] window_reference [WINDOW_FLITS];
  string        window_note;
  int           restart_delay = 0;

  // Cycles from the later of the start's acceptance and C to done. The
  // partner is UP within 20 cycles of C: the unit loads its first answer 12
  // cycles after C, the answer's last beat is sampled 5 cycles later, and a
  // PHY flight and the decision follow. It then finishes two loaded flits
  // (8) and confirms each answer that it takes, at most 12 (48), since the
  // unit answers until it takes the first confirm, 31 cycles after the
  // partner is UP at most. The exchange's flits, a PHY flight, the receive
  // path and T_DONE follow.
  function automatic int window_bound();
    return 20 + 8 + 48 + 4 * WINDOW_FLITS + phy_latency + 5 + T_DONE;
  endfunction

  function automatic int later(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic string from_s(input int value);
    return (value < 0) ? $sformatf("S-%0d", -value) : $sformatf("S+%0d", value);
  endfunction

  // Counts the positions at which the partner's flits of one exchange bit
  // differ from the unit's exchange with the given halo origin, missing and
  // extra flits included.
  function automatic int window_partner_errors(input int exch, input int origin);
    int wrong;
    int count;
    count = partner_log_count[exch];
    wrong = (count > WINDOW_FLITS) ? count - WINDOW_FLITS : WINDOW_FLITS - count;
    for (int k = 0; k < WINDOW_FLITS && k < count && k < 64; k++) begin
      if (partner_log_index[exch][k] != 9'(origin + k) ||
          partner_log_half[exch][k] !== window_reference[k]) begin
        if (window_note == "") begin
          window_note = $sformatf("partner flit %0d of exchange bit %0d: index %0d, expected %0d", k,
                                  exch, partner_log_index[exch][k], origin + k);
          if (partner_log_half[exch][k] !== window_reference[k]) begin
            window_note = {window_note, ", other payload"};
          end
        end
        wrong++;
      end
    end
    if (window_note == "" && count != WINDOW_FLITS) begin
      window_note = $sformatf("partner accepted %0d flits of exchange bit %0d, expected %0d", count, exch,
                              WINDOW_FLITS);
    end
    return wrong;
  endfunction

  task automatic window_case(input logic up, input int offset, input int number, output logic passed);
    int link;
    logic [7:0] mask;
    face_t face;
    int site;
    int limit;
    int first_tag;
    int second_tag;
    int clears_before;
    int resets_before;
    int dones_before;
    int starts_before;
    int errors_before;
    int mismatches_before;
    int accept_edge;
    int edge_s;
    int release_edge;
    int last_action;
    int edge_c;
    int event_edge;
    int restart_due;
    int trigger;
    int deadline;
    int expected_dones;
    int dones;
    int done_edges [2];
    int accepted;
    int accept_edges [2];
    logic event_seen;
    logic first_lost;
    logic restarted;
    logic partner_restarted;
    int partner_errors;
    int halo_errors;
    int model_errors;
    string done_text;
    int first;
    int second;

    link = WINDOW_LINK;
    mask = 8'(1 << link);
    sweep_link = link;
    first_tag = 700 + 2 * number;
    second_tag = first_tag + 1;
    window_note = "";

    // Clean state: the unit and both x partners reset together. The partner's
    // plan is set first, so that its generator holds its flits until it starts.
    plan_partner(link, WINDOW_FLITS, WINDOW_PARTNER_ORIGIN, first_tag);
    rx_hold[link] = 1'b1;
    partner_rst_n[1:0] = 2'b11;
    power_up();

    // Exchange bits of the case's first and second exchange of the link, at
    // both ends. A restart after a lost exchange repeats the first.
    first = fabric_count[link] % 2;
    second = 1 - first;
    clears_before = partner_clears[link];
    wait_ports_open();

    face = lattice_face(link, 4, 4, 4, 8, 1'b1, 1'b0, 0);
    face.origin = 9'(WINDOW_FIRST_ORIGIN);
    face.send_count = 10'(WINDOW_FLITS);
    face.receive_count = 10'(WINDOW_FLITS);
    write_face(link, face);
    write_dimension(link / 2, link / 2);
    for (int k = 0; k < WINDOW_FLITS; k++) begin
      site = int'(walk_site(face, k));
      write_site(site, spinor_value(seed, site, 400 + number));
      window_reference[k] = project(site_ref[site], link / 2, link[0]);
    end
    wait_writes();

    // Link UP: brought up, then the partner alone is reset. Link DOWN: the
    // partner has taken the unit's request and answers, behind its own
    // requests held in the PHY.
    if (up) begin
      rx_hold[link] = 1'b0;
      wait_links_up();
      cycles(50);
      rx_hold[link] = 1'b1;
      partner_rst_n[link] = 1'b0;
      cycles(RESET_CYCLES);
      partner_rst_n[link] = 1'b1;
    end else begin
      limit = edge_count + 300;
      while (partner_clears[link] == clears_before) begin
        if (edge_count > limit) begin
          fail_now($sformatf("partner %s took no request of the unit", LINK_NAME[link]));
        end
        cycles(1);
      end
    end
    start_partner(link, WINDOW_FLITS, WINDOW_PARTNER_ORIGIN, first_tag);
    partner_log_count = '{0, 0};
    limit = edge_count + 300;
    while (phy_queued[8 + link] < 4) begin
      if (edge_count > limit) fail_now($sformatf("no partner flit held on %s", LINK_NAME[link]));
      cycles(1);
    end

    // Start accepted at accept_edge, so S = accept_edge + 4. Delivery resumes
    // at release_edge, the last beat of the request is sampled four edges
    // later and decided at the next: C = release_edge + 5.
    resets_before = link_reset_count[link];
    dones_before = done_count;
    starts_before = starts_accepted;
    errors_before = total_errors();
    mismatches_before = read_mismatches;
    accept_edge = edge_count + WINDOW_LEAD;
    edge_s = accept_edge + 4;
    release_edge = edge_s + offset - 5;
    last_action = later(accept_edge - 2, release_edge - 1);
    while (edge_count <= last_action) begin
      if (edge_count == release_edge - 1) begin
        watch_beats = 0;
        watch_edge = 0;
        watch_link = link;
        rx_hold[link] = 1'b0;
      end
      if (edge_count == accept_edge - 2) begin
        push_start(mask);
      end
      cycles(1);
    end

    // The fabric restarts L restart_delay cycles after a link reset event. A
    // restart that meets an exchange which the reset did not end is paired
    // with a second exchange of the partner, once the first is done at both
    // ends.
    event_seen = 1'b0;
    first_lost = 1'b0;
    restarted = 1'b0;
    restart_due = 0;
    partner_restarted = 1'b0;
    expected_dones = 1;
    dones = 0;
    done_edges = '{0, 0};
    accepted = 0;
    accept_edges = '{0, 0};
    event_edge = 0;
    deadline = edge_s + restart_delay + 3 * window_bound() + 100;
    forever begin
      while (starts_accepted > starts_before + accepted) begin
        if (accepted < 2) accept_edges[accepted] = start_edge;
        accepted++;
      end
      while (done_count > dones_before + dones) begin
        if (dones < 2) done_edges[dones] = done_edge;
        dones++;
      end
      // The clear reaches the memory partition one edge after the event is
      // sampled, and a start leaving the queue at that edge comes after it.
      if (!event_seen && link_reset_count[link] != resets_before) begin
        event_seen = 1'b1;
        event_edge = link_reset_edge[link];
        first_lost = event_edge + 1 > edge_s;
        restart_due = edge_count + restart_delay;
        expected_dones = 2;
      end
      if (event_seen && !restarted && edge_count >= restart_due) begin
        write_register(10'(16 * link + 8), 16'(WINDOW_RESTART_ORIGIN));
        push_start(mask);
        restarted = 1'b1;
      end
      if (event_seen && !first_lost && !partner_restarted && dones >= 1 &&
          partner_log_count[first] >= WINDOW_FLITS) begin
        start_partner(link, WINDOW_FLITS, WINDOW_PARTNER_ORIGIN, second_tag);
        partner_restarted = 1'b1;
      end
      if (dones >= expected_dones &&
          partner_log_count[(event_seen && !first_lost) ? second : first] >= WINDOW_FLITS) begin
        break;
      end
      if (edge_count > deadline) begin
        break;
      end
      cycles(1);
    end
    cycles(WINDOW_SETTLE);

    // Case timing as reached
    edge_c = watch_edge + 1;
    if (accept_edges[0] != accept_edge || watch_edge == 0 ||
        watch_first_beat != init_first_beat(KIND_INIT_REQUEST) || edge_c != edge_s + offset) begin
      window_note = $sformatf("case missed its timing: start accepted at %0d (planned %0d), %s",
                              accept_edges[0], accept_edge,
                              $sformatf("first flit %h with its last beat at %0d, C at %s", watch_first_beat,
                                        watch_edge, from_s(edge_c - edge_s)));
    end
    if (link_reset_count[link] - resets_before > 1 && window_note == "") begin
      window_note = $sformatf("%0d link reset events", link_reset_count[link] - resets_before);
    end

    // Done count and bound
    if (dones != expected_dones && window_note == "") begin
      window_note = $sformatf("%0d done events, expected %0d", dones, expected_dones);
    end
    trigger = later(accept_edge, edge_c);
    if (dones >= 1 && done_edges[0] > trigger + window_bound() && window_note == "") begin
      window_note = $sformatf("first done %0d cycles after edge %0d", done_edges[0] - trigger, trigger);
    end
    trigger = later(later(accept_edges[1], done_edges[0]), edge_c);
    if (dones >= 2 && done_edges[1] > trigger + window_bound() && window_note == "") begin
      window_note = $sformatf("restart done %0d cycles after edge %0d", done_edges[1] - trigger, trigger);
    end

    // Partner flits: each partner exchange equals the unit exchange paired
    // with it, flit by flit
    if (event_seen && !first_lost) begin
      partner_errors = window_partner_errors(first, WINDOW_FIRST_ORIGIN) +
                       window_partner_errors(second, WINDOW_RESTART_ORIGIN);
    end else begin
      partner_errors = window_partner_errors(first, event_seen ? WINDOW_RESTART_ORIGIN : WINDOW_FIRST_ORIGIN) +
                       partner_log_count[second];
    end

    // Halos of the partner's last exchange
    for (int k = 0; k < WINDOW_FLITS; k++) begin
      u_fabric.push_read(9'(WINDOW_PARTNER_ORIGIN + k), 1'b1,
                         partner_half(seed, partner_restarted ? second_tag : first_tag, k));
    end
    limit = edge_count + 500;
    cycles(2);
    while (reads_pending != 0) begin
      if (edge_count > limit) fail_now("halo reads not returned within 500 cycles");
      cycles(1);
    end
    halo_errors = read_mismatches - mismatches_before;
    if (halo_errors != 0 && window_note == "") begin
      window_note = $sformatf("%0d halo slots read wrong", halo_errors);
    end
    model_errors = total_errors() - errors_before;
    if (model_errors != 0 && window_note == "") begin
      window_note = "a model check failed (see the error above)";
    end

    passed = window_note == "";
    done_text = "none";
    if (dones >= 1) done_text = from_s(done_edges[0] - edge_s);
    if (dones >= 2) done_text = {done_text, " ", from_s(done_edges[1] - edge_s)};
    $display("hxu_tb: window %s C=%s S=%0d: event %s, done %s, partner %0d+%0d flits, %s %s",
             up ? "UP  " : "DOWN", from_s(edge_c - edge_s), edge_s,
             event_seen ? from_s(event_edge - edge_s) : "none", done_text, partner_log_count[first],
             partner_log_count[second],
             $sformatf("mismatches %0d partner %0d halo,", partner_errors, halo_errors),
             passed ? "pass" : "FAIL");
    if (!passed) begin
      $display("hxu_tb:   %s", window_note);
    end
    rx_hold[link] = 1'b0;
  endtask

  task automatic test_link_reset_window();
    logic passed;
    int number;
    int failed;
    string wrong;
    string state_name;

    loopback = 8'hFC;
    sweep_mode = 1'b1;
    void'($value$plusargs("restart_delay=%d", restart_delay));
    $display("hxu_tb: link %s, %0d flits each way, restart %0d cycles after a link reset event",
             LINK_NAME[WINDOW_LINK], WINDOW_FLITS, restart_delay);
    $display("hxu_tb: done bound %0d cycles after the later of the start's acceptance and C", window_bound());
    number = 0;
    failed = 0;
    wrong = "";
    for (int state = 0; state < 2; state++) begin
      for (int offset = -6; offset <= 6; offset++) begin
        window_case(state == 1, offset, number, passed);
        number++;
        if (!passed) begin
          state_name = "DOWN";
          if (state == 1) state_name = "UP";
          if (failed != 0) wrong = {wrong, ","};
          wrong = {wrong, " ", state_name, " C=", from_s(offset)};
          failed++;
        end
      end
    end
    if (failed != 0) begin
      fail_now($sformatf("link_reset_window: %0d of %0d cases wrong:%s", failed, number, wrong));
    end
  endtask


  // ==========================================================================
  // Unit exchanges against partner nodes
  // ==========================================================================
  // The unit and the partner nodes are reset together, so that every link
  // starts at sequence number 0.
  task automatic node_bring_up(input logic [7:0] partners);
    node_mode = 1'b1;
    node_round++;
    clear_faults();
    loopback = ~partners;
    for (int l = 0; l < 8; l++) begin
      plan_partner(l, 0, 0, 0);
      partner_receive[l] = -1;
      node_planned[l] = 0;
      node_origin[l] = 0;
      node_hold[l] = 1'b0;
      node_current[l] = -1;
      node_last_done[l] = -1;
      node_lost[l] = 0;
      unit_origin[l] = 0;
      partner_last_ack[l] = -1;
      last_nak_ack[l] = -1;
      for (int s = 0; s < 512; s++) node_halo[l][s] = '0;
    end
    phy_credit_gap = '{default: 0};
    phy_blackout = '0;
    fault_beat = '{default: 0};

    partner_rst_n = partners;
    power_up();
    wait_ports_open();
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
    write_lattice(0, 512, 1);
    wait_writes();
    wait_links_up();
  endtask

  // Face L of the unit for exchange number, with fresh spinors on its walk
  task automatic unit_prepare(input int link, input int number);
    face_t face;
    int site;
    face = lattice_face(link, 4, 4, 4, 8, 1'b1, 1'b0, 0);
    face.origin = 9'(unit_origin[link]);
    face.send_count = 10'(unit_send[link][number]);
    face.receive_count = 10'(node_send[link][number]);
    write_face(link, face);
    for (int k = 0; k < unit_send[link][number]; k++) begin
      site = int'(walk_site(face, k));
      write_site(site, spinor_value(seed, site, 1000 + 128 * node_round + 16 * link + number));
      unit_ref[link][number][k] = project(site_ref[site], int'(dim_cfg[link / 2]), link[0]);
    end
  endtask

  task automatic wait_unit_done(input int expected, input int limit_cycles, input int number);
    int limit;
    limit = edge_count + limit_cycles;
    while (done_count < expected) begin
      if (edge_count > limit) begin
        fail_now($sformatf("unit not done with exchange %0d within %0d cycles of its start", number,
                           limit_cycles));
      end
      cycles(1);
    end
    if (done_count > expected) begin
      fail_now($sformatf("%0d done events for %0d starts", done_count, expected));
    end
  endtask

  // Reads return in request order, so each return is matched against the
  // oldest read in check_reads. A read before the unit's start of an exchange
  // must not find the partner's flit of it, and a read after a unit reset
  // must find every flit that the partner saw acknowledged.
  localparam int READ_DONE  = 0;
  localparam int READ_EARLY = 1;
  localparam int READ_ACKED = 2;

  typedef struct packed {
    logic [8:0] slot;
    int         link;
    int         number;
    int         k;
    int         kind;
  } node_read_t;

  node_read_t check_reads [$];

  function automatic string partner_flit_name(input int link, input int k, input logic [191:0] half);
    for (int j = 0; j < NODE_EXCHANGES; j++) begin
      if (half === partner_half(seed, node_tag(link, j), k)) begin
        return $sformatf("flit %0d of the partner's exchange %0d", k, j);
      end
    end
    return "no flit of the partner";
  endfunction

  always @(posedge core_clk) begin
    node_read_t read;
    if (node_mode && seen_rvalid && check_reads.size() > 0) begin
      read = check_reads.pop_front();
      if (read.kind == READ_EARLY) begin
        if (seen_rdata === partner_half(seed, node_tag(read.link, read.number), read.k)) begin
          fail_now($sformatf("halo slot %0d of %s holds flit %0d of the partner's exchange %0d before the unit started it",
                             read.slot, LINK_NAME[read.link], read.k, read.number));
        end
      end else if (seen_rdata !== partner_half(seed, node_tag(read.link, read.number), read.k)) begin
        if (read.kind == READ_ACKED) begin
          fail_now($sformatf("halo slot %0d of %s holds %s after a unit reset, expected flit %0d of exchange %0d, %s",
                             read.slot, LINK_NAME[read.link], partner_flit_name(read.link, read.k, seen_rdata), read.k,
                             read.number, "which the partner saw acknowledged"));
        end
        fail_now($sformatf("halo slot %0d holds %s, expected flit %0d of its exchange %0d", read.slot,
                           partner_flit_name(read.link, read.k, seen_rdata), read.k, read.number));
      end
    end
  end

  task automatic unit_check_halos(input int link, input int number, input int kind = READ_DONE,
                                  input int count = -1);
    int limit;
    if (count < 0) count = node_send[link][number];
    for (int k = 0; k < count; k++) begin
      u_fabric.push_read(9'(node_origin[link] + k), 1'b0, '0);
      check_reads.push_back({9'(node_origin[link] + k), link, number, k, kind});
    end
    limit = edge_count + 500;
    cycles(2);
    while (reads_pending != 0) begin
      if (edge_count > limit) fail_now("halo reads not returned within 500 cycles");
      cycles(1);
    end
  endtask

  // The fabric runs exchange number on mask. After done it reads the halos of
  // every link that was not reset, and starts the exchange again on the links
  // that a link reset event reported lost. unit_run leaves out the writes of
  // faces and spinors, for a fabric that made them earlier.
  task automatic unit_exchange(input logic [7:0] mask, input int number, input int limit_cycles);
    unit_prepare_mask(mask, number);
    unit_run(mask, number, limit_cycles);
  endtask

  // Faces of different dimensions share edge sites, so the reference flits
  // are taken again once the spinors of every face in the mask are written.
  task automatic unit_prepare_mask(input logic [7:0] mask, input int number);
    for (int l = 0; l < 8; l++) begin
      if (mask[l]) unit_prepare(l, number);
    end
    for (int l = 0; l < 8; l++) begin
      if (!mask[l]) continue;
      for (int k = 0; k < unit_send[l][number]; k++) begin
        unit_ref[l][number][k] = project(site_ref[walk_site(face_cfg[l], k)], int'(dim_cfg[l / 2]), l[0]);
      end
    end
  endtask

  task automatic unit_run(input logic [7:0] mask, input int number, input int limit_cycles);
    logic [7:0] start_mask;
    logic [7:0] lost;
    int resets_before [8];
    int expected;

    start_mask = mask;
    forever begin
      resets_before = link_reset_count;
      expected = done_count + 1;
      push_start(start_mask);
      wait_unit_done(expected, limit_cycles, number);
      lost = 8'h00;
      for (int l = 0; l < 8; l++) begin
        if (start_mask[l] && link_reset_count[l] != resets_before[l]) lost[l] = 1'b1;
      end
      $display("hxu_tb: unit done with exchange %0d on mask %h at edge %0d, %0d cycles, links lost %h",
               number, start_mask, done_edge, done_edge - start_edge, lost);
      for (int l = 0; l < 8; l++) begin
        if (start_mask[l] && !lost[l]) unit_check_halos(l, number);
      end
      if (lost == 8'h00) break;
      start_mask = lost;
    end
  endtask

  // ==========================================================================
  // Test: lost_beat
  // ==========================================================================
  // The PHY towards the unit loses beat 2 of the partner's flit with seq 4 and
  // keeps the unit's credit for it. The unit's receiver must find the
  // partner's framing on a later flit, and the NAK's replay complete the
  // exchange.
  localparam int LOST_BEAT_LINK  = 1;
  localparam int LOST_BEAT_FLITS = 50;
  localparam int LOST_BEAT_BOUND = 600;

  task automatic test_lost_beat();
    int link;
    int errors_before;
    int naks_before;
    int resets_before [8];

    link = LOST_BEAT_LINK;
    node_bring_up(8'h03);
    node_origins(link, 64, 256);
    node_plan(link, 0, LOST_BEAT_FLITS, LOST_BEAT_FLITS);
    wait_writes();

    fault_beat[8 + link] = 2;
    set_fault(8 + link, FAULT_DROP_BEAT, DATA_KIND, 4, 1);
    errors_before = link_error_count;
    naks_before = nak_flits[link];
    resets_before = link_reset_count;
    fork
      unit_exchange(8'(1 << link), 0, LOST_BEAT_BOUND);
      begin
        cycles(4);
        node_start(link, 0);
        wait_node_done(link, 0, LOST_BEAT_BOUND);
      end
    join
    if (fault_done[8 + link] != fault_request[8 + link]) fail_now("beat of seq 4 not dropped");
    $display("hxu_tb: %s sent %0d NAKs, the last with ack %0d, %0d link error events", LINK_NAME[link],
             nak_flits[link] - naks_before, last_nak_ack[link], link_error_count - errors_before);
    if (nak_flits[link] == naks_before || last_nak_ack[link] != 4) begin
      fail_now($sformatf("%s sent %0d NAKs, the last with ack %0d, expected ack 4", LINK_NAME[link],
                         nak_flits[link] - naks_before, last_nak_ack[link]));
    end
    if (link_error_count == errors_before) fail_now("no link error event for the lost beat");
    clear_faults();
    for (int l = 0; l < 8; l++) begin
      if (link_reset_count[l] != resets_before[l]) fail_now($sformatf("link reset event on %s", LINK_NAME[l]));
    end
  endtask

  // ==========================================================================
  // Test: partner_reset_ahead
  // ==========================================================================
  // Exchange 0 sends 24 half-spinors on xm and receives 2, with the PHY towards
  // the partner granting one credit every 8 cycles. The partner node is reset
  // for 64 cycles once it has acknowledged 19 of the 24, and then starts
  // exchange 0 again. The unit must report the lost link, and both ends must
  // complete exchange 0 and then exchange 1 (6 each way) with each other's
  // half-spinors of the same exchange.
  localparam int AHEAD_LINK  = 1;
  localparam int AHEAD_BOUND = 2000;
  localparam int AHEAD_GAP   = 8;

  task automatic test_partner_reset_ahead();
    int link;
    int resets_before;
    int dones_before;

    link = AHEAD_LINK;
    node_bring_up(8'h03);
    node_origins(link, 64, 256);
    node_plan(link, 0, 2, 24);
    node_plan(link, 1, 6, 6);
    wait_writes();
    phy_credit_gap[link] = AHEAD_GAP;
    resets_before = link_reset_count[link];
    dones_before = done_count;

    fork
      begin
        unit_exchange(8'(1 << link), 0, AHEAD_BOUND);
        unit_exchange(8'(1 << link), 1, AHEAD_BOUND);
      end
      begin
        cycles(4);
        node_start(link, 0);
        wait_partner_ack(link, 19, AHEAD_BOUND);
        if (done_count != dones_before) begin
          fail_now($sformatf("unit done with exchange 0 at edge %0d, before the partner acknowledged all 24 flits",
                             done_edge));
        end
        $display("hxu_tb: partner %s acknowledged 19 of 24 by edge %0d", LINK_NAME[link], edge_count);
        node_reset(link, 64);
        wait_node_done(link, 0, AHEAD_BOUND);
        wait_node_done(link, 1, AHEAD_BOUND);
      end
    join
    phy_credit_gap[link] = 0;
    if (link_reset_count[link] - resets_before != 1) begin
      fail_now($sformatf("%0d link reset events on %s, expected 1", link_reset_count[link] - resets_before,
                         LINK_NAME[link]));
    end
  endtask

  // ==========================================================================
  // Test: partner_reset_done
  // ==========================================================================
  // Exchange 0 runs on xp and xm, 8 each way. The xm partner node completes
  // its part, is reset with its halos kept, and then runs exchange 1. The xp
  // partner holds its data until then. Exchange 0 is complete on xm at the
  // unit, so the clear must cost no exchange, and every later exchange must
  // pair with the partner's exchange of the same number.
  localparam int DONE_LINK  = 1;
  localparam int DONE_OTHER = 0;
  localparam int DONE_BOUND = 1500;

  task automatic test_partner_reset_done();
    int link;
    int other;

    link = DONE_LINK;
    other = DONE_OTHER;
    node_bring_up(8'h03);
    node_origins(link, 64, 256);
    node_origins(other, 0, 320);
    for (int n = 0; n < 3; n++) node_plan(link, n, 8, 8);
    node_plan(other, 0, 8, 8);
    node_hold[link] = 1'b1;
    wait_writes();

    fork
      begin
        unit_exchange(8'(1 << link) | 8'(1 << other), 0, DONE_BOUND);
        unit_exchange(8'(1 << link), 1, DONE_BOUND);
        unit_exchange(8'(1 << link), 2, DONE_BOUND);
      end
      begin
        cycles(4);
        node_start(link, 0);
        wait_node_done(link, 0, DONE_BOUND);
        wait_partner_ack(link, 8, 200);
        cycles(20);
        node_hold[link] = 1'b0;
        node_reset(link, 64);
        cycles(150);
        node_start(other, 0);
        wait_node_done(other, 0, DONE_BOUND);
        wait_node_done(link, 2, 3 * DONE_BOUND);
      end
    join
  endtask

  // ==========================================================================
  // Test: empty_exchange
  // ==========================================================================
  // After exchange 0 (8 each way, halo slots 0 to 7) the partner runs
  // exchange 1 with both counts 0 on xm and exchange 2 with 8 flits towards
  // the unit, before the unit starts either. Those flits must wait for the
  // unit's exchange 2, and the halos of exchange 0 stay until then.
  localparam int EMPTY_LINK  = 1;
  localparam int EMPTY_BOUND = 1000;
  localparam int EMPTY_WAIT  = 300;

  task automatic test_empty_exchange();
    int link;
    int first_done;

    link = EMPTY_LINK;
    node_bring_up(8'h03);
    node_origins(link, 0, 256);
    node_plan(link, 0, 8, 8);
    node_plan(link, 1, 0, 0);
    node_plan(link, 2, 8, 0);
    node_hold[link] = 1'b1;
    wait_writes();

    fork
      unit_exchange(8'(1 << link), 0, EMPTY_BOUND);
      begin
        cycles(4);
        node_start(link, 0);
        wait_node_done(link, 0, EMPTY_BOUND);
      end
    join

    // Partner runs ahead by two exchanges
    first_done = done_count;
    node_hold[link] = 1'b0;
    node_start(link, 1);
    wait_node_done(link, 1, 40);
    cycles(EMPTY_WAIT);
    if (done_count != first_done) fail_now("done event without a start");
    unit_check_halos(link, 0);

    // Exchange 1 must not take the waiting flits
    unit_exchange(8'(1 << link), 1, 60);
    cycles(50);
    unit_check_halos(link, 0);

    unit_exchange(8'(1 << link), 2, EMPTY_BOUND);
    wait_node_done(link, 2, EMPTY_BOUND);
  endtask


  // ==========================================================================
  // Test: partner_reset_after_done
  // ==========================================================================
  // Exchange n sends 40 half-spinors on xm and receives 2, which the unit's
  // data flits acknowledge early. The PHY towards the partner grants a credit
  // every 8 cycles, so the partner is idle when the unit's 40th flit arrives
  // and loads the acknowledgment-only flit for it at the edge T at which it
  // takes that flit. Its part of n is then complete and its node reports done.
  // The partner is reset from T+2, so the first beat of that flit alone
  // reaches the PHY. With lose_ack the PHY loses the whole flit instead and
  // the reset comes 30 cycles later. After its reset the partner runs n+1,
  // with new half-spinors for the same slots.
  localparam int AFTER_LINK    = 1;
  localparam int AFTER_SEND    = 40;
  localparam int AFTER_RECEIVE = 2;
  localparam int AFTER_GAP     = 8;
  localparam int AFTER_DELAY   = 30;
  localparam int AFTER_RESET   = 64;
  localparam int AFTER_DONE    = 60;
  localparam int AFTER_BOUND   = 3000;

  // The partners' requests clear the unit's links long before the unit's
  // fabric writes the counts, and no answer may go out before the write.
  localparam int AFTER_COUNT_DELAY = 100;

  // Each link partition has a port for +mu and one for -mu. The cases on xm
  // reach only the -mu port, so those that need the init logic of a +mu port
  // run on xp as well.
  localparam int PLUS_LINK = 0;

  // Partners on both links of the partition of link, loopback elsewhere
  function automatic logic [7:0] partition_partners(input int link);
    return 8'(3 << (link - link % 2));
  endfunction

  task automatic wait_partner_received(input int link, input int count, input int limit_cycles);
    int limit;
    limit = edge_count + limit_cycles;
    while (partner_part_received[link] < count) begin
      if (edge_count > limit) begin
        fail_now($sformatf("partner %s received %0d of %0d flits in %0d cycles", LINK_NAME[link],
                           partner_part_received[link], count, limit_cycles));
      end
      cycles(1);
    end
  endtask

  task automatic partner_reset_after_done(input int number, input logic lose_ack);
    int link;
    logic [7:0] mask;
    int resets_before;
    int take_edge;
    int last_beat_edge;
    int release_edge;
    int number_done_edge;
    int expected;
    string case_name;

    link = AFTER_LINK;
    mask = 8'(1 << link);
    case_name = lose_ack ? "partner_reset_after_done_lost_ack" : "partner_reset_after_done";
    count_write_delay = AFTER_COUNT_DELAY;
    node_bring_up(8'h03);
    count_write_delay = 0;
    node_origins(link, 64, 256);
    for (int n = 0; n < number; n++) node_plan(link, n, 8, 8);
    node_plan(link, number, AFTER_RECEIVE, AFTER_SEND);
    node_plan(link, number + 1, AFTER_RECEIVE, AFTER_SEND);
    node_hold[link] = 1'b1;
    wait_writes();
    resets_before = link_reset_count[link];
    release_edge = 0;
    number_done_edge = 0;

    fork
      begin
        for (int n = 0; n < number; n++) unit_exchange(mask, n, AFTER_BOUND);
        phy_credit_gap[link] = AFTER_GAP;
        unit_prepare(link, number);
        expected = done_count + 1;
        push_start(mask);
        wait_unit_done(expected, AFTER_BOUND, number);
        number_done_edge = done_edge;
        if (link_reset_count[link] != resets_before) begin
          fail_now($sformatf("%s: link reset event on %s in exchange %0d, whose part the partner completed",
                             case_name, LINK_NAME[link], number));
        end
        unit_check_halos(link, number);
        phy_credit_gap[link] = 0;
        unit_exchange(mask, number + 1, AFTER_BOUND);
      end
      begin
        for (int n = 0; n < number; n++) begin
          cycles(4);
          node_start(link, n);
          wait_node_done(link, n, AFTER_BOUND);
        end
        cycles(4);
        node_start(link, number);

        // Only the acknowledgment of the last flit is lost in the PHY
        if (lose_ack) begin
          wait_partner_received(link, AFTER_SEND - 1, AFTER_BOUND);
          cycles(4);
          set_fault(8 + link, FAULT_DROP, ACK_KIND, -1, 1);
        end
        wait_partner_received(link, AFTER_SEND, AFTER_BOUND);
        take_edge = edge_count;
        last_beat_edge = data_last_edge[link];
        if (!(partner_tx_valid[link] && partner_tx_data[link][2:0] == KIND_ACK &&
              partner_tx_position[link] == 1)) begin
          fail_now($sformatf("%s missed its timing: no acknowledgment-only flit from partner %s at edge %0d",
                             case_name, LINK_NAME[link], take_edge));
        end
        if (!partner_part_done[link] || partner_part_lost[link]) begin
          fail_now($sformatf("%s missed its timing: partner %s not done with exchange %0d at edge %0d",
                             case_name, LINK_NAME[link], number, take_edge));
        end
        $display("hxu_tb: %s flit %0d: last beat at edge %0d, taken by the partner at edge %0d", LINK_NAME[link],
                 AFTER_SEND, last_beat_edge, take_edge);
        cycles(lose_ack ? 1 + AFTER_DELAY : 1);
        if (lose_ack && fault_done[8 + link] != fault_request[8 + link]) begin
          fail_now($sformatf("%s missed its timing: the acknowledgment of flit %0d was not lost", case_name,
                             AFTER_SEND));
        end
        node_reset(link, AFTER_RESET);
        release_edge = edge_count;
        node_start(link, number + 1);
        wait_node_done(link, number + 1, AFTER_BOUND);
      end
    join
    clear_faults();

    if (link_reset_count[link] != resets_before) begin
      fail_now($sformatf("%s: %0d link reset events on %s, none expected", case_name,
                         link_reset_count[link] - resets_before, LINK_NAME[link]));
    end
    $display("hxu_tb: unit done with exchange %0d %0d cycles after the partner left its reset", number,
             number_done_edge - release_edge);
    if (number_done_edge - release_edge > AFTER_DONE) begin
      fail_now($sformatf("%s: unit done with exchange %0d %0d cycles after the partner left its reset, bound %0d",
                         case_name, number, number_done_edge - release_edge, AFTER_DONE));
    end
  endtask

  task automatic test_partner_reset_after_done();
    partner_reset_after_done(2, 1'b0);
  endtask

  task automatic test_partner_reset_after_done_lost_ack();
    partner_reset_after_done(0, 1'b1);
  endtask

  // ==========================================================================
  // Test: unit_reset_after_done
  // ==========================================================================
  // Exchange n sends 2 half-spinors on xm and receives 40. From the edge
  // after the partner loads its 40th data flit, every beat towards the
  // partner is lost in the PHY. The unit's part completes and it reports done
  // while the partner lacks the acknowledgment of its last flits. The unit is
  // then reset for 64 cycles, and its fabric writes the registers and spinors
  // again and starts n+1 first.
  localparam int REVERSE_LINK    = 1;
  localparam int REVERSE_NUMBER  = 3;
  localparam int REVERSE_SEND    = 2;
  localparam int REVERSE_RECEIVE = 40;
  localparam int REVERSE_RESET   = 64;
  localparam int REVERSE_BOUND   = 3000;

  task automatic test_unit_reset_after_done();
    int link;
    int number;
    logic [7:0] mask;
    int expected;
    int loads_before;
    int resets_before;
    int blackout_edge;

    link = REVERSE_LINK;
    number = REVERSE_NUMBER;
    mask = 8'(1 << link);
    node_bring_up(8'h03);
    node_origins(link, 64, 256);
    for (int n = 0; n < number; n++) node_plan(link, n, 8, 8);
    node_plan(link, number, REVERSE_RECEIVE, REVERSE_SEND);
    node_plan(link, number + 1, REVERSE_RECEIVE, REVERSE_SEND);
    node_hold[link] = 1'b1;
    wait_writes();
    resets_before = link_reset_count[link];
    blackout_edge = 0;

    fork
      begin
        for (int n = 0; n < number; n++) unit_exchange(mask, n, REVERSE_BOUND);
        unit_prepare(link, number);
        expected = done_count + 1;
        push_start(mask);
        wait_unit_done(expected, REVERSE_BOUND, number);
        $display("hxu_tb: unit done with exchange %0d at edge %0d, partner %s lacks %0d acknowledgments",
                 number, done_edge, LINK_NAME[link], partner_unacked[link]);
        if (blackout_edge == 0 || partner_unacked[link] == 0 || node_last_done[link] >= number) begin
          fail_now($sformatf("unit_reset_after_done missed its setup: partner %s %s at the unit's done",
                             LINK_NAME[link], (blackout_edge == 0) ? "still reached by the unit" :
                             "has every acknowledgment"));
        end

        // Unit, fabric and PHYs reset; the halos of n stay
        phy_blackout[link] = 1'b0;
        reset_unit(REVERSE_RESET);
        wait_ports_open();
        write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
        configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
        write_lattice(0, 512, 2);
        wait_writes();
        unit_check_halos(link, number);
        unit_exchange(mask, number + 1, REVERSE_BOUND);
      end
      begin
        for (int n = 0; n < number; n++) begin
          cycles(4);
          node_start(link, n);
          wait_node_done(link, n, REVERSE_BOUND);
        end
        cycles(4);
        loads_before = partner_data_loads[link];
        node_start(link, number);
        while (partner_data_loads[link] < loads_before + REVERSE_RECEIVE) cycles(1);
        phy_blackout[link] = 1'b1;
        blackout_edge = edge_count;
        $display("hxu_tb: partner %s loaded its last flit of exchange %0d at edge %0d", LINK_NAME[link], number,
                 blackout_edge);
        wait_node_done(link, number, REVERSE_BOUND);
        node_start(link, number + 1);
        wait_node_done(link, number + 1, REVERSE_BOUND);
      end
    join

    if (link_reset_count[link] != resets_before) begin
      fail_now($sformatf("unit_reset_after_done: %0d link reset events on %s, none expected",
                         link_reset_count[link] - resets_before, LINK_NAME[link]));
    end
    if (node_lost[link] != 0) begin
      fail_now($sformatf("unit_reset_after_done: partner %s lost its part of an exchange", LINK_NAME[link]));
    end
  endtask


  // ==========================================================================
  // Test: unit_reset_lost_ack
  // ==========================================================================
  // Exchange n runs as in partner_reset_after_done_lost_ack: the partner's part
  // is complete and the PHY loses its acknowledgment-only flit for the unit's
  // 40th flit. The unit is reset 30 cycles later instead of the partner. Its
  // fabric writes count n and starts n first. The partner's answer carries
  // n+1, so the unit must count its part of n complete without sending a
  // flit, report done and pair n+1 with the partner. In the first case the
  // answer is kept from the link's bring-up until the start, and the partner
  // starts n+1 after the unit's done of n. In the second the partner's flits
  // wait in the PHY until after the start, which then takes the answer in
  // flight. In the third the partner starts n+1 during the unit's reset, the
  // unit's request loses it at the partner, and the partner sends it again
  // while the unit still writes its spinors for n. The second case runs on
  // xp as well.
  localparam int LOST_ACK_CASES                = 3;
  localparam int LOST_ACK_NUMBER [LOST_ACK_CASES] = '{3, 2, 1};
  localparam int LOST_ACK_BOUND                = 40;

  task automatic unit_reset_lost_ack(input int link, input int number, input logic late_answer,
                                     input logic partner_early);
    logic [7:0] mask;
    int expected;
    int resets_before;
    int flits_before;
    int release_edge;
    int done_wait;
    int clears_before;
    logic reset_due;
    logic unit_done;
    string case_name;

    mask = 8'(1 << link);
    case_name = $sformatf("unit_reset_lost_ack on %s", LINK_NAME[link]);
    node_bring_up(8'h03);
    node_origins(link, 64, 256);
    for (int n = 0; n < number; n++) node_plan(link, n, 8, 8);
    node_plan(link, number, AFTER_RECEIVE, AFTER_SEND);
    node_plan(link, number + 1, AFTER_RECEIVE, AFTER_SEND);
    node_hold[link] = 1'b1;
    wait_writes();
    resets_before = link_reset_count[link];
    reset_due = 1'b0;
    unit_done = 1'b0;
    release_edge = 0;

    fork
      begin
        for (int n = 0; n < number; n++) unit_exchange(mask, n, AFTER_BOUND);
        phy_credit_gap[link] = AFTER_GAP;
        unit_prepare(link, number);
        expected = done_count + 1;
        push_start(mask);
        while (!reset_due) begin
          if (done_count >= expected) begin
            fail_now($sformatf("%s missed its timing: unit done with exchange %0d before its reset",
                               case_name, number));
          end
          cycles(1);
        end

        // Unit reset; its fabric starts n again
        phy_credit_gap[link] = 0;
        rx_hold[link] = late_answer;
        reset_unit(AFTER_RESET);
        flits_before = data_flits[link];
        wait_ports_open();
        write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
        configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
        if (!late_answer) write_lattice(0, 512, 2);
        unit_prepare(link, number);
        expected = done_count + 1;
        push_start(mask);
        if (late_answer) begin
          while (starts_accepted == starts_at_reset) cycles(1);
          cycles(10);
          if (done_count >= expected) begin
            fail_now($sformatf("%s: unit done with exchange %0d before the partner's answer reached it",
                               case_name, number));
          end
          release_edge = edge_count;
          rx_hold[link] = 1'b0;
        end
        wait_unit_done(expected, AFTER_BOUND, number);
        unit_done = 1'b1;
        done_wait = done_edge - later(start_edge, release_edge);
        $display("hxu_tb: unit done again with exchange %0d at edge %0d, %0d cycles after %s", number, done_edge,
                 done_wait, late_answer ? "the partner's answer was let through" : "the start");
        if (done_wait > LOST_ACK_BOUND) begin
          fail_now($sformatf("%s: unit done with exchange %0d after %0d cycles, bound %0d", case_name,
                             number, done_wait, LOST_ACK_BOUND));
        end
        if (data_flits[link] != flits_before) begin
          fail_now($sformatf("%s: %s sent %0d data flits of exchange %0d after the reset", case_name,
                             LINK_NAME[link], data_flits[link] - flits_before, number));
        end
        if (late_answer) write_lattice(0, 512, 2);
        unit_check_halos(link, number);
        unit_exchange(mask, number + 1, AFTER_BOUND);
      end
      begin
        for (int n = 0; n < number; n++) begin
          cycles(4);
          node_start(link, n);
          wait_node_done(link, n, AFTER_BOUND);
        end
        cycles(4);
        node_start(link, number);
        wait_partner_received(link, AFTER_SEND - 1, AFTER_BOUND);
        cycles(4);
        set_fault(8 + link, FAULT_DROP, ACK_KIND, -1, 1);
        wait_partner_received(link, AFTER_SEND, AFTER_BOUND);
        if (!(partner_tx_valid[link] && partner_tx_data[link][2:0] == KIND_ACK &&
              partner_tx_position[link] == 1 && partner_part_done[link] && !partner_part_lost[link])) begin
          fail_now($sformatf("%s missed its timing: partner %s not done with an %s at edge %0d", case_name,
                             LINK_NAME[link], "acknowledgment-only flit leaving", edge_count));
        end
        clears_before = partner_clears[link];
        cycles(1 + AFTER_DELAY);
        if (fault_done[8 + link] != fault_request[8 + link]) begin
          fail_now($sformatf("%s missed its timing: the acknowledgment of the last flit was not lost", case_name));
        end
        reset_due = 1'b1;
        if (partner_early) begin
          cycles(8);
        end else if (late_answer) begin
          while (partner_clears[link] == clears_before || !partner_up[link]) cycles(1);
        end else begin
          while (!unit_done) cycles(1);
        end
        node_start(link, number + 1);
        wait_node_done(link, number + 1, AFTER_BOUND);
      end
    join
    clear_faults();
    rx_hold[link] = 1'b0;

    if (link_reset_count[link] != resets_before) begin
      fail_now($sformatf("%s: %0d link reset events on %s, none expected", case_name,
                         link_reset_count[link] - resets_before, LINK_NAME[link]));
    end
    if (node_lost[link] != int'(partner_early)) begin
      fail_now($sformatf("%s: partner %s lost %0d exchanges, expected %0d", case_name, LINK_NAME[link],
                         node_lost[link], partner_early));
    end
  endtask

  task automatic test_unit_reset_lost_ack();
    unit_reset_lost_ack(AFTER_LINK, LOST_ACK_NUMBER[0], 1'b0, 1'b0);
    unit_reset_lost_ack(AFTER_LINK, LOST_ACK_NUMBER[1], 1'b1, 1'b0);
    unit_reset_lost_ack(AFTER_LINK, LOST_ACK_NUMBER[2], 1'b0, 1'b1);
    unit_reset_lost_ack(PLUS_LINK,  LOST_ACK_NUMBER[1], 1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Test: partner_reset_lost_ack
  // ==========================================================================
  // Exchange n runs as in unit_reset_after_done, so the unit reports done
  // while the partner lacks the acknowledgment of its last flits, and then
  // the partner is reset instead of the unit. Its fabric writes count n and
  // starts n first. The unit's answer carries n+1, so the partner counts its
  // part of n complete without a flit and runs n+1 with the unit. In the
  // first case the unit starts n+1 once the link is up again and no link
  // reset event may come. In the second it starts n+1 before the partner's
  // reset, the partner's request loses that exchange with exactly one event,
  // and the fabric starts it again.
  localparam int PARTNER_LOST_NUMBER = 2;

  task automatic partner_reset_lost_ack(input int number, input logic early_start);
    int link;
    logic [7:0] mask;
    int expected;
    int loads_before;
    int resets_before;
    int unit_done_edge;
    logic unit_ready;
    logic partner_back;

    link = REVERSE_LINK;
    mask = 8'(1 << link);
    node_bring_up(8'h03);
    node_origins(link, 64, 256);
    for (int n = 0; n < number; n++) node_plan(link, n, 8, 8);
    node_plan(link, number, REVERSE_RECEIVE, REVERSE_SEND);
    node_plan(link, number + 1, REVERSE_RECEIVE, REVERSE_SEND);
    node_hold[link] = 1'b1;
    wait_writes();
    resets_before = link_reset_count[link];
    unit_done_edge = 0;
    unit_ready = 1'b0;
    partner_back = 1'b0;

    fork
      begin
        for (int n = 0; n < number; n++) unit_exchange(mask, n, REVERSE_BOUND);
        unit_prepare(link, number);
        expected = done_count + 1;
        push_start(mask);
        wait_unit_done(expected, REVERSE_BOUND, number);
        unit_done_edge = done_edge;
        $display("hxu_tb: unit done with exchange %0d at edge %0d, partner %s lacks %0d acknowledgments",
                 number, done_edge, LINK_NAME[link], partner_unacked[link]);
        if (!phy_blackout[link] || partner_unacked[link] == 0 || node_last_done[link] >= number) begin
          fail_now($sformatf("partner_reset_lost_ack missed its setup: partner %s %s at the unit's done",
                             LINK_NAME[link], !phy_blackout[link] ? "still reached by the unit" :
                             "has every acknowledgment"));
        end
        unit_check_halos(link, number);
        if (early_start) begin
          unit_prepare(link, number + 1);
          unit_ready = 1'b1;
        end else begin
          unit_ready = 1'b1;
          while (!partner_back || !partner_up[link]) cycles(1);
        end
        unit_exchange(mask, number + 1, REVERSE_BOUND);
      end
      begin
        for (int n = 0; n < number; n++) begin
          cycles(4);
          node_start(link, n);
          wait_node_done(link, n, REVERSE_BOUND);
        end
        cycles(4);
        loads_before = partner_data_loads[link];
        node_start(link, number);
        while (partner_data_loads[link] < loads_before + REVERSE_RECEIVE) cycles(1);
        phy_blackout[link] = 1'b1;
        while (!unit_ready) cycles(1);
        if (early_start) cycles(20);

        // Partner reset; its fabric starts n again
        phy_blackout[link] = 1'b0;
        node_reset(link, REVERSE_RESET);
        partner_back = 1'b1;
        node_start(link, number);
        wait_node_done(link, number, REVERSE_BOUND);
        node_start(link, number + 1);
        wait_node_done(link, number + 1, REVERSE_BOUND);
      end
    join

    if (link_reset_count[link] - resets_before != (early_start ? 1 : 0)) begin
      fail_now($sformatf("partner_reset_lost_ack: %0d link reset events on %s, expected %0d",
                         link_reset_count[link] - resets_before, LINK_NAME[link], early_start ? 1 : 0));
    end
    if (node_lost[link] != 0) begin
      fail_now($sformatf("partner_reset_lost_ack: partner %s lost its part of an exchange", LINK_NAME[link]));
    end
  endtask

  task automatic test_partner_reset_lost_ack();
    partner_reset_lost_ack(PARTNER_LOST_NUMBER, 1'b0);
    partner_reset_lost_ack(PARTNER_LOST_NUMBER, 1'b1);
  endtask

  // ==========================================================================
  // Test: both_reset_answer_only
  // ==========================================================================
  // Exchange n runs as in partner_reset_after_done_lost_ack: the partner's part
  // is complete, its node reports done, and the PHY loses its acknowledgment
  // of the unit's 40th flit. 30 cycles later the unit and the partner are
  // reset together. The partner's fabric writes count n+1 and starts n+1 at
  // once, and the unit's fabric writes count n only 100 cycles after the
  // ports open, so the partner's request clears the unit's link before the
  // unit may send one. The unit then only answers and never takes an answer.
  // Its start of n must be counted complete on the position of that request,
  // with no data flit of n, and both ends must then pair n+1. The second case
  // takes n = 3, so that the partner's position wraps to 0. Every partition
  // is a copy of its own, and a case on one link reaches no other copy, so
  // both cases run on every link in turn.
  localparam int BOTH_CASES               = 2;
  localparam int BOTH_NUMBER [BOTH_CASES] = '{2, 3};

  task automatic both_reset_answer_only(input int link, input int number);
    logic [7:0] mask;
    int expected;
    int resets_before;
    int flits_before;
    int clears_before;
    int limit;
    logic reset_due;
    string case_name;

    mask = 8'(1 << link);
    case_name = $sformatf("both_reset_answer_only on %s", LINK_NAME[link]);
    node_bring_up(partition_partners(link));
    node_origins(link, 64, 256);
    for (int n = 0; n < number; n++) node_plan(link, n, 8, 8);
    node_plan(link, number, AFTER_RECEIVE, AFTER_SEND);
    node_plan(link, number + 1, AFTER_RECEIVE, AFTER_SEND);
    node_hold[link] = 1'b1;
    wait_writes();
    resets_before = link_reset_count[link];
    reset_due = 1'b0;

    // Partner one exchange ahead
    fork
      begin
        for (int n = 0; n < number; n++) unit_exchange(mask, n, AFTER_BOUND);
        phy_credit_gap[link] = AFTER_GAP;
        unit_prepare(link, number);
        expected = done_count + 1;
        push_start(mask);
        while (!reset_due) begin
          if (done_count >= expected) begin
            fail_now($sformatf("%s missed its timing: unit done with exchange %0d before its reset",
                               case_name, number));
          end
          cycles(1);
        end
      end
      begin
        for (int n = 0; n < number; n++) begin
          cycles(4);
          node_start(link, n);
          wait_node_done(link, n, AFTER_BOUND);
        end
        cycles(4);
        node_start(link, number);
        wait_partner_received(link, AFTER_SEND - 1, AFTER_BOUND);
        cycles(4);
        set_fault(8 + link, FAULT_DROP, ACK_KIND, -1, 1);
        wait_partner_received(link, AFTER_SEND, AFTER_BOUND);
        cycles(1 + AFTER_DELAY);
        if (fault_done[8 + link] != fault_request[8 + link] || node_last_done[link] != number) begin
          fail_now($sformatf("%s missed its timing: %s", case_name,
                             (node_last_done[link] != number) ? "partner not done with its exchange" :
                             "the acknowledgment of the last flit was not lost"));
        end
        reset_due = 1'b1;
      end
    join
    clear_faults();

    // Both ends reset
    phy_credit_gap[link] = 0;
    count_write_delay = AFTER_COUNT_DELAY;
    fork
      reset_unit(AFTER_RESET);
      node_reset(link, AFTER_RESET);
    join
    clears_before = partner_clears[link];
    flits_before = data_flits[link];

    fork
      begin
        wait_ports_open();
        count_write_delay = 0;
        write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
        configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
        unit_prepare(link, number);
        expected = done_count + 1;
        push_start(mask);

        // Exchange n counted complete
        limit = edge_count + AFTER_BOUND;
        while (done_count < expected) begin
          if (data_flits[link] != flits_before) begin
            fail_now($sformatf("%s: %s sent a data flit of exchange %0d, %s", case_name, LINK_NAME[link],
                               number, "which the partner completed before the reset"));
          end
          if (starts_accepted > starts_at_reset && edge_count > start_edge + LOST_ACK_BOUND) begin
            fail_now($sformatf("%s: unit not done with exchange %0d within %0d cycles of its start",
                               case_name, number, LOST_ACK_BOUND));
          end
          if (edge_count > limit) begin
            fail_now($sformatf("%s: start of exchange %0d not taken", case_name, number));
          end
          cycles(1);
        end
        $display("hxu_tb: unit done again with exchange %0d at edge %0d, %0d cycles after the start", number,
                 done_edge, done_edge - start_edge);
        if (requests_sent[link] != 0 || answers_sent[link] == 0) begin
          fail_now($sformatf("%s missed its setup: %s sent %0d init requests and %0d answers", case_name,
                             LINK_NAME[link], requests_sent[link], answers_sent[link]));
        end
        unit_check_halos(link, number);
        unit_exchange(mask, number + 1, AFTER_BOUND);
      end
      begin
        node_start(link, number + 1);
        wait_node_done(link, number + 1, AFTER_BOUND);
      end
    join

    if (link_reset_count[link] != resets_before) begin
      fail_now($sformatf("%s: %0d link reset events on %s, none expected", case_name,
                         link_reset_count[link] - resets_before, LINK_NAME[link]));
    end
    if (confirms_sent[link] != 0 || partner_clears[link] != clears_before) begin
      fail_now($sformatf("%s: %s took an answer (%0d confirms, %0d clears at the partner)", case_name,
                         LINK_NAME[link], confirms_sent[link], partner_clears[link] - clears_before));
    end
    if (node_lost[link] != 0) begin
      fail_now($sformatf("%s: partner %s lost its part of an exchange", case_name, LINK_NAME[link]));
    end
  endtask

  task automatic test_both_reset_answer_only();
    for (int link = 0; link < 8; link++) begin
      for (int c = 0; c < BOTH_CASES; c++) both_reset_answer_only(link, BOTH_NUMBER[c]);
    end
  endtask

  // ==========================================================================
  // Test: answer_before_count
  // ==========================================================================
  // After exchange 0 the unit is reset and writes its counts at once, and its
  // request clears the partner, which answers 12 cycles later. The unit is
  // reset again before the partner's answers stop, and this time its fabric
  // writes the counts only 100 cycles after the ports open, so answers of
  // the first session reach it meanwhile. The link must take none of them:
  // until the write the unit sends nothing on it. It must then come up on a
  // request of the unit followed by its confirm, and exchange 1 must pair at
  // both ends.
  //
  // In the first case the unit is reset as the first answer leaves the
  // partner. The partner stays in ANSWERING and must not be UP at the write.
  // In the second the PHY towards the partner holds every beat for 60 more
  // cycles, and the unit is reset as its confirm leaves. The partner answers
  // until that confirm comes, and is UP again at the write, so the unit's
  // new request must clear it and the unit's confirm must follow that clear.
  localparam int EARLY_LINK  = 1;
  localparam int EARLY_DELAY = 100;
  localparam int EARLY_EXTRA = 60;
  localparam int EARLY_BOUND = 1500;

  task automatic answer_before_count(input logic late_confirm);
    int link;
    logic [7:0] mask;
    int resets_before;
    int beats_before;
    int clears_before;
    int limit;
    string case_name;

    link = EARLY_LINK;
    mask = 8'(1 << link);
    case_name = late_confirm ? "answer_before_count (late confirm)" : "answer_before_count";
    node_bring_up(8'h03);
    node_origins(link, 64, 256);
    node_plan(link, 0, 8, 8);
    node_plan(link, 1, 8, 8);
    node_hold[link] = 1'b1;
    wait_writes();
    resets_before = link_reset_count[link];

    fork
      unit_exchange(mask, 0, EARLY_BOUND);
      begin
        cycles(4);
        node_start(link, 0);
        wait_node_done(link, 0, EARLY_BOUND);
      end
    join

    // First session
    phy_extra[link] = late_confirm ? EARLY_EXTRA : 0;
    reset_unit(RESET_CYCLES);
    wait_ports_open();
    limit = edge_count + 400;
    while (late_confirm ? confirms_sent[link] == 0 :
           !(partner_tx_valid[link] && partner_tx_data[link] == init_first_beat(KIND_INIT_ANSWER))) begin
      if (edge_count > limit) begin
        fail_now($sformatf("%s missed its setup: no %s", case_name,
                           late_confirm ? "confirm from the unit" : "answer from the partner"));
      end
      cycles(1);
    end
    $display("hxu_tb: %s leaves at edge %0d, unit reset again",
             late_confirm ? "unit's confirm" : "partner's first answer", edge_count);

    // Second session, late counts
    reset_unit(RESET_CYCLES);
    phy_extra[link] = 0;
    beats_before = tx_beats[link];
    count_write_delay = EARLY_DELAY;
    wait_ports_open();
    count_write_delay = 0;
    clears_before = partner_clears[link];
    $display("hxu_tb: %0d init answers reached %s before its count was written", answers_heard[link],
             LINK_NAME[link]);
    if (answers_heard[link] == 0) begin
      fail_now($sformatf("%s missed its setup: no answer reached %s before its count was written", case_name,
                         LINK_NAME[link]));
    end
    if (tx_beats[link] != beats_before) begin
      fail_now($sformatf("%s: %s sent %0d beats before its count was written", case_name, LINK_NAME[link],
                         tx_beats[link] - beats_before));
    end
    if (partner_up[link] != late_confirm) begin
      fail_now($sformatf("%s: partner %s %s at the unit's count write", case_name, LINK_NAME[link],
                         partner_up[link] ? "UP" : "not UP"));
    end
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
    wait_writes();

    fork
      unit_exchange(mask, 1, EARLY_BOUND);
      begin
        node_start(link, 1);
        wait_node_done(link, 1, EARLY_BOUND);
      end
    join

    // Link up after the write
    $display("hxu_tb: %s count written at edge %0d, first request at edge %0d, first confirm at edge %0d",
             LINK_NAME[link], count_write_edge[link], first_request_edge[link], first_confirm_edge[link]);
    if (requests_sent[link] == 0 || confirms_sent[link] == 0 ||
        first_confirm_edge[link] < first_request_edge[link]) begin
      fail_now($sformatf("%s: %s came up with %0d requests and %0d confirms, first at edges %0d and %0d",
                         case_name, LINK_NAME[link], requests_sent[link], confirms_sent[link],
                         first_request_edge[link], first_confirm_edge[link]));
    end
    if (late_confirm && (partner_clears[link] == clears_before ||
                         first_confirm_edge[link] < partner_clear_edge[link])) begin
      fail_now($sformatf("%s: %s confirmed at edge %0d, partner cleared %0d times by its request, last at edge %0d",
                         case_name, LINK_NAME[link], first_confirm_edge[link], partner_clears[link] - clears_before,
                         partner_clear_edge[link]));
    end
    if (link_reset_count[link] != resets_before) begin
      fail_now($sformatf("%s: %0d link reset events on %s, none expected", case_name,
                         link_reset_count[link] - resets_before, LINK_NAME[link]));
    end
    if (node_lost[link] != 0) begin
      fail_now($sformatf("%s: partner %s lost its part of an exchange", case_name, LINK_NAME[link]));
    end
  endtask

  task automatic test_answer_before_count();
    answer_before_count(1'b0);
    answer_before_count(1'b1);
  endtask

  // ==========================================================================
  // Test: empty_first_start
  // ==========================================================================
  // The first start that includes the links has both counts 0 at the unit and
  // at every partner, first after power-up (count 0) and then after a unit
  // reset that follows exchanges 0 and 1 (count 2). Either count puts the
  // receive exchange bit at 1 before the start, and the empty start must
  // leave it there. The partners then run the next exchange with 8 flits of
  // exchange bit 0 at once, ahead of the unit, which writes its faces and
  // spinors and reads halos, and starts that exchange only 300 cycles later.
  // Until then no halo slot may take a partner's flit, and the halos of
  // exchange 1 must stay. In the first timing the partners' flits already
  // wait at the unit when it starts the empty exchange, in the second they
  // follow its done. A last case after power-up leaves only the +mu links
  // empty in the first start, so that each internal start carries one link
  // with flits and one without.
  localparam int EMPTY_FIRST_FLITS = 8;
  localparam int EMPTY_FIRST_WAIT  = 300;
  localparam int EMPTY_FIRST_AHEAD = 4;
  localparam int EMPTY_FIRST_BOUND = 1500;

  task automatic empty_first_start(input logic after_reset, input logic partners_ahead, input logic mixed = 1'b0);
    int first;
    int count;
    int resets_before [8];
    int flits_before [8];
    string case_name;

    case_name = $sformatf("empty_first_start %s, partners %s%s", after_reset ? "after a unit reset" : "after power-up",
                          partners_ahead ? "ahead of the empty start" : "after its done",
                          mixed ? ", -mu links not empty" : "");
    $display("hxu_tb: case %s", case_name);
    first = after_reset ? 2 : 0;
    node_bring_up(8'hFF);
    for (int l = 0; l < 8; l++) begin
      node_origins(l, 64 * l, 64 * l);
      for (int n = 0; n < first; n++) node_plan(l, n, EMPTY_FIRST_FLITS, EMPTY_FIRST_FLITS);
      count = (mixed && l[0]) ? EMPTY_FIRST_FLITS : 0;
      node_plan(l, first, count, count);
      node_plan(l, first + 1, EMPTY_FIRST_FLITS, EMPTY_FIRST_FLITS);
      node_hold[l] = 1'b1;
    end
    wait_writes();

    // Exchanges 0 and 1, then a unit reset with count 2 written
    if (after_reset) begin
      for (int n = 0; n < first; n++) begin
        fork
          unit_exchange(8'hFF, n, EMPTY_FIRST_BOUND);
          begin
            cycles(4);
            for (int l = 0; l < 8; l++) node_start(l, n);
            for (int l = 0; l < 8; l++) wait_node_done(l, n, EMPTY_FIRST_BOUND);
          end
        join
      end
      reset_unit(RESET_CYCLES);
      wait_ports_open();
      write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
      configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
      wait_writes();
      wait_links_up();
    end
    resets_before = link_reset_count;

    // Empty exchange at both ends
    flits_before = partner_data_flits;
    if (partners_ahead) begin
      for (int l = 0; l < 8; l++) begin
        node_hold[l] = 1'b0;
        node_start(l, first);
      end
      for (int l = 0; l < 8; l++) begin
        if (node_send[l][first] != 0) continue;
        wait_for($sformatf("flits of partner %s", LINK_NAME[l]), EMPTY_FIRST_BOUND, PARTNER_DATA, l,
                 flits_before[l] + EMPTY_FIRST_AHEAD);
      end
      cycles(20);
      unit_exchange(8'hFF, first, EMPTY_FIRST_BOUND);
    end else begin
      fork
        unit_exchange(8'hFF, first, EMPTY_FIRST_BOUND);
        begin
          cycles(4);
          for (int l = 0; l < 8; l++) node_start(l, first);
          for (int l = 0; l < 8; l++) wait_node_done(l, first, EMPTY_FIRST_BOUND);
        end
      join
      for (int l = 0; l < 8; l++) begin
        node_hold[l] = 1'b0;
        node_start(l, first + 1);
      end
    end

    // Faces and spinors written, halos read, the start 300 cycles later
    unit_prepare_mask(8'hFF, first + 1);
    wait_writes();
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < 8; l++) begin
        unit_check_halos(l, first + 1, READ_EARLY);
        if (after_reset) unit_check_halos(l, first - 1);
      end
      if (round == 0) cycles(EMPTY_FIRST_WAIT);
    end
    for (int l = 0; l < 8; l++) begin
      if (partner_data_flits[l] - flits_before[l] < EMPTY_FIRST_AHEAD) begin
        fail_now($sformatf("%s missed its setup: partner %s sent %0d flits before the unit's start", case_name,
                           LINK_NAME[l], partner_data_flits[l] - flits_before[l]));
      end
    end
    unit_run(8'hFF, first + 1, EMPTY_FIRST_BOUND);
    for (int l = 0; l < 8; l++) wait_node_done(l, first + 1, EMPTY_FIRST_BOUND);

    for (int l = 0; l < 8; l++) begin
      if (link_reset_count[l] != resets_before[l] || node_lost[l] != 0) begin
        fail_now($sformatf("%s: link reset event on %s or partner part lost", case_name, LINK_NAME[l]));
      end
    end
  endtask

  task automatic test_empty_first_start();
    empty_first_start(1'b0, 1'b1);
    empty_first_start(1'b0, 1'b0);
    empty_first_start(1'b1, 1'b1);
    empty_first_start(1'b1, 1'b0);
    empty_first_start(1'b0, 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Test: unit_reset_acked
  // ==========================================================================
  // Exchange 0 after power-up runs on every link, with PHY latency and credit
  // turnaround 1. Each face sends 2 half-spinors and each partner 16 at full
  // rate, to halo origins that put flit k of every link in one halo bank, so
  // that the halo writes queue. The unit is reset for 64 cycles from an edge
  // near the one at which the partner of one link decides the acknowledgment
  // of its 16th flit, which completes its part. After the reset every flit
  // that a partner saw acknowledged must be in its halo slot. The fabric then
  // writes the counts, registers and the same spinors and starts exchange 0
  // again, and after its done every halo of every link must hold the
  // partner's flit. The reset's first edge runs from one edge before that
  // decision to three after it, on each link in turn. Two more series reset
  // the unit around the acknowledgment of the 9th flit instead, where the
  // queue of halo writes is longest and every partner's part is still open,
  // the second with a reset of the minimum 24 cycles, which leaves the return
  // path the least time to finish.
  localparam int ACKED_ORIGIN [8] = '{0, 80, 120, 160, 240, 272, 320, 432};
  localparam int ACKED_SEND       = 2;
  localparam int ACKED_RECEIVE    = 16;
  localparam int ACKED_MIDDLE     = 9;
  localparam int ACKED_RESET      = 64;
  localparam int ACKED_DELAYS     = 5;
  localparam int ACKED_BOUND      = 2000;

  // Flits of each partner that an acknowledgment it has decided covers, the
  // most since the last bring-up. Sequence numbers start at 0 there, so this
  // holds for the first 128 flits. The edge at which the partner of
  // decide_link first covers decide_target flits is kept in decide_edge.
  int partner_acked [8] = '{default: 0};
  int decide_link = -1;
  int decide_target = 0;
  int decide_edge = 0;

  always @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (partner_acked_seq[l] > partner_acked[l]) begin
        partner_acked[l] = partner_acked_seq[l];
        if (l == decide_link && decide_edge == 0 && partner_acked[l] >= decide_target) decide_edge = edge_count;
      end
    end
  end

  // Flits at the unit's tx pins, counted in beats as the PHY counts them. The
  // edge at which the last beat of a flit whose ack field reaches
  // watch_ack_target leaves on watch_ack_link is kept in watch_ack_edge.
  int          pin_beat [8] = '{default: 0};
  logic [63:0] pin_first [8];
  int          watch_ack_link = -1;
  int          watch_ack_target = 0;
  int          watch_ack_edge = 0;

  always @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!core_rst_n) begin
        pin_beat[l] = 0;
      end else if (seen_tx_valid[l]) begin
        if (pin_beat[l] == 0) pin_first[l] = seen_tx_data[l];
        pin_beat[l] = (pin_beat[l] + 1) % 4;
        if (pin_beat[l] == 0 && l == watch_ack_link && watch_ack_edge == 0 &&
            (pin_first[l][2:0] == KIND_DATA || pin_first[l][2:0] == KIND_ACK) &&
            int'(pin_first[l][16:10]) >= watch_ack_target) begin
          watch_ack_edge = edge_count + 1;
        end
      end
    end
  end

  task automatic unit_reset_acked(input int link, input int target, input int delay, input int length);
    int expected;
    int limit;
    int resets_before [8];
    string case_name;

    // The cases together run longer than the watchdog allows, so it counts
    // each case alone.
    test_start_edge = edge_count;
    case_name = $sformatf("unit_reset_acked on %s, flit %0d, delay %0d, reset of %0d cycles", LINK_NAME[link], target,
                          delay, length);
    phy_latency = 1;
    phy_turnaround = 1;
    node_bring_up(8'hFF);
    for (int l = 0; l < 8; l++) begin
      node_origins(l, ACKED_ORIGIN[l], 64 * l);
      node_plan(l, 0, ACKED_RECEIVE, ACKED_SEND);
      partner_acked[l] = 0;
    end
    for (int k = 0; k < ACKED_RECEIVE; k++) begin
      for (int l = 1; l < 8; l++) begin
        if (halo_bank(9'(ACKED_ORIGIN[l] + k)) != halo_bank(9'(ACKED_ORIGIN[0] + k))) begin
          fail_now($sformatf("%s: halo slots %0d and %0d lie in different banks", case_name, ACKED_ORIGIN[0] + k,
                             ACKED_ORIGIN[l] + k));
        end
      end
    end
    unit_prepare_mask(8'hFF, 0);
    wait_writes();
    resets_before = link_reset_count;

    // Exchange 0 until the acknowledgment of flit target leaves on link
    watch_ack_link = link;
    watch_ack_target = target;
    watch_ack_edge = 0;
    decide_link = link;
    decide_target = target;
    decide_edge = 0;
    expected = done_count + 1;
    push_start(8'hFF);
    for (int l = 0; l < 8; l++) node_start(l, 0);
    limit = edge_count + ACKED_BOUND;
    while (watch_ack_edge == 0) begin
      if (done_count >= expected || edge_count > limit) begin
        fail_now($sformatf("%s missed its timing: %s", case_name, (done_count >= expected) ?
                           "unit done before the acknowledgment left" : "no acknowledgment"));
      end
      cycles(1);
    end
    watch_ack_link = -1;
    cycles(delay);
    reset_unit(length);
    decide_link = -1;
    $display("hxu_tb: %s: acknowledgment left at edge %0d, partner decided it at edge %0d, reset from edge %0d",
             case_name, watch_ack_edge, decide_edge, reset_edge_a);
    if (done_count >= expected || decide_edge == 0 || reset_edge_a - decide_edge != delay - 1 ||
        (target == ACKED_RECEIVE && node_last_done[link] != 0)) begin
      fail_now($sformatf("%s missed its timing: %s", case_name, (done_count >= expected) ?
                         "unit done before its reset" : (decide_edge == 0) ?
                         "partner did not decide the acknowledgment before the unit's reset ended" :
                         (reset_edge_a - decide_edge != delay - 1) ?
                         "the reset's first edge is not the one planned against the partner's decision" :
                         "partner not done with exchange 0 before the unit's reset ended"));
    end

    // Halos of acknowledged flits after the reset
    wait_ports_open();
    for (int l = 0; l < 8; l++) unit_check_halos(l, 0, READ_ACKED, partner_acked[l]);

    // Exchange 0 again
    write_masks(BANK_MASK0_RESET, BANK_MASK1_RESET);
    configure_lattice(4, 4, 4, 8, 1'b1, 1'b0, 0);
    unit_exchange(8'hFF, 0, ACKED_BOUND);
    for (int l = 0; l < 8; l++) wait_node_done(l, 0, ACKED_BOUND);
    for (int l = 0; l < 8; l++) begin
      if (link_reset_count[l] != resets_before[l]) begin
        fail_now($sformatf("%s: link reset event on %s", case_name, LINK_NAME[l]));
      end
    end
    phy_latency = 2;
  endtask

  task automatic test_unit_reset_acked();
    for (int l = 0; l < 8; l++) begin
      for (int d = 0; d < ACKED_DELAYS; d++) unit_reset_acked(l, ACKED_RECEIVE, d, ACKED_RESET);
    end
    for (int l = 0; l < 8; l++) begin
      for (int d = 0; d < ACKED_DELAYS; d++) unit_reset_acked(l, ACKED_MIDDLE, d, ACKED_RESET);
    end
    for (int l = 0; l < 8; l++) begin
      for (int d = 0; d < ACKED_DELAYS; d++) unit_reset_acked(l, ACKED_MIDDLE, d, RESET_CYCLES);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("hxu_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = !core_clk;
      end
    join_none

    cycles(2);
    test_list = test_name;
    while (test_list != "") begin
      comma = 0;
      while (comma < test_list.len() && test_list[comma] != ",") comma++;
      test_name = test_list.substr(0, comma - 1);
      test_list = (comma < test_list.len()) ? test_list.substr(comma + 1, test_list.len() - 1) : "";
      run_test();
    end

    cycles(20);
    if (total_errors() != 0) begin
      fail_now("a model or driver check failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // A run may name several tests, separated by commas, which then run in turn
  // in one simulation. The watchdog counts the cycles of each test alone.
  task automatic run_test();
    $display("hxu_tb: running test %s at edge %0d", test_name, edge_count);
    test_start_edge = edge_count;
    node_mode = 1'b0;
    case (test_name)
      "workload":            test_workload();
      "exchange_time":       test_exchange_time();
      "latency":             test_latency();
      "link_errors":         test_link_errors();
      "unit_reset":          test_unit_reset();
      "partner_reset":       test_partner_reset();
      "next_exchange":       test_next_exchange();
      "contention":          test_contention();
      "reset":               test_reset();
      "config":              test_config();
      "link_reset_window":   test_link_reset_window();
      "lost_beat":           test_lost_beat();
      "partner_reset_ahead": test_partner_reset_ahead();
      "partner_reset_done":  test_partner_reset_done();
      "empty_exchange":      test_empty_exchange();
      "partner_reset_after_done":          test_partner_reset_after_done();
      "partner_reset_after_done_lost_ack": test_partner_reset_after_done_lost_ack();
      "unit_reset_after_done":             test_unit_reset_after_done();
      "unit_reset_lost_ack":               test_unit_reset_lost_ack();
      "partner_reset_lost_ack":            test_partner_reset_lost_ack();
      "both_reset_answer_only":            test_both_reset_answer_only();
      "answer_before_count":               test_answer_before_count();
      "empty_first_start":                 test_empty_first_start();
      "unit_reset_acked":                  test_unit_reset_acked();
      default:               fail_now($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
