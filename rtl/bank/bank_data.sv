// ============================================================================
// bank_data.sv: half-line data SRAM with BIST input mux
// ============================================================================

module bank_data (
  input  logic         clk,
  input  logic         mbist_active,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,

  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wd,

  output logic [255:0] rd
);

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wd;

  assign sram_ce   = mbist_active ? bist_ce   : ce;
  assign sram_we   = mbist_active ? bist_we   : we;
  assign sram_addr = mbist_active ? bist_addr : addr;
  assign sram_wd   = mbist_active ? bist_wd   : wd;

  // the kit's macro has no write mask pin, so every write is a full word
  fakeram7_64x256 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wd),
    .rd_out  (rd)
  );

endmodule
