// Gray-coded bus into another clock, one synchronizer per bit
module tofh_gray_sync #(
    parameter int WIDTH = 10
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] gray_in,
    output logic [WIDTH-1:0] gray_out
);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        tofh_sync u_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (gray_in[index]),
            .data_out (gray_out[index])
        );
    end

endmodule
