// 32-bit event counter, wraps modulo 2**32
// The increment is registered first, so a late pulse from far away sees only
// one flop, and the counter itself runs on a clock gated by that register.
module tofh_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        increment,
    output logic [31:0] count
);

    logic increment_q;
    logic counter_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment_q <= 1'b0;
        end else begin
            increment_q <= increment;
        end
    end

    tofh_clock_gate u_gate (
        .clk         (clk),
        .enable      (increment_q),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count + 1'b1;
        end
    end

endmodule
