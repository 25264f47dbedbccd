// ============================================================================
// hxu_top_channel.sv: registered request channel with skid buffer
// ============================================================================
module hxu_top_channel #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload,
  input  logic             out_ready
);

  logic             ready_q;
  logic             take_valid;
  logic [WIDTH-1:0] take_payload;
  logic [WIDTH-1:0] skid_payload [2];
  logic             skid_write_ptr;
  logic             skid_read_ptr;
  logic             skid_write;
  logic             skid_read;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             out_load;
  logic             out_valid_next;
  logic [2:0]       held_next;
  logic             ready_next;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  assign in_ready = ready_q & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    take_payload <= in_payload;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  // The taken item is written into the entry at the write pointer every
  // time, so the wide skid registers never wait for out_ready. The pointer
  // moves only when the item really stays in the buffer.
  assign out_load = ~out_valid | out_ready;
  assign skid_read = out_load & (skid_count != 2'd0);
  assign skid_write = take_valid & ~(out_load & (skid_count == 2'd0));

  always_comb begin
    skid_count_next = skid_count;
    if (skid_write && !skid_read) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_read && !skid_write) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_write) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (skid_read) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      skid_payload[skid_write_ptr] <= take_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  assign out_valid_next = out_load ? (skid_count != 2'd0) | take_valid : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_read) begin
      out_payload <= skid_payload[skid_read_ptr];
    end else if (out_load) begin
      out_payload <= take_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready is decided one edge ahead without looking at in_valid. With ready
  // high now, one more item may be taken at this edge and another at the
  // next, so ready stays high only while at most one item will be held.
  assign held_next = {2'b00, out_valid_next} + {1'b0, skid_count_next};
  assign ready_next = held_next + {2'b00, in_ready} <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The reset registers start at random in simulation, and so does the
  // reset chain for its first three edges. The checks hold once the reset
  // has been seen low on four edges in a row.
  logic [2:0] reset_low = 3'd0;

  always @(posedge clk) begin
    if (reset_low != 3'd4) begin
      reset_low <= rst_n ? 3'd0 : reset_low + 3'd1;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || reset_low != 3'd4)
    skid_write |-> skid_read || skid_count != 2'd2)
    else $error("hxu_top_channel: item taken with the skid buffer full");

endmodule
