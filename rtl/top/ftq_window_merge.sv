// ============================================================================
// ftq_window_merge.sv: bank read data merged into its window bus
// ============================================================================

module ftq_window_merge (
  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic [15:0]  read_length,
  input  logic [7:0]   read_fault,

  input  logic         incoming_valid,
  input  logic [255:0] incoming_data,
  input  logic [15:0]  incoming_length,
  input  logic [7:0]   incoming_fault,

  output logic         outgoing_valid,
  output logic [255:0] outgoing_data,
  output logic [15:0]  outgoing_length,
  output logic [7:0]   outgoing_fault
);

  // The bank's output register keeps its last read, so the data are gated
  // with the read-valid before they join the bus
  assign outgoing_valid  = incoming_valid | read_valid;
  assign outgoing_data   = incoming_data | ({256{read_valid}} & read_data);
  assign outgoing_length = incoming_length | ({16{read_valid}} & read_length);
  assign outgoing_fault  = incoming_fault | ({8{read_valid}} & read_fault);

endmodule
