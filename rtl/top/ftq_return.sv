// ============================================================================
// ftq_return.sv: fill beat match against every queue entry
// ============================================================================

module ftq_return (
  input  logic              beat_acts,
  input  logic              beat_half,
  input  logic [1:0]        beat_pair,
  input  logic [5:0]        beat_row,

  input  logic [15:0][1:0]  entry_lower_state,
  input  logic [15:0][1:0]  entry_lower_pair,
  input  logic [15:0][5:0]  entry_lower_row,
  input  logic [15:0][1:0]  entry_upper_state,
  input  logic [15:0][1:0]  entry_upper_pair,
  input  logic [15:0][5:0]  entry_upper_row,

  output logic [15:0]       lower_resident,
  output logic [15:0]       lower_pending,
  output logic [15:0]       upper_resident,
  output logic [15:0]       upper_pending
);

  localparam logic [1:0] WINDOW_WAIT     = 2'd2;
  localparam logic [1:0] WINDOW_RESIDENT = 2'd3;

  // A lower beat can only concern lower windows and an upper beat upper
  // windows, so each entry compares one id per half. A resident window on the
  // beat's row held the line that the new request replaces.
  logic [15:0] lower_match;
  logic [15:0] upper_match;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lower_match[i]    = beat_acts && !beat_half
                       && entry_lower_pair[i] == beat_pair && entry_lower_row[i] == beat_row;
      upper_match[i]    = beat_acts && beat_half
                       && entry_upper_pair[i] == beat_pair && entry_upper_row[i] == beat_row;
      lower_resident[i] = lower_match[i] && entry_lower_state[i] == WINDOW_WAIT;
      lower_pending[i]  = lower_match[i] && entry_lower_state[i] == WINDOW_RESIDENT;
      upper_resident[i] = upper_match[i] && entry_upper_state[i] == WINDOW_WAIT;
      upper_pending[i]  = upper_match[i] && entry_upper_state[i] == WINDOW_RESIDENT;
    end
  end

endmodule
