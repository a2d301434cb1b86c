// Readout output registers and the rdo_clk driver, kept on one clock leaf
//
// The registers launch on the rising edge of clk_core, and rdo_clk rises half
// a cycle later, delayed by the forward path's delay cells. Data therefore
// change 5 ns plus clock-to-output minus that delay after the previous rdo_clk
// edge, which stays inside the 1.0 to 5.0 ns window at both corners. A delay
// in the data path instead cannot meet both, because the delay cells slow
// down 2.3 times from the fast to the slow corner.
module tofh_readout_output #(
    parameter int CLOCK_LONG_STAGES = 3,
    parameter int CLOCK_SHORT_STAGES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        word_valid,
    input  logic [15:0] word_data,
    output logic        rdo_clk,
    output logic        rdo_valid,
    output logic [15:0] rdo_data
);

    // Forwarded clock
    logic clock_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clock_enable <= 1'b0;
        end else begin
            clock_enable <= 1'b1;
        end
    end

    // Unlike the register clock gates, this one stays shut in test mode, so
    // rdo_clk holds still during scan. It would otherwise rise half a shift
    // cycle late, after clk_core's falling edge, against the scan outputs'
    // strobe.
    tofh_clock_forward #(
        .LONG_DELAY_STAGES  (CLOCK_LONG_STAGES),
        .SHORT_DELAY_STAGES (CLOCK_SHORT_STAGES)
    ) u_rdo_clock (
        .clk         (clk),
        .enable      (clock_enable && !test_mode),
        .test_enable (1'b0),
        .clk_out     (rdo_clk)
    );

    // Output registers
    // The rdo_data registers also end the scan chains, so each drives its
    // port with no logic in between.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdo_valid <= 1'b0;
            rdo_data <= '0;
        end else begin
            rdo_valid <= word_valid;
            rdo_data <= word_data;
        end
    end

endmodule
