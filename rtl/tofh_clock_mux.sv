// Test clock select: select = 1 passes test_clk
module tofh_clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic select,
    output logic clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (functional_clk),
        .A1 (test_clk),
        .S  (select),
        .X  (clk_out)
    );

endmodule
