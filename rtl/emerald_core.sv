// Emerald-STDP core below the pads: ports, walk engine, weight memory and test.
module emerald_core #(
  parameter int LANES = 8
) (
  input  logic        clk_core_pad,
  input  logic        clk_io_pad,
  input  logic        spi_sclk_pad,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic        rst_core_pad_n,
  input  logic        rst_io_pad_n,

  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic [3:0]  scan_out
);

  localparam int STEPS = 128 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_io;
  logic spi_sclk;
  logic rst_core_n;
  logic rst_io_n;
  logic rst_io_core_n;
  logic rst_core_io_n;
  logic rst_spi_n;
  logic awake_clk;
  logic awake;
  logic walk_enable_next;
  logic register_enable_next;
  logic walk_clk;
  logic walk_clock_enable;

  clock_reset u_clock_reset (
    .clk_core_pad   (clk_core_pad),
    .clk_io_pad     (clk_io_pad),
    .spi_sclk_pad   (spi_sclk_pad),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .rst_core_pad_n (rst_core_pad_n),
    .rst_io_pad_n   (rst_io_pad_n),
    .clk_core       (clk_core),
    .clk_io         (clk_io),
    .spi_sclk       (spi_sclk),
    .rst_core_n     (rst_core_n),
    .rst_io_n       (rst_io_n),
    .rst_io_core_n  (rst_io_core_n),
    .rst_core_io_n  (rst_core_io_n),
    .rst_spi_n      (rst_spi_n)
  );

  // SLEEP GATE
  sleep_control u_sleep_control (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .walk_enable_next     (walk_enable_next),
    .register_enable_next (register_enable_next),
    .awake                (awake)
  );

  clock_gate u_sleep_gate (
    .clk         (clk_core),
    .rst_n       (1'b1),             // awake resets to 1
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (awake_clk)
  );

  // Walk datapath root gate, enabled from a flop in the scheduler.
  clock_gate u_walk_gate (
    .clk         (awake_clk),
    .rst_n       (rst_core_n),
    .enable      (walk_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  assign scan_out = '0;

  // EVENT PORTS
  logic        port_open;
  logic        port_closed;
  logic        pop;
  logic [15:0] in_word;
  logic        in_not_empty;
  logic        push;
  logic [15:0] out_word;
  logic        out_full;
  logic        out_empty;

  event_in u_event_in (
    .clk_io        (clk_io),
    .clk_core      (clk_core),
    .awake_clk     (awake_clk),
    .rst_io_n      (rst_io_n),
    .rst_core_n    (rst_core_n),
    .rst_io_core_n (rst_io_core_n),
    .rst_core_io_n (rst_core_io_n),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .port_open     (port_open),
    .port_closed   (port_closed),
    .pop           (pop),
    .data          (in_word),
    .not_empty     (in_not_empty)
  );

  event_out u_event_out (
    .clk_io        (clk_io),
    .clk_core      (clk_core),
    .awake_clk     (awake_clk),
    .rst_io_n      (rst_io_n),
    .rst_core_n    (rst_core_n),
    .rst_io_core_n (rst_io_core_n),
    .rst_core_io_n (rst_core_io_n),
    .scan_en       (scan_en),
    .push          (push),
    .data          (out_word),
    .full          (out_full),
    .empty         (out_empty),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready)
  );

  // SPI AND REGISTERS
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic [15:0] read_data;

  logic        learn_enable;
  logic        dump_view;
  logic [11:0] threshold;
  logic [7:0]  leak;
  logic [7:0]  amplitude_plus;
  logic [7:0]  amplitude_minus;
  logic [2:0]  tau_plus;
  logic [2:0]  tau_minus;
  logic [15:0] tick_divider;
  logic        mode_request;
  logic [1:0]  mode_requested;
  logic        bist_request;
  logic [1:0]  mode;
  logic        mode_busy;
  logic        weights_valid;
  logic        run_refused;
  logic        bist_busy;
  logic        bist_done;
  logic [7:0]  now;
  logic        spike_event;
  logic        neuron_walk_event;
  logic        stall_event;
  logic        mode_done_event;
  logic        bist_done_event;

  spi_slave u_spi_slave (
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .rst_spi_n       (rst_spi_n),
    .test_mode       (test_mode),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data)
  );

  logic [7:0]  bist_fail;

  reg_file u_reg_file (
    .clk             (clk_core),
    .awake_clk       (awake_clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data),
    .learn_enable    (learn_enable),
    .dump_view       (dump_view),
    .threshold       (threshold),
    .leak            (leak),
    .amplitude_plus  (amplitude_plus),
    .amplitude_minus (amplitude_minus),
    .tau_plus        (tau_plus),
    .tau_minus       (tau_minus),
    .tick_divider    (tick_divider),
    .mode_request    (mode_request),
    .mode_requested  (mode_requested),
    .bist_request    (bist_request),
    .mode            (mode),
    .mode_busy       (mode_busy),
    .weights_valid   (weights_valid),
    .run_refused     (run_refused),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .now             (now),
    .spike_event     (spike_event),
    .neuron_walk_event (neuron_walk_event),
    .stall_event     (stall_event),
    .mode_done_event (mode_done_event),
    .bist_done_event (bist_done_event),
    .irq             (irq),
    .register_enable_next (register_enable_next)
  );

  // MEMORY BIST
  logic             bist_start;
  logic             bist_pending;
  logic             bist_running;
  logic             bist_finished;
  logic [7:0]       bist_enable;
  logic [7:0]       bist_memory_enable;
  logic             bist_write;
  logic             bist_read;
  logic [7:0][8:0]  bist_address;
  logic [7:0][63:0] bist_data;
  logic [7:0][63:0] bist_read_data;

  mbist u_mbist (
    .clk                (awake_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .start              (bist_start),
    .clear              (bist_pending),
    .busy               (bist_running),
    .done               (bist_finished),
    .fail               (bist_fail),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_read_data     (bist_read_data)
  );

  // SCHEDULER
  logic [7:0]               bank_access_next;
  logic [7:0]               read_valid;
  logic [7:0][8:0]          read_address;
  logic [7:0]               write_valid;
  logic [7:0][8:0]          write_address;
  logic [63:0]              write_data;
  logic [7:0][7:0]          write_mask;
  logic [7:0][1:0]          patch_valid;
  logic [7:0][1:0][8:0]     patch_address;
  logic [7:0][1:0][2:0]     patch_lane;
  logic [7:0][1:0][7:0]     patch_data;
  logic [7:0][3:0]          queue_count;
  logic [7:0][63:0]         merged_data;
  logic [63:0]              transport_word;

  logic                     lane_part;
  logic [7:0]               lane_now;
  logic [2:0]               lane_tau;
  logic [11:0]              lane_leak_units;
  logic [7:0]               lane_amplitude;
  logic                     lane_learn;
  logic                     lane_potentiate;
  logic [11:0]              lane_threshold;
  logic [LANES*8-1:0]       lane_new_weight;
  logic [LANES-1:0]         lane_weight_changed;
  logic [LANES-1:0]         lane_fire;
  logic [LANES*12-1:0]      lane_new_membrane;

  logic                     stamp_read_post;
  logic [STEP_BITS-1:0]     stamp_read_step;
  logic [LANES*8-1:0]       stamp_read_data;
  logic                     stamp_write;
  logic                     stamp_write_post;
  logic [6:0]               stamp_write_index;
  logic [7:0]               stamp_write_value;
  logic                     sweep_check;
  logic                     sweep_write;
  logic                     sweep_post;
  logic [3:0]               sweep_group;
  logic [STEP_BITS-1:0]     membrane_read_step;
  logic [LANES*12-1:0]      membrane_read_data;
  logic                     membrane_write;
  logic [STEP_BITS-1:0]     membrane_write_step;

  scheduler #(.LANES(LANES)) u_scheduler (
    .clk                 (clk_core),
    .awake_clk           (awake_clk),
    .walk_clk            (walk_clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .walk_clock_enable   (walk_clock_enable),
    .walk_enable_next    (walk_enable_next),
    .learn_enable        (learn_enable),
    .dump_view           (dump_view),
    .threshold           (threshold),
    .leak                (leak),
    .amplitude_plus      (amplitude_plus),
    .amplitude_minus     (amplitude_minus),
    .tau_plus            (tau_plus),
    .tau_minus           (tau_minus),
    .tick_divider        (tick_divider),
    .mode_request        (mode_request),
    .mode_requested      (mode_requested),
    .bist_request        (bist_request),
    .mode                (mode),
    .mode_busy           (mode_busy),
    .weights_valid       (weights_valid),
    .run_refused         (run_refused),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .now                 (now),
    .spike_event         (spike_event),
    .neuron_walk_event   (neuron_walk_event),
    .stall_event         (stall_event),
    .mode_done_event     (mode_done_event),
    .bist_done_event     (bist_done_event),
    .port_open           (port_open),
    .port_closed         (port_closed),
    .pop                 (pop),
    .in_word             (in_word),
    .in_not_empty        (in_not_empty),
    .push                (push),
    .out_word            (out_word),
    .out_full            (out_full),
    .out_empty           (out_empty),
    .bist_start          (bist_start),
    .bist_pending        (bist_pending),
    .bist_running        (bist_running),
    .bist_finished       (bist_finished),
    .bank_access_next    (bank_access_next),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .patch_valid         (patch_valid),
    .patch_address       (patch_address),
    .patch_lane          (patch_lane),
    .patch_data          (patch_data),
    .queue_count         (queue_count),
    .transport_word      (transport_word),
    .lane_part           (lane_part),
    .lane_now            (lane_now),
    .lane_tau            (lane_tau),
    .lane_leak_units     (lane_leak_units),
    .lane_amplitude      (lane_amplitude),
    .lane_learn          (lane_learn),
    .lane_potentiate     (lane_potentiate),
    .lane_threshold      (lane_threshold),
    .lane_new_weight     (lane_new_weight),
    .lane_weight_changed (lane_weight_changed),
    .lane_fire           (lane_fire),
    .stamp_read_post     (stamp_read_post),
    .stamp_read_step     (stamp_read_step),
    .stamp_write         (stamp_write),
    .stamp_write_post    (stamp_write_post),
    .stamp_write_index   (stamp_write_index),
    .stamp_write_value   (stamp_write_value),
    .sweep_check         (sweep_check),
    .sweep_write         (sweep_write),
    .sweep_post          (sweep_post),
    .sweep_group         (sweep_group),
    .membrane_read_step  (membrane_read_step),
    .membrane_write      (membrane_write),
    .membrane_write_step (membrane_write_step)
  );

  // WEIGHT BANKS
  // Index 0 to 3 of the bank buses is the row view, 4 to 7 the column view.
  weight_bank u_bank_row0 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[0]),
    .read_valid         (read_valid[0]),
    .read_address       (read_address[0]),
    .write_valid        (write_valid[0]),
    .write_address      (write_address[0]),
    .write_data         (write_data),
    .write_mask         (write_mask[0]),
    .patch_valid        (patch_valid[0]),
    .patch_address      (patch_address[0]),
    .patch_lane         (patch_lane[0]),
    .patch_data         (patch_data[0]),
    .queue_count        (queue_count[0]),
    .merged_data        (merged_data[0]),
    .bist_enable        (bist_enable[0]),
    .bist_memory_enable (bist_memory_enable[0]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[0]),
    .bist_data          (bist_data[0]),
    .bist_read_data     (bist_read_data[0])
  );

  weight_bank u_bank_row1 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[1]),
    .read_valid         (read_valid[1]),
    .read_address       (read_address[1]),
    .write_valid        (write_valid[1]),
    .write_address      (write_address[1]),
    .write_data         (write_data),
    .write_mask         (write_mask[1]),
    .patch_valid        (patch_valid[1]),
    .patch_address      (patch_address[1]),
    .patch_lane         (patch_lane[1]),
    .patch_data         (patch_data[1]),
    .queue_count        (queue_count[1]),
    .merged_data        (merged_data[1]),
    .bist_enable        (bist_enable[1]),
    .bist_memory_enable (bist_memory_enable[1]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[1]),
    .bist_data          (bist_data[1]),
    .bist_read_data     (bist_read_data[1])
  );

  weight_bank u_bank_row2 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[2]),
    .read_valid         (read_valid[2]),
    .read_address       (read_address[2]),
    .write_valid        (write_valid[2]),
    .write_address      (write_address[2]),
    .write_data         (write_data),
    .write_mask         (write_mask[2]),
    .patch_valid        (patch_valid[2]),
    .patch_address      (patch_address[2]),
    .patch_lane         (patch_lane[2]),
    .patch_data         (patch_data[2]),
    .queue_count        (queue_count[2]),
    .merged_data        (merged_data[2]),
    .bist_enable        (bist_enable[2]),
    .bist_memory_enable (bist_memory_enable[2]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[2]),
    .bist_data          (bist_data[2]),
    .bist_read_data     (bist_read_data[2])
  );

  weight_bank u_bank_row3 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[3]),
    .read_valid         (read_valid[3]),
    .read_address       (read_address[3]),
    .write_valid        (write_valid[3]),
    .write_address      (write_address[3]),
    .write_data         (write_data),
    .write_mask         (write_mask[3]),
    .patch_valid        (patch_valid[3]),
    .patch_address      (patch_address[3]),
    .patch_lane         (patch_lane[3]),
    .patch_data         (patch_data[3]),
    .queue_count        (queue_count[3]),
    .merged_data        (merged_data[3]),
    .bist_enable        (bist_enable[3]),
    .bist_memory_enable (bist_memory_enable[3]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[3]),
    .bist_data          (bist_data[3]),
    .bist_read_data     (bist_read_data[3])
  );

  weight_bank u_bank_col0 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[4]),
    .read_valid         (read_valid[4]),
    .read_address       (read_address[4]),
    .write_valid        (write_valid[4]),
    .write_address      (write_address[4]),
    .write_data         (write_data),
    .write_mask         (write_mask[4]),
    .patch_valid        (patch_valid[4]),
    .patch_address      (patch_address[4]),
    .patch_lane         (patch_lane[4]),
    .patch_data         (patch_data[4]),
    .queue_count        (queue_count[4]),
    .merged_data        (merged_data[4]),
    .bist_enable        (bist_enable[4]),
    .bist_memory_enable (bist_memory_enable[4]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[4]),
    .bist_data          (bist_data[4]),
    .bist_read_data     (bist_read_data[4])
  );

  weight_bank u_bank_col1 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[5]),
    .read_valid         (read_valid[5]),
    .read_address       (read_address[5]),
    .write_valid        (write_valid[5]),
    .write_address      (write_address[5]),
    .write_data         (write_data),
    .write_mask         (write_mask[5]),
    .patch_valid        (patch_valid[5]),
    .patch_address      (patch_address[5]),
    .patch_lane         (patch_lane[5]),
    .patch_data         (patch_data[5]),
    .queue_count        (queue_count[5]),
    .merged_data        (merged_data[5]),
    .bist_enable        (bist_enable[5]),
    .bist_memory_enable (bist_memory_enable[5]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[5]),
    .bist_data          (bist_data[5]),
    .bist_read_data     (bist_read_data[5])
  );

  weight_bank u_bank_col2 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[6]),
    .read_valid         (read_valid[6]),
    .read_address       (read_address[6]),
    .write_valid        (write_valid[6]),
    .write_address      (write_address[6]),
    .write_data         (write_data),
    .write_mask         (write_mask[6]),
    .patch_valid        (patch_valid[6]),
    .patch_address      (patch_address[6]),
    .patch_lane         (patch_lane[6]),
    .patch_data         (patch_data[6]),
    .queue_count        (queue_count[6]),
    .merged_data        (merged_data[6]),
    .bist_enable        (bist_enable[6]),
    .bist_memory_enable (bist_memory_enable[6]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[6]),
    .bist_data          (bist_data[6]),
    .bist_read_data     (bist_read_data[6])
  );

  weight_bank u_bank_col3 (
    .clk                (walk_clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .access_next        (bank_access_next[7]),
    .read_valid         (read_valid[7]),
    .read_address       (read_address[7]),
    .write_valid        (write_valid[7]),
    .write_address      (write_address[7]),
    .write_data         (write_data),
    .write_mask         (write_mask[7]),
    .patch_valid        (patch_valid[7]),
    .patch_address      (patch_address[7]),
    .patch_lane         (patch_lane[7]),
    .patch_data         (patch_data[7]),
    .queue_count        (queue_count[7]),
    .merged_data        (merged_data[7]),
    .bist_enable        (bist_enable[7]),
    .bist_memory_enable (bist_memory_enable[7]),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[7]),
    .bist_data          (bist_data[7]),
    .bist_read_data     (bist_read_data[7])
  );

  // TRANSPORT (I3)
  // Only the bank that was read holds a nonzero merged word.
  always_comb begin
    transport_word = '0;
    for (int b = 0; b < 8; b++)
      transport_word = transport_word | merged_data[b];
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk            (walk_clk),
      .stamp          (stamp_read_data[8*l +: 8]),
      .now            (lane_now),
      .membrane       (membrane_read_data[12*l +: 12]),
      .tau            (lane_tau),
      .leak_units     (lane_leak_units),
      .weight         (lane_part ? transport_word[8*((l + 4) % 8) +: 8] : transport_word[8*(l % 8) +: 8]),
      .amplitude      (lane_amplitude),
      .learn          (lane_learn),
      .potentiate     (lane_potentiate),
      .threshold      (lane_threshold),
      .new_weight     (lane_new_weight[8*l +: 8]),
      .weight_changed (lane_weight_changed[l]),
      .new_membrane   (lane_new_membrane[12*l +: 12]),
      .fire           (lane_fire[l])
    );
  end

  // NEURON STATE
  neuron_state #(.LANES(LANES)) u_neuron_state (
    .clk                 (walk_clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .stamp_read_post     (stamp_read_post),
    .stamp_read_step     (stamp_read_step),
    .stamp_read_data     (stamp_read_data),
    .stamp_write         (stamp_write),
    .stamp_write_post    (stamp_write_post),
    .stamp_write_index   (stamp_write_index),
    .stamp_write_value   (stamp_write_value),
    .sweep_check         (sweep_check),
    .sweep_write         (sweep_write),
    .sweep_post          (sweep_post),
    .sweep_group         (sweep_group),
    .now                 (now),
    .membrane_read_step  (membrane_read_step),
    .membrane_read_data  (membrane_read_data),
    .membrane_write      (membrane_write),
    .membrane_write_step (membrane_write_step),
    .membrane_write_data (lane_new_membrane)
  );

endmodule
