// Bin search over 32 lower edges, one bin bit per stage from 3 to 7. Stage 3 also tests
// tof against edge[0], because the five compares alone cannot tell a hit below edge[0] from
// one in bin 0. The result for edges that are not ascending is whatever the search gives.
module tofh_bin_search (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              stall,
    input  logic [31:0][14:0] edges,
    input  logic              hit_valid,
    input  logic [14:0]       tof,
    input  logic              hit_probe,
    input  logic              hit_contended,
    output logic              search_valid,
    output logic [4:0]        bin,
    output logic              early,
    output logic              search_probe,
    output logic              search_contended,
    output logic              busy
);

    logic [4:0]       valid_stage;
    logic [4:0]       probe_stage;
    logic [4:0]       contended_stage;
    logic [4:0]       early_stage;
    logic [3:0][14:0] tof_stage;
    logic             bin_stage_3;
    logic [1:0]       bin_stage_4;
    logic [2:0]       bin_stage_5;
    logic [3:0]       bin_stage_6;
    logic [4:0]       bin_stage_7;
    logic             bin_bit_4;
    logic             bin_bit_3;
    logic             bin_bit_2;
    logic             bin_bit_1;
    logic             bin_bit_0;
    logic             below_first;

    // Compares
    assign below_first = tof < edges[0];
    assign bin_bit_4 = tof >= edges[16];
    assign bin_bit_3 = tof_stage[0] >= edges[{bin_stage_3, 4'b1000}];
    assign bin_bit_2 = tof_stage[1] >= edges[{bin_stage_4, 3'b100}];
    assign bin_bit_1 = tof_stage[2] >= edges[{bin_stage_5, 2'b10}];
    assign bin_bit_0 = tof_stage[3] >= edges[{bin_stage_6, 1'b1}];

    // Stage flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage     <= '0;
            probe_stage     <= '0;
            contended_stage <= '0;
            early_stage     <= '0;
        end else if (stall) begin
            contended_stage <= contended_stage | (valid_stage & probe_stage);
        end else begin
            valid_stage     <= {valid_stage[3:0], hit_valid};
            probe_stage     <= {probe_stage[3:0], hit_valid && hit_probe};
            contended_stage <= {contended_stage[3:0], hit_valid && hit_contended};
            early_stage     <= {early_stage[3:0], below_first};
        end
    end

    // Flight time and bin bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tof_stage   <= '0;
            bin_stage_3 <= 1'b0;
            bin_stage_4 <= '0;
            bin_stage_5 <= '0;
            bin_stage_6 <= '0;
            bin_stage_7 <= '0;
        end else if (!stall) begin
            tof_stage   <= {tof_stage[2:0], tof};
            bin_stage_3 <= bin_bit_4;
            bin_stage_4 <= {bin_stage_3, bin_bit_3};
            bin_stage_5 <= {bin_stage_4, bin_bit_2};
            bin_stage_6 <= {bin_stage_5, bin_bit_1};
            bin_stage_7 <= {bin_stage_6, bin_bit_0};
        end
    end

    assign search_valid = valid_stage[4];
    assign bin = bin_stage_7;
    assign early = early_stage[4];
    assign search_probe = probe_stage[4];
    assign search_contended = contended_stage[4];
    assign busy = |valid_stage;

endmodule
