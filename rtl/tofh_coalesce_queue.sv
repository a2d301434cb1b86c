// Coalescing queue in front of one counter bank. An arriving event adds one
// to the waiting entry with its address, or takes a new entry at the tail, or
// goes straight to the issue register when the queue is empty and the slot is
// free. Entries leave oldest first whenever the slot is free, and every event
// or entry that stops occupying the queue returns one credit to the router.
module tofh_coalesce_queue #(
    parameter int ENTRIES = 8,
    parameter int COUNT_WIDTH = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   ev_valid,
    input  logic [9:0]             ev_address,
    input  logic                   ev_probe,
    input  logic                   ev_contended,
    input  logic                   slot_free,
    output logic                   issue_valid,
    output logic [9:0]             issue_address,
    output logic [COUNT_WIDTH-1:0] issue_count,
    output logic                   issue_probe,
    output logic                   issue_contended,
    output logic [1:0]             credit_return,
    output logic                   pending
);

    localparam int POINTER_WIDTH = $clog2(ENTRIES);
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);

    logic [ENTRIES-1:0]       entry_valid;
    logic [9:0]               entry_address [ENTRIES];
    logic [COUNT_WIDTH-1:0]   entry_count [ENTRIES];
    logic [ENTRIES-1:0]       entry_probe;
    logic [POINTER_WIDTH-1:0] head;
    logic [POINTER_WIDTH-1:0] tail;

    logic               empty;
    logic               leave;
    logic               bypass;
    logic               merge;
    logic               allocate;
    logic [ENTRIES-1:0] at_head;
    logic [ENTRIES-1:0] at_tail;
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] entry_enable;

    // Merge, allocate or bypass
    assign empty = ~|entry_valid;
    assign leave = slot_free && !empty;
    assign bypass = slot_free && empty && ev_valid;

    always_comb begin
        for (int index = 0; index < ENTRIES; index++) begin
            at_head[index] = head == POINTER_WIDTH'(index);
            at_tail[index] = tail == POINTER_WIDTH'(index);
        end
    end

    // The head entry is not matched in the cycle it leaves, so the event then
    // takes a new entry and both are counted.
    always_comb begin
        for (int index = 0; index < ENTRIES; index++) begin
            match[index] = ev_valid
                && entry_valid[index]
                && !(leave && at_head[index])
                && entry_address[index] == ev_address;
        end
    end

    assign merge = |match;
    assign allocate = ev_valid && !merge && !bypass;
    assign entry_enable = match | ({ENTRIES{allocate}} & at_tail);

    // Offer to the issue register
    // An op from an entry always counts as contended, because it either
    // waited behind another op or merged, so entries keep no contended flag.
    always_comb begin
        issue_valid = leave || bypass;
        if (leave) begin
            issue_address = entry_address[head];
            issue_count = entry_count[head];
            issue_probe = entry_probe[head];
            issue_contended = 1'b1;
        end else begin
            issue_address = ev_address;
            issue_count = COUNT_WIDTH'(1);
            issue_probe = ev_probe;
            issue_contended = ev_contended;
        end
    end

    assign pending = !empty;

    // Valid bits and pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            head <= '0;
            tail <= '0;
        end else begin
            entry_valid <= (entry_valid & ~({ENTRIES{leave}} & at_head))
                | ({ENTRIES{allocate}} & at_tail);

            if (leave) begin
                head <= (head == LAST_ENTRY) ? '0 : head + 1'b1;
            end

            if (allocate) begin
                tail <= (tail == LAST_ENTRY) ? '0 : tail + 1'b1;
            end
        end
    end

    // Entry payloads
    // The address reloads on a merge as well, with the value it already
    // holds, so it needs no hold mux behind its clock gate.
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic                   entry_clk;
        logic [9:0]             address;
        logic [COUNT_WIDTH-1:0] count;
        logic                   probe;

        tofh_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (entry_enable[index]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                address <= '0;
                count <= '0;
                probe <= 1'b0;
            end else begin
                address <= ev_address;
                if (match[index]) begin
                    count <= count + 1'b1;
                    probe <= probe || ev_probe;
                end else begin
                    count <= COUNT_WIDTH'(1);
                    probe <= ev_probe;
                end
            end
        end

        assign entry_address[index] = address;
        assign entry_count[index] = count;
        assign entry_probe[index] = probe;

        count_limit: assert property (@(posedge clk) !(match[index] && &count));
    end

    // Credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= '0;
        end else begin
            credit_return <= {1'b0, merge || bypass} + {1'b0, leave};
        end
    end

    // Checks
    no_full_allocate: assert property (@(posedge clk) !(allocate && &entry_valid));

    unique_match: assert property (@(posedge clk) (match & (match - 1'b1)) == '0);

endmodule
