// Spike scheduler: event decode, walk ordering, read issue, patch credits, modes, load and dump.
module scheduler #(
  parameter int LANES = 8,
  localparam int STEPS = 128 / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                      clk,               // always on
  input  logic                      awake_clk,
  input  logic                      walk_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic                      walk_clock_enable,
  output logic                      walk_enable_next,

  input  logic                      learn_enable,
  input  logic                      dump_view,
  input  logic [11:0]               threshold,
  input  logic [7:0]                leak,
  input  logic [7:0]                amplitude_plus,
  input  logic [7:0]                amplitude_minus,
  input  logic [2:0]                tau_plus,
  input  logic [2:0]                tau_minus,
  input  logic [15:0]               tick_divider,
  input  logic                      mode_request,
  input  logic [1:0]                mode_requested,
  input  logic                      bist_request,

  output logic [1:0]                mode,
  output logic                      mode_busy,
  output logic                      weights_valid,
  output logic                      run_refused,
  output logic                      bist_busy,
  output logic                      bist_done,
  output logic [7:0]                now,
  output logic                      spike_event,
  output logic                      neuron_walk_event,
  output logic                      stall_event,
  output logic                      mode_done_event,
  output logic                      bist_done_event,

  output logic                      port_open,
  input  logic                      port_closed,
  output logic                      pop,
  input  logic [15:0]               in_word,
  input  logic                      in_not_empty,

  output logic                      push,
  output logic [15:0]               out_word,
  input  logic                      out_full,
  input  logic                      out_empty,

  output logic                      bist_start,
  output logic                      bist_pending,
  input  logic                      bist_running,
  input  logic                      bist_finished,

  output logic [7:0]                bank_access_next,
  output logic [7:0]                read_valid,
  output logic [7:0][8:0]           read_address,   // one copy per bank
  output logic [7:0]                write_valid,
  output logic [7:0][8:0]           write_address,  // one copy per bank
  output logic [63:0]               write_data,
  output logic [7:0][7:0]           write_mask,     // one copy per bank
  output logic [7:0][1:0]           patch_valid,
  output logic [7:0][1:0][8:0]      patch_address,
  output logic [7:0][1:0][2:0]      patch_lane,
  output logic [7:0][1:0][7:0]      patch_data,
  input  logic [7:0][3:0]           queue_count,
  input  logic [63:0]               transport_word,

  output logic [7:0]                lane_now,          // I1
  output logic [2:0]                lane_tau,          // I1
  output logic [11:0]               lane_leak_units,   // I3
  output logic [7:0]                lane_amplitude,    // I3
  output logic                      lane_part,         // I3, word half at 4 lanes
  output logic                      lane_learn,        // I5
  output logic                      lane_potentiate,   // I5
  output logic [11:0]               lane_threshold,    // I5
  input  logic [LANES*8-1:0]        lane_new_weight,
  input  logic [LANES-1:0]          lane_weight_changed,
  input  logic [LANES-1:0]          lane_fire,

  output logic                      stamp_read_post,
  output logic [STEP_BITS-1:0]      stamp_read_step,
  output logic                      stamp_write,
  output logic                      stamp_write_post,
  output logic [6:0]                stamp_write_index,
  output logic [7:0]                stamp_write_value,
  output logic                      sweep_check,
  output logic                      sweep_write,
  output logic                      sweep_post,
  output logic [3:0]                sweep_group,
  output logic [STEP_BITS-1:0]      membrane_read_step,
  output logic                      membrane_write,
  output logic [STEP_BITS-1:0]      membrane_write_step
);

  localparam logic [1:0] MODE_STOP = 2'd0;
  localparam logic [1:0] MODE_RUN = 2'd1;
  localparam logic [1:0] MODE_LOAD = 2'd2;
  localparam logic [1:0] MODE_DUMP = 2'd3;

  localparam int QUEUE_DEPTH = 12;
  localparam int PATCHES = LANES / 4;  // per bank of the other view and step
  localparam int CLOSE_WAIT = 32;     // core cycles for a port_open change to reach clk_io and return
  localparam int SWEEP_URGENT = 8;    // ticks before the stamp sweep holds back new walks

  // A step covers LANES partners. Its memory word holds 8 of them, so at 4
  // lanes two steps share a word and each writes back its own half.
  function automatic logic [3:0] word_of(input logic [STEP_BITS-1:0] step);
    return 4'((32'(step) * LANES) / 8);
  endfunction

  typedef struct packed {
    logic                 valid;
    logic                 dump;
    logic                 neuron;
    logic                 learn;
    logic                 slot;
    logic                 first;
    logic [6:0]           index;
    logic [STEP_BITS-1:0] step;
  } stage_t;

  // TICK AND TIME (always on)
  // Only the prescaler needs every clk_core edge. The other time registers
  // change at a lap end, while the walk clock runs or while the closing wait
  // counts, so they take lap_clk from the lap gate further down.

  logic [5:0]  prescale;
  logic        lap_clk;
  logic [15:0] divide;
  logic        tick;
  logic [11:0] ticks_since_walk;
  logic        commit_input;
  logic        commit_tick_seen;

  assign tick = (prescale == 6'd63) && (divide >= tick_divider);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prescale <= '0;
    else
      prescale <= prescale + 6'd1;
  end

  always_ff @(posedge lap_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide <= '0;
      now <= '0;
    end else begin
      if (prescale == 6'd63)
        divide <= tick ? 16'd0 : divide + 16'd1;
      if (tick)
        now <= now + 8'd1;
    end
  end

  // Ticks since the last input walk started, for the lazy leak.
  always_ff @(posedge lap_clk or negedge rst_n) begin
    if (!rst_n)
      ticks_since_walk <= '0;
    else if (commit_input)
      ticks_since_walk <= 12'(commit_tick_seen) + 12'(tick);
    else if (tick && ticks_since_walk != 12'hFFF)
      ticks_since_walk <= ticks_since_walk + 12'd1;
  end

  // STAMP SWEEP CONTROL

  logic                 sweep_active;
  logic                 sweep_checked;
  logic [4:0]           sweep_position;
  logic [3:0]           sweep_age;
  logic                 sweep_urgent;
  logic                 sweep_go;

  assign sweep_post = sweep_position[4];
  assign sweep_group = sweep_position[3:0];

  // The sweep starts on a tick edge, which may come while the core sleeps,
  // so the start and the sweep's age run always on. The position is zero
  // whenever no sweep is active.
  always_ff @(posedge lap_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_age <= '0;
    end else begin
      if (tick && now[5:0] == 6'd63) begin
        sweep_active <= 1'b1;
        sweep_age <= '0;
      end else if (sweep_go && sweep_position == 5'd31) begin
        sweep_active <= 1'b0;
      end
      if (sweep_active && tick && sweep_age != 4'hF)
        sweep_age <= sweep_age + 4'd1;
    end
  end

  always_ff @(posedge awake_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_checked <= 1'b0;
      sweep_position <= '0;
      sweep_urgent <= 1'b0;
    end else begin
      sweep_checked <= sweep_check;
      if (tick && now[5:0] == 6'd63)
        sweep_position <= '0;
      else if (sweep_go)
        sweep_position <= sweep_position + 1'b1;
      sweep_urgent <= sweep_active && sweep_age >= 4'(SWEEP_URGENT);
    end
  end

  // MODES AND REQUESTS

  logic       request_pending;
  logic [1:0] request_mode;
  logic       bist_active;
  logic       load_complete;
  logic       dump_complete;
  logic [5:0] close_count;
  logic       walk_quiet;
  logic       drained;
  logic       switch_mode;
  logic       enter_load;
  logic       enter_dump;
  logic       load_wrapped;
  logic       dump_last_push;
  logic       port_open_next;

  assign port_open_next = (mode == MODE_RUN || mode == MODE_LOAD) && !request_pending && !bist_pending && !bist_active;

  // A load completion waits for walk_quiet as the drain does. The drain
  // holds for it, so a run request judges the weights of every load word
  // taken before the port closed.
  // The drain also waits while port_open is high. In the cycle after it
  // rises, neither close_count nor port_closed shows the opening yet.
  assign drained = walk_clock_enable && (request_pending || bist_pending) && !bist_active && !port_open
                && close_count == 6'(CLOSE_WAIT) && port_closed && !in_not_empty && walk_quiet && out_empty
                && !load_complete;

  assign switch_mode = drained && !bist_pending && !mode_request;
  assign enter_load = switch_mode && request_mode == MODE_LOAD;
  assign enter_dump = switch_mode && request_mode == MODE_DUMP;

  assign mode_busy = request_pending;
  assign bist_busy = bist_pending || bist_active;

  always_ff @(posedge awake_clk or negedge rst_n) begin
    if (!rst_n)
      port_open <= 1'b0;
    else
      port_open <= port_open_next;
  end

  // The wait after reset counts while the core may sleep, so it runs always on.
  always_ff @(posedge lap_clk or negedge rst_n) begin
    if (!rst_n)
      close_count <= '0;
    else if (port_open)
      close_count <= '0;
    else if (close_count != 6'(CLOSE_WAIT))
      close_count <= close_count + 6'd1;
  end

  always_ff @(posedge awake_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_STOP;
      request_pending <= 1'b0;
      request_mode <= MODE_STOP;
      run_refused <= 1'b0;
      bist_pending <= 1'b0;
      bist_active <= 1'b0;
      bist_start <= 1'b0;
      bist_done <= 1'b0;
      bist_done_event <= 1'b0;
      weights_valid <= 1'b0;
      load_complete <= 1'b0;
      dump_complete <= 1'b0;
      mode_done_event <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      bist_done_event <= 1'b0;
      mode_done_event <= 1'b0;

      if (mode_request) begin
        request_pending <= 1'b1;
        request_mode <= mode_requested;
        run_refused <= 1'b0;
      end

      // The last run's result clears where the start is accepted, not after
      // the drain, because the host polls BIST_DONE from its write.
      if (bist_request && !bist_pending && !bist_active) begin
        bist_pending <= 1'b1;
        bist_done <= 1'b0;
      end

      // Drained: BIST first, then the mode request.
      if (drained) begin
        if (bist_pending) begin
          bist_pending <= 1'b0;
          bist_active <= 1'b1;
          bist_start <= 1'b1;
          weights_valid <= 1'b0;
          load_complete <= 1'b0;
          dump_complete <= 1'b0;
          mode <= MODE_STOP;
        end else if (!mode_request) begin
          request_pending <= 1'b0;
          if (request_mode == MODE_RUN && !weights_valid) begin
            run_refused <= 1'b1;
          end else begin
            mode <= request_mode;
            mode_done_event <= 1'b1;
            load_complete <= 1'b0;
            dump_complete <= 1'b0;
          end
        end
      end

      if (bist_active && bist_finished) begin
        bist_active <= 1'b0;
        bist_done <= 1'b1;
        bist_done_event <= 1'b1;
      end

      // Load done once every patch of word 8191 is in both views.
      if (load_wrapped)
        load_complete <= 1'b1;
      if (load_complete && walk_quiet && mode == MODE_LOAD) begin
        load_complete <= 1'b0;
        weights_valid <= 1'b1;
        mode_done_event <= 1'b1;
      end

      // Dump done once its last word has left the output port.
      if (dump_last_push)
        dump_complete <= 1'b1;
      if (dump_complete && out_empty) begin
        dump_complete <= 1'b0;
        mode_done_event <= 1'b1;
      end
    end
  end

  // WALK PIPELINE STATE (walk clock)

  stage_t [7:0]         stage;
  stage_t               stage_next0;
  logic [7:0]           stage_kill;

  logic                 walk_active;
  logic                 walk_neuron;
  logic                 walk_learn;
  logic                 walk_slot;
  logic                 walk_first;
  logic                 walk_speculative;
  logic [6:0]           walk_index;
  logic [STEP_BITS-1:0] walk_step;
  logic                 walk_gap;

  logic [7:0]           slot_now [2];
  logic [2:0]           slot_tau [2];
  logic [7:0]           slot_amplitude [2];
  logic [11:0]          slot_threshold [2];
  logic [7:0]           leak_taken;
  logic [11:0]          ticks_taken;
  logic [19:0]          leak_product;
  logic                 leak_slot;
  logic [1:0]           leak_ready;
  logic [13:0]          leak_low;
  logic [13:0]          leak_high;
  logic [11:0]          slot_leak_units [2];
  logic                 slot_tick_seen [2];
  logic                 slot_from_port [2];

  logic [127:0]         pending;
  logic [127:0]         pending_next;
  logic [6:0]           pending_lowest;
  logic                 pending_any;
  logic [15:0]          pending_groups;
  logic [3:0]           lowest_group;
  logic [7:0]           lowest_members;
  logic [2:0]           lowest_member;
  logic                 pending_clear;
  logic                 pending_cleared;

  logic                 write_learn;

  // SPECULATION

  logic                 undecided;
  logic                 tail_fires;
  logic                 tail_fired;
  logic                 squash;
  logic                 resolved;

  always_comb begin
    undecided = 1'b0;
    for (int s = 0; s <= 7; s++) begin
      if (stage[s].valid && !stage[s].dump && !stage[s].neuron && !(walk_speculative && stage[s].slot == walk_slot))
        undecided = 1'b1;
    end
  end

  assign tail_fires = stage[6].valid && !stage[6].dump && !stage[6].neuron && (|lane_fire);
  assign squash = walk_speculative && ((tail_fires && stage[6].slot != walk_slot)
                                    || (tail_fired && stage[7].slot != walk_slot));

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n)
      tail_fired <= 1'b0;
    else
      tail_fired <= tail_fires;
  end
  assign resolved = walk_speculative && !undecided;

  always_comb begin
    for (int s = 0; s <= 7; s++)
      stage_kill[s] = squash && stage[s].valid && stage[s].slot == walk_slot;
  end

  // TAKE A WALK

  logic                 take;
  logic                 take_neuron;
  logic                 take_learn;
  logic [6:0]           take_index;
  logic                 take_from_port;
  logic                 take_from_pending;
  logic                 take_speculative;
  logic                 instant;
  logic                 instant_from_port;
  logic                 drop_word;
  logic                 can_take;
  logic                 word_input;
  logic                 word_teacher;

  // The FIFO head is taken from a register, a cycle after any pop, to keep
  // the FIFO read out of the issue path.
  logic        head_valid;
  logic [8:0]  head_word;         // type and index

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_word <= '0;
    end else begin
      head_valid <= in_not_empty && !pop;
      head_word <= {in_word[15:14], in_word[6:0]};
    end
  end

  assign word_input = head_word[8:7] == 2'b00;
  assign word_teacher = head_word[8:7] == 2'b01;

  // Every decision waits for the walk clock, or its own flops would miss it.
  // A firing in I7 is not yet in the pending set, so nothing is taken until
  // it is. A walk taken beside a firing in I6 is speculative and is
  // squashed in the next cycle.
  // The mode, sweep and BIST conditions are registered a cycle early to keep
  // them off the issue path. Each of them changes only while nothing waits
  // to be taken, or holds back walks only as a matter of priority.
  logic take_allowed;

  always_ff @(posedge awake_clk or negedge rst_n) begin
    if (!rst_n)
      take_allowed <= 1'b0;
    else
      take_allowed <= mode == MODE_RUN && !sweep_urgent && !bist_active;
  end

  assign can_take = walk_clock_enable && take_allowed && !walk_active && !tail_fired && !pending_cleared;

  // The output FIFO state is registered. A push in the last cycle may have
  // filled it, so it blocks one more take.
  logic out_full_seen;
  logic pushed;
  logic out_blocked;

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full_seen <= 1'b1;
      pushed <= 1'b0;
    end else begin
      out_full_seen <= out_full;
      pushed <= push;
    end
  end

  assign out_blocked = out_full_seen || pushed;

  // OUTPUT STALL
  // A neuron walk could be taken but the output FIFO was full at the last
  // walk clock edge. The push-to-full hold and a held dump word do not count.
  assign stall_event = can_take && out_full_seen && (pending_any || (head_valid && word_teacher));

  // A neuron walk without learning uses no memory, so it completes when taken.
  always_comb begin
    take = 1'b0;
    take_neuron = 1'b0;
    take_learn = learn_enable;
    take_index = pending_lowest;
    take_from_port = 1'b0;
    take_from_pending = 1'b0;
    take_speculative = 1'b0;
    instant = 1'b0;
    instant_from_port = 1'b0;
    drop_word = 1'b0;
    if (can_take) begin
      if (pending_any) begin
        if (!out_blocked) begin
          take_neuron = 1'b1;
          take_from_pending = 1'b1;
          if (learn_enable)
            take = 1'b1;
          else
            instant = 1'b1;
        end
      end else if (head_valid) begin
        take_index = head_word[6:0];
        if (word_input) begin
          take = 1'b1;
          take_from_port = 1'b1;
          take_speculative = undecided;
        end else if (word_teacher) begin
          take_neuron = 1'b1;
          if (!out_blocked && learn_enable) begin
            take = 1'b1;
            take_from_port = 1'b1;
            take_speculative = undecided;
          end else if (!out_blocked && !undecided) begin
            instant = 1'b1;
            instant_from_port = 1'b1;
          end
        end else if (!undecided) begin
          drop_word = 1'b1;
        end
      end
    end
  end

  // ISSUE CHECKS

  logic                 candidate;
  logic                 candidate_neuron;
  logic                 candidate_learn;
  logic [6:0]           candidate_index;
  logic [STEP_BITS-1:0] candidate_step;
  logic [2:0]           candidate_bank;
  logic                 issue_walk;
  logic                 last_step;
  logic [2:0]           stage6_bank;
  logic                 dump_issue;
  logic [2:0]           dump_bank;
  logic [8:0]           dump_address;

  assign candidate = take || (walk_clock_enable && walk_active && !walk_gap);
  assign candidate_neuron = take ? take_neuron : walk_neuron;
  assign candidate_learn = take ? take_learn : walk_learn;
  assign candidate_index = take ? take_index : walk_index;
  assign candidate_step = take ? '0 : walk_step;
  assign candidate_bank = {candidate_neuron, candidate_index[1:0]};

  // The checks run in parallel for the three places a word can come from:
  // the walk in progress, the lowest pending neuron and the FIFO head. The
  // take then picks one result.
  localparam int FROM_WALK = 0;
  localparam int FROM_PENDING = 1;
  localparam int FROM_HEAD = 2;

  logic [2:0]                source_neuron;
  logic [2:0]                source_learn;
  logic [2:0][6:0]           source_index;
  logic [2:0][STEP_BITS-1:0] source_step;
  logic [2:0]                source_clear;
  logic [1:0][3:0]           inflight_words;

  assign source_neuron = {word_teacher, 1'b1, walk_neuron};
  assign source_learn = {learn_enable, learn_enable, walk_learn};
  assign source_index = {head_word[6:0], pending_lowest, walk_index};
  assign source_step = {{STEP_BITS{1'b0}}, {STEP_BITS{1'b0}}, walk_step};

  // Write-backs own the port: a word entering I7 blocks a read of its bank.
  assign stage6_bank = {stage[6].neuron, stage[6].index[1:0]};
  assign write_learn = stage[6].valid && !stage[6].dump && stage[6].learn;

  // Credits: PATCHES per bank of the other view for each step whose patches
  // are not yet queued, which is up to the end of I7. The steps in I1 to I7
  // are counted a cycle ahead, a squashed one for a cycle too long.
  logic [1:0][3:0] inflight_later;
  logic [1:0][3:0] inflight_later_next;

  always_comb begin
    inflight_later_next = '0;
    for (int s = 0; s <= 6; s++) begin
      if (stage[s].valid && !stage[s].dump && stage[s].learn)
        inflight_later_next[stage[s].neuron] = inflight_later_next[stage[s].neuron] + 4'd1;
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n)
      inflight_later <= '0;
    else
      inflight_later <= inflight_later_next;
  end

  always_comb begin
    inflight_words = inflight_later;
    if (stage[0].valid && !stage[0].dump && stage[0].learn)
      inflight_words[stage[0].neuron] = inflight_later[stage[0].neuron] + 4'd1;
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      logic [8:0] address;
      logic       conflict;
      logic       credits;
      address = {source_index[x][6:2], word_of(source_step[x])};

      // A patch still on its way to a queue would miss this read's merge.
      conflict = 1'b0;
      for (int s = 0; s <= 5; s++) begin
        if (stage[s].valid && !stage[s].dump && stage[s].learn && stage[s].neuron != source_neuron[x]
            && address[8:9-STEP_BITS] == stage[s].step && address[3:0] == stage[s].index[6:3])
          conflict = 1'b1;
      end
      if (write_learn && stage6_bank == {source_neuron[x], source_index[x][1:0]})
        conflict = 1'b1;

      credits = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (6'(queue_count[{~source_neuron[x], 2'(c)}]) + 6'(inflight_words[source_neuron[x]]) * 6'(PATCHES)
            + 6'(PATCHES) > 6'(QUEUE_DEPTH))
          credits = 1'b0;
      end

      source_clear[x] = !conflict && (credits || !source_learn[x]);
    end
  end

  always_comb begin
    if (take)
      issue_walk = take_from_pending ? source_clear[FROM_PENDING] : source_clear[FROM_HEAD];
    else
      issue_walk = candidate && source_clear[FROM_WALK];
  end

  assign last_step = candidate_step == STEP_BITS'(STEPS - 1);

  always_comb begin
    stage_next0 = '0;
    if (issue_walk) begin
      stage_next0.valid = 1'b1;
      stage_next0.neuron = candidate_neuron;
      stage_next0.learn = candidate_learn;
      stage_next0.slot = take ? ~walk_slot : walk_slot;
      stage_next0.first = take ? 1'b1 : walk_first;
      stage_next0.index = candidate_index;
      stage_next0.step = candidate_step;
    end else if (dump_issue) begin
      stage_next0.valid = 1'b1;
      stage_next0.dump = 1'b1;
      stage_next0.neuron = dump_bank[2];
      stage_next0.index = {dump_address[8:4], dump_bank[1:0]};
    end
  end

  // WALK SEQUENCER

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_neuron <= 1'b0;
      walk_learn <= 1'b0;
      walk_slot <= 1'b0;
      walk_first <= 1'b0;
      walk_speculative <= 1'b0;
      walk_index <= '0;
      walk_step <= '0;
      walk_gap <= 1'b0;
    end else begin
      // A squashed walk gives its slot back to the next walk taken.
      if (squash) begin
        walk_active <= 1'b0;
        walk_speculative <= 1'b0;
        walk_gap <= 1'b0;
        walk_slot <= ~walk_slot;
      end else begin
        if (resolved)
          walk_speculative <= 1'b0;
        if (take) begin
          walk_active <= 1'b1;
          walk_neuron <= take_neuron;
          walk_learn <= take_learn;
          walk_slot <= ~walk_slot;
          walk_index <= take_index;
          walk_speculative <= take_speculative;
          walk_first <= 1'b1;
          walk_step <= '0;
          walk_gap <= 1'b0;
        end
        if (issue_walk) begin
          walk_first <= 1'b0;
          walk_step <= candidate_step + 1'b1;
          walk_gap <= candidate_learn;
          if (last_step)
            walk_active <= 1'b0;
        end else if (!take) begin
          walk_gap <= 1'b0;
        end
      end
    end
  end

  // Walk parameters are taken with the walk.
  always_ff @(posedge walk_clk) begin
    if (take) begin
      slot_now[~walk_slot] <= now;
      slot_tau[~walk_slot] <= take_neuron ? tau_plus : tau_minus;
      slot_amplitude[~walk_slot] <= take_neuron ? amplitude_plus : amplitude_minus;
      slot_threshold[~walk_slot] <= threshold;
      slot_from_port[~walk_slot] <= take_from_port;
      leak_taken <= leak;
      ticks_taken <= ticks_since_walk;
      leak_slot <= ~walk_slot;
    end
    leak_low <= leak_taken * ticks_taken[5:0];
    leak_high <= leak_taken * ticks_taken[11:6];
    if (leak_ready[1])
      slot_leak_units[leak_slot] <= (leak_product > 20'd4095) ? 12'hFFF : leak_product[11:0];
  end

  // The leak product is formed in the two cycles after the take, before
  // the first word reaches I3.
  assign leak_product = {6'd0, leak_high} * 20'd64 + {6'd0, leak_low};

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n)
      leak_ready <= '0;
    else
      leak_ready <= {leak_ready[0], take};
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tick_seen[0] <= 1'b0;
      slot_tick_seen[1] <= 1'b0;
    end else begin
      if (take)
        slot_tick_seen[~walk_slot] <= tick;
      else if (tick)
        slot_tick_seen[walk_slot] <= 1'b1;
    end
  end

  // PIPELINE TAGS

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= stage_next0;
      if (squash)
        stage[0].valid <= 1'b0;
      for (int s = 1; s <= 7; s++) begin
        stage[s] <= stage[s-1];
        if (stage_kill[s-1])
          stage[s].valid <= 1'b0;
      end
    end
  end

  // READ ISSUE (I0)
  // The read address, and the write-back address and mask below, have a
  // copy per bank, which is placed beside that bank's falling-edge input
  // registers.

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_address <= '0;
    end else begin
      read_valid <= '0;
      if (stage_next0.valid && !squash)
        read_valid[{stage_next0.neuron, stage_next0.index[1:0]}] <= 1'b1;
      read_address <= {8{stage_next0.dump ? dump_address : {stage_next0.index[6:2], word_of(stage_next0.step)}}};
    end
  end

  // LANE PARAMETERS BY STAGE

  assign stamp_read_post = ~stage[0].neuron;
  assign stamp_read_step = stage[0].step;
  assign membrane_read_step = stage[2].step;

  // Each parameter is picked from its slot one stage ahead of its use.
  always_ff @(posedge walk_clk) begin
    lane_part <= (LANES < 8) ? stage[2].step[0] : 1'b0;
    lane_now <= slot_now[stage[0].slot];
    lane_tau <= slot_tau[stage[0].slot];
    lane_leak_units <= slot_leak_units[stage[2].slot];
    lane_amplitude <= slot_amplitude[stage[2].slot];
    lane_learn <= stage[4].learn;
    lane_potentiate <= stage[4].neuron;
    lane_threshold <= slot_threshold[stage[4].slot];
  end

  // COMMIT AND STATE WRITES (I6)

  logic        commit;
  logic        commit_neuron;
  logic        commit_from_port;
  logic        membrane_stage;

  assign commit = stage[6].valid && !stage[6].dump && stage[6].first;
  assign commit_neuron = commit && stage[6].neuron;
  assign commit_input = commit && !stage[6].neuron;
  assign commit_tick_seen = slot_tick_seen[stage[6].slot];
  assign commit_from_port = slot_from_port[stage[6].slot];
  assign membrane_stage = stage[6].valid && !stage[6].dump && !stage[6].neuron;

  assign membrane_write = membrane_stage;
  assign membrane_write_step = stage[6].step;

  // A walk without memory cycles writes its stamp and output word a cycle
  // after it is taken.
  logic       instant_done;
  logic [6:0] instant_index;
  logic [7:0] instant_now;

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n)
      instant_done <= 1'b0;
    else
      instant_done <= instant;
  end

  always_ff @(posedge walk_clk) begin
    if (instant) begin
      instant_index <= take_index;
      instant_now <= now;
    end
  end

  // Stamp writes are registered once more, a cycle after the commit, so the
  // group write in the neuron state starts from flops.
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n)
      stamp_write <= 1'b0;
    else
      stamp_write <= commit_input || commit_neuron || instant_done;
  end

  always_ff @(posedge walk_clk) begin
    stamp_write_post <= !commit_input;
    stamp_write_index <= instant_done ? instant_index : stage[6].index;
    stamp_write_value <= instant_done ? instant_now : slot_now[stage[6].slot];
  end

  // Only a walk of a neuron from the pending set raises SPIKE. The register
  // clock gate still opens for every neuron walk.
  assign spike_event = (commit_neuron && !commit_from_port) || (instant_done && pending_cleared);
  assign neuron_walk_event = commit_neuron || instant_done;

  // The sweep rewrites a stamp group only while no walk that took an older
  // now can still read stamps, because an age of 128 or more must stay so.
  assign sweep_check = sweep_active && !sweep_checked && walk_clock_enable && !stamp_write;
  assign sweep_go = sweep_active && sweep_checked && walk_clock_enable && !stamp_write
                 && !(walk_active && slot_now[walk_slot] != now);
  assign sweep_write = sweep_go;

  // PENDING SET
  // Firings join the set at the end of I6. The lowest member is found from
  // the set register, by group of 8 and then within the group, so it shows
  // a take or a firing one cycle late. The take waits that cycle out.
  always_comb begin
    pending_next = pending;
    if (membrane_stage)
      for (int e = 0; e < LANES; e++)
        if (lane_fire[e])
          pending_next[int'(stage[6].step) * LANES + e] = 1'b1;
    if (pending_clear)
      pending_next[pending_lowest] = 1'b0;
  end

  always_comb begin
    for (int g = 0; g < 16; g++)
      pending_groups[g] = |pending[8*g +: 8];
    lowest_group = '0;
    for (int g = 15; g >= 0; g--)
      if (pending_groups[g])
        lowest_group = 4'(g);
    lowest_members = pending[8*lowest_group +: 8];
    lowest_member = '0;
    for (int e = 7; e >= 0; e--)
      if (lowest_members[e])
        lowest_member = 3'(e);
  end

  assign pending_clear = take_from_pending && (take || instant);

  // The set changes only with a firing or a take, so it has its own gate.
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (walk_clk),
    .rst_n       (rst_n),
    .enable      ((membrane_stage && (|lane_fire)) || pending_clear),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= pending_next;
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_lowest <= '0;
      pending_any <= 1'b0;
      pending_cleared <= 1'b0;
    end else begin
      pending_any <= |pending_groups;
      pending_lowest <= {lowest_group, lowest_member};
      pending_cleared <= pending_clear;
    end
  end

  // PATCHES TO THE OTHER VIEW (I6)

  logic        load_stage;
  logic        load_arriving;
  logic [15:0] load_word;
  logic [12:0] load_number;
  logic [12:0] load_count;
  logic        load_take;

  logic [LANES-1:0][6:0] partner;

  always_comb begin
    for (int b = 0; b < LANES; b++)
      partner[b] = 7'(LANES * int'(stage[6].step) + b);
  end

  always_comb begin
    patch_valid = '0;
    patch_address = '0;
    patch_lane = '0;
    patch_data = '0;
    if (write_learn) begin
      // Partner p lands in bank p mod 4 of the other view, in the word of
      // partners p div 4 and the byte of this walk's index.
      for (int b = 0; b < LANES; b++) begin
        patch_valid[{~stage[6].neuron, partner[b][1:0]}][(b / 4) % 2] = lane_weight_changed[b];
        patch_address[{~stage[6].neuron, partner[b][1:0]}][(b / 4) % 2] = {partner[b][6:2], stage[6].index[6:3]};
        patch_lane[{~stage[6].neuron, partner[b][1:0]}][(b / 4) % 2] = stage[6].index[2:0];
        patch_data[{~stage[6].neuron, partner[b][1:0]}][(b / 4) % 2] = lane_new_weight[8*b +: 8];
      end
    end else if (load_stage) begin
      // Row word: two bytes of one row. Column words: one byte in each of two banks.
      patch_valid[{1'b0, load_number[7:6]}] = 2'b11;
      patch_address[{1'b0, load_number[7:6]}][0] = {load_number[12:8], load_number[5:2]};
      patch_address[{1'b0, load_number[7:6]}][1] = {load_number[12:8], load_number[5:2]};
      patch_lane[{1'b0, load_number[7:6]}][0] = {load_number[1:0], 1'b0};
      patch_lane[{1'b0, load_number[7:6]}][1] = {load_number[1:0], 1'b1};
      patch_data[{1'b0, load_number[7:6]}][0] = load_word[7:0];
      patch_data[{1'b0, load_number[7:6]}][1] = load_word[15:8];
      patch_valid[{1'b1, load_number[0], 1'b0}][0] = 1'b1;
      patch_valid[{1'b1, load_number[0], 1'b1}][0] = 1'b1;
      patch_address[{1'b1, load_number[0], 1'b0}][0] = {load_number[5:1], load_number[12:9]};
      patch_address[{1'b1, load_number[0], 1'b1}][0] = {load_number[5:1], load_number[12:9]};
      patch_lane[{1'b1, load_number[0], 1'b0}][0] = load_number[8:6];
      patch_lane[{1'b1, load_number[0], 1'b1}][0] = load_number[8:6];
      patch_data[{1'b1, load_number[0], 1'b0}][0] = load_word[7:0];
      patch_data[{1'b1, load_number[0], 1'b1}][0] = load_word[15:8];
    end
  end

  // WRITE-BACK ISSUE (I7)

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= '0;
      if (write_learn)
        write_valid[stage6_bank] <= 1'b1;
    end
  end

  always_ff @(posedge walk_clk) begin
    write_address <= {8{stage[6].index[6:2], word_of(stage[6].step)}};
    write_data <= 64'({(LANES < 8 ? 8 / LANES : 1){lane_new_weight}});
    write_mask <= {8{(LANES < 8) ? 8'(((1 << LANES) - 1) << (LANES * int'(stage[6].step) % 8)) : 8'hFF}};
  end

  // The bank gates open for any candidate, before the issue checks settle.
  always_comb begin
    bank_access_next = '0;
    if (candidate)
      bank_access_next[candidate_bank] = 1'b1;
    if (dump_issue)
      bank_access_next[dump_bank] = 1'b1;
    if (write_learn)
      bank_access_next[stage6_bank] = 1'b1;
  end

  // LOAD

  logic [2:0] load_row_bank;
  logic [2:0] load_column_bank;
  logic       load_credits;

  assign load_row_bank = {1'b0, load_count[7:6]};
  assign load_column_bank = {1'b1, load_count[0], 1'b0};
  // Up to two words of patches are on their way into a queue, two per bank each.
  assign load_credits = queue_count[load_row_bank] <= 4'(QUEUE_DEPTH - 4)
                     && queue_count[load_column_bank] <= 4'(QUEUE_DEPTH - 4)
                     && queue_count[load_column_bank | 3'd1] <= 4'(QUEUE_DEPTH - 4);
  assign load_take = walk_clock_enable && mode == MODE_LOAD && in_not_empty && !load_stage && load_credits;
  assign load_wrapped = load_take && load_count == 13'h1FFF;

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage <= 1'b0;
      load_arriving <= 1'b0;
      load_count <= '0;
      load_number <= '0;
      load_word <= '0;
    end else begin
      load_stage <= load_take;
      load_arriving <= load_stage;
      if (load_take) begin
        load_word <= in_word;
        load_number <= load_count;
        load_count <= load_count + 13'd1;
      end
      if (enter_load)
        load_count <= '0;
    end
  end

  // DUMP

  logic        dump_active;
  logic        dump_view_taken;
  logic [13:0] dump_count;
  logic        dump_reading;
  logic        dump_holding;
  logic [63:0] dump_word;
  logic        dump_push;
  logic [1:0]  dump_pair;

  assign dump_bank = {dump_view_taken, dump_count[7:6]};
  assign dump_address = {dump_count[12:8], dump_count[5:2]};
  assign dump_issue = walk_clock_enable && dump_active && !dump_reading && !dump_holding && !request_pending && !bist_pending && !issue_walk;
  assign dump_pair = dump_count[1:0];
  assign dump_push = walk_clock_enable && dump_active && dump_holding && !out_full && !request_pending && !bist_pending;
  assign dump_last_push = dump_push && dump_count == 14'd8191;

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
      dump_view_taken <= 1'b0;
      dump_count <= '0;
      dump_reading <= 1'b0;
      dump_holding <= 1'b0;
    end else begin
      if (dump_issue)
        dump_reading <= 1'b1;
      if (stage[3].valid && stage[3].dump) begin
        dump_reading <= 1'b0;
        dump_holding <= dump_active;
      end
      if (dump_push) begin
        dump_count <= dump_count + 14'd1;
        if (dump_pair == 2'd3)
          dump_holding <= 1'b0;
        if (dump_last_push)
          dump_active <= 1'b0;
      end
      if (request_pending || bist_pending) begin
        dump_active <= 1'b0;
        dump_holding <= 1'b0;
      end
      if (enter_dump) begin
        dump_active <= 1'b1;
        dump_view_taken <= dump_view;
        dump_count <= '0;
        dump_holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    if (stage[3].valid && stage[3].dump)
      dump_word <= transport_word;
  end

  // PORTS

  assign pop = (commit && commit_from_port) || instant_from_port || drop_word || load_take;

  always_comb begin
    push = 1'b0;
    out_word = '0;
    if (commit_neuron) begin
      push = 1'b1;
      out_word = {1'b0, slot_now[stage[6].slot], stage[6].index};
    end else if (instant_done) begin
      push = 1'b1;
      out_word = {1'b0, instant_now, instant_index};
    end else if (dump_push) begin
      push = 1'b1;
      out_word = dump_word[16*dump_pair +: 16];
    end
  end

  // LAP GATE (always on)
  // lap_enable resets to 1, so that the closing wait's first count after
  // reset is clocked.
  logic lap_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lap_enable <= 1'b1;
    else
      lap_enable <= prescale == 6'd62 || walk_enable_next || (!port_open && close_count != 6'(CLOSE_WAIT));
  end

  clock_gate u_lap_gate (
    .clk         (clk),
    .rst_n       (1'b1),                // lap_enable resets to 1
    .enable      (lap_enable),
    .test_enable (scan_en),
    .gated_clk   (lap_clk)
  );

  // ROOT CLOCK ENABLE (always on)

  logic       queues_empty;
  logic       any_stage;
  logic [2:0] tail;
  logic       activity;

  always_comb begin
    queues_empty = 1'b1;
    for (int b = 0; b < 8; b++)
      if (queue_count[b] != 4'd0)
        queues_empty = 1'b0;
    any_stage = 1'b0;
    for (int s = 0; s <= 7; s++)
      if (stage[s].valid)
        any_stage = 1'b1;
  end

  assign walk_quiet = !walk_active && !any_stage && !instant_done && !(|write_valid) && !load_stage && !load_arriving && queues_empty
                   && !pending_any && !dump_reading && !dump_holding;

  assign activity = !walk_quiet || dump_active || dump_complete || sweep_active || mode_request || request_pending
                 || bist_request || bist_pending || bist_active
                 || bist_running || load_complete || (in_not_empty && (mode == MODE_RUN || mode == MODE_LOAD));

  assign walk_enable_next = activity || tail != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_clock_enable <= 1'b0;
      tail <= '0;
    end else begin
      walk_clock_enable <= walk_enable_next;
      tail <= activity ? 3'd4 : (tail != 3'd0 ? tail - 3'd1 : 3'd0);
    end
  end

endmodule
