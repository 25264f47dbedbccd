// ============================================================================
// hxu_link_stage.sv: staging queue and credits of one face
// ============================================================================
module hxu_link_stage
  import hxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enter_valid,
  input  logic [SLOT_BITS-1:0] enter_index,
  input  logic                 enter_epoch,
  input  logic                 start,
  input  logic                 start_epoch,
  input  logic                 write_valid,
  input  logic [HALF_BITS-1:0] write_data,
  input  logic                 clear,
  output logic                 stage_valid,
  output logic [SLOT_BITS-1:0] stage_index,
  output logic                 stage_exch,
  output logic [HALF_BITS-1:0] stage_data,
  input  logic                 stage_pop,
  output logic                 credit,
  output logic                 empty
);

  localparam int DEPTH = STAGE_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ==========================================================================
  // Transmit epoch
  // ==========================================================================

  // A face is open from a start packet to the next reported link reset. The
  // memory partition stops the walk of a reset link only some cycles after
  // the clear, and its spinors may then match the cleared epoch, so a closed
  // face drops every spinor.
  logic tx_epoch;
  logic tx_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_epoch <= 1'b0;
      tx_open  <= 1'b0;
    end else if (clear) begin
      tx_epoch <= 1'b0;
      tx_open  <= 1'b0;
    end else if (start) begin
      tx_epoch <= start_epoch;
      tx_open  <= 1'b1;
    end
  end

  // ==========================================================================
  // Spinors inside the projector
  // ==========================================================================

  // The projector keeps order, so index, epoch and the drop decision of each
  // spinor wait here until its half-spinor comes out. The epoch is compared on
  // entry, in order with start packets. A clear marks every spinor already
  // inside for dropping.
  logic [SLOT_BITS-1:0]  flight_index [DEPTH];
  logic                  flight_exch [DEPTH];
  logic                  flight_drop [DEPTH];
  logic [PTR_BITS-1:0]   flight_head;
  logic [PTR_BITS-1:0]   flight_tail;
  logic [COUNT_BITS-1:0] flight_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_head  <= '0;
      flight_tail  <= '0;
      flight_count <= '0;
    end else begin
      if (enter_valid) begin
        flight_tail <= flight_tail + 1'b1;
      end
      if (write_valid) begin
        flight_head <= flight_head + 1'b1;
      end
      flight_count <= flight_count + COUNT_BITS'(enter_valid) - COUNT_BITS'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enter_valid && (flight_tail == PTR_BITS'(i))) begin
        flight_index[i] <= enter_index;
        flight_exch[i]  <= enter_epoch;
        flight_drop[i]  <= (enter_epoch != tx_epoch) | !tx_open | clear;
      end else if (clear) begin
        flight_drop[i] <= 1'b1;
      end
    end
  end

  logic drop;
  logic accept;

  assign drop   = write_valid & (flight_drop[flight_head] | clear);
  assign accept = write_valid & ~drop;

  // ==========================================================================
  // Staging entries, head at entry 0
  // ==========================================================================
  logic [DEPTH-1:0]     entry_valid;
  logic [SLOT_BITS-1:0] entry_index [DEPTH];
  logic                 entry_exch [DEPTH];
  logic [HALF_BITS-1:0] entry_data [DEPTH];
  logic                 pop;
  logic [DEPTH-1:0]     kept;
  logic [DEPTH-1:0]     write_slot;
  logic [DEPTH-1:0]     entry_load;

  assign pop  = stage_pop & entry_valid[0];
  assign kept = pop ? (entry_valid >> 1) : entry_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_slot[i] = accept && !kept[i] && ((i == 0) || kept[(i + DEPTH - 1) % DEPTH]);
      entry_load[i] = pop || write_slot[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept | write_slot;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] index_q;
    logic                 exch_q;
    logic [HALF_BITS-1:0] data_q;

    hxu_clock_gate u_entry_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (entry_load[i]),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (write_slot[i]) begin
          index_q <= flight_index[flight_head];
          exch_q  <= flight_exch[flight_head];
          data_q  <= write_data;
        end else begin
          index_q <= entry_index[i + 1];
          exch_q  <= entry_exch[i + 1];
          data_q  <= entry_data[i + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        index_q <= flight_index[flight_head];
        exch_q  <= flight_exch[flight_head];
        data_q  <= write_data;
      end
    end

    assign entry_index[i] = index_q;
    assign entry_exch[i]  = exch_q;
    assign entry_data[i]  = data_q;
  end

  assign stage_valid = entry_valid[0];
  assign stage_index = entry_index[0];
  assign stage_exch  = entry_exch[0];
  assign stage_data  = entry_data[0];

  // ==========================================================================
  // Credit return, one pulse a cycle
  // ==========================================================================
  logic [COUNT_BITS-1:0] freed;
  logic [COUNT_BITS:0]   owed;
  logic [COUNT_BITS:0]   owed_total;

  always_comb begin
    freed = COUNT_BITS'(pop);
    if (clear) begin
      freed = '0;
      for (int i = 0; i < DEPTH; i++) begin
        freed = freed + COUNT_BITS'(entry_valid[i]);
      end
    end
  end

  assign owed_total = owed + (COUNT_BITS + 1)'(freed) + (COUNT_BITS + 1)'(drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      owed   <= owed_total - (COUNT_BITS + 1)'(owed_total != '0);
      credit <= owed_total != '0;
    end
  end

  assign empty = !entry_valid[0] && (flight_count == '0);

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The reset registers start at random in simulation, and so does the
  // reset chain for its first three edges. The checks hold once the reset
  // has been seen low on four edges in a row.
  logic [2:0] reset_low = 3'd0;

  always @(posedge clk) begin
    if (reset_low != 3'd4) begin
      reset_low <= rst_n ? 3'd0 : reset_low + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_low == 3'd4) begin
      assert (!(enter_valid && !write_valid && (flight_count == COUNT_BITS'(DEPTH))))
        else $error("hxu_link_stage: more spinors in flight than staging credits");
      assert (!(write_valid && (flight_count == '0)))
        else $error("hxu_link_stage: projector output without a spinor in flight");
      assert (!(accept && !pop && entry_valid[DEPTH - 1]))
        else $error("hxu_link_stage: write into a full staging queue");
    end
  end

endmodule
