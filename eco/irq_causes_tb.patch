diff --git a/tb/emerald_tb.sv b/tb/emerald_tb.sv
index 152ddc9..2d999fe 100644
--- a/tb/emerald_tb.sv
+++ b/tb/emerald_tb.sv
@@ -56,6 +56,9 @@ module emerald_tb;
   localparam real SNAPSHOT_NS = 60.0;
   localparam real RELEASE_LEAD_NS = 40.0;     // out_ready rise after the last bit of a request, first step
   localparam int FIFO_DEPTH = 16;
+  localparam real STALL_DRAIN_NS = 1000.0;    // a held output FIFO may stay full this long after out_ready rises
+  localparam int STALL_IRQ_CYCLES = 2;        // start of the stall condition's cycle to the irq edge, clk_core cycles
+  localparam real PIN_SAMPLE_NS = 1.0;        // irq sampled this long after each clk_core edge
 
   // PORT MODES SEEN BY THE HOST
   typedef enum int {PORT_STOP, PORT_RUN, PORT_LOAD, PORT_DUMP} port_mode_t;
@@ -114,10 +117,11 @@ module emerald_tb;
     real last_output_ns = 0.0;
 
     // IRQ STATE
-    bit [2:0] irq_mask_value = 3'b000;
-    bit [2:0] irq_known = 3'b000;
-    bit [2:0] irq_maybe = 3'b000;
+    bit [3:0] irq_mask_value = 4'b0000;
+    bit [3:0] irq_known = 4'b0000;
+    bit [3:0] irq_maybe = 4'b0000;
     real irq_quiet_until_ns = 0.0;
+    real stall_possible_until_ns = -1.0;   // OUT_STALL may be set until then
 
     // SPI STATE
     bit spi_in_use = 1'b0;
@@ -235,6 +239,17 @@ module emerald_tb;
       s.irq_known[bit_index] = 1'b1;
     endfunction
 
+    // The output FIFO may be full in run mode while out_ready is low or an io reset lasts
+    function void stall_possible(real until_ns);
+      irq_may_set(IRQ_OUT_STALL);
+      if (until_ns > s.stall_possible_until_ns)
+        s.stall_possible_until_ns = until_ns;
+    endfunction
+
+    function bit run_mode_possible();
+      return s.port_mode == PORT_RUN || s.mode_active == MODE_RUN || s.mode_target == MODE_RUN;
+    endfunction
+
     function void irq_settle(real until_ns);
       if (until_ns > s.irq_quiet_until_ns)
         s.irq_quiet_until_ns = until_ns;
@@ -341,7 +356,11 @@ module emerald_tb;
       s.check_count++;
       if (s.tracker.take_output(word, t) == OUTPUT_SPIKE) begin
         s.spikes_seen++;
-        irq_seen_set(IRQ_SPIKE);
+        // a teacher word's output word leaves IRQ_STATUS.SPIKE as it was
+        if (s.tracker.output_fired_all)
+          irq_seen_set(IRQ_SPIKE);
+        else if (s.tracker.output_fired_any)
+          irq_may_set(IRQ_SPIKE);
       end else begin
         s.dump_words_seen++;
         if (s.tracker.dump_done())
@@ -383,6 +402,8 @@ module emerald_tb;
       end
       #(HOST_DELAY_NS);
       pins.out_ready = !s.out_ready_forced_low && (s.rng.range(0, 99) < s.out_ready_percent);
+      if (!pins.out_ready && run_mode_possible())
+        stall_possible($realtime + STALL_DRAIN_NS);
     endtask
 
     // SPI
@@ -493,17 +514,19 @@ module emerald_tb;
           if (data[0])
             bist_requested();
         ADDR_IRQ_STATUS: begin
-          s.irq_known &= ~data[2:0];
-          s.irq_maybe &= ~data[2:0];
-          if (any_spike_owed())
+          s.irq_known &= ~data[3:0];
+          s.irq_maybe &= ~data[3:0];
+          if (s.tracker.fired_owed())
             s.irq_maybe[IRQ_SPIKE] = 1'b1;
+          if ($realtime < s.stall_possible_until_ns || s.out_ready_forced_low || !pins.rst_io_n)
+            s.irq_maybe[IRQ_OUT_STALL] = 1'b1;
           if (s.mode_request_busy || s.bist_running || (s.tracker.dump_armed && s.tracker.candidates[0].dump_index < TRANSFER_WORDS))
             s.irq_maybe[IRQ_MODE_DONE] = 1'b1;
           if (s.bist_running)
             s.irq_maybe[IRQ_BIST_DONE] = 1'b1;
         end
         ADDR_IRQ_MASK:
-          s.irq_mask_value = data[2:0];
+          s.irq_mask_value = data[3:0];
         ADDR_TICK_DIV:
           s.ticks.known = 1'b0;
         default: ;
@@ -522,21 +545,27 @@ module emerald_tb;
       end
     endtask
 
-    task read_irq_status(output bit [2:0] bits);
+    task read_irq_flags(output bit [3:0] bits);
       logic [15:0] seen;
       reg_read(ADDR_IRQ_STATUS, seen);
