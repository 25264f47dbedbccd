// ============================================================================
// hxu_mem_slice.sv: one bank column with its crossbar slice
// ============================================================================
module hxu_mem_slice (
  input  logic                  clk,

  input  logic [3:0]            spinor_ce,
  input  logic [3:0]            spinor_we,
  input  logic [3:0][7:0]       spinor_addr,
  input  logic [127:0]          spinor_wdata,
  input  logic [3:0][3:0]       spn_select,
  input  logic [3:0][15:0]      spn_cfg_word,
  output logic [3:0][127:0]     spn_data,

  input  logic [3:0]            halo_ce,
  input  logic [3:0]            halo_we,
  input  logic [3:0][6:0]       halo_addr,
  input  logic [3:0][63:0]      halo_wdata,
  input  logic [3:0]            halo_select,
  output logic [63:0]           halo_rdata
);

  // --------------------------------------------------------------------------
  // Spinor banks
  // --------------------------------------------------------------------------
  logic [3:0][127:0] spinor_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_spinor
    hxu_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (spinor_ce[bank]),
      .we   (spinor_we[bank]),
      .addr (spinor_addr[bank]),
      .wdata(spinor_wdata),
      .rdata(spinor_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar to the spn output registers
  // --------------------------------------------------------------------------
  // The selects are one-hot registers, so an idle bus loads zero and the
  // undefined output of an idle SRAM never reaches it.
  for (genvar dim = 0; dim < 4; dim++) begin : g_spn
    logic [127:0] spn_next;

    always_comb begin
      spn_next = {112'd0, spn_cfg_word[dim]};
      for (int bank = 0; bank < 4; bank++) begin
        spn_next = spn_next | ({128{spn_select[dim][bank]}} & spinor_rdata[bank]);
      end
    end

    always_ff @(posedge clk) begin
      spn_data[dim] <= spn_next;
    end
  end

  // --------------------------------------------------------------------------
  // Halo banks
  // --------------------------------------------------------------------------
  logic [3:0][63:0] halo_bank_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_halo
    hxu_sram_128x64 u_sram (
      .clk  (clk),
      .ce   (halo_ce[bank]),
      .we   (halo_we[bank]),
      .addr (halo_addr[bank]),
      .wdata(halo_wdata[bank]),
      .rdata(halo_bank_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Halo read data
  // --------------------------------------------------------------------------
  logic [63:0] halo_next;

  always_comb begin
    halo_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      halo_next = halo_next | ({64{halo_select[bank]}} & halo_bank_rdata[bank]);
    end
  end

  always_ff @(posedge clk) begin
    halo_rdata <= halo_next;
  end

endmodule
