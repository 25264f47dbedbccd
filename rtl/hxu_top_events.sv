// ============================================================================
// hxu_top_events.sv: read return and event registers
// ============================================================================
module hxu_top_events (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         hrd_rvalid,
  input  logic [191:0] hrd_rdata,
  input  logic         evt_done,
  input  logic [7:0]   sts_link_reset,
  input  logic [7:0]   sts_error,
  input  logic [7:0]   sts_acked,
  input  logic [15:0]  sts_partner,
  input  logic [7:0]   sts_heard,
  input  logic [23:0]  sts_position,
  input  logic [7:0]   evt_link_lost,
  output logic [7:0]   link_reset,
  output logic [7:0]   link_acked,
  output logic [15:0]  link_partner,
  output logic [7:0]   link_heard,
  output logic [23:0]  link_position,
  output logic         fab_rd_rvalid,
  output logic [191:0] fab_rd_rdata,
  output logic         fab_evt_done,
  output logic [7:0]   fab_evt_link_reset,
  output logic         fab_evt_link_error
);

  logic rvalid_q;

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= hrd_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    fab_rd_rdata <= hrd_rdata;
  end

  assign fab_rd_rvalid = rvalid_q & port_enable;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // Every clear goes to the memory partition's tracker, and the fabric hears
  // only of those that the tracker counts as a lost part of an exchange.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_evt_done <= 1'b0;
      fab_evt_link_reset <= '0;
      fab_evt_link_error <= 1'b0;
      link_reset <= '0;
      link_acked <= '0;
      link_heard <= '0;
      link_position <= '0;
    end else begin
      fab_evt_done <= evt_done;
      fab_evt_link_reset <= evt_link_lost;
      fab_evt_link_error <= |sts_error;
      link_reset <= sts_link_reset;
      link_acked <= sts_acked;
      link_heard <= sts_heard;
      link_position <= sts_position;
    end
  end

  always_ff @(posedge clk) begin
    link_partner <= sts_partner;
  end

endmodule
