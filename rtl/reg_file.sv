// SPI-visible registers, interrupt status and the request handshake from the SPI clock.
module reg_file (
  input  logic        clk,                    // always on
  input  logic        awake_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_data,
  output logic [15:0] read_data,

  output logic        learn_enable,
  output logic        dump_view,
  output logic [11:0] threshold,
  output logic [7:0]  leak,
  output logic [7:0]  amplitude_plus,
  output logic [7:0]  amplitude_minus,
  output logic [2:0]  tau_plus,
  output logic [2:0]  tau_minus,
  output logic [15:0] tick_divider,
  output logic        mode_request,
  output logic [1:0]  mode_requested,
  output logic        bist_request,

  input  logic [1:0]  mode,
  input  logic        mode_busy,
  input  logic        weights_valid,
  input  logic        run_refused,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail,
  input  logic [7:0]  now,

  input  logic        spike_event,
  input  logic        neuron_walk_event,
  input  logic        stall_event,
  input  logic        mode_done_event,
  input  logic        bist_done_event,
  output logic        irq,
  output logic        register_enable_next
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_COMMAND = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_MASK = 7'h05;
  localparam logic [6:0] ADDRESS_THRESHOLD = 7'h06;
  localparam logic [6:0] ADDRESS_LEAK = 7'h07;
  localparam logic [6:0] ADDRESS_AMPLITUDE = 7'h08;
  localparam logic [6:0] ADDRESS_TAU = 7'h09;
  localparam logic [6:0] ADDRESS_TICK_DIV = 7'h0A;
  localparam logic [6:0] ADDRESS_NOW = 7'h0B;
  localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h0C;

  logic        toggle_sync;

  logic        toggle_seen;
  logic [1:0]  arm_count;
  logic        request_edge;
  logic        request;
  logic [3:0]  event_bits;
  logic        clock_enable;
  logic        register_clk;

  logic [1:0]  control_mode;
  logic [3:0]  irq_status;
  logic [3:0]  irq_mask;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_mask_next;
  logic        write_request;
  logic [15:0] register_value;

  // REQUEST SYNCHRONIZER
  sync_cell #(.STAGES(2)) u_sync_toggle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (toggle_sync)
  );

  // REQUEST EDGE
  // The held fields change on the same SPI edge as the toggle and stay until
  // the next frame's toggle, so they are read without synchronizers, only
  // while request is high, two core cycles after the toggle edge is seen.
  // The detector is armed only once the synchronizer has settled after reset.
  assign request_edge = (arm_count == 2'd3) && (toggle_sync != toggle_seen);
  assign register_enable_next = request_edge | neuron_walk_event | mode_done_event | bist_done_event | stall_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      arm_count <= '0;
      request <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      if (arm_count != 2'd3)
        arm_count <= arm_count + 2'd1;
      request <= request_edge;
      clock_enable <= register_enable_next;
    end
  end

  always_ff @(posedge awake_clk or negedge rst_n) begin
    if (!rst_n)
      event_bits <= '0;
    else
      event_bits <= {stall_event, mode_done_event, bist_done_event, spike_event};
  end

  clock_gate u_gate (
    .clk         (awake_clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // REQUESTS TO THE SCHEDULER
  assign write_request = request & request_write;
  assign mode_request = write_request && request_address == ADDRESS_CONTROL && request_data[1:0] != control_mode;
  assign mode_requested = request_data[1:0];
  assign bist_request = write_request && request_address == ADDRESS_COMMAND && request_data[0];

  // READ VALUE
  always_comb begin
    register_value = '0;
    case (request_address)
      ADDRESS_ID:          register_value = 16'hE511;
      ADDRESS_CONTROL:     register_value = {12'd0, dump_view, learn_enable, control_mode};
      ADDRESS_STATUS:      register_value = {8'd0, |bist_fail, bist_done, bist_busy, run_refused, weights_valid, mode_busy, mode};
      ADDRESS_IRQ_STATUS:  register_value = {12'd0, irq_status};
      ADDRESS_IRQ_MASK:    register_value = {12'd0, irq_mask};
      ADDRESS_THRESHOLD:   register_value = {4'd0, threshold};
      ADDRESS_LEAK:        register_value = {8'd0, leak};
      ADDRESS_AMPLITUDE:   register_value = {amplitude_minus, amplitude_plus};
      ADDRESS_TAU:         register_value = {9'd0, tau_minus, 1'b0, tau_plus};
      ADDRESS_TICK_DIV:    register_value = tick_divider;
      ADDRESS_NOW:         register_value = {8'd0, now};
      ADDRESS_BIST_RESULT: register_value = {8'd0, bist_fail};
      default:             register_value = '0;
    endcase
  end

  // INTERRUPTS
  // An event in the cycle of a clearing write leaves its bit set.
  always_comb begin
    irq_status_next = irq_status;
    irq_mask_next = irq_mask;
    if (write_request && request_address == ADDRESS_IRQ_STATUS)
      irq_status_next = irq_status & ~request_data[3:0];
    if (write_request && request_address == ADDRESS_IRQ_MASK)
      irq_mask_next = request_data[3:0];
    irq_status_next = irq_status_next | event_bits;
  end

  // REGISTERS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      control_mode <= '0;
      learn_enable <= 1'b0;
      dump_view <= 1'b0;
      irq_status <= '0;
      irq_mask <= '0;
      irq <= 1'b0;
      threshold <= 12'h800;
      leak <= '0;
      amplitude_plus <= 8'h10;
      amplitude_minus <= 8'h10;
      tau_plus <= 3'd4;
      tau_minus <= 3'd4;
      tick_divider <= 16'h00FF;
    end else begin
      irq_status <= irq_status_next;
      irq_mask <= irq_mask_next;
      irq <= |(irq_status_next & irq_mask_next);

      if (request && !request_write)
        read_data <= register_value;

      if (write_request) begin
        case (request_address)
          ADDRESS_CONTROL: begin
            control_mode <= request_data[1:0];
            learn_enable <= request_data[2];
            dump_view <= request_data[3];
          end
          ADDRESS_THRESHOLD: threshold <= request_data[11:0];
          ADDRESS_LEAK:      leak <= request_data[7:0];
          ADDRESS_AMPLITUDE: begin
            amplitude_plus <= request_data[7:0];
            amplitude_minus <= request_data[15:8];
          end
          ADDRESS_TAU: begin
            tau_plus <= request_data[2:0];
            tau_minus <= request_data[6:4];
          end
          ADDRESS_TICK_DIV:  tick_divider <= request_data[15:0];
          default: ;
        endcase
      end
    end
  end

endmodule
