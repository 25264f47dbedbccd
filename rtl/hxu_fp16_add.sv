// ============================================================================
// hxu_fp16_add.sv: two-stage binary16 adder, round to nearest even
// ============================================================================
module hxu_fp16_add (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  // ==========================================================================
  // Stage 1: order, align and add
  // ==========================================================================

  // Order by magnitude
  logic        swap;
  logic [15:0] larger;
  logic [15:0] smaller;

  assign swap  = b[14:0] > a[14:0];
  assign larger   = swap ? b : a;
  assign smaller  = swap ? a : b;

  // Special operands
  logic special;
  logic nan;

  assign special = &larger[14:10];
  assign nan     = special & ((larger[9:0] != 10'd0)
                            | ((smaller[14:0] == 15'h7C00) & (smaller[15] != larger[15])));

  // Significands and effective exponents
  logic [4:0]  exp_larger;
  logic [4:0]  exp_smaller;
  logic [10:0] mant_larger;
  logic [10:0] mant_smaller;

  assign exp_larger   = {larger[14:11], larger[10] | (larger[14:10] == 5'd0)};
  assign exp_smaller  = {smaller[14:11], smaller[10] | (smaller[14:10] == 5'd0)};
  assign mant_larger  = {larger[14:10] != 5'd0, larger[9:0]};
  assign mant_smaller = {smaller[14:10] != 5'd0, smaller[9:0]};

  // Alignment with guard, round and sticky bits
  logic [4:0]  exp_diff;
  logic [3:0]  shift;
  logic [27:0] shifted;
  logic [13:0] aligned;

  assign exp_diff = exp_larger - exp_smaller;
  assign shift    = (exp_diff > 5'd15) ? 4'd15 : exp_diff[3:0];
  assign shifted  = {mant_smaller, 3'b000, 14'd0} >> shift;
  assign aligned  = {shifted[27:15], shifted[14] | (shifted[13:0] != 14'd0)};

  // Magnitude add or subtract
  logic        subtract;
  logic [14:0] raw_sum;

  assign subtract = a[15] ^ b[15];
  assign raw_sum  = subtract ? {1'b0, mant_larger, 3'b000} - {1'b0, aligned}
                             : {1'b0, mant_larger, 3'b000} + {1'b0, aligned};

  // Subnormal limit of the left shift: a marker bit at position 13 - (exp_larger - 1)
  // stops the leading zero count there, so the result never goes below exponent 1.
  logic [13:0] limit_mark;

  assign limit_mark = (exp_larger <= 5'd14) ? (14'h2000 >> (exp_larger - 5'd1)) : 14'd0;

  // Stage 1 registers
  logic [14:0] s1_sum;
  logic [13:0] s1_limit_mark;
  logic [4:0]  s1_exp;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_special;
  logic        s1_nan;

  always_ff @(posedge clk) begin
    s1_sum        <= raw_sum;
    s1_limit_mark <= limit_mark;
    s1_exp        <= exp_larger;
    s1_sign       <= larger[15];
    s1_subtract   <= subtract;
    s1_special    <= special;
    s1_nan        <= nan;
  end

  // ==========================================================================
  // Stage 2: normalize, round and pack
  // ==========================================================================

  // Leading zeros, stopped at the subnormal limit
  logic [13:0] marked;
  logic [3:0]  lead_zeros;

  assign marked = s1_sum[13:0] | s1_limit_mark;

  always_comb begin
    lead_zeros = 4'd14;
    for (int i = 0; i <= 13; i++) begin
      if (marked[i]) begin
        lead_zeros = 4'(13 - i);
      end
    end
  end

  // Normalize to a leading one at bit 13
  logic [13:0] norm;
  logic [5:0]  norm_exp;

  always_comb begin
    if (s1_sum[14]) begin
      norm     = {s1_sum[14:2], s1_sum[1] | s1_sum[0]};
      norm_exp = {1'b0, s1_exp} + 6'd1;
    end else begin
      norm     = s1_sum[13:0] << lead_zeros;
      norm_exp = {1'b0, s1_exp} - {2'b00, lead_zeros};
    end
  end

  // Round to nearest even
  logic        round_up;
  logic [11:0] rounded;
  logic [10:0] mant_out;
  logic [5:0]  exp_out;

  assign round_up = norm[2] & (norm[1] | norm[0] | norm[3]);
  assign rounded  = {1'b0, norm[13:3]} + {11'd0, round_up};

  always_comb begin
    if (rounded[11]) begin
      mant_out = rounded[11:1];
      exp_out  = norm_exp + 6'd1;
    end else begin
      mant_out = rounded[10:0];
      exp_out  = norm_exp;
    end
  end

  // Pack; exponent field 0 where no leading one is left (subnormal or zero)
  logic        zero;
  logic [15:0] packed_sum;

  assign zero = s1_sum == 15'd0;

  always_comb begin
    if (s1_nan) begin
      packed_sum = 16'h7E00;
    end else if (s1_special || (exp_out >= 6'd31)) begin
      packed_sum = {s1_sign, 5'h1F, 10'd0};
    end else if (zero) begin
      packed_sum = {s1_sign & ~s1_subtract, 15'd0};
    end else begin
      packed_sum = {s1_sign, mant_out[10] ? exp_out[4:0] : 5'd0, mant_out[9:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= packed_sum;
  end

endmodule
