// Register map and bench constants
package tofh_tb_pkg;

    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] FLAGS = 7'h03;
    localparam logic [6:0] IRQ_ENABLE = 7'h04;
    localparam logic [6:0] COMMAND = 7'h05;
    localparam logic [6:0] REGION = 7'h06;
    localparam logic [6:0] PROBE = 7'h07;
    localparam logic [6:0] COUNTER_INDEX = 7'h08;
    localparam logic [6:0] COUNTER_LOAD = 7'h09;
    localparam logic [6:0] EVENT_BASE = 7'h10;
    localparam logic [6:0] SNAP_CYCLES = 7'h18;
    localparam logic [6:0] SNAP_POPS = 7'h19;
    localparam logic [6:0] SNAP_EMPTY = 7'h1A;
    localparam logic [6:0] EDGE_BASE = 7'h20;

    localparam logic [31:0] ID_VALUE = 32'h544F_4648;

    // STATUS bits
    localparam int STATUS_IDLE = 0;
    localparam int STATUS_READY = 1;
    localparam int STATUS_READOUT_BUSY = 2;
    localparam int STATUS_LINK_READY = 3;

    // FLAGS bits
    localparam int FLAG_READOUT_DONE = 0;
    localparam int FLAG_WRITE_REFUSED = 1;
    localparam int FLAG_LINK_DROP = 2;
    localparam int FLAG_START_REFUSED = 3;

    // COMMAND bits
    localparam logic [31:0] START_READOUT = 32'h1;
    localparam logic [31:0] ARM_PROBE = 32'h2;
    localparam logic [31:0] SNAPSHOT = 32'h4;

    // Event counters, in register order from EVENT_BASE
    localparam int DROP_LINK = 0;
    localparam int DROP_NO_TRIGGER = 1;
    localparam int DROP_EARLY = 2;
    localparam int DROP_REGION = 3;
    localparam int DISCARD_DISABLED = 4;
    localparam int HITS_ACCEPTED = 5;
    localparam int TRIGGERS = 6;
    localparam int EVENT_COUNTERS = 7;

    // Link receiver modes
    localparam int MODE_IGNORE = 0;
    localparam int MODE_TAKE = 1;
    localparam int MODE_OVERFLOW = 2;

    // First-cycle accesses
    localparam int ACCESS_NONE = 0;
    localparam int ACCESS_SPI_WRITE = 1;
    localparam int ACCESS_READOUT_START = 2;
    localparam int ACCESS_LINK_WORD = 3;

    // Traffic patterns
    localparam int PATTERN_MIXED = 0;
    localparam int PATTERN_MASS_PEAK = 1;
    localparam int PATTERN_ONE_COUNTER = 2;
    localparam int PATTERN_SPOT = 3;
    localparam int PATTERN_DIAGONAL = 4;
    localparam int PATTERN_BLOCK = 5;
    localparam int PATTERN_POINT_SOURCE = 6;
    localparam int PATTERN_ONE_BANK = 7;
    localparam int PATTERN_EPOCHS = 8;
    localparam int PATTERN_NEAR_READOUT = 9;

    localparam int FRAME_WORDS = 16384;
    localparam int CLEAR_CYCLES = 1024;
    localparam int UNCONTENDED_LATENCY = 14;

    function automatic int bank_of(input logic [12:0] index);
        logic [3:0] sy;
        logic [3:0] sx;
        logic [4:0] bin;
        {sy, sx, bin} = index;
        return int'(bin[2:0] ^ sx[2:0] ^ {sy[1:0], sy[2]});
    endfunction

    function automatic logic [12:0] counter_of(input int sx, input int sy, input int bin);
        return {4'(sy), 4'(sx), 5'(bin)};
    endfunction

endpackage
