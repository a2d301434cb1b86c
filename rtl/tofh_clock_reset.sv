// Test clock selection, reset synchronizers and the link reset crossings
module tofh_clock_reset (
    input  logic clk_core,
    input  logic clk_link,
    input  logic spi_sck,
    input  logic spi_cs_n,
    input  logic rst_n,
    input  logic link_rst_n,
    input  logic test_mode,
    output logic clk_link_int,
    output logic spi_sck_int,
    output logic core_rst_n,
    output logic link_domain_rst_n,
    output logic spi_rst_n,
    output logic spi_frame_rst_n,
    output logic link_reset_link,
    output logic link_reset_core
);

    // Test clocks
    tofh_clock_mux u_link_clock_mux (
        .functional_clk (clk_link),
        .test_clk       (clk_core),
        .select         (test_mode),
        .clk_out        (clk_link_int)
    );

    tofh_clock_mux u_spi_clock_mux (
        .functional_clk (spi_sck),
        .test_clk       (clk_core),
        .select         (test_mode),
        .clk_out        (spi_sck_int)
    );

    // Domain resets
    tofh_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    tofh_reset_sync u_link_reset_sync (
        .clk       (clk_link_int),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_out_n (link_domain_rst_n)
    );

    // spi_sck runs only during a frame, so this one releases on the first
    // two edges of the first frame after rst_n.
    tofh_reset_sync u_spi_reset_sync (
        .clk       (spi_sck_int),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_out_n (spi_rst_n)
    );

    // Frame clear
    // The SPI shift register and edge counter are cleared while spi_cs_n is
    // high, so a frame never waits for spi_sck edges to leave reset. In test
    // mode rst_n takes over to keep spi_cs_n off the scan flops.
    logic frame_clear_n;

    assign frame_clear_n = rst_n && !spi_cs_n;

    tofh_reset_mux u_frame_reset_mux (
        .functional_rst_n (frame_clear_n),
        .test_rst_n       (rst_n),
        .select           (test_mode),
        .rst_out_n        (spi_frame_rst_n)
    );

    // Link reset into each clock
    logic link_rst_n_link;
    logic link_rst_n_core;

    tofh_sync u_link_rst_sync_link (
        .clk      (clk_link_int),
        .rst_n    (link_domain_rst_n),
        .data_in  (link_rst_n),
        .data_out (link_rst_n_link)
    );

    tofh_sync u_link_rst_sync_core (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .data_in  (link_rst_n),
        .data_out (link_rst_n_core)
    );

    assign link_reset_link = !link_rst_n_link;
    assign link_reset_core = !link_rst_n_core;

endmodule
