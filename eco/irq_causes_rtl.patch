--- a/model/emerald_model.sv
+++ b/model/emerald_model.sv
@@ -41,6 +41,7 @@
   localparam int IRQ_SPIKE = 0;
   localparam int IRQ_BIST_DONE = 1;
   localparam int IRQ_MODE_DONE = 2;
+  localparam int IRQ_OUT_STALL = 3;
 
   // MODE codes
   localparam bit [1:0] MODE_STOP = 2'd0;
@@ -67,7 +68,7 @@
   function automatic bit [15:0] stored_bits(bit [6:0] addr);
     case (addr)
       ADDR_CONTROL: return 16'h000F;
-      ADDR_IRQ_MASK: return 16'h0007;
+      ADDR_IRQ_MASK: return 16'h000F;
       ADDR_THRESHOLD: return 16'h0FFF;
       ADDR_LEAK: return 16'h00FF;
       ADDR_AMPLITUDE: return 16'hFFFF;
--- a/rtl/emerald_core.sv
+++ b/rtl/emerald_core.sv
@@ -143,6 +143,8 @@
   logic        bist_done;
   logic [7:0]  now;
   logic        spike_event;
+  logic        neuron_walk_event;
+  logic        stall_event;
   logic        mode_done_event;
   logic        bist_done_event;
 
@@ -192,6 +194,8 @@
     .bist_fail       (bist_fail),
     .now             (now),
     .spike_event     (spike_event),
+    .neuron_walk_event (neuron_walk_event),
+    .stall_event     (stall_event),
     .mode_done_event (mode_done_event),
     .bist_done_event (bist_done_event),
     .irq             (irq)
@@ -296,6 +300,8 @@
     .bist_done           (bist_done),
     .now                 (now),
     .spike_event         (spike_event),
+    .neuron_walk_event   (neuron_walk_event),
+    .stall_event         (stall_event),
     .mode_done_event     (mode_done_event),
     .bist_done_event     (bist_done_event),
     .port_open           (port_open),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -33,6 +33,8 @@
   input  logic [7:0]  now,
 
   input  logic        spike_event,
+  input  logic        neuron_walk_event,
+  input  logic        stall_event,
   input  logic        mode_done_event,
   input  logic        bist_done_event,
   output logic        irq
@@ -61,15 +63,15 @@
   logic [1:0]  arm_count;
   logic        request_edge;
   logic        request;
-  logic [2:0]  event_bits;
+  logic [3:0]  event_bits;
   logic        clock_enable;
   logic        register_clk;
 
   logic [1:0]  control_mode;
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_mask;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_mask_next;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_mask;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_mask_next;
   logic        write_request;
   logic [15:0] register_value;
 
@@ -124,8 +126,8 @@
       if (arm_count != 2'd3)
         arm_count <= arm_count + 2'd1;
       request <= request_edge;
-      event_bits <= {mode_done_event, bist_done_event, spike_event};
-      clock_enable <= request_edge | spike_event | mode_done_event | bist_done_event;
+      event_bits <= {stall_event, mode_done_event, bist_done_event, spike_event};
+      clock_enable <= request_edge | neuron_walk_event | mode_done_event | bist_done_event | stall_event;
     end
   end
 
@@ -150,8 +152,8 @@
       ADDRESS_ID:          register_value = 16'hE511;
       ADDRESS_CONTROL:     register_value = {12'd0, dump_view, learn_enable, control_mode};
       ADDRESS_STATUS:      register_value = {8'd0, |bist_fail, bist_done, bist_busy, run_refused, weights_valid, mode_busy, mode};
-      ADDRESS_IRQ_STATUS:  register_value = {13'd0, irq_status};
-      ADDRESS_IRQ_MASK:    register_value = {13'd0, irq_mask};
+      ADDRESS_IRQ_STATUS:  register_value = {12'd0, irq_status};
+      ADDRESS_IRQ_MASK:    register_value = {12'd0, irq_mask};
       ADDRESS_THRESHOLD:   register_value = {4'd0, threshold};
       ADDRESS_LEAK:        register_value = {8'd0, leak};
       ADDRESS_AMPLITUDE:   register_value = {amplitude_minus, amplitude_plus};
@@ -169,9 +171,9 @@
     irq_status_next = irq_status;
     irq_mask_next = irq_mask;
     if (write_request && address_sync == ADDRESS_IRQ_STATUS)
-      irq_status_next = irq_status & ~data_sync[2:0];
+      irq_status_next = irq_status & ~data_sync[3:0];
     if (write_request && address_sync == ADDRESS_IRQ_MASK)
-      irq_mask_next = data_sync[2:0];
+      irq_mask_next = data_sync[3:0];
     irq_status_next = irq_status_next | event_bits;
   end
 
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -30,6 +30,8 @@
   output logic                      bist_done,
   output logic [7:0]                now,
   output logic                      spike_event,
+  output logic                      neuron_walk_event,
+  output logic                      stall_event,
   output logic                      mode_done_event,
   output logic                      bist_done_event,
 
@@ -455,6 +457,11 @@
 
   assign out_blocked = out_full_seen || pushed;
 
+  // OUTPUT STALL
+  // A neuron walk could be taken but the output FIFO was full at the last
+  // walk clock edge. The push-to-full hold and a held dump word do not count.
+  assign stall_event = can_take && out_full_seen && (pending_any || (head_valid && word_teacher));
+
   // A neuron walk without learning uses no memory, so it completes when taken.
   always_comb begin
     take = 1'b0;
@@ -816,7 +823,10 @@
     stamp_write_value <= instant_done ? instant_now : slot_now[stage[6].slot];
   end
 
-  assign spike_event = commit_neuron || instant_done;
+  // Only a walk of a neuron from the pending set raises SPIKE. The register
+  // clock gate still opens for every neuron walk.
+  assign spike_event = (commit_neuron && !commit_from_port) || (instant_done && pending_cleared);
+  assign neuron_walk_event = commit_neuron || instant_done;
 
   // The sweep rewrites a stamp group only while no walk that took an older
   // now can still read stamps, because an age of 128 or more must stay so.
