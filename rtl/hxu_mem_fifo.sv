// ============================================================================
// hxu_mem_fifo.sv: shift-register FIFO with its head in a register
// ============================================================================
module hxu_mem_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] fill;

  // --------------------------------------------------------------------------
  // Count
  // --------------------------------------------------------------------------
  // A pop with an empty FIFO and a push in the same cycle passes the pushed
  // entry straight through, which the return queues use as a bypass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  assign fill = count_q - COUNT_BITS'(pop);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && (fill == COUNT_BITS'(slot))) begin
        entries[slot] <= push_data;
      end else if (pop) begin
        entries[slot] <= (slot == DEPTH - 1) ? entries[slot] : entries[(slot + 1) % DEPTH];
      end
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data = entries[0];
  assign count = count_q;

endmodule
