// Reference model and monitors of the chip's pins
`timescale 1ns/1ps

module tofh_scoreboard
    import tofh_tb_pkg::*;
(
    input logic        clk_link,
    input logic        link_valid,
    input logic [31:0] link_data,
    input logic        rdo_clk,
    input logic        rdo_valid,
    input logic [15:0] rdo_data
);

    // Receiver mode after link_rst_n falls
    localparam int MODE_RESET_GRACE = 3;

    // Word log entries
    localparam int STATE_EXACT = 0;
    localparam int STATE_AMBIGUOUS = 1;
    localparam int STATE_OVERFLOW = 2;
    localparam int STATE_SETTLED = 3;

    localparam int LOG_SIZE = 8192;
    localparam int COUNTERS = 8192;
    localparam longint SATURATED = 64'h0000_0000_FFFF_FFFF;
    localparam int REPORT_LIMIT = 40;

    int errors;
    int reported;

    // Flight-time stage settings
    logic [14:0] bin_edge [0:31];
    logic [7:0]  x_origin;
    logic [7:0]  y_origin;
    logic [2:0]  shift;
    logic        acquire;
    logic        trigger_valid;
    logic [14:0] trigger_time;

    // Registers
    logic [31:0] region_register;
    logic [3:0]  irq_enable;
    logic [12:0] counter_index;
    logic [3:0]  flags;
    bit          ready;
    bit          readout_busy;

    // Link receiver
    int          link_mode;
    int          grace_edges;
    longint      words_ignored;
    longint      overflow_words;
    bit          overflow_pending;
    realtime     window_ns;

    // Event counter bounds
    longint      count_min [0:EVENT_COUNTERS-1];
    longint      count_max [0:EVENT_COUNTERS-1];

    // Histogram since rst_n
    longint      accepted_min [0:COUNTERS-1];
    longint      accepted_max [0:COUNTERS-1];
    longint      read_sum [0:COUNTERS-1];
    int          recent [0:COUNTERS-1];
    longint      values_read_total;
    longint      counter_offset_total;
    longint      bank_accepted [0:7];

    // Word log
    realtime     log_time [0:LOG_SIZE-1];
    byte         log_kind [0:LOG_SIZE-1];
    logic [12:0] log_index [0:LOG_SIZE-1];
    byte         log_state [0:LOG_SIZE-1];
    longint      log_head;
    longint      log_aged;
    longint      ambiguous_first;
    bit          ambiguous_pending;

    // Readout monitor
    bit          monitor_enable;
    int          frames_expected;
    bit          in_frame;
    int          frame_words;
    logic [15:0] low_half;
    int          frames_done;
    int          frame_position;

    initial begin
        errors = 0;
        reported = 0;
        window_ns = 12000.0;
        monitor_enable = 1'b0;
        frames_done = 0;
        words_ignored = 0;
        for (int entry = 0; entry < LOG_SIZE; entry++) begin
            log_time[entry] = 0.0;
            log_kind[entry] = 8'd0;
            log_index[entry] = 13'd0;
            log_state[entry] = 8'd0;
        end
        reset_model();
    end

    function automatic void fail(input string message);
        errors++;
        if (reported < REPORT_LIMIT) begin
            $display("BENCH FAIL %0t: %s", $realtime, message);
        end
        else if (reported == REPORT_LIMIT) begin
            $display("BENCH FAIL %0t: further failures are counted, not printed", $realtime);
        end
        reported++;
    endfunction

    function automatic string counter_name(input int kind);
        case (kind)
            DROP_LINK: return "DROP_LINK";
            DROP_NO_TRIGGER: return "DROP_NO_TRIGGER";
            DROP_EARLY: return "DROP_EARLY";
            DROP_REGION: return "DROP_REGION";
            DISCARD_DISABLED: return "DISCARD_DISABLED";
            HITS_ACCEPTED: return "HITS_ACCEPTED";
            default: return "TRIGGERS";
        endcase
    endfunction

    // Model state after rst_n, with every register 0
    function automatic void reset_model();
        trigger_valid = 1'b0;
        trigger_time = 15'd0;
        flags = 4'd0;
        ready = 1'b0;
        readout_busy = 1'b0;
        link_mode = MODE_IGNORE;
        grace_edges = 0;
        overflow_words = 0;
        overflow_pending = 1'b0;
        ambiguous_pending = 1'b0;
        for (int kind = 0; kind < EVENT_COUNTERS; kind++) begin
            count_min[kind] = 0;
            count_max[kind] = 0;
        end
        for (int index = 0; index < COUNTERS; index++) begin
            accepted_min[index] = 0;
            accepted_max[index] = 0;
            read_sum[index] = 0;
            recent[index] = 0;
        end
        for (int bank = 0; bank < 8; bank++) begin
            bank_accepted[bank] = 0;
        end
        values_read_total = 0;
        counter_offset_total = 0;
        log_head = 0;
        log_aged = 0;
        ambiguous_first = 0;
        frames_expected = 0;
        in_frame = 1'b0;
        frame_words = 0;
        frame_position = 0;
        low_half = 16'd0;
        acquire = 1'b0;
        irq_enable = 4'd0;
        set_region(32'd0);
        counter_index = 13'd0;
        for (int edge_number = 0; edge_number < 32; edge_number++) begin
            bin_edge[edge_number] = 15'd0;
        end
    endfunction

    function automatic void set_region(input logic [31:0] value);
        region_register = {13'd0, value[18:0]};
        x_origin = value[7:0];
        y_origin = value[15:8];
        shift = value[18:16];
    endfunction

    // Binning

    function automatic logic [4:0] bin_search(input logic [14:0] tof);
        logic [4:0] bin;
        bin = 5'd0;
        for (int step = 4; step >= 0; step--) begin
            if (tof >= bin_edge[bin + (5'd1 << step)]) begin
                bin = bin + (5'd1 << step);
            end
        end
        return bin;
    endfunction

    // Word handling in link order
    function automatic void classify(input logic [31:0] word, output int kind, output logic [12:0] index);
        logic [14:0] toa;
        logic [14:0] tof;
        int          dx;
        int          dy;
        logic [3:0]  sx;
        logic [3:0]  sy;
        toa = word[30:16];
        index = 13'd0;
        if (word[31]) begin
            trigger_time = toa;
            trigger_valid = 1'b1;
            kind = TRIGGERS;
            return;
        end
        if (!trigger_valid) begin
            kind = DROP_NO_TRIGGER;
            return;
        end
        if (!acquire) begin
            kind = DISCARD_DISABLED;
            return;
        end
        tof = toa - trigger_time;
        if (tof < bin_edge[0]) begin
            kind = DROP_EARLY;
            return;
        end
        dx = int'(word[7:0]) - int'(x_origin);
        dy = int'(word[15:8]) - int'(y_origin);
        if (dx < 0 || dy < 0 || (dx >> shift) >= 16 || (dy >> shift) >= 16) begin
            kind = DROP_REGION;
            return;
        end
        sx = 4'(dx >> shift);
        sy = 4'(dy >> shift);
        index = {sy, sx, bin_search(tof)};
        kind = HITS_ACCEPTED;
    endfunction

    // Word log

    function automatic void age_log();
        realtime limit;
        int      entry;
        limit = $realtime - window_ns;
        while (log_aged < log_head) begin
            entry = int'(log_aged % LOG_SIZE);
            if (log_time[entry] >= limit) break;
            if (log_state[entry] == STATE_EXACT && log_kind[entry] == HITS_ACCEPTED) begin
                recent[log_index[entry]]--;
            end
            log_aged++;
        end
    endfunction

    function automatic void log_word(input int kind, input logic [12:0] index, input int state);
        int entry;
        age_log();
        if (log_head - log_aged >= LOG_SIZE) begin
            fail("bench: word log overflow, the window is too long for the traffic");
        end
        entry = int'(log_head % LOG_SIZE);
        log_time[entry] = $realtime;
        log_kind[entry] = 8'(kind);
        log_index[entry] = index;
        log_state[entry] = 8'(state);
        log_head++;
    endfunction

    function automatic void add_word(input int kind, input logic [12:0] index, input int state);
        case (state)
            STATE_EXACT: begin
                count_min[kind]++;
                count_max[kind]++;
                if (kind == HITS_ACCEPTED) begin
                    accepted_min[index]++;
                    accepted_max[index]++;
                    recent[index]++;
                    bank_accepted[bank_of(index)]++;
                end
            end
            STATE_AMBIGUOUS: begin
                count_max[kind]++;
                if (kind == HITS_ACCEPTED) begin
                    accepted_max[index]++;
                end
            end
            default: begin
                count_max[kind]++;
                count_max[DROP_LINK]++;
                if (kind == HITS_ACCEPTED) begin
                    accepted_max[index]++;
                    bank_accepted[bank_of(index)]++;
                end
            end
        endcase
        log_word(kind, index, state);
    endfunction

    // Link monitor
    always @(posedge clk_link) begin
        int          kind;
        logic [12:0] index;
        if (link_valid === 1'b1) begin
            case (link_mode)
                MODE_TAKE: begin
                    classify(link_data, kind, index);
                    add_word(kind, index, STATE_EXACT);
                end
                MODE_OVERFLOW: begin
                    classify(link_data, kind, index);
                    add_word(kind, index, STATE_OVERFLOW);
                    overflow_words++;
                    overflow_pending = 1'b1;
                end
                MODE_RESET_GRACE: begin
                    classify(link_data, kind, index);
                    add_word(kind, index, STATE_AMBIGUOUS);
                end
                default: begin
                    words_ignored++;
                end
            endcase
        end
        else if (link_valid !== 1'b0 && monitor_enable) begin
            fail($sformatf("bench: link_valid is %b", link_valid));
        end
        if (link_mode == MODE_RESET_GRACE) begin
            grace_edges--;
            if (grace_edges <= 0) begin
                link_mode = MODE_IGNORE;
                trigger_valid = 1'b0;
            end
        end
    end

    function automatic void set_link_mode(input int mode);
        link_mode = mode;
    endfunction

    // Words of the last window may still be in the FIFO when link_rst_n falls,
    // and the next three clk_link edges may still take words. Each of them is
    // handled or discarded, in link order.
    function automatic void link_reset_fall(input realtime window);
        realtime limit;
        longint  position;
        int      entry;
        if (overflow_pending) begin
            fail("bench: link reset while FIFO refusals are unsettled");
        end
        age_log();
        limit = $realtime - window;
        position = log_head;
        while (position > log_aged) begin
            entry = int'((position - 1) % LOG_SIZE);
            if (log_time[entry] < limit) break;
            if (log_state[entry] == STATE_EXACT) begin
                count_min[log_kind[entry]]--;
                if (log_kind[entry] == HITS_ACCEPTED) begin
                    accepted_min[log_index[entry]]--;
                    recent[log_index[entry]]--;
                    bank_accepted[bank_of(log_index[entry])]--;
                end
                log_state[entry] = STATE_AMBIGUOUS;
            end
            position--;
        end
        if (!ambiguous_pending) begin
            ambiguous_first = position;
        end
        ambiguous_pending = 1'b1;
        link_mode = MODE_RESET_GRACE;
        grace_edges = 3;
    endfunction

    // The chip handles a prefix of those words, and its event counters give
    // the length of the prefix.
    function automatic void settle_link_reset(input logic [31:0] chip [0:EVENT_COUNTERS-1]);
        longint extra;
        longint handled [0:EVENT_COUNTERS-1];
        longint length;
        longint taken;
        int     entry;
        bit     consistent;
        extra = 0;
        length = 0;
        for (int kind = 0; kind < EVENT_COUNTERS; kind++) begin
            handled[kind] = 0;
            if (kind != DROP_LINK) extra += longint'(chip[kind]) - count_min[kind];
        end
        for (longint position = ambiguous_first; position < log_head; position++) begin
            entry = int'(position % LOG_SIZE);
            if (log_state[entry] != STATE_AMBIGUOUS) continue;
            if (length < extra) handled[log_kind[entry]]++;
            length++;
        end
        consistent = (extra >= 0) && (extra <= length);
        if (!consistent) begin
            fail($sformatf("link reset: the chip handled %0d more words than before it, but only %0d were in flight or in the FIFO", extra, length));
        end
        else begin
            for (int kind = 1; kind < EVENT_COUNTERS; kind++) begin
                if (longint'(chip[kind]) - count_min[kind] != handled[kind]) consistent = 1'b0;
            end
            if (!consistent) begin
                fail($sformatf("link reset: the %0d words handled around the reset are not the first ones in link order (chip minus model: triggers %0d, no trigger %0d, early %0d, region %0d, disabled %0d, accepted %0d; the first %0d words give %0d %0d %0d %0d %0d %0d)",
                               extra,
                               longint'(chip[TRIGGERS]) - count_min[TRIGGERS],
                               longint'(chip[DROP_NO_TRIGGER]) - count_min[DROP_NO_TRIGGER],
                               longint'(chip[DROP_EARLY]) - count_min[DROP_EARLY],
                               longint'(chip[DROP_REGION]) - count_min[DROP_REGION],
                               longint'(chip[DISCARD_DISABLED]) - count_min[DISCARD_DISABLED],
                               longint'(chip[HITS_ACCEPTED]) - count_min[HITS_ACCEPTED],
                               extra, handled[TRIGGERS], handled[DROP_NO_TRIGGER], handled[DROP_EARLY],
                               handled[DROP_REGION], handled[DISCARD_DISABLED], handled[HITS_ACCEPTED]));
                if (longint'(chip[DROP_NO_TRIGGER]) - count_min[DROP_NO_TRIGGER] > handled[DROP_NO_TRIGGER]) begin
                    $display("NOTE %0t: a word from before the link reset was counted in DROP_NO_TRIGGER, so it was handled after the trigger time was marked invalid; it should have been binned against the old trigger or discarded", $realtime);
                end
            end
        end
        $display("NOTE %0t: link reset, %0d of %0d words in flight were handled", $realtime, extra, length);
        taken = 0;
        for (longint position = ambiguous_first; position < log_head; position++) begin
            entry = int'(position % LOG_SIZE);
            if (log_state[entry] != STATE_AMBIGUOUS) continue;
            if (consistent && taken < extra) begin
                count_min[log_kind[entry]]++;
                if (log_kind[entry] == HITS_ACCEPTED) begin
                    accepted_min[log_index[entry]]++;
                    bank_accepted[bank_of(log_index[entry])]++;
                end
            end
            else if (consistent) begin
                count_max[log_kind[entry]]--;
                if (log_kind[entry] == HITS_ACCEPTED) begin
                    accepted_max[log_index[entry]]--;
                end
            end
            taken++;
            log_state[entry] = STATE_SETTLED;
        end
        if (!consistent) begin
            for (int kind = 1; kind < EVENT_COUNTERS; kind++) begin
                count_min[kind] = chip[kind];
                count_max[kind] = chip[kind];
            end
        end
        ambiguous_pending = 1'b0;
    endfunction

    // Settling of FIFO refusals
    function automatic void settle_overflow(input logic [31:0] chip [0:EVENT_COUNTERS-1]);
        longint stored;
        longint refused;
        longint delta;
        stored = 0;
        for (int kind = 1; kind < EVENT_COUNTERS; kind++) begin
            delta = longint'(chip[kind]) - count_min[kind];
            if (delta < 0 || longint'(chip[kind]) > count_max[kind]) begin
                fail($sformatf("FIFO overflow: %s is %0d, outside %0d to %0d", counter_name(kind), chip[kind], count_min[kind], count_max[kind]));
            end
            stored += delta;
        end
        refused = longint'(chip[DROP_LINK]) - count_min[DROP_LINK];
        $display("NOTE %0t: %0d of %0d trigger words sent at the FIFO limit were stored", $realtime,
                 longint'(chip[TRIGGERS]) - count_min[TRIGGERS], count_max[TRIGGERS] - count_min[TRIGGERS]);
        $display("NOTE %0t: %0d words sent at the FIFO limit, %0d stored, DROP_LINK went up by %0d", $realtime, overflow_words, stored, refused);
        if (refused != overflow_words - stored) begin
            fail($sformatf("FIFO overflow: DROP_LINK went up by %0d, but %0d words were sent and %0d stored, so %0d were refused",
                           refused, overflow_words, stored, overflow_words - stored));
        end
        if (refused > 0) begin
            flags[2] = 1'b1;
        end
        for (int kind = 0; kind < EVENT_COUNTERS; kind++) begin
            count_min[kind] = chip[kind];
            count_max[kind] = chip[kind];
        end
        for (longint position = log_aged; position < log_head; position++) begin
            if (log_state[int'(position % LOG_SIZE)] == STATE_OVERFLOW) begin
                log_state[int'(position % LOG_SIZE)] = STATE_SETTLED;
            end
        end
        overflow_words = 0;
        overflow_pending = 1'b0;
    endfunction

    // Event counter check
    function automatic void check_event_counters(input logic [31:0] chip [0:EVENT_COUNTERS-1], input string when);
        if (overflow_pending) begin
            settle_overflow(chip);
        end
        if (ambiguous_pending) begin
            settle_link_reset(chip);
        end
        for (int kind = 0; kind < EVENT_COUNTERS; kind++) begin
            if (count_min[kind] != count_max[kind]) begin
                fail($sformatf("%s: bench: %s is still unsettled (%0d to %0d)", when, counter_name(kind), count_min[kind], count_max[kind]));
            end
            else if (longint'(chip[kind]) != (count_min[kind] & SATURATED)) begin
                fail($sformatf("%s: %s is %0d, expected %0d", when, counter_name(kind), chip[kind], count_min[kind]));
            end
        end
    endfunction

    function automatic longint words_handled();
        longint total;
        total = 0;
        for (int kind = 1; kind < EVENT_COUNTERS; kind++) begin
            total += count_min[kind];
        end
        return total;
    endfunction

    // Frame capture on rdo_clk
    always @(posedge rdo_clk) begin
        logic        valid;
        logic [15:0] data;
        valid = rdo_valid;
        data = rdo_data;
        if (monitor_enable) begin
            if (valid !== 1'b0 && valid !== 1'b1) begin
                fail($sformatf("rdo_valid is %b", valid));
            end
            else if (!valid) begin
                if (data !== 16'd0) begin
                    fail($sformatf("rdo_data is 0x%04h while rdo_valid is 0", data));
                end
                if (in_frame) begin
                    fail($sformatf("readout frame stopped after %0d words; rdo_valid must stay 1 for %0d", frame_words, FRAME_WORDS));
                    in_frame = 1'b0;
                    readout_busy = 1'b0;
                end
            end
            else begin
                if (!in_frame) begin
                    if (frames_expected == 0) begin
                        fail("readout frame without an accepted start");
                    end
                    else begin
                        frames_expected--;
                    end
                    in_frame = 1'b1;
                    frame_words = 0;
                end
                if ((^data) === 1'bx) begin
                    fail($sformatf("rdo_data is %h in frame word %0d", data, frame_words));
                end
                if (frame_words % 2 == 0) begin
                    low_half = data;
                end
                else begin
                    counter_read(13'(frame_words / 2), {data, low_half});
                end
                frame_words++;
                frame_position = frame_words / 2;
                if (frame_words == FRAME_WORDS) begin
                    in_frame = 1'b0;
                    frames_done++;
                    flags[0] = 1'b1;
                    if (frames_expected == 0) begin
                        readout_busy = 1'b0;
                    end
                end
            end
        end
    end

    // Hits sent more than a window before the counter left must be in it, hits
    // sent after it cannot be, and those in between may fall either way.
    function automatic void counter_read(input logic [12:0] index, input logic [31:0] value);
        longint upper;
        longint lower;
        longint remaining;
        age_log();
        upper = accepted_max[index] - read_sum[index];
        lower = accepted_min[index] - recent[index] - read_sum[index];
        if (lower < 0) lower = 0;
        if (upper > SATURATED) upper = SATURATED;
        if (lower > SATURATED) lower = SATURATED;
        if (longint'(value) < lower || longint'(value) > upper) begin
            if (lower == upper) begin
                fail($sformatf("readout: counter %0d (superpixel %0d,%0d bin %0d) is %0d, expected %0d",
                               index, index[8:5], index[12:9], index[4:0], value, lower));
            end
            else begin
                fail($sformatf("readout: counter %0d (superpixel %0d,%0d bin %0d) is %0d, expected %0d to %0d",
                               index, index[8:5], index[12:9], index[4:0], value, lower, upper));
            end
        end
        values_read_total += longint'(value);
        remaining = accepted_min[index] - read_sum[index];
        if (value == 32'hFFFF_FFFF && accepted_min[index] == accepted_max[index] && recent[index] == 0 && remaining > SATURATED) begin
            counter_offset_total -= remaining - SATURATED;
            read_sum[index] += remaining;
        end
        else begin
            read_sum[index] += longint'(value);
        end
    endfunction

    // Counter load
    function automatic void load_counter(input logic [12:0] index, input logic [31:0] value);
        longint content;
        content = accepted_min[index] - read_sum[index];
        if (accepted_min[index] != accepted_max[index] || recent[index] != 0) begin
            fail($sformatf("bench: COUNTER_LOAD of counter %0d while its content is unsettled", index));
        end
        if (content > SATURATED) content = SATURATED;
        counter_offset_total += longint'(value) - content;
        accepted_min[index] = read_sum[index] + longint'(value);
        accepted_max[index] = accepted_min[index];
    endfunction

    // After a quiet full readout every counter is 0, so the values read since
    // rst_n add up to the accepted hits plus what loads and saturation changed.
    function automatic void check_values_read(input logic [31:0] hits_accepted);
        longint expected;
        expected = longint'(hits_accepted) + counter_offset_total;
        if (values_read_total != expected) begin
            fail($sformatf("readout: the counters read since rst_n add up to %0d, but HITS_ACCEPTED is %0d and loads and saturation change that by %0d",
                           values_read_total, hits_accepted, counter_offset_total));
        end
    endfunction

    function automatic bit counters_settled();
        for (int index = 0; index < COUNTERS; index++) begin
            if (accepted_min[index] != accepted_max[index]) return 1'b0;
        end
        return 1'b1;
    endfunction

    // Register model

    function automatic bit guarded_write_allowed();
        return !acquire;
    endfunction

    function automatic void register_written(input logic [6:0] address, input logic [31:0] value);
        case (address)
            7'h01: acquire = value[0];
            7'h03: flags = flags & ~value[3:0];
            7'h04: irq_enable = value[3:0];
            7'h05: begin
                if (value[0]) begin
                    if (ready && !readout_busy) begin
                        frames_expected++;
                        readout_busy = 1'b1;
                    end
                    else begin
                        flags[3] = 1'b1;
                    end
                end
            end
            7'h06: begin
                if (guarded_write_allowed() && value[18:16] <= 3'd4) begin
                    set_region(value);
                end
                else begin
                    flags[1] = 1'b1;
                end
            end
            7'h08: counter_index = value[12:0];
            7'h09: begin
                if (guarded_write_allowed() && ready && !readout_busy) begin
                    load_counter(counter_index, value);
                end
                else begin
                    flags[1] = 1'b1;
                end
            end
            default: begin
                if (address >= 7'h20 && address <= 7'h3F) begin
                    if (guarded_write_allowed()) begin
                        bin_edge[address - 7'h20] = value[14:0];
                    end
                    else begin
                        flags[1] = 1'b1;
                    end
                end
            end
        endcase
    endfunction

    // Expected register values
    function automatic bit expected_register(input logic [6:0] address, output logic [31:0] value);
        value = 32'd0;
        case (address)
            7'h00: value = 32'h544F_4648;
            7'h01: value = {31'd0, acquire};
            7'h03: value = {28'd0, flags};
            7'h04: value = {28'd0, irq_enable};
            7'h05: value = 32'd0;
            7'h06: value = region_register;
            7'h08: value = {19'd0, counter_index};
            7'h09: value = 32'd0;
            default: begin
                if (address >= 7'h20 && address <= 7'h3F) begin
                    value = {17'd0, bin_edge[address - 7'h20]};
                end
                else if ((address >= 7'h0A && address <= 7'h0F) || address == 7'h17 || (address >= 7'h1B && address <= 7'h1F) || address >= 7'h40) begin
                    value = 32'd0;
                end
                else begin
                    return 1'b0;
                end
            end
        endcase
        return 1'b1;
    endfunction

    function automatic logic irq_expected();
        return |(flags & irq_enable);
    endfunction

endmodule
