// Forwarded readout clock: inverted clk_core through a clock gate and delay cells
module tofh_clock_forward #(
    parameter int LONG_DELAY_STAGES = 3,
    parameter int SHORT_DELAY_STAGES = 1
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic clk_out
);

    logic clk_inverted;
    logic clk_gated;

    sg13g2_inv_2 u_invert (
        .A (clk),
        .Y (clk_inverted)
    );

    tofh_clock_gate u_gate (
        .clk         (clk_inverted),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (clk_gated)
    );

    tofh_delay_line #(
        .LONG_STAGES  (LONG_DELAY_STAGES),
        .SHORT_STAGES (SHORT_DELAY_STAGES)
    ) u_delay (
        .data_in  (clk_gated),
        .data_out (clk_out)
    );

endmodule
