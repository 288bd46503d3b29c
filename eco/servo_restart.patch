diff -ru a/rtl/corr_top.sv b/rtl/corr_top.sv
--- a/rtl/corr_top.sv
+++ b/rtl/corr_top.sv
@@ -221,6 +221,7 @@
   logic        result_done;
   logic        aborted;
   logic        servo_applied;
+  logic        servo_restarted;
   logic [15:0] epoch_cycles;
   logic [15:0] last_broadcast_cycles;
   logic [15:0] accumulate_cycles;
@@ -242,6 +243,7 @@
     .epoch_number          (epoch_count[7:0]),
     .aborted               (aborted),
     .servo_applied         (servo_applied),
+    .servo_restarted       (servo_restarted),
     .mask                  (mask),
     .skip_count            (skip_count),
     .epoch_cycles          (epoch_cycles),
@@ -350,6 +352,7 @@
     .result_done           (result_done),
     .aborted               (aborted),
     .servo_applied         (servo_applied),
+    .servo_restarted       (servo_restarted),
     .epoch_cycles          (epoch_cycles),
     .last_broadcast_cycles (last_broadcast_cycles),
     .accumulate_cycles     (accumulate_cycles),
diff -ru a/rtl/epoch_ctrl.sv b/rtl/epoch_ctrl.sv
--- a/rtl/epoch_ctrl.sv
+++ b/rtl/epoch_ctrl.sv
@@ -68,6 +68,7 @@
   input  logic        result_done,
   output logic        aborted,
   output logic        servo_applied,
+  output logic        servo_restarted,
   output logic [15:0] epoch_cycles,
   output logic [15:0] last_broadcast_cycles,
   output logic [15:0] accumulate_cycles,
@@ -459,6 +460,39 @@
       end
     end
   end
+
+  // --------------------------------------------------------------------------
+  // Servo restart flag
+  // --------------------------------------------------------------------------
+  // A restart of the servo's integrator (its clear, or a core reset) is held
+  // pending, stored inverted so that it resets to pending. The event that
+  // takes the epoch's servo_applied status reports the pending flag, and an
+  // update of the servo ends it; a clear in that same cycle stays pending.
+  // An epoch's start zeroes the reported bit, so an aborted epoch reports 0.
+  // Both flops run on the free core clock: no gated clock is open both when
+  // a clear arrives with the sequencer idle and at the epoch's end.
+  logic restart_pending_n;
+  logic servo_capture;
+
+  assign servo_capture = state == SERVO && servo_done;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_pending_n <= 1'b0;
+      servo_restarted   <= 1'b0;
+    end else begin
+      if (servo_clear) begin
+        restart_pending_n <= 1'b0;
+      end else if (servo_capture && servo_updated) begin
+        restart_pending_n <= 1'b1;
+      end
+      if (state == START) begin
+        servo_restarted <= 1'b0;
+      end else if (servo_capture) begin
+        servo_restarted <= !restart_pending_n;
+      end
+    end
+  end
 
   // --------------------------------------------------------------------------
   // Unit and partition clock enables
diff -ru a/rtl/pkt_formatter.sv b/rtl/pkt_formatter.sv
--- a/rtl/pkt_formatter.sv
+++ b/rtl/pkt_formatter.sv
@@ -14,6 +14,7 @@
   input  logic [7:0]  epoch_number,
   input  logic        aborted,
   input  logic        servo_applied,
+  input  logic        servo_restarted,
   input  logic [3:0]  mask,
   input  logic [7:0]  skip_count,
   input  logic [15:0] epoch_cycles,
@@ -83,7 +84,7 @@
   logic [2:0]  first_candidate;
   logic [2:0]  next_candidate;
 
