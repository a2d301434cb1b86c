// Read-modify-write pipeline of one counter bank. The issue register drives
// the SRAM read port, the read value is registered at the data-out pins, and
// the add stage adds the count with saturation into the result register,
// which drives the write port. An op reads before up to three older results
// to its address have landed, so we compare addresses one stage ahead and
// take the newest of those results in place of the read value.
module tofh_bank_update #(
    parameter int COUNT_WIDTH = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   sweep_valid,
    input  logic [9:0]             sweep_address,
    input  logic                   op_valid,
    input  logic                   op_load,
    input  logic [9:0]             op_address,
    input  logic [31:0]            op_value,
    input  logic                   queue_valid,
    input  logic [9:0]             queue_address,
    input  logic [COUNT_WIDTH-1:0] queue_count,
    input  logic                   queue_probe,
    input  logic                   queue_contended,
    output logic                   read_enable,
    output logic [9:0]             read_address,
    input  logic [31:0]            read_data,
    output logic                   write_enable,
    output logic [9:0]             write_address,
    output logic [31:0]            write_data,
    output logic                   clear_valid,
    output logic [31:0]            clear_data,
    output logic                   increment_pending,
    output logic                   probe_written,
    output logic                   probe_contended
);

    // Issue stage
    logic                   issue_valid;
    logic                   issue_clear;
    logic                   issue_load;
    logic [9:0]             issue_address;
    logic [COUNT_WIDTH-1:0] issue_count;
    logic                   issue_probe;
    logic                   issue_contended;

    // The sweep writes zero as a load. The load value register leaves reset
    // at zero and captures nothing while the sweep runs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_clear <= 1'b0;
            issue_load <= 1'b0;
            issue_address <= '0;
            issue_count <= '0;
            issue_probe <= 1'b0;
            issue_contended <= 1'b0;
        end else if (sweep_valid) begin
            issue_valid <= 1'b1;
            issue_clear <= 1'b0;
            issue_load <= 1'b1;
            issue_address <= sweep_address;
            issue_count <= '0;
            issue_probe <= 1'b0;
            issue_contended <= 1'b0;
        end else if (op_valid) begin
            issue_valid <= 1'b1;
            issue_clear <= !op_load;
            issue_load <= op_load;
            issue_address <= op_address;
            issue_count <= '0;
            issue_probe <= 1'b0;
            issue_contended <= 1'b0;
        end else begin
            issue_valid <= queue_valid;
            issue_clear <= 1'b0;
            issue_load <= 1'b0;
            issue_address <= queue_address;
            issue_count <= queue_count;
            issue_probe <= queue_valid && queue_probe;
            issue_contended <= queue_contended;
        end
    end

    assign read_enable = issue_valid;
    assign read_address = issue_address;

    // Load value
    // Loads come from register writes, far apart, so the value waits here for
    // its op instead of travelling down the pipeline.
    logic        load_capture;
    logic        load_clk;
    logic [31:0] load_value;

    assign load_capture = op_valid && op_load && !sweep_valid;

    tofh_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_capture),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_value <= '0;
        end else begin
            load_value <= op_value;
        end
    end

    // Access stage
    logic                   access_valid;
    logic                   access_clear;
    logic                   access_load;
    logic [9:0]             access_address;
    logic [COUNT_WIDTH-1:0] access_count;
    logic                   access_probe;
    logic                   access_contended;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_clear <= 1'b0;
            access_load <= 1'b0;
            access_address <= '0;
            access_count <= '0;
            access_probe <= 1'b0;
            access_contended <= 1'b0;
        end else begin
            access_valid <= issue_valid;
            access_clear <= issue_clear;
            access_load <= issue_load;
            access_address <= issue_address;
            access_count <= issue_count;
            access_probe <= issue_probe;
            access_contended <= issue_contended;
        end
    end

    // Add stage and forward registers
    logic                   add_valid;
    logic                   add_clear;
    logic                   add_load;
    logic [9:0]             add_address;
    logic [COUNT_WIDTH-1:0] add_count;
    logic                   add_probe;
    logic                   add_contended;
    logic [31:0]            read_value;
    logic                   select_result;
    logic                   select_forward;
    logic [31:0]            forward_value;

    // Result and history registers
    logic        result_valid;
    logic [9:0]  result_address;
    logic [31:0] result_value;
    logic        result_probe;
    logic        result_contended;
    logic        result_increment;
    logic        history_valid;
    logic [9:0]  history_address;
    logic [31:0] history_value;

    // Forward compare, one stage ahead
    // The op in the access stage read the SRAM before the write of the op in
    // the result register, and on the same edge as the write of the op in the
    // history register, so neither shows in its read value. We pick the newer
    // of the two here. The op in the add stage will sit in the result register
    // when this op adds, so only its match is registered.
    logic match_add;
    logic match_result;
    logic match_history;

    assign match_add = add_valid && add_address == access_address;
    assign match_result = result_valid && result_address == access_address;
    assign match_history = history_valid && history_address == access_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_result <= 1'b0;
            select_forward <= 1'b0;
            forward_value <= '0;
        end else begin
            select_result <= match_add;
            select_forward <= match_result || match_history;
            forward_value <= match_result ? result_value : history_value;
        end
    end

    // Read value
    // Only this register may load the SRAM output, which settles 7.5 ns after
    // the edge at the slow corner, so it is placed at the data-out pins.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= '0;
        end else begin
            read_value <= read_data;
        end
    end

    // Add stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_clear <= 1'b0;
            add_load <= 1'b0;
            add_address <= '0;
            add_count <= '0;
            add_probe <= 1'b0;
            add_contended <= 1'b0;
        end else begin
            add_valid <= access_valid;
            add_clear <= access_clear;
            add_load <= access_load;
            add_address <= access_address;
            add_count <= access_count;
            add_probe <= access_probe;
            add_contended <= access_contended;
        end
    end

    // Forward select and saturating add
    logic [31:0] base_value;
    logic [32:0] sum;
    logic [31:0] new_value;

    always_comb begin
        if (select_result) begin
            base_value = result_value;
        end else if (select_forward) begin
            base_value = forward_value;
        end else begin
            base_value = read_value;
        end
    end

    assign sum = {1'b0, base_value} + 33'(add_count);

    always_comb begin
        if (add_load) begin
            new_value = load_value;
        end else if (add_clear) begin
            new_value = '0;
        end else if (sum[32]) begin
            new_value = '1;
        end else begin
            new_value = sum[31:0];
        end
    end

    // Result and history
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_address <= '0;
            result_value <= '0;
            result_probe <= 1'b0;
            result_contended <= 1'b0;
            result_increment <= 1'b0;
            history_valid <= 1'b0;
            history_address <= '0;
            history_value <= '0;
        end else begin
            result_valid <= add_valid;
            result_address <= add_address;
            result_value <= new_value;
            result_probe <= add_probe;
            result_contended <= add_contended;
            result_increment <= add_valid && !add_clear && !add_load;
            history_valid <= result_valid;
            history_address <= result_address;
            history_value <= result_value;
        end
    end

    assign write_enable = result_valid;
    assign write_address = result_address;
    assign write_data = result_value;

    assign probe_written = result_probe;
    assign probe_contended = result_contended;

    // Read-and-clear return
    logic clear_capture;
    logic clear_clk;

    assign clear_capture = add_valid && add_clear;

    tofh_clock_gate u_clear_gate (
        .clk         (clk),
        .enable      (clear_capture),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_data <= '0;
        end else begin
            clear_data <= base_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_valid <= 1'b0;
        end else begin
            clear_valid <= clear_capture;
        end
    end

    // Increments in flight
    assign increment_pending = (issue_valid && !issue_clear && !issue_load)
        || (access_valid && !access_clear && !access_load)
        || (add_valid && !add_clear && !add_load)
        || result_increment;

    // Checks
    single_load: assert property (@(posedge clk) !(load_capture && (issue_load || access_load)));

endmodule
