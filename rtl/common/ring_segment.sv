// ============================================================================
// ring_segment.sv: configuration ring shift and shadow bits
// ============================================================================

module ring_segment #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] DEFAULT     = '1,
  parameter bit               OWNS_TOGGLE = 0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_shift,
  input  logic             ring_update,
  input  logic             serial_in,
  output logic             serial_out,
  output logic [WIDTH-1:0] shadow,
  output logic             update_toggle
);

  logic [WIDTH-1:0] shift_word;
  logic [WIDTH-1:0] shift_next;

  // Shift toward bit 0
  always_comb begin
    for (int i = 0; i < WIDTH - 1; i++) begin
      shift_next[i] = shift_word[i + 1];
    end
    shift_next[WIDTH - 1] = serial_in;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_word <= DEFAULT;
    end else if (ring_shift) begin
      shift_word <= shift_next;
    end
  end

  assign serial_out = shift_word[0];

  // Shadow copy
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow <= DEFAULT;
    end else if (ring_update) begin
      shadow <= shift_word;
    end
  end

  // Update toggle
  if (OWNS_TOGGLE) begin : g_toggle
    logic reset_pending;
    logic toggle;

    // The toggle also flips once when reset ends, so the core takes the
    // default word without an update from the ring master.
    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        reset_pending <= 1'b1;
        toggle        <= 1'b0;
      end else begin
        reset_pending <= 1'b0;
        toggle        <= toggle ^ (ring_update | reset_pending);
      end
    end

    assign update_toggle = toggle;
  end else begin : g_no_toggle
    assign update_toggle = 1'b0;
  end

endmodule
