// ============================================================================
// hxu_mem_arb.sv: four-way round-robin arbiter
// ============================================================================
module hxu_mem_arb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] next_q;
  logic [1:0] winner;
  logic       found;

  always_comb begin
    grant = '0;
    winner = next_q;
    found = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (!found && enable && request[2'(next_q + 2'(offset))]) begin
        winner = 2'(next_q + 2'(offset));
        found = 1'b1;
      end
    end
    if (found) begin
      grant[winner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= '0;
    end else if (found) begin
      next_q <= winner + 2'd1;
    end
  end

endmodule
