// Register file in clk_core. An SPI request arrives as a toggle while its
// holding register stays stable, is carried out in the cycle after the toggle
// is seen, and is answered with an acknowledge toggle. A read value waits in
// read_data until the SPI side has loaded it. Until spi_cs_n has been
// seen high after rst_n, requests are acknowledged and ignored and reads
// return zero, so a frame that overlapped the reset has no effect.
module tofh_regfile (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              spi_cs_n,
    input  logic              request_toggle,
    input  logic              request_write,
    input  logic [6:0]        request_address,
    input  logic [31:0]       request_data,
    output logic              acknowledge_toggle,
    output logic [31:0]       read_data,
    output logic              acquire,
    output logic [31:0][14:0] edges,
    output logic [7:0]        x_origin,
    output logic [7:0]        y_origin,
    output logic [2:0]        shift,
    input  logic              idle,
    input  logic              ready,
    input  logic              link_ready,
    output logic              start_readout,
    input  logic              readout_busy,
    input  logic              readout_done,
    output logic              load_request,
    output logic [12:0]       load_index,
    output logic [31:0]       load_value,
    output logic              probe_arm,
    input  logic              probe_popped,
    input  logic              probe_written,
    input  logic              probe_contended,
    input  logic              probe_dropped,
    input  logic [31:0]       drop_link_count,
    input  logic              drop_no_trigger,
    input  logic              drop_early,
    input  logic              drop_region,
    input  logic              discard_disabled,
    input  logic              hit_accepted,
    input  logic              trigger_popped,
    input  logic              pop,
    input  logic              fifo_empty,
    output logic              irq
);

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [6:0] ADDRESS_FLAGS = 7'h03;
    localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
    localparam logic [6:0] ADDRESS_COMMAND = 7'h05;
    localparam logic [6:0] ADDRESS_REGION = 7'h06;
    localparam logic [6:0] ADDRESS_PROBE = 7'h07;
    localparam logic [6:0] ADDRESS_COUNTER_INDEX = 7'h08;
    localparam logic [6:0] ADDRESS_COUNTER_LOAD = 7'h09;
    localparam logic [6:0] ADDRESS_DROP_LINK = 7'h10;
    localparam logic [6:0] ADDRESS_DROP_NO_TRIGGER = 7'h11;
    localparam logic [6:0] ADDRESS_DROP_EARLY = 7'h12;
    localparam logic [6:0] ADDRESS_DROP_REGION = 7'h13;
    localparam logic [6:0] ADDRESS_DISCARD_DISABLED = 7'h14;
    localparam logic [6:0] ADDRESS_HITS_ACCEPTED = 7'h15;
    localparam logic [6:0] ADDRESS_TRIGGERS = 7'h16;
    localparam logic [6:0] ADDRESS_SNAP_CYCLES = 7'h18;
    localparam logic [6:0] ADDRESS_SNAP_POPS = 7'h19;
    localparam logic [6:0] ADDRESS_SNAP_EMPTY = 7'h1A;

    localparam logic [31:0] CHIP_ID = 32'h544F_4648;

    // Request handshake
    logic request_sync;
    logic request_pending;

    tofh_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    assign request_pending = request_sync != acknowledge_toggle;

    // Frame guard after reset
    // The select is delayed by two more stages so that a request toggled
    // just before spi_cs_n rises is always seen before the guard opens.
    logic       select_sync;
    logic [1:0] select_history;
    logic       spi_armed;

    // This synchronizer and the select history keep running during rst_n, so
    // that a host that held spi_cs_n high through the reset may start a frame
    // in the first cycle after it.
    tofh_sync u_select_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (spi_cs_n),
        .data_out (select_sync)
    );

    always_ff @(posedge clk) begin
        select_history <= {select_history[0], select_sync};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_armed <= 1'b0;
        end else if (select_history[1]) begin
            spi_armed <= 1'b1;
        end
    end

    // Write decode
    logic write_strobe;
    logic read_strobe;
    logic guard_open;
    logic write_control;
    logic write_flags;
    logic write_irq_enable;
    logic write_command;
    logic write_region;
    logic write_counter_index;
    logic write_counter_load;
    logic write_edge;
    logic region_valid;
    logic region_taken;
    logic load_taken;
    logic edge_taken;
    logic write_refused;
    logic start_taken;
    logic start_refused;
    logic arm_taken;
    logic snapshot_taken;

    assign write_strobe = request_pending && spi_armed && request_write;
    assign read_strobe = request_pending && spi_armed && !request_write;

    assign guard_open = !acquire && idle;

    assign write_control = write_strobe && request_address == ADDRESS_CONTROL;
    assign write_flags = write_strobe && request_address == ADDRESS_FLAGS;
    assign write_irq_enable = write_strobe && request_address == ADDRESS_IRQ_ENABLE;
    assign write_command = write_strobe && request_address == ADDRESS_COMMAND;
    assign write_region = write_strobe && request_address == ADDRESS_REGION;
    assign write_counter_index = write_strobe && request_address == ADDRESS_COUNTER_INDEX;
    assign write_counter_load = write_strobe && request_address == ADDRESS_COUNTER_LOAD;
    assign write_edge = write_strobe && request_address[6:5] == 2'b01;

    assign region_valid = request_data[18:16] <= 3'd4;
    assign region_taken = write_region && guard_open && region_valid;
    assign load_taken = write_counter_load && guard_open && !readout_busy && ready;
    assign edge_taken = write_edge && guard_open;

    assign write_refused = (write_region && !region_taken)
        || (write_counter_load && !load_taken)
        || (write_edge && !edge_taken);

    assign start_taken = write_command && request_data[0] && !readout_busy && ready;
    assign start_refused = write_command && request_data[0] && !start_taken;
    assign arm_taken = write_command && request_data[1];
    assign snapshot_taken = write_command && request_data[2];

    // Settings
    logic [3:0] irq_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquire <= 1'b0;
            irq_enable <= '0;
            x_origin <= '0;
            y_origin <= '0;
            shift <= '0;
            load_index <= '0;
        end else begin
            if (write_control) begin
                acquire <= request_data[0];
            end

            if (write_irq_enable) begin
                irq_enable <= request_data[3:0];
            end

            if (region_taken) begin
                x_origin <= request_data[7:0];
                y_origin <= request_data[15:8];
                shift <= request_data[18:16];
            end

            if (write_counter_index) begin
                load_index <= request_data[12:0];
            end
        end
    end

    // Bin edges, one gated clock each
    for (genvar edge_index = 0; edge_index < 32; edge_index++) begin : g_edge
        logic        edge_clk;
        logic [14:0] edge_value;

        tofh_clock_gate u_gate (
            .clk         (clk),
            .enable      (edge_taken && request_address[4:0] == edge_index),
            .test_enable (scan_en),
            .gated_clk   (edge_clk)
        );

        always_ff @(posedge edge_clk or negedge rst_n) begin
            if (!rst_n) begin
                edge_value <= '0;
            end else begin
                edge_value <= request_data[14:0];
            end
        end

        assign edges[edge_index] = edge_value;
    end

    // Commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_readout <= 1'b0;
            load_request <= 1'b0;
            probe_arm <= 1'b0;
        end else begin
            start_readout <= start_taken;
            load_request <= load_taken;
            probe_arm <= arm_taken;
        end
    end

    // The holding register stays put until the next frame, well after the
    // readout has taken the value.
    assign load_value = request_data;

    // Event counters
    logic [31:0] drop_no_trigger_count;
    logic [31:0] drop_early_count;
    logic [31:0] drop_region_count;
    logic [31:0] discard_disabled_count;
    logic [31:0] hits_accepted_count;
    logic [31:0] triggers_count;
    logic [31:0] cycle_count;
    logic [31:0] pop_count;
    logic [31:0] empty_count;

    tofh_counter u_drop_no_trigger (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (drop_no_trigger),
        .count     (drop_no_trigger_count)
    );

    tofh_counter u_drop_early (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (drop_early),
        .count     (drop_early_count)
    );

    tofh_counter u_drop_region (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (drop_region),
        .count     (drop_region_count)
    );

    tofh_counter u_discard_disabled (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (discard_disabled),
        .count     (discard_disabled_count)
    );

    tofh_counter u_hits_accepted (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (hit_accepted),
        .count     (hits_accepted_count)
    );

    tofh_counter u_triggers (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (trigger_popped),
        .count     (triggers_count)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 1'b1;
        end
    end

    tofh_counter u_pops (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (pop),
        .count     (pop_count)
    );

    tofh_counter u_empty (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .increment (fifo_empty),
        .count     (empty_count)
    );

    // Snapshot
    logic [31:0] snap_cycles;
    logic [31:0] snap_pops;
    logic [31:0] snap_empty;

    logic snapshot_clk;

    tofh_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_taken),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_cycles <= '0;
            snap_pops <= '0;
            snap_empty <= '0;
        end else begin
            snap_cycles <= cycle_count;
            snap_pops <= pop_count;
            snap_empty <= empty_count;
        end
    end

    // Probe
    logic       probe_running;
    logic [7:0] probe_latency;
    logic       probe_done;
    logic       probe_met_contention;
    logic       probe_was_dropped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_running <= 1'b0;
            probe_latency <= '0;
            probe_done <= 1'b0;
            probe_met_contention <= 1'b0;
            probe_was_dropped <= 1'b0;
        end else if (arm_taken) begin
            probe_running <= 1'b0;
            probe_latency <= '0;
            probe_done <= 1'b0;
            probe_met_contention <= 1'b0;
            probe_was_dropped <= 1'b0;
        end else if (probe_running) begin
            if (!(&probe_latency)) begin
                probe_latency <= probe_latency + 1'b1;
            end

            if (probe_written) begin
                probe_running <= 1'b0;
                probe_done <= 1'b1;
                probe_met_contention <= probe_contended;
            end else if (probe_dropped) begin
                probe_running <= 1'b0;
                probe_done <= 1'b1;
                probe_was_dropped <= 1'b1;
                probe_latency <= '0;
            end
        end else if (probe_popped && !probe_done) begin
            probe_running <= 1'b1;
            probe_latency <= 8'd1;
        end
    end

    // Flags
    logic [3:0]  flags;
    logic [3:0]  flags_set;
    logic [3:0]  flags_clear;
    logic [31:0] drop_link_value;
    logic [31:0] drop_link_previous;

    // The Gray decode ahead of this input is a long XOR chain, so it gets a
    // cycle of its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_link_value <= '0;
            drop_link_previous <= '0;
        end else begin
            drop_link_value <= drop_link_count;
            drop_link_previous <= drop_link_value;
        end
    end

    assign flags_set[0] = readout_done;
    assign flags_set[1] = write_refused;
    assign flags_set[2] = drop_link_value != drop_link_previous;
    assign flags_set[3] = start_refused;

    assign flags_clear = write_flags ? request_data[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= '0;
        end else begin
            flags <= (flags & ~flags_clear) | flags_set;
        end
    end

    // Interrupt
    // irq is timed over two cycles as a level output, so after each change it
    // is held for one more cycle before it may change again.
    logic irq_next;
    logic irq_recent;

    assign irq_next = |(flags & irq_enable);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
            irq_recent <= 1'b0;
        end else if (irq_recent) begin
            irq_recent <= 1'b0;
        end else if (irq_next != irq) begin
            irq <= irq_next;
            irq_recent <= 1'b1;
        end
    end

    // Read
    logic [31:0] register_value;

    always_comb begin
        register_value = '0;
        case (request_address)
            ADDRESS_ID: register_value = CHIP_ID;
            ADDRESS_CONTROL: register_value = {31'd0, acquire};
            ADDRESS_STATUS: register_value = {28'd0, link_ready, readout_busy, ready, idle};
            ADDRESS_FLAGS: register_value = {28'd0, flags};
            ADDRESS_IRQ_ENABLE: register_value = {28'd0, irq_enable};
            ADDRESS_REGION: register_value = {13'd0, shift, y_origin, x_origin};
            ADDRESS_PROBE: register_value = {21'd0, probe_was_dropped, probe_met_contention, probe_done, probe_latency};
            ADDRESS_COUNTER_INDEX: register_value = {19'd0, load_index};
            ADDRESS_DROP_LINK: register_value = drop_link_value;
            ADDRESS_DROP_NO_TRIGGER: register_value = drop_no_trigger_count;
            ADDRESS_DROP_EARLY: register_value = drop_early_count;
            ADDRESS_DROP_REGION: register_value = drop_region_count;
            ADDRESS_DISCARD_DISABLED: register_value = discard_disabled_count;
            ADDRESS_HITS_ACCEPTED: register_value = hits_accepted_count;
            ADDRESS_TRIGGERS: register_value = triggers_count;
            ADDRESS_SNAP_CYCLES: register_value = snap_cycles;
            ADDRESS_SNAP_POPS: register_value = snap_pops;
            ADDRESS_SNAP_EMPTY: register_value = snap_empty;
            default: begin
                if (request_address[6:5] == 2'b01) begin
                    register_value = {17'd0, edges[request_address[4:0]]};
                end
            end
        endcase
    end

    // Acknowledge and read value
    // A request before the guard opens is answered with zero and no action.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_toggle <= 1'b0;
            read_data <= '0;
        end else if (request_pending) begin
            acknowledge_toggle <= request_sync;
            if (read_strobe) begin
                read_data <= register_value;
            end else begin
                read_data <= '0;
            end
        end
    end

endmodule
