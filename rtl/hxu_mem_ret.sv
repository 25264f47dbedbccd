// ============================================================================
// hxu_mem_ret.sv: return input register and queue of one dimension
// ============================================================================
module hxu_mem_ret
  import hxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain_rst_n,

  input  logic         ret_valid,
  input  logic         ret_link,
  input  logic [8:0]   ret_index,
  input  logic [191:0] ret_data,
  output logic         ret_credit,

  output logic         head_valid,
  output logic         head_link,
  output logic [1:0]   head_bank,
  output logic [6:0]   head_word,
  output logic [191:0] head_data,
  input  logic         grant
);

  localparam int ENTRY_BITS = 1 + SLOT_BITS + HALF_BITS;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                  in_valid_q;
  logic [ENTRY_BITS-1:0] in_entry_q;

  always_ff @(posedge clk) begin
    if (!drain_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry_q <= {ret_link, ret_index, ret_data};
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  // The input register is always pushed, and an empty queue passes it on at
  // once, so the halo arbiter sees an entry in the cycle after its arrival.
  logic                  queue_valid;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [8:0]            head_index;

  hxu_mem_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(RET_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (drain_rst_n),
    .push      (in_valid_q),
    .push_data (in_entry_q),
    .pop       (grant),
    .head_valid(queue_valid),
    .head_data (queue_entry),
    .count     ()
  );

  assign head_valid = queue_valid | in_valid_q;
  assign head_entry = queue_valid ? queue_entry : in_entry_q;
  assign head_link = head_entry[ENTRY_BITS-1];
  assign head_index = head_entry[HALF_BITS +: SLOT_BITS];
  assign head_data = head_entry[HALF_BITS-1:0];
  assign head_word = head_index[8:2];
  assign head_bank = head_index[1:0] ^ head_index[3:2] ^ head_index[5:4] ^ head_index[7:6]
                     ^ {1'b0, head_index[8]};

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // Grants of a drain in reset return no credit. The link partition is in
  // reset as well, and leaves it with every credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_credit <= 1'b0;
    end else begin
      ret_credit <= grant;
    end
  end

endmodule
