// March C- memory test of the eight weight macros through their BIST ports.
module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             clear,    // a start waits for its drain
  output logic             busy,
  output logic             done,
  output logic [7:0]       fail,     // row banks 0 to 3, then column banks 0 to 3

  output logic [7:0]       bist_enable,        // one copy per bank
  output logic [7:0]       bist_memory_enable, // one copy per bank
  output logic             bist_write,
  output logic             bist_read,
  output logic [7:0][8:0]  bist_address,       // one copy per bank
  output logic [7:0][63:0] bist_data,
  input  logic [7:0][63:0] bist_read_data
);

  localparam logic [63:0] BACKGROUND = 64'h5555_5555_5555_5555;
  localparam logic [8:0]  LAST_ADDRESS = 9'd511;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;
  localparam logic [1:0]  GUARD_CYCLES = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  logic       gate_enable;
  logic       gated_clk;

  state_t     state;
  logic [1:0] guard_count;
  logic [2:0] element;        // March C- element, 0 to 5
  logic       phase;          // second operation of a two-operation element
  logic [8:0] address;

  logic       operation_write;
  logic       operation_polarity;
  logic       element_down;
  logic       element_last_phase;
  logic       next_element_down;
  logic       address_last;

  logic [7:0] data_polarity;  // one copy per bank
  logic [2:0] compare_valid;
  logic [2:0] compare_polarity;
  logic [63:0] expected;

  // CLOCK GATE
  // The enable stays up for the cycle after busy so that done can fall, and
  // for the edge that clears the last run's fail bits.
  assign gate_enable = start | busy | done | (clear & |fail);

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ELEMENT DECODE
  // Polarity 0 is the background pattern and 1 its complement.
  always_comb begin
    operation_write = 1'b0;
    operation_polarity = 1'b0;
    element_down = 1'b0;
    element_last_phase = 1'b1;
    case (element)
      3'd0: begin
        operation_write = 1'b1;
        element_last_phase = 1'b0;
      end
      3'd1: begin
        operation_write = phase;
        operation_polarity = phase;
      end
      3'd2: begin
        operation_write = phase;
        operation_polarity = ~phase;
      end
      3'd3: begin
        operation_write = phase;
        operation_polarity = phase;
        element_down = 1'b1;
      end
      3'd4: begin
        operation_write = phase;
        operation_polarity = ~phase;
        element_down = 1'b1;
      end
      default: begin
        element_last_phase = 1'b0;
      end
    endcase
  end

  assign next_element_down = element == 3'd2 | element == 3'd3;
  assign address_last = element_down ? address == '0 : address == LAST_ADDRESS;

  // SEQUENCER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard_count <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            guard_count <= '0;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            busy <= 1'b1;
          end
        end
        ENTER: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == GUARD_CYCLES - 2'd1)
            state <= MARCH;
        end
        MARCH: begin
          if (phase != element_last_phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= next_element_down ? LAST_ADDRESS : '0;
            end else begin
              state <= LEAVE;
              guard_count <= '0;
            end
          end
        end
        default: begin
          guard_count <= guard_count + 2'd1;
          if (guard_count == GUARD_CYCLES) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // MACRO PORT REGISTERS
  // bist_enable covers two idle cycles on either side of the accesses,
  // because the macro takes no access next to a change of A_BIST_EN.
  // Every bank gets its own copy of the registers that steer and feed its
  // falling-edge input registers, so that each half-cycle path stays beside
  // its bank. Synthesis keeps the equal copies.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= '0;
      bist_memory_enable <= '0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      data_polarity <= '0;
    end else begin
      bist_memory_enable <= {8{state == MARCH}};
      bist_write <= state == MARCH & operation_write;
      bist_read <= state == MARCH & ~operation_write;
      if (state == MARCH) begin
        bist_address <= {8{address}};
        data_polarity <= {8{operation_polarity}};
      end
      if (state == IDLE & start)
        bist_enable <= '1;
      else if (state == LEAVE & guard_count == GUARD_CYCLES)
        bist_enable <= '0;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_data
    assign bist_data[bank] = data_polarity[bank] ? ~BACKGROUND : BACKGROUND;
  end

  // READ COMPARE
  // A read issued at edge c is in the bank capture registers during cycle
  // c + 2 and is compared at the edge that ends it.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_polarity <= '0;
    end else begin
      compare_valid <= {compare_valid[1:0], state == MARCH & ~operation_write};
      compare_polarity <= {compare_polarity[1:0], operation_polarity};
    end
  end

  assign expected = compare_polarity[2] ? ~BACKGROUND : BACKGROUND;

  // The fail bits clear while an accepted start waits for its drain, so a
  // poll of the result never reads the last run's bits as the new run's.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear) begin
      fail <= '0;
    end else if (compare_valid[2]) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bist_read_data[bank] != expected)
          fail[bank] <= 1'b1;
      end
    end
  end

endmodule
