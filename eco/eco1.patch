--- a/rtl/tofh_bank.sv
+++ b/rtl/tofh_bank.sv
@@ -19,7 +19,8 @@
     output logic        ready,
     output logic        busy,
     output logic        probe_written,
-    output logic        probe_contended
+    output logic        probe_contended,
+    output logic        saturated
 );
 
     // An entry waits at most COALESCE_ENTRIES + 2 cycles at one merge per cycle, so we size for one more
@@ -109,7 +110,8 @@
         .clear_data        (clear_data),
         .increment_pending (increment_pending),
         .probe_written     (probe_written),
-        .probe_contended   (probe_contended)
+        .probe_contended   (probe_contended),
+        .saturated         (saturated)
     );
 
     tofh_sram_bank u_sram (
--- a/rtl/tofh_bank_update.sv
+++ b/rtl/tofh_bank_update.sv
@@ -31,7 +31,8 @@
     output logic [31:0]            clear_data,
     output logic                   increment_pending,
     output logic                   probe_written,
-    output logic                   probe_contended
+    output logic                   probe_contended,
+    output logic                   saturated
 );
 
     // Issue stage
@@ -157,6 +158,7 @@
     logic        result_probe;
     logic        result_contended;
     logic        result_increment;
+    logic        result_saturated;
     logic        history_valid;
     logic [9:0]  history_address;
     logic [31:0] history_value;
@@ -257,6 +259,7 @@
             result_probe <= 1'b0;
             result_contended <= 1'b0;
             result_increment <= 1'b0;
+            result_saturated <= 1'b0;
             history_valid <= 1'b0;
             history_address <= '0;
             history_value <= '0;
@@ -267,6 +270,7 @@
             result_probe <= add_probe;
             result_contended <= add_contended;
             result_increment <= add_valid && !add_clear && !add_load;
+            result_saturated <= add_valid && !add_clear && !add_load && sum[32];
             history_valid <= result_valid;
             history_address <= result_address;
             history_value <= result_value;
@@ -280,6 +284,9 @@
     assign probe_written = result_probe;
     assign probe_contended = result_contended;
 
+    // The clamp flag leaves with the clamped value, on the edge that writes it
+    assign saturated = result_saturated;
+
     // Read-and-clear return
     logic clear_capture;
     logic clear_clk;
--- a/rtl/tofh_core.sv
+++ b/rtl/tofh_core.sv
@@ -176,6 +176,7 @@
     logic [7:0]       bank_busy;
     logic [7:0]       bank_probe_written;
     logic [7:0]       bank_probe_contended;
+    logic [7:0]       bank_saturated;
 
     for (genvar bank = 0; bank < 8; bank++) begin : g_bank
         tofh_bank #(
@@ -198,7 +199,8 @@
             .ready           (bank_ready[bank]),
             .busy            (bank_busy[bank]),
             .probe_written   (bank_probe_written[bank]),
-            .probe_contended (bank_probe_contended[bank])
+            .probe_contended (bank_probe_contended[bank]),
+            .saturated       (bank_saturated[bank])
         );
     end
 
@@ -313,6 +315,7 @@
         .trigger_popped     (trigger_popped),
         .pop                (pop),
         .fifo_empty         (fifo_empty),
+        .bank_saturated     (bank_saturated),
         .irq                (irq)
     );
 
--- a/rtl/tofh_regfile.sv
+++ b/rtl/tofh_regfile.sv
@@ -43,6 +43,7 @@
     input  logic              trigger_popped,
     input  logic              pop,
     input  logic              fifo_empty,
+    input  logic [7:0]        bank_saturated,
     output logic              irq
 );
 
@@ -162,7 +163,7 @@
     assign snapshot_taken = write_command && request_data[2];
 
     // Settings
-    logic [3:0] irq_enable;
+    logic [4:0] irq_enable;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -178,7 +179,7 @@
             end
 
             if (write_irq_enable) begin
-                irq_enable <= request_data[3:0];
+                irq_enable <= request_data[4:0];
             end
 
             if (region_taken) begin
@@ -384,9 +385,9 @@
     end
 
     // Flags
-    logic [3:0]  flags;
-    logic [3:0]  flags_set;
-    logic [3:0]  flags_clear;
+    logic [4:0]  flags;
+    logic [4:0]  flags_set;
+    logic [4:0]  flags_clear;
     logic [31:0] drop_link_value;
     logic [31:0] drop_link_previous;
 
@@ -406,8 +407,9 @@
     assign flags_set[1] = write_refused;
     assign flags_set[2] = drop_link_value != drop_link_previous;
     assign flags_set[3] = start_refused;
+    assign flags_set[4] = |bank_saturated;
 
