// Chain of delay cells, which sets the readout clock's delay behind clk_core
module tofh_delay_line #(
    parameter int STAGES = 2
) (
    input  logic data_in,
    output logic data_out
);

    logic [STAGES:0] tap;

    assign tap[0] = data_in;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        sg13g2_dlygate4sd3_1 u_cell (
            .A (tap[stage]),
            .X (tap[stage + 1])
        );
    end

    assign data_out = tap[STAGES];

endmodule