-      bits = seen[2:0];
-      if (seen[15:3] !== 13'h0)
+      bits = seen[3:0];
+      if (seen[15:4] !== 12'h0)
         fail($sformatf("IRQ_STATUS unlisted bits read %04h", seen));
-      if ((seen[2:0] & ~s.irq_maybe) != 0)
-        fail($sformatf("IRQ_STATUS %b has a bit set with no event (possible %b)", seen[2:0], s.irq_maybe));
-      if ((s.irq_known & ~seen[2:0]) != 0)
-        fail($sformatf("IRQ_STATUS %b lost a set bit (known %b)", seen[2:0], s.irq_known));
-      s.irq_known |= seen[2:0] & s.irq_maybe;
+      if ((seen[3:0] & ~s.irq_maybe) != 0)
+        fail($sformatf("IRQ_STATUS %b has a bit set with no event (possible %b)", seen[3:0], s.irq_maybe));
+      if ((s.irq_known & ~seen[3:0]) != 0)
+        fail($sformatf("IRQ_STATUS %b lost a set bit (known %b)", seen[3:0], s.irq_known));
+      s.irq_known |= seen[3:0] & s.irq_maybe;
     endtask
 
-    task clear_irq(input bit [2:0] bits);
-      reg_write(ADDR_IRQ_STATUS, {13'h0, bits});
+    task read_irq_status(output bit [2:0] bits);
+      bit [3:0] flags;
+      read_irq_flags(flags);
+      bits = flags[2:0];
+    endtask
+
+    task clear_irq(input bit [3:0] bits);
+      reg_write(ADDR_IRQ_STATUS, {12'h0, bits});
     endtask
 
     task read_status(output logic [15:0] status);
@@ -696,9 +725,10 @@ module emerald_tb;
       s.port_closed_from_ns = 0.0;
       s.close_watch = 1'b0;
       s.send_queue.delete();
-      s.irq_mask_value = 3'b000;
-      s.irq_known = 3'b000;
-      s.irq_maybe = 3'b000;
+      s.irq_mask_value = 4'b0000;
+      s.irq_known = 4'b0000;
+      s.irq_maybe = 4'b0000;
+      s.stall_possible_until_ns = -1.0;
       s.ticks.known = 1'b0;
       s.estimate_base_ns = s.core_reset_release_ns;
       s.estimate_base_ticks = 0;
@@ -978,6 +1008,7 @@ module emerald_tb;
       real figure;
       real idle_start;
       real latency_ns;
+      bit [3:0] flags;
 
       bring_up(16'd319);
       reg_write(ADDR_THRESHOLD, 16'd3000);
@@ -994,6 +1025,8 @@ module emerald_tb;
       load_weights();
       enter_run();
       set_control(1'b1, 1'b0);
+      // the output port is always ready, so OUT_STALL must never rise
+      reg_write(ADDR_IRQ_MASK, 16'h0008);
       wait_quiet();
 
       // a mix of input spikes and teacher spikes, fed as fast as the tick intervals allow
@@ -1077,6 +1110,9 @@ module emerald_tb;
       $display("FIGURE idle_end_ns %0.0f", $realtime);
       if (s.last_output_ns > idle_start)
         fail("output word during the idle window");
+      read_irq_flags(flags);
+      if (flags[IRQ_OUT_STALL] !== 1'b0)
+        fail($sformatf("IRQ_STATUS %b: OUT_STALL set in the workload with the output port always ready", flags));
     endtask
 
     // RUN 3: LOAD AND DUMP
@@ -1154,6 +1190,17 @@ module emerald_tb;
       end
     endtask
 
+    // Highest threshold at which input i makes at least one neuron fire. A membrane never takes
+    // less than the weight added, whatever it held and whatever the leak.
+    function int crossing_threshold(int i);
+      int most;
+      most = 0;
+      for (int j = 0; j < NEURONS; j++)
+        if (main_model().weight[i * NEURONS + j] > most)
+          most = main_model().weight[i * NEURONS + j];
+      return most;
+    endfunction
+
     // A clear of IRQ_STATUS.SPIKE in a frame that stays selected for 16 more bits. A spike made
     // after the clear is applied and before spi_cs_n rises must leave the bit set, because the end
     // of a frame makes no second request.
@@ -1166,6 +1213,7 @@ module emerald_tb;
       real spike_ns;
       note("IRQ_STATUS cleared by a long frame, spike before the frame ends");
       wait_quiet();
+      reg_write(ADDR_THRESHOLD, 16'(crossing_threshold(11)));
       reg_write(ADDR_IRQ_MASK, 16'h0001);
       clear_irq(3'b001);
       seen_before = s.spikes_seen;
@@ -1177,7 +1225,7 @@ module emerald_tb;
           while (!(s.spi_write_sampled_ns > frame_start_ns))
             @(posedge pins.clk_io);
           #(APPLY_LATEST_NS);
-          words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+          words.push_back(input_spike(11));
           send_words(words);
           while (s.spikes_seen == seen_before && $realtime < frame_start_ns + 6000.0)
             @(posedge pins.clk_io);
@@ -1285,7 +1333,8 @@ module emerald_tb;
       if (flags !== 3'b000)
         fail($sformatf("IRQ_STATUS %b after write-1-to-clear", flags));
 
-      // SPIKE from teacher words, under the mask
+      // SPIKE from a threshold crossing, under the mask. A teacher word alone leaves it clear.
+      reg_write(ADDR_LEAK, 16'h0000);
       image_random(0, 40);
       for (int n = 0; n < TRANSFER_WORDS; n++)
         s.send_queue.push_back(load_image[n]);
@@ -1302,6 +1351,13 @@ module emerald_tb;
       words.push_back(teacher_spike(5));
       run_words(words);
       read_irq_status(flags);
+      if (flags[IRQ_SPIKE] !== 1'b0)
+        fail("IRQ_STATUS.SPIKE set by a teacher word");
+      reg_write(ADDR_THRESHOLD, 16'(crossing_threshold(9)));
+      words.delete();
+      words.push_back(input_spike(9));
+      run_words(words);
+      read_irq_status(flags);
       if (flags[IRQ_SPIKE] !== 1'b1)
         fail("IRQ_STATUS.SPIKE not set by a neuron spike");
       clear_irq(3'b001);
@@ -1310,12 +1366,14 @@ module emerald_tb;
         fail("IRQ_STATUS.SPIKE not cleared");
       // clear while spikes keep coming: the bit ends up set
       words.delete();
-      for (int n = 0; n < 300; n++)
-        words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+      for (int n = 0; n < 30; n++)
+        words.push_back(input_spike(9));
+      s.feed_spare_walks = 130;
       send_words(words);
       repeat (50) @(posedge pins.clk_io);
       clear_irq(3'b001);
       wait_quiet();
+      s.feed_spare_walks = 8;
       read_irq_status(flags);
       if (flags[IRQ_SPIKE] !== 1'b1)
         fail("IRQ_STATUS.SPIKE not set again by spikes after a clear");
@@ -1381,6 +1439,9 @@ module emerald_tb;
         s.tracker.cut_at_io_reset($realtime, FIFO_DEPTH + 2);
         report_tracker();
       end
+      // the reset holds the output FIFO full, so a waiting neuron walk sets OUT_STALL
+      if (run_mode_possible())
+        stall_possible($realtime + length_ns + STALL_DRAIN_NS);
       s.stall_seen = 1'b0;
       #(length_ns);
       pins.rst_io_n = 1'b1;
@@ -1402,6 +1463,9 @@ module emerald_tb;
         intact = 1'b1;
       end
       pins.rst_core_n = 1'b0;
+      // irq falls with the reset
+      s.irq_mask_value = 4'b0000;
+      s.irq_known = 4'b0000;
       if (with_io) begin
         pins.rst_io_n = 1'b0;
         s.tracker.forget_owed();
@@ -2362,6 +2426,43 @@ module emerald_tb;
       dump_both();
     endtask
 
+    // MERGE FROM A QUEUED SLOT
+    // A full load queues 4096 patches in every row bank after power-on, and
+    // each learning column walk below queues 32 more, since every input of
+    // row bank 1 has just spiked. W[121][0], from the last word of the third
+    // column walk, lands at position 4190, slot 2 of row bank 1, and the read
+    // of that word by the row walk of input 121 right behind it waits for the
+    // patch and takes the byte through the merge while it is still queued.
+    task run_merge_slots();
+      bit [15:0] words[$];
+
+      bring_up(16'h00FF);
+      image_random(30, 90);
+      image_set(121, 0, 35);
+      image_set(121, 3, 85);
+      load_weights();
+      enter_run();
+      reg_write(ADDR_THRESHOLD, 16'h0FFF);
+      reg_write(ADDR_AMPLITUDE, {8'd40, 8'd30});
+      set_control(1'b1, 1'b0);
+
+      note("row walks of the 32 inputs of row bank 1");
+      words.delete();
+      for (int i = 1; i < INPUTS; i += 4)
+        words.push_back(input_spike(i));
+      run_burst(words, 32);
+
+      note("column walks of neurons 64, 65 and 0, then the row walk of input 121");
+      words.delete();
+      words.push_back(teacher_spike(64));
+      words.push_back(teacher_spike(65));
+      words.push_back(teacher_spike(0));
+      words.push_back(input_spike(121));
+      run_burst(words, 4);
+      set_control(1'b0, 1'b0);
+      dump_both();
+    endtask
+
     // RUN 10: SECOND REVIEW, CASES A TO C, AND THE FIRST PROTOCOL COUNTEREXAMPLE
     task run_review_a();
       bit [15:0] words[$];
@@ -2877,9 +2978,430 @@ module emerald_tb;
                                    main_model().learning());
     endfunction
 
+    // RUN 13: INTERRUPT CAUSES
+    // Rows 5 to 8 are the only nonzero weights. At a threshold of 150, input 5 fires neurons 3, 64
+    // and 127, input 6 fires neuron 9, input 7 neurons 0 to 39 and input 8 every neuron.
+    task irq_bring_up();
+      bring_up(16'd63);
+      for (int i = 0; i < INPUTS; i++)
+        image_row(i, 0);
+      for (int j = 0; j < NEURONS; j++) begin
+        image_set(8, j, 255);
+        if (j < 40)
+          image_set(7, j, 200);
+      end
+      image_set(5, 3, 200);
+      image_set(5, 64, 200);
+      image_set(5, 127, 200);
+      image_set(6, 9, 255);
+      load_weights();
+      enter_run();
+      reg_write(ADDR_THRESHOLD, 16'd150);
+      clear_irq(4'b1111);
+    endtask
+
+    task expect_irq_flag(input int bit_index, input bit expected, input string what);
+      bit [3:0] flags;
+      read_irq_flags(flags);
+      if (flags[bit_index] !== expected)
+        fail($sformatf("IRQ_STATUS bit %0d is %b %s, expected %b (IRQ_STATUS %b)", bit_index, flags[bit_index], what, expected, flags));
+    endtask
+
+    task expect_irq_pin(input bit expected, input string what);
+      repeat (2) @(posedge pins.clk_io);
+      s.check_count++;
+      if (pins.irq !== expected)
+        fail($sformatf("irq is %b %s, expected %b", pins.irq, what, expected));
+    endtask
+
+    task run_one_word(input bit [15:0] word);
+      bit [15:0] words[$];
+      words.push_back(word);
+      run_words(words);
+    endtask
+
+    // Teacher words make output words but leave SPIKE clear, with learning on and off
+    task run_irq_teacher();
+      bit [15:0] words[$];
+      int seen_before;
+      irq_bring_up();
+      reg_write(ADDR_IRQ_MASK, 16'h0001);
+      for (int learn = 1; learn >= 0; learn--) begin
+        note($sformatf("teacher words alone, learning %0d", learn));
+        set_control(learn[0], 1'b0);
+        words.delete();
+        for (int n = 0; n < 24; n++)
+          words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+        seen_before = s.spikes_seen;
+        s.feed_spare_walks = 30;
+        run_words(words);
+        if (s.spikes_seen - seen_before != 24)
+          fail($sformatf("%0d output words for 24 teacher words", s.spikes_seen - seen_before));
+        expect_irq_pin(1'b0, $sformatf("after teacher words with learning %0d and SPIKE unmasked", learn));
+        expect_irq_flag(IRQ_SPIKE, 1'b0, $sformatf("after teacher words with learning %0d", learn));
+      end
+
+      // a teacher word right behind an input walk that fires nothing
+      words.delete();
+      words.push_back(input_spike(20));
+      words.push_back(teacher_spike(9));
+      run_words(words);
+      expect_irq_pin(1'b0, "after a teacher word behind an input walk");
+      expect_irq_flag(IRQ_SPIKE, 1'b0, "after a teacher word behind an input walk");
+
+      // the bit and the pin still work for a threshold crossing
+      run_one_word(input_spike(6));
+      expect_irq_flag(IRQ_SPIKE, 1'b1, "after input 6 fired neuron 9");
+      expect_irq_pin(1'b1, "after input 6 fired neuron 9 with SPIKE unmasked");
+    endtask
+
+    // Threshold crossings set SPIKE with learning on and off, and raise irq when unmasked
+    task run_irq_spike();
+      bit [15:0] words[$];
+      irq_bring_up();
+      reg_write(ADDR_IRQ_MASK, 16'h0001);
+      for (int learn = 0; learn < 2; learn++) begin
+        note($sformatf("threshold crossings, learning %0d", learn));
+        set_control(learn[0], 1'b0);
+        run_one_word(input_spike(5));
+        expect_irq_flag(IRQ_SPIKE, 1'b1, $sformatf("after input 5 fired three neurons, learning %0d", learn));
+        expect_irq_pin(1'b1, $sformatf("after input 5 fired three neurons, learning %0d", learn));
+        clear_irq(4'b0001);
+        expect_irq_flag(IRQ_SPIKE, 1'b0, "after its clear");
+        expect_irq_pin(1'b0, "after SPIKE was cleared");
+
+        // one crossing behind a teacher word of another neuron
+        words.delete();
+        words.push_back(teacher_spike(100));
+        words.push_back(input_spike(6));
+        run_words(words);
+        expect_irq_flag(IRQ_SPIKE, 1'b1, $sformatf("after input 6 fired neuron 9, learning %0d", learn));
+        expect_irq_pin(1'b1, $sformatf("after input 6 fired neuron 9, learning %0d", learn));
+        clear_irq(4'b0001);
+
+        // forty crossings from one input walk
+        run_one_word(input_spike(7));
+        expect_irq_flag(IRQ_SPIKE, 1'b1, $sformatf("after input 7 fired forty neurons, learning %0d", learn));
+        clear_irq(4'b0001);
+      end
+
+      // masked, the bit is set and irq stays low until the mask is written
+      set_control(1'b0, 1'b0);
+      reg_write(ADDR_IRQ_MASK, 16'h000E);
+      run_one_word(input_spike(5));
+      expect_irq_pin(1'b0, "with SPIKE set under a mask that leaves it out");
+      expect_irq_flag(IRQ_SPIKE, 1'b1, "after input 5 under the mask");
+      reg_write(ADDR_IRQ_MASK, 16'h0001);
+      expect_irq_pin(1'b1, "after SPIKE was unmasked");
+      clear_irq(4'b1111);
+      reg_write(ADDR_IRQ_MASK, 16'h0000);
+    endtask
+
+    // The output port held low while neuron walks wait. irq must rise with no SPI access, within
+    // STALL_IRQ_CYCLES of the start of the cycle in which the walk after the sixteenth output word
+    // would have been taken at the latest. It must not rise before the sixteenth teacher word was
+    // taken from the host, since the output FIFO cannot be full before.
+    task held_port_stall(input bit [15:0] words[$], input int fired, input string what);
+      walk_schedule schedule;
+      real deadline;
+      real rise_ns;
+      real take_ns;
+      real condition_ns;
+      real bound_ns;
+      int walks;
+      bit learning;
+      note($sformatf("output port held: %s", what));
+      learning = main_model().learning();
+      s.out_ready_forced_low = 1'b1;
+      s.tracker.schedule_open = 1'b1;
+      repeat (2) @(posedge pins.clk_io);
+      s.accept_times.delete();
+      s.accept_is_input.delete();
+      s.record_accepts = 1'b1;
+      send_words(words);
+      deadline = $realtime + 40000.0;
+      while (pins.irq !== 1'b1 && $realtime < deadline) begin
+        @(posedge pins.clk_core);
+        #(PIN_SAMPLE_NS);
+      end
+      rise_ns = $realtime;
+      s.record_accepts = 1'b0;
+
+      schedule = new(s.core_period_ns, IO_PERIOD_NS);
+      walks = 0;
+      condition_ns = -1.0;
+      foreach (s.accept_times[a]) begin
+        if (words[a][15:14] == TYPE_TEACHER) begin
+          take_ns = schedule.take_word(WALK_TEACHER, learning, s.accept_times[a]);
+          walks++;
+          if (walks == FIFO_DEPTH + 1)
+            condition_ns = take_ns;
+        end else begin
+          void'(schedule.take_word(WALK_INPUT, learning, s.accept_times[a]));
+          for (int f = 0; f < fired; f++) begin
+            take_ns = schedule.take(WALK_FIRED, learning, -1.0e30);
+            walks++;
+            if (walks == FIFO_DEPTH + 1)
+              condition_ns = take_ns;
+          end
+        end
+      end
+      s.check_count++;
+      if (pins.irq !== 1'b1) begin
+        fail($sformatf("irq still low %0.0f ns after the output port was held with neuron walks waiting (%s)", rise_ns - s.accept_times[0], what));
+      end else if (fired == 0 && (s.accept_times.size() < FIFO_DEPTH || rise_ns <= s.accept_times[FIFO_DEPTH - 1])) begin
+        fail($sformatf("irq rose after %0d teacher words were taken, before the output FIFO could be full (%s)", s.accept_times.size(), what));
+      end else if (condition_ns < 0.0) begin
+        fail($sformatf("bench: fewer than %0d neuron walks taken before irq rose (%s)", FIFO_DEPTH + 1, what));
+      end else begin
+        // the schedule gives the edge that ends the take cycle
+        bound_ns = condition_ns + (STALL_IRQ_CYCLES - 1) * s.core_period_ns + PIN_SAMPLE_NS + 0.01;
+        note($sformatf("irq seen %0.1f ns after the end of the latest stall cycle, bound %0.1f ns", rise_ns - condition_ns, bound_ns - condition_ns));
+        if (rise_ns > bound_ns)
+          fail($sformatf("irq seen %0.1f ns after the end of the latest cycle of the stall condition, more than %0d clk_core cycles from its start (%s)",
+                         rise_ns - condition_ns, STALL_IRQ_CYCLES, what));
+        irq_seen_set(IRQ_OUT_STALL);
+      end
+      s.out_ready_forced_low = 1'b0;
+      wait_quiet();
+    endtask
+
+    task run_irq_stall();
+      bit [15:0] words[$];
+      irq_bring_up();
+      reg_write(ADDR_IRQ_MASK, 16'h0008);
+
+      // teacher words without learning
+      set_control(1'b0, 1'b0);
+      for (int n = 0; n < FIFO_DEPTH + 3; n++)
+        words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+      held_port_stall(words, 0, "teacher words, learning off");
+      expect_irq_flag(IRQ_OUT_STALL, 1'b1, "after teacher words waited behind a held output port");
+      #(STALL_DRAIN_NS);
+      clear_irq(4'b1000);
+      expect_irq_flag(IRQ_OUT_STALL, 1'b0, "after its clear");
+      expect_irq_pin(1'b0, "after OUT_STALL was cleared");
+
+      // forty neurons fired by one input walk
+      words.delete();
+      words.push_back(input_spike(7));
+      held_port_stall(words, 40, "forty pending neurons, learning off");
+      expect_irq_flag(IRQ_OUT_STALL, 1'b1, "after pending neurons waited behind a held output port");
+      #(STALL_DRAIN_NS);
+      clear_irq(4'b1000);
+      expect_irq_pin(1'b0, "after OUT_STALL was cleared");
+
+      // teacher words with learning. A held port leaves the start of each walk open, so the
+      // amplitudes are zero to keep every weight step known.
+      reg_write(ADDR_AMPLITUDE, 16'h0000);
+      set_control(1'b1, 1'b0);
+      words.delete();
+      for (int n = 0; n < FIFO_DEPTH + 2; n++)
+        words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+      held_port_stall(words, 0, "teacher words, learning on");
+      expect_irq_flag(IRQ_OUT_STALL, 1'b1, "after learning teacher words waited behind a held output port");
+      #(STALL_DRAIN_NS);
+      clear_irq(4'b1000);
+      expect_irq_pin(1'b0, "after OUT_STALL was cleared");
+      set_control(1'b0, 1'b0);
+      reg_write(ADDR_AMPLITUDE, 16'h1010);
+    endtask
+
+    // Output port held until the output FIFO is surely full and a teacher word waits
+    task hold_port_full();
+      bit [15:0] words[$];
+      s.out_ready_forced_low = 1'b1;
+      s.tracker.schedule_open = 1'b1;
+      for (int n = 0; n < FIFO_DEPTH + 3; n++)
+        words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+      send_words(words);
+      #(4000.0);
+    endtask
+
+    task release_port();
+      s.out_ready_forced_low = 1'b0;
+      wait_quiet();
+      #(STALL_DRAIN_NS);
+    endtask
+
+    task run_irq_stall_rules();
+      bit [15:0] mask_patterns [5] = '{16'h0008, 16'hFFFF, 16'hFFF7, 16'h0005, 16'h0000};
+      bit [15:0] words[$];
+      bit fell;
+      bit cleared;
+      real edge_ns;
+      irq_bring_up();
+      set_control(1'b0, 1'b0);
+
+      // reset values and read-back
+      reg_expect(ADDR_IRQ_MASK, 16'h0000, "after reset");
+      expect_irq_flag(IRQ_OUT_STALL, 1'b0, "after reset");
+      foreach (mask_patterns[p]) begin
+        reg_write(ADDR_IRQ_MASK, mask_patterns[p]);
+        reg_expect(ADDR_IRQ_MASK, mask_patterns[p] & 16'h000F, "read back");
+      end
+
+      // masked off, a stall sets the bit and irq stays low
+      note("stall under a mask without OUT_STALL");
+      reg_write(ADDR_IRQ_MASK, 16'h0007);
+      hold_port_full();
+      expect_irq_pin(1'b0, "with OUT_STALL masked off during a stall");
+      expect_irq_flag(IRQ_OUT_STALL, 1'b1, "with the output port held and teacher words waiting");
+      expect_irq_pin(1'b0, "with OUT_STALL set and masked off");
+      reg_write(ADDR_IRQ_MASK, 16'h0008);
+      expect_irq_pin(1'b1, "after IRQ_MASK unmasked a set OUT_STALL");
+
+      // a clearing write while the stall goes on leaves the bit set, and irq does not fall
+      note("clear of OUT_STALL while the stall lasts");
+      fell = 1'b0;
+      cleared = 1'b0;
+      fork
+        begin
+          clear_irq(4'b1000);
+          repeat (10) @(posedge pins.clk_io);
+          cleared = 1'b1;
+        end
+        while (!cleared) begin
+          @(posedge pins.clk_core);
+          if (pins.irq !== 1'b1)
+            fell = 1'b1;
+        end
+      join
+      if (fell)
+        fail("irq fell at a clear of OUT_STALL while the output port stayed held");
+      expect_irq_flag(IRQ_OUT_STALL, 1'b1, "after a clear while the stall lasts");
+      release_port();
+
+      // write 1 clears only its own bit
+      note("clears of SPIKE and OUT_STALL");
+      run_one_word(input_spike(5));
+      clear_irq(4'b0001);
+      expect_irq_flag(IRQ_OUT_STALL, 1'b1, "after a clear of SPIKE alone");
+      expect_irq_flag(IRQ_SPIKE, 1'b0, "after its clear");
+      run_one_word(input_spike(5));
+      clear_irq(4'b1000);
+      expect_irq_flag(IRQ_OUT_STALL, 1'b0, "after its clear");
+      expect_irq_flag(IRQ_SPIKE, 1'b1, "after a clear of OUT_STALL alone");
+      expect_irq_pin(1'b0, "after OUT_STALL was cleared");
+      clear_irq(4'b0001);
+
+      // an I/O reset alone with nothing waiting sets nothing
+      note("io reset with nothing pending");
+      io_reset_at($realtime);
+      #(STALL_DRAIN_NS);
+      expect_irq_flag(IRQ_OUT_STALL, 1'b0, "after an io reset with no neuron pending");
+      expect_irq_pin(1'b0, "after an io reset with no neuron pending");
+
+      // an I/O reset alone while neurons are pending holds the output FIFO full
+      note("io reset while 128 neurons are pending");
+      words.push_back(input_spike(8));
+      send_words(words);
+      wait_accept(edge_ns);
+      io_reset_at(edge_ns + 1500.0);
+      wait_quiet();
+      expect_irq_flag(IRQ_OUT_STALL, 1'b1, "after an io reset alone with neurons pending");
+      expect_irq_pin(1'b1, "after an io reset alone with neurons pending and OUT_STALL unmasked");
+
+      // a core reset clears both bits, and nothing sets OUT_STALL after it
+      note("core reset with OUT_STALL set and unmasked");
+      core_reset_alone();
+      #(2000.0);
+      expect_irq_pin(1'b0, "after a core reset");
+      expect_irq_flag(IRQ_OUT_STALL, 1'b0, "after a core reset");
+      reg_expect(ADDR_IRQ_MASK, 16'h0000, "after a core reset");
+    endtask
+
+    // Inference bursts with the output port always ready never set OUT_STALL
+    task run_irq_no_stall();
+      bit [15:0] words[$];
+      bit [3:0] flags;
+      irq_bring_up();
+      reg_write(ADDR_IRQ_MASK, 16'h0008);
+      set_control(1'b0, 1'b0);
+      s.feed_spare_walks = 130;
+
+      note("several neurons fired by each input walk");
+      words.delete();
+      words.push_back(input_spike(7));
+      words.push_back(input_spike(8));
+      words.push_back(input_spike(5));
+      words.push_back(input_spike(8));
+      words.push_back(input_spike(7));
+      run_words(words);
+
+      note("teacher words back to back");
+      words.delete();
+      for (int n = 0; n < 40; n++)
+        words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+      run_words(words);
+
+      note("teacher words behind a firing input walk");
+      words.delete();
+      words.push_back(input_spike(8));
+      for (int n = 0; n < 20; n++)
+        words.push_back(teacher_spike(s.rng.range(0, NEURONS - 1)));
+      words.push_back(input_spike(7));
+      run_words(words);
+
+      note("learning walks of fired neurons");
+      s.feed_spare_walks = 45;
+      set_control(1'b1, 1'b0);
+      run_one_word(input_spike(7));
+      set_control(1'b0, 1'b0);
+      s.feed_spare_walks = 8;
+
+      expect_irq_pin(1'b0, "with OUT_STALL unmasked and the output port always ready");
+      read_irq_flags(flags);
+      if (flags[IRQ_OUT_STALL] !== 1'b0)
+        fail($sformatf("IRQ_STATUS %b: OUT_STALL set with the output port always ready", flags));
+    endtask
+
     // RUN SELECTION
+    // Host settings that a run may leave changed, set back before the next run of a list. The
+    // checks wait for the next power-on, whose resets start away from a clk_io edge.
+    task host_defaults();
+      s.checks_armed = 1'b0;
+      @(posedge pins.clk_io);
+      #(IO_PERIOD_NS / 4.0);
+      s.out_ready_percent = 100;
+      s.out_ready_forced_low = 1'b0;
+      s.feed_timed = 1'b1;
+      s.feed_spare_walks = 8;
+      s.feed_gap_percent = 0;
+      s.keep_feeding_on_request = 1'b0;
+      s.record_accepts = 1'b0;
+      s.record_outputs = 1'b0;
+      s.tracker.schedule_open = 1'b0;
+      pins.test_mode = 1'b0;
+    endtask
+
+    // +test takes one run or a list of runs with commas, which share one simulation
     task run_selected();
-      case (s.test_name)
+      string names[$];
+      int start;
+      start = 0;
+      for (int c = 0; c <= s.test_name.len(); c++)
+        if (c == s.test_name.len() || s.test_name[c] == ",") begin
+          if (s.test_name.substr(start, c - 1) == "irq") begin
+            names.push_back("irq_teacher");
+            names.push_back("irq_spike");
+            names.push_back("irq_stall");
+            names.push_back("irq_stall_rules");
+            names.push_back("irq_no_stall");
+          end else begin
+            names.push_back(s.test_name.substr(start, c - 1));
+          end
+          start = c + 1;
+        end
+      foreach (names[n]) begin
+        if (n > 0)
+          host_defaults();
+        run_one(names[n]);
+      end
+    endtask
+
+    task run_one(input string name);
+      case (name)
         "workload": run_workload();
         "load_dump": run_load_dump();
         "spi": run_spi();
@@ -2889,10 +3411,16 @@ module emerald_tb;
         "resets_both": run_resets_both();
         "modes": run_modes();
         "hazards": run_hazards();
+        "merge_slots": run_merge_slots();
         "review_a": run_review_a();
         "review_b": run_review_b();
         "random": run_random();
-        default: fail($sformatf("no run named %s", s.test_name));
+        "irq_teacher": run_irq_teacher();
+        "irq_spike": run_irq_spike();
+        "irq_stall": run_irq_stall();
+        "irq_stall_rules": run_irq_stall_rules();
+        "irq_no_stall": run_irq_no_stall();
+        default: fail($sformatf("no run named %s", name));
       endcase
     endtask
 
diff --git a/tb/emerald_tb_pkg.sv b/tb/emerald_tb_pkg.sv
index 001bc0f..f2d1776 100644
--- a/tb/emerald_tb_pkg.sv
+++ b/tb/emerald_tb_pkg.sv
@@ -77,6 +77,7 @@ package emerald_tb_pkg;
     real next_earliest_ns;   // no walk starts before this
     int dump_index;
     string label;
+    bit teacher_walk [int];  // walk numbers of owed words that teacher words made
 
     function new(emerald_model state, string name);
       model = state;
@@ -88,6 +89,18 @@ package emerald_tb_pkg;
     function int walks();
       return walk_earliest.size();
     endfunction
+
+    // Only a neuron taken from the pending set sets IRQ_STATUS.SPIKE
+    function bit fired(spike_t spike);
+      return !teacher_walk.exists(spike.walk);
+    endfunction
+
+    function bit fired_owed();
+      foreach (expected[e])
+        if (fired(expected[e]))
+          return 1'b1;
+      return 1'b0;
+    endfunction
   endclass
 
   // RANDOM SOURCE
@@ -185,6 +198,8 @@ package emerald_tb_pkg;
     byte unsigned alternatives [int][$];   // other values that a weight may hold, by i * NEURONS + j
     bit dump_armed;
     bit dump_view;
+    bit output_fired_all;     // last output word came from a pending neuron in every state kept
+    bit output_fired_any;
     string messages[$];
 
     function new(time_base base, real period_ns);
@@ -285,8 +300,11 @@ package emerald_tb_pkg;
           end
         end
         TYPE_TEACHER: begin
+          spike_t taught;
           walk_begin(c, tick_low, accept_ns, cursor, 1'b1);
-          c.expected.push_back(m.neuron_walk(word[6:0]));
+          taught = m.neuron_walk(word[6:0]);
+          c.teacher_walk[taught.walk] = 1'b1;
+          c.expected.push_back(taught);
           cursor += walk_budget_ns(m.learning(), 1'b1);
         end
         default:
@@ -304,7 +322,8 @@ package emerald_tb_pkg;
         end
     endfunction
 
-    // A run-mode word taken from the host. Returns 1 if some state owes an output word.
+    // A run-mode word taken from the host. Returns 1 if some state owes an output word of a neuron
+    // taken from the pending set.
     function bit accept_run(bit [15:0] word, real t);
       real start_latest;
       real finish;
@@ -324,7 +343,7 @@ package emerald_tb_pkg;
       history.push_back(accept_event(word, t, low, start_latest));
       history[$].output_count = outputs_before;
       check_ambiguity();
-      return spike_owed();
+      return fired_owed();
     endfunction
 
     // A load-mode word. Returns 1 on the word that completes a load.
@@ -609,6 +628,13 @@ package emerald_tb_pkg;
       return 1'b0;
     endfunction
 
+    function bit fired_owed();
+      foreach (candidates[c])
+        if (candidates[c].fired_owed())
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     function bit all_owe();
       foreach (candidates[c])
         if (candidates[c].expected.size() == 0)
@@ -687,8 +713,11 @@ package emerald_tb_pkg;
       string expectation;
       output_kind_t kind;
       bit ok;
+      bit from_pending;
       expectation = "";
       kind = OUTPUT_DUMP;
+      output_fired_all = 1'b1;
+      output_fired_any = 1'b0;
       foreach (candidates[c]) begin
         if (expectation == "") begin
           if (candidates[c].expected.size() > 0)
@@ -702,6 +731,10 @@ package emerald_tb_pkg;
           if (spike_matches(candidates[c].expected[0], word, t)) begin
             if (ticks.known)
               candidates[c].model.started_by(candidates[c].expected[0].walk, ticks.tick_at(t + ticks.margin_ns));
+            from_pending = candidates[c].fired(candidates[c].expected[0]);
+            output_fired_all &= from_pending;
+            output_fired_any |= from_pending;
+            candidates[c].teacher_walk.delete(candidates[c].expected[0].walk);
             void'(candidates[c].expected.pop_front());
             ok = 1'b1;
             kind = OUTPUT_SPIKE;
@@ -719,6 +752,9 @@ package emerald_tb_pkg;
         error($sformatf("output word %04h, expected %s", word, expectation));
         // go on as if the first state had been right
         if (candidates[0].expected.size() > 0) begin
+          from_pending = candidates[0].fired(candidates[0].expected[0]);
+          output_fired_all = from_pending;
+          output_fired_any = from_pending;
           void'(candidates[0].expected.pop_front());
           kind = OUTPUT_SPIKE;
         end else if (dump_armed && candidates[0].dump_index < TRANSFER_WORDS) begin
