// Superpixel position and region check, formed in stage 3 and carried to stage 7
module tofh_superpixel (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       stall,
    input  logic [7:0] hit_x,
    input  logic [7:0] hit_y,
    input  logic [7:0] x_origin,
    input  logic [7:0] y_origin,
    input  logic [2:0] shift,
    output logic [3:0] superpixel_x,
    output logic [3:0] superpixel_y,
    output logic       in_region
);

    logic [8:0]      offset_x;
    logic [8:0]      offset_y;
    logic [7:0]      shifted_x;
    logic [7:0]      shifted_y;
    logic            in_region_next;
    logic [4:0][3:0] x_stage;
    logic [4:0][3:0] y_stage;
    logic [4:0]      in_region_stage;

    // Offset, shift and range
    assign offset_x = {1'b0, hit_x} - {1'b0, x_origin};
    assign offset_y = {1'b0, hit_y} - {1'b0, y_origin};
    assign shifted_x = offset_x[7:0] >> shift;
    assign shifted_y = offset_y[7:0] >> shift;
    assign in_region_next = !offset_x[8] && !offset_y[8] && shifted_x[7:4] == 4'd0 && shifted_y[7:4] == 4'd0;

    // Stages 3 to 7
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_stage         <= '0;
            y_stage         <= '0;
            in_region_stage <= '0;
        end else if (!stall) begin
            x_stage         <= {x_stage[3:0], shifted_x[3:0]};
            y_stage         <= {y_stage[3:0], shifted_y[3:0]};
            in_region_stage <= {in_region_stage[3:0], in_region_next};
        end
    end

    assign superpixel_x = x_stage[4];
    assign superpixel_y = y_stage[4];
    assign in_region = in_region_stage[4];

endmodule
