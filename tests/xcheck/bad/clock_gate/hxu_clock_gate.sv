// ============================================================================
// hxu_clock_gate.sv: broken clock gate, closed during reset
// ============================================================================
module hxu_clock_gate (
  input  logic clk, rst_n, enable, scan_en,
  output logic gclk
);

  // The reset is left out of the enable on purpose. A flop with a reset
  // behind this gate sees no edge during reset and keeps its unknown value.
  logic unused_rst_n;
  assign unused_rst_n = rst_n;

  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));

endmodule
