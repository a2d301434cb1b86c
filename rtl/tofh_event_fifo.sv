// Event FIFO, 512 words from clk_link to clk_core through Gray pointers. Only rst_n resets
// the write pointer, which therefore never jumps as seen from the read side. After a link
// reset we stop popping at once, wait for the reset to end, and then set the read pointer to
// the synchronized write pointer while the stages ahead drain and the trigger time is cleared.
module tofh_event_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_enable,
    input  logic [31:0] write_data,
    output logic        fifo_full,
    output logic        write_ready,
    input  logic [31:0] drop_count_gray,
    input  logic        receiver_ready,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        link_reset_core,
    input  logic        pop_allow,
    input  logic        stall,
    input  logic        probe_arm,
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic        word_probe,
    output logic        word_contended,
    output logic        pop,
    output logic        fifo_empty,
    output logic        probe_popped,
    output logic        trigger_clear,
    output logic        read_ready,
    output logic [31:0] drop_count,
    output logic        link_ready
);

    logic [9:0]  write_pointer;
    logic [9:0]  write_pointer_next;
    logic [9:0]  write_gray;
    logic [9:0]  read_gray_synced;
    logic [9:0]  read_pointer;
    logic [9:0]  read_pointer_next;
    logic [9:0]  read_gray;
    logic [9:0]  write_gray_synced;
    logic [9:0]  write_pointer_synced;
    logic [31:0] drop_count_synced;
    logic [15:0] upper_decoded;
    logic [15:0] drop_count_upper;
    logic [15:0] drop_count_lower_gray;
    logic [15:0] lower_decoded;
    logic [3:0]  flush_count;
    logic        flushing;
    logic        discarding;
    logic        probe_pending;

    // Write pointer
    assign write_pointer_next = write_pointer + 10'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Full flag
    tofh_gray_sync #(
        .WIDTH (10)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .gray_in  (read_gray),
        .gray_out (read_gray_synced)
    );

    assign fifo_full = write_gray == {~read_gray_synced[9:8], read_gray_synced[7:0]};

    // Read side ready into clk_link
    tofh_sync u_ready_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .data_in  (read_ready),
        .data_out (write_ready)
    );

    // Empty flag
    tofh_gray_sync #(
        .WIDTH (10)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .gray_in  (write_gray),
        .gray_out (write_gray_synced)
    );

    always_comb begin
        write_pointer_synced = write_gray_synced;
        for (int span = 1; span < 10; span = span * 2) begin
            write_pointer_synced = write_pointer_synced ^ (write_pointer_synced >> span);
        end
    end

    assign fifo_empty = read_gray == write_gray_synced;

    // Link reset flush
    // The count only runs down in cycles without stall. Since nothing is popped meanwhile,
    // the words popped before the reset have left stages 1 and 2 by its last step, which
    // is when the trigger time is cleared: those words are binned against the old trigger,
    // and none of their triggers can reach the trigger time after it has been cleared.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            flush_count <= '0;
        end else if (link_reset_core) begin
            flush_count <= 4'd8;
        end else if (flush_count != 4'd0 && !stall) begin
            flush_count <= flush_count - 4'd1;
        end
    end

    assign flushing = link_reset_core || flush_count != 4'd0;
    assign trigger_clear = flush_count == 4'd1;

    // The pointer jumps only after the reset has ended. The write side has stopped writing by
    // then, and the multi-bit change settles in its synchronizer before writes resume.
    assign discarding = !link_reset_core && flush_count != 4'd0;

    // Read pointer
    assign pop = !fifo_empty && !stall && pop_allow && !flushing;
    assign read_pointer_next = read_pointer + 10'd1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (discarding) begin
            read_pointer <= write_pointer_synced;
            read_gray    <= write_gray_synced;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Read side ready
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= pop_allow && !flushing;
        end
    end

    // Probe mark
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            probe_pending <= 1'b0;
        end else if (probe_arm) begin
            probe_pending <= 1'b1;
        end else if (pop) begin
            probe_pending <= 1'b0;
        end
    end

    assign probe_popped = pop && probe_pending;

    // Memory
    tofh_sram_fifo u_sram (
        .write_clk     (write_clk),
        .write_enable  (write_enable),
        .write_address (write_pointer[8:0]),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (pop),
        .read_address  (read_pointer[8:0]),
        .read_data     (word_data)
    );

    // Stage 1
    // The stage has no data register of its own. The read data stay on the SRAM pins until
    // the next read, and no read happens during a stall.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            word_valid     <= 1'b0;
            word_probe     <= 1'b0;
            word_contended <= 1'b0;
        end else if (stall) begin
            word_contended <= word_contended || (word_valid && word_probe);
        end else begin
            word_valid     <= pop;
            word_probe     <= pop && probe_pending;
            word_contended <= 1'b0;
        end
    end

    // Dropped-word count
    tofh_gray_sync #(
        .WIDTH (32)
    ) u_drop_count_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .gray_in  (drop_count_gray),
        .gray_out (drop_count_synced)
    );

    // We decode in two registered steps, the upper half first, because synthesis tends to
    // turn a 32-bit Gray decode into a single XOR chain of 31 gates.
    always_comb begin
        upper_decoded = drop_count_synced[31:16];
        for (int span = 1; span < 16; span = span * 2) begin
            upper_decoded = upper_decoded ^ (upper_decoded >> span);
        end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            drop_count_upper      <= '0;
            drop_count_lower_gray <= '0;
        end else begin
            drop_count_upper      <= upper_decoded;
            drop_count_lower_gray <= drop_count_synced[15:0];
        end
    end

    always_comb begin
        lower_decoded = drop_count_lower_gray;
        for (int span = 1; span < 16; span = span * 2) begin
            lower_decoded = lower_decoded ^ (lower_decoded >> span);
        end
        lower_decoded = lower_decoded ^ {16{drop_count_upper[0]}};
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            drop_count <= '0;
        end else begin
            drop_count <= {drop_count_upper, lower_decoded};
        end
    end

    // Receiver status
    tofh_sync u_link_ready_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .data_in  (receiver_ready),
        .data_out (link_ready)
    );

endmodule
