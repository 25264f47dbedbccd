// ============================================================================
// hxu_xcheck_tb.sv: four-state reset check of hxu_top
// ============================================================================
module hxu_xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic               core_clk, core_rst_n, scan_en;
  logic               fab_wr_valid, fab_wr_cfg, fab_wr_ready, fab_rd_valid, fab_rd_ready,
                      fab_rd_rvalid, fab_evt_done, fab_evt_link_error;
  logic [9:0]         fab_wr_addr;
  logic [383:0]       fab_wr_data;
  logic [8:0]         fab_rd_addr;
  logic [191:0]       fab_rd_rdata;
  logic [7:0]         fab_evt_link_reset;
  logic [7:0]         scan_in;
  logic [7:0]         scan_out;
  logic               lnk_xp_tx_valid, lnk_xm_tx_valid, lnk_yp_tx_valid, lnk_ym_tx_valid,
                      lnk_zp_tx_valid, lnk_zm_tx_valid, lnk_tp_tx_valid, lnk_tm_tx_valid;
  logic [63:0]        lnk_xp_tx_data, lnk_xm_tx_data, lnk_yp_tx_data, lnk_ym_tx_data,
                      lnk_zp_tx_data, lnk_zm_tx_data, lnk_tp_tx_data, lnk_tm_tx_data;
  logic               lnk_xp_tx_credit, lnk_xm_tx_credit, lnk_yp_tx_credit, lnk_ym_tx_credit,
                      lnk_zp_tx_credit, lnk_zm_tx_credit, lnk_tp_tx_credit, lnk_tm_tx_credit;
  logic               lnk_xp_rx_valid, lnk_xm_rx_valid, lnk_yp_rx_valid, lnk_ym_rx_valid,
                      lnk_zp_rx_valid, lnk_zm_rx_valid, lnk_tp_rx_valid, lnk_tm_rx_valid;
  logic [63:0]        lnk_xp_rx_data, lnk_xm_rx_data, lnk_yp_rx_data, lnk_ym_rx_data,
                      lnk_zp_rx_data, lnk_zm_rx_data, lnk_tp_rx_data, lnk_tm_rx_data;
  logic               lnk_xp_rx_credit, lnk_xm_rx_credit, lnk_yp_rx_credit, lnk_ym_rx_credit,
                      lnk_zp_rx_credit, lnk_zm_rx_credit, lnk_tp_rx_credit, lnk_tm_rx_credit;

  logic [7:0]         tx_valid;
  logic [7:0][63:0]   tx_data;
  logic [7:0]         tx_credit;
  logic [7:0]         rx_valid;
  logic [7:0][63:0]   rx_data;
  logic [7:0]         rx_credit;

  int edge_count;
  int release_edge;
  int checked_cycles;
  int unknown_count;
  int write_count;
  int done_count;
  int beat_count;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  hxu_top u_top (.*);

  // Link pins as vectors indexed by link number
  assign tx_valid = {lnk_tm_tx_valid, lnk_tp_tx_valid, lnk_zm_tx_valid, lnk_zp_tx_valid,
                     lnk_ym_tx_valid, lnk_yp_tx_valid, lnk_xm_tx_valid, lnk_xp_tx_valid};
  assign tx_data = {lnk_tm_tx_data, lnk_tp_tx_data, lnk_zm_tx_data, lnk_zp_tx_data,
                    lnk_ym_tx_data, lnk_yp_tx_data, lnk_xm_tx_data, lnk_xp_tx_data};
  assign rx_credit = {lnk_tm_rx_credit, lnk_tp_rx_credit, lnk_zm_rx_credit, lnk_zp_rx_credit,
                      lnk_ym_rx_credit, lnk_yp_rx_credit, lnk_xm_rx_credit, lnk_xp_rx_credit};
  assign {lnk_tm_tx_credit, lnk_tp_tx_credit, lnk_zm_tx_credit, lnk_zp_tx_credit,
          lnk_ym_tx_credit, lnk_yp_tx_credit, lnk_xm_tx_credit, lnk_xp_tx_credit} = tx_credit;
  assign {lnk_tm_rx_valid, lnk_tp_rx_valid, lnk_zm_rx_valid, lnk_zp_rx_valid,
          lnk_ym_rx_valid, lnk_yp_rx_valid, lnk_xm_rx_valid, lnk_xp_rx_valid} = rx_valid;
  assign {lnk_tm_rx_data, lnk_tp_rx_data, lnk_zm_rx_data, lnk_zp_rx_data,
          lnk_ym_rx_data, lnk_yp_rx_data, lnk_xm_rx_data, lnk_xp_rx_data} = rx_data;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Looped-back links
  // --------------------------------------------------------------------------
  // Each link is looped to the opposite link of its dimension through a PHY
  // of one register, so the unit forms a ring of one node in every dimension.
  always @(posedge core_clk) begin
    for (int link = 0; link < 8; link++) begin
      rx_valid[link ^ 1] <= tx_valid[link];
      rx_data[link ^ 1] <= tx_data[link];
      tx_credit[link] <= rx_credit[link ^ 1];
    end
  end

  // --------------------------------------------------------------------------
  // Reset and fabric stimulus
  // --------------------------------------------------------------------------
  task automatic fabric_write(input logic cfg, input logic [9:0] addr, input logic [383:0] data);
    @(negedge core_clk);
    fab_wr_valid = 1'b1;
    fab_wr_cfg = cfg;
    fab_wr_addr = addr;
    fab_wr_data = data;
    do begin
      @(posedge core_clk);
    end while (fab_wr_ready !== 1'b1);
    @(negedge core_clk);
    fab_wr_valid = 1'b0;
  endtask

  initial begin
    core_rst_n = 1'b0;
    fab_wr_valid = 1'b0;
    fab_wr_cfg = 1'b0;
    fab_wr_addr = '0;
    fab_wr_data = '0;
    fab_rd_valid = 1'b0;
    fab_rd_addr = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    tx_credit = '0;
    rx_data = '0;

    // The pin is sampled low at edges 1 to 24, so edge a = 1 and edge b = 25.
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    repeat (SETTLE_CYCLES + 4) @(posedge core_clk);
    fabric_write(1'b1, 10'h101, 384'd300);
    fabric_write(1'b1, 10'h000, 384'd4);
    fabric_write(1'b0, 10'h004, {12{32'h3C00_BC00}});
    fabric_write(1'b1, 10'h090, 384'h00);
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  // Samples are taken at each rising edge, before the registers update, from
  // edge b+4 on. Data outputs count only while their valid is high.
  function automatic bit control_unknown(output string name);
    name = "";
    if ($isunknown(fab_wr_ready)) name = "fab_wr_ready";
    else if ($isunknown(fab_rd_ready)) name = "fab_rd_ready";
    else if ($isunknown(fab_rd_rvalid)) name = "fab_rd_rvalid";
    else if (fab_rd_rvalid && $isunknown(fab_rd_rdata)) name = "fab_rd_rdata";
    else if ($isunknown(fab_evt_done)) name = "fab_evt_done";
    else if ($isunknown(fab_evt_link_reset)) name = "fab_evt_link_reset";
    else if ($isunknown(fab_evt_link_error)) name = "fab_evt_link_error";
    else if ($isunknown(tx_valid)) name = "lnk_*_tx_valid";
    else if ($isunknown(rx_credit)) name = "lnk_*_rx_credit";
    else if ($isunknown(scan_out)) name = "scan_out";
    for (int link = 0; link < 8; link++) begin
      if (name == "" && tx_valid[link] && $isunknown(tx_data[link])) begin
        name = $sformatf("lnk_*_tx_data of link %0d", link);
      end
    end
    return name != "";
  endfunction

  initial begin
    edge_count = 0;
    release_edge = -1;
    checked_cycles = 0;
    unknown_count = 0;
    write_count = 0;
    done_count = 0;
    beat_count = 0;
  end

  always @(posedge core_clk) begin
    string name;
    edge_count++;
    if (release_edge < 0 && core_rst_n === 1'b1) begin
      release_edge = edge_count;
    end
    if (release_edge > 0 && edge_count >= release_edge + SETTLE_CYCLES) begin
      if (control_unknown(name)) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("XCHECK unknown %s at edge b+%0d", name, edge_count - release_edge);
        end
      end
      checked_cycles++;
      write_count += int'(fab_wr_valid === 1'b1 && fab_wr_ready === 1'b1);
      done_count += int'(fab_evt_done === 1'b1);
      beat_count += $countones(tx_valid);
      if (checked_cycles == CHECK_CYCLES) begin
        $display("XCHECK activity writes=%0d done=%0d beats=%0d", write_count, done_count, beat_count);
        $display("XCHECK RESULT cycles=%0d unknown=%0d", checked_cycles, unknown_count);
        if (unknown_count != 0) begin
          $error("XCHECK failed: %0d cycles with an unknown control output", unknown_count);
        end
        $finish;
      end
    end
  end

endmodule
