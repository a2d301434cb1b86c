// SPI target, mode 0. The edge counter, shift register and MISO register are
// cleared while spi_cs_n is high. Edge 8 latches the command into the holding
// register and toggles the request for a read, and edge 40 latches the data
// and toggles it for a write. A read loads MISO on edge 16 once the
// acknowledge from the register file is back.
module tofh_spi_target (
    input  logic        spi_sck,
    input  logic        frame_rst_n,
    input  logic        rst_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        request_toggle,
    output logic        request_write,
    output logic [6:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge_toggle,
    input  logic [31:0] read_data
);

    // Frame state
    logic [5:0]  edge_count;
    logic [31:0] shift_data;
    logic [31:0] miso_shift;
    logic        command_edge;
    logic        miso_edge;
    logic        data_edge;
    logic        acknowledge_sync;
    logic        read_load;

    assign command_edge = edge_count == 6'd7;
    assign miso_edge = edge_count == 6'd15;
    assign data_edge = edge_count == 6'd39;

    // A read frame whose acknowledge has not come back by edge 16 sends zero.
    assign read_load = miso_edge && !request_write && acknowledge_sync == request_toggle;

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            edge_count <= '0;
            shift_data <= '0;
            miso_shift <= '0;
        end else begin
            if (!(&edge_count)) begin
                edge_count <= edge_count + 1'b1;
            end

            shift_data <= {shift_data[30:0], spi_mosi};

            if (read_load) begin
                miso_shift <= read_data;
            end else begin
                miso_shift <= {miso_shift[30:0], 1'b0};
            end
        end
    end

    assign spi_miso = miso_shift[31];

    // Holding register and request
    always_ff @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else begin
            if (command_edge) begin
                request_write <= shift_data[6];
                request_address <= {shift_data[5:0], spi_mosi};
            end

            if (command_edge && !shift_data[6]) begin
                request_toggle <= !request_toggle;
            end

            if (data_edge && request_write) begin
                request_data <= {shift_data[30:0], spi_mosi};
                request_toggle <= !request_toggle;
            end
        end
    end

    // Acknowledge
    tofh_sync u_acknowledge_sync (
        .clk      (spi_sck),
        .rst_n    (rst_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

endmodule
