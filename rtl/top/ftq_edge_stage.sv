// ============================================================================
// ftq_edge_stage.sv: register stage beside the edge pins
// ============================================================================

module ftq_edge_stage #(
  parameter int VALID_WIDTH   = 1,
  parameter int PAYLOAD_WIDTH = 1,
  parameter bit VALID_RESET   = 1
) (
  input  logic                     clk,
  // unused by a stage built without reset
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     rst_n,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [VALID_WIDTH-1:0]   valid_in,
  input  logic [PAYLOAD_WIDTH-1:0] payload_in,

  output logic [VALID_WIDTH-1:0]   valid_out,
  output logic [PAYLOAD_WIDTH-1:0] payload_out
);

  // A stage too far from the rst_n pin to take it in one cycle is built
  // without reset, and its users mask what it passes in reset
  if (VALID_RESET) begin : g_valid_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_out <= '0;
      end else begin
        valid_out <= valid_in;
      end
    end
  end else begin : g_valid_plain
    always_ff @(posedge clk) begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    payload_out <= payload_in;
  end

endmodule
