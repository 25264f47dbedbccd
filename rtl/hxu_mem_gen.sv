// ============================================================================
// hxu_mem_gen.sv: face address generator of one dimension
// ============================================================================
module hxu_mem_gen
  import hxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cfg_write,
  input  logic       cfg_face,
  input  logic [3:0] cfg_reg,
  input  logic [9:0] cfg_value,
  input  logic [7:0] bank_mask0,
  input  logic [7:0] bank_mask1,

  input  logic [1:0] restart,
  input  logic [1:0] stop,
  input  logic [1:0] credit,
  input  logic       inhibit,

  output logic [1:0]      req_valid,
  output logic [1:0][1:0] req_bank,
  output logic [1:0][7:0] req_word,
  output logic [1:0][8:0] req_index,
  output logic            req_prefer,
  output logic            req_urgent,
  input  logic [1:0]      grant,

  output logic [1:0] finished,
  output logic [1:0] sending
);

  localparam logic [4:0] BUDGET_FULL = 5'd24;
  localparam logic [4:0] BUDGET_SPINOR = 5'd12;

  function automatic logic [1:0] site_bank(input logic [9:0] address, input logic [7:0] mask0,
                                           input logic [7:0] mask1);
    site_bank[0] = address[0] ^ (^(address[9:2] & mask0));
    site_bank[1] = address[1] ^ (^(address[9:2] & mask1));
  endfunction

  // --------------------------------------------------------------------------
  // Projector issue budget
  // --------------------------------------------------------------------------
  logic [4:0] budget_q;
  logic [5:0] budget_sum;
  logic [4:0] budget_refilled;
  logic       budget_ok;

  assign budget_sum = {1'b0, budget_q} + 6'(LANES);
  assign budget_refilled = (budget_sum > {1'b0, BUDGET_FULL}) ? BUDGET_FULL : budget_sum[4:0];
  assign budget_ok = budget_refilled >= BUDGET_SPINOR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_q <= BUDGET_FULL;
    end else begin
      budget_q <= budget_refilled - ((|grant) ? BUDGET_SPINOR : 5'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Faces
  // --------------------------------------------------------------------------
  logic [1:0]      may_issue;
  logic [1:0]      issue;
  logic [1:0][7:0] face_word;
  logic [1:0][1:0] face_bank;
  logic [1:0][8:0] face_index;
  logic [1:0]      face_low;

  for (genvar face = 0; face < 2; face++) begin : g_face

    // Face registers
    logic [9:0] base_q;
    logic [9:0] stride0_q;
    logic [9:0] stride1_q;
    logic [9:0] stride2_q;
    logic [9:0] count0_q;
    logic [9:0] count1_q;
    logic [9:0] count2_q;
    logic       parity_q;
    logic       phase_q;
    logic [8:0] origin_q;
    logic [9:0] send_count_q;

    logic write_face;
    assign write_face = cfg_write & (cfg_face == face[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_q <= '0;
        stride0_q <= '0;
        stride1_q <= '0;
        stride2_q <= '0;
        count0_q <= '0;
        count1_q <= '0;
        count2_q <= '0;
        parity_q <= 1'b0;
        phase_q <= 1'b0;
        origin_q <= '0;
        send_count_q <= '0;
      end else if (write_face) begin
        case (cfg_reg)
          FACE_REG_BASE:       base_q <= cfg_value;
          FACE_REG_STRIDE0:    stride0_q <= cfg_value;
          FACE_REG_STRIDE1:    stride1_q <= cfg_value;
          FACE_REG_STRIDE2:    stride2_q <= cfg_value;
          FACE_REG_COUNT0:     count0_q <= cfg_value;
          FACE_REG_COUNT1:     count1_q <= cfg_value;
          FACE_REG_COUNT2:     count2_q <= cfg_value;
          FACE_REG_PARITY: begin
            parity_q <= cfg_value[0];
            phase_q <= cfg_value[1];
          end
          FACE_REG_ORIGIN:     origin_q <= cfg_value[8:0];
          FACE_REG_SEND_COUNT: send_count_q <= cfg_value;
          default: ;
        endcase
      end
    end

    // Walk state, one site ahead of the issue register
    logic       walk_valid;
    logic [9:0] walk_address_q;
    logic [8:0] walk_index_q;
    logic [9:0] remaining_q;
    logic [9:0] row1_q;
    logic [9:0] row2_q;
    logic       row_odd_q;
    logic [9:0] inner_q;
    logic [9:0] middle_q;
    logic [9:0] outer_q;

    // Issue register and the site behind it. The walk moves only while the
    // site behind is free, so the grant never reaches the walk registers.
    logic       held_q;
    logic [7:0] word_q;
    logic [1:0] bank_q;
    logic [8:0] index_q;
    logic       ahead_q;
    logic [7:0] ahead_word_q;
    logic [1:0] ahead_bank_q;
    logic [8:0] ahead_index_q;
    logic       load;
    logic       keep;
    logic       refill;

    logic [2:0] credits_q;

    // Loop limits, a count of 0 meaning 1
    logic [10:0] limit0;
    logic [10:0] limit1;
    logic [10:0] limit2;
    assign limit0 = (count0_q == '0) ? 11'd1 : {1'b0, count0_q};
    assign limit1 = (count1_q == '0) ? 11'd1 : {1'b0, count1_q};
    assign limit2 = (count2_q == '0) ? 11'd1 : {1'b0, count2_q};

    // Following site
    logic [10:0] inner_step;
    logic [10:0] inner_after;
    logic [10:0] middle_after;
    logic [10:0] outer_after;
    logic        inner_wraps;
    logic        middle_wraps;
    logic        outer_wraps;

    assign inner_step = parity_q ? 11'd2 : 11'd1;
    assign inner_after = {1'b0, inner_q} + inner_step;
    assign middle_after = {1'b0, middle_q} + 11'd1;
    assign outer_after = {1'b0, outer_q} + 11'd1;
    assign inner_wraps = inner_after >= limit0;
    assign middle_wraps = middle_after >= limit1;
    assign outer_wraps = outer_after >= limit2;

    logic [9:0] inner_address;
    logic [9:0] row1_next;
    logic [9:0] row2_next;
    logic       row_odd_next;
    logic [9:0] row_address;

    assign inner_address = walk_address_q + (parity_q ? {stride0_q[8:0], 1'b0} : stride0_q);
    assign row2_next = outer_wraps ? base_q : row2_q + stride2_q;
    assign row1_next = middle_wraps ? row2_next : row1_q + stride1_q;
    always_comb begin
      if (!parity_q) begin
        row_odd_next = 1'b0;
      end else if (!middle_wraps) begin
        row_odd_next = ~row_odd_q;
      end else if (outer_wraps) begin
        row_odd_next = phase_q;
      end else begin
        row_odd_next = outer_after[0] ^ phase_q;
      end
    end
    assign row_address = row1_next + (row_odd_next ? stride0_q : 10'd0);

    // Site after a restart
    logic start_odd;
    assign start_odd = parity_q & phase_q;

    // A restart puts the first site straight into the issue register, and
    // the walk then steps past it without loading it again. The walk runs
    // past its last loop back to the first site.
    logic       skip_q;
    logic       step;
    logic [9:0] first_address;

    assign first_address = base_q + (start_odd ? stride0_q : 10'd0);
    assign walk_valid = remaining_q != '0;
    assign step = walk_valid & (~ahead_q | skip_q);
    assign load = step & ~skip_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining_q <= '0;
        skip_q <= 1'b0;
      end else if (restart[face]) begin
        remaining_q <= send_count_q;
        skip_q <= 1'b1;
      end else if (stop[face]) begin
        remaining_q <= '0;
        skip_q <= 1'b0;
      end else begin
        if (step) begin
          remaining_q <= remaining_q - 10'd1;
        end
        skip_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (restart[face]) begin
        inner_q <= {9'd0, start_odd};
        middle_q <= '0;
        outer_q <= '0;
        row1_q <= base_q;
        row2_q <= base_q;
        row_odd_q <= start_odd;
        walk_address_q <= first_address;
        walk_index_q <= origin_q;
      end else if (step) begin
        inner_q <= inner_wraps ? {9'd0, row_odd_next} : inner_after[9:0];
        if (inner_wraps) begin
          middle_q <= middle_wraps ? 10'd0 : middle_after[9:0];
          row1_q <= row1_next;
          row_odd_q <= row_odd_next;
        end
        if (inner_wraps && middle_wraps) begin
          outer_q <= outer_wraps ? 10'd0 : outer_after[9:0];
          row2_q <= row2_next;
        end
        walk_address_q <= inner_wraps ? row_address : inner_address;
        walk_index_q <= walk_index_q + 9'd1;
      end
    end

    // Issue register, filled from the site behind or else from the walk
    assign keep = held_q & ~issue[face];
    assign refill = ~keep & (ahead_q | load);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_q <= 1'b0;
        ahead_q <= 1'b0;
      end else if (restart[face]) begin
        held_q <= send_count_q != '0;
        ahead_q <= 1'b0;
      end else if (stop[face]) begin
        held_q <= 1'b0;
        ahead_q <= 1'b0;
      end else begin
        held_q <= keep | ahead_q | load;
        ahead_q <= keep & (ahead_q | load);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        ahead_word_q <= walk_address_q[9:2];
        ahead_bank_q <= site_bank(walk_address_q, bank_mask0, bank_mask1);
        ahead_index_q <= walk_index_q;
      end
    end

    always_ff @(posedge clk) begin
      if (restart[face]) begin
        word_q <= first_address[9:2];
        bank_q <= site_bank(first_address, bank_mask0, bank_mask1);
        index_q <= origin_q;
      end else if (refill) begin
        word_q <= ahead_q ? ahead_word_q : walk_address_q[9:2];
        bank_q <= ahead_q ? ahead_bank_q : site_bank(walk_address_q, bank_mask0, bank_mask1);
        index_q <= ahead_q ? ahead_index_q : walk_index_q;
      end
    end

    // Staging credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q <= 3'(STAGE_DEPTH);
      end else begin
        credits_q <= credits_q + 3'(credit[face]) - 3'(issue[face]);
      end
    end

    // A credit arriving this cycle may be spent at once.
    assign may_issue[face] = held_q & ((credits_q != '0) | credit[face]) & budget_ok & ~inhibit;
    assign face_low[face] = credits_q >= 3'd3;
    assign face_word[face] = word_q;
    assign face_bank[face] = bank_q;
    assign face_index[face] = index_q;
    assign finished[face] = ~held_q & ~ahead_q & ~walk_valid;
    assign sending[face] = send_count_q != '0;

  end

  // --------------------------------------------------------------------------
  // Face choice
  // --------------------------------------------------------------------------
  // Both faces request their banks. The preferred face goes first, and the
  // other one may take a bank that no generator's preferred face wants.
  logic last_face_q;

  always_comb begin
    if (may_issue[0] && may_issue[1]) begin
      req_prefer = (face_low[0] != face_low[1]) ? face_low[1] : ~last_face_q;
    end else begin
      req_prefer = may_issue[1];
    end
  end

  assign req_urgent = |(may_issue & face_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_face_q <= 1'b1;
    end else if (|grant) begin
      last_face_q <= grant[1];
    end
  end

  assign req_valid = may_issue;
  assign req_bank = face_bank;
  assign req_word = face_word;
  assign req_index = face_index;
  assign issue = grant;

endmodule
