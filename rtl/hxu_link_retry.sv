// ============================================================================
// hxu_link_retry.sv: retry buffer and header table of one link
// ============================================================================
module hxu_link_retry
  import hxu_pkg::*;
(
  input  logic                       clk,
  input  logic                       write_enable,
  input  logic [RETRY_ADDR_BITS-1:0] write_address,
  input  logic [HALF_BITS-1:0]       write_data,
  input  logic [SLOT_BITS-1:0]       write_index,
  input  logic                       write_exch,
  input  logic                       read_enable,
  input  logic [RETRY_ADDR_BITS-1:0] read_address,
  output logic [HALF_BITS-1:0]       read_data,
  output logic [SLOT_BITS-1:0]       read_index,
  output logic                       read_exch
);

  localparam int SLICES = HALF_BITS / 64;

  logic [SLOT_BITS-1:0] header_index [RETRY_WINDOW];
  logic                 header_exch [RETRY_WINDOW];

  // --------------------------------------------------------------------------
  // Half-spinor slices
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    hxu_regfile_64x64 u_regfile (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (read_data[64*s +: 64]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data[64*s +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Header table
  // --------------------------------------------------------------------------
  // Read like the register file: registered, old contents on a same-word write.
  always_ff @(posedge clk) begin
    if (write_enable) begin
      header_index[write_address] <= write_index;
      header_exch[write_address] <= write_exch;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_index <= header_index[read_address];
      read_exch <= header_exch[read_address];
    end
  end

endmodule
