// Chain of delay cells, which sets the readout clock's delay behind clk_core
module tofh_delay_line #(
    parameter int LONG_STAGES = 2,
    parameter int SHORT_STAGES = 0
) (
    input  logic data_in,
    output logic data_out
);

    localparam int STAGES = LONG_STAGES + SHORT_STAGES;

    logic [STAGES:0] tap;

    assign tap[0] = data_in;

    // Long cells first, then the short ones that trim the total
    for (genvar stage = 0; stage < LONG_STAGES; stage++) begin : g_long
        sg13g2_dlygate4sd3_1 u_cell (
            .A (tap[stage]),
            .X (tap[stage + 1])
        );
    end

    for (genvar stage = LONG_STAGES; stage < STAGES; stage++) begin : g_short
        sg13g2_dlygate4sd1_1 u_cell (
            .A (tap[stage]),
            .X (tap[stage + 1])
        );
    end

    assign data_out = tap[STAGES];

endmodule
