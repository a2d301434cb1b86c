// Flight time. Stage 2 only registers the popped word, because the SRAM leaves too little
// of the cycle for logic. A trigger leaving stage 2 loads the trigger time, and a hit
// leaving it is dropped, discarded or passed on with its flight time, which we subtract in
// the same cycle as the first bin compare.
module tofh_flight_time (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stall,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_probe,
    input  logic        word_contended,
    input  logic        trigger_clear,
    input  logic        acq_enable,
    output logic        hit_valid,
    output logic [14:0] tof,
    output logic [7:0]  hit_x,
    output logic [7:0]  hit_y,
    output logic        hit_probe,
    output logic        hit_contended,
    output logic        trigger_popped,
    output logic        drop_no_trigger,
    output logic        discard_disabled,
    output logic        probe_dropped
);

    logic        held_valid;
    logic [31:0] held_word;
    logic        held_probe;
    logic        held_contended;
    logic        held_trigger;
    logic        held_hit;
    logic [14:0] trigger_time;
    logic        trigger_valid;

    // Stage 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid     <= 1'b0;
            held_probe     <= 1'b0;
            held_contended <= 1'b0;
        end else if (stall) begin
            held_contended <= held_contended || (held_valid && held_probe);
        end else begin
            held_valid     <= word_valid;
            held_probe     <= word_probe;
            held_contended <= word_contended;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_word <= '0;
        end else if (!stall && word_valid) begin
            held_word <= word_data;
        end
    end

    assign held_trigger = held_valid && held_word[31];
    assign held_hit = held_valid && !held_word[31];

    // Trigger time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_time <= '0;
        end else if (!stall && held_trigger) begin
            trigger_time <= held_word[30:16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_valid <= 1'b0;
        end else if (trigger_clear) begin
            trigger_valid <= 1'b0;
        end else if (!stall && held_trigger) begin
            trigger_valid <= 1'b1;
        end
    end

    // Classify
    assign trigger_popped = !stall && held_trigger;
    assign drop_no_trigger = !stall && held_hit && !trigger_valid;
    assign discard_disabled = !stall && held_hit && trigger_valid && !acq_enable;
    assign probe_dropped = held_probe && (trigger_popped || drop_no_trigger || discard_disabled);

    // Hit to stage 3
    assign hit_valid = held_hit && trigger_valid && acq_enable;
    assign tof = held_word[30:16] - trigger_time;
    assign hit_x = held_word[7:0];
    assign hit_y = held_word[15:8];
    assign hit_probe = held_probe;
    assign hit_contended = held_contended;

endmodule
