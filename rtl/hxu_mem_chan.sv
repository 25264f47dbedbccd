// ============================================================================
// hxu_mem_chan.sv: input register and queue with registered ready
// ============================================================================
module hxu_mem_chan #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int DEPTH = 3;

  logic             capture_valid_q;
  logic [WIDTH-1:0] capture_data_q;
  logic             ready_q;
  logic [2:0]       count;
  logic [2:0]       count_next;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= in_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_data_q <= in_data;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  hxu_mem_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (capture_valid_q),
    .push_data (capture_data_q),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data),
    .count     (count)
  );

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready is computed from registers only. The transfer that may complete at
  // this edge is not yet known, so ready_q stands in for it, and one more
  // entry is kept for the transfer that the new ready allows.
  assign count_next = count + 3'(capture_valid_q) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next + 3'(ready_q) + 3'd1) <= 3'(DEPTH);
    end
  end

  assign in_ready = ready_q;

endmodule
