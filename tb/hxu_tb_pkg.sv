// ============================================================================
// hxu_tb_pkg.sv: reference functions of the testbench
// ============================================================================
package hxu_tb_pkg;

  import hxu_pkg::*;

  // ==========================================================================
  // Face configuration
  // ==========================================================================
  typedef struct packed {
    logic [9:0] base;
    logic [9:0] stride0;
    logic [9:0] stride1;
    logic [9:0] stride2;
    logic [9:0] count0;
    logic [9:0] count1;
    logic [9:0] count2;
    logic [1:0] parity;
    logic [8:0] origin;
    logic [9:0] send_count;
    logic [9:0] receive_count;
  } face_t;

  localparam logic [2:0] KIND_NONE = 3'd0;

  // Large functions carry a no-inline pragma, because inlining them at every
  // call site made the compiled bench too large to build in reasonable time.

  // ==========================================================================
  // FP16 addition
  // ==========================================================================
  function automatic longint fp16_to_fixed(input logic [15:0] value);
    longint magnitude;
    if (value[14:10] == 5'd0) begin
      magnitude = longint'(value[9:0]);
    end else begin
      magnitude = longint'({1'b1, value[9:0]}) << (value[14:10] - 1);
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  // The sum of two binary16 values is exact in units of 2**-24 within 43 bits,
  // so only the final rounding to binary16 is done here.
  function automatic logic [15:0] fp16_add(input logic [15:0] a, input logic [15:0] b);
    /* verilator no_inline_task */
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;
    longint sum;
    longint magnitude;
    longint mantissa;
    longint remainder;
    longint halfway;
    logic sign;
    int msb;
    int shift;
    int exponent;

    a_nan = (a[14:10] == 5'h1F) && (a[9:0] != 10'd0);
    b_nan = (b[14:10] == 5'h1F) && (b[9:0] != 10'd0);
    a_inf = (a[14:10] == 5'h1F) && (a[9:0] == 10'd0);
    b_inf = (b[14:10] == 5'h1F) && (b[9:0] == 10'd0);
    if (a_nan || b_nan) begin
      return 16'h7E00;
    end
    if (a_inf && b_inf) begin
      return (a[15] == b[15]) ? a : 16'h7E00;
    end
    if (a_inf) begin
      return a;
    end
    if (b_inf) begin
      return b;
    end

    sum = fp16_to_fixed(a) + fp16_to_fixed(b);
    if (sum == 0) begin
      return {a[15] & b[15], 15'd0};
    end
    sign = (sum < 0);
    magnitude = sign ? -sum : sum;
    if (magnitude < 1024) begin
      return {sign, 5'd0, magnitude[9:0]};
    end

    msb = 10;
    while ((magnitude >> (msb + 1)) != 0) begin
      msb++;
    end
    shift = msb - 10;
    mantissa = magnitude >> shift;
    if (shift > 0) begin
      remainder = magnitude & ((longint'(1) << shift) - 1);
      halfway = longint'(1) << (shift - 1);
      if ((remainder > halfway) || ((remainder == halfway) && mantissa[0])) begin
        mantissa++;
      end
    end
    if (mantissa == 2048) begin
      mantissa = 1024;
      msb++;
    end
    exponent = msb - 9;
    if (exponent >= 31) begin
      return {sign, 5'h1F, 10'd0};
    end
    return {sign, exponent[4:0], mantissa[9:0]};
  endfunction

  // ==========================================================================
  // Projection
  // ==========================================================================
  // Link m of a dimension uses the opposite sign S. Each output adds psi[h]
  // to psi[partner] times a factor that is +-1 or +-i.
  function automatic logic [191:0] project(input logic [383:0] psi, input int dimension,
                                           input logic minus);
    /* verilator no_inline_task */
    logic [191:0] half;
    int partner;
    logic imaginary;
    logic negate;
    logic [15:0] left;
    logic [15:0] right_re;
    logic [15:0] right_im;
    logic [15:0] term;

    for (int h = 0; h < 2; h++) begin
      case (dimension)
        0: begin
          partner = (h == 0) ? 3 : 2;
          imaginary = 1'b1;
          negate = minus;
        end
        1: begin
          partner = (h == 0) ? 3 : 2;
          imaginary = 1'b0;
          negate = (h == 0) ? !minus : minus;
        end
        2: begin
          partner = (h == 0) ? 2 : 3;
          imaginary = 1'b1;
          negate = (h == 0) ? minus : !minus;
        end
        default: begin
          partner = (h == 0) ? 2 : 3;
          imaginary = 1'b0;
          negate = minus;
        end
      endcase
      for (int c = 0; c < 3; c++) begin
        right_re = psi[16 * ((partner * 3 + c) * 2) +: 16];
        right_im = psi[16 * ((partner * 3 + c) * 2 + 1) +: 16];
        for (int ri = 0; ri < 2; ri++) begin
          left = psi[16 * ((h * 3 + c) * 2 + ri) +: 16];
          if (!imaginary) begin
            term = (ri == 0) ? right_re : right_im;
            term[15] = term[15] ^ negate;
          end else if (ri == 0) begin
            term = right_im;
            term[15] = term[15] ^ !negate;
          end else begin
            term = right_re;
            term[15] = term[15] ^ negate;
          end
          half[16 * ((h * 3 + c) * 2 + ri) +: 16] = fp16_add(left, term);
        end
      end
    end
    return half;
  endfunction

  // ==========================================================================
  // Flits
  // ==========================================================================
  function automatic logic [31:0] crc32(input logic [255:0] flit);
    /* verilator no_inline_task */
    logic [31:0] crc;
    logic feedback;
    crc = CRC_PRESET;
    for (int i = 0; i < 224; i++) begin
      feedback = crc[31] ^ flit[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'd0);
    end
    return crc;
  endfunction

  function automatic logic crc_good(input logic [255:0] flit);
    return crc32(flit) == flit[255:224];
  endfunction

  function automatic logic [255:0] seal(input logic [255:0] flit);
    /* verilator no_inline_task */
    logic [255:0] sealed;
    sealed = flit;
    sealed[255:224] = crc32(flit);
    return sealed;
  endfunction

  function automatic logic [255:0] data_flit(input logic [6:0] seq, input logic [6:0] ack,
                                             input logic nak, input logic exch,
                                             input logic [8:0] index, input logic [191:0] half);
    logic [255:0] flit;
    flit = '0;
    flit[2:0] = KIND_DATA;
    flit[9:3] = seq;
    flit[16:10] = ack;
    flit[17] = nak;
    flit[18] = exch;
    flit[27:19] = index;
    flit[223:32] = half;
    return seal(flit);
  endfunction

  function automatic logic [255:0] ack_flit(input logic [6:0] ack, input logic nak);
    logic [255:0] flit;
    flit = '0;
    flit[2:0] = KIND_ACK;
    flit[16:10] = ack;
    flit[17] = nak;
    return seal(flit);
  endfunction

  function automatic logic [63:0] init_first_beat(input logic [2:0] kind);
    return {INIT_MARKER, 29'd0, kind};
  endfunction

  // Requests and answers carry the sender's position on the link in bits
  // 65:64, and confirms carry 0 there.
  function automatic logic [255:0] init_flit(input logic [2:0] kind, input logic [1:0] position = 2'd0);
    logic [255:0] flit;
    flit = '0;
    flit[63:0] = init_first_beat(kind);
    flit[65:64] = (kind == KIND_INIT_CONFIRM) ? 2'd0 : position;
    return seal(flit);
  endfunction

  function automatic logic is_init_beat(input logic [63:0] beat);
    return (beat == init_first_beat(KIND_INIT_REQUEST)) ||
           (beat == init_first_beat(KIND_INIT_ANSWER)) ||
           (beat == init_first_beat(KIND_INIT_CONFIRM));
  endfunction

  // Returns an empty string when a flit with a good CRC is well formed.
  function automatic string flit_format_error(input logic [255:0] flit);
    /* verilator no_inline_task */
    case (flit[2:0])
      KIND_DATA: begin
        if (flit[31:28] != 4'd0) return "data flit with bits 31:28 set";
      end
      KIND_ACK: begin
        if (flit[9:3] != 7'd0) return "ack-only flit with a sequence number";
        if (flit[223:18] != '0) return "ack-only flit with exch, index or payload set";
      end
      KIND_INIT_REQUEST, KIND_INIT_ANSWER, KIND_INIT_CONFIRM: begin
        if (flit[63:0] != init_first_beat(flit[2:0])) return "init flit with a wrong first beat";
        if (flit[223:66] != '0) return "init flit with a payload";
        if (flit[2:0] == KIND_INIT_CONFIRM && flit[65:64] != 2'd0) return "init confirm with a position";
      end
      default: return $sformatf("flit of invalid kind %0d", flit[2:0]);
    endcase
    return "";
  endfunction

  // ==========================================================================
  // Face walk and maps
  // ==========================================================================
  function automatic int walk_sites(input face_t face);
    /* verilator no_inline_task */
    int count0;
    int count1;
    int count2;
    int total;
    count0 = (face.count0 == 0) ? 1 : int'(face.count0);
    count1 = (face.count1 == 0) ? 1 : int'(face.count1);
    count2 = (face.count2 == 0) ? 1 : int'(face.count2);
    total = count0 * count1 * count2;
    if (face.parity[0]) begin
      total = 0;
      for (int i2 = 0; i2 < count2; i2++) begin
        for (int i1 = 0; i1 < count1; i1++) begin
          for (int i0 = 0; i0 < count0; i0++) begin
            if (((i0 + i1 + i2 + int'(face.parity[1])) % 2) == 0) total++;
          end
        end
      end
    end
    return total;
  endfunction

  // The walk stops after send count sites and wraps to its first site when
  // the send count is larger.
  function automatic int walk_length(input face_t face);
    return int'(face.send_count);
  endfunction

  // Site address of the k-th site of a face walk.
  function automatic logic [9:0] walk_site(input face_t face, input int k);
    /* verilator no_inline_task */
    int count0;
    int count1;
    int count2;
    int n;
    logic [9:0] address;
    count0 = (face.count0 == 0) ? 1 : int'(face.count0);
    count1 = (face.count1 == 0) ? 1 : int'(face.count1);
    count2 = (face.count2 == 0) ? 1 : int'(face.count2);
    k = k % walk_sites(face);
    n = 0;
    for (int i2 = 0; i2 < count2; i2++) begin
      for (int i1 = 0; i1 < count1; i1++) begin
        for (int i0 = 0; i0 < count0; i0++) begin
          if (!face.parity[0] || (((i0 + i1 + i2 + int'(face.parity[1])) % 2) == 0)) begin
            if (n == k) begin
              address = face.base + 10'(i0) * face.stride0 + 10'(i1) * face.stride1 +
                        10'(i2) * face.stride2;
              return address;
            end
            n++;
          end
        end
      end
    end
    return 10'd0;
  endfunction

  function automatic logic [1:0] site_bank(input logic [9:0] site, input logic [7:0] mask0,
                                           input logic [7:0] mask1);
    return {site[1] ^ (^(site[9:2] & mask1)), site[0] ^ (^(site[9:2] & mask0))};
  endfunction

  function automatic logic [1:0] halo_bank(input logic [8:0] slot);
    return slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6] ^ {1'b0, slot[8]};
  endfunction

  // Face L of an LX x LY x LZ x LT lattice stored lexicographically from base,
  // one parity when parity_enable.
  function automatic face_t lattice_face(input int link, input int lx, input int ly, input int lz,
                                         input int lt, input logic parity_enable,
                                         input logic parity, input int base);
    /* verilator no_inline_task */
    face_t face;
    int extent[4];
    int stride[4];
    int dimension;
    int coordinate;
    int loop;
    int sites;

    extent = '{lx, ly, lz, lt};
    stride = '{1, lx, lx * ly, lx * ly * lz};
    dimension = link / 2;
    coordinate = (link % 2 == 0) ? extent[dimension] - 1 : 0;
    face = '0;
    face.base = 10'(base + coordinate * stride[dimension]);
    loop = 0;
    sites = 1;
    for (int d = 0; d < 4; d++) begin
      if (d != dimension) begin
        case (loop)
          0: begin
            face.stride0 = 10'(stride[d]);
            face.count0 = 10'(extent[d]);
          end
          1: begin
            face.stride1 = 10'(stride[d]);
            face.count1 = 10'(extent[d]);
          end
          default: begin
            face.stride2 = 10'(stride[d]);
            face.count2 = 10'(extent[d]);
          end
        endcase
        loop++;
        sites = sites * extent[d];
      end
    end
    face.parity = {1'(coordinate + int'(parity)), parity_enable};
    face.send_count = 10'(parity_enable ? sites / 2 : sites);
    return face;
  endfunction

  // ==========================================================================
  // Test data
  // ==========================================================================
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Mostly moderate normal numbers, with zeros, subnormals, infinities, NaNs and
  // values near the top of the range mixed in.
  function automatic logic [15:0] fp16_sample(input logic [63:0] key);
    logic [63:0] h;
    h = mix64(key);
    case (h[4:0])
      5'd0: return {h[5], 15'd0};
      5'd1: return {h[5], 5'd0, h[15:6]};
      5'd2: return {h[5], 5'h1F, 10'd0};
      5'd3: return {h[5], 5'h1F, h[15:7] | 10'h001};
      5'd4: return {h[5], 5'h1E, h[15:6]};
      default: return {h[5], 5'(8 + (h[10:6] % 15)), h[20:11]};
    endcase
  endfunction

  function automatic logic [383:0] spinor_value(input int seed, input int site, input int generation);
    /* verilator no_inline_task */
    logic [383:0] psi;
    for (int k = 0; k < 24; k++) begin
      psi[16 * k +: 16] = fp16_sample({16'(seed), 16'(generation), 16'(site), 16'(k)});
    end
    return psi;
  endfunction

  function automatic logic [191:0] partner_half(input int seed, input int tag, input int k);
    /* verilator no_inline_task */
    logic [191:0] half;
    for (int w = 0; w < 3; w++) begin
      half[64 * w +: 64] = mix64({16'(seed), 16'(tag), 16'(k), 16'(w)} ^ 64'h5bd1_e995_0000_0000);
    end
    return half;
  endfunction

endpackage
