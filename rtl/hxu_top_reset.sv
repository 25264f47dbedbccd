// ============================================================================
// hxu_top_reset.sv: reset registers and port gate of the top
// ============================================================================
module hxu_top_reset (
  input  logic clk,
  input  logic core_rst_n,
  output logic rst_q1,
  output logic rst_q2_x,
  output logic rst_q2_y,
  output logic rst_q2_mem,
  output logic rst_q2_z,
  output logic rst_q2_t,
  output logic port_enable
);

  logic [1:0] open_count;
  logic       ports_open;

  // --------------------------------------------------------------------------
  // Reset registers
  // --------------------------------------------------------------------------
  // One copy of the second stage per partition, so that each can be placed
  // beside the clock pin of the partition it resets.
  always_ff @(posedge clk) begin
    rst_q1 <= core_rst_n;
    rst_q2_x <= rst_q1;
    rst_q2_y <= rst_q1;
    rst_q2_mem <= rst_q1;
    rst_q2_z <= rst_q1;
    rst_q2_t <= rst_q1;
  end

  // --------------------------------------------------------------------------
  // Port gate
  // --------------------------------------------------------------------------
  // The partitions register rst_q2 once more, so the last of them leaves
  // reset at edge b+3. The count opens the ports at that same edge.
  always_ff @(posedge clk) begin
    if (!rst_q1) begin
      open_count <= 2'd0;
      ports_open <= 1'b0;
    end else begin
      if (open_count != 2'd2) begin
        open_count <= open_count + 2'd1;
      end
      ports_open <= open_count == 2'd2;
    end
  end

  assign port_enable = ports_open & rst_q1;

endmodule
