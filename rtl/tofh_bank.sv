// One counter bank: coalescing queue, update pipeline, SRAM and the clear after reset
module tofh_bank #(
    parameter int COALESCE_ENTRIES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ev_valid,
    input  logic [9:0]  ev_address,
    input  logic        ev_probe,
    input  logic        ev_contended,
    output logic [1:0]  credit_return,
    input  logic        op_valid,
    input  logic        op_load,
    input  logic [9:0]  op_address,
    input  logic [31:0] op_value,
    output logic        clear_valid,
    output logic [31:0] clear_data,
    output logic        ready,
    output logic        busy,
    output logic        probe_written,
    output logic        probe_contended
);

    // An entry waits at most COALESCE_ENTRIES + 2 cycles at one merge per cycle, so we size for one more
    localparam int COUNT_WIDTH = $clog2(COALESCE_ENTRIES + 4);

    // Clear after reset
    logic       sweep_valid;
    logic [9:0] sweep_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_valid <= 1'b1;
            sweep_address <= '0;
        end else if (sweep_valid) begin
            sweep_address <= sweep_address + 1'b1;
            if (&sweep_address) begin
                sweep_valid <= 1'b0;
            end
        end
    end

    // Queue
    logic                   slot_free;
    logic                   queue_valid;
    logic [9:0]             queue_address;
    logic [COUNT_WIDTH-1:0] queue_count;
    logic                   queue_probe;
    logic                   queue_contended;
    logic                   queue_pending;

    assign slot_free = !op_valid && !sweep_valid;

    tofh_coalesce_queue #(
        .ENTRIES     (COALESCE_ENTRIES),
        .COUNT_WIDTH (COUNT_WIDTH)
    ) u_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .ev_valid        (ev_valid),
        .ev_address      (ev_address),
        .ev_probe        (ev_probe),
        .ev_contended    (ev_contended),
        .slot_free       (slot_free),
        .issue_valid     (queue_valid),
        .issue_address   (queue_address),
        .issue_count     (queue_count),
        .issue_probe     (queue_probe),
        .issue_contended (queue_contended),
        .credit_return   (credit_return),
        .pending         (queue_pending)
    );

    // Update pipeline
    logic        read_enable;
    logic [9:0]  read_address;
    logic [31:0] read_data;
    logic        write_enable;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic        increment_pending;

    tofh_bank_update #(
        .COUNT_WIDTH (COUNT_WIDTH)
    ) u_update (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .sweep_valid       (sweep_valid),
        .sweep_address     (sweep_address),
        .op_valid          (op_valid),
        .op_load           (op_load),
        .op_address        (op_address),
        .op_value          (op_value),
        .queue_valid       (queue_valid),
        .queue_address     (queue_address),
        .queue_count       (queue_count),
        .queue_probe       (queue_probe),
        .queue_contended   (queue_contended),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_data         (read_data),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .write_data        (write_data),
        .clear_valid       (clear_valid),
        .clear_data        (clear_data),
        .increment_pending (increment_pending),
        .probe_written     (probe_written),
        .probe_contended   (probe_contended)
    );

    tofh_sram_bank u_sram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // Status
    // The sweep writes the addresses in order and nothing else is written
    // before ready, so the first write to the last address ends the clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (write_enable && &write_address) begin
            ready <= 1'b1;
        end
    end

    assign busy = queue_pending || increment_pending;

    // Checks
    no_event_before_ready: assert property (@(posedge clk) !ev_valid || ready);

    no_op_before_ready: assert property (@(posedge clk) !op_valid || ready);

endmodule