-    assign flags_clear = write_flags ? request_data[3:0] : 4'd0;
+    assign flags_clear = write_flags ? request_data[4:0] : 5'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -446,8 +448,8 @@
             ADDRESS_ID: register_value = CHIP_ID;
             ADDRESS_CONTROL: register_value = {31'd0, acquire};
             ADDRESS_STATUS: register_value = {28'd0, link_ready, readout_busy, ready, idle};
-            ADDRESS_FLAGS: register_value = {28'd0, flags};
-            ADDRESS_IRQ_ENABLE: register_value = {28'd0, irq_enable};
+            ADDRESS_FLAGS: register_value = {27'd0, flags};
+            ADDRESS_IRQ_ENABLE: register_value = {27'd0, irq_enable};
             ADDRESS_REGION: register_value = {13'd0, shift, y_origin, x_origin};
             ADDRESS_PROBE: register_value = {21'd0, probe_was_dropped, probe_met_contention, probe_done, probe_latency};
             ADDRESS_COUNTER_INDEX: register_value = {19'd0, load_index};
--- a/tb/tofh_tb_pkg.sv
+++ b/tb/tofh_tb_pkg.sv
@@ -30,6 +30,9 @@
     localparam int FLAG_WRITE_REFUSED = 1;
     localparam int FLAG_LINK_DROP = 2;
     localparam int FLAG_START_REFUSED = 3;
+    localparam int FLAG_SATURATED = 4;
+    localparam logic [31:0] SATURATED_FLAG = 32'h10;
+    localparam logic [31:0] ALL_FLAGS = 32'h1F;
 
     // COMMAND bits
     localparam logic [31:0] START_READOUT = 32'h1;
--- a/tb/tofh_scoreboard.sv
+++ b/tb/tofh_scoreboard.sv
@@ -40,9 +40,9 @@
 
     // Registers
     logic [31:0] region_register;
-    logic [3:0]  irq_enable;
+    logic [4:0]  irq_enable;
     logic [12:0] counter_index;
-    logic [3:0]  flags;
+    logic [4:0]  flags;
     bit          ready;
     bit          readout_busy;
 
@@ -72,6 +72,7 @@
     byte         log_kind [0:LOG_SIZE-1];
     logic [12:0] log_index [0:LOG_SIZE-1];
     byte         log_state [0:LOG_SIZE-1];
+    bit          log_sets_flag [0:LOG_SIZE-1];
     longint      log_head;
     longint      log_aged;
     longint      ambiguous_first;
@@ -98,6 +99,7 @@
             log_kind[entry] = 8'd0;
             log_index[entry] = 13'd0;
             log_state[entry] = 8'd0;
+            log_sets_flag[entry] = 1'b0;
         end
         reset_model();
     end
@@ -129,7 +131,7 @@
     function automatic void reset_model();
         trigger_valid = 1'b0;
         trigger_time = 15'd0;
-        flags = 4'd0;
+        flags = 5'd0;
         ready = 1'b0;
         readout_busy = 1'b0;
         link_mode = MODE_IGNORE;
@@ -161,7 +163,7 @@
         frame_position = 0;
         low_half = 16'd0;
         acquire = 1'b0;
-        irq_enable = 4'd0;
+        irq_enable = 5'd0;
         set_region(32'd0);
         counter_index = 13'd0;
         for (int edge_number = 0; edge_number < 32; edge_number++) begin
@@ -246,7 +248,7 @@
         end
     endfunction
 
-    function automatic void log_word(input int kind, input logic [12:0] index, input int state);
+    function automatic void log_word(input int kind, input logic [12:0] index, input int state, input bit sets_flag);
         int entry;
         age_log();
         if (log_head - log_aged >= LOG_SIZE) begin
@@ -257,10 +259,33 @@
         log_kind[entry] = 8'(kind);
         log_index[entry] = index;
         log_state[entry] = 8'(state);
+        log_sets_flag[entry] = sets_flag;
         log_head++;
     endfunction
 
+    // Saturation
+    // The content of a counter is what was accepted since rst_n less what was
+    // read, with loads folded in, and is not clamped here. An accepted hit that
+    // takes it past 0xFFFF_FFFF is clamped in the chip and sets
+    // FLAGS.saturated. Hits that merged in a queue into one increment of n
+    // pass the ceiling exactly when one of n single hits would, so the model
+    // adds them one at a time. A hit that may or may not be counted (FIFO
+    // refusals, link reset) leaves the flag unknown unless it is set already,
+    // which the bench reports as its own failure.
+    function automatic bit count_saturation(input logic [12:0] index, input bit exact);
+        if (exact && accepted_min[index] - read_sum[index] > SATURATED) begin
+            if (flags[FLAG_SATURATED]) return 1'b0;
+            flags[FLAG_SATURATED] = 1'b1;
+            return 1'b1;
+        end
+        if (!flags[FLAG_SATURATED] && accepted_max[index] - read_sum[index] > SATURATED) begin
+            fail($sformatf("bench: counter %0d may have passed 0xFFFF_FFFF or not, so FLAGS.saturated cannot be predicted", index));
+        end
+        return 1'b0;
+    endfunction
+
     function automatic void add_word(input int kind, input logic [12:0] index, input int state);
+        bit sets_flag;
         case (state)
             STATE_EXACT: begin
                 count_min[kind]++;
@@ -287,7 +312,8 @@
                 end
             end
         endcase
-        log_word(kind, index, state);
+        sets_flag = kind == HITS_ACCEPTED ? count_saturation(index, state == STATE_EXACT) : 1'b0;
+        log_word(kind, index, state, sets_flag);
     endfunction
 
     // Link monitor
@@ -353,6 +379,10 @@
                     accepted_min[log_index[entry]]--;
                     recent[log_index[entry]]--;
                     bank_accepted[bank_of(log_index[entry])]--;
+                    if (log_sets_flag[entry]) begin
+                        fail($sformatf("bench: a hit that set FLAGS.saturated on counter %0d may be discarded by the link reset", log_index[entry]));
+                    end
+                    void'(count_saturation(log_index[entry], 1'b0));
                 end
                 log_state[entry] = STATE_AMBIGUOUS;
             end
@@ -367,7 +397,8 @@
     endfunction
 
     // The chip handles a prefix of those words, and its event counters give
-    // the length of the prefix.
+    // the length of the prefix. FLAGS.saturated needs no update here, as
+    // link_reset_fall made sure that none of the words can change it.
     function automatic void settle_link_reset(input logic [31:0] chip [0:EVENT_COUNTERS-1]);
         longint extra;
         longint handled [0:EVENT_COUNTERS-1];
@@ -592,7 +623,7 @@
         end
     endfunction
 
-    // Counter load
+    // Counter load, which never sets FLAGS.saturated
     function automatic void load_counter(input logic [12:0] index, input logic [31:0] value);
         longint content;
         content = accepted_min[index] - read_sum[index];
@@ -632,8 +663,8 @@
     function automatic void register_written(input logic [6:0] address, input logic [31:0] value);
         case (address)
             7'h01: acquire = value[0];
-            7'h03: flags = flags & ~value[3:0];
-            7'h04: irq_enable = value[3:0];
+            7'h03: flags = flags & ~value[4:0];
+            7'h04: irq_enable = value[4:0];
             7'h05: begin
                 if (value[0]) begin
                     if (ready && !readout_busy) begin
@@ -681,8 +712,8 @@
         case (address)
             7'h00: value = 32'h544F_4648;
             7'h01: value = {31'd0, acquire};
-            7'h03: value = {28'd0, flags};
-            7'h04: value = {28'd0, irq_enable};
+            7'h03: value = {27'd0, flags};
+            7'h04: value = {27'd0, irq_enable};
             7'h05: value = 32'd0;
             7'h06: value = region_register;
             7'h08: value = {19'd0, counter_index};
--- a/tb/tofh_tb.sv
+++ b/tb/tofh_tb.sv
@@ -104,6 +104,13 @@
     longint      rdo_clk_edges;
     realtime     last_rdo_rise;
     bit          keep_counter_index;
+    bit          irq_watch;
+    longint      watch_cycle;
+    logic        irq_watched;
+    longint      irq_rise_at;
+    longint      irq_fall_at;
+    int          irq_rises;
+    int          irq_falls;
 
     // Directed values
     int          merge_banks [2] = '{3, 7};
@@ -119,6 +126,8 @@
     logic [31:0] load_value [10] = '{32'h1234_ABCD, 32'hFFFF_0000, 32'h0000_FFFF, 32'h8000_0001,
                                      32'hFFFF_FFF0, 32'hFFFF_FFFE, 32'hFFFF_FFF0, 32'hFFFF_FFF0,
                                      32'h5A5A_0002, 32'hA5A5_0003};
+    // Loaded with 0xFFFF_FFFF: the first and last counters of a frame and two between
+    logic [12:0] ceiling_index [4] = '{13'd0, 13'd8191, 13'd4097, 13'd2570};
 
     initial begin
         clk_core = 1'b0;
@@ -155,6 +164,13 @@
         rdo_clk_edges = 0;
         last_rdo_rise = -1.0;
         keep_counter_index = 1'b0;
+        irq_watch = 1'b0;
+        watch_cycle = 0;
+        irq_watched = 1'b0;
+        irq_rise_at = -1;
+        irq_fall_at = -1;
+        irq_rises = 0;
+        irq_falls = 0;
         core_period_ns = 10.0;
         link_ratio = 0.995;
         link_period_ns = 9.95;
@@ -237,6 +253,34 @@
         end
     end
 
+    // irq changes in clk_core cycles from a reference edge, sampled like the
+    // check above, for the timed checks of the saturation run
+    always @(posedge clk_core) begin
+        if (irq_watch) begin
+            watch_cycle++;
+            if (irq === 1'b1 && irq_watched !== 1'b1) begin
+                irq_rises++;
+                irq_rise_at = watch_cycle;
+            end
+            else if (irq === 1'b0 && irq_watched === 1'b1) begin
+                irq_falls++;
+                irq_fall_at = watch_cycle;
+            end
+            irq_watched = irq;
+        end
+    end
+
+    // Called just after a clk_core edge, which becomes cycle 0
+    function automatic void start_irq_watch();
+        watch_cycle = 0;
+        irq_watched = irq;
+        irq_rise_at = -1;
+        irq_fall_at = -1;
+        irq_rises = 0;
+        irq_falls = 0;
+        irq_watch = 1'b1;
+    endfunction
+
     always @(posedge rdo_clk) begin
         rdo_clk_edges++;
         if (reset_acted) begin
@@ -301,6 +345,7 @@
             "readout": run_readout();
             "queues": run_queues();
             "test_mode": run_test_mode();
+            "saturation": run_saturation();
             default: fail($sformatf("unknown run %s", test_name));
         endcase
         finish_run();
@@ -564,7 +609,7 @@
     endtask
 
     task automatic clear_flags();
-        reg_write(FLAGS, 32'hF);
+        reg_write(FLAGS, ALL_FLAGS);
     endtask
 
     // Link words
@@ -1102,7 +1147,7 @@
             index_value = 13'($urandom);
             reg_write(COUNTER_INDEX, {19'd0, index_value});
             expect_register(COUNTER_INDEX, $sformatf("write then read at phase step %0d", step));
-            reg_write(IRQ_ENABLE, 32'($urandom_range(15)));
+            reg_write(IRQ_ENABLE, 32'($urandom_range(31)));
             expect_register(IRQ_ENABLE, $sformatf("write then read at phase step %0d", step));
             expect_register(ID, $sformatf("ID at phase step %0d", step));
         end
@@ -1250,7 +1295,7 @@
                 expected = 32'(1 << STATUS_IDLE) | 32'(1 << STATUS_READY) | 32'(1 << STATUS_LINK_READY);
             end
             if (address == FLAGS) begin
-                expected = {28'd0, sb.flags};
+                expected = {27'd0, sb.flags};
             end
             if (value !== expected) begin
                 fail($sformatf("%s: register 0x%02h reads 0x%h after rst_n, expected 0x%h", when, address, value, expected));
@@ -1831,7 +1876,7 @@
             repeat (300 + $urandom_range(400)) @(posedge clk_core);
             if (step % 2 == 1) begin
                 // Write still crossing at the reset
-                reg_write(IRQ_ENABLE, 32'($urandom_range(15)));
+                reg_write(IRQ_ENABLE, 32'($urandom_range(31)));
                 #(core_period_ns * real'(step % 5) + 0.7);
             end
             pulse_reset(kind != 1, kind != 0, phase, access, window_ns, 1'b1);
@@ -1948,4 +1993,319 @@
         check_flags_and_irq("readout end");
     endtask
 
+    // Saturation run
+    task automatic run_saturation();
+        logic [31:0] value;
+        logic [12:0] single;
+        logic [12:0] exact_target;
+        logic [12:0] cross_target;
+        logic [12:0] swept;
+        longint      clamp_rise;
+        longint      clear_fall;
+        longint      released;
+        int          first_offset;
+        int          offset;
+        int          meet;
+        int          latency;
+        string       outcomes;
+
+        // Banks 1, 6, 5 and 2
+        single = 13'd40;
+        exact_target = 13'd6500;
+        cross_target = 13'd7300;
+        swept = 13'd5555;
+        wait_ready();
+        standard_setup();
+        reg_write(IRQ_ENABLE, SATURATED_FLAG);
+
+        // Loads and readout at the ceiling
+        foreach (ceiling_index[position]) begin
+            reg_write(COUNTER_INDEX, {19'd0, ceiling_index[position]});
+            reg_write(COUNTER_LOAD, 32'hFFFF_FFFF);
+        end
+        check_flags_and_irq("loads of 0xFFFF_FFFF");
+        quiet_readout("readout of counters at 0xFFFF_FFFF");
+        check_flags_and_irq("readout of counters at 0xFFFF_FFFF");
+        clear_flags();
+
+        // Single hits past the ceiling
+        reg_write(IRQ_ENABLE, ALL_FLAGS & ~SATURATED_FLAG);
+        reg_write(COUNTER_INDEX, {19'd0, single});
+        reg_write(COUNTER_LOAD, 32'hFFFF_FFFD);
+        set_acquire(1'b1);
+        send(trigger_word(15'd300));
+        for (int hit = 1; hit <= 2; hit++) begin
+            send(hit_for_counter(single));
+            drain(40);
+            check_flags_and_irq($sformatf("counter loaded with 0xFFFF_FFFD, after hit %0d", hit));
+        end
+        probe_word(hit_for_counter(single), 1'b0, "hit that passes 0xFFFF_FFFF");
+        check_flags_and_irq("hit that passes 0xFFFF_FFFF, bit 4 of IRQ_ENABLE clear");
+        if (sb.flags[FLAG_SATURATED] !== 1'b1) fail("bench: the model did not clamp the third hit");
+        reg_write(IRQ_ENABLE, SATURATED_FLAG);
+        check_flags_and_irq("bit 4 of IRQ_ENABLE set");
+        reg_write(IRQ_ENABLE, ALL_FLAGS);
+        expect_register(IRQ_ENABLE, "every enable set");
+        reg_write(FLAGS, 32'd0);
+        check_flags_and_irq("FLAGS written with 0");
+        reg_write(FLAGS, ALL_FLAGS & ~SATURATED_FLAG);
+        check_flags_and_irq("FLAGS written with 1 in the other bits");
+        reg_write(FLAGS, SATURATED_FLAG);
+        check_flags_and_irq("FLAGS.saturated cleared");
+        // Clamped counter hit again
+        send(hit_for_counter(single));
+        drain(40);
+        check_flags_and_irq("hit to a clamped counter");
+        reg_write(FLAGS, SATURATED_FLAG);
+        set_acquire(1'b0);
+        wait_idle();
+
+        // Merged increments during a readout
+        // The target's entry waits behind 16 others of its bank while the
+        // readout takes the bank's slots, so the hits behind it merge. Counter
+        // 40, clamped above, is read and cleared before the first check.
+        reg_write(IRQ_ENABLE, SATURATED_FLAG);
+        reg_write(COUNTER_INDEX, {19'd0, exact_target});
+        reg_write(COUNTER_LOAD, 32'hFFFF_FFF0);
+        reg_write(COUNTER_INDEX, {19'd0, cross_target});
+        reg_write(COUNTER_LOAD, 32'hFFFF_FFFE);
+        start_readout();
+        wait_frame_started("merged increments");
+        set_acquire(1'b1);
+        send(trigger_word(15'd700));
+        merged_burst(exact_target, 15);
+        drain(200);
+        check_flags_and_irq("merged hits that reach 0xFFFF_FFFF, and a clamped counter read");
+        merged_burst(cross_target, 12);
+        drain(200);
+        check_flags_and_irq("merged hits that pass 0xFFFF_FFFF");
+        if (!sb.in_frame) fail("the merged bursts ended after the readout frame");
+        set_acquire(1'b0);
+        wait_readout_done("merged increments");
+        check_flags_and_irq("frame read with FLAGS.saturated set");
+        clear_flags();
+
+        // Set and clear on one edge
+        // The link runs at the clk_core period here, so one more idle slot
+        // before a clamping hit moves its counter write by one clk_core edge.
+        // Each shot starts the same FLAGS clear at cycle 0 and puts the hit one
+        // slot later than the shot before. A clamp before the clearing edge
+        // gives an irq pulse and the flag reads 0, and a clamp after it leaves
+        // irq high and the flag 1. Since the irq rise is checked to move by one
+        // cycle per shot, the first shot that keeps the flag after one that
+        // read 0 has its clamp on the clearing edge. It keeps the flag, with
+        // no irq fall, only if the set wins. Had the clear won, that shot would
+        // read 0 with no irq pulse at all, which fails as a lost set.
+        // The shots write FLAGS outside reg_write, so the model takes the flag
+        // from each shot's checked outcome.
+        reg_write(COUNTER_INDEX, {19'd0, swept});
+        reg_write(COUNTER_LOAD, 32'hFFFF_FFFF);
+        set_acquire(1'b1);
+        send(trigger_word(15'd900));
+        set_link_ratio(1.0);
+        drain(40);
+        check_flags_and_irq("before the set and clear sweep");
+
+        saturation_shot(1'b0, 0, swept, value);
+        clamp_rise = irq_rise_at;
+        if (irq_rises != 1 || irq_falls != 0 || !value[FLAG_SATURATED]) begin
+            fail($sformatf("clamping hit alone: irq rose %0d and fell %0d times and FLAGS reads 0x%h, expected one rise and the flag set", irq_rises, irq_falls, value));
+        end
+        saturation_shot(1'b1, -1, swept, value);
+        clear_fall = irq_fall_at;
+        if (irq_falls != 1 || irq_rises != 0 || value[FLAG_SATURATED]) begin
+            fail($sformatf("FLAGS clear alone: irq rose %0d and fell %0d times and FLAGS reads 0x%h, expected one fall and the flag clear", irq_rises, irq_falls, value));
+        end
+        sb.flags[FLAG_SATURATED] = 1'b0;
+        note($sformatf("set and clear sweep: irq rises in cycle %0d for a hit queued in cycle 0, and falls in cycle %0d for a FLAGS clear started then",
+                       clamp_rise, clear_fall));
+
+        first_offset = int'(clear_fall - clamp_rise) - 3;
+        if (first_offset < 0) begin
+            fail("set and clear sweep: the two calibration shots leave no window to sweep");
+            first_offset = 0;
+        end
+        meet = -1;
+        outcomes = "";
+        for (int shot = 0; shot < 7; shot++) begin
+            offset = first_offset + shot;
+            saturation_shot(1'b1, offset, swept, value);
+            if (value[31:5] !== 27'd0 || value[3:0] !== sb.flags[3:0]) begin
+                fail($sformatf("set and clear sweep, hit after %0d slots: FLAGS reads 0x%h, expected 0x%h in bits 3:0", offset, value, sb.flags[3:0]));
+            end
+            if (irq_rises == 0) begin
+                fail($sformatf("set and clear sweep, hit after %0d slots: irq never rose and FLAGS reads 0x%h, so the clamp's set was lost to the clear", offset, value));
+            end
+            else if (irq_rise_at != clamp_rise + longint'(offset)) begin
+                fail($sformatf("set and clear sweep, hit after %0d slots: irq rose in cycle %0d, expected %0d as for a hit alone, one cycle per slot",
+                               offset, irq_rise_at, clamp_rise + longint'(offset)));
+            end
+            else if (value[FLAG_SATURATED]) begin
+                if (irq_falls != 0) begin
+                    fail($sformatf("set and clear sweep, hit after %0d slots: FLAGS.saturated reads 1, but irq fell in cycle %0d", offset, irq_fall_at));
+                end
+                if (meet < 0) meet = offset;
+            end
+            else begin
+                if (meet >= 0) begin
+                    fail($sformatf("set and clear sweep, hit after %0d slots: the flag was cleared, although it was kept with the hit after %0d slots", offset, meet));
+                end
+                if (irq_falls != 1 || irq_fall_at < clear_fall || irq_fall_at > clear_fall + 1) begin
+                    fail($sformatf("set and clear sweep, hit after %0d slots: the flag was cleared and irq fell %0d times, last in cycle %0d, expected once in cycle %0d or %0d",
+                                   offset, irq_falls, irq_fall_at, clear_fall, clear_fall + 1));
+                end
+            end
+            outcomes = {outcomes, irq_rises == 0 ? " lost" : value[FLAG_SATURATED] ? " kept" : " cleared"};
+            sb.flags[FLAG_SATURATED] = value[FLAG_SATURATED];
+            if (value[FLAG_SATURATED]) reg_write(FLAGS, SATURATED_FLAG);
+        end
+        note($sformatf("set and clear sweep, hits after %0d to %0d slots:%s", first_offset, first_offset + 6, outcomes));
+        if (meet <= first_offset) begin
+            fail($sformatf("set and clear sweep: the shots after %0d to %0d slots did not cross the clearing edge (first kept flag after %0d slots)",
+                           first_offset, first_offset + 6, meet));
+        end
+        else begin
+            // Clearing edge one cycle before clear_fall
+            latency = int'(clamp_rise + longint'(meet) - (clear_fall - 1));
+            note($sformatf("set and clear sweep: the clamp of the hit after %0d slots met the clear and the flag stayed set, irq rose %0d cycles after that edge",
+                           meet, latency));
+            if (latency < 1 || latency > 2) begin
+                fail($sformatf("irq rose %0d cycles after the edge that wrote a clamped counter, expected 1 or 2", latency));
+            end
+        end
+        check_flags_and_irq("after the set and clear sweep");
+
+        // link_rst_n between pop and counter write
+        // The hit is written about clamp_rise - 1 cycles after it is queued
+        // and popped 14 cycles before that, so link_rst_n falls about seven
+        // cycles after the pop.
+        if (clamp_rise < 16) begin
+            fail("bench: no irq rise from a clamping hit to time link_rst_n against, the hit is sent anyway");
+            clamp_rise = 16;
+        end
+        while (link.pending() > 0) @(posedge clk_link);
+        repeat (40) @(posedge clk_core);
+        @(posedge clk_core);
+        #(1.0);
+        start_irq_watch();
+        send(hit_for_counter(swept));
+        repeat (int'(clamp_rise) - 8) @(posedge clk_core);
+        #(2.0);
+        avoid_link_edge();
+        link_rst_n = 1'b0;
+        sb.link_reset_fall(3.0 * core_period_ns);
+        note("link_rst_n low between the pop and the write of a clamping hit");
+        fork
+            repeat (8) @(posedge clk_core);
+            repeat (8) @(posedge clk_link);
+        join
+        @(posedge clk_core);
+        #(3.0);
+        avoid_link_edge();
+        link_rst_n = 1'b1;
+        released = watch_cycle;
+        wait_link_ready(1'b1);
+        irq_watch = 1'b0;
+        if (irq_rises != 1 || irq_falls != 0) begin
+            fail($sformatf("clamping hit popped before link_rst_n: irq rose %0d and fell %0d times, expected one rise", irq_rises, irq_falls));
+        end
+        else begin
+            note($sformatf("clamping hit popped before link_rst_n: irq rose in cycle %0d (%0d for a hit alone), link_rst_n rose in cycle %0d",
+                           irq_rise_at, clamp_rise, released));
+        end
+        check_flags_and_irq("clamping hit popped before link_rst_n");
+        check_counters("clamping hit popped before link_rst_n");
+        set_link_ratio(0.995);
+
+        // link_rst_n with the flag set and clamping hits
+        send(trigger_word(15'd1100));
+        focus_sx = int'(swept[8:5]);
+        focus_sy = int'(swept[12:9]);
+        focus_bin = int'(swept[4:0]);
+        start_traffic(PATTERN_ONE_COUNTER);
+        repeat (300) @(posedge clk_core);
+        start_irq_watch();
+        pulse_reset(1'b0, 1'b1, 3.3, ACCESS_NONE, 100.0 * core_period_ns);
+        #(1.0);
+        expect_register(FLAGS, "read in the first cycle after link_rst_n, with clamping hits");
+        if (irq_falls != 0 || irq !== 1'b1) begin
+            fail($sformatf("irq fell %0d times around link_rst_n and is %b, with FLAGS.saturated and its enable set", irq_falls, irq));
+        end
+        irq_watch = 1'b0;
+        expect_register(IRQ_ENABLE, "after link_rst_n, with clamping hits");
+        wait_link_ready();
+        reg_write(FLAGS, SATURATED_FLAG);
+        check_flags_and_irq("FLAGS.saturated cleared after link_rst_n");
+        for (int hit = 0; hit < 4; hit++) send(hit_for_counter(swept));
+        drain(40);
+        check_flags_and_irq("hits with no trigger after link_rst_n");
+        send(trigger_word(15'd1300));
+        for (int hit = 0; hit < 3; hit++) send(hit_for_counter(swept));
+        drain(40);
+        check_flags_and_irq("clamping hits after link_rst_n");
+        check_counters("link_rst_n with clamping hits");
+
+        // rst_n with the flag set and clamping hits
+        // The load in the first cycle after rst_n is refused, as the counter
+        // clear is still running.
+        start_traffic(PATTERN_ONE_COUNTER);
+        repeat (300) @(posedge clk_core);
+        if (irq !== 1'b1) fail($sformatf("irq is %b with clamping hits before rst_n", irq));
+        pulse_reset(1'b1, 1'b0, 6.1, ACCESS_NONE, window_ns);
+        #(1.0);
+        reg_write(COUNTER_LOAD, 32'hFFFF_FFFF);
+        wait_ready();
+        check_reset_values("after rst_n with clamping hits", 1'b0);
+        check_flags_and_irq("after rst_n with clamping hits");
+        clear_flags();
+        standard_setup();
+        reg_write(IRQ_ENABLE, SATURATED_FLAG);
+        set_acquire(1'b1);
+        send(trigger_word(15'd1500));
+        for (int hit = 0; hit < 5; hit++) begin
+            send(hit_for_counter(swept));
+            send(hit_for_counter(13'd0));
+        end
+        drain(40);
+        check_flags_and_irq("hits after rst_n");
+        set_acquire(1'b0);
+        wait_idle();
+        quiet_readout("saturation final readout");
+        check_counters("saturation end");
+        check_flags_and_irq("saturation end");
+    endtask
+
+    // Hits to 16 other counters of the target's bank, then a run to the target
+    function automatic void merged_burst(input logic [12:0] target, input int hits);
+        int fillers;
+        build_bank_list(bank_of(target), 32);
+        fillers = 0;
+        foreach (bank_list[position]) begin
+            if (fillers < 16 && bank_list[position] != target) begin
+                send(hit_for_counter(bank_list[position]));
+                fillers++;
+            end
+        end
+        repeat (hits) send(hit_for_counter(target));
+    endfunction
+
+    // Shot of the set and clear sweep
+    // A negative offset sends no hit.
+    task automatic saturation_shot(input bit clear, input int offset, input logic [12:0] index, output logic [31:0] flags_read);
+        while (link.pending() > 0) @(posedge clk_link);
+        repeat (40) @(posedge clk_core);
+        @(posedge clk_core);
+        #(1.0);
+        start_irq_watch();
+        if (offset >= 0) begin
+            link.push_idle(offset);
+            send(hit_for_counter(index));
+        end
+        if (clear) spi.write(FLAGS, SATURATED_FLAG);
+        while (link.pending() > 0) @(posedge clk_link);
+        repeat (40) @(posedge clk_core);
+        irq_watch = 1'b0;
+        reg_read(FLAGS, flags_read);
+    endtask
+
 endmodule
--- a/model/tofh_model.py
+++ b/model/tofh_model.py
@@ -50,6 +50,8 @@
 WRITE_REFUSED = 1 << 1
 LINK_DROP = 1 << 2
 START_REFUSED = 1 << 3
+SATURATED = 1 << 4
+FLAG_BITS = 0x1F
 
 START_READOUT = 1 << 0
 ARM_PROBE = 1 << 1
@@ -266,10 +268,18 @@
         sx, sy = superpixel
         index = counter_index(bin_number, sx, sy)
         bank, address = bank_address(index)
-        self.counters[index] = min(self.counters[index] + 1, COUNTER_MAX)
+        self._increment(index, 1)
         self._count("HITS_ACCEPTED")
         return Outcome("HITS_ACCEPTED", tof, bin_number, sx, sy, index, bank, address)
 
+    def _increment(self, index, amount):
+        """Add to a counter. An increment that would pass COUNTER_MAX, also one of hits merged in a queue, clamps and sets saturated."""
+        value = self.counters[index] + amount
+        if value > COUNTER_MAX:
+            value = COUNTER_MAX
+            self.flags |= SATURATED
+        self.counters[index] = value
+
     def _count(self, name):
         self.events[name] = (self.events[name] + 1) % EVENT_MODULUS
 
@@ -324,7 +334,7 @@
         elif address == FLAGS:
             self.flags &= ~value
         elif address == IRQ_ENABLE:
-            self.irq_enable = value & 0xF
+            self.irq_enable = value & FLAG_BITS
         elif address == COMMAND:
             if value & SNAPSHOT:
                 self.snapshot_pops = self.pops
@@ -342,6 +352,7 @@
         elif address == COUNTER_LOAD:
             if not (self.idle and self.ready):
                 return self._refuse_write()
+            # A load replaces the value and never sets saturated, also for COUNTER_MAX.
             self.counters[self.selected_index] = value
         elif EDGE_BASE <= address < EDGE_BASE + 32:
             if not self.idle:
--- a/model/test_tofh_model.py
+++ b/model/test_tofh_model.py
@@ -9,10 +9,12 @@
     FIFO_DEPTH,
     FLAGS,
     IGNORED,
+    IRQ_ENABLE,
     LINK_DROP,
     READOUT_DONE,
     REFUSED,
     REGION,
+    SATURATED,
     START_REFUSED,
     STATUS,
     STORED,
@@ -188,13 +190,74 @@
     chip.set_acquire(False)
     assert chip.load_counter(3173, 0xFFFF_FFFE)
     chip.set_acquire(True)
-    for _ in range(3):
+    hit_at(chip, STEP_EDGES[5], x=3, y=6)
+    assert chip.counters[3173] == 0xFFFF_FFFF
+    assert not chip.read(FLAGS) & SATURATED
+    for _ in range(2):
         hit_at(chip, STEP_EDGES[5], x=3, y=6)
+        assert chip.read(FLAGS) == SATURATED
     assert chip.counters[3173] == 0xFFFF_FFFF
     assert chip.events["HITS_ACCEPTED"] == 3
 
     frame = chip.start_readout()
     assert frame[6346:6348] == [0xFFFF, 0xFFFF]
+    assert chip.read(FLAGS) == SATURATED | READOUT_DONE
+
+
+def test_merged_increment_saturates(chip):
+    # Hits merged in a coalescing queue reach the counter as one increment
+    chip.set_acquire(False)
+    chip.load_counter(40, 0xFFFF_FFF0)
+    chip.load_counter(41, 0xFFFF_FFF0)
+    chip._increment(40, 15)
+    assert chip.counters[40] == 0xFFFF_FFFF
+    assert chip.read(FLAGS) == 0
+    chip._increment(41, 16)
+    assert chip.counters[41] == 0xFFFF_FFFF
+    assert chip.read(FLAGS) == SATURATED
+
+
+def test_saturated_not_set_by_load_or_readout(chip):
+    chip.set_acquire(False)
+    assert chip.load_counter(0, 0xFFFF_FFFF)
+    assert chip.load_counter(8191, 0xFFFF_FFFF)
+    assert chip.read(FLAGS) == 0
+    frame = chip.start_readout()
+    assert frame[0:2] == [0xFFFF, 0xFFFF]
+    assert frame[16382:] == [0xFFFF, 0xFFFF]
+    assert chip.counters[0] == 0
+    assert chip.read(FLAGS) == READOUT_DONE
+
+
+def test_saturated_onto_irq_and_cleared(chip):
+    chip.write(IRQ_ENABLE, 0xFFFF_FFFF)
+    assert chip.read(IRQ_ENABLE) == 0x1F
+    chip.write(IRQ_ENABLE, SATURATED)
+    chip.set_acquire(False)
+    chip.load_counter(7, 0xFFFF_FFFF)
+    assert not chip.irq
+    chip.set_acquire(True)
+    hit_at(chip, STEP_EDGES[7])
+    assert chip.irq
+
+    chip.write(FLAGS, 0)
+    chip.write(FLAGS, 0xF)
+    assert chip.read(FLAGS) == SATURATED
+    chip.write(IRQ_ENABLE, 0xF)
+    assert not chip.irq
+    chip.write(IRQ_ENABLE, SATURATED)
+    chip.link_reset()
+    assert chip.irq
+    assert chip.read(IRQ_ENABLE) == SATURATED
+    chip.write(FLAGS, SATURATED)
+    assert chip.read(FLAGS) == 0
+    assert not chip.irq
+
+    hit_at(chip, STEP_EDGES[7])
+    assert chip.irq
+    chip.reset()
+    assert chip.read(FLAGS) == 0
+    assert chip.read(IRQ_ENABLE) == 0
 
 
 def test_readout_word_order(chip):