-  assign status_word     = {skip_count, mask, 2'b00, servo_applied, aborted};
+  assign status_word     = {skip_count, mask, 1'b0, servo_restarted, servo_applied, aborted};
   assign first_candidate = lowest_from(mask, 3'd0);
   assign next_candidate  = lowest_from(mask, {1'b0, candidate} + 3'd1);
   assign result_last     = section == TAIL && index == 3'd2;
diff -ru a/rtl/pkt_registers.sv b/rtl/pkt_registers.sv
--- a/rtl/pkt_registers.sv
+++ b/rtl/pkt_registers.sv
@@ -43,7 +43,7 @@
   localparam logic [7:0] ADDRESS_STATUS      = 8'h0B;
   localparam logic [7:0] ADDRESS_EPOCH_COUNT = 8'h0C;
 
-  localparam logic [15:0] BLOCK_ID         = 16'hC042;
+  localparam logic [15:0] BLOCK_ID         = 16'hC043;
   localparam logic [3:0]  MASK_RESET       = 4'hF;
   localparam logic [3:0]  SERVO_MASK_RESET = 4'h1;
   localparam logic [15:0] SPACING_RESET    = 16'd5800;
diff -ru a/tb/corr_tb.sv b/tb/corr_tb.sv
--- a/tb/corr_tb.sv
+++ b/tb/corr_tb.sv
@@ -418,6 +418,19 @@
     logic [15:0] servo_phase_now;
     int          completed_epochs;
     bit          bist_holding;
+    bit          restart_pending;
+    longint      clear_edges[$];
+
+    // A clear reaches the integrator and the restart flag this many edges
+    // after its data beat is taken, while the servo clock runs. With that
+    // clock stopped it takes one edge more, but the clock runs from seven
+    // edges before a strobe, so the extra edge never meets a capture.
+    localparam int CLEAR_EDGES = 4;
+
+    // The capture of an epoch whose servo holds shows at no port. The model
+    // places it within this many cycles before the result header, so no
+    // run may hold a read response ahead of such a result for longer.
+    localparam int UNSEEN_CAPTURE_CYCLES = 64;
 
     function automatic void reset_core_state();
         foreach (regs[i])
@@ -427,6 +440,8 @@
         servo_phase_now  = '0;
         completed_epochs = 0;
         bist_holding     = 1'b0;
+        restart_pending  = 1'b1;
+        clear_edges.delete();
     endfunction
 
     initial begin
@@ -488,7 +503,29 @@
     // ------------------------------------------------------------------------
     // Servo model
     // ------------------------------------------------------------------------
-    function automatic void servo_expect(Epoch e);
+    function automatic void fold_clears(longint limit);
+        while (clear_edges.size() > 0 && clear_edges[0] < limit) begin
+            void'(clear_edges.pop_front());
+            servo_integ     = 0;
+            restart_pending = 1'b1;
+        end
+    endfunction
+
+    // An epoch that reaches the servo without an update reports the pending
+    // restart and keeps it
+    function automatic void restart_unseen(Epoch e);
+        bit earlier;
+
+        fold_clears(e.header_cycle - UNSEEN_CAPTURE_CYCLES);
+        earlier = restart_pending;
+        fold_clears(e.header_cycle);
+        if (restart_pending != earlier)
+            fail($sformatf("%s: a clear reached the servo within %0d cycles before a capture that no port shows",
+                           e.name, UNSEEN_CAPTURE_CYCLES));
+        e.restarted = restart_pending;
+    endfunction
+
+    function automatic void servo_expect(Epoch e, longint strobe = -1);
         longint error_sum;
         longint control;
         int     lowest;
@@ -500,8 +537,13 @@
         e.servo_updated = 1'b0;
         e.servo_fcw     = servo_fcw_now;
         e.servo_phase   = servo_phase_now;
-        if (e.aborted || !regs[REG_SERVO_CTRL][0] || (e.servo_mask & e.mask) == 0)
+        e.restarted     = 1'b0;
+        if (e.aborted)
+            return;
+        if (!regs[REG_SERVO_CTRL][0] || (e.servo_mask & e.mask) == 0) begin
+            restart_unseen(e);
             return;
+        end
 
         error_sum = 0;
         lowest    = -1;
@@ -518,12 +560,29 @@
                 end
             end
         end
-        servo_integ     = saturate(servo_integ + error_sum * longint'(e.ki), 40);
-        control         = saturate((error_sum * longint'(e.kp) + servo_integ) >>> 8, 32);
+
+        // Edges counted from the strobe: the integrator takes its sum at -2,
+        // the control word at -1, and the restart flag is captured at +1. A
+        // clear at -2 wins over the sum, and one at +1 stays pending.
+        if (strobe < 0)
+            strobe = e.header_cycle - 2;
+        fold_clears(strobe - 2);
+        if (clear_edges.size() > 0 && clear_edges[0] == strobe - 2) begin
+            fold_clears(strobe - 1);
+            control = saturate((error_sum * longint'(e.kp)) >>> 8, 32);
+        end else begin
+            servo_integ = saturate(servo_integ + error_sum * longint'(e.ki), 40);
+            control     = saturate((error_sum * longint'(e.kp) + servo_integ) >>> 8, 32);
+        end
         e.servo_fcw     = e.fcw_base + control[31:0];
         e.servo_updated = 1'b1;
         servo_fcw_now   = e.servo_fcw;
         servo_phase_now = e.servo_phase;
+
+        fold_clears(strobe + 1);
+        e.restarted     = restart_pending;
+        restart_pending = 1'b0;
+        fold_clears(strobe + 2);
     endfunction
 
     // ------------------------------------------------------------------------
@@ -567,6 +626,10 @@
         servo_expect(e);
         if (status[1] != e.servo_updated)
             fail($sformatf("%s: servo-updated flag %0d, expected %0d", e.name, status[1], e.servo_updated));
+        if (status[2] != e.restarted)
+            fail($sformatf("%s: servo-restart flag %0d, expected %0d", e.name, status[2], e.restarted));
+        if (status[3])
+            fail($sformatf("%s: reserved status bit 3 set", e.name));
 
         // Timing
         if (!e.aborted && e.check_timing) begin
@@ -710,7 +773,7 @@
                         regs[address] = (regs[address] & ~REG_WRITABLE[address])
                                         | (p.beats[1] & REG_WRITABLE[address]);
                     if (address == REG_SERVO_CTRL && p.beats[1][1])
-                        servo_integ = 0;
+                        clear_edges.push_back(cycle + CLEAR_EDGES);
                 end
             end
             TYPE_REFLOAD: begin
@@ -881,7 +944,9 @@
             return;
         end
         e = epochs[0];
-        servo_expect(e);
+        if (e.strobe_cycle < 0)
+            e.strobe_cycle = cycle;
+        servo_expect(e, cycle);
         e.strobes++;
         if (!e.servo_updated)
             fail($sformatf("%s: synth_strobe, but the servo must not update", e.name));
@@ -1047,15 +1112,44 @@
                        p.accept_cycle, p.end_cycle));
     endtask
 
-    task automatic write_reg(logic [7:0] address, logic [15:0] value, int pause = 0);
+    function automatic Packet write_packet(logic [7:0] address, logic [15:0] value);
         Packet p = new($sformatf("write %h", address));
 
         p.add({TYPE_WRITE, 4'h0, address});
         p.add(value, 1'b1);
+        return p;
+    endfunction
+
+    task automatic write_reg(logic [7:0] address, logic [15:0] value, int pause = 0);
+        Packet p = write_packet(address, value);
+
         p.pause = pause;
         send(p);
     endtask
 
+    // The header goes at once and the data beat is offered from cycle
+    // target - 1, so it is taken at target or, with ready low there, one
+    // cycle later
+    task automatic write_at(logic [7:0] address, logic [15:0] value, longint target, output Packet p);
+        p       = write_packet(address, value);
+        p.name  = $sformatf("write %h at cycle %0d", address, target);
+        p.pause = 1 << 30;
+        tx_queue.push_back(p);
+        while (p.accept_cycle < 0 && cycle < target - 3)
+            @(negedge core_clk);
+        if (p.accept_cycle < 0 || cycle > target - 2)
+            fail($sformatf("%s: header taken at cycle %0d, too late", p.name, p.accept_cycle));
+        wait_until(target - 2);
+        #1;
+        p.pause = 0;
+        wait_taken(p);
+    endtask
+
+    // A clear written in p reaches the servo at this edge
+    function automatic longint clear_edge(Packet p);
+        return p.end_cycle + CLEAR_EDGES;
+    endfunction
+
     function automatic ReadCheck read_check(logic [7:0] address, logic [15:0] value, logic [15:0] mask,
                                             string name);
         ReadCheck r = new();
@@ -1163,6 +1257,37 @@
         return e.butterfly_cycle() - last_sample_before(e.butterfly_cycle() + 2);
     endfunction
 
+    // From the last sample of a single capture to the strobe
+    function automatic longint strobe_lead(Epoch e);
+        return e.strobe_cycle - last_sample_before(e.butterfly_cycle() + 2);
+    endfunction
+
+    task automatic wait_strobe(Epoch e);
+        longint begun = cycle;
+
+        while (e.strobes == 0) begin
+            @(negedge core_clk);
+            if (cycle - begun > 120000) begin
+                fail($sformatf("%s: no strobe after %0d cycles", e.name, cycle - begun));
+                finish_run();
+            end
+        end
+    endtask
+
+    // With rx_hold set, pkt_out_ready rises for one cycle per beat
+    task automatic pass_beats(int count);
+        repeat (count) begin
+            while (pkt_out_valid !== 1'b1)
+                @(negedge core_clk);
+            #1;
+            rx_hold = 1'b0;
+            @(negedge core_clk);
+            #1;
+            rx_hold = 1'b1;
+            @(negedge core_clk);
+        end
+    endtask
+
     // Reset, release and a running sample stream
     task automatic bring_up(int source = STREAM_MAIN);
         stream_source = source;
@@ -1273,6 +1398,11 @@
         if (!epoch[1].queued && !epoch[1].finished)
             fail("workload 1 was not queued");
 
+        // Restart flag in use: the reset, then the clear written in workload 1
+        if ({epoch[0].beats[1][2], epoch[1].beats[1][2], epoch[2].beats[1][2]} !== 3'b110)
+            fail($sformatf("restart flags %b %b %b in workload 0 to 2, expected 1 1 0", epoch[0].beats[1][2],
+                           epoch[1].beats[1][2], epoch[2].beats[1][2]));
+
         // Steady-state figures from the last epoch
         spacing     = epoch[2].header_cycle - epoch[1].header_cycle;
         wait_before = spacing - epoch[2].beats[2];
@@ -1308,6 +1438,7 @@
         // Reset values, then unlisted addresses
         for (int a = 0; a < REG_COUNT; a++)
             read_mirror(8'(a));
+        read_reg(REG_ID, 16'hC043, "ID of the servo restart revision");
         read_reg(8'h0D, 16'h0000, "unlisted 0D");
         read_reg(8'hFF, 16'h0000, "unlisted FF");
 
@@ -1370,6 +1501,66 @@
         $display("FIGURE one_start_ns %0.1f", cycle_ns(e.broadcast_start()));
         $display("FIGURE one_end_ns %0.1f", cycle_ns(e.broadcast_end() + 9));
         read_reg(REG_STATUS, 16'h0000, "STATUS", 16'h0007);
+        clear_sweep(e);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Servo clear swept across the capture edge
+    // ------------------------------------------------------------------------
+    // Each point is an epoch with a clear planned at an offset from its
+    // capture edge, the edge after the strobe, and then an epoch without a
+    // clear. The offset comes out up to two edges off the plan, because the
+    // capture crosses into the core clock and the parser is ready every
+    // other cycle, so it is measured at the ports afterwards. Points are
+    // added until offsets -1, 0 and +1 have all been seen.
+    task automatic clear_sweep(Epoch first);
+        int     planned[$];
+        bit     seen[int];
+        int     points;
+        int     offset;
+        Epoch   swept;
+        Epoch   quiet;
+        Packet  clear;
+        longint lead;
+        longint last_sample;
+
+        planned = '{-3, -2, -1, 0, 1, 2};
+        points  = 0;
+        lead    = strobe_lead(first);
+        while (planned.size() > 0) begin
+            offset = planned.pop_front();
+            start_epoch($sformatf("clear planned at capture %0d", offset), swept);
+            wait_capture_end(swept.start_cycle, last_sample);
+            write_at(REG_SERVO_CTRL, 16'h0003, last_sample + lead + 1 - CLEAR_EDGES + offset, clear);
+            wait_result(swept);
+            start_epoch($sformatf("after clear planned at %0d", offset), quiet);
+            wait_result(quiet);
+            points++;
+            if (swept.strobe_cycle < 0) begin
+                fail($sformatf("%s: no strobe, so the clear cannot be placed", swept.name));
+                return;
+            end
+
+            offset = int'(clear_edge(clear) - (swept.strobe_cycle + 1));
+            seen[offset] = 1'b1;
+            lead = strobe_lead(swept);
+            note($sformatf("clear at capture edge %0d: restart flags %b then %b", offset, swept.beats[1][2],
+                           quiet.beats[1][2]));
+            if (swept.beats[1][2] === quiet.beats[1][2])
+                fail($sformatf("clear at capture edge %0d reported by %s", offset,
+                               swept.beats[1][2] ? "both epochs" : "neither epoch"));
+            else if (swept.beats[1][2] !== (offset < 0))
+                fail($sformatf("clear at capture edge %0d reported by the %s epoch", offset,
+                               swept.beats[1][2] ? "same" : "next"));
+
+            if (planned.size() == 0 && points < 12)
+                for (int o = -1; o <= 1; o++)
+                    if (!seen.exists(o))
+                        planned.push_back(o);
+        end
+        for (int o = -1; o <= 1; o++)
+            if (!seen.exists(o))
+                fail($sformatf("clear sweep never reached capture edge %0d in %0d points", o, points));
     endtask
 
     // ------------------------------------------------------------------------
@@ -1579,6 +1770,11 @@
         start_epoch("after reset", e[2]);
         wait_result(e[2]);
         read_reg(REG_EPOCH_COUNT, 16'h0001, "EPOCH_COUNT");
+
+        // The reset is the only restart since the update of the first epoch
+        if (e[0].beats[1][2] !== 1'b1 || e[2].beats[1][2] !== 1'b1)
+            fail($sformatf("core reset alone: restart flags %b before and %b after it, expected 1 and 1",
+                           e[0].beats[1][2], e[2].beats[1][2]));
     endtask
 
     // ------------------------------------------------------------------------
@@ -1599,7 +1795,7 @@
     endtask
 
     task automatic run_reset_sample();
-        Epoch   e [3];
+        Epoch   e [5];
         longint last_sample, zero_sample;
 
         bring_up();
@@ -1626,6 +1822,20 @@
         start_epoch("after sample reset", e[2]);
         wait_result(e[2]);
         read_reg(REG_EPOCH_COUNT, 16'd3, "EPOCH_COUNT");
+
+        // A clear, then an epoch aborted in its capture
+        write_reg(REG_SERVO_CTRL, 16'h0003);
+        start_epoch("aborted after a clear", e[3]);
+        wait_capture_start(e[3].start_cycle, zero_sample);
+        wait_until(zero_sample + 1900);
+        assert_sample_reset(e[3]);
+        wait_result(e[3]);
+        start_epoch("completed after the abort", e[4]);
+        wait_result(e[4]);
+        if (e[3].beats[1][2] !== 1'b0 || e[4].beats[1][2] !== 1'b1)
+            fail($sformatf("clear across an aborted epoch: restart flags %b then %b, expected 0 then 1",
+                           e[3].beats[1][2], e[4].beats[1][2]));
+        read_reg(REG_EPOCH_COUNT, 16'd5, "EPOCH_COUNT after the abort");
     endtask
 
     // ------------------------------------------------------------------------
@@ -1723,6 +1933,110 @@
         wait_cycles(200);
         read_reg(REG_STATUS, 16'h0000, "STATUS after the last epoch", 16'h0007);
         read_reg(REG_EPOCH_COUNT, 16'd2, "EPOCH_COUNT");
+        restart_stalls();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Servo restart flag with idle, delayed and held result beats
+    // ------------------------------------------------------------------------
+    task automatic restart_stalls();
+        Epoch        e [8];
+        Packet       clear [3];
+        ReadCheck    held_read;
+        longint      last_sample;
+        logic [15:0] held_status;
+
+        rx_ready_percent = 100;
+        tx_gap_percent   = 0;
+        configure(4'h1, 1, 16'h0000);
+        configure_servo(4'h1, 16'sd96, 16'sd21, 32'h0123_4567, 1'b1);
+
+        // Clear written while the sequencer and the formatter are idle
+        wait_cycles(200);
+        if (epochs.size() != 0 || expected_reads.size() != 0 || pkt_out_valid !== 1'b0)
+            fail("idle clear: an epoch or a packet is still in progress");
+        write_reg(REG_SERVO_CTRL, 16'h0003);
+        wait_cycles(200);
+        start_epoch("after an idle clear", e[0]);
+        wait_result(e[0]);
+        start_epoch("second after an idle clear", e[1]);
+        wait_result(e[1]);
+        if (e[0].beats[1][2] !== 1'b1 || e[1].beats[1][2] !== 1'b0)
+            fail($sformatf("clear written while idle: restart flags %b then %b, expected 1 then 0",
+                           e[0].beats[1][2], e[1].beats[1][2]));
+
+        // A read response held across the capture, then the result header
+        // held while a clear lands, so the status beat is loaded after it
+        start_epoch("status behind a held response", e[2]);
+        wait_capture_end(e[2].start_cycle, last_sample);
+        wait_until(last_sample + strobe_lead(e[1]) - 200);
+        rx_hold   = 1'b1;
+        held_read = read_check(REG_KP, 16'd96, 16'hFFFF, "read held across the capture");
+        send(read_packet(held_read));
+        wait_strobe(e[2]);
+        wait_cycles(4);
+        if (pkt_out_valid !== 1'b1 || pkt_out_data[15:12] != TYPE_READ)
+            fail($sformatf("%s: no read response held at the capture", e[2].name));
+        pass_beats(2);
+        clear[0] = write_packet(REG_SERVO_CTRL, 16'h0003);
+        send(clear[0]);
+        wait_until(clear_edge(clear[0]) + 2);
+        if (pkt_out_valid !== 1'b1 || pkt_out_data[15:12] != TYPE_RESULT)
+            fail($sformatf("%s: result header not held when the clear landed", e[2].name));
+        rx_hold = 1'b0;
+        wait_result(e[2]);
+        start_epoch("after a clear behind a held result", e[3]);
+        wait_result(e[3]);
+        if (e[2].beats[1][2] !== 1'b0 || e[3].beats[1][2] !== 1'b1)
+            fail($sformatf("clear between capture and delayed status beat: restart flags %b then %b, expected 0 then 1",
+                           e[2].beats[1][2], e[3].beats[1][2]));
+
+        // Ready low from before the capture; the status beat is then held
+        // on the port while a clear lands
+        start_epoch("status beat held across clears", e[4]);
+        wait_capture_end(e[4].start_cycle, last_sample);
+        wait_until(last_sample + strobe_lead(e[3]) - 200);
+        rx_hold = 1'b1;
+        wait_strobe(e[4]);
+        clear[1] = write_packet(REG_SERVO_CTRL, 16'h0003);
+        send(clear[1]);
+        wait_until(clear_edge(clear[1]) + 2);
+        pass_beats(1);
+        held_status = pkt_out_data;
+        clear[2] = write_packet(REG_SERVO_CTRL, 16'h0003);
+        send(clear[2]);
+        wait_until(clear_edge(clear[2]) + 2);
+        if (pkt_out_valid !== 1'b1 || pkt_out_data !== held_status || held_status[2] !== 1'b0)
+            fail($sformatf("held status beat %h, now %h valid %b, expected restart flag 0 throughout", held_status,
+                           pkt_out_data, pkt_out_valid));
+
+        rx_hold = 1'b0;
+        wait_result(e[4]);
+        if (e[4].beats[1] !== held_status)
+            fail($sformatf("%s: status beat %h received, %h held", e[4].name, e[4].beats[1], held_status));
+
+        // Back to back: the clear lands after the capture of the first and
+        // before the start of the second, and the third waits in the second
+        start_epoch("back to back 0", e[5]);
+        start_epoch("back to back 1", e[6]);
+        if (!e[6].queued)
+            fail("back to back 1 was not queued");
+        wait_strobe(e[5]);
+        write_reg(REG_SERVO_CTRL, 16'h0003);
+        wait_result(e[5]);
+        if (e[4].beats[1][2] !== 1'b0 || e[5].beats[1][2] !== 1'b1)
+            fail($sformatf("clears across a held status beat: restart flags %b then %b, expected 0 then 1",
+                           e[4].beats[1][2], e[5].beats[1][2]));
+        wait_cycles(20);
+        start_epoch("back to back 2", e[7]);
+        if (!e[7].queued)
+            fail("back to back 2 was not queued");
+        wait_result(e[6]);
+        wait_result(e[7]);
+        if (e[6].beats[1][2] !== 1'b1 || e[7].beats[1][2] !== 1'b0)
+            fail($sformatf("back-to-back epochs: restart flags %b then %b, expected 1 then 0", e[6].beats[1][2],
+                           e[7].beats[1][2]));
+        read_reg(REG_EPOCH_COUNT, 16'd10, "EPOCH_COUNT after the restart checks");
     endtask
 
     // ------------------------------------------------------------------------
@@ -1732,6 +2046,7 @@
         logic [15:0] flags;
         logic [17:0] status;
         Epoch        e;
+        Epoch        servo_on;
 
         bring_up();
         tap_goto_idle();
@@ -1821,6 +2136,15 @@
         e.refs[0] = REF_MAIN_A;
         wait_result(e);
         read_reg(REG_EPOCH_COUNT, 16'd1, "EPOCH_COUNT");
+
+        // The servo was off in the held epoch, so the reset's restart is
+        // reported again by the first update
+        configure_servo(4'h1, 16'sd50, 16'sd5, 32'h0000_8000, 1'b1);
+        start_epoch("servo on after BIST", servo_on);
+        wait_result(servo_on);
+        if (e.beats[1][2] !== 1'b1 || servo_on.beats[1][2] !== 1'b1)
+            fail($sformatf("restart across an epoch without update: flags %b then %b, expected 1 then 1",
+                           e.beats[1][2], servo_on.beats[1][2]));
     endtask
 
     // ------------------------------------------------------------------------
diff -ru a/tb/corr_tb_pkg.sv b/tb/corr_tb_pkg.sv
--- a/tb/corr_tb_pkg.sv
+++ b/tb/corr_tb_pkg.sv
@@ -28,12 +28,12 @@
     localparam logic [7:0] REG_EPOCH_COUNT = 8'h0C;
     localparam int         REG_COUNT       = 13;
 
-    localparam logic [15:0] ID_VALUE     = 16'hC042;
+    localparam logic [15:0] ID_VALUE     = 16'hC043;
     localparam logic [31:0] IDCODE_VALUE = 32'h1C0A_8001;
 
     // Reset values, by address
     localparam logic [15:0] REG_RESET [REG_COUNT] = '{
-        16'hC042, 16'h000F, 16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h0000,
+        16'hC043, 16'h000F, 16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'h0000,
         16'h0000, 16'h0000, 16'h16A8, 16'h0000, 16'h0000, 16'h0000
     };
 
@@ -116,6 +116,8 @@
         bit          servo_updated;
         logic [31:0] servo_fcw;
         logic [15:0] servo_phase;
+        bit          restarted;
+        longint      strobe_cycle;
 
         logic [15:0] beats[$];
         longint      header_cycle;
@@ -134,6 +136,8 @@
             this.strobes       = 0;
             this.servo_known   = 1'b0;
             this.servo_updated = 1'b0;
+            this.restarted     = 1'b0;
+            this.strobe_cycle  = -1;
             this.start_cycle   = -1;
             this.start_latest  = -1;
             this.header_cycle  = -1;
