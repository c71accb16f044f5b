// ============================================================================
// bank_mbist.sv: March C- engine for both bank SRAMs
// ============================================================================

module bank_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic [1:0]   pass,
  output logic         data_ce,
  output logic         data_we,
  output logic [5:0]   data_addr,
  output logic [255:0] data_wd,
  input  logic [255:0] data_rd,
  output logic         pred_ce,
  output logic         pred_we,
  output logic [5:0]   pred_addr,
  output logic [27:0]  pred_wd,
  input  logic [27:0]  pred_rd
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------

  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0), one operation a
  // cycle on both SRAMs in lockstep. Element 1 needs no decode of its own.
  localparam logic [2:0] ELEMENT_W0        = 3'd0;
  localparam logic [2:0] ELEMENT_R1W0_UP   = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0        = 3'd5;
  localparam logic [5:0] ADDRESS_LAST      = 6'd63;

  logic       running;
  logic [2:0] element;
  logic [5:0] address;
  logic       second_op;
  logic       write_op;
  logic       value;

  logic       pair_element;
  logic       descending;
  logic       element_end;
  logic       last_op;
  logic [2:0] element_next;
  logic [5:0] address_next;
  logic       second_next;
  logic       write_next;
  logic       value_next;

  assign pair_element = (element != ELEMENT_W0) & (element != ELEMENT_R0);
  assign descending   = (element == ELEMENT_R0W1_DOWN) | (element == ELEMENT_R1W0_DOWN);
  assign element_end  = descending ? (address == 6'd0) : (address == ADDRESS_LAST);
  assign last_op      = (element == ELEMENT_R0) & (address == ADDRESS_LAST);

  // Next operation
  always_comb begin
    element_next = element;
    address_next = address;
    second_next  = 1'b0;
    if (pair_element && !second_op) begin
      second_next = 1'b1;
    end else if (element_end) begin
      element_next = element + 3'd1;
      if (element == ELEMENT_R1W0_UP || element == ELEMENT_R0W1_DOWN) begin
        address_next = ADDRESS_LAST;
      end else begin
        address_next = 6'd0;
      end
    end else if (descending) begin
      address_next = address - 6'd1;
    end else begin
      address_next = address + 6'd1;
    end
  end

  // The second operation of a pair writes the inverse of what the first read
  assign write_next = (element_next == ELEMENT_W0) | second_next;
  assign value_next = second_next ^ ((element_next == ELEMENT_R1W0_UP) | (element_next == ELEMENT_R1W0_DOWN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      write_op <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      write_op <= 1'b1;
    end else if (running) begin
      running  <= !last_op;
      write_op <= write_next & !last_op;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element   <= ELEMENT_W0;
      address   <= 6'd0;
      second_op <= 1'b0;
      value     <= 1'b0;
    end else if (running) begin
      element   <= element_next;
      address   <= address_next;
      second_op <= second_next;
      value     <= value_next;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pins
  // --------------------------------------------------------------------------

  assign data_ce   = running;
  assign data_we   = write_op;
  assign data_addr = address;
  assign data_wd   = {256{value}};

  assign pred_ce   = running;
  assign pred_we   = write_op;
  assign pred_addr = address;
  assign pred_wd   = {28{value}};

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------

  logic check;
  logic expect_value;
  logic data_mismatch;
  logic pred_mismatch;

  // Read data is valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= running & !write_op & !start;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= value;
  end

  assign data_mismatch = expect_value ? !(&data_rd) : (|data_rd);
  assign pred_mismatch = expect_value ? !(&pred_rd) : (|pred_rd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 2'b00;
    end else if (start) begin
      pass <= 2'b11;
    end else if (check) begin
      pass[0] <= pass[0] & !data_mismatch;
      pass[1] <= pass[1] & !pred_mismatch;
    end
  end

  // Done with the compare of the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (check && !running) begin
      done <= 1'b1;
    end
  end

endmodule
