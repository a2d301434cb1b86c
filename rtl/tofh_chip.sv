// Chip top: one pad per signal, supply pads and the core partition
module tofh_chip (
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
    output wire         rdo_clk,
    output wire         rdo_valid,
    output wire  [15:0] rdo_data,
    output wire         spi_miso,
    output wire         irq
);

    // Pad side of the inputs
    // The pad pin is an inout in the pad model, and a simulator refuses an
    // input port wired straight to it as a write to an input, so each input
    // reaches its pad through a net of its own.
    wire        pad_clk_core;
    wire        pad_rst_n;
    wire        pad_clk_link;
    wire [31:0] pad_link_data;
    wire        pad_link_valid;
    wire        pad_link_rst_n;
    wire        pad_spi_sck;
    wire        pad_spi_cs_n;
    wire        pad_spi_mosi;
    wire        pad_test_mode;
    wire        pad_scan_en;

    assign pad_clk_core = clk_core;
    assign pad_rst_n = rst_n;
    assign pad_clk_link = clk_link;
    assign pad_link_data = link_data;
    assign pad_link_valid = link_valid;
    assign pad_link_rst_n = link_rst_n;
    assign pad_spi_sck = spi_sck;
    assign pad_spi_cs_n = spi_cs_n;
    assign pad_spi_mosi = spi_mosi;
    assign pad_test_mode = test_mode;
    assign pad_scan_en = scan_en;

    // Core side of the pads
    logic        core_clk_core;
    logic        core_rst_n;
    logic        core_clk_link;
    logic [31:0] core_link_data;
    logic        core_link_valid;
    logic        core_link_rst_n;
    logic        core_spi_sck;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_test_mode;
    logic        core_scan_en;
    logic        core_rdo_clk;
    logic        core_rdo_valid;
    logic [15:0] core_rdo_data;
    logic        core_spi_miso;
    logic        core_irq;

    // Core
    tofh_core u_core (
        .clk_core   (core_clk_core),
        .rst_n      (core_rst_n),
        .clk_link   (core_clk_link),
        .link_data  (core_link_data),
        .link_valid (core_link_valid),
        .link_rst_n (core_link_rst_n),
        .spi_sck    (core_spi_sck),
        .spi_cs_n   (core_spi_cs_n),
        .spi_mosi   (core_spi_mosi),
        .test_mode  (core_test_mode),
        .scan_en    (core_scan_en),
        .rdo_clk    (core_rdo_clk),
        .rdo_valid  (core_rdo_valid),
        .rdo_data   (core_rdo_data),
        .spi_miso   (core_spi_miso),
        .irq        (core_irq)
    );

    // Input pads
    sg13g2_IOPadIn u_pad_clk_core (
        .pad   (pad_clk_core),
        .p2c   (core_clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad   (pad_rst_n),
        .p2c   (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_clk_link (
        .pad   (pad_clk_link),
        .p2c   (core_clk_link)
    );

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_pad_link_data
        sg13g2_IOPadIn u_pad (
            .pad   (pad_link_data[bit_index]),
            .p2c   (core_link_data[bit_index])
        );
    end

    sg13g2_IOPadIn u_pad_link_valid (
        .pad   (pad_link_valid),
        .p2c   (core_link_valid)
    );

    sg13g2_IOPadIn u_pad_link_rst_n (
        .pad   (pad_link_rst_n),
        .p2c   (core_link_rst_n)
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad   (pad_spi_sck),
        .p2c   (core_spi_sck)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad   (pad_spi_cs_n),
        .p2c   (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad   (pad_spi_mosi),
        .p2c   (core_spi_mosi)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad   (pad_test_mode),
        .p2c   (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad   (pad_scan_en),
        .p2c   (core_scan_en)
    );

    // Output pads
    // Every output drives 10 pF on the board, hence the 30 mA pad throughout.
    sg13g2_IOPadOut30mA u_pad_rdo_clk (
        .pad   (rdo_clk),
        .c2p   (core_rdo_clk)
    );

    sg13g2_IOPadOut30mA u_pad_rdo_valid (
        .pad   (rdo_valid),
        .c2p   (core_rdo_valid)
    );

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_rdo_data
        sg13g2_IOPadOut30mA u_pad (
            .pad   (rdo_data[bit_index]),
            .c2p   (core_rdo_data[bit_index])
        );
    end

    sg13g2_IOPadOut30mA u_pad_spi_miso (
        .pad   (spi_miso),
        .c2p   (core_spi_miso)
    );

    sg13g2_IOPadOut30mA u_pad_irq (
        .pad   (irq),
        .c2p   (core_irq)
    );

    // Supply pads, one of each kind per side
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();

    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();

    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

endmodule
