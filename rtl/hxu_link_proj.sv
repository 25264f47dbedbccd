// ============================================================================
// hxu_link_proj.sv: spin projector, streamed over LANES adders
// ============================================================================
module hxu_link_proj
  import hxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             dim,
  input  logic                   in_valid,
  input  logic                   in_face,
  input  logic [SPINOR_BITS-1:0] in_data,
  output logic                   out_valid,
  output logic                   out_face,
  output logic [HALF_BITS-1:0]   out_data,
  output logic                   in_hold,
  output logic                   busy
);

  localparam int ADDS = 12;

  // Head positions repeat with the step LANES mod 12, so only multiples of
  // gcd(LANES, 12) are reachable; the lane muxes are built for those alone.
  localparam int HEAD_STEP = (LANES % 6 == 0) ? 6 : (LANES % 4 == 0) ? 4
                           : (LANES % 3 == 0) ? 3 : (LANES % 2 == 0) ? 2 : 1;

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  // Add k gives half[16*k +: 16]: a is spinor component k, b a component of
  // spin 2 or 3 times +-1 or +-i (bit 15 inversions and re/im swaps only).
  logic [1:0]  sel_dim;
  logic        sel_face;
  logic [15:0] in_a [ADDS];
  logic [15:0] in_b [ADDS];

  for (genvar k = 0; k < ADDS; k++) begin : g_operand
    localparam int HALF_SPIN = k / 6;
    localparam int SPIN2_RE = 16 * ((2 * 3 + (k % 6) / 2) * 2);
    localparam int SPIN3_RE = 16 * ((3 * 3 + (k % 6) / 2) * 2);

    logic        from_spin3;
    logic        imaginary;
    logic        negate;
    logic [15:0] source_re;
    logic [15:0] source_im;

    assign from_spin3 = (HALF_SPIN == 0) ^ sel_dim[1];
    assign imaginary  = ~sel_dim[0];
    assign negate     = sel_face ^ ((HALF_SPIN == 0) ? (sel_dim == 2'd1) : (sel_dim == 2'd2));
    assign source_re  = from_spin3 ? in_data[SPIN3_RE +: 16] : in_data[SPIN2_RE +: 16];
    assign source_im  = from_spin3 ? in_data[SPIN3_RE + 16 +: 16] : in_data[SPIN2_RE + 16 +: 16];
    assign in_a[k]    = in_data[16 * k +: 16];

    if (k % 2 == 0) begin : g_real
      assign in_b[k] = imaginary ? (source_im ^ {~negate, 15'd0}) : (source_re ^ {negate, 15'd0});
    end else begin : g_imaginary
      assign in_b[k] = imaginary ? (source_re ^ {negate, 15'd0}) : (source_im ^ {negate, 15'd0});
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [15:0]      lane_a [LANES];
  logic [15:0]      lane_b [LANES];
  logic [15:0]      lane_sum [LANES];
  logic [LANES-1:0] lane_valid;
  logic             issue_done;
  logic             issue_face;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    hxu_fp16_add u_add (
      .clk(clk),
      .a  (lane_a[j]),
      .b  (lane_b[j]),
      .sum(lane_sum[j])
    );
  end

  // Pipeline control beside the two adder stages
  logic [LANES-1:0] s1_valid;
  logic [LANES-1:0] s2_valid;
  logic             s1_done;
  logic             s2_done;
  logic             s1_face;
  logic             s2_face;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s2_valid <= '0;
      s1_done  <= 1'b0;
      s2_done  <= 1'b0;
    end else begin
      s1_valid <= lane_valid;
      s2_valid <= s1_valid;
      s1_done  <= issue_done;
      s2_done  <= s1_done;
    end
  end

  always_ff @(posedge clk) begin
    s1_face <= issue_face;
    s2_face <= s1_face;
  end

  assign out_valid = s2_done;
  assign out_face  = s2_face;

  if (LANES >= ADDS) begin : g_single

    // ========================================================================
    // One pass a spinor
    // ========================================================================
    assign sel_dim  = dim;
    assign sel_face = in_face;
    assign in_hold  = 1'b0;

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        lane_a[j]     = in_a[j % ADDS];
        lane_b[j]     = in_b[j % ADDS];
        lane_valid[j] = in_valid && (j < ADDS);
      end
    end

    assign issue_done = in_valid;
    assign issue_face = in_face;

    always_comb begin
      for (int k = 0; k < ADDS; k++) begin
        out_data[16 * k +: 16] = lane_sum[k];
      end
    end

    assign busy = in_valid | (|s1_valid) | (|s2_valid);

  end else begin : g_stream

    // ========================================================================
    // Hold slot and waiting spinor
    // ========================================================================

    // The hold slot keeps the selected operands of a spinor that has started.
    // A spinor that gets no lane in its first cycle waits in the input
    // register, which then keeps its value, with its face and dimension here.
    logic        hold_valid;
    logic        hold_face;
    logic [3:0]  hold_head;
    logic [15:0] hold_a [ADDS];
    logic [15:0] hold_b [ADDS];
    logic [4:0]  hold_left;
    logic        hold_finishes;
    logic        hold_load;
    logic        hold_clk;
    logic        wait_valid;
    logic        wait_face;
    logic [1:0]  wait_dim;
    logic        current_valid;

    assign current_valid = in_valid | wait_valid;
    assign sel_dim       = wait_valid ? wait_dim : dim;
    assign sel_face      = wait_valid ? wait_face : in_face;
    assign hold_left     = 5'(ADDS) - {1'b0, hold_head};
    assign hold_finishes = hold_valid && (hold_left <= 5'(LANES));
    assign hold_load     = current_valid && (!hold_valid || hold_finishes);
    assign in_hold       = current_valid && hold_valid && !hold_finishes;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
        hold_head  <= 4'd0;
        wait_valid <= 1'b0;
      end else begin
        wait_valid <= in_hold;
        if (hold_valid && !hold_finishes) begin
          hold_head <= hold_head + 4'(LANES);
        end else if (hold_load) begin
          hold_valid <= 1'b1;
          hold_head  <= hold_valid ? hold_head - 4'(ADDS - LANES) : 4'(LANES);
        end else begin
          hold_valid <= 1'b0;
          hold_head  <= 4'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      wait_face <= sel_face;
      wait_dim  <= sel_dim;
    end

    hxu_clock_gate u_hold_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (hold_load),
      .scan_en(scan_en),
      .gclk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_face <= sel_face;
      hold_a    <= in_a;
      hold_b    <= in_b;
    end

    // The reset registers start at random in simulation, and so does the
    // reset chain for its first three edges. The checks hold once the reset
    // has been seen low on four edges in a row.
    logic [2:0] reset_low = 3'd0;

    always @(posedge clk) begin
      if (reset_low != 3'd4) begin
        reset_low <= rst_n ? 3'd0 : reset_low + 3'd1;
      end
    end

    // The issue budget of the memory partition never sends a spinor while
    // another one waits.
    always_ff @(posedge clk) begin
      if (rst_n && reset_low == 3'd4) begin
        assert (!(in_valid && wait_valid))
          else $error("hxu_link_proj: spinor entered the projector without room");
      end
    end

    // ========================================================================
    // Lane feed: the hold slot's remaining adds first, then the next spinor
    // ========================================================================
    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        lane_a[j]     = in_a[j];
        lane_b[j]     = in_b[j];
        lane_valid[j] = current_valid;
        if (hold_valid) begin
          for (int head = 0; head < ADDS; head += HEAD_STEP) begin
            if (hold_head == 4'(head)) begin
              if (head + j < ADDS) begin
                lane_a[j]     = hold_a[head + j];
                lane_b[j]     = hold_b[head + j];
                lane_valid[j] = 1'b1;
              end else begin
                lane_a[j] = in_a[head + j - ADDS];
                lane_b[j] = in_b[head + j - ADDS];
              end
            end
          end
        end
      end
    end

    assign issue_done = hold_finishes;
    assign issue_face = hold_face;

    // Head of the pass, beside the adder stages
    logic [3:0] s1_head;
    logic [3:0] s2_head;

    always_ff @(posedge clk) begin
      s1_head <= hold_valid ? hold_head : 4'd0;
      s2_head <= s1_head;
    end

    // ========================================================================
    // Assembly of the half-spinor across passes
    // ========================================================================
    logic [15:0] assembly [ADDS];
    logic [15:0] assembly_next [ADDS];
    logic        assembly_clk;

    always_comb begin
      for (int k = 0; k < ADDS; k++) begin
        assembly_next[k]       = assembly[k];
        out_data[16 * k +: 16] = assembly[k];
        for (int head = 0; head < ADDS; head += HEAD_STEP) begin
          if (s2_head == 4'(head)) begin
            if ((k - head + ADDS) % ADDS < LANES) begin
              if (s2_valid[(k - head + ADDS) % ADDS]) begin
                assembly_next[k] = lane_sum[(k - head + ADDS) % ADDS];
              end
            end
            if ((k >= head) && (k - head < LANES)) begin
              out_data[16 * k +: 16] = lane_sum[k - head];
            end
          end
        end
      end
    end

    hxu_clock_gate u_assembly_gate (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (|s2_valid),
      .scan_en(scan_en),
      .gclk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      assembly <= assembly_next;
    end

    assign busy = current_valid | hold_valid | (|s1_valid) | (|s2_valid);

  end

endmodule
