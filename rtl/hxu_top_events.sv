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
  // One register per link reset bit serves both the fabric port and the
  // memory partition's evt_link_reset input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_evt_done <= 1'b0;
      fab_evt_link_reset <= '0;
      fab_evt_link_error <= 1'b0;
    end else begin
      fab_evt_done <= evt_done;
      fab_evt_link_reset <= sts_link_reset;
      fab_evt_link_error <= |sts_error;
    end
  end

endmodule
