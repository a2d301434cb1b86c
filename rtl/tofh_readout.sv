// Frame readout. The walker issues a read-and-clear into the owning bank of
// counter index 0 to 8191, one every second cycle, and the collector takes
// the value from whichever bank returns it. Each value leaves as two words,
// low half first, so the frame is one unbroken run of 16,384 words. A
// counter load from the register file goes out as a single bank op.
module tofh_readout (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             start,
    output logic             busy,
    output logic             done,
    input  logic             load_request,
    input  logic [12:0]      load_index,
    input  logic [31:0]      load_value,
    output logic [7:0]       op_valid,
    output logic             op_load,
    output logic [9:0]       op_address,
    output logic [31:0]      op_value,
    input  logic [7:0]       clear_valid,
    input  logic [7:0][31:0] clear_data,
    output logic             rdo_clk,
    output logic             rdo_valid,
    output logic [15:0]      rdo_data
);

    // Walker
    logic        walk_active;
    logic        walk_phase;
    logic [12:0] walk_index;
    logic        walk_issue;

    assign walk_issue = walk_active && !walk_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            walk_phase <= 1'b0;
            walk_index <= '0;
        end else if (start) begin
            walk_active <= 1'b1;
            walk_phase <= 1'b0;
            walk_index <= '0;
        end else if (walk_active) begin
            walk_phase <= !walk_phase;
            if (walk_phase) begin
                walk_index <= walk_index + 1'b1;
                if (&walk_index) begin
                    walk_active <= 1'b0;
                end
            end
        end
    end

    // Index to bank and address
    logic [12:0] op_index;
    logic [4:0]  index_bin;
    logic [3:0]  index_sx;
    logic [3:0]  index_sy;
    logic [2:0]  index_bank;

    assign op_index = walk_active ? walk_index : load_index;
    assign index_bin = op_index[4:0];
    assign index_sx = op_index[8:5];
    assign index_sy = op_index[12:9];
    assign index_bank = index_bin[2:0] ^ index_sx[2:0] ^ {index_sy[1:0], index_sy[2]};

    // Bank ops
    logic op_issue;

    assign op_issue = walk_issue || load_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= '0;
            op_load <= 1'b0;
            op_address <= '0;
            op_value <= '0;
        end else begin
            if (op_issue) begin
                op_valid <= 8'd1 << index_bank;
                op_load <= !walk_active;
                op_address <= {index_sy, index_sx, index_bin[4:3]};
            end else begin
                op_valid <= '0;
            end

            if (load_request) begin
                op_value <= load_value;
            end
        end
    end

    // Collector
    logic        capture_valid;
    logic [31:0] capture_data;
    logic        collected_valid;
    logic [31:0] collected_data;

    always_comb begin
        capture_data = '0;
        for (int bank = 0; bank < 8; bank++) begin
            capture_data = capture_data | (clear_data[bank] & {32{clear_valid[bank]}});
        end
    end

    assign capture_valid = |clear_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collected_valid <= 1'b0;
            collected_data <= '0;
        end else begin
            collected_valid <= capture_valid;
            if (capture_valid) begin
                collected_data <= capture_data;
            end
        end
    end

    // Halves
    logic        send_high;
    logic        word_valid;
    logic [15:0] word_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_high <= 1'b0;
        end else begin
            send_high <= collected_valid;
        end
    end

    assign word_valid = collected_valid || send_high;

    always_comb begin
        if (collected_valid) begin
            word_data = collected_data[15:0];
        end else if (send_high) begin
            word_data = collected_data[31:16];
        end else begin
            word_data = '0;
        end
    end

    // Frame end
    // Reads in flight between the op register and the collector, at most
    // three with one op every second cycle.
    logic [1:0] reads_in_flight;
    logic       read_issued;

    assign read_issued = walk_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_in_flight <= '0;
        end else if (read_issued && !capture_valid) begin
            reads_in_flight <= reads_in_flight + 1'b1;
        end else if (capture_valid && !read_issued) begin
            reads_in_flight <= reads_in_flight - 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
        end else if (busy && !walk_active && reads_in_flight == 2'd0 && !collected_valid && !send_high) begin
            busy <= 1'b0;
            done <= 1'b1;
        end else begin
            done <= 1'b0;
        end
    end

    // Output stage
    tofh_readout_output u_output (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .word_valid (word_valid),
        .word_data  (word_data),
        .rdo_clk    (rdo_clk),
        .rdo_valid  (rdo_valid),
        .rdo_data   (rdo_data)
    );

endmodule
