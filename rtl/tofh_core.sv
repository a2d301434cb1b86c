// Core partition top
module tofh_core #(
    parameter int COALESCE_ENTRIES = 16
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        clk_link,
    input  logic [31:0] link_data,
    input  logic        link_valid,
    input  logic        link_rst_n,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        rdo_clk,
    output logic        rdo_valid,
    output logic [15:0] rdo_data,
    output logic        spi_miso,
    output logic        irq
);

    // Clocks and resets
    logic clk_link_int;
    logic spi_sck_int;
    logic core_rst_n;
    logic link_domain_rst_n;
    logic spi_rst_n;
    logic spi_frame_rst_n;
    logic link_reset_link;
    logic link_reset_core;

    tofh_clock_reset u_clock_reset (
        .clk_core          (clk_core),
        .clk_link          (clk_link),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .rst_n             (rst_n),
        .link_rst_n        (link_rst_n),
        .test_mode         (test_mode),
        .clk_link_int      (clk_link_int),
        .spi_sck_int       (spi_sck_int),
        .core_rst_n        (core_rst_n),
        .link_domain_rst_n (link_domain_rst_n),
        .spi_rst_n         (spi_rst_n),
        .spi_frame_rst_n   (spi_frame_rst_n),
        .link_reset_link   (link_reset_link),
        .link_reset_core   (link_reset_core)
    );

    // Link receiver
    logic        fifo_write_enable;
    logic [31:0] fifo_write_data;
    logic        fifo_full;
    logic        fifo_write_ready;
    logic [31:0] drop_count_gray;
    logic        receiver_ready;

    tofh_link_rx u_link_rx (
        .clk             (clk_link_int),
        .rst_n           (link_domain_rst_n),
        .link_reset      (link_reset_link),
        .link_data       (link_data),
        .link_valid      (link_valid),
        .write_ready     (fifo_write_ready),
        .fifo_full       (fifo_full),
        .write_enable    (fifo_write_enable),
        .write_data      (fifo_write_data),
        .drop_count_gray (drop_count_gray),
        .receiver_ready  (receiver_ready)
    );

    // Event FIFO
    logic        all_banks_ready;
    logic        stall;
    logic        probe_arm;
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_probe;
    logic        word_contended;
    logic        pop;
    logic        fifo_empty;
    logic        probe_popped;
    logic        trigger_clear;
    logic        fifo_read_ready;
    logic [31:0] drop_link_count;
    logic        link_ready;

    tofh_event_fifo u_event_fifo (
        .write_clk       (clk_link_int),
        .write_rst_n     (link_domain_rst_n),
        .write_enable    (fifo_write_enable),
        .write_data      (fifo_write_data),
        .fifo_full       (fifo_full),
        .write_ready     (fifo_write_ready),
        .drop_count_gray (drop_count_gray),
        .receiver_ready  (receiver_ready),
        .read_clk        (clk_core),
        .read_rst_n      (core_rst_n),
        .link_reset_core (link_reset_core),
        .pop_allow       (all_banks_ready),
        .stall           (stall),
        .probe_arm       (probe_arm),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_probe      (word_probe),
        .word_contended  (word_contended),
        .pop             (pop),
        .fifo_empty      (fifo_empty),
        .probe_popped    (probe_popped),
        .trigger_clear   (trigger_clear),
        .read_ready      (fifo_read_ready),
        .drop_count      (drop_link_count),
        .link_ready      (link_ready)
    );

    // Front end
    logic              acquire;
    logic [31:0][14:0] edges;
    logic [7:0]        x_origin;
    logic [7:0]        y_origin;
    logic [2:0]        shift;
    logic [7:0]        ev_valid;
    logic [7:0][9:0]   ev_address;
    logic [7:0]        ev_probe;
    logic [7:0]        ev_contended;
    logic [7:0][1:0]   credit_return;
    logic              trigger_popped;
    logic              drop_no_trigger;
    logic              discard_disabled;
    logic              drop_early;
    logic              drop_region;
    logic              hit_accepted;
    logic              front_busy;
    logic              probe_dropped;

    tofh_front_end #(
        .COALESCE_ENTRIES (COALESCE_ENTRIES)
    ) u_front_end (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_probe       (word_probe),
        .word_contended   (word_contended),
        .trigger_clear    (trigger_clear),
        .acq_enable       (acquire),
        .edges            (edges),
        .x_origin         (x_origin),
        .y_origin         (y_origin),
        .shift            (shift),
        .stall            (stall),
        .ev_valid         (ev_valid),
        .ev_address       (ev_address),
        .ev_probe         (ev_probe),
        .ev_contended     (ev_contended),
        .credit_return    (credit_return),
        .trigger_popped   (trigger_popped),
        .drop_no_trigger  (drop_no_trigger),
        .discard_disabled (discard_disabled),
        .drop_early       (drop_early),
        .drop_region      (drop_region),
        .hit_accepted     (hit_accepted),
        .front_busy       (front_busy),
        .probe_dropped    (probe_dropped)
    );

    // Counter banks
    logic [7:0]       op_valid;
    logic             op_load;
    logic [9:0]       op_address;
    logic [31:0]      op_value;
    logic [7:0]       clear_valid;
    logic [7:0][31:0] clear_data;
    logic [7:0]       bank_ready;
    logic [7:0]       bank_busy;
    logic [7:0]       bank_probe_written;
    logic [7:0]       bank_probe_contended;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        tofh_bank #(
            .COALESCE_ENTRIES (COALESCE_ENTRIES)
        ) u_bank (
            .clk             (clk_core),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .ev_valid        (ev_valid[bank]),
            .ev_address      (ev_address[bank]),
            .ev_probe        (ev_probe[bank]),
            .ev_contended    (ev_contended[bank]),
            .credit_return   (credit_return[bank]),
            .op_valid        (op_valid[bank]),
            .op_load         (op_load),
            .op_address      (op_address),
            .op_value        (op_value),
            .clear_valid     (clear_valid[bank]),
            .clear_data      (clear_data[bank]),
            .ready           (bank_ready[bank]),
            .busy            (bank_busy[bank]),
            .probe_written   (bank_probe_written[bank]),
            .probe_contended (bank_probe_contended[bank])
        );
    end

    // Readout
    logic        start_readout;
    logic        readout_busy;
    logic        readout_done;
    logic        load_request;
    logic [12:0] load_index;
    logic [31:0] load_value;

    tofh_readout u_readout (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .start        (start_readout),
        .busy         (readout_busy),
        .done         (readout_done),
        .load_request (load_request),
        .load_index   (load_index),
        .load_value   (load_value),
        .op_valid     (op_valid),
        .op_load      (op_load),
        .op_address   (op_address),
        .op_value     (op_value),
        .clear_valid  (clear_valid),
        .clear_data   (clear_data),
        .rdo_clk      (rdo_clk),
        .rdo_valid    (rdo_valid),
        .rdo_data     (rdo_data)
    );

    // SPI target
    logic        request_toggle;
    logic        request_write;
    logic [6:0]  request_address;
    logic [31:0] request_data;
    logic        acknowledge_toggle;
    logic [31:0] register_read_data;

    tofh_spi_target u_spi_target (
        .spi_sck            (spi_sck_int),
        .frame_rst_n        (spi_frame_rst_n),
        .rst_n              (spi_rst_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .read_data          (register_read_data)
    );

    // Status
    // Bank status crosses the die, so it is registered once here before the
    // FIFO pop logic and the register file use it.
    logic idle;
    logic probe_written;
    logic probe_contended;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            all_banks_ready <= 1'b0;
            idle <= 1'b0;
        end else begin
            all_banks_ready <= &bank_ready;
            idle <= !acquire && !front_busy && !(|bank_busy);
        end
    end

    assign probe_written = |bank_probe_written;
    assign probe_contended = |(bank_probe_written & bank_probe_contended);

    // Register file
    tofh_regfile u_regfile (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .spi_cs_n           (spi_cs_n),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .read_data          (register_read_data),
        .acquire            (acquire),
        .edges              (edges),
        .x_origin           (x_origin),
        .y_origin           (y_origin),
        .shift              (shift),
        .idle               (idle),
        .ready              (all_banks_ready),
        .link_ready         (link_ready),
        .start_readout      (start_readout),
        .readout_busy       (readout_busy),
        .readout_done       (readout_done),
        .load_request       (load_request),
        .load_index         (load_index),
        .load_value         (load_value),
        .probe_arm          (probe_arm),
        .probe_popped       (probe_popped),
        .probe_written      (probe_written),
        .probe_contended    (probe_contended),
        .probe_dropped      (probe_dropped),
        .drop_link_count    (drop_link_count),
        .drop_no_trigger    (drop_no_trigger),
        .drop_early         (drop_early),
        .drop_region        (drop_region),
        .discard_disabled   (discard_disabled),
        .hit_accepted       (hit_accepted),
        .trigger_popped     (trigger_popped),
        .pop                (pop),
        .fifo_empty         (fifo_empty),
        .irq                (irq)
    );

endmodule
