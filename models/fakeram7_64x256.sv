// ============================================================================
// fakeram7_64x256.sv: simulation model of the 64x256 SRAM
// ============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int WIDTH = 256;

  logic [WIDTH-1:0]       memory [64];
  sram_fault_pkg::macro_t macro;

  initial begin
    macro = sram_fault_pkg::macro_index($sformatf("%m"), 1'b0);
  end

  // Stuck-at bit from the fault settings
  function automatic logic [WIDTH-1:0] apply_fault(logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (sram_fault_pkg::stuck_enable[macro] && sram_fault_pkg::stuck_bit[macro] < WIDTH) begin
      result[sram_fault_pkg::stuck_bit[macro]] = sram_fault_pkg::stuck_value[macro];
    end
    return result;
  endfunction

  // Coupling fault from the fault settings
  function automatic bit coupling_write(logic [5:0] address, logic [WIDTH-1:0] old_word, logic [WIDTH-1:0] new_word);
    int unsigned position;
    position = sram_fault_pkg::coupling_bit[macro];
    if (position >= WIDTH) return 1'b0;
    return sram_fault_pkg::coupling_trigger(macro, address, old_word[position], new_word[position]);
  endfunction

  // Read data is undefined after a write and held while the macro is idle
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= apply_fault(wd_in);
      rd_out          <= 'x;
      if (coupling_write(addr_in, memory[addr_in], apply_fault(wd_in))) begin
        memory[sram_fault_pkg::coupling_victim[macro]][sram_fault_pkg::coupling_bit[macro]] <= sram_fault_pkg::coupling_value[macro];
      end
    end else if (ce_in) begin
      rd_out <= apply_fault(memory[addr_in]);
    end
  end

endmodule
