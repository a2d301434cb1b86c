// SPI host, mode 0, most significant bit first
`timescale 1ns/1ps

module tofh_spi_host (
    output logic spi_sck,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso
);

    real half_period_ns;
    real gap_ns;
    int  errors;
    bit  check_miso;

    // Edge 40 of a write frame
    event write_edge;

    // miso sampled per edge
    logic miso_at_edge [0:95];

    initial begin
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        half_period_ns = 20.0;
        gap_ns = 100.0;
        errors = 0;
        check_miso = 1'b1;
        for (int index = 0; index < 96; index++) begin
            miso_at_edge[index] = 1'b0;
        end
    end

    // Chip select without a clock, for the power-up pulse of the bench
    task automatic select(input bit selected);
        spi_cs_n = !selected;
    endtask

    // MOSI without a clock, for frames that clk_core clocks in test mode
    task automatic drive_mosi(input bit value);
        spi_mosi = value;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %0t spi: %s", $realtime, message);
    endtask

    // The host samples miso just before it raises spi_sck, so the sample holds
    // the bit that the chip launched on the previous rising edge.
    task automatic frame(input int edges, input logic [95:0] bits_out);
        if (check_miso && spi_miso !== 1'b0) begin
            fail($sformatf("spi_miso is %b between frames", spi_miso));
        end
        spi_cs_n = 1'b0;
        spi_mosi = bits_out[95];
        #(half_period_ns);
        for (int edge_number = 1; edge_number <= edges; edge_number++) begin
            miso_at_edge[edge_number] = spi_miso;
            spi_sck = 1'b1;
            if (edge_number == 40 && bits_out[95]) begin
                -> write_edge;
            end
            #(half_period_ns);
            spi_sck = 1'b0;
            spi_mosi = edge_number < 96 ? bits_out[95 - edge_number] : 1'b0;
            #(half_period_ns);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(gap_ns);
        if (check_miso && spi_miso !== 1'b0) begin
            fail($sformatf("spi_miso is %b after the frame", spi_miso));
        end
    endtask

    task automatic write(input logic [6:0] address, input logic [31:0] value, input int edges = 40);
        frame(edges, {1'b1, address, value, 56'd0});
        if (check_miso) begin
            for (int edge_number = 1; edge_number <= edges; edge_number++) begin
                if (miso_at_edge[edge_number] !== 1'b0) begin
                    fail($sformatf("write of 0x%02h: spi_miso is %b on edge %0d", address, miso_at_edge[edge_number], edge_number));
                end
            end
        end
    endtask

    task automatic read(input logic [6:0] address, output logic [31:0] value, input int edges = 48);
        frame(edges, {1'b0, address, 88'($urandom) << 56 | 88'($urandom) << 24 | 88'($urandom)});
        value = 32'd0;
        for (int bit_number = 0; bit_number < 32; bit_number++) begin
            value[31 - bit_number] = miso_at_edge[17 + bit_number];
        end
        if (check_miso) begin
            for (int edge_number = 1; edge_number <= 16; edge_number++) begin
                if (miso_at_edge[edge_number] !== 1'b0) begin
                    fail($sformatf("read of 0x%02h: spi_miso is %b on edge %0d", address, miso_at_edge[edge_number], edge_number));
                end
            end
            for (int edge_number = 49; edge_number <= edges; edge_number++) begin
                if (miso_at_edge[edge_number] !== 1'b0) begin
                    fail($sformatf("read of 0x%02h: spi_miso is %b on extra edge %0d", address, miso_at_edge[edge_number], edge_number));
                end
            end
        end
    endtask

endmodule
