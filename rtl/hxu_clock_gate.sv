// ============================================================================
// hxu_clock_gate.sv: clock gate wrapper, open during reset
// ============================================================================
module hxu_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The reset opens the gate, so that every gated flop sees its synchronous reset.
  logic gate_enable;
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
