// Chip-level testbench of Lugoj-TOFH
`timescale 1ns/1ps

module tofh_tb;

    import tofh_tb_pkg::*;

    logic        clk_core;
    logic        clk_link;
    logic        rst_n;
    logic        link_rst_n;
    logic        link_valid;
    logic [31:0] link_data;
    logic        rdo_clk;
    logic        rdo_valid;
    logic [15:0] rdo_data;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        irq;
    logic        test_mode;
    logic        scan_en;

    tofh_chip dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_link   (clk_link),
        .link_data  (link_data),
        .link_valid (link_valid),
        .link_rst_n (link_rst_n),
        .rdo_clk    (rdo_clk),
        .rdo_valid  (rdo_valid),
        .rdo_data   (rdo_data),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .irq        (irq),
        .test_mode  (test_mode),
        .scan_en    (scan_en)
    );

    tofh_spi_host spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    tofh_link_source link (
        .clk_link   (clk_link),
        .link_valid (link_valid),
        .link_data  (link_data)
    );

    tofh_scoreboard sb (
        .clk_link   (clk_link),
        .link_valid (link_valid),
        .link_data  (link_data),
        .rdo_clk    (rdo_clk),
        .rdo_valid  (rdo_valid),
        .rdo_data   (rdo_data)
    );

    // Run settings
    string   test_name;
    int      seed;
    real     core_period_ns;
    real     link_ratio;
    real     link_period_ns;
    real     link_phase_ns;
    realtime window_ns;
    realtime watchdog_ns;
    bit      clocks_running;
    int      errors;

    // Bench state
    longint      core_cycles;
    longint      write_cycle;
    realtime     last_link_edge;
    bit          reset_acted;
    bit          irq_check_enable;
    logic        irq_last;
    int          irq_stable;
    logic [14:0] last_trigger;
    bit          traffic_on;
    bit          generator_running;
    int          traffic_pattern;
    longint      words_generated;
    int          focus_sx;
    int          focus_sy;
    int          focus_bin;
    int          pattern_step;
    int          segment_length;
    int          segment_left;
    int          segment_cycle;
    int          epoch;
    logic [12:0] bank_list [$];
    int          bank_list_position;
    int          max_latency;
    int          probes_uncontended;
    logic [14:0] edges [0:31];
    longint      rdo_clk_edges;
    realtime     last_rdo_rise;
    bit          keep_counter_index;

    // Directed values
    int          merge_banks [2] = '{3, 7};
    int          cut_lengths [6] = '{1, 5, 8, 9, 20, 39};
    logic [6:0]  read_only [10] = '{ID, STATUS, PROBE, 7'h10, 7'h13, 7'h15, 7'h16, SNAP_CYCLES, SNAP_POPS, SNAP_EMPTY};
    logic [14:0] equal_edge_tofs [10] = '{15'd0, 15'd999, 15'd1000, 15'd1001, 15'd1499, 15'd1500, 15'd4500, 15'h7FFE, 15'h7FFF, 15'd700};
    int          region_x [5] = '{0, 200, 1, 37, 0};
    int          region_y [5] = '{0, 17, 190, 0, 16};
    int          region_offsets [8] = '{-200, -2, -1, 0, 1, -3, -4, -5};
    // Banks 0, 1, 7, 0, 5, 4, 7, 6, 2 and 3, so that every bank takes a load
    logic [12:0] load_index [10] = '{13'd0, 13'd1, 13'd8191, 13'd4096, 13'd300, 13'd301, 13'd302, 13'd303,
                                     13'd2, 13'd3};
    logic [31:0] load_value [10] = '{32'h1234_ABCD, 32'hFFFF_0000, 32'h0000_FFFF, 32'h8000_0001,
                                     32'hFFFF_FFF0, 32'hFFFF_FFFE, 32'hFFFF_FFF0, 32'hFFFF_FFF0,
                                     32'h5A5A_0002, 32'hA5A5_0003};

    initial begin
        clk_core = 1'b0;
        clk_link = 1'b0;
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        clocks_running = 1'b0;
        errors = 0;
        core_cycles = 0;
        write_cycle = 0;
        last_link_edge = 0.0;
        reset_acted = 1'b0;
        irq_check_enable = 1'b0;
        irq_last = 1'b0;
        irq_stable = 2;
        last_trigger = 15'd0;
        traffic_on = 1'b0;
        generator_running = 1'b0;
        traffic_pattern = PATTERN_MIXED;
        words_generated = 0;
        focus_sx = 0;
        focus_sy = 0;
        focus_bin = 0;
        pattern_step = 0;
        segment_length = 1;
        segment_left = 0;
        segment_cycle = 0;
        epoch = 0;
        bank_list_position = 0;
        max_latency = 0;
        probes_uncontended = 0;
        rdo_clk_edges = 0;
        last_rdo_rise = -1.0;
        keep_counter_index = 1'b0;
        core_period_ns = 10.0;
        link_ratio = 0.995;
        link_period_ns = 9.95;
        link_phase_ns = 0.0;
        window_ns = 12000.0;
        watchdog_ns = 20.0e6;
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            edges[edge_number] = 15'd0;
        end
    end

    // Clocks

    initial begin
        wait (clocks_running);
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        wait (clocks_running);
        #(link_phase_ns);
        forever begin
            #(link_period_ns / 2.0);
            clk_link = ~clk_link;
        end
    end

    always @(posedge clk_core) begin
        if (rst_n !== 1'b1) begin
            core_cycles = 0;
        end
        else begin
            core_cycles++;
        end
    end

    always @(posedge clk_link) begin
        last_link_edge = $realtime;
    end

    function automatic void set_link_ratio(input real ratio);
        link_ratio = ratio;
        link_period_ns = core_period_ns * ratio;
        link.drive_delay_ns = link_period_ns * 0.25;
    endfunction

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL %0t: %s", $realtime, message);
    endfunction

    function automatic void note(input string message);
        $display("NOTE %0t: %s", $realtime, message);
    endfunction

    // irq is timed over two clk_core cycles, so after a change it must hold for
    // at least two rising edges.
    always @(posedge clk_core) begin
        if (irq_check_enable) begin
            if (irq !== 1'b0 && irq !== 1'b1) begin
                fail($sformatf("irq is %b", irq));
            end
            else if (rst_n !== 1'b1) begin
                irq_last = irq;
                irq_stable = 2;
            end
            else if (irq !== irq_last) begin
                if (irq_stable < 2) begin
                    fail($sformatf("irq changed to %b after holding %b for only %0d clk_core cycle", irq, irq_last, irq_stable));
                end
                irq_last = irq;
                irq_stable = 1;
            end
            else if (irq_stable < 1000) begin
                irq_stable++;
            end
        end
    end

    always @(posedge rdo_clk) begin
        rdo_clk_edges++;
        if (reset_acted) begin
            fail("rdo_clk rises while rst_n is low");
        end
    end

    // Output timing against rdo_clk
    // With no delays in the simulation, rdo_data and rdo_valid change half a
    // clk_core cycle after rdo_clk rises. The 10 ps margin covers rounding of
    // the clock edges, not a real delay.
    always @(posedge rdo_clk) begin
        last_rdo_rise = $realtime;
    end

    always @(rdo_valid or rdo_data) begin
        if (rst_n === 1'b1 && !reset_acted && test_mode === 1'b0) begin
            if (last_rdo_rise < 0.0) begin
                fail($sformatf("rdo_valid or rdo_data changed to %b %h before rdo_clk first rose", rdo_valid, rdo_data));
            end
            else if ($realtime - last_rdo_rise < 1.0 || $realtime - last_rdo_rise > 5.01) begin
                fail($sformatf("rdo_valid or rdo_data changed to %b %h %0.3f ns after the rising edge of rdo_clk, outside 1.0 to 5.0 ns",
                               rdo_valid, rdo_data, $realtime - last_rdo_rise));
            end
        end
    end

    // Watchdog
    initial begin
        wait (clocks_running);
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0t", test_name, $realtime));
        finish_run();
    end

    // Main sequence
    initial begin
        $timeformat(-9, 1, " ns", 0);
        #1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 10.0;
        void'($urandom(seed));
        window_ns = 1200.0 * core_period_ns;
        sb.window_ns = window_ns;
        watchdog_ns = 500000.0 * core_period_ns;
        set_link_ratio(0.995);
        link_phase_ns = real'($urandom_range(999)) / 100.0;
        note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_link %0.3f ns", test_name, seed, core_period_ns, link_period_ns));
        power_up();
        clocks_running = 1'b1;
        power_on_reset();
        case (test_name)
            "workload": run_workload();
            "spi": run_spi();
            "binning": run_binning();
            "region": run_region();
            "banks": run_banks();
            "fifo": run_fifo();
            "link_reset": run_link_reset();
            "resets": run_resets();
            "readout": run_readout();
            "queues": run_queues();
            "test_mode": run_test_mode();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

    task automatic finish_run();
        int total;
        total = errors + sb.errors + spi.errors;
        note($sformatf("run %s: %0d link words driven, %0d of them while the receiver was not ready, %0d readout frames",
                       test_name, link.words_driven, sb.words_ignored, sb.frames_done));
        if (total == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL: %0d failed checks in run %s", total, test_name);
        end
        $finish;
    endtask

    // Resets

    task automatic check_outputs_in_reset(input string when);
        if (rdo_valid !== 1'b0 || rdo_data !== 16'd0 || spi_miso !== 1'b0 || irq !== 1'b0 || rdo_clk !== 1'b0) begin
            fail($sformatf("%s: outputs during reset are rdo_valid %b rdo_data %h spi_miso %b irq %b rdo_clk %b, all must be 0",
                           when, rdo_valid, rdo_data, spi_miso, irq, rdo_clk));
        end
    endtask

    // The chip starts from a random state, and a supply ramp gives every
    // asynchronous reset a falling edge. Here rst_n and link_rst_n rise and
    // spi_cs_n falls for a moment with the clocks stopped, so that the SPI
    // frame clear (rst_n high and spi_cs_n low) also falls when they return.
    task automatic power_up();
        reset_acted = 1'b1;
        rst_n = 1'b1;
        link_rst_n = 1'b1;
        spi.select(1'b1);
        #(1.0);
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        spi.select(1'b0);
        #(1.0);
        reset_acted = 1'b0;
    endtask

    task automatic power_on_reset();
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        repeat (4) @(posedge clk_core);
        reset_acted = 1'b1;
        repeat (8) @(posedge clk_core);
        check_outputs_in_reset("power-on reset");
        sb.reset_model();
        sb.monitor_enable = 1'b1;
        irq_check_enable = 1'b1;
        @(posedge clk_core);
        #(core_period_ns * 0.3);
        reset_acted = 1'b0;
        link_rst_n = 1'b1;
        rst_n = 1'b1;
    endtask

    // Keeps an asynchronous reset edge off the clk_link edges, where the bench
    // could not tell on which side of the reset the word fell.
    task automatic avoid_link_edge();
        if ($realtime - last_link_edge < 0.05 || last_link_edge + link_period_ns - $realtime < 0.05) begin
            #(0.1);
        end
    endtask

    // Minimum-length reset pulse
    task automatic pulse_reset(input bit core_side, input bit link_side, input real phase_ns, input int access, input realtime window,
                               input bit ready_bounded = 1'b0);
        string which;
        which = core_side && link_side ? "rst_n and link_rst_n" : core_side ? "rst_n" : "link_rst_n";
        @(posedge clk_core);
        #(phase_ns);
        avoid_link_edge();
        traffic_on = 1'b0;
        if (core_side) begin
            rst_n = 1'b0;
            sb.reset_model();
        end
        if (link_side) begin
            link_rst_n = 1'b0;
            if (!core_side) sb.link_reset_fall(window);
        end
        note($sformatf("%s low", which));
        fork
            repeat (8) @(posedge clk_core);
            repeat (8) @(posedge clk_link);
        join
        if (core_side) begin
            reset_acted = 1'b1;
            check_outputs_in_reset(which);
        end
        wait (!generator_running);
        while (link.pending() > 0) @(posedge clk_link);
        if (access == ACCESS_LINK_WORD) begin
            // Words on clk_link edges 1 to 11 after the release must be ignored.
            // After a link reset with no bank holding the pops back, the hits on
            // edges 16 and 17 must be taken and dropped for want of a trigger.
            @(posedge clk_link);
            #(1.0);
            link.push(trigger_word(15'($urandom)));
            for (int slot = 2; slot <= 11; slot++) begin
                link.push(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
            end
            if (ready_bounded && !core_side) begin
                link.push_idle(4);
                link.push(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
                link.push(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
            end
            @(posedge clk_link);
            #(link_period_ns * 0.3);
        end
        else begin
            @(posedge clk_core);
            #(core_period_ns * real'($urandom_range(9)) / 10.0);
            avoid_link_edge();
        end
        reset_acted = 1'b0;
        if (core_side) rst_n = 1'b1;
        if (link_side) link_rst_n = 1'b1;
        if (access == ACCESS_LINK_WORD && ready_bounded && !core_side) begin
            fork
                begin
                    repeat (15) @(posedge clk_link);
                    sb.set_link_mode(MODE_TAKE);
                end
            join_none
        end
        case (access)
            ACCESS_SPI_WRITE: begin
                #(1.0);
                reg_write(COUNTER_INDEX, 32'($urandom));
            end
            ACCESS_READOUT_START: begin
                #(1.0);
                reg_write(COMMAND, START_READOUT);
            end
            default: begin
            end
        endcase
    endtask

    // Ready after rst_n
    task automatic wait_ready();
        logic [31:0] status;
        longint      started;
        for (int poll = 0; poll < 40; poll++) begin
            started = core_cycles;
            reg_read(STATUS, status);
            if (status[STATUS_READY] && started + 40 < CLEAR_CYCLES) begin
                fail($sformatf("STATUS.ready is 1 about %0d cycles after rst_n, before 1,024 cycles of clearing", started + 40));
            end
            if (status[STATUS_LINK_READY] && !status[STATUS_READY]) begin
                fail("STATUS.link_ready is 1 before STATUS.ready after rst_n");
            end
            if (status[STATUS_READY] && status[STATUS_LINK_READY]) break;
            if (started > CLEAR_CYCLES + 60) begin
                fail($sformatf("STATUS is 0x%h %0d cycles after rst_n; ready and link_ready must be 1 after the 1,024 cycles of clearing", status, started));
            end
        end
        sb.ready = 1'b1;
        sb.set_link_mode(MODE_TAKE);
    endtask

    // Ready after link_rst_n, within 15 clk_link cycles when no bank holds the pops back
    task automatic wait_link_ready(input bit ready_bounded = 1'b0);
        logic [31:0] status;
        longint      started;
        longint      released;
        released = core_cycles;
        for (int poll = 0; poll < 20; poll++) begin
            started = core_cycles;
            reg_read(STATUS, status);
            if (!status[STATUS_READY]) begin
                fail("STATUS.ready is 0 after a link reset");
            end
            if (status[STATUS_LINK_READY]) break;
            if (ready_bounded) begin
                fail($sformatf("STATUS.link_ready is 0 about %0d clk_core cycles after link_rst_n rose, expected 1 after 15 clk_link cycles", started - released + 30));
            end
            if (started > released + 300) begin
                fail($sformatf("STATUS.link_ready is still 0 %0d cycles after link_rst_n rose", started - released));
            end
        end
        sb.set_link_mode(MODE_TAKE);
    endtask

    // Register access

    task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
        fork
            spi.write(address, value);
            begin
                @(spi.write_edge);
                write_cycle = core_cycles;
                sb.register_written(address, value);
            end
        join
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
        spi.read(address, value);
    endtask

    task automatic expect_register(input logic [6:0] address, input string when);
        logic [31:0] value;
        logic [31:0] expected;
        reg_read(address, value);
        if (sb.expected_register(address, expected) && value !== expected) begin
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", when, address, value, expected));
        end
    endtask

    task automatic set_acquire(input bit enable);
        reg_write(CONTROL, {31'd0, enable});
    endtask

    task automatic write_edges();
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            reg_write(EDGE_BASE + 7'(edge_number), {17'd0, edges[edge_number]});
        end
    endtask

    task automatic write_region(input int x_origin, input int y_origin, input int shift);
        reg_write(REGION, {13'd0, 3'(shift), 8'(y_origin), 8'(x_origin)});
    endtask

    function automatic void standard_edges();
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            edges[edge_number] = 15'(64 + 96 * edge_number);
        end
    endfunction

    // Standard settings
    task automatic standard_setup();
        set_acquire(1'b0);
        standard_edges();
        write_edges();
        write_region(16, 32, 2);
        reg_write(IRQ_ENABLE, 32'd0);
    endtask

    task automatic check_counters(input string when);
        logic [31:0] chip [0:EVENT_COUNTERS-1];
        for (int kind = 0; kind < EVENT_COUNTERS; kind++) begin
            reg_read(EVENT_BASE + 7'(kind), chip[kind]);
        end
        sb.check_event_counters(chip, when);
    endtask

    task automatic check_flags_and_irq(input string when);
        expect_register(FLAGS, when);
        repeat (4) @(posedge clk_core);
        if (irq !== sb.irq_expected()) begin
            fail($sformatf("%s: irq is %b, but FLAGS 0x%h and IRQ_ENABLE 0x%h give %b", when, irq, sb.flags, sb.irq_enable, sb.irq_expected()));
        end
    endtask

    task automatic clear_flags();
        reg_write(FLAGS, 32'hF);
    endtask

    // Link words

    function automatic logic [31:0] trigger_word(input logic [14:0] toa);
        last_trigger = toa;
        return {1'b1, toa, 16'($urandom)};
    endfunction

    function automatic logic [14:0] tof_in_bin(input int bin);
        int low;
        int high;
        low = int'(sb.bin_edge[bin]);
        high = bin == 31 ? low + 300 : int'(sb.bin_edge[bin + 1]);
        if (high > 32768) high = 32768;
        if (high <= low) return 15'(low);
        return 15'(low + $urandom_range(high - low - 1));
    endfunction

    function automatic logic [31:0] hit_at(input int x, input int y, input logic [14:0] tof);
        return {1'b0, 15'(last_trigger + tof), 8'(y), 8'(x)};
    endfunction

    function automatic logic [31:0] hit_word(input int sx, input int sy, input int bin);
        int span;
        int x;
        int y;
        span = 1 << sb.shift;
        x = int'(sb.x_origin) + sx * span + $urandom_range(span - 1);
        y = int'(sb.y_origin) + sy * span + $urandom_range(span - 1);
        return hit_at(x, y, tof_in_bin(bin));
    endfunction

    function automatic logic [31:0] hit_for_counter(input logic [12:0] index);
        return hit_word(int'(index[8:5]), int'(index[12:9]), int'(index[4:0]));
    endfunction

    function automatic void send(input logic [31:0] word);
        link.push(word);
    endfunction

    // Counters of one bank
    function automatic void build_bank_list(input int bank, input int bin_limit);
        logic [12:0] index;
        int          swap;
        logic [12:0] held;
        bank_list.delete();
        for (int number = 0; number < 8192; number++) begin
            index = 13'(number);
            if (int'(index[4:0]) < bin_limit && bank_of(index) == bank) bank_list.push_back(index);
        end
        for (int position = bank_list.size() - 1; position > 0; position--) begin
            swap = $urandom_range(position);
            held = bank_list[position];
            bank_list[position] = bank_list[swap];
            bank_list[swap] = held;
        end
        bank_list_position = 0;
    endfunction

    function automatic logic [12:0] next_bank_counter();
        logic [12:0] index;
        index = bank_list[bank_list_position];
        bank_list_position = (bank_list_position + 1) % bank_list.size();
        return index;
    endfunction

    // Traffic generator

    function automatic void mixed_words();
        int choice;
        int x;
        choice = $urandom_range(99);
        if (choice < 10) begin
            link.push_idle(1 + $urandom_range(2));
        end
        else if (choice < 13) begin
            send(trigger_word(15'($urandom)));
        end
        else if (choice < 16 && sb.bin_edge[0] > 0) begin
            send(hit_at(int'(sb.x_origin) + 1, int'(sb.y_origin) + 1, 15'($urandom_range(int'(sb.bin_edge[0]) - 1))));
        end
        else if (choice < 19) begin
            x = int'(sb.x_origin) + (16 << sb.shift) + $urandom_range(9);
            if (x > 255) x = int'(sb.x_origin) - 1;
            send(hit_at(x, int'(sb.y_origin), tof_in_bin(3)));
        end
        else begin
            send(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
        end
    endfunction

    // Periodic triggers
    function automatic void periodic_trigger_or(input logic [31:0] hit);
        if (words_generated % 200 == 0) begin
            send(trigger_word(last_trigger + 15'(4000 + $urandom_range(999))));
        end
        else begin
            send(hit);
        end
    endfunction

    // Each trigger is 2,048 after the last, so a hit measured against an older
    // trigger lands in bins 16 to 31, which no hit should reach.
    function automatic void epoch_words();
        if (segment_left == 0) begin
            epoch++;
            send(trigger_word(15'(epoch * 2048)));
            segment_left = segment_length > 0 ? segment_length : 1 + segment_cycle % 5;
            segment_cycle++;
        end
        else begin
            send(hit_for_counter(next_bank_counter()));
            segment_left--;
        end
    endfunction

    function automatic void near_readout_word();
        int index;
        if (sb.in_frame && $urandom_range(1) == 1) begin
            index = sb.frame_position + 1 + $urandom_range(40);
            if (index > 8191) index = $urandom_range(8191);
        end
        else begin
            index = $urandom_range(8191);
        end
        if (words_generated % 100 == 0) begin
            send(trigger_word(15'($urandom_range(8000))));
        end
        else begin
            send(hit_for_counter(13'(index)));
        end
    endfunction

    function automatic void next_words();
        case (traffic_pattern)
            PATTERN_MASS_PEAK: periodic_trigger_or(hit_word($urandom_range(15), $urandom_range(15), focus_bin));
            PATTERN_ONE_COUNTER: periodic_trigger_or(hit_word(focus_sx, focus_sy, focus_bin));
            PATTERN_SPOT: begin
                periodic_trigger_or(hit_word(focus_sx, focus_sy, pattern_step % 32));
                pattern_step++;
            end
            PATTERN_POINT_SOURCE: periodic_trigger_or(hit_word(focus_sx, focus_sy, $urandom_range(31)));
            PATTERN_DIAGONAL: begin
                periodic_trigger_or(hit_word(pattern_step % 16, pattern_step % 16, focus_bin));
                pattern_step++;
            end
            PATTERN_BLOCK: begin
                periodic_trigger_or(hit_word(focus_sx + pattern_step % 4, focus_sy + (pattern_step / 4) % 4, focus_bin));
                pattern_step++;
            end
            PATTERN_ONE_BANK: begin
                if (words_generated % 64 == 0) send(trigger_word(15'($urandom_range(4000))));
                else send(hit_for_counter(next_bank_counter()));
            end
            PATTERN_EPOCHS: epoch_words();
            PATTERN_NEAR_READOUT: near_readout_word();
            default: mixed_words();
        endcase
        words_generated++;
    endfunction

    task automatic generator();
        generator_running = 1'b1;
        while (traffic_on) begin
            if (link.pending() < 8) begin
                next_words();
            end
            else begin
                @(posedge clk_link);
            end
        end
        generator_running = 1'b0;
    endtask

    task automatic start_traffic(input int pattern);
        wait (!generator_running);
        traffic_pattern = pattern;
        words_generated = 0;
        pattern_step = 0;
        traffic_on = 1'b1;
        fork
            generator();
        join_none
        #0;
    endtask

    task automatic stop_traffic();
        traffic_on = 1'b0;
        wait (!generator_running);
        while (link.pending() > 0) @(posedge clk_link);
    endtask

    task automatic drain(input int cycles);
        while (link.pending() > 0) @(posedge clk_link);
        repeat (cycles + 4) @(posedge clk_core);
    endtask

    // Readout

    task automatic start_readout();
        reg_write(COMMAND, START_READOUT);
    endtask

    task automatic wait_frame_started(input string when);
        longint started;
        started = core_cycles;
        while (!sb.in_frame) begin
            @(posedge clk_core);
            if (core_cycles > started + 300) begin
                fail($sformatf("%s: no readout frame 300 cycles after start_readout", when));
                break;
            end
        end
    endtask

    task automatic wait_readout_done(input string when);
        longint started;
        started = core_cycles;
        while (sb.readout_busy || sb.in_frame || sb.frames_expected > 0) begin
            @(posedge clk_core);
            if (core_cycles > started + 2 * FRAME_WORDS + 2000) begin
                fail($sformatf("%s: the readout did not finish", when));
                sb.readout_busy = 1'b0;
                sb.frames_expected = 0;
                break;
            end
        end
        repeat (20) @(posedge clk_core);
    endtask

    // Quiet readout
    task automatic quiet_readout(input string when);
        logic [31:0] hits;
        start_readout();
        wait_readout_done(when);
        if (!sb.counters_settled()) begin
            note($sformatf("%s: some counters could only be bounded (FIFO refusals)", when));
        end
        reg_read(EVENT_BASE + 7'(HITS_ACCEPTED), hits);
        sb.check_values_read(hits);
    endtask

    // Snapshots and probes

    task automatic take_snapshot(output longint cycles, output longint pops, output longint empty);
        logic [31:0] value;
        longint      written;
        reg_write(COMMAND, SNAPSHOT);
        written = write_cycle;
        reg_read(SNAP_CYCLES, value);
        cycles = longint'(value);
        reg_read(SNAP_POPS, value);
        pops = longint'(value);
        reg_read(SNAP_EMPTY, value);
        empty = longint'(value);
        if (cycles + 8 < written || cycles > written + 40) begin
            fail($sformatf("SNAP_CYCLES is %0d, but the snapshot was written about %0d cycles after rst_n", cycles, written));
        end
        if (empty > cycles || pops + empty > cycles + 2) begin
            fail($sformatf("snapshot: %0d pops and %0d empty cycles do not fit in %0d cycles", pops, empty, cycles));
        end
    endtask

    // Burst window between two snapshots. The link runs slightly faster than
    // clk_core so that the FIFO never runs dry.
    task automatic burst_window(input string name, input int pattern, output real percent);
        longint cycles_before;
        longint pops_before;
        longint empty_before;
        longint cycles_after;
        longint pops_after;
        longint empty_after;
        longint first_write;
        start_traffic(pattern);
        repeat (1500) @(posedge clk_core);
        take_snapshot(cycles_before, pops_before, empty_before);
        first_write = write_cycle;
        while (core_cycles < first_write + 4096) @(posedge clk_core);
        take_snapshot(cycles_after, pops_after, empty_after);
        stop_traffic();
        percent = cycles_after > cycles_before ? 100.0 * real'(pops_after - pops_before) / real'(cycles_after - cycles_before) : 0.0;
        note($sformatf("burst window %s: %0d cycles, %0d words popped, %0d cycles with the FIFO empty, %0.2f%%",
                       name, cycles_after - cycles_before, pops_after - pops_before, empty_after - empty_before, percent));
        if (cycles_after - cycles_before < 4096) begin
            fail($sformatf("burst window %s: only %0d cycles between the snapshots", name, cycles_after - cycles_before));
        end
        if (empty_after != empty_before) begin
            fail($sformatf("burst window %s: the FIFO was empty in %0d cycles although the link sent a word every cycle", name, empty_after - empty_before));
        end
        if (pops_after - pops_before != cycles_after - cycles_before) begin
            fail($sformatf("burst window %s: %0d pops in %0d cycles, the core must take one word per cycle", name, pops_after - pops_before, cycles_after - cycles_before));
        end
    endtask

    function automatic void print_banks(input string name, input longint bank_start [0:7]);
        string line;
        int    used;
        line = "";
        used = 0;
        for (int bank = 0; bank < 8; bank++) begin
            line = {line, $sformatf(" %0d", sb.bank_accepted[bank] - bank_start[bank])};
            if (sb.bank_accepted[bank] != bank_start[bank]) used++;
        end
        note($sformatf("hits per bank, %s:%s (%0d banks)", name, line, used));
    endfunction

    // Probe on an empty FIFO
    task automatic probe_word(input logic [31:0] word, input bit dropped, input string when);
        logic [31:0] value;
        reg_write(COMMAND, ARM_PROBE);
        reg_read(PROBE, value);
        if (value !== 32'd0) begin
            fail($sformatf("%s: PROBE reads 0x%h after arm_probe with nothing popped, expected 0", when, value));
        end
        send(word);
        drain(40);
        reg_read(PROBE, value);
        if (value[31:11] !== 21'd0 || !value[8] || value[9] || value[10] !== dropped || (dropped ? value[7:0] != 8'd0 : value[7:0] != 8'(UNCONTENDED_LATENCY))) begin
            fail($sformatf("%s: PROBE reads 0x%h (latency %0d, done %b, contended %b, dropped %b), expected done 1, contended 0, dropped %b, latency %0d",
                           when, value, value[7:0], value[8], value[9], value[10], dropped, dropped ? 0 : UNCONTENDED_LATENCY));
        end
        if (!dropped && value[8] && !value[9] && int'(value[7:0]) > max_latency) max_latency = int'(value[7:0]);
        if (!dropped && value[8] && !value[9]) probes_uncontended++;
    endtask

    // Probe in traffic
    task automatic probe_in_traffic();
        logic [31:0] value;
        reg_write(COMMAND, ARM_PROBE);
        repeat (60) @(posedge clk_core);
        reg_read(PROBE, value);
        if (!value[8]) begin
            repeat (300) @(posedge clk_core);
            reg_read(PROBE, value);
        end
        if (!value[8]) begin
            fail($sformatf("probe in traffic: PROBE reads 0x%h, done is still 0", value));
        end
        else if (value[10]) begin
            if (value[7:0] != 8'd0) fail($sformatf("probe in traffic: PROBE reads 0x%h, a dropped word must give latency 0", value));
        end
        else if (!value[9]) begin
            if (value[7:0] != 8'(UNCONTENDED_LATENCY)) begin
                fail($sformatf("probe in traffic: latency %0d for a hit that met no contention, expected %0d", value[7:0], UNCONTENDED_LATENCY));
            end
            if (int'(value[7:0]) > max_latency) max_latency = int'(value[7:0]);
            probes_uncontended++;
        end
        else begin
            note($sformatf("probe in traffic: contended hit, latency %0d", value[7:0]));
        end
    endtask

    // Runs

    // Workload run
    task automatic run_workload();
        real    percent;
        real    percent_readout;
        logic [31:0] status;
        longint cycles;
        longint pops;
        longint empty;
        wait_ready();
        standard_setup();
        reg_write(IRQ_ENABLE, 32'h1);
        set_acquire(1'b1);
        send(trigger_word(15'd1000));

        // One bin, all superpixels
        focus_bin = 9;
        burst_window("one bin", PATTERN_MASS_PEAK, percent);
        $display("FIGURE burst_throughput_pct %0.2f", percent);
        drain(600);
        check_counters("after the burst window");

        // Mixed traffic, a readout in the middle
        start_traffic(PATTERN_MIXED);
        repeat (2000) @(posedge clk_core);
        probe_in_traffic();
        start_readout();
        wait_frame_started("mixed traffic");
        for (int access = 0; access < 6; access++) begin
            reg_read(STATUS, status);
            if (!status[STATUS_READOUT_BUSY] || !status[STATUS_READY] || !status[STATUS_LINK_READY] || status[STATUS_IDLE]) begin
                fail($sformatf("STATUS is 0x%h during a readout with acquisition on, expected busy, ready, link_ready and not idle", status));
            end
            probe_in_traffic();
            expect_register(REGION, "mixed traffic");
        end
        wait_readout_done("mixed traffic");
        repeat (1000) @(posedge clk_core);
        stop_traffic();
        drain(1300);
        check_counters("after mixed traffic");
        check_flags_and_irq("after mixed traffic");
        clear_flags();
        check_flags_and_irq("flags cleared");

        // One-counter burst during a readout
        focus_sx = 6;
        focus_sy = 11;
        focus_bin = 20;
        start_readout();
        wait_frame_started("one-counter burst");
        burst_window("one counter during a readout", PATTERN_ONE_COUNTER, percent_readout);
        if (!sb.in_frame) begin
            fail("the one-counter burst window ended after the readout frame");
        end
        wait_readout_done("one-counter burst");
        drain(1300);
        check_counters("after the one-counter burst");

        // Probes on an empty FIFO
        send(trigger_word(15'd20000));
        drain(20);
        for (int probe = 0; probe < 4; probe++) begin
            probe_word(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)), 1'b0, "probe of a hit");
        end
        probe_word(trigger_word(15'd21000), 1'b1, "probe of a trigger");
        probe_word(hit_at(int'(sb.x_origin), int'(sb.y_origin), 15'd10), 1'b1, "probe of an early hit");
        probe_word(hit_at(int'(sb.x_origin) - 1, int'(sb.y_origin), tof_in_bin(5)), 1'b1, "probe of a hit outside the region");
        if (probes_uncontended == 0) begin
            fail("no probed hit met no contention");
        end
        $display("FIGURE latency_max_cycles %0d", max_latency);

        // Final frame and snapshot
        quiet_readout("workload final readout");
        check_counters("workload end");
        take_snapshot(cycles, pops, empty);
        if (pops != sb.words_handled()) begin
            fail($sformatf("SNAP_POPS is %0d, but %0d words were handled", pops, sb.words_handled()));
        end
        check_flags_and_irq("workload end");
    endtask

    // SPI run
    // Test mode capture
    // With test_mode = 1 and scan_en = 0 the SPI target runs on clk_core and
    // rst_n clears its frame, so the first clk_core edges after rst_n rises
    // are the edges of one frame. A read of ID must come out on spi_miso.
    task automatic run_test_mode();
        logic [47:0] frame_bits;
        logic [31:0] value;

        sb.monitor_enable = 1'b0;
        irq_check_enable = 1'b0;
        @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        reset_acted = 1'b1;
        test_mode = 1'b1;
        frame_bits = {1'b0, ID, 40'd0};
        spi.drive_mosi(frame_bits[47]);
        repeat (8) @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_n = 1'b1;
        link_rst_n = 1'b1;

        value = '0;
        for (int edge_number = 1; edge_number <= 48; edge_number++) begin
            @(posedge clk_core);
            #(core_period_ns * 0.25);
            if (edge_number < 48) begin
                spi.drive_mosi(frame_bits[47 - edge_number]);
            end
            if (edge_number >= 16 && edge_number < 48) begin
                value = {value[30:0], spi_miso};
            end
            else if (spi_miso !== 1'b0) begin
                fail($sformatf("test mode: spi_miso is %b after edge %0d, outside the read data", spi_miso, edge_number));
            end
        end
        if (value !== ID_VALUE) begin
            fail($sformatf("test mode: ID reads 0x%h on spi_miso", value));
        end

        test_mode = 1'b0;
        reset_acted = 1'b0;
    endtask

    task automatic run_spi();
        logic [31:0] value;
        logic [31:0] expected;
        logic [12:0] index_value;

        // First frame after rst_n
        #(1.0);
        reg_write(COUNTER_INDEX, 32'h0000_0A5C);
        expect_register(COUNTER_INDEX, "first write after rst_n");
        expect_register(ID, "read after the first write");

        pulse_reset(1'b1, 1'b0, 3.0, ACCESS_NONE, window_ns);
        #(1.0);
        reg_read(ID, value);
        if (value !== ID_VALUE) fail($sformatf("first frame after rst_n: ID reads 0x%h", value));

        // Frame cut after five bits
        pulse_reset(1'b1, 1'b0, 7.0, ACCESS_NONE, window_ns);
        #(1.0);
        spi.frame(5, {1'b1, COUNTER_INDEX, 88'hFF_FFFF_FFFF_FFFF_FFFF_FFFF});
        reg_write(COUNTER_INDEX, 32'h0000_1234);
        expect_register(COUNTER_INDEX, "full frame after a cut one");

        // Reset values
        pulse_reset(1'b1, 1'b0, 1.0, ACCESS_NONE, window_ns);
        wait_ready();
        check_reset_values("SPI run", 1'b1);

        // Cut frames
        reg_write(COUNTER_INDEX, 32'h0000_0777);
        foreach (cut_lengths[position]) begin
            spi.frame(cut_lengths[position], {1'b1, COUNTER_INDEX, 32'h0000_1FFF, 56'hFF_FFFF_FFFF_FFFF});
            expect_register(COUNTER_INDEX, $sformatf("write frame cut after %0d edges", cut_lengths[position]));
        end
        spi.frame(12, {1'b0, ID, 88'd0});
        spi.frame(30, {1'b0, ID, 88'd0});
        expect_register(ID, "read after cut read frames");

        // Frames with extra edges
        spi.frame(48, {1'b1, COUNTER_INDEX, 32'h0000_0ABC, 56'hFF_FFFF_FFFF_FFFF});
        sb.register_written(COUNTER_INDEX, 32'h0000_0ABC);
        expect_register(COUNTER_INDEX, "write frame with 48 edges");
        spi.read(COUNTER_INDEX, value, 72);
        if (value !== 32'h0000_0ABC) fail($sformatf("read frame with 72 edges gives 0x%h", value));

        // Phase sweep against clk_core
        for (int step = 0; step < 20; step++) begin
            @(posedge clk_core);
            #(core_period_ns * real'(step) / 20.0);
            spi.half_period_ns = step % 2 == 0 ? 20.0 : 20.013;
            index_value = 13'($urandom);
            reg_write(COUNTER_INDEX, {19'd0, index_value});
            expect_register(COUNTER_INDEX, $sformatf("write then read at phase step %0d", step));
            reg_write(IRQ_ENABLE, 32'($urandom_range(15)));
            expect_register(IRQ_ENABLE, $sformatf("write then read at phase step %0d", step));
            expect_register(ID, $sformatf("ID at phase step %0d", step));
        end
        spi.half_period_ns = 20.0;
        reg_write(IRQ_ENABLE, 32'd0);

        // Unused bits and read-only registers
        reg_write(CONTROL, 32'hFFFF_FFFE);
        expect_register(CONTROL, "CONTROL with bit 0 clear");
        reg_write(IRQ_ENABLE, 32'hFFFF_FFF0);
        expect_register(IRQ_ENABLE, "IRQ_ENABLE upper bits");
        reg_write(COUNTER_INDEX, 32'hFFFF_FFFF);
        expect_register(COUNTER_INDEX, "COUNTER_INDEX all ones");
        reg_write(EDGE_BASE + 7'd7, 32'hFFFF_FFFF);
        expect_register(EDGE_BASE + 7'd7, "EDGE[7] all ones");
        reg_write(REGION, 32'hFFF4_FFFF);
        expect_register(REGION, "REGION with shift 4");
        foreach (read_only[position]) begin
            reg_write(read_only[position], 32'hFFFF_FFFF);
        end
        expect_register(ID, "ID after a write");
        reg_read(STATUS, value);
        if (value !== (32'(1 << STATUS_IDLE) | 32'(1 << STATUS_READY) | 32'(1 << STATUS_LINK_READY))) begin
            fail($sformatf("STATUS reads 0x%h when idle, ready and not reading out", value));
        end
        reg_read(PROBE, value);
        if (value[31:11] !== 21'd0) fail($sformatf("PROBE reads 0x%h, bits 31:11 must be 0", value));
        for (int address = 8'h40; address < 8'h80; address += 9) begin
            expect_register(7'(address), "address with no register");
        end
        expect_register(7'h17, "address with no register");
        expect_register(7'h0C, "address with no register");
        check_counters("after writes to read-only registers");

        // Refused writes, flags and irq
        reg_write(REGION, 32'h0005_0000);
        expect_register(REGION, "REGION write with shift 5");
        reg_write(REGION, 32'hFFFF_FFFF);
        expect_register(REGION, "REGION write with shift 7");
        check_flags_and_irq("refused REGION writes, irq disabled");
        reg_write(IRQ_ENABLE, 32'h2);
        check_flags_and_irq("write_refused enabled onto irq");
        reg_write(FLAGS, 32'hD);
        check_flags_and_irq("other flags cleared");
        reg_write(FLAGS, 32'h2);
        check_flags_and_irq("write_refused cleared");
        reg_write(COUNTER_LOAD, 32'h1);
        reg_write(CONTROL, 32'h1);
        reg_write(EDGE_BASE, 32'h0);
        reg_write(CONTROL, 32'h0);
        expect_register(EDGE_BASE, "EDGE[0] written while acquire was 1");
        check_flags_and_irq("edge write while acquiring");
        clear_flags();
        check_flags_and_irq("flags cleared");

        // Write frame across rst_n
        index_value = 13'h1555;
        fork
            reg_write_across_reset(COUNTER_INDEX, {19'd0, index_value}, 20);
        join
        wait_ready();
        expect_register(COUNTER_INDEX, "write frame across rst_n");

        // Frame begun during rst_n
        fork
            begin
                rst_n = 1'b0;
                sb.reset_model();
                repeat (10) @(posedge clk_core);
                #(100.0);
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge clk_core);
                spi.frame(40, {1'b1, COUNTER_INDEX, 32'h0000_0321, 56'd0});
            end
        join
        wait_ready();
        expect_register(COUNTER_INDEX, "write frame begun during rst_n");

        // Read frame across rst_n
        fork
            spi.read(ID, value);
            begin
                repeat (10) @(posedge spi_sck);
                rst_n = 1'b0;
                sb.reset_model();
                repeat (9) @(posedge clk_core);
                rst_n = 1'b1;
            end
        join
        if (value !== 32'd0) fail($sformatf("a read frame across rst_n returned 0x%h, expected 0", value));
        wait_ready();

        // Write handshake cut by rst_n
        for (int delay = 0; delay < 6; delay++) begin
            fork
                spi.write(COUNTER_INDEX, 32'h0000_0F0F);
                begin
                    @(spi.write_edge);
                    #(core_period_ns * real'(delay) + 1.3);
                    rst_n = 1'b0;
                    sb.reset_model();
                    repeat (9) @(posedge clk_core);
                    rst_n = 1'b1;
                end
            join
            wait_ready();
            expect_register(COUNTER_INDEX, $sformatf("write handed over %0d cycles before rst_n", delay));
            reg_write(COUNTER_INDEX, 32'h0000_00F0);
            expect_register(COUNTER_INDEX, "first write after that reset");
        end
    endtask

    // Write frame with an rst_n pulse
    task automatic reg_write_across_reset(input logic [6:0] address, input logic [31:0] value, input int reset_edge);
        fork
            spi.frame(40, {1'b1, address, value, 56'd0});
            begin
                repeat (reset_edge) @(posedge spi_sck);
                #(3.0);
                rst_n = 1'b0;
                sb.reset_model();
                fork
                    repeat (8) @(posedge clk_core);
                    repeat (8) @(posedge clk_link);
                join
                #(1.0);
                rst_n = 1'b1;
            end
        join
    endtask

    // Reset value check
    task automatic check_reset_values(input string when, input bit every_register);
        logic [31:0] value;
        logic [31:0] expected;
        for (int address = 0; address < 8'h40; address++) begin
            if ((address >= 8'h0A && address <= 8'h0F) || address == 8'h17 || (address >= 8'h1B && address <= 8'h1F)) continue;
            if (!every_register && !(address inside {CONTROL, STATUS, FLAGS, IRQ_ENABLE, REGION, PROBE, COUNTER_INDEX, SNAP_CYCLES, EDGE_BASE, EDGE_BASE + 7'd17, EDGE_BASE + 7'd31})) continue;
            if (address == COUNTER_INDEX && keep_counter_index) continue;
            reg_read(7'(address), value);
            expected = address == ID ? ID_VALUE : 32'd0;
            if (address == STATUS) begin
                expected = 32'(1 << STATUS_IDLE) | 32'(1 << STATUS_READY) | 32'(1 << STATUS_LINK_READY);
            end
            if (address == FLAGS) begin
                expected = {28'd0, sb.flags};
            end
            if (value !== expected) begin
                fail($sformatf("%s: register 0x%02h reads 0x%h after rst_n, expected 0x%h", when, address, value, expected));
            end
        end
    endtask

    // Binning run
    task automatic run_binning();
        logic [14:0] tof;
        int          value;
        wait_ready();
        set_acquire(1'b0);
        write_region(0, 0, 4);
        reg_write(IRQ_ENABLE, 32'd0);

        // Ascending edges
        edges[0] = 15'd100;
        edges[1] = 15'd200;
        value = 200;
        for (int edge_number = 2; edge_number < 32; edge_number++) begin
            value += 1 + $urandom_range(400);
            edges[edge_number] = 15'(value);
        end
        write_edges();
        set_acquire(1'b1);
        send(trigger_word(15'd3000));
        send_tof(15'd50, 0);
        send_tof(15'd99, 1);
        send_tof(15'd100, 2);
        send_tof(15'd0, 3);
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            send_tof(edges[edge_number] - 15'd1, 4 + edge_number);
            send_tof(edges[edge_number], 4 + edge_number);
            send_tof(edges[edge_number] + 15'd1, 4 + edge_number);
        end
        send_tof(15'h7FFF, 40);
        send_tof(edges[31] + 15'd1000, 41);

        // Flight time across the toa wrap
        send(trigger_word(15'h7F80));
        send_tof(15'h0090, 42);
        send_tof(15'h00F0, 43);
        send_tof(15'h7FFF, 44);
        drain(40);
        check_counters("ascending edges");

        // Unordered edges
        set_acquire(1'b0);
        drain(20);
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            edges[edge_number] = 15'($urandom);
        end
        edges[0] = 15'($urandom_range(2000));
        write_edges();
        set_acquire(1'b1);
        send(trigger_word(15'($urandom)));
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            send_tof(edges[edge_number], 64 + edge_number);
            send_tof(edges[edge_number] - 15'd1, 64 + edge_number);
        end
        for (int hit = 0; hit < 200; hit++) begin
            send_tof(15'($urandom), 96 + hit % 64);
        end
        drain(40);
        check_counters("edges in no order");

        // Equal and extreme edges
        set_acquire(1'b0);
        drain(20);
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            edges[edge_number] = edge_number < 8 ? 15'(edge_number * 100) : edge_number < 24 ? 15'd1000 : 15'(1000 + (edge_number - 23) * 500);
        end
        edges[0] = 15'd0;
        edges[31] = 15'h7FFF;
        write_edges();
        set_acquire(1'b1);
        send(trigger_word(15'($urandom)));
        foreach (equal_edge_tofs[position]) begin
            send_tof(equal_edge_tofs[position], 160 + position);
        end
        drain(40);
        check_counters("equal edges");

        // Descending edges
        set_acquire(1'b0);
        drain(20);
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            edges[edge_number] = 15'(30000 - 900 * edge_number);
        end
        write_edges();
        set_acquire(1'b1);
        send(trigger_word(15'($urandom)));
        for (int hit = 0; hit < 40; hit++) begin
            send_tof(hit < 20 ? 15'($urandom) : 15'(29990 + hit), 200 + hit);
        end
        drain(40);
        check_counters("descending edges");

        quiet_readout("binning readout");
        check_counters("binning end");
    endtask

    // Hit with a given flight time
    function automatic void send_tof(input logic [14:0] tof, input int number);
        int span;
        span = 1 << sb.shift;
        send(hit_at(int'(sb.x_origin) + (number % 16) * span, int'(sb.y_origin) + ((number / 16) % 16) * span, tof));
    endfunction

    // Region run
    task automatic run_region();
        logic [31:0] value;
        int          size;
        int          x;
        int          y;
        wait_ready();
        standard_setup();
        reg_write(IRQ_ENABLE, 32'h2);

        for (int shift = 0; shift <= 4; shift++) begin
            for (int origin = 0; origin < 2; origin++) begin
                set_acquire(1'b0);
                drain(20);
                x = origin == 0 ? region_x[shift] : 255 - (8 << shift);
                y = origin == 0 ? region_y[shift] : 250;
                write_region(x, y, shift);
                set_acquire(1'b1);
                send(trigger_word(15'($urandom)));
                size = 16 << shift;
                foreach (region_offsets[position]) begin
                    send_region_hit(region_offsets[position], size / 2, size);
                    send_region_hit(size / 2, region_offsets[position], size);
                    send_region_hit(region_offsets[position], region_offsets[position], size);
                end
                drain(30);
                check_counters($sformatf("region with shift %0d, origin (%0d, %0d)", shift, x, y));
            end
        end

        // Hits while acquire is 0
        set_acquire(1'b0);
        drain(20);
        write_region(16, 32, 2);
        send(trigger_word(15'd500));
        for (int hit = 0; hit < 30; hit++) begin
            send(hit_word(3, 3, 3));
        end
        drain(40);
        set_acquire(1'b1);
        for (int hit = 0; hit < 5; hit++) begin
            send(hit_word(4, 4, 4));
        end
        drain(40);
        check_counters("hits while acquire was 0");

        // Guarded writes while acquiring
        reg_write(EDGE_BASE + 7'd5, 32'd10);
        reg_write(REGION, 32'h0000_0000);
        reg_write(COUNTER_INDEX, 32'd100);
        reg_write(COUNTER_LOAD, 32'd12345);
        expect_register(EDGE_BASE + 7'd5, "EDGE[5] written while acquiring");
        expect_register(REGION, "REGION written while acquiring");
        check_flags_and_irq("guarded writes while acquiring");
        for (int hit = 0; hit < 20; hit++) begin
            send(hit_word(5, 6, 5));
            send(hit_word(0, 0, 4));
        end
        drain(40);
        clear_flags();

        // Guarded writes when idle
        set_acquire(1'b0);
        wait_idle();
        reg_write(EDGE_BASE + 7'd5, {17'd0, 15'(int'(sb.bin_edge[5]) + 40)});
        write_region(20, 30, 1);
        reg_write(COUNTER_LOAD, 32'd777);
        expect_register(EDGE_BASE + 7'd5, "EDGE[5] written while idle");
        expect_register(REGION, "REGION written while idle");
        check_flags_and_irq("guarded writes while idle");
        set_acquire(1'b1);
        send(trigger_word(15'd9000));
        for (int hit = 0; hit < 20; hit++) begin
            send(hit_word(5, 6, 5));
            send(hit_word(5, 6, 4));
            send(hit_at(int'(sb.x_origin) + 3, int'(sb.y_origin) + 3, sb.bin_edge[5] - 15'd20));
        end
        drain(40);
        check_counters("after the settings were taken");
        set_acquire(1'b0);
        wait_idle();
        quiet_readout("region readout");
        check_counters("region end");
    endtask

    // Negative codes count from the far side. -1 is the last pixel inside, -2
    // the first outside and -3 one further, and -4 and -5 lie past pixel 255.
    function automatic void send_region_hit(input int dx_code, input int dy_code, input int size);
        int x;
        int y;
        x = region_coordinate(int'(sb.x_origin), dx_code, size);
        y = region_coordinate(int'(sb.y_origin), dy_code, size);
        send(hit_at(x, y, tof_in_bin($urandom_range(31))));
    endfunction

    function automatic int region_coordinate(input int origin, input int code, input int size);
        case (code)
            -200: return origin - 1;
            -1: return origin + size - 1;
            -2: return origin + size;
            -3: return origin + size + 1;
            -4: return 255;
            -5: return origin + 300;
            default: return origin + code;
        endcase
    endfunction

    task automatic wait_idle();
        logic [31:0] status;
        for (int poll = 0; poll < 10; poll++) begin
            reg_read(STATUS, status);
            if (status[STATUS_IDLE]) return;
        end
        fail("STATUS.idle is still 0 after acquire was cleared");
    endtask

    // Bank spread run
    task automatic run_banks();
        real    percent;
        longint bank_start [0:7];
        wait_ready();
        standard_setup();
        set_acquire(1'b1);
        send(trigger_word(15'd100));

        focus_sx = 9;
        focus_sy = 2;
        bank_start = sb.bank_accepted;
        burst_window("point source", PATTERN_POINT_SOURCE, percent);
        print_banks("point source", bank_start);
        focus_bin = 17;
        bank_start = sb.bank_accepted;
        burst_window("mass peak", PATTERN_MASS_PEAK, percent);
        print_banks("mass peak", bank_start);
        drain(600);
        check_counters("point source and mass peak");

        start_readout();
        wait_frame_started("compact spot");
        focus_sx = 5;
        focus_sy = 9;
        bank_start = sb.bank_accepted;
        burst_window("compact spot during a readout", PATTERN_SPOT, percent);
        print_banks("compact spot", bank_start);
        if (!sb.in_frame) fail("the compact spot window ended after the readout frame");
        focus_bin = 7;
        bank_start = sb.bank_accepted;
        burst_window("diagonal during a readout", PATTERN_DIAGONAL, percent);
        print_banks("diagonal", bank_start);
        if (!sb.in_frame) fail("the diagonal window ended after the readout frame");
        wait_readout_done("first bank readout");

        start_readout();
        wait_frame_started("4x4 block");
        focus_sx = 6;
        focus_sy = 10;
        focus_bin = 26;
        bank_start = sb.bank_accepted;
        burst_window("4x4 block during a readout", PATTERN_BLOCK, percent);
        print_banks("4x4 block", bank_start);
        if (!sb.in_frame) fail("the 4x4 block window ended after the readout frame");
        wait_readout_done("second bank readout");
        drain(1300);
        check_counters("bank spread");

        // Merges into waiting entries
        // A round allocates 17 entries in one bank, so the hammered counter
        // lands one entry further on in every round and each entry of the
        // queue gets a long run of merges while it waits behind the others.
        start_readout();
        wait_frame_started("merges into waiting entries");
        send(trigger_word(15'd100));
        foreach (merge_banks[position]) begin
            build_bank_list(merge_banks[position], 32);
            for (int round = 0; round < 17; round++) begin
                for (int filler = 1; filler <= 16; filler++) send(hit_for_counter(bank_list[filler]));
                repeat (18 + round % 3) send(hit_for_counter(bank_list[0]));
            end
        end
        while (link.pending() > 0) @(posedge clk_link);
        if (!sb.in_frame) fail("the merge bursts ended after the readout frame");
        wait_readout_done("merge readout");
        drain(1300);
        check_counters("merges into waiting entries");
        quiet_readout("bank spread final readout");
        check_counters("banks end");
    endtask

    // Queue run
    // Hits go to one bank at a time during a readout. The readout takes the
    // bank's slot once every 16 cycles, so distinct counters pile up in its
    // queue until the router runs out of credit. With 16 entries, a round that
    // allocates 16k + 1 entries moves the merged counter on by one entry, so
    // 16 rounds give every entry its merges. The credit loop holds a queue at
    // 13 or 14 entries, so no entry waits long enough to merge 16 hits.
    task automatic run_queues();
        wait_ready();
        standard_setup();
        set_acquire(1'b1);
        send(trigger_word(15'd100));
        drain(20);

        for (int bank = 0; bank < 8; bank++) begin
            if (bank % 3 == 0) begin
                start_readout();
                wait_frame_started("queue merges");
            end
            build_bank_list(bank, 32);
            merge_words();
            while (link.pending() > 0) @(posedge clk_link);
            if (!sb.in_frame) fail($sformatf("the merges in bank %0d ended after the readout frame", bank));
            if (bank % 3 == 2 || bank == 7) wait_readout_done("queue merges");
        end
        drain(1300);
        check_counters("queue merges");

        queue_drains(640);
        drain(1300);
        check_counters("queue drains");
        quiet_readout("queues final readout");
        check_counters("queues end");
    endtask

    // Merges for one bank
    function automatic void merge_words();
        logic [12:0] merged;

        // Fill
        repeat (240) send(hit_for_counter(next_bank_counter()));

        // Three hits per entry
        for (int round = 0; round < 20; round++) begin
            repeat (32) send(hit_for_counter(next_bank_counter()));
            merged = next_bank_counter();
            repeat (3) send(hit_for_counter(merged));
        end

        // Ten hits per entry
        for (int round = 0; round < 18; round++) begin
            repeat (144) send(hit_for_counter(next_bank_counter()));
            merged = next_bank_counter();
            repeat (10) send(hit_for_counter(merged));
        end

        // The FIFO filled while the router waited for credit
        link.push_idle(300);
    endfunction

    // Counter at a bank address
    function automatic logic [12:0] counter_at(input int bank, input int address);
        logic [3:0] sx;
        logic [3:0] sy;
        logic [2:0] low_bits;
        sy = 4'(address >> 6);
        sx = 4'(address >> 2);
        low_bits = 3'(bank) ^ sx[2:0] ^ {sy[1:0], sy[2]};
        return {sy, sx, 2'(address), low_bits};
    endfunction

    // Queue drains timed against the readout
    // Bursts of 33 to 56 hits take at least two readout slots of their bank,
    // so two or more entries are left to drain when the burst moves on to the
    // next bank. The last hit of a burst goes to a counter that the readout
    // reaches about 180 cycles later, well before the next burst to that bank.
    // A write still held in its entry then shows as a missing count, because
    // the window of the model is narrowed to 100 cycles while no bank is full
    // and an idle slot after each burst keeps the FIFO from building up.
    task automatic queue_drains(input int rounds);
        int          bank;
        int          length;
        int          target;
        int          address [0:7];
        logic [12:0] last;
        sb.window_ns = 100.0 * core_period_ns;
        address = '{0, 0, 0, 0, 0, 0, 0, 0};
        for (int round = 0; round < rounds; round++) begin
            bank = round % 8;
            while (link.pending() > 8) @(posedge clk_link);
            if (!sb.in_frame || sb.frame_position > 7900) begin
                while (link.pending() > 0) @(posedge clk_link);
                wait_readout_done("queue drains");
                start_readout();
                wait_frame_started("queue drains");
            end
            length = 33 + $urandom_range(23);
            for (int hit = 1; hit < length; hit++) begin
                send(hit_for_counter(counter_at(bank, address[bank])));
                address[bank] = (address[bank] + 37) % 1024;
            end
            target = sb.frame_position + (link.pending() + 180) / 2;
            for (last = 13'(target); bank_of(last) != bank; last++);
            send(hit_for_counter(last));
            link.push_idle(1);
        end
        while (link.pending() > 0) @(posedge clk_link);
        wait_readout_done("queue drains");
        sb.window_ns = window_ns;
    endtask

    // FIFO run
    // All hits go to one bank, so the readout slows the pops and fills the FIFO,
    // which then stays full while the link runs fast. A refused trigger makes the
    // hits after it refused too, so epochs of one trigger and one to five hits
    // give runs of refused words.
    task automatic run_fifo();
        logic [31:0] drops;
        wait_ready();
        set_acquire(1'b0);
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            edges[edge_number] = edge_number < 16 ? 15'(64 * edge_number) : 15'(2048 + 64 * (edge_number - 16));
        end
        write_edges();
        write_region(16, 32, 2);
        reg_write(IRQ_ENABLE, 32'h4);
        set_acquire(1'b1);
        build_bank_list(0, 16);
        epoch = 0;
        segment_left = 0;
        segment_cycle = 0;

        set_link_ratio(0.9901);
        segment_length = 99;
        sb.set_link_mode(MODE_OVERFLOW);
        start_traffic(PATTERN_EPOCHS);
        start_readout();
        wait_frame_started("FIFO fill");
        wait_readout_done("FIFO fill");
        segment_length = 20;
        for (int frame = 0; frame < 2; frame++) begin
            start_readout();
            wait_frame_started("FIFO held full during a readout");
            wait_readout_done("FIFO held full during a readout");
        end
        segment_length = 0;
        repeat (10000) @(posedge clk_core);
        set_link_ratio(0.995);
        repeat (5000) @(posedge clk_core);
        set_link_ratio(0.999);
        repeat (5000) @(posedge clk_core);
        stop_traffic();
        drain(1300);
        sb.set_link_mode(MODE_TAKE);
        check_counters("FIFO held full");

        reg_read(EVENT_BASE + 7'(DROP_LINK), drops);
        note($sformatf("%0d words refused in all", drops));
        if (drops == 0) fail("the FIFO never refused a word");
        check_flags_and_irq("after FIFO overflow");
        clear_flags();
        check_flags_and_irq("link_drop cleared");
        set_link_ratio(0.995);
        quiet_readout("FIFO final readout");
        check_counters("FIFO end");
    endtask

    // Link reset run
    task automatic run_link_reset();
        logic [31:0] value;
        real         phase;
        int          fill;
        wait_ready();
        standard_setup();
        set_acquire(1'b1);
        reg_write(IRQ_ENABLE, 32'h0);

        // Link resets with the FIFO empty
        for (int step = 0; step < 5; step++) begin
            phase = core_period_ns * real'(step) / 5.0 + 0.37;
            send(trigger_word(15'($urandom_range(3000))));
            for (int hit = 0; hit < 20; hit++) send(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
            if (step % 2 == 0) begin
                drain(120);
            end
            else begin
                start_traffic(PATTERN_MIXED);
                repeat (200) @(posedge clk_core);
            end
            pulse_reset(1'b0, 1'b1, phase, step % 3 == 0 ? ACCESS_LINK_WORD : step % 3 == 1 ? ACCESS_SPI_WRITE : ACCESS_READOUT_START, 100.0 * core_period_ns, 1'b1);
            wait_link_ready(1'b1);
            after_link_reset($sformatf("link reset %0d with the FIFO empty", step));
            if (step % 3 == 2) wait_readout_done("readout started after a link reset");
        end

        // Long link reset
        @(posedge clk_core);
        #(0.37);
        avoid_link_edge();
        link_rst_n = 1'b0;
        sb.link_reset_fall(100.0 * core_period_ns);
        for (int hit = 0; hit < 20; hit++) send(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
        reg_read(STATUS, value);
        if (value[STATUS_LINK_READY] || !value[STATUS_READY]) begin
            fail($sformatf("STATUS reads 0x%h while link_rst_n is low, expected ready 1 and link_ready 0", value));
        end
        link_rst_n = 1'b1;
        wait_link_ready();
        after_link_reset("long link reset");

        // Link resets with a filled FIFO
        build_bank_list(0, 32);
        for (int step = 5; step < 10; step++) begin
            if (!sb.in_frame && !sb.readout_busy) begin
                start_readout();
                wait_frame_started("link reset with a full FIFO");
            end
            phase = core_period_ns * real'(step - 5) / 5.0 + 0.11;
            fill = 1200 + 600 * (step - 5);
            start_traffic(PATTERN_ONE_BANK);
            repeat (fill) @(posedge clk_core);
            pulse_reset(1'b0, 1'b1, phase, ACCESS_LINK_WORD, window_ns);
            wait_link_ready();
            after_link_reset($sformatf("link reset %0d with about %0d words in the FIFO", step, fill / 16));
        end
        wait_readout_done("link reset readouts");
        drain(200);
        quiet_readout("link reset final readout");
        check_counters("link reset end");
    endtask

    // Traffic after a reset
    task automatic after_link_reset(input string when);
        for (int hit = 0; hit < 6; hit++) send(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
        send(trigger_word(15'($urandom)));
        for (int hit = 0; hit < 10; hit++) send(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
        drain(60);
        check_counters(when);
    endtask

    // Reset run
    task automatic run_resets();
        logic [31:0] value;
        int          kind;
        int          access;
        real         phase;
        longint      released;
        wait_ready();
        check_reset_values("power-on reset", 1'b1);

        // Counters cleared by rst_n
        for (int load = 0; load < 12; load++) begin
            reg_write(COUNTER_INDEX, 32'($urandom_range(8191)));
            reg_write(COUNTER_LOAD, 32'($urandom));
        end
        set_acquire(1'b1);
        reg_write(IRQ_ENABLE, 32'h2);
        reg_write(REGION, 32'h0007_0000);
        check_flags_and_irq("irq set before rst_n");
        send(trigger_word(15'd10));
        start_traffic(PATTERN_MIXED);
        repeat (500) @(posedge clk_core);
        pulse_reset(1'b1, 1'b0, 2.5, ACCESS_SPI_WRITE, window_ns);
        wait_ready();
        keep_counter_index = 1'b1;
        check_reset_values("after rst_n in mid-traffic", 1'b1);
        keep_counter_index = 1'b0;
        expect_register(COUNTER_INDEX, "written in the first cycle after rst_n");
        check_counters("after rst_n in mid-traffic");
        quiet_readout("readout after rst_n, all counters 0");

        // Swept resets in mid-traffic
        for (int step = 0; step < 9; step++) begin
            kind = step % 3;
            access = step % 4 == 0 ? ACCESS_LINK_WORD : step % 4 == 1 ? ACCESS_SPI_WRITE : step % 4 == 2 ? ACCESS_READOUT_START : ACCESS_NONE;
            phase = core_period_ns * real'(step) / 9.0;
            set_acquire(1'b1);
            send(trigger_word(15'($urandom)));
            start_traffic(PATTERN_MIXED);
            repeat (300 + $urandom_range(400)) @(posedge clk_core);
            if (step % 2 == 1) begin
                // Write still crossing at the reset
                reg_write(IRQ_ENABLE, 32'($urandom_range(15)));
                #(core_period_ns * real'(step % 5) + 0.7);
            end
            pulse_reset(kind != 1, kind != 0, phase, access, window_ns, 1'b1);
            if (kind != 1) begin
                wait_ready();
                keep_counter_index = access == ACCESS_SPI_WRITE;
                check_reset_values($sformatf("reset step %0d", step), 1'b0);
                keep_counter_index = 1'b0;
            end
            else begin
                wait_link_ready(1'b1);
            end
            if (access == ACCESS_READOUT_START && kind != 1) begin
                check_flags_and_irq("readout start in the first cycle after rst_n");
                clear_flags();
            end
            if (access == ACCESS_SPI_WRITE) begin
                expect_register(COUNTER_INDEX, "write in the first cycle after the reset");
            end
            set_acquire(1'b1);
            after_link_reset($sformatf("reset step %0d (%s)", step, kind == 0 ? "rst_n" : kind == 1 ? "link_rst_n" : "both"));
            wait_readout_done("readout after a link reset");
        end

        // rst_n during a frame
        set_acquire(1'b1);
        send(trigger_word(15'd77));
        for (int hit = 0; hit < 50; hit++) send(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
        drain(60);
        start_readout();
        wait_frame_started("rst_n during a readout");
        repeat (3000) @(posedge clk_core);
        pulse_reset(1'b1, 1'b0, 4.4, ACCESS_NONE, window_ns);
        repeat (20) @(posedge clk_core);
        if (rdo_valid !== 1'b0) fail("rdo_valid is not 0 after rst_n cut a frame");
        wait_ready();
        set_acquire(1'b1);
        after_link_reset("after rst_n during a readout");
        quiet_readout("resets final readout");
        check_counters("resets end");
    endtask

    // Readout run
    task automatic run_readout();
        logic [31:0] status;
        longint      rdo_edges;
        wait_ready();
        standard_setup();
        reg_write(IRQ_ENABLE, 32'h9);

        // Loads and saturation
        foreach (load_index[position]) begin
            reg_write(COUNTER_INDEX, {19'd0, load_index[position]});
            reg_write(COUNTER_LOAD, load_value[position]);
        end
        expect_register(COUNTER_LOAD, "COUNTER_LOAD read");
        set_acquire(1'b1);
        send(trigger_word(15'd50));
        for (int hit = 0; hit < 40; hit++) send(hit_for_counter(load_index[4]));
        for (int hit = 0; hit < 3; hit++) send(hit_for_counter(load_index[5]));
        for (int hit = 0; hit < 15; hit++) send(hit_for_counter(load_index[6]));
        for (int hit = 0; hit < 14; hit++) send(hit_for_counter(load_index[7]));
        for (int hit = 0; hit < 3000; hit++) begin
            if (hit % 150 == 0) send(trigger_word(15'($urandom_range(20000))));
            send(hit_word($urandom_range(15), $urandom_range(15), $urandom_range(31)));
        end
        drain(100);
        set_acquire(1'b0);
        wait_idle();

        // Quiet frame
        start_readout();
        wait_frame_started("first readout");
        reg_read(STATUS, status);
        if (!status[STATUS_READOUT_BUSY]) fail($sformatf("STATUS reads 0x%h during a readout", status));
        start_readout();
        reg_write(COUNTER_LOAD, 32'd5);
        check_flags_and_irq("start and load refused during a readout");
        clear_flags();
        rdo_edges = rdo_clk_edges;
        repeat (1000) @(posedge clk_core);
        rdo_edges = rdo_clk_edges - rdo_edges;
        if (rdo_edges < 999 || rdo_edges > 1001) begin
            fail($sformatf("rdo_clk rose %0d times in 1000 clk_core cycles", rdo_edges));
        end
        wait_readout_done("first readout");
        reg_read(STATUS, status);
        if (status[STATUS_READOUT_BUSY]) fail($sformatf("STATUS reads 0x%h after the frame", status));
        check_flags_and_irq("after the first frame");
        clear_flags();
        check_flags_and_irq("flags cleared");
        reg_read(EVENT_BASE + 7'(HITS_ACCEPTED), status);
        sb.check_values_read(status);

        // Loads refused while acquiring
        set_acquire(1'b1);
        reg_write(COUNTER_LOAD, 32'd6);
        check_flags_and_irq("load while acquiring");
        clear_flags();

        // Frames with traffic
        start_traffic(PATTERN_NEAR_READOUT);
        repeat (500) @(posedge clk_core);
        for (int frame = 0; frame < 2; frame++) begin
            start_readout();
            wait_frame_started("readout with traffic");
            wait_readout_done("readout with traffic");
        end
        stop_traffic();
        drain(1300);
        check_counters("readouts with traffic");
        quiet_readout("readout after traffic");
        check_counters("readout end");
        check_flags_and_irq("readout end");
    endtask

endmodule
