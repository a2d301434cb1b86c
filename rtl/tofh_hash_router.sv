// Hash and router. Stage 8 drops early and out-of-region hits and puts the bank and bank
// address of the rest in the launch register. A launch spends one credit of its bank and
// goes to the repeater register of that bank's channel, which drives the four banks of the
// channel. When the launch register's bank has no credit left, stall holds it and every
// stage ahead of it, and the FIFO stops popping.
module tofh_hash_router #(
    parameter int COALESCE_ENTRIES = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            search_valid,
    input  logic [4:0]      bin,
    input  logic            early,
    input  logic            search_probe,
    input  logic            search_contended,
    input  logic [3:0]      superpixel_x,
    input  logic [3:0]      superpixel_y,
    input  logic            in_region,
    input  logic [7:0][1:0] credit_return,
    output logic            stall,
    output logic [7:0]      ev_valid,
    output logic [7:0][9:0] ev_address,
    output logic [7:0]      ev_probe,
    output logic [7:0]      ev_contended,
    output logic            drop_early,
    output logic            drop_region,
    output logic            hit_accepted,
    output logic            probe_dropped,
    output logic            busy
);

    localparam int CREDIT_WIDTH = $clog2(COALESCE_ENTRIES + 1);

    logic                         launch_valid;
    logic [2:0]                   launch_bank;
    logic [9:0]                   launch_address;
    logic                         launch_probe;
    logic                         launch_contended;
    logic [2:0]                   bank;
    logic [9:0]                   address;
    logic                         accept;
    logic                         launch;
    logic [1:0]                   channel_launch;
    logic [1:0][3:0]              repeater_valid;
    logic [1:0][9:0]              repeater_address;
    logic [1:0]                   repeater_probe;
    logic [1:0]                   repeater_contended;
    logic [7:0][1:0]              credit_returned;
    logic [7:0][CREDIT_WIDTH-1:0] credit_count;
    logic [7:0]                   credit_empty;

    // Hash
    assign bank = bin[2:0] ^ superpixel_x[2:0] ^ {superpixel_y[1:0], superpixel_y[2]};
    assign address = {superpixel_y, superpixel_x, bin[4:3]};

    // Drops, early before region
    assign accept = search_valid && !early && in_region;
    assign drop_early = !stall && search_valid && early;
    assign drop_region = !stall && search_valid && !early && !in_region;
    assign probe_dropped = search_probe && (drop_early || drop_region);

    // Launch register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_valid <= 1'b0;
        end else if (!stall) begin
            launch_valid <= accept;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_bank      <= '0;
            launch_address   <= '0;
            launch_probe     <= 1'b0;
            launch_contended <= 1'b0;
        end else if (stall) begin
            launch_contended <= launch_contended || launch_probe;
        end else if (accept) begin
            launch_bank      <= bank;
            launch_address   <= address;
            launch_probe     <= search_probe;
            launch_contended <= search_contended;
        end
    end

    // Stall
    assign stall = launch_valid && credit_empty[launch_bank];
    assign launch = launch_valid && !stall;
    assign hit_accepted = launch;

    // Repeaters, one per channel of four banks
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
        assign channel_launch[channel] = launch && launch_bank[2] == channel[0];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                repeater_valid[channel]     <= '0;
                repeater_probe[channel]     <= 1'b0;
                repeater_contended[channel] <= 1'b0;
            end else begin
                repeater_valid[channel]     <= channel_launch[channel] ? 4'b0001 << launch_bank[1:0] : 4'b0000;
                repeater_probe[channel]     <= channel_launch[channel] && launch_probe;
                repeater_contended[channel] <= channel_launch[channel] && launch_contended;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                repeater_address[channel] <= '0;
            end else if (channel_launch[channel]) begin
                repeater_address[channel] <= launch_address;
            end
        end

        for (genvar lane = 0; lane < 4; lane++) begin : g_bank
            assign ev_valid[4 * channel + lane] = repeater_valid[channel][lane];
            assign ev_address[4 * channel + lane] = repeater_address[channel];
            assign ev_probe[4 * channel + lane] = repeater_probe[channel];
            assign ev_contended[4 * channel + lane] = repeater_contended[channel];
        end
    end

    assign busy = launch_valid || |repeater_valid;

    // Credit return repeaters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_returned <= '0;
        end else begin
            credit_returned <= credit_return;
        end
    end

    // Credits
    for (genvar index = 0; index < 8; index++) begin : g_credit
        logic spend;

        assign spend = launch && launch_bank == index[2:0];
        assign credit_empty[index] = credit_count[index] == '0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                credit_count[index] <= CREDIT_WIDTH'(COALESCE_ENTRIES);
            end else begin
                credit_count[index] <= credit_count[index] - CREDIT_WIDTH'(spend) + CREDIT_WIDTH'(credit_returned[index]);
            end
        end
    end

endmodule
