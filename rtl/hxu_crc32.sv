// ============================================================================
// hxu_crc32.sv: CRC-32 of a 224-bit flit body
// ============================================================================
module hxu_crc32
  import hxu_pkg::*;
(
  input  logic [CRC_DATA_BITS-1:0] data,
  output logic [31:0]              crc
);

  // --------------------------------------------------------------------------
  // XOR masks
  // --------------------------------------------------------------------------
  // Bit j of the CRC is the parity of data & DATA_MASKS[j], inverted where
  // PRESET_TERM[j] is set. Both come from running the shift register of the
  // flit format over the data bits symbolically, so no serial logic remains.
  typedef logic [31:0][CRC_DATA_BITS-1:0] mask_array_t;

  function automatic mask_array_t data_masks();
    mask_array_t masks;
    logic [CRC_DATA_BITS-1:0] feedback;
    masks = '0;
    for (int i = 0; i < CRC_DATA_BITS; i++) begin
      feedback = masks[31];
      feedback[i] = ~feedback[i];
      for (int j = 31; j > 0; j--) begin
        masks[j] = masks[j-1] ^ (CRC_POLY[j] ? feedback : '0);
      end
      masks[0] = CRC_POLY[0] ? feedback : '0;
    end
    return masks;
  endfunction

  function automatic logic [31:0] preset_term();
    logic [31:0] shift;
    shift = CRC_PRESET;
    for (int i = 0; i < CRC_DATA_BITS; i++) begin
      shift = {shift[30:0], 1'b0} ^ (shift[31] ? CRC_POLY : 32'd0);
    end
    return shift;
  endfunction

  localparam mask_array_t DATA_MASKS = data_masks();
  localparam logic [31:0] PRESET_TERM = preset_term();

  // --------------------------------------------------------------------------
  // Parity trees
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(data & DATA_MASKS[j]) ^ PRESET_TERM[j];
    end
  end

endmodule
