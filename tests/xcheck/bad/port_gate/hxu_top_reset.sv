// ============================================================================
// hxu_top_reset.sv: broken reset unit, port gate never reset
// ============================================================================
module hxu_top_reset (
  input  logic clk, core_rst_n,
  output logic rst_q1, rst_q2_x, rst_q2_y, rst_q2_mem, rst_q2_z, rst_q2_t, port_enable
);

  logic [1:0] open_count;

  // The count that opens the ports has no reset on purpose, so it starts
  // unknown and never resolves. The four-state check must then fail.
  always_ff @(posedge clk) begin
    rst_q1 <= core_rst_n;
    {rst_q2_x, rst_q2_y, rst_q2_mem, rst_q2_z, rst_q2_t} <= {5{rst_q1}};
    open_count <= open_count + {1'b0, open_count != 2'd3};
  end

  assign port_enable = (open_count == 2'd3) & rst_q1;

endmodule
