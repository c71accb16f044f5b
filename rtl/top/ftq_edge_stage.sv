// ============================================================================
// ftq_edge_stage.sv: register stage beside the edge pins
// ============================================================================

module ftq_edge_stage #(
  parameter int VALID_WIDTH   = 1,
  parameter int PAYLOAD_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [VALID_WIDTH-1:0]   valid_in,
  input  logic [PAYLOAD_WIDTH-1:0] payload_in,

  output logic [VALID_WIDTH-1:0]   valid_out,
  output logic [PAYLOAD_WIDTH-1:0] payload_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    payload_out <= payload_in;
  end

endmodule
