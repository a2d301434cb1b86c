// Link receiver: pad registers, write or refuse, and the dropped-word count
module tofh_link_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_reset,
    input  logic [31:0] link_data,
    input  logic        link_valid,
    input  logic        write_ready,
    input  logic        fifo_full,
    output logic        write_enable,
    output logic [31:0] write_data,
    output logic [31:0] drop_count_gray,
    output logic        receiver_ready
);

    logic [31:0] input_data;
    logic        input_valid;
    logic        ready;
    logic        offered;
    logic        is_trigger;
    logic        refuse;
    logic        trigger_refused;
    logic [31:0] drop_count;
    logic [31:0] drop_count_next;

    // Pad registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_data  <= '0;
            input_valid <= 1'b0;
        end else begin
            input_data  <= link_data;
            input_valid <= link_valid;
        end
    end

    // Write or refuse
    // A word captured while not ready is ignored here rather than cleared in the
    // pad register, so that nothing sits between the pads and the flops.
    assign ready = write_ready && !link_reset;
    assign offered = input_valid && ready;
    assign is_trigger = input_data[31];
    assign refuse = offered && (fifo_full || (!is_trigger && trigger_refused));
    assign write_enable = offered && !refuse;
    assign write_data = input_data;

    // Refused trigger state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_refused <= 1'b0;
        end else if (link_reset) begin
            trigger_refused <= 1'b0;
        end else if (offered && is_trigger) begin
            trigger_refused <= fifo_full;
        end
    end

    // Dropped-word count
    assign drop_count_next = drop_count + 32'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count      <= '0;
            drop_count_gray <= '0;
        end else if (refuse) begin
            drop_count      <= drop_count_next;
            drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
        end
    end

    // Ready for status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiver_ready <= 1'b0;
        end else begin
            receiver_ready <= ready;
        end
    end

endmodule
