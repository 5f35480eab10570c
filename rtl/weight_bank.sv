// One weight macro with its input registers, read capture, patch queue and merge.
module weight_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,

  input  logic            access_next,          // read or write-back issued here next cycle

  input  logic            read_valid,           // I0
  input  logic [8:0]      read_address,
  input  logic            write_valid,          // I7
  input  logic [8:0]      write_address,
  input  logic [63:0]     write_data,
  input  logic [7:0]      write_mask,

  input  logic [1:0]      patch_valid,          // I6, queued at the end of I7
  input  logic [1:0][8:0] patch_address,
  input  logic [1:0][2:0] patch_lane,
  input  logic [1:0][7:0] patch_data,
  output logic [3:0]      queue_count,

  output logic [63:0]     merged_data,          // I2 result, zero unless a read

  input  logic            bist_enable,
  input  logic            bist_memory_enable,
  input  logic            bist_write,
  input  logic            bist_read,
  input  logic [8:0]      bist_address,
  input  logic [63:0]     bist_data,
  output logic [63:0]     bist_read_data
);

  localparam int SLOTS = 12;

  logic                  bank_clk;
  logic                  clock_enable;
  logic                  macro_reset_n;         // rst_n, released a cycle later
  logic                  macro_clear_n;

  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0][8:0] slot_address;
  logic [SLOTS-1:0][2:0] slot_lane;
  logic [SLOTS-1:0][7:0] slot_data;

  logic [1:0]            incoming_valid;
  logic [1:0][8:0]       incoming_address;
  logic [1:0][2:0]       incoming_lane;
  logic [1:0][7:0]       incoming_data;

  logic                  last_valid;
  logic [8:0]            last_address;
  logic [2:0]            last_lane;
  logic [7:0]            last_data;

  logic                  macro_memory_enable;
  logic                  macro_write_enable;
  logic                  macro_read_enable;
  logic [8:0]            macro_address;
  logic [63:0]           macro_write_data;
  logic [7:0]            macro_byte_mask;
  logic                  macro_bist_enable;
  logic                  macro_bist_memory_enable;
  logic                  macro_bist_write;
  logic                  macro_bist_read;
  logic [63:0]           macro_read_data;
  logic [63:0]           macro_bit_mask;

  logic                  bist_enable_stage;
  logic                  bist_enable_late;
  logic                  bist_guard;
  logic                  functional_quiet;

  logic [SLOTS-1:0]      read_slot;             // one-hot, oldest position
  logic [SLOTS-1:0]      read_slot_after;
  logic [SLOTS-1:0]      write_slot;            // one-hot, next free position
  logic [SLOTS-1:0]      write_slot_after;
  logic [3:0]            positions;             // queued patches and empty positions
  logic                  queue_nonempty;
  logic                  head_present;          // a patch, not a hole, at the read position
  logic                  head_present_next;
  logic                  advance;
  logic [SLOTS-1:0]      head_slot_next;
  logic                  head_from_incoming;
  logic                  head_match0;
  logic                  head_match1;
  logic [8:0]            head_address;
  logic [2:0]            head_lane;
  logic [7:0]            head_data;
  logic [20:0]           slot_at_read;
  logic [20:0]           slot_after_read;
  logic [20:0]           head_next;

  logic                  port_free;
  logic                  port_open_for_patch;
  logic                  use_write;
  logic                  use_read;
  logic                  use_patch;

  logic                  read_i1;
  logic                  read_i2;
  logic [8:0]            read_address_i1;
  logic [8:0]            read_address_i2;
  logic [63:0]           capture;
  logic                  merged_valid;
  logic [63:0]           merged_next;

  logic [SLOTS-1:0]      match0;
  logic [SLOTS-1:0]      match1;
  logic [SLOTS-1:0]      allocate0;
  logic [SLOTS-1:0]      allocate1;
  logic [SLOTS-1:0]      retire;
  logic                  need0;
  logic                  need1;

  // BANK CLOCK
  assign queue_nonempty = positions != 4'd0;

  // The falling-edge memory enables are left out, which keeps half-cycle
  // paths away from the gate. Each is loaded with 1 only in a cycle whose
  // write_valid, read_valid, queued patch or BIST enable holds the gate open
  // for the next edge, and the pulse of that edge also brings the falling
  // edge that loads it again. So it is never 1 at an edge that the rest
  // would close, and the gate passes the same edges as before.
  assign clock_enable = access_next | read_valid | write_valid | (|patch_valid) | (|incoming_valid) | queue_nonempty
                      | read_i1 | read_i2 | merged_valid | last_valid | bist_enable | bist_enable_stage | bist_enable_late;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // PORT CHOICE
  // No access on the macro edges on either side of an A_BIST_EN change. At
  // the falling edge the macro's own copy still equals bist_enable_late, so
  // the guard is taken from the rising-edge stages alone.
  assign bist_guard = (bist_enable != bist_enable_stage) | (bist_enable_stage != bist_enable_late);
  assign functional_quiet = bist_enable | bist_enable_stage | bist_enable_late;

  assign port_free = ~write_valid & ~read_valid & ~functional_quiet;
  assign port_open_for_patch = ~write_valid & ~read_valid;
  assign use_write = write_valid & ~functional_quiet;
  assign use_read = read_valid & ~write_valid & ~functional_quiet;
  assign use_patch = head_present & port_free;

  // INPUT REGISTERS
  // The functional port stays quiet while any BIST enable is high, and a
  // cycle longer for the macro's own copy, which changes on the falling edge.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_stage <= 1'b0;
      bist_enable_late <= 1'b0;
    end else begin
      bist_enable_stage <= bist_enable;
      bist_enable_late <= bist_enable_stage;
    end
  end

  // The falling-edge registers leave reset from a stage of their own, so the
  // recovery path from it is short. In the cycle that it adds, their inputs
  // still hold the reset values, which a check below confirms.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      macro_reset_n <= 1'b0;
    else
      macro_reset_n <= 1'b1;
  end

  // The stage is a scan flop, so test mode holds these registers out of
  // reset, or shifting a 0 through the stage would clear them. A mux back to
  // the core reset is merged by synthesis into one gate with the pad's
  // bypass, which the crossing check then reads as an unsynchronized reset.
  assign macro_clear_n = macro_reset_n | test_mode;

  always_ff @(negedge bank_clk or negedge macro_clear_n) begin
    if (!macro_clear_n) begin
      macro_memory_enable <= 1'b0;
      macro_write_enable <= 1'b0;
      macro_read_enable <= 1'b0;
      macro_bist_enable <= 1'b0;
      macro_bist_memory_enable <= 1'b0;
      macro_bist_write <= 1'b0;
      macro_bist_read <= 1'b0;
    end else begin
      macro_memory_enable <= use_write | use_read | use_patch;
      macro_write_enable <= use_write | use_patch;
      macro_read_enable <= use_read;
      macro_bist_enable <= bist_enable_stage;
      macro_bist_memory_enable <= bist_memory_enable & ~bist_guard;
      macro_bist_write <= bist_write;
      macro_bist_read <= bist_read;
    end
  end

  always_ff @(negedge bank_clk) begin
    if (bist_memory_enable)
      macro_address <= bist_address;
    else if (write_valid)
      macro_address <= write_address;
    else if (read_valid)
      macro_address <= read_address;
    else
      macro_address <= head_address;

    if (bist_memory_enable)
      macro_write_data <= bist_data;
    else if (write_valid)
      macro_write_data <= write_data;
    else
      macro_write_data <= {8{head_data}};

    if (write_valid)
      macro_byte_mask <= write_mask;
    else
      macro_byte_mask <= 8'(1) << head_lane;
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign macro_bit_mask[8*b +: 8] = {8{macro_byte_mask[b]}};
  end

  // MACRO
  // The shared address and data registers feed both ports; A_BIST_EN picks.
  sram_512x64 u_sram (
    .clk                (bank_clk),
    .memory_enable      (macro_memory_enable),
    .write_enable       (macro_write_enable),
    .read_enable        (macro_read_enable),
    .address            (macro_address),
    .write_data         (macro_write_data),
    .bit_mask           (macro_bit_mask),
    .read_data          (macro_read_data),
    .bist_enable        (macro_bist_enable),
    .bist_memory_enable (macro_bist_memory_enable),
    .bist_write_enable  (macro_bist_write),
    .bist_read_enable   (macro_bist_read),
    .bist_address       (macro_address),
    .bist_write_data    (macro_write_data)
  );

  // READ CAPTURE
  always_ff @(posedge bank_clk)
    capture <= macro_read_data;

  assign bist_read_data = capture;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_i1 <= 1'b0;
      read_i2 <= 1'b0;
    end else begin
      read_i1 <= use_read;
      read_i2 <= read_i1;
    end
  end

  always_ff @(posedge bank_clk) begin
    read_address_i1 <= read_address;
    read_address_i2 <= read_address_i1;
  end

  // MERGE
  // The patch written last is still merged for one cycle, because a read
  // sampled on the edge before that write returns the old byte.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged_next[8*b +: 8] = capture[8*b +: 8];
      if (last_valid && last_address == read_address_i2 && last_lane == 3'(b))
        merged_next[8*b +: 8] = last_data;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[s] && slot_address[s] == read_address_i2 && slot_lane[s] == 3'(b))
          merged_next[8*b +: 8] = slot_data[s];
      end
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_data <= '0;
    end else begin
      merged_valid <= read_i2;
      merged_data <= read_i2 ? merged_next : '0;
    end
  end

  // LAST WRITTEN PATCH
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else
      last_valid <= use_patch;
  end

  always_ff @(posedge bank_clk) begin
    if (use_patch) begin
      last_address <= head_address;
      last_lane <= head_lane;
      last_data <= head_data;
    end
  end

  // PATCH QUEUE
  // Patches arrive from the lanes over the channel and are registered here
  // before the queue.
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n)
      incoming_valid <= '0;
    else
      incoming_valid <= patch_valid;
  end

  always_ff @(posedge bank_clk) begin
    incoming_address <= patch_address;
    incoming_lane <= patch_lane;
    incoming_data <= patch_data;
  end

  // The queue is a ring written in arrival order and read from its oldest
  // position. A patch to a byte already queued replaces it in place, unless
  // that slot is being written to the macro in this cycle. The BIST enables
  // are left out of that test to shorten the path, which is safe because no
  // patch arrives while BIST holds the port.
  // Port 1 writes behind port 0 whenever port 0 has a patch, so the write
  // position does not wait for the matches. A port 0 patch that replaces one
  // in place leaves its position empty, and so does a retired patch. Empty
  // positions are skipped when they reach the read position.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match0[s] = slot_valid[s] & ~(port_open_for_patch & read_slot[s]) & incoming_valid[0]
                & (slot_address[s] == incoming_address[0]) & (slot_lane[s] == incoming_lane[0]);
      match1[s] = slot_valid[s] & ~(port_open_for_patch & read_slot[s]) & incoming_valid[1]
                & (slot_address[s] == incoming_address[1]) & (slot_lane[s] == incoming_lane[1]);
      retire[s] = slot_valid[s] & use_write & (slot_address[s] == write_address) & write_mask[slot_lane[s]];
    end
  end

  // Credits count positions, so an empty one returns its credit only when
  // it is skipped.
  assign queue_count = positions;

  assign need0 = incoming_valid[0] & ~(|match0);
  assign need1 = incoming_valid[1] & ~(|match1);

  assign write_slot_after = {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
  assign allocate0 = write_slot & {SLOTS{need0}};
  assign allocate1 = (incoming_valid[0] ? write_slot_after : write_slot) & {SLOTS{need1}};

  assign read_slot_after = {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
  assign advance = use_patch | (queue_nonempty & ~head_present);

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      read_slot <= SLOTS'(1);
      write_slot <= SLOTS'(1);
      positions <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate0[s] | allocate1[s])
          slot_valid[s] <= 1'b1;
        else if (retire[s] | (advance & read_slot[s]))
          slot_valid[s] <= 1'b0;
      end
      if (advance)
        read_slot <= read_slot_after;
      if (incoming_valid[0] ^ need1)
        write_slot <= write_slot_after;
      else if (incoming_valid[0] & need1)
        write_slot <= {write_slot_after[SLOTS-2:0], write_slot_after[SLOTS-1]};
      positions <= positions - 4'(advance) + 4'(incoming_valid[0]) + 4'(need1);
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate0[s]) begin
        slot_address[s] <= incoming_address[0];
        slot_lane[s] <= incoming_lane[0];
      end else if (allocate1[s]) begin
        slot_address[s] <= incoming_address[1];
        slot_lane[s] <= incoming_lane[1];
      end

      if (match0[s] | allocate0[s])
        slot_data[s] <= incoming_data[0];
      else if (match1[s] | allocate1[s])
        slot_data[s] <= incoming_data[1];
    end
  end

  // QUEUE HEAD
  // The patch at the next read position is registered a cycle ahead, so the
  // half-cycle path into the input registers starts from flops. Both
  // candidate slots are selected from flops while the advance settles, and a
  // patch that replaces the head in place replaces the registered copy too.
  always_comb begin
    slot_at_read = '0;
    slot_after_read = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_at_read = slot_at_read | ({21{read_slot[s]}} & {slot_address[s], slot_lane[s], slot_data[s]});
      slot_after_read = slot_after_read | ({21{read_slot_after[s]}} & {slot_address[s], slot_lane[s], slot_data[s]});
    end
  end

  assign head_slot_next = advance ? read_slot_after : read_slot;
  assign head_from_incoming = advance ? positions == 4'd1 : positions == 4'd0;
  assign head_match0 = |(head_slot_next & match0);
  assign head_match1 = |(head_slot_next & match1);

  always_comb begin
    if (head_from_incoming)
      head_next = incoming_valid[0] ? {incoming_address[0], incoming_lane[0], incoming_data[0]}
                                    : {incoming_address[1], incoming_lane[1], incoming_data[1]};
    else if (advance)
      head_next = slot_after_read;
    else
      head_next = slot_at_read;
    if (head_match0)
      head_next[7:0] = incoming_data[0];
    else if (head_match1)
      head_next[7:0] = incoming_data[1];
  end

  // Whether the next read position holds a patch is also known a cycle
  // ahead, which keeps the slot search out of the half-cycle port choice.
  assign head_present_next = head_from_incoming ? |incoming_valid : |(head_slot_next & slot_valid & ~retire);

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n)
      head_present <= 1'b0;
    else
      head_present <= head_present_next;
  end

  always_ff @(posedge bank_clk) begin
    {head_address, head_lane, head_data} <= head_next;
  end

  // CHECKS
  no_read_with_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && write_valid));

  // The gated walk clock can first tick long after reset, when $past still
  // holds x, so a change is only counted between two known values.
  no_access_after_bist_switch : assert property (@(posedge clk) disable iff (!rst_n)
    !((macro_memory_enable || macro_bist_memory_enable) && $past(macro_bist_enable) === ~macro_bist_enable));

  no_access_before_bist_switch : assert property (@(posedge clk) disable iff (!rst_n)
    !($past(macro_memory_enable || macro_bist_memory_enable) === 1'b1 && $past(macro_bist_enable) === ~macro_bist_enable));

  no_patch_during_bist : assert property (@(posedge clk) disable iff (!rst_n)
    !(|incoming_valid && functional_quiet));

  no_queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    5'(positions) - 5'(advance) + 5'(incoming_valid[0]) + 5'(need1) <= 5'(SLOTS));

  // The head carries the contents of its slot.
  logic head_consistent;

  always_comb begin
    head_consistent = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      if (head_present && read_slot[s] && {slot_address[s], slot_lane[s], slot_data[s]} != {head_address, head_lane, head_data})
        head_consistent = 1'b0;
  end

  head_matches_slot : assert property (@(posedge clk) disable iff (!rst_n)
    head_consistent);

  head_present_matches_slot : assert property (@(posedge clk) disable iff (!rst_n)
    head_present == |(read_slot & slot_valid));

  // The gate enable as it was with the falling-edge memory enables
  gate_enable_unchanged : assert property (@(posedge clk) disable iff (!rst_n)
    clock_enable == (clock_enable | macro_memory_enable | macro_bist_memory_enable));

  // Nothing to load on the falling edge that the local reset stage holds back
  reset_stage_drops_nothing : assert property (@(posedge clk) disable iff (!rst_n)
    macro_clear_n || !(use_write | use_read | use_patch | bist_enable_stage | bist_memory_enable | bist_write | bist_read));

endmodule
