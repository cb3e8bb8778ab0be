// Lichen-TSF core: the data path from the hit link to the segment link, the
// test access port and the test-mode muxes in front of the pads
module lichen_core #(
    parameter SEED_LANES = 4
) (
    input  wire        clk_core,
    input  wire        hit_clk,
    input  wire        tck,
    input  wire        rst_n,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    output wire        tdo_enable,
    input  wire        test_mode,
    input  wire [15:0] hit_data,
    input  wire        hit_valid,
    output wire        seg_clk,
    output wire [15:0] seg_data,
    output wire        seg_valid,
    output wire        overflow
);

    localparam SEED_SLOTS = 2 * SEED_LANES;

    // scan enable: hit_valid doubles as the enable in test mode
    wire scan_enable;

    test_mux u_scan_enable_mux (
        .in0    (1'b0),
        .in1    (hit_valid),
        .select (test_mode),
        .out    (scan_enable)
    );

    // Link clocks. The west branch feeds hit_rx and the overflow flag, whose
    // pad sits at the west end of the south edge, and the east branch the
    // output side, so that both short branches stay short.
    wire link_west_clk;
    wire link_east_clk;

    clock_mux u_link_west_clock_mux (
        .clk0    (hit_clk),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (link_west_clk)
    );

    clock_mux u_link_east_clock_mux (
        .clk0    (hit_clk),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (link_east_clk)
    );

    // Reset synchronizers, bypassed by the reset pin in test mode
    wire core_rst_sync;
    wire link_west_rst_sync;
    wire link_east_rst_sync;
    wire core_trst_sync;
    wire core_rst_n;
    wire link_west_rst_n;
    wire link_east_rst_n;
    wire core_trst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_sync)
    );

    reset_sync u_link_west_reset_sync (
        .clk       (link_west_clk),
        .rst_n_in  (rst_n),
        .rst_n_out (link_west_rst_sync)
    );

    reset_sync u_link_east_reset_sync (
        .clk       (link_east_clk),
        .rst_n_in  (rst_n),
        .rst_n_out (link_east_rst_sync)
    );

    reset_sync u_trst_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (trst_n),
        .rst_n_out (core_trst_sync)
    );

    test_mux u_core_reset_mux (
        .in0    (core_rst_sync),
        .in1    (rst_n),
        .select (test_mode),
        .out    (core_rst_n)
    );

    test_mux u_link_west_reset_mux (
        .in0    (link_west_rst_sync),
        .in1    (rst_n),
        .select (test_mode),
        .out    (link_west_rst_n)
    );

    test_mux u_link_east_reset_mux (
        .in0    (link_east_rst_sync),
        .in1    (rst_n),
        .select (test_mode),
        .out    (link_east_rst_n)
    );

    // Scan holds trst_n low to keep the TAP in reset, so the core side of
    // the TAP handshakes takes the chip reset in test mode.
    test_mux u_trst_reset_mux (
        .in0    (core_trst_sync),
        .in1    (rst_n),
        .select (test_mode),
        .out    (core_trst_n)
    );

    // hit input
    wire        hit_pop;
    wire        hit_avail;
    wire [15:0] hit_word;
    wire        next_ready;
    wire [6:0]  next_tag;
    wire        fifo_drop;

    hit_rx u_hit_rx (
        .clk_link     (link_west_clk),
        .link_rst_n   (link_west_rst_n),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .hit_data_in  (hit_data),
        .hit_valid_in (hit_valid),
        .pop          (hit_pop),
        .hit_avail    (hit_avail),
        .hit_word     (hit_word),
        .next_ready   (next_ready),
        .next_tag     (next_tag),
        .fifo_drop    (fifo_drop)
    );

    // slices and clusters
    wire [11:0]  idle_timeout;
    wire         ring_full;
    wire         slice_close;
    wire [6:0]   slice_tag;
    wire [511:0] fibers;
    wire         word_valid;
    wire [1:0]   word_index;
    wire         word_ready;
    wire         word_step;
    wire         late_hit;
    wire         sparse_slice;
    wire [255:0] map_word;

    hit_accum u_hit_accum (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .test_enable  (scan_enable),
        .idle_timeout (idle_timeout),
        .hit_avail    (hit_avail),
        .hit_word     (hit_word),
        .next_ready   (next_ready),
        .next_tag     (next_tag),
        .pop          (hit_pop),
        .ring_full    (ring_full),
        .slice_close  (slice_close),
        .slice_tag    (slice_tag),
        .fibers       (fibers),
        .word_valid   (word_valid),
        .word_index   (word_index),
        .word_ready   (word_ready),
        .word_step    (word_step),
        .late_hit     (late_hit),
        .sparse_slice (sparse_slice)
    );

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
            clusterer #(
                .ODD (layer % 2)
            ) u_clusterer (
                .clk         (clk_core),
                .rst_n       (core_rst_n),
                .test_enable (scan_enable),
                .fibers      (fibers[128*layer +: 128]),
                .chunk       (word_index),
                .step        (word_step),
                .word        (map_word[64*layer +: 64])
            );
        end
    endgenerate

    // hit-map ring
    wire         ring_full_drop;
    wire [7:0]   ring_occupancy;
    wire [7:0]   complete_count;
    wire [6:0]   head_slot;
    wire [6:0]   tag_addr;
    wire [6:0]   tag_data;
    wire         slot_free;
    wire         rd_even;
    wire         rd_odd;
    wire [3:0]   rd_even_layer;
    wire [31:0]  rd_addr_even;
    wire [3:0]   rd_odd_layer;
    wire [31:0]  rd_addr_odd;
    wire [511:0] bank_dout;
    wire         bist_en;
    wire         bist_enable;
    wire         bist_write;
    wire         bist_read;
    wire [7:0]   bist_addr;
    wire [31:0]  bist_din;
    wire         bist_en_next;
    wire         bist_op_next;
    wire         bist_read_next;
    wire [7:0]   bist_addr_next;
    wire         bist_data_next;
    wire [7:0]   hitmap_fail;

    hitmap_store u_hitmap_store (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_enable    (scan_enable),
        .slice_close    (slice_close),
        .slice_tag      (slice_tag),
        .ring_full      (ring_full),
        .ring_full_drop (ring_full_drop),
        .ring_occupancy (ring_occupancy),
        .word_valid     (word_valid),
        .word_odd       (word_index[0]),
        .map_word       (map_word),
        .word_ready     (word_ready),
        .complete_count (complete_count),
        .head_slot      (head_slot),
        .tag_addr       (tag_addr),
        .tag_data       (tag_data),
        .slot_free      (slot_free),
        .rd_even        (rd_even),
        .rd_odd         (rd_odd),
        .rd_even_layer  (rd_even_layer),
        .rd_addr_even   (rd_addr_even),
        .rd_odd_layer   (rd_odd_layer),
        .rd_addr_odd    (rd_addr_odd),
        .bank_dout      (bank_dout),
        .bist_en_next   (bist_en_next),
        .bist_op_next   (bist_op_next),
        .bist_read_next (bist_read_next),
        .bist_addr_next (bist_addr_next),
        .bist_data_next (bist_data_next),
        .bist_fail      (hitmap_fail)
    );

    // window search
    wire [7:0]              free_places;
    wire [3:0]              reserve_count;
    wire                    pass_valid;
    wire [3:0]              pass_block;
    wire [6:0]              pass_tag;
    wire                    pass_single;
    wire [3:0]              pass_latency;
    wire [198:0]            lane_data;
    wire [SEED_LANES-1:0]   seed_valid;
    wire [4*SEED_LANES-1:0] seed_offset;
    wire [15*SEED_LANES-1:0] seed_reach;
    wire [SEED_LANES-1:0]   seed_layer;
    wire                    slice_searched;
    wire [23:0]             slice_cycles;
    wire                    backlog_valid;
    wire [7:0]              backlog_interval;

    window_read #(
        .SEED_LANES (SEED_LANES)
    ) u_window_read (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .complete_count   (complete_count),
        .head_slot        (head_slot),
        .tag_addr         (tag_addr),
        .tag_data         (tag_data),
        .slot_free        (slot_free),
        .rd_even          (rd_even),
        .rd_odd           (rd_odd),
        .rd_even_layer    (rd_even_layer),
        .rd_addr_even     (rd_addr_even),
        .rd_odd_layer     (rd_odd_layer),
        .rd_addr_odd      (rd_addr_odd),
        .bank_dout        (bank_dout),
        .free_places      (free_places),
        .reserve_count    (reserve_count),
        .pass_valid       (pass_valid),
        .pass_block       (pass_block),
        .pass_tag         (pass_tag),
        .pass_single      (pass_single),
        .pass_latency     (pass_latency),
        .lane_data        (lane_data),
        .seed_valid       (seed_valid),
        .seed_offset      (seed_offset),
        .seed_reach       (seed_reach),
        .seed_layer       (seed_layer),
        .slice_searched   (slice_searched),
        .slice_cycles     (slice_cycles),
        .backlog_valid    (backlog_valid),
        .backlog_interval (backlog_interval)
    );

    wire [SEED_SLOTS-1:0]   candidate_valid;
    wire [36*SEED_LANES-1:0] candidate_data;

    genvar lane;
    generate
        for (lane = 0; lane < SEED_LANES; lane = lane + 1) begin : g_lane
            seed_lane u_seed_lane (
                .clk             (clk_core),
                .rst_n           (core_rst_n),
                .enable          (pass_valid),
                .seed_valid      (seed_valid[lane]),
                .seed_offset     (seed_offset[4*lane +: 4]),
                .seed_reach      (seed_reach[15*lane +: 15]),
                .seed_layer      (seed_layer[lane]),
                .block           (pass_block),
                .lane_data       (lane_data),
                .candidate_valid (candidate_valid[2*lane +: 2]),
                .candidate_data  (candidate_data[36*lane +: 36])
            );
        end
    endgenerate

    wire [SEED_SLOTS-1:0]    slot_valid;
    wire [62*SEED_LANES-1:0] slot_data;
    wire                     build_valid;
    wire [6:0]               build_tag;
    wire                     build_single;
    wire [3:0]               build_latency;
    wire [3:0]               build_places;

    crossbar #(
        .SEED_LANES (SEED_LANES)
    ) u_crossbar (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .candidate_valid (candidate_valid),
        .candidate_data  (candidate_data),
        .pass_valid      (pass_valid),
        .pass_tag        (pass_tag),
        .pass_single     (pass_single),
        .pass_latency    (pass_latency),
        .pass_places     (reserve_count),
        .slot_valid      (slot_valid),
        .slot_data       (slot_data),
        .build_valid     (build_valid),
        .build_tag       (build_tag),
        .build_single    (build_single),
        .build_latency   (build_latency),
        .build_places    (build_places)
    );

    wire [3:0]               wr_count;
    wire [64*SEED_LANES-1:0] wr_data;
    wire [3:0]               release_count;
    wire                     latency_valid;
    wire [3:0]               latency;

    segment_builder #(
        .SEED_LANES (SEED_LANES)
    ) u_segment_builder (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .pass_block    (pass_block),
        .slot_valid    (slot_valid),
        .slot_data     (slot_data),
        .build_valid   (build_valid),
        .build_tag     (build_tag),
        .build_single  (build_single),
        .build_latency (build_latency),
        .build_places  (build_places),
        .wr_count      (wr_count),
        .wr_data       (wr_data),
        .release_count (release_count),
        .latency_valid (latency_valid),
        .latency       (latency)
    );

    // output FIFO and segment link
    wire        seg_pop;
    wire        seg_avail;
    wire [31:0] seg_word;
    wire [31:0] segment_bist_dout;
    wire [15:0] seg_data_func;
    wire        seg_valid_func;

    out_fifo #(
        .SEED_LANES (SEED_LANES)
    ) u_out_fifo (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .clk_link      (link_east_clk),
        .link_rst_n    (link_east_rst_n),
        .test_enable   (scan_enable),
        .wr_count      (wr_count),
        .wr_data       (wr_data),
        .reserve_count (reserve_count),
        .release_count (release_count),
        .free_places   (free_places),
        .seg_pop       (seg_pop),
        .seg_avail     (seg_avail),
        .seg_word      (seg_word),
        .bist_en       (bist_en),
        .bist_enable   (bist_enable),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .bist_dout     (segment_bist_dout)
    );

    seg_tx u_seg_tx (
        .clk_link      (link_east_clk),
        .link_rst_n    (link_east_rst_n),
        .seg_avail     (seg_avail),
        .seg_word      (seg_word),
        .seg_pop       (seg_pop),
        .seg_data_out  (seg_data_func),
        .seg_valid_out (seg_valid_func)
    );

    wire overflow_core;
    wire overflow_func;

    flag_out u_flag_out (
        .clk_link   (link_west_clk),
        .link_rst_n (link_west_rst_n),
        .flag_core  (overflow_core),
        .flag_pin   (overflow_func)
    );

    // Scan outputs. The chains' last flops are joined to in1 when the flow
    // stitches them; until then the scan side reads 0.
    wire [15:0] seg_data_test;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_scan_out
            test_mux u_scan_out_mux (
                .in0    (seg_data_func[bit_index]),
                .in1    (1'b0),
                .select (test_mode),
                .out    (seg_data_test[bit_index])
            );
        end
    endgenerate

    // test access port, user registers and memory test
    wire capture_dr;
    wire shift_dr;
    wire update_dr;
    wire update_ir;
    wire extest;
    wire select_boundary;
    wire select_config;
    wire select_status;
    wire select_mbist;
    wire boundary_tdo;
    wire user_tdo;
    wire test_logic_reset;
    wire mbist_start;
    wire mbist_busy;
    wire mbist_done;
    wire [8:0] mbist_fail;

    jtag_tap u_jtag_tap (
        .tck              (tck),
        .trst_n           (trst_n),
        .tms              (tms),
        .tdi              (tdi),
        .boundary_tdo     (boundary_tdo),
        .user_tdo         (user_tdo),
        .tdo              (tdo),
        .tdo_enable       (tdo_enable),
        .test_logic_reset (test_logic_reset),
        .capture_dr       (capture_dr),
        .shift_dr         (shift_dr),
        .update_dr        (update_dr),
        .update_ir        (update_ir),
        .extest           (extest),
        .select_boundary  (select_boundary),
        .select_config    (select_config),
        .select_status    (select_status),
        .select_mbist     (select_mbist)
    );

    boundary_scan u_boundary_scan (
        .tck             (tck),
        .trst_n          (trst_n),
        .tdi             (tdi),
        .select_boundary (select_boundary),
        .extest          (extest),
        .capture_dr      (capture_dr),
        .shift_dr        (shift_dr),
        .update_dr       (update_dr),
        .boundary_tdo    (boundary_tdo),
        .clk_core_pin    (clk_core),
        .rst_n_pin       (rst_n),
        .hit_clk_pin     (hit_clk),
        .hit_data_pin    (hit_data),
        .hit_valid_pin   (hit_valid),
        .seg_clk_func    (link_east_clk),
        .seg_data_func   (seg_data_test),
        .seg_valid_func  (seg_valid_func),
        .overflow_func   (overflow_func),
        .seg_clk_pin     (seg_clk),
        .seg_data_pin    (seg_data),
        .seg_valid_pin   (seg_valid),
        .overflow_pin    (overflow)
    );

    config_regs u_config_regs (
        .tck              (tck),
        .trst_n           (trst_n),
        .tdi              (tdi),
        .capture_dr       (capture_dr),
        .shift_dr         (shift_dr),
        .update_dr        (update_dr),
        .update_ir        (update_ir),
        .select_config    (select_config),
        .select_status    (select_status),
        .select_mbist     (select_mbist),
        .user_tdo         (user_tdo),
        .clk_core         (clk_core),
        .core_rst_n       (core_rst_n),
        .core_trst_n      (core_trst_n),
        .idle_timeout     (idle_timeout),
        .ring_full_drop   (ring_full_drop),
        .fifo_drop        (fifo_drop),
        .late_hit         (late_hit),
        .sparse_slice     (sparse_slice),
        .slice_searched   (slice_searched),
        .slice_cycles     (slice_cycles),
        .backlog_valid    (backlog_valid),
        .backlog_interval (backlog_interval),
        .latency_valid    (latency_valid),
        .latency          (latency),
        .ring_occupancy   (ring_occupancy),
        .overflow_core    (overflow_core),
        .mbist_start      (mbist_start),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail)
    );

    mbist u_mbist (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .start          (mbist_start),
        .busy           (mbist_busy),
        .done           (mbist_done),
        .fail           (mbist_fail),
        .bist_en        (bist_en),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_en_next   (bist_en_next),
        .bist_op_next   (bist_op_next),
        .bist_read_next (bist_read_next),
        .bist_addr_next (bist_addr_next),
        .bist_data_next (bist_data_next),
        .hitmap_fail    (hitmap_fail),
        .segment_dout   (segment_bist_dout)
    );

endmodule
