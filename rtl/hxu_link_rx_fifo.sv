// ============================================================================
// hxu_link_rx_fifo.sv: 16-beat receive buffer with a four-beat window
// ============================================================================
module hxu_link_rx_fifo
  import hxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic [2:0]            pop_count,
  output logic [BEAT_BITS-1:0]  window [FLIT_BEATS],
  output logic                  window_valid,
  output logic                  empty
);

  localparam int COUNT_BITS = $clog2(RX_FIFO_DEPTH + 1);
  localparam int QUEUE_SIZE = RX_FIFO_DEPTH + FLIT_BEATS;

  logic [BEAT_BITS-1:0]  entries [RX_FIFO_DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [RX_FIFO_DEPTH-1:0] stored;
  logic [COUNT_BITS-1:0] count_next;
  logic [BEAT_BITS-1:0]  queue [QUEUE_SIZE];
  logic [COUNT_BITS:0]   total;
  logic [COUNT_BITS:0]   remaining;

  // --------------------------------------------------------------------------
  // Queue view
  // --------------------------------------------------------------------------
  // The input register stands behind the stored beats, so a flit whose last
  // beat has just arrived is already complete in the window. The flags in
  // stored mark the filled entries, so the window select needs no compare.
  always_comb begin
    for (int k = 0; k < QUEUE_SIZE; k++) begin
      if (k < RX_FIFO_DEPTH && stored[k % RX_FIFO_DEPTH]) begin
        queue[k] = entries[k % RX_FIFO_DEPTH];
      end else begin
        queue[k] = in_data;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < FLIT_BEATS; k++) begin
      window[k] = queue[k];
    end
  end

  assign total = {1'b0, count} + {{COUNT_BITS{1'b0}}, in_valid};
  assign remaining = total - {{(COUNT_BITS - 2){1'b0}}, pop_count};
  assign window_valid = total >= (COUNT_BITS + 1)'(FLIT_BEATS);
  assign empty = (count == '0) && !in_valid;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // A beat beyond the 16 granted credits is a PHY error and is not stored.
  assign count_next = remaining > (COUNT_BITS + 1)'(RX_FIFO_DEPTH) ?
                      COUNT_BITS'(RX_FIFO_DEPTH) : remaining[COUNT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      stored <= '0;
    end else begin
      count <= count_next;
      for (int k = 0; k < RX_FIFO_DEPTH; k++) begin
        stored[k] <= int'(count_next) > k;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < RX_FIFO_DEPTH; j++) begin
      if ((COUNT_BITS + 1)'(j) < remaining) begin
        case (pop_count)
          3'd1:    entries[j] <= queue[j + 1];
          3'd4:    entries[j] <= queue[j + FLIT_BEATS];
          default: entries[j] <= queue[j];
        endcase
      end
    end
  end

endmodule
