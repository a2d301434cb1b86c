// Detector link driver on clk_link
`timescale 1ns/1ps

module tofh_link_source (
    input  logic        clk_link,
    output logic        link_valid,
    output logic [31:0] link_data
);

    // Bit 32 of a slot is link_valid. Idle slots carry random data, which the
    // receiver must ignore.
    logic [32:0] slots [$];
    real         drive_delay_ns;
    longint      words_driven;

    initial begin
        link_valid = 1'b0;
        link_data = 32'd0;
        drive_delay_ns = 2.5;
        words_driven = 0;
    end

    function automatic void push(input logic [31:0] word);
        slots.push_back({1'b1, word});
    endfunction

    function automatic void push_idle(input int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            slots.push_back({1'b0, 32'd0});
        end
    endfunction

    function automatic int pending();
        return slots.size();
    endfunction

    function automatic void flush();
        slots.delete();
    endfunction

    // Data change a quarter period after the edge, like a board input delay
    always @(posedge clk_link) begin
        logic [32:0] slot;
        slot = 33'd0;
        if (slots.size() > 0) begin
            slot = slots.pop_front();
        end
        #(drive_delay_ns);
        link_valid = slot[32];
        if (slot[32]) begin
            link_data = slot[31:0];
            words_driven++;
        end
        else begin
            link_data = $urandom;
        end
    end

endmodule
