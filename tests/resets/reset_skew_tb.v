// Reset skew testbench for the TAP register block and the MBIST engine
`timescale 1ns/1ps
module reset_skew_tb;

    localparam real CORE_PERIOD = 7.2727;
    localparam real TCK_PERIOD = 50.0;
    localparam real RST_LENGTH = 30.0;
    localparam real TRST_LENGTH = 50.0;
    localparam [7:0] OCCUPANCY = 8'hA5;
    localparam [7:0] HITMAP_FAIL = 8'h5A;
    // The output FIFO macro reads as zeros, so every read of the ones background fails it.
    localparam [8:0] EXPECTED_FAIL = {1'b1, HITMAP_FAIL};
    localparam [89:0] FULL_SNAPSHOT = {OCCUPANCY, 5'd31, 4'd15, 24'd65025, 16'd255,
                                       8'd255, 8'd255, 8'd255, 8'd255, 1'b1};
    localparam [89:0] CLEARED_SNAPSHOT = {OCCUPANCY, 82'd0};

    // clocks
    reg clk_core = 1'b0;
    reg tck = 1'b0;
    realtime core_edge = 0.0;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
    always #(TCK_PERIOD / 2.0) tck = !tck;
    always @(posedge clk_core) core_edge = $realtime;

    // reset pins and their clk_core synchronizers
    reg  rst_n = 1'b1;
    reg  trst_n = 1'b1;
    wire core_rst_n;
    wire core_trst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_trst_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (trst_n),
        .rst_n_out (core_trst_n)
    );

    // TAP outputs, changed as the TAP changes them
    reg tdi = 1'b0;
    reg capture_dr = 1'b0;
    reg shift_dr = 1'b0;
    reg update_dr = 1'b0;
    reg update_ir = 1'b0;
    reg select_config = 1'b0;
    reg select_status = 1'b0;
    reg select_mbist = 1'b0;

    // core monitors
    reg        ring_full_drop = 1'b0;
    reg        fifo_drop = 1'b0;
    reg        late_hit = 1'b0;
    reg        sparse_slice = 1'b0;
    reg        slice_searched = 1'b0;
    reg [23:0] slice_cycles = 24'd0;
    reg        backlog_valid = 1'b0;
    reg [7:0]  backlog_interval = 8'd0;
    reg        latency_valid = 1'b0;
    reg [3:0]  latency = 4'd0;
    reg [7:0]  hitmap_fail = 8'd0;

    wire        user_tdo;
    wire [11:0] idle_timeout;
    wire        overflow_core;
    wire        mbist_start;
    wire        mbist_busy;
    wire        mbist_done;
    wire [8:0]  mbist_fail;

    reset_unit dut (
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
        .ring_occupancy   (OCCUPANCY),
        .overflow_core    (overflow_core),
        .mbist_start      (mbist_start),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .hitmap_fail      (hitmap_fail),
        .segment_dout     (32'd0)
    );

    // results, counted by kind
    localparam BAD_START = 0, MBIST_STARTED = 1, OVERFLOW_CLEARED = 2, TIMEOUT_OFF_EDGE = 3,
               TIMEOUT_VALUE = 4, PARTIAL_SNAPSHOT = 5, WRONG_RESULT = 6, RESULT_NOT_DONE = 7,
               CONFIG_MIXED = 8, CONFIG_LATE = 9;
    integer draw;
    integer errors = 0;
    integer found [0:9];
    integer kind;

    task clear_found;
        for (kind = 0; kind < 10; kind = kind + 1) begin
            found[kind] = 0;
        end
    endtask

    task report(input integer error_kind, input [8*200-1:0] message);
        begin
            found[error_kind] = found[error_kind] + 1;
            errors = errors + 1;
            $display("error: %0s", message);
        end
    endtask

    // per-load reset skews, uniform from zero to max_skew
    real max_skew;
    integer load;

    task draw_skews(input integer number);
        integer draw_seed;
        begin
            draw_seed = 7919 * number + 17;
            for (load = 0; load < dut.SKEWED_LOADS; load = load + 1) begin
                if (number == 0) begin
                    dut.reset_skew[load] = 0.0;
                end else begin
                    dut.reset_skew[load] = max_skew * $dist_uniform(draw_seed, 0, 1000) / 1000.0;
                end
            end
        end
    endtask

    // TAP sequences, with state outputs changing just after a rising edge of tck
    localparam [1:0] CONFIG = 2'd1, STATUS = 2'd2, MBIST = 2'd3;

    task instruction(input [1:0] code);
        begin
            @(posedge tck);
            #1 update_ir = 1'b1;
            @(negedge tck);
            select_config = (code == CONFIG);
            select_status = (code == STATUS);
            select_mbist = (code == MBIST);
            @(posedge tck);
            #1 update_ir = 1'b0;
        end
    endtask

    task dr_scan(input integer length, input [90:0] data, output [90:0] captured);
        integer position;
        begin
            captured = 91'd0;
            @(posedge tck);
            #1 capture_dr = 1'b1;
            @(posedge tck);
            #1 capture_dr = 1'b0;
            shift_dr = 1'b1;
            for (position = 0; position < length; position = position + 1) begin
                captured[position] = user_tdo;
                tdi = data[position];
                @(posedge tck);
                #1;
            end
            shift_dr = 1'b0;
            @(posedge tck);
            #1 update_dr = 1'b1;
            @(posedge tck);
            #1 update_dr = 1'b0;
        end
    endtask

    // The TAP drops to Test-Logic-Reset at once while trst_n is low.
    always @(negedge trst_n) begin
        capture_dr = 1'b0;
        shift_dr = 1'b0;
        update_dr = 1'b0;
        update_ir = 1'b0;
        select_config = 1'b0;
        select_status = 1'b0;
        select_mbist = 1'b0;
    end

    reg [90:0] captured;

    task wait_mbist_done;
        integer cycles;
        begin
            cycles = 0;
            while (!mbist_done && cycles < 4000) begin
                @(posedge clk_core);
                cycles = cycles + 1;
            end
            if (!mbist_done) begin
                $display("RESET SKEW FAIL: MBIST did not finish");
                $finish;
            end
        end
    endtask

    // March C- with a fault planted in the hit-map banks' flags
    task run_mbist;
        begin
            instruction(MBIST);
            dr_scan(12, 91'd1, captured);
            repeat (20) @(posedge clk_core);
            #1 hitmap_fail = HITMAP_FAIL;
            @(posedge clk_core);
            #1 hitmap_fail = 8'd0;
            wait_mbist_done;
        end
    endtask

    task pulse_rst_n;
        begin
            rst_n = 1'b0;
            #(RST_LENGTH) rst_n = 1'b1;
        end
    endtask

    // Each counter is driven to a value with most of its bits set, so a
    // partial clear shows in every field.
    task fill_counters;
        begin
            @(posedge clk_core);
            #1;
            ring_full_drop = 1'b1;
            fifo_drop = 1'b1;
            late_hit = 1'b1;
            sparse_slice = 1'b1;
            slice_searched = 1'b1;
            slice_cycles = 24'd255;
            latency_valid = 1'b1;
            latency = 4'd15;
            backlog_valid = 1'b1;
            backlog_interval = 8'd31;
            repeat (255) @(posedge clk_core);
            #1;
            ring_full_drop = 1'b0;
            fifo_drop = 1'b0;
            late_hit = 1'b0;
            sparse_slice = 1'b0;
            slice_searched = 1'b0;
            latency_valid = 1'b0;
            backlog_valid = 1'b0;
            repeat (4) @(posedge clk_core);
        end
    endtask

    // watches for the trst_n scenario
    reg watching = 1'b0;
    reg start_seen;
    reg timeout_moved;
    reg overflow_lost;
    realtime start_time;
    realtime move_time;

    always @(posedge mbist_start) begin
        if (watching && !start_seen) begin
            start_seen = 1'b1;
            start_time = $realtime;
        end
    end

    always @(idle_timeout) begin
        if (watching && ($realtime != core_edge) && !timeout_moved) begin
            timeout_moved = 1'b1;
            move_time = $realtime;
        end
    end

    always @(negedge overflow_core) begin
        if (watching) begin
            overflow_lost = 1'b1;
        end
    end

    // scenario settings
    real phase_step;
    real sweep_step;
    real mbist_step;
    real config_step;
    real phase;
    real offset;
    real assert_time;
    integer runs;
    integer old_count;
    integer cleared_count;
    integer unanswered_count;
    integer done_count;
    integer not_done_count;
    reg [8*200-1:0] message;

    // The MBIST request is left at one by a run that the rst_n pulse ends,
    // which saves the 2560 cycles of a full run in every phase.
    task trst_case(input real delay);
        begin
            instruction(MBIST);
            dr_scan(12, 91'd1, captured);
            instruction(STATUS);
            instruction(CONFIG);
            dr_scan(12, 91'd1000, captured);
            repeat (4) @(posedge tck);
            pulse_rst_n;
            repeat (10) @(posedge clk_core);
            #1 ring_full_drop = 1'b1;
            @(posedge clk_core);
            #1 ring_full_drop = 1'b0;
            repeat (3) @(posedge clk_core);
            if (!overflow_core || idle_timeout !== 12'd1000 || mbist_busy) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after a clk_core edge: bad start state (overflow %b, idle_timeout %0d, busy %b)",
                         draw, delay, overflow_core, idle_timeout, mbist_busy);
                report(BAD_START, message);
            end

            start_seen = 1'b0;
            timeout_moved = 1'b0;
            overflow_lost = 1'b0;
            watching = 1'b1;
            @(posedge clk_core);
            #(delay);
            assert_time = $realtime;
            trst_n = 1'b0;
            #(TRST_LENGTH) trst_n = 1'b1;
            repeat (12) @(posedge clk_core);
            watching = 1'b0;

            if (start_seen) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after a clk_core edge: mbist_start rose %.3f ns after trst_n",
                         draw, delay, start_time - assert_time);
                report(MBIST_STARTED, message);
            end
            if (overflow_lost || !overflow_core) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after a clk_core edge: overflow flag cleared by trst_n", draw, delay);
                report(OVERFLOW_CLEARED, message);
            end
            if (timeout_moved) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after a clk_core edge: idle_timeout changed %.3f ns after trst_n, off a clk_core edge",
                         draw, delay, move_time - assert_time);
                report(TIMEOUT_OFF_EDGE, message);
            end
            if (idle_timeout !== 12'd64) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after a clk_core edge: idle_timeout %0d after trst_n", draw, delay, idle_timeout);
                report(TIMEOUT_VALUE, message);
            end
        end
    endtask

    // rst_n is asserted delay ns after the first clk_core edge that can
    // sample the STATUS request. The sweep covers the take's edge in either
    // design, three or four edges after the toggle.
    task status_case(input real delay);
        begin
            fill_counters;
            instruction(STATUS);
            @(posedge clk_core);
            #(delay);
            pulse_rst_n;
            repeat (20) @(posedge clk_core);
            dr_scan(91, 91'd0, captured);
            if (!captured[0]) begin
                unanswered_count = unanswered_count + 1;
            end else if (captured[90:1] === FULL_SNAPSHOT) begin
                old_count = old_count + 1;
            end else if (captured[90:1] === CLEARED_SNAPSHOT) begin
                cleared_count = cleared_count + 1;
            end else begin
                $sformat(message, "draw %0d, rst_n %.2f ns after the request is first sampled: STATUS snapshot published with a partial clear: %h",
                         draw, delay, captured[90:1]);
                report(PARTIAL_SNAPSHOT, message);
            end
            repeat (8) @(posedge tck);
        end
    endtask

    // rst_n is asserted delay ns before the rising edge of tck that captures MBIST.
    task mbist_case(input real delay);
        begin
            run_mbist;
            repeat (4) @(posedge tck);
            fork
                begin
                    #(5.0 * TCK_PERIOD - delay);
                    pulse_rst_n;
                end
                begin
                    repeat (3) @(posedge tck);
                    dr_scan(12, 91'd0, captured);
                end
            join
            if (captured[0]) begin
                done_count = done_count + 1;
                if (captured[10:1] !== {EXPECTED_FAIL, 1'b1}) begin
                    $sformat(message, "draw %0d, rst_n %.1f ns before the capture edge: MBIST read as done with fail %b, not %b",
                             draw, delay, captured[10:2], EXPECTED_FAIL);
                    report(WRONG_RESULT, message);
                end
            end else begin
                not_done_count = not_done_count + 1;
                if (captured[10:1] !== 10'd0) begin
                    $sformat(message, "draw %0d, rst_n %.1f ns before the capture edge: MBIST read as not done with fail %b",
                             draw, delay, captured[10:2]);
                    report(RESULT_NOT_DONE, message);
                end
            end
            repeat (4) @(posedge clk_core);
        end
    endtask

    // A CONFIG update from 1000 to 150, with trst_n asserted delay ns after
    // the second clk_core edge that follows the falling edge of TCK in
    // Update-DR. The sweep covers the edges at which the core copy samples
    // and loads the TAP-side register. The core copy is checked at every
    // falling edge of clk_core, so every value that the rising edges give it
    // is seen, and must be the old value, the new one or the default.
    localparam [11:0] CONFIG_OLD = 12'd1000, CONFIG_NEW = 12'd150;
    reg config_watching = 1'b0;
    reg config_mixed;
    reg [11:0] config_mixed_value;
    realtime config_mixed_time;
    realtime update_time;
    realtime config_assert_time;

    always @(negedge clk_core) begin
        if (config_watching && !config_mixed && idle_timeout !== CONFIG_OLD
                && idle_timeout !== CONFIG_NEW && idle_timeout !== 12'd64) begin
            config_mixed = 1'b1;
            config_mixed_value = idle_timeout;
            config_mixed_time = $realtime;
        end
    end

    task wait_config_update;
        begin
            @(negedge tck);
            while (!(update_dr && select_config)) begin
                @(negedge tck);
            end
            update_time = $realtime;
        end
    endtask

    task config_case(input real delay);
        begin
            instruction(CONFIG);
            dr_scan(12, CONFIG_OLD, captured);
            repeat (10) @(posedge clk_core);
            if (idle_timeout !== CONFIG_OLD) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after the second edge: bad start state (idle_timeout %0d)",
                         draw, delay, idle_timeout);
                report(BAD_START, message);
            end
            config_mixed = 1'b0;
            config_watching = 1'b1;
            fork
                dr_scan(12, CONFIG_NEW, captured);
                begin
                    wait_config_update;
                    repeat (2) @(posedge clk_core);
                    #(delay);
                    config_assert_time = $realtime;
                    trst_n = 1'b0;
                    #(TRST_LENGTH) trst_n = 1'b1;
                end
            join
            repeat (12) @(posedge clk_core);
            config_watching = 1'b0;
            if (config_mixed) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after Update-DR: idle_timeout %0d at %.3f ns after trst_n",
                         draw, config_assert_time - update_time, config_mixed_value, config_mixed_time - config_assert_time);
                report(CONFIG_MIXED, message);
            end
            if (idle_timeout !== 12'd64) begin
                $sformat(message, "draw %0d, trst_n %.2f ns after Update-DR: idle_timeout %0d after trst_n",
                         draw, config_assert_time - update_time, idle_timeout);
                report(TIMEOUT_VALUE, message);
            end
        end
    endtask

    // Without a reset, the core copy follows within six core cycles of the
    // falling edge of TCK in Update-DR.
    integer config_cycles;

    task config_latency;
        begin
            instruction(CONFIG);
            dr_scan(12, CONFIG_OLD, captured);
            repeat (10) @(posedge clk_core);
            fork
                dr_scan(12, CONFIG_NEW, captured);
                begin
                    wait_config_update;
                    config_cycles = 0;
                    while (idle_timeout !== CONFIG_NEW && config_cycles < 20) begin
                        @(posedge clk_core);
                        #0.01;
                        config_cycles = config_cycles + 1;
                    end
                    if (idle_timeout !== CONFIG_NEW || $realtime - update_time > 6.0 * CORE_PERIOD) begin
                        $sformat(message, "draw %0d: the core copy was %0d, %.3f ns after Update-DR", draw,
                                 idle_timeout, $realtime - update_time);
                        report(CONFIG_LATE, message);
                    end
                end
            join
        end
    endtask

    initial begin
        if (!$value$plusargs("draw=%d", draw)) draw = 0;
        if (!$value$plusargs("max_skew=%f", max_skew)) max_skew = 1.0;
        if (!$value$plusargs("phase_step=%f", phase_step)) phase_step = 0.1;
        if (!$value$plusargs("sweep_step=%f", sweep_step)) sweep_step = 0.25;
        if (!$value$plusargs("mbist_step=%f", mbist_step)) mbist_step = 10.0;
        if (!$value$plusargs("config_step=%f", config_step)) config_step = 0.05;
        draw_skews(draw);
        if (draw == 0) begin
            $display("draw 0: %0d reset loads, no skew", dut.SKEWED_LOADS);
        end else begin
            $display("draw %0d: %0d reset loads, skews up to %.2f ns", draw, dut.SKEWED_LOADS, max_skew);
        end

        // power-up with both resets
        #1;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #100;
        trst_n = 1'b1;
        rst_n = 1'b1;
        repeat (10) @(posedge clk_core);

        // trst_n alone, at phases across a clk_core period
        clear_found;
        runs = 0;
        for (phase = 0.0; phase < CORE_PERIOD; phase = phase + phase_step) begin
            trst_case(phase);
            runs = runs + 1;
        end
        $display("draw %0d: trst_n alone: %0d phases, MBIST started at %0d, overflow flag cleared at %0d, idle_timeout moved off an edge at %0d, other errors %0d",
                 draw, runs, found[MBIST_STARTED], found[OVERFLOW_CLEARED], found[TIMEOUT_OFF_EDGE],
                 found[BAD_START] + found[TIMEOUT_VALUE]);

        // trst_n alone, across the load of a CONFIG update
        clear_found;
        runs = 0;
        config_latency;
        for (offset = 0.0; offset < 3.0 * CORE_PERIOD; offset = offset + config_step) begin
            config_case(offset);
            runs = runs + 1;
        end
        $display("draw %0d: trst_n at a CONFIG update: %0d offsets, idle_timeout neither old, new nor default at %0d, late update %0d, other errors %0d",
                 draw, runs, found[CONFIG_MIXED], found[CONFIG_LATE], found[BAD_START] + found[TIMEOUT_VALUE]);

        // rst_n alone, around a STATUS snapshot
        clear_found;
        runs = 0;
        old_count = 0;
        cleared_count = 0;
        unanswered_count = 0;
        for (offset = 0.0; offset < 4.0 * CORE_PERIOD; offset = offset + sweep_step) begin
            status_case(offset);
            runs = runs + 1;
        end
        $display("draw %0d: rst_n at a STATUS snapshot: %0d offsets, read %0d full, %0d cleared, %0d not valid, %0d mixed",
                 draw, runs, old_count, cleared_count, unanswered_count, found[PARTIAL_SNAPSHOT]);

        // rst_n alone, as tck captures the MBIST result
        clear_found;
        runs = 0;
        done_count = 0;
        not_done_count = 0;
        for (offset = -10.0; offset <= 2.0 * TCK_PERIOD + 40.0; offset = offset + mbist_step) begin
            mbist_case(offset);
            runs = runs + 1;
        end
        $display("draw %0d: rst_n at an MBIST capture: %0d offsets, read %0d done, %0d not done, %0d with a wrong result",
                 draw, runs, done_count, not_done_count, found[WRONG_RESULT] + found[RESULT_NOT_DONE]);

        if (errors == 0) begin
            $display("RESET SKEW PASS");
        end else begin
            $display("RESET SKEW FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
