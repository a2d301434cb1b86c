// Front end: flight time, bin search, superpixel, hash and router
module tofh_front_end #(
    parameter int COALESCE_ENTRIES = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              word_valid,
    input  logic [31:0]       word_data,
    input  logic              word_probe,
    input  logic              word_contended,
    input  logic              trigger_clear,
    input  logic              acq_enable,
    input  logic [31:0][14:0] edges,
    input  logic [7:0]        x_origin,
    input  logic [7:0]        y_origin,
    input  logic [2:0]        shift,
    output logic              stall,
    output logic [7:0]        ev_valid,
    output logic [7:0][9:0]   ev_address,
    output logic [7:0]        ev_probe,
    output logic [7:0]        ev_contended,
    input  logic [7:0][1:0]   credit_return,
    output logic              trigger_popped,
    output logic              drop_no_trigger,
    output logic              discard_disabled,
    output logic              drop_early,
    output logic              drop_region,
    output logic              hit_accepted,
    output logic              front_busy,
    output logic              probe_dropped
);

    logic        hit_valid;
    logic [14:0] tof;
    logic [7:0]  hit_x;
    logic [7:0]  hit_y;
    logic        hit_probe;
    logic        hit_contended;
    logic        flight_probe_dropped;
    logic        search_valid;
    logic [4:0]  bin;
    logic        early;
    logic        search_probe;
    logic        search_contended;
    logic        search_busy;
    logic [3:0]  superpixel_x;
    logic [3:0]  superpixel_y;
    logic        in_region;
    logic        router_probe_dropped;
    logic        router_busy;

    tofh_flight_time u_flight_time (
        .clk              (clk),
        .rst_n            (rst_n),
        .stall            (stall),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_probe       (word_probe),
        .word_contended   (word_contended),
        .trigger_clear    (trigger_clear),
        .acq_enable       (acq_enable),
        .hit_valid        (hit_valid),
        .tof              (tof),
        .hit_x            (hit_x),
        .hit_y            (hit_y),
        .hit_probe        (hit_probe),
        .hit_contended    (hit_contended),
        .trigger_popped   (trigger_popped),
        .drop_no_trigger  (drop_no_trigger),
        .discard_disabled (discard_disabled),
        .probe_dropped    (flight_probe_dropped)
    );

    tofh_bin_search u_bin_search (
        .clk              (clk),
        .rst_n            (rst_n),
        .stall            (stall),
        .edges            (edges),
        .hit_valid        (hit_valid),
        .tof              (tof),
        .hit_probe        (hit_probe),
        .hit_contended    (hit_contended),
        .search_valid     (search_valid),
        .bin              (bin),
        .early            (early),
        .search_probe     (search_probe),
        .search_contended (search_contended),
        .busy             (search_busy)
    );

    tofh_superpixel u_superpixel (
        .clk          (clk),
        .rst_n        (rst_n),
        .stall        (stall),
        .hit_x        (hit_x),
        .hit_y        (hit_y),
        .x_origin     (x_origin),
        .y_origin     (y_origin),
        .shift        (shift),
        .superpixel_x (superpixel_x),
        .superpixel_y (superpixel_y),
        .in_region    (in_region)
    );

    tofh_hash_router #(
        .COALESCE_ENTRIES (COALESCE_ENTRIES)
    ) u_hash_router (
        .clk              (clk),
        .rst_n            (rst_n),
        .search_valid     (search_valid),
        .bin              (bin),
        .early            (early),
        .search_probe     (search_probe),
        .search_contended (search_contended),
        .superpixel_x     (superpixel_x),
        .superpixel_y     (superpixel_y),
        .in_region        (in_region),
        .credit_return    (credit_return),
        .stall            (stall),
        .ev_valid         (ev_valid),
        .ev_address       (ev_address),
        .ev_probe         (ev_probe),
        .ev_contended     (ev_contended),
        .drop_early       (drop_early),
        .drop_region      (drop_region),
        .hit_accepted     (hit_accepted),
        .probe_dropped    (router_probe_dropped),
        .busy             (router_busy)
    );

    assign front_busy = search_busy || router_busy;
    assign probe_dropped = flight_probe_dropped || router_probe_dropped;

endmodule
