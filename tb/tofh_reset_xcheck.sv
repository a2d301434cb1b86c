// Four-state reset check of tofh_core: no control is unknown after reset
`timescale 1ns/1ps

module tofh_reset_xcheck;

    parameter real CORE_PERIOD = 10.0;
    parameter real LINK_PERIOD = 10.0;
    parameter real LINK_PHASE = 3.3;
    parameter int PRE_CYCLES = 4;
    parameter int RESET_CYCLES = 8;
    parameter int RESET_SETTLE_CYCLES = 1;
    parameter int RUN_CYCLES = 1100;

    logic        clk_core = 1'b0;
    logic        clk_link = 1'b0;
    logic        rst_n;
    logic        link_rst_n;
    logic [31:0] link_data;
    logic        link_valid;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        test_mode;
    logic        scan_en;
    wire         rdo_clk;
    wire         rdo_valid;
    wire  [15:0] rdo_data;
    wire         spi_miso;
    wire         irq;

    tofh_core dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_link   (clk_link),
        .link_data  (link_data),
        .link_valid (link_valid),
        .link_rst_n (link_rst_n),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .rdo_clk    (rdo_clk),
        .rdo_valid  (rdo_valid),
        .rdo_data   (rdo_data),
        .spi_miso   (spi_miso),
        .irq        (irq)
    );

    // Controls to watch, written for each netlist by the check's script
    tofh_reset_xcheck_controls controls ();

    // Clocks
    // clk_link runs at its own phase, as the two clocks are asynchronous.
    always #(CORE_PERIOD / 2) clk_core = !clk_core;

    initial begin
        #(LINK_PHASE);
        forever #(LINK_PERIOD / 2) clk_link = !clk_link;
    end

    // Results per control
    int      samples;
    int      unknown_samples [string];
    realtime first_unknown [string];
    string   first_window [string];
    int      wrong_samples [string];
    realtime first_wrong [string];
    bit      seen_one [string];
    string   window;

    function automatic void note_unknown(string name);
        if (!unknown_samples.exists(name)) begin
            unknown_samples[name] = 0;
            first_unknown[name] = $realtime;
            first_window[name] = window;
        end
        unknown_samples[name]++;
    endfunction

    function automatic void check_known(string name, logic [63:0] value);
        if ($isunknown(value)) begin
            note_unknown(name);
        end else if (value != 0) begin
            seen_one[name] = 1'b1;
        end
    endfunction

    // Outputs whose value during and after reset the specification gives
    function automatic void check_zero(string name, logic [63:0] value);
        if ($isunknown(value)) begin
            note_unknown(name);
        end else if (value != 0) begin
            if (!wrong_samples.exists(name)) begin
                wrong_samples[name] = 0;
                first_wrong[name] = $realtime;
            end
            wrong_samples[name]++;
        end
    endfunction

    // An address matters only while its port is enabled.
    function automatic void check_known_when(string name, logic enable, logic [63:0] value);
        if (enable === 1'b1) begin
            check_known(name, value);
        end
    endfunction

    // Outputs
    // During reset every output is 0 and rdo_clk is held low. Afterwards
    // rdo_clk runs, and the others stay 0 while no frame is read, no flag
    // is enabled onto irq and spi_cs_n is high.
    function automatic void sample_ports();
        check_zero("irq", irq);
        check_zero("rdo_valid", rdo_valid);
        check_zero("rdo_data", rdo_data);
        check_zero("spi_miso", spi_miso);
        if (window == "reset") begin
            check_zero("rdo_clk", rdo_clk);
        end else begin
            check_known("rdo_clk", rdo_clk);
        end
    endfunction

    // Stimulus
    // Every input but the resets sits at its idle value. spi_sck stays
    // low, which the specification allows during and after reset.
    int core_cycle;
    int link_edges;
    int release_cycle;

    always @(posedge clk_core) core_cycle++;
    always @(posedge clk_link) link_edges++;

    initial begin
        link_data = '0;
        link_valid = 1'b0;
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        rst_n = 1'b1;
        link_rst_n = 1'b1;
        window = "";
        release_cycle = -1;

        // Both resets asserted off the clock edges, from the unknown state
        // The design's own assertions are held off until the reset has
        // reached every register, because they fail on unknown state.
        $assertoff;
        repeat (PRE_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD * 0.3);
        rst_n = 1'b0;
        link_rst_n = 1'b0;
        core_cycle = 0;
        link_edges = 0;
        $display("XCHECK reset asserted at %0.1f ns", $realtime);
        fork
            #(CORE_PERIOD / 2) $asserton;
        join_none

        // The specification's minimum: that many rising edges of each clock
        wait (core_cycle >= RESET_CYCLES && link_edges >= RESET_CYCLES);
        #(CORE_PERIOD * 0.3);
        rst_n = 1'b1;
        link_rst_n = 1'b1;
        release_cycle = core_cycle;
        $display("XCHECK reset released at %0.1f ns after %0d clk_core and %0d clk_link edges",
                 $realtime, core_cycle, link_edges);

        repeat (RUN_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 2);
        report();
        $finish;
    end

    // Sampling
    // Two samples a cycle, a quarter period after each edge of clk_core,
    // so that clock pins are seen at both levels and registers have
    // switched. Sampling starts a few cycles into the reset, once the
    // clock gates' latches have seen a clock edge.
    task automatic sample();
        if (release_cycle < 0 && rst_n === 1'b0 && core_cycle >= RESET_SETTLE_CYCLES) begin
            window = "reset";
        end else if (release_cycle >= 0) begin
            window = "run";
        end else begin
            return;
        end
        sample_ports();
        controls.sample_internal();
        samples++;
    endtask

    always @(posedge clk_core) begin
        #(CORE_PERIOD / 4);
        sample();
    end

    always @(negedge clk_core) begin
        #(CORE_PERIOD / 4);
        sample();
    end

    // Counter clear
    // The core clears every counter after rst_n, with the SRAM write
    // enables active, before it reports ready.
    int ready_cycle = -1;

    always @(posedge clk_core) begin
        if (release_cycle >= 0 && ready_cycle < 0 && dut.all_banks_ready === 1'b1) begin
            ready_cycle = core_cycle - release_cycle;
        end
    end

    function automatic bit has_slash(string name);
        for (int index = 0; index < name.len(); index++) begin
            if (name[index] == "/") begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void report();
        int failures;
        failures = 0;
        $display("XCHECK sampled from clk_core cycle %0d of the reset to cycle %0d after the release",
                 RESET_SETTLE_CYCLES, RUN_CYCLES);
        $display("XCHECK 5 outputs and %0d internal controls over %0d samples, %0d of them 1 at least once",
                 controls.count, samples, seen_one.num());
        // Outputs first, then the internal pins, whose names hold a slash
        for (int internal = 0; internal < 2; internal++) begin
            foreach (unknown_samples[name]) begin
                if (has_slash(name) == internal) begin
                    $display("XCHECK unknown %s: %0d samples from %0.1f ns (%s)",
                             name, unknown_samples[name], first_unknown[name], first_window[name]);
                    failures++;
                end
            end
        end
        foreach (wrong_samples[name]) begin
            $display("XCHECK not zero %s: %0d samples from %0.1f ns", name, wrong_samples[name], first_wrong[name]);
            failures++;
        end
        if (ready_cycle < 0) begin
            $display("XCHECK not ready: the counters were not cleared within %0d cycles", RUN_CYCLES);
            failures++;
        end else begin
            $display("XCHECK counters cleared, ready %0d cycles after the release", ready_cycle);
        end
        $display("XCHECK done, %0d failing controls", failures);
        if (failures != 0) begin
            $error("%0d controls unknown or wrong after reset", failures);
        end
    endfunction

endmodule
