`timescale 1ns / 1ps

// Lichen-TSF chip testbench, checked against the reference model
module lichen_tb;

    import lichen_ref_pkg::*;

    // The model splits blocks into passes, so this must equal the design's SEED_LANES
    localparam int SEED_LANES = 4;

    localparam real LINK_PERIOD_NS = 10.0;
    localparam real TCK_PERIOD_NS = 50.0;
    localparam real RST_MIN_NS = 30.0;
    localparam real TRST_MIN_NS = 50.0;
    localparam bit [31:0] IDCODE_VALUE = 32'h17C51001;
    localparam int STATUS_BITS = 91;

    localparam bit [3:0] IR_IDCODE = 4'b0010;
    localparam bit [3:0] IR_CONFIG = 4'b1000;
    localparam bit [3:0] IR_STATUS = 4'b1001;
    localparam bit [3:0] IR_MBIST = 4'b1010;
    localparam bit [3:0] IR_BYPASS = 4'b1111;
    localparam int IDCODE_SPLITS [5] = '{0, 1, 13, 31, 32};

    // Pins
    logic        hit_clk_free;
    logic        clk_core_free;
    logic        tck;
    logic        hit_clk_level;
    logic        clk_core_level;
    logic        pins_from_vectors;
    logic [15:0] hit_data;
    logic        hit_valid;
    logic        rst_n;
    logic        trst_n;
    logic        tms;
    logic        tdi;
    logic        test_mode;
    wire         hit_clk;
    wire         clk_core;
    wire         seg_clk;
    wire  [15:0] seg_data;
    wire         seg_valid;
    wire         overflow;
    wire         tdo;
    wire         ana_bias_0;
    wire         ana_bias_1;
    wire         ana_vref;
    wire         ana_temp;

    assign hit_clk = pins_from_vectors ? hit_clk_level : hit_clk_free;
    assign clk_core = pins_from_vectors ? clk_core_level : clk_core_free;

    lichen_chip dut (
        .hit_clk    (hit_clk),
        .hit_data   (hit_data),
        .hit_valid  (hit_valid),
        .seg_clk    (seg_clk),
        .seg_data   (seg_data),
        .seg_valid  (seg_valid),
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .overflow   (overflow),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .trst_n     (trst_n),
        .test_mode  (test_mode),
        .ana_bias_0 (ana_bias_0),
        .ana_bias_1 (ana_bias_1),
        .ana_vref   (ana_vref),
        .ana_temp   (ana_temp)
    );

    LichenModel model;
    bit [3:0] current_ir;
    int model_previous_timeout;
    event tap_update;
    string test_name;
    string phase;
    real period_ns;
    real core_period_ns;

    // Run control
    bit failed;

    task automatic fail(string message);
        if (failed)
            return;
        failed = 1;
        $display("BENCH FAIL: %s: %s at %0.1f ns: %s", test_name, phase, $realtime, message);
        $finish;
    endtask

    function automatic int core_cycles(real nanoseconds);
        return int'(nanoseconds / core_period_ns);
    endfunction

    // Clocks
    bit link_running;
    bit core_running;

    initial begin
        hit_clk_free = 1'b0;
        #(3.1);
        forever begin
            #(LINK_PERIOD_NS / 2.0);
            if (link_running || hit_clk_free)
                hit_clk_free = ~hit_clk_free;
        end
    end

    initial begin
        clk_core_free = 1'b0;
        #(1.3);
        forever begin
            #(core_period_ns / 2.0);
            if (core_running || clk_core_free)
                clk_core_free = ~clk_core_free;
        end
    end

    initial begin
        tck = 1'b0;
        #(7.0);
        forever begin
            #(TCK_PERIOD_NS / 2.0);
            tck = ~tck;
        end
    end

    // Watchdog
    initial begin
        #(1_000_000.0);
        fail("watchdog expired");
    end

    // Segment receiver

    // Exact order, or whole slices may be missing where the ring was full
    bit allow_ring_drops;
    bit receiving;
    bit have_high;
    bit [15:0] high_half;
    int segments_received;
    bit [31:0] received_segments [$];
    int cuts_seen;
    int slices_missing;
    int first_missing_slice;
    int partial_slice;
    real last_segment_time;

    function automatic string describe(bit [31:0] segment);
        return $sformatf("%08h (tag %0d seed %0d layer %0d bin %0d)", segment, segment[30:24],
                         segment[23:16], segment[15], segment[14:11]);
    endfunction

    task automatic take_segment(bit [31:0] segment);
        segments_received++;
        received_segments.push_back(segment);
        last_segment_time = $realtime;
        if (allow_ring_drops) begin
            while (model.expected.size() > 0 && model.expected[0] != segment) begin
                int slice;
                slice = model.expected_slice[0];
                if (slice == partial_slice)
                    fail($sformatf("slice %0d came out in part, segment %s", slice, describe(segment)));
                while (model.expected_slice.size() > 0 && model.expected_slice[0] == slice) begin
                    void'(model.expected.pop_front());
                    void'(model.expected_slice.pop_front());
                end
                slices_missing++;
                if (first_missing_slice < 0)
                    first_missing_slice = slice;
            end
        end
        if (model.expected.size() == 0)
            fail($sformatf("segment %s received with none expected", describe(segment)));
        if (model.expected[0] != segment)
            fail($sformatf("segment %s received, %s expected", describe(segment), describe(model.expected[0])));
        partial_slice = model.expected_slice[0];
        void'(model.expected.pop_front());
        void'(model.expected_slice.pop_front());
        if (model.expected_slice.size() == 0 || model.expected_slice[0] != partial_slice)
            partial_slice = -1;
    endtask

    // Words are launched on the rising edge, so the falling edge sees them settled
    always @(negedge seg_clk) begin
        if (receiving && !failed) begin
            if (!rst_n && (seg_valid !== 1'b0 || seg_data !== 16'h0000))
                fail("segment outputs not low in reset");
            if (have_high) begin
                have_high = 0;
                if (seg_valid === 1'b1) begin
                    cuts_seen++;
                    have_high = 1;
                    high_half = seg_data;
                end else if (seg_data[0] !== 1'b1 || ^{high_half, seg_data} !== 1'b0) begin
                    cuts_seen++;
                end else begin
                    take_segment({high_half, seg_data});
                end
            end else if (seg_valid === 1'b1) begin
                have_high = 1;
                high_half = seg_data;
            end else if (seg_valid !== 1'b0 || seg_data !== 16'h0000) begin
                fail($sformatf("seg_data %h seg_valid %b between segments", seg_data, seg_valid));
            end
        end
    end

    // Overflow pin

    bit overflow_allowed;
    bit overflow_seen;

    always @(negedge hit_clk_free) begin
        if (receiving && rst_n) begin
            if (overflow !== 1'b0 && overflow !== 1'b1)
                fail("overflow unknown");
            if (overflow === 1'b1) begin
                overflow_seen = 1;
                if (!overflow_allowed)
                    fail("overflow raised with no loss expected");
            end
        end
    end

    // Hit link

    real last_hit_time;
    int hits_sent;
    bit sending;
    bit link_abort;

    function automatic bit [15:0] hit_word(int layer, int fiber, int tag);
        return {2'(layer), 7'(fiber), 7'(tag)};
    endfunction

    // The model closes an idle slice a little after the chip does, and well before its segments can come out
    localparam int CLOSE_MARGIN = 16;

    always @(posedge clk_core_free) begin
        if (model != null && model.open && model.core_timeout != 0 && !hit_valid
                && core_cycles($realtime - last_hit_time - LINK_PERIOD_NS) >= model.core_timeout + CLOSE_MARGIN)
            model.quiet(model.core_timeout + CLOSE_MARGIN);
    end

    // Gaps are kept well clear of the timeout, so the model knows whether the slice closed
    task automatic account_quiet();
        int gap;
        int timeout;
        gap = core_cycles($realtime - last_hit_time - LINK_PERIOD_NS);
        timeout = model.core_timeout;
        if (model.open && timeout != 0 && gap > timeout - timeout / 4 - 12)
            fail($sformatf("gap of %0d core cycles too close to the timeout of %0d", gap, timeout));
    endtask

    task automatic send_words(bit [15:0] words [$]);
        sending = 1;
        foreach (words[i]) begin
            @(negedge hit_clk_free);
            if (link_abort) begin
                sending = 0;
                return;
            end
            account_quiet();
            hit_data = words[i];
            hit_valid = 1'b1;
            model.hit(words[i]);
            last_hit_time = $realtime;
            hits_sent++;
        end
        @(negedge hit_clk_free);
        if (!link_abort) begin
            hit_valid = 1'b0;
            hit_data = 16'h0000;
        end
        sending = 0;
    endtask

    task automatic link_quiet(int cycles);
        repeat (cycles)
            @(negedge hit_clk_free);
    endtask

    // The model closes the slice at once, since the chip may send its segments before the wait is over
    task automatic close_open_slice();
        int timeout;
        timeout = model.core_timeout;
        if (!model.open || timeout == 0)
            return;
        model.quiet(timeout * 2);
        while (core_cycles($realtime - last_hit_time - LINK_PERIOD_NS) < timeout + timeout / 2 + 20)
            @(negedge hit_clk_free);
    endtask

    // One track through all four layers
    task automatic add_track(ref bit [15:0] words [$], input int tag, input int fiber0, input int partner_step,
                             input int slope, input int layer3_step);
        words.push_back(hit_word(0, fiber0, tag));
        words.push_back(hit_word(1, fiber0 + partner_step, tag));
        words.push_back(hit_word(2, fiber0 + slope, tag));
        words.push_back(hit_word(3, fiber0 + slope + layer3_step, tag));
    endtask

    task automatic shuffle_words(ref bit [15:0] words [$]);
        for (int i = words.size() - 1; i > 0; i--) begin
            int j;
            bit [15:0] held;
            j = $urandom_range(i);
            held = words[i];
            words[i] = words[j];
            words[j] = held;
        end
    endtask

    task automatic wait_drained(real limit_ns);
        real start;
        start = $realtime;
        while (model.expected.size() > 0 || have_high) begin
            @(negedge hit_clk_free);
            if ($realtime - start > limit_ns)
                fail($sformatf("%0d expected segments never came out, next %s", model.expected.size(),
                               describe(model.expected[0])));
        end
        link_quiet(20);
    endtask

    // Every slice that can still come out has come out
    task automatic wait_quiet_output(real quiet_ns, real limit_ns);
        real start;
        start = $realtime;
        last_segment_time = $realtime;
        while ($realtime - last_segment_time < quiet_ns) begin
            @(negedge hit_clk_free);
            if ($realtime - start > limit_ns)
                fail("segment output never went quiet");
        end
    endtask

    // Resets

    // rst_n is released at a falling edge of hit_clk, so the third rising edge after it is well defined
    task automatic reset_chip_core(real length_ns);
        rst_n = 1'b0;
        model.reset_core();
        #(length_ns);
        @(negedge hit_clk_free);
        #(0.5);
        rst_n = 1'b1;
    endtask

    task automatic assert_rst_n_for(real length_ns);
        rst_n = 1'b0;
        model.reset_core();
        #(length_ns);
        rst_n = 1'b1;
    endtask

    task automatic pulse_trst(real length_ns);
        trst_n = 1'b0;
        model.reset_tap();
        model_previous_timeout = 64;
        current_ir = IR_IDCODE;
        #(length_ns);
        trst_n = 1'b1;
    endtask

    // Both resets together at their minimum lengths, from whatever state the flops start in
    task automatic start_chip();
        test_mode = 1'b0;
        hit_valid = 1'b0;
        hit_data = 16'h0000;
        tms = 1'b1;
        tdi = 1'b0;
        rst_n = 1'b1;
        trst_n = 1'b1;
        pins_from_vectors = 1'b0;
        hit_clk_level = 1'b0;
        clk_core_level = 1'b0;
        link_running = 1;
        core_running = 1;
        // The first reset waits for two rising edges of every clock. Until then a reset
        // synchronizer's output can hold a random 0, and an RTL flop on a gated clock then
        // never sees its reset fall.
        #(20.0 + $urandom_range(200) / 10.0);
        fork
            assert_rst_n_for(RST_MIN_NS);
            pulse_trst(TRST_MIN_NS);
        join
        @(negedge hit_clk_free);
        link_quiet(4);
        receiving = 1;
        last_hit_time = $realtime;
        if (seg_valid !== 1'b0 || seg_data !== 16'h0000 || overflow !== 1'b0)
            fail("outputs not low after reset");
        if (tdo === 1'bx)
            fail("tdo unknown after reset");
        tap_idle(2);
    endtask

    // Test access port

    task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_idle(int cycles);
        bit ignored;
        repeat (cycles)
            tap_step(1'b0, 1'b0, ignored);
    endtask

    // Five cycles with TMS high, then Run-Test/Idle
    task automatic tap_tms_reset();
        bit ignored;
        repeat (5)
            tap_step(1'b1, 1'b0, ignored);
        current_ir = IR_IDCODE;
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // From Run-Test/Idle through one IR or DR scan and back
    task automatic tap_scan(bit instruction, int length, logic [127:0] data_in, output logic [127:0] data_out);
        bit out_bit;
        bit ignored;
        data_out = '0;
        tap_step(1'b1, 1'b0, ignored);
        if (instruction)
            tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], out_bit);
            if (tdo !== 1'b0 && tdo !== 1'b1)
                fail("tdo unknown while shifting");
            data_out[i] = out_bit;
        end
        tap_step(1'b1, 1'b0, ignored);
        @(negedge tck);
        -> tap_update;
        tms = 1'b0;
        @(posedge tck);
    endtask

    // A scan that shifts split bits, rests in Pause, and shifts the rest. With split 0 it leaves
    // Capture straight for Exit1, and with split equal to length it goes from Exit2 to Update.
    task automatic tap_paused_scan(bit instruction, int length, int split, logic [127:0] data_in,
                                   output logic [127:0] data_out);
        bit out_bit;
        bit ignored;
        data_out = '0;
        tap_step(1'b1, 1'b0, ignored);
        if (instruction)
            tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        if (split == 0)
            tap_step(1'b1, 1'b0, ignored);
        else
            tap_step(1'b0, 1'b0, ignored);
        for (int i = 0; i < split; i++) begin
            tap_step(i == split - 1, data_in[i], out_bit);
            data_out[i] = out_bit;
        end
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        if (split < length) begin
            tap_step(1'b0, 1'b0, ignored);
            for (int i = split; i < length; i++) begin
                tap_step(i == length - 1, data_in[i], out_bit);
                data_out[i] = out_bit;
            end
        end
        tap_step(1'b1, 1'b0, ignored);
        @(negedge tck);
        -> tap_update;
        tms = 1'b0;
        @(posedge tck);
    endtask

    task automatic tap_instruction(bit [3:0] code);
        logic [127:0] captured;
        tap_scan(1'b1, 4, {124'b0, code}, captured);
        if (captured[3:0] !== 4'b0001)
            fail($sformatf("instruction register captured %b", captured[3:0]));
        current_ir = code;
    endtask

    task automatic tap_data(int length, logic [127:0] data_in, output logic [127:0] data_out);
        tap_scan(1'b0, length, data_in, data_out);
    endtask

    task automatic check_idcode();
        logic [127:0] captured;
        tap_data(32, '0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE read %h", captured[31:0]));
    endtask

    // The CONFIG capture shows the TAP-side value, so every write checks the previous one
    task automatic write_config(int timeout);
        logic [127:0] captured;
        if (current_ir != IR_CONFIG)
            tap_instruction(IR_CONFIG);
        fork
            begin
                tap_data(12, 128'(timeout), captured);
            end
            begin
                @(tap_update);
                model.write_config(timeout);
            end
        join
        if (captured[11:0] !== 12'(model_previous_timeout))
            fail($sformatf("CONFIG read back %0d, %0d written before", captured[11:0], model_previous_timeout));
        model_previous_timeout = timeout;
        tap_idle(2);
    endtask

    task automatic check_config(int timeout);
        logic [127:0] captured;
        if (current_ir != IR_CONFIG)
            tap_instruction(IR_CONFIG);
        tap_data(12, 128'(timeout), captured);
        if (captured[11:0] !== 12'(timeout))
            fail($sformatf("CONFIG read back %0d, %0d expected", captured[11:0], timeout));
        tap_idle(2);
    endtask

    // STATUS
    typedef struct {
        bit     valid;
        bit     overflow;
        int     ring_full_drops;
        int     fifo_drops;
        int     late_hits;
        int     sparse_slices;
        int     slices_searched;
        longint search_cycles;
        int     max_latency;
        int     max_backlog_interval;
        int     ring_occupancy;
    } status_t;

    status_t status;

    task automatic read_status();
        logic [127:0] captured;
        if (current_ir == IR_STATUS)
            tap_instruction(IR_BYPASS);
        tap_instruction(IR_STATUS);
        tap_idle(6);
        tap_data(STATUS_BITS, '0, captured);
        tap_idle(2);
        status.valid = captured[0];
        status.overflow = captured[1];
        status.ring_full_drops = int'(captured[9:2]);
        status.fifo_drops = int'(captured[17:10]);
        status.late_hits = int'(captured[25:18]);
        status.sparse_slices = int'(captured[33:26]);
        status.slices_searched = int'(captured[49:34]);
        status.search_cycles = longint'(captured[73:50]);
        status.max_latency = int'(captured[77:74]);
        status.max_backlog_interval = int'(captured[82:78]);
        status.ring_occupancy = int'(captured[90:83]);
        if (^captured[90:0] === 1'bx)
            fail("STATUS has unknown bits");
        if (!status.valid)
            fail("STATUS snapshot not valid after four idle cycles");
        $display("STATUS %s: searched %0d cycles %0d latency %0d backlog %0d late %0d sparse %0d ring drops %0d fifo drops %0d occupancy %0d overflow %0d",
                 phase, status.slices_searched, status.search_cycles, status.max_latency,
                 status.max_backlog_interval, status.late_hits, status.sparse_slices,
                 status.ring_full_drops, status.fifo_drops, status.ring_occupancy, status.overflow);
    endtask

    task automatic expect_equal(string field, longint seen, longint wanted);
        if (seen != wanted)
            fail($sformatf("STATUS %s is %0d, %0d expected", field, seen, wanted));
    endtask

    // Counters against the model, and timing figures where nothing held the search back
    task automatic check_status(bit timing_exact, int ring_drops, int fifo_drops);
        int searched;
        searched = model.slices_stored - ring_drops;
        expect_equal("ring_full_drops", status.ring_full_drops, LichenModel::saturate(ring_drops));
        expect_equal("fifo_drops", status.fifo_drops, LichenModel::saturate(fifo_drops));
        expect_equal("late_hits", status.late_hits, LichenModel::saturate(model.late_hits));
        expect_equal("sparse_slices", status.sparse_slices, LichenModel::saturate(model.sparse_slices));
        expect_equal("slices_searched", status.slices_searched, searched % 65536);
        expect_equal("ring_occupancy", status.ring_occupancy, 0);
        if (status.max_latency > 10)
            fail($sformatf("max_latency %0d over 10", status.max_latency));
        if (timing_exact && model.timing_exact && ring_drops == 0) begin
            expect_equal("search_cycles", status.search_cycles, model.search_cycles % (1 << 24));
            expect_equal("max_latency", status.max_latency, model.max_latency);
        end else if (timing_exact && ring_drops == 0) begin
            expect_equal("search_cycles", status.search_cycles, model.search_cycles % (1 << 24));
        end
    endtask

    task automatic print_latency();
        $display("FIGURE latency_cycles %0d", status.max_latency);
    endtask

    // Throughput rule of the requirements for one slice's hits: 16 cycles, and one more for every
    // four seeds of a block beyond its first four. The seeds are the merged layer-0 and layer-1
    // clusters, 16 positions a block. Literal fours, so a change of SEED_LANES cannot move it.
    function automatic int rule_slice_cycles(bit [15:0] words [$], output string blocks_over);
        bit [127:0] fibers [4];
        bit [255:0] seeds;
        int cycles;
        foreach (fibers[layer])
            fibers[layer] = '0;
        foreach (words[i])
            fibers[words[i][15:14]][words[i][13:7]] = 1'b1;
        seeds = LichenModel::cluster(fibers[0], 1'b0) | LichenModel::cluster(fibers[1], 1'b1);
        cycles = 16;
        blocks_over = "";
        for (int block = 0; block < 16; block++) begin
            int count;
            count = $countones(seeds[16 * block +: 16]);
            if (count > 4) begin
                cycles += (count - 4 + 3) / 4;
                blocks_over = {blocks_over, $sformatf(" %0d:%0d", block, count)};
            end
        end
        return cycles;
    endfunction

    // One slice searched alone, with nothing to hold it back, against the rule. A miss is printed
    // and counted, so that a run shows every slice before it fails.
    int rule_misses;
    longint last_search_cycles;

    task automatic check_slice_cycles(bit [15:0] words [$]);
        longint model_before;
        int expected;
        int measured;
        string blocks_over;
        expected = rule_slice_cycles(words, blocks_over);
        model_before = model.search_cycles;
        send_words(words);
        close_open_slice();
        wait_drained(50_000.0);
        read_status();
        measured = int'(status.search_cycles - last_search_cycles);
        last_search_cycles = status.search_cycles;
        if (status.max_latency > 10)
            fail($sformatf("max_latency %0d over 10", status.max_latency));
        if (model.search_cycles - model_before != expected)
            fail($sformatf("the model gives %0d cycles where the rule gives %0d",
                           model.search_cycles - model_before, expected));
        note_slice_cycles($sformatf("%0d measured, %0d by the rule (block:seeds%s)", measured, expected,
                                    blocks_over), measured == expected);
    endtask

    task automatic note_slice_cycles(string figures, bit met);
        string verdict;
        verdict = met ? "" : " MISS";
        $display("slice cycles %s: %s%s", phase, figures, verdict);
        if (!met)
            rule_misses++;
    endtask

    task automatic check_rule_misses();
        if (rule_misses > 0)
            fail($sformatf("%0d figures off the throughput rule", rule_misses));
    endtask

    // MBIST
    task automatic mbist_scan(bit start, output logic [11:0] result);
        logic [127:0] captured;
        if (current_ir != IR_MBIST)
            tap_instruction(IR_MBIST);
        tap_data(12, {127'b0, start}, captured);
        result = captured[11:0];
    endtask

    // Traffic patterns

    // Workload slice of two to four tracks at least twenty fibers apart, three on average
    task automatic add_workload_slice(ref bit [15:0] words [$], input int tag);
        bit [15:0] slice [$];
        int tracks;
        int region;
        int fiber0;
        tracks = 2 + $urandom_range(2);
        if ($urandom_range(1) == 1)
            tracks = 3;
        region = 120 / tracks;
        for (int track = 0; track < tracks; track++) begin
            fiber0 = 6 + track * region + $urandom_range(region - 20);
            add_track(slice, tag, fiber0, -int'($urandom_range(1)), int'($urandom_range(8)) - 4,
                      -int'($urandom_range(1)));
        end
        shuffle_words(slice);
        foreach (slice[i])
            words.push_back(slice[i]);
    endtask

    // Four seeds with two candidates each and no shared key give eight segments in block j
    localparam int DENSE_HITS = 21;
    localparam int DENSE_LAYER [DENSE_HITS] = '{0, 0, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    localparam int DENSE_FIBER [DENSE_HITS] = '{1, 6, 2, 7, -6, -5, -2, -1, 4, 6, 11, 13, -7, -5, -3, -1, 4, 5, 7, 11, 12};

    // Eight seeds in block j, so two passes with SEED_LANES of 4
    localparam int EIGHT_HITS = 29;
    localparam int EIGHT_LAYER [EIGHT_HITS] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2,
                                               3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    localparam int EIGHT_FIBER [EIGHT_HITS] = '{0, 2, 5, 7, 0, 3, 5, 7, -7, -4, -2, -1, 3, 6, 11, 13,
                                               -7, -5, -3, -1, 1, 2, 4, 6, 7, 10, 11, 12, 13};

    // Blocks 5 and 6 back to back with seven and eight segments, both over four seeds
    localparam int PAIR_HITS = 54;
    localparam int PAIR_LAYER [PAIR_HITS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                              2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
                                              3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    localparam int PAIR_FIBER [PAIR_HITS] = '{30, 40, 44, 46, 49, 54, 32, 34, 35, 37, 38, 41, 43, 45, 47, 49, 53, 55, 57, 63,
                                              32, 34, 36, 42, 43, 45, 47, 52, 55, 57, 59, 60, 62, 63, 64,
                                              32, 34, 35, 37, 41, 43, 45, 46, 50, 52, 53, 55, 56, 58, 59, 61, 62, 64, 65};

    // Seed pairs at 222 and 223 (block 13) and at 240 and 241 (block 15). The second seed of each
    // pair finds its partner's two tracks again, so a slice gives four segments.
    localparam int HELD_SLICES = 320;
    localparam int HELD_STOP_CYCLES = 3_000;
    localparam int HELD_LAYER [8] = '{0, 0, 1, 1, 2, 2, 3, 3};
    localparam int HELD_FIBER [8] = '{111, 120, 111, 120, 112, 116, 112, 116};

    task automatic add_dense_block(ref bit [15:0] words [$], input int tag, input int block);
        for (int i = 0; i < DENSE_HITS; i++)
            words.push_back(hit_word(DENSE_LAYER[i], DENSE_FIBER[i] + 8 * block, tag));
    endtask

    // Seeds dropped from the top of the eight-seed block leave five to eight. In block 15 the
    // clusters above fiber 127 fall off the module.
    task automatic add_seed_block(ref bit [15:0] words [$], input int tag, input int block, input int seeds);
        int dropped;
        dropped = 8 - seeds;
        for (int i = 0; i < EIGHT_HITS; i++) begin
            bit skip;
            skip = EIGHT_FIBER[i] + 8 * block > 127;
            if (EIGHT_LAYER[i] < 2) begin
                int rank;
                rank = 0;
                for (int k = 0; k < EIGHT_HITS; k++)
                    if (EIGHT_LAYER[k] < 2 && (2 * EIGHT_FIBER[k] + EIGHT_LAYER[k]) > (2 * EIGHT_FIBER[i] + EIGHT_LAYER[i]))
                        rank++;
                skip = skip || rank < dropped;
            end
            if (!skip)
                words.push_back(hit_word(EIGHT_LAYER[i], EIGHT_FIBER[i] + 8 * block, tag));
        end
    endtask

    // Two seeds of different parity and two layer-2 clusters give four segments from ten hits
    task automatic add_quad_slice(ref bit [15:0] words [$], input int tag, input int fiber);
        words.push_back(hit_word(0, fiber, tag));
        words.push_back(hit_word(1, fiber, tag));
        for (int step = 0; step < 2; step++) begin
            words.push_back(hit_word(2, fiber - 2 + 4 * step, tag));
            words.push_back(hit_word(2, fiber - 1 + 4 * step, tag));
            words.push_back(hit_word(3, fiber - 3 + 4 * step, tag));
            words.push_back(hit_word(3, fiber - 1 + 4 * step, tag));
        end
    endtask

    task automatic add_pair_slice(ref bit [15:0] words [$], input int tag);
        for (int i = 0; i < PAIR_HITS; i++)
            words.push_back(hit_word(PAIR_LAYER[i], PAIR_FIBER[i], tag));
    endtask

    // Seeds at 16j, 16j + 4, 16j + 8 and 16j + 9, so the third seed of the pass (lane 2) has a partner.
    // Its only matches are bins 8 + k1 and 8 + k2, from layer-2 clusters at offsets 2k and layer-3
    // clusters at 2k - 1.
    task automatic add_bin_pair_block(ref bit [15:0] words [$], input int tag, input int block,
                                      input int k1, input int k2);
        int fiber;
        int slopes [2];
        fiber = 8 * block;
        slopes = '{k1, k2};
        words.push_back(hit_word(0, fiber, tag));
        words.push_back(hit_word(0, fiber + 2, tag));
        words.push_back(hit_word(0, fiber + 4, tag));
        words.push_back(hit_word(1, fiber + 4, tag));
        foreach (slopes[i]) begin
            words.push_back(hit_word(2, fiber + 4 + slopes[i], tag));
            words.push_back(hit_word(3, fiber + 3 + slopes[i], tag));
        end
    endtask

    // Layer-0 seeds below p = 16j + 14 put it in lane 0 to 3, and its partner at p + 1 follows it.
    // It matches bin 8 + k1 and bin 15, whose layer-2 pair starts at the last window position of its
    // parity. The partner seed finds the same two tracks in bins 7 + k1 and 14, as duplicates.
    task automatic add_top_bin_block(ref bit [15:0] words [$], input int tag, input int block,
                                     input int lower_seeds, input int k1);
        int fiber;
        fiber = 8 * block;
        for (int seed = 0; seed < lower_seeds; seed++)
            words.push_back(hit_word(0, fiber + 2 * seed, tag));
        words.push_back(hit_word(0, fiber + 7, tag));
        words.push_back(hit_word(1, fiber + 7, tag));
        words.push_back(hit_word(2, fiber + 7 + k1, tag));
        words.push_back(hit_word(3, fiber + 7 + k1, tag));
        words.push_back(hit_word(2, fiber + 14, tag));
        words.push_back(hit_word(3, fiber + 14, tag));
    endtask

    // Five seeds from seven hits, so the block takes two passes
    task automatic add_five_seed_block(ref bit [15:0] words [$], input int tag, input int block);
        int fiber;
        fiber = 8 * block;
        for (int seed = 0; seed < 4; seed++)
            words.push_back(hit_word(0, fiber + 2 * seed, tag));
        words.push_back(hit_word(1, fiber + 1, tag));
        words.push_back(hit_word(2, fiber + 2, tag));
        words.push_back(hit_word(3, fiber + 2, tag));
    endtask

    // Runs of 33 to 60 fibers, so whole 32-fiber chunks pass the run length on
    task automatic add_long_run_slice(ref bit [15:0] words [$], input int tag);
        bit [15:0] slice [$];
        for (int fiber = 0; fiber < 40; fiber++)
            slice.push_back(hit_word(0, fiber, tag));
        for (int fiber = 60; fiber < 93; fiber++)
            slice.push_back(hit_word(1, fiber, tag));
        for (int fiber = 30; fiber < 90; fiber++)
            slice.push_back(hit_word(2, fiber, tag));
        for (int fiber = 90; fiber < 128; fiber++)
            slice.push_back(hit_word(3, fiber, tag));
        slice.push_back(hit_word(3, 10, tag));
        shuffle_words(slice);
        foreach (slice[i])
            words.push_back(slice[i]);
    endtask

    // The second seed of the pass (p = 16j + 6) matches bins 8 and 15, and the third (p + 1, layer 1)
    // finds the same two tracks in bins 7 and 14, which must be dropped as duplicates of the second.
    task automatic add_shared_key_block(ref bit [15:0] words [$], input int tag, input int block);
        int fiber;
        fiber = 8 * block;
        words.push_back(hit_word(0, fiber + 1, tag));
        words.push_back(hit_word(0, fiber + 3, tag));
        words.push_back(hit_word(1, fiber + 3, tag));
        words.push_back(hit_word(2, fiber + 3, tag));
        words.push_back(hit_word(2, fiber + 10, tag));
        words.push_back(hit_word(3, fiber + 2, tag));
        words.push_back(hit_word(3, fiber + 9, tag));
    endtask

    // A cluster at a position of the given layer: one fiber where the layer's stagger allows it,
    // else two
    task automatic add_cluster(ref bit [15:0] words [$], input int tag, input int layer, input int position);
        int stagger;
        stagger = layer % 2;
        if ((position - stagger) % 2 == 0) begin
            words.push_back(hit_word(layer, (position - stagger) / 2, tag));
        end else begin
            words.push_back(hit_word(layer, (position - stagger - 1) / 2, tag));
            words.push_back(hit_word(layer, (position - stagger + 1) / 2, tag));
        end
    endtask

    // A seed at p = 16j + offset and its partner at p + 1 in the other doublet layer, with one
    // layer-2 hit at window position q = offset + 2 x bin and one layer-3 hit at q - 1 + step, so
    // step picks the hit's place among the four that the bin allows. The partner lies later in the
    // pass, so the segment is the seed's own.
    task automatic add_layer3_track(ref bit [15:0] words [$], input int tag, input int block,
                                    input int offset, input int bin, input int step);
        int seed;
        int window;
        int seed_layer;
        seed = 16 * block + offset;
        window = 16 * (block - 1) + offset + 2 * bin;
        seed_layer = offset % 2;
        add_cluster(words, tag, seed_layer, seed);
        add_cluster(words, tag, 1 - seed_layer, seed + 1);
        add_cluster(words, tag, 2, window);
        add_cluster(words, tag, 3, window - 1 + step);
    endtask

    // A segment kept in lane 1 of block j, and the same track found by the seed in lane 0 to 3 of
    // block j + 1, as its first or second candidate, which must be dropped against it. The kept
    // seed is at 16j + 8 (layer 0) and the repeating seed at 16j + 29 (layer 1). Their other
    // seeds have no partner. The lower bin of the second candidate has its layer-3 hit two below
    // its layer-2 hit, where only the layer-1 seeds can take it.
    task automatic add_kept_slot_pair(ref bit [15:0] words [$], input int tag, input int block,
                                      input int lane, input bit second);
        int base;
        base = 16 * block;
        add_cluster(words, tag, 0, base);
        add_cluster(words, tag, 0, base + 8);
        add_cluster(words, tag, 1, base + 9);
        for (int seed = 0; seed < lane; seed++)
            add_cluster(words, tag, 0, base + 16 + 4 * seed);
        add_cluster(words, tag, 1, base + 29);
        add_cluster(words, tag, 0, base + 30);
        add_cluster(words, tag, 2, base + 20);
        add_cluster(words, tag, 3, base + 21);
        if (second) begin
            add_cluster(words, tag, 2, base + 16);
            add_cluster(words, tag, 3, base + 14);
        end
    endtask

    // Layer-0 seeds without partners at 16j, 16j + 4 and 16j + 8 push the boundary seed at
    // 16j + 14 into lane 1, 2 or 3. Its partner at 16j + 17 is the first seed of the next block and
    // finds the same track, which must be dropped against that lane's kept segment.
    task automatic add_lane_boundary_block(ref bit [15:0] words [$], input int tag, input int block,
                                           input int lower_seeds, input int slope);
        for (int seed = 0; seed < lower_seeds; seed++)
            words.push_back(hit_word(0, 8 * block + 2 * seed, tag));
        add_track(words, tag, 8 * block + 7, 1, slope, 0);
    endtask

    // Three layer-1 seeds put the layer-0 seed at 16j + 14 in lane 3. It matches bin 8, but its only
    // layer-1 neighbour within the window is at 16j - 3, seventeen positions away, so nothing may
    // come out of the block.
    task automatic add_far_partner_block(ref bit [15:0] words [$], input int tag, input int block);
        int fiber;
        fiber = 8 * block;
        for (int seed = -1; seed < 3; seed++)
            words.push_back(hit_word(1, fiber + 2 * seed, tag));
        words.push_back(hit_word(0, fiber + 7, tag));
        words.push_back(hit_word(2, fiber + 7, tag));
        words.push_back(hit_word(3, fiber + 7, tag));
    endtask

    // Every fiber of every layer hit with the given chance in percent
    task automatic add_random_slice(ref bit [15:0] words [$], input int tag, input int percent);
        bit [15:0] slice [$];
        for (int layer = 0; layer < 4; layer++)
            for (int fiber = 0; fiber < 128; fiber++)
                if ($urandom_range(99) < percent)
                    slice.push_back(hit_word(layer, fiber, tag));
        shuffle_words(slice);
        foreach (slice[i])
            words.push_back(slice[i]);
    endtask

    // A run of slices whose segments keep the output busy
    task automatic add_busy_slices(ref bit [15:0] words [$], inout int tag, input int slices);
        repeat (slices) begin
            for (int block = 1; block < 16; block += 3)
                add_dense_block(words, tag, block);
            tag = (tag + 1) % 128;
        end
    endtask

    // Hits cannot outrun the output link, so a backlog is built in the ring from short slices
    // (a slice every 8 link cycles against 11.6 searched), about 110 slices with 330 segments
    task automatic add_backlog(ref bit [15:0] words [$], inout int tag, input int groups = 120);
        for (int group = 0; group < groups; group++) begin
            add_track(words, tag, 10 + (group * 5) % 100, 0, 1, 0);
            tag = (tag + 1) % 128;
            add_quad_slice(words, tag, 20 + (group * 3) % 80);
            tag = (tag + 1) % 128;
            add_quad_slice(words, tag, 30 + (group * 7) % 80);
            tag = (tag + 1) % 128;
        end
    endtask

    // The link clock stops while the backlog is searched, so the output FIFO and the write stage fill.
    // It runs two more cycles first, because hit_rx writes a hit into its FIFO one edge after the pin
    // register samples it, and a last hit left in that register would miss its slice.
    task automatic hold_output();
        link_quiet(2);
        link_running = 0;
        #(16_000.0);
        link_running = 1;
    endtask

    // Timeout probe with layers 0 and 1, a quiet gap, then layers 2 and 3 of the same slice
    task automatic probe_timeout(int tag, int gap_cycles);
        bit [15:0] first [$];
        bit [15:0] second [$];
        first.push_back(hit_word(0, 60, tag));
        first.push_back(hit_word(1, 60, tag));
        second.push_back(hit_word(2, 62, tag));
        second.push_back(hit_word(3, 62, tag));
        send_words(first);
        link_quiet(int'(gap_cycles * core_period_ns / LINK_PERIOD_NS));
        send_words(second);
        close_open_slice();
        wait_drained(20_000.0);
    endtask

    // Runs

    `include "peak_workload.svh"

    task automatic run_workload();
        bit [15:0] words [$];
        int slices;
        real slice_cycles;
        int expected_segments;
        slices = 160;
        phase = "full occupancy";
        for (int slice = 0; slice < slices; slice++)
            add_workload_slice(words, slice % 128);
        send_words(words);
        close_open_slice();
        expected_segments = model.segments_made;
        if (expected_segments > 5.8 * slices)
            fail($sformatf("workload gives %0d segments for %0d slices, over the link rate", expected_segments, slices));
        wait_drained(50_000.0);
        read_status();
        check_status(1, 0, 0);
        if (status.slices_searched == 0)
            fail("no slice searched");
        slice_cycles = real'(status.search_cycles) / real'(status.slices_searched);
        $display("FIGURE slice_cycles %0.3f", slice_cycles);
        print_latency();
    endtask

    task automatic run_dense();
        bit [15:0] words [$];
        int tag;
        longint least_cycles;
        tag = 3;

        // Slices back to back at the full link rate, then the link clock stops long enough that a
        // pass waits for room far beyond 255 cycles
        phase = "output stopped inside a slice";
        for (int slice = 0; slice < HELD_SLICES; slice++) begin
            for (int i = 0; i < 8; i++)
                words.push_back(hit_word(HELD_LAYER[i], HELD_FIBER[i], slice % 128));
        end
        send_words(words);
        link_quiet(2);
        link_running = 0;
        repeat (HELD_STOP_CYCLES)
            @(posedge clk_core_free);
        if (model.expected.size() <= 256 + 8 * SEED_LANES)
            fail($sformatf("only %0d segments left at the end of the stop, so the search may have caught up",
                           model.expected.size()));
        link_running = 1;
        close_open_slice();
        wait_drained(100_000.0);
        read_status();
        check_status(0, 0, 0);
        expect_equal("slices_searched", status.slices_searched, HELD_SLICES);

        // No segment leaves in the stop, so it spans at most 74 slices (288 places in the FIFO and the
        // write stage, 4 segments a slice, one more at each end), and every other slice takes 16 or more.
        least_cycles = model.search_cycles - 74 * 16 + HELD_STOP_CYCLES;
        if (status.search_cycles < least_cycles)
            fail($sformatf("search_cycles %0d after a stop of %0d cycles, at least %0d expected",
                           status.search_cycles, HELD_STOP_CYCLES, least_cycles));
        words.delete();
        tag = HELD_SLICES % 128;

        // eight segments in every third block, and fifteen from blocks 5 and 6
        phase = "dense blocks";
        add_busy_slices(words, tag, 5);
        add_pair_slice(words, tag);
        tag++;
        add_seed_block(words, tag, 6, 8);
        add_dense_block(words, tag, 10);
        tag++;
        add_pair_slice(words, tag);
        tag++;
        send_words(words);
        close_open_slice();
        wait_drained(100_000.0);

        // Two-pass blocks of eight seeds wait at the end of a backlog for a full write stage
        phase = "link clock stopped over a backlog";
        words.delete();
        add_backlog(words, tag);
        for (int slice = 0; slice < 10; slice++) begin
            add_seed_block(words, tag, 2 + slice % 3, 8);
            add_seed_block(words, tag, 9 + slice % 4, 8);
            tag = (tag + 1) % 128;
        end
        send_words(words);
        hold_output();
        close_open_slice();
        wait_drained(100_000.0);

        // Dense slices at the end of a backlog fill the output while short slices still arrive, so
        // passes wait for room and are replayed while the hit maps are written
        phase = "output held while slices are stored";
        words.delete();
        add_backlog(words, tag);
        add_busy_slices(words, tag, 12);
        add_backlog(words, tag, 50);
        send_words(words);
        close_open_slice();
        wait_drained(100_000.0);

        phase = "dense end";
        read_status();
        check_status(0, 0, 0);
        if (status.search_cycles <= model.search_cycles)
            fail("the output side never held the search back");
        print_latency();
    endtask

    task automatic run_burst();
        bit [15:0] words [$];
        int slices;
        int drops;
        int backlog_before;
        slices = 240;

        // one-track slices at the full link rate, a slice every 5.5 core cycles
        phase = "ring fill";
        allow_ring_drops = 1;
        overflow_allowed = 1;
        first_missing_slice = -1;
        partial_slice = -1;
        for (int slice = 0; slice < slices; slice++)
            add_track(words, slice % 128, 8 + (slice * 7) % 110, -(slice % 2), (slice % 9) - 4, -((slice / 2) % 2));
        send_words(words);
        close_open_slice();
        wait_quiet_output(3_000.0, 100_000.0);
        drops = slices_missing;
        while (model.expected.size() > 0) begin
            int slice;
            slice = model.expected_slice[0];
            while (model.expected_slice.size() > 0 && model.expected_slice[0] == slice) begin
                void'(model.expected.pop_front());
                void'(model.expected_slice.pop_front());
            end
            drops++;
            if (first_missing_slice < 0)
                first_missing_slice = slice;
        end
        if (drops == 0)
            fail("the ring never filled");
        if (first_missing_slice < 128)
            fail($sformatf("slice %0d lost before the ring was full", first_missing_slice));
        if (overflow !== 1'b1)
            fail("overflow not high after the ring dropped slices");
        $display("ring: %0d of %0d slices dropped, first at slice %0d", drops, slices, first_missing_slice);
        read_status();
        link_quiet(6);
        if (overflow !== 1'b0)
            fail("overflow still high after the STATUS read");
        overflow_allowed = 0;
        allow_ring_drops = 0;
        if (!status.overflow)
            fail("STATUS overflow bit not set");
        expect_equal("ring_full_drops", status.ring_full_drops, LichenModel::saturate(drops));
        expect_equal("slices_searched", status.slices_searched, model.slices_stored - drops);
        expect_equal("ring_occupancy", status.ring_occupancy, 0);
        expect_equal("fifo_drops", status.fifo_drops, 0);

        // every third tag, wrapping, with a backlog but no drop
        phase = "backlog of every third tag";
        words.delete();
        for (int slice = 0; slice < 150; slice++)
            add_track(words, (3 * slice) % 128, 10 + (slice * 11) % 100, -(slice % 2), (slice % 7) - 3, 0);
        send_words(words);
        close_open_slice();
        wait_drained(100_000.0);
        read_status();
        expect_equal("ring_full_drops", status.ring_full_drops, LichenModel::saturate(drops));
        expect_equal("slices_searched", status.slices_searched, model.slices_stored - drops);
        expect_equal("search_cycles", status.search_cycles, 16 * (model.slices_stored - drops));
        if (status.overflow)
            fail("STATUS overflow bit set with no loss");
        if (status.max_backlog_interval == 0 || status.max_backlog_interval > 16)
            fail($sformatf("max_backlog_interval %0d, 1 to 16 expected", status.max_backlog_interval));
        if (status.max_latency > 10)
            fail($sformatf("max_latency %0d over 10", status.max_latency));
        expect_equal("max_latency", status.max_latency, model.max_latency);
        print_latency();
        backlog_before = status.max_backlog_interval;

        // One slice alone after the backlog: no slice is stored behind it when its first pass
        // starts, so it counts no interval, and max_backlog_interval keeps the backlog's figure
        phase = "one slice alone after the backlog";
        words.delete();
        add_small_slice(words, (3 * 150) % 128);
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        read_status();
        expect_equal("slices_searched", status.slices_searched, model.slices_stored - drops);
        expect_equal("max_backlog_interval", status.max_backlog_interval, backlog_before);

        // rst_n clears a raised overflow flag at once, before the next link clock edge
        phase = "overflow cleared by rst_n";
        allow_ring_drops = 1;
        overflow_allowed = 1;
        words.delete();
        for (int slice = 0; slice < slices; slice++)
            add_track(words, slice % 128, 8 + (slice * 5) % 110, -(slice % 2), (slice % 7) - 3, 0);
        send_words(words);
        link_quiet(10);
        if (overflow !== 1'b1)
            fail("overflow not high after the ring filled again");
        #(1.0);
        rst_n = 1'b0;
        model.reset_core();
        #(1.0);
        if (overflow !== 1'b0)
            fail("overflow still high 1 ns into rst_n");
        #(RST_MIN_NS);
        @(negedge hit_clk_free);
        #(0.5);
        rst_n = 1'b1;
        link_quiet(4);
        overflow_allowed = 0;
        allow_ring_drops = 0;
        words.delete();
        add_small_slice(words, 7);
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        read_status();
        check_status(1, 0, 0);
        if (status.overflow)
            fail("STATUS overflow bit set after rst_n");
        // rst_n cleared the figure, and the one slice since then was searched alone
        expect_equal("max_backlog_interval", status.max_backlog_interval, 0);
    endtask

    task automatic run_seeds();
        bit [15:0] words [$];
        int tag;
        int made_before;
        tag = 40;

        // Block 15 is searched while the next slice is still arriving, and its second pass must
        // not be replayed.
        phase = "five to eight seeds";
        for (int seeds = 5; seeds <= 8; seeds++) begin
            for (int place = 0; place < 5; place++) begin
                int block;
                block = (place < 4) ? 1 + 4 * place : 15;
                words.delete();
                add_seed_block(words, tag, block, seeds);
                add_track(words, tag, (block < 8) ? 122 : 4, 1, (block < 8) ? -2 : 2, 0);
                send_words(words);
                tag = (tag + 1) % 128;
            end
        end

        // two overflow blocks in one slice
        words.delete();
        add_seed_block(words, tag, 2, 6);
        add_seed_block(words, tag, 11, 8);
        tag = (tag + 1) % 128;
        send_words(words);
        close_open_slice();
        wait_drained(50_000.0);
        read_status();
        check_status(1, 0, 0);

        // the two lowest bins of lane 2, and a duplicate of a lane-1 segment in bin 15
        phase = "lane bins and keys";
        words.delete();
        add_bin_pair_block(words, tag, 2, -1, 2);
        add_bin_pair_block(words, tag, 6, 5, 7);
        add_shared_key_block(words, tag, 10);
        tag = (tag + 1) % 128;
        add_bin_pair_block(words, tag, 1, -7, -5);
        add_bin_pair_block(words, tag, 5, -3, 6);
        add_bin_pair_block(words, tag, 9, 0, 4);
        add_bin_pair_block(words, tag, 13, -6, 1);
        tag = (tag + 1) % 128;
        add_top_bin_block(words, tag, 1, 2, 0);
        add_top_bin_block(words, tag, 4, 0, -3);
        add_top_bin_block(words, tag, 7, 1, 2);
        add_top_bin_block(words, tag, 10, 3, 5);
        add_top_bin_block(words, tag, 13, 2, -6);
        tag = (tag + 1) % 128;
        send_words(words);
        close_open_slice();
        wait_drained(50_000.0);

        // Every window position of a bin's layer-2 pair (2 to 45) with its one layer-3 hit at each
        // of the four places the bin allows, five tracks a slice, then lane-3 seeds with a layer-1
        // hit just outside the partner range
        phase = "layer-3 places";
        words.delete();
        made_before = model.segments_made;
        for (int track = 0; track < 176; track++) begin
            int position;
            int step;
            int low;
            int high;
            int offset;
            position = 2 + track / 4;
            step = track % 4;
            low = (position > 30) ? position - 30 : position % 2;
            high = (position < 17) ? position - 2 : 15 - (position + 1) % 2;
            offset = (3 * position + 5 * step) % 16;
            offset = (offset < low) ? low : (offset > high) ? high : offset;
            if (offset % 2 != position % 2)
                offset = (offset + 1 <= high) ? offset + 1 : offset - 1;
            add_layer3_track(words, tag, 1 + 3 * (track % 5), offset, (position - offset) / 2, step);
            if (track % 5 == 4)
                tag = (tag + 1) % 128;
        end
        tag = (tag + 1) % 128;
        for (int block = 2; block < 16; block += 4)
            add_far_partner_block(words, tag, block);
        tag = (tag + 1) % 128;
        send_words(words);
        close_open_slice();
        if (model.segments_made - made_before != 176)
            fail($sformatf("the model gives %0d segments for the 176 tracks", model.segments_made - made_before));
        wait_drained(50_000.0);

        // Blocks 2, 3 and 4 with two passes each, where block 4's second pass would use words eight
        // cycles old. The read schedule repeats from block 6 with the banks swapped and again from
        // block 10. The rule allows 19 cycles for each of these slices.
        phase = "before runs of two-pass blocks";
        rule_misses = 0;
        read_status();
        last_search_cycles = status.search_cycles;
        for (int first = 2; first <= 10; first += 4) begin
            phase = $sformatf("blocks %0d to %0d from the eight-seed pattern", first, first + 2);
            words.delete();
            for (int block = first; block <= first + 2; block++)
                add_seed_block(words, tag, block, 8);
            tag = (tag + 1) % 128;
            check_slice_cycles(words);
        end
        check_rule_misses();
        check_status(1, 0, 0);

        // Slices with three runs of three two-pass blocks, among short slices that keep a backlog,
        // so the hit maps are written while the search replays. The specification does not fix which
        // block of such a run is replayed, so only the segments and the latency are exact here.
        phase = "replays while slices are stored";
        words.delete();
        for (int group = 0; group < 15; group++) begin
            for (int block = 3; block <= 13; block++)
                if (block % 4 != 2)
                    add_five_seed_block(words, tag, block);
            tag = (tag + 1) % 128;
            for (int slice = 0; slice < 8; slice++) begin
                add_track(words, tag, 10 + (group * 13 + slice * 11) % 100, -(slice % 2), (slice % 7) - 3, 0);
                tag = (tag + 1) % 128;
            end
        end
        send_words(words);
        close_open_slice();
        wait_drained(50_000.0);
        read_status();
        check_status(0, 0, 0);
        if (status.search_cycles < model.search_cycles)
            fail($sformatf("search_cycles %0d below the %0d that the passes take", status.search_cycles,
                           model.search_cycles));

        // dense random slices and long runs of fibers, checked segment by segment against the model
        phase = "random dense slices";
        words.delete();
        add_long_run_slice(words, tag);
        tag = (tag + 1) % 128;
        for (int slice = 0; slice < 12; slice++) begin
            add_random_slice(words, tag, 20 + 3 * slice);
            tag = (tag + 1) % 128;
        end
        send_words(words);
        close_open_slice();
        wait_drained(100_000.0);
        read_status();
        check_status(0, 0, 0);
        print_latency();
    endtask

    localparam int HELD_WORD_BLOCKS [3] = '{15, 5, 8};
    localparam int HELD_WORD_LATENCY [3] = '{7, 8, 8};

    task automatic run_two_pass_runs();
        bit [15:0] words [$];
        int tag;
        int expected;
        longint model_before;
        string blocks_over;
        tag = 20;

        // Blocks that use only held words, each alone in its slice, so the latency figure is
        // that block's: 7 for block 15 (odd word of block 14), then 8 for block 5 (odd word of
        // block 3). The figure is a maximum, so rst_n clears it before block 8, whose oldest
        // word is the odd one of block 6 beside the even one of block 7.
        foreach (HELD_WORD_BLOCKS[i]) begin
            int block;
            block = HELD_WORD_BLOCKS[i];
            phase = $sformatf("latency of block %0d", block);
            if (block == 8) begin
                reset_chip_core(RST_MIN_NS);
                link_quiet(4);
            end
            words.delete();
            add_track(words, tag, 8 * block + 2, 0, 1, 0);
            tag = (tag + 1) % 128;
            send_words(words);
            close_open_slice();
            wait_drained(20_000.0);
            read_status();
            check_status(1, 0, 0);
            expect_equal("max_latency", status.max_latency, HELD_WORD_LATENCY[i]);
            // Each slice since the reset was sent after the one before it had drained, so none was
            // stored when the one before it started, and no backlog interval counts
            expect_equal("max_backlog_interval", status.max_backlog_interval, 0);
        end

        rule_misses = 0;
        phase = "before runs of two-pass blocks";
        read_status();
        last_search_cycles = status.search_cycles;

        // Three five-seed blocks from every start. Blocks 3 to 5 leave the stale block in the window
        // stage rather than at the lanes' entry, and the read schedule repeats from blocks 7 and 11.
        for (int first = 0; first <= 13; first++) begin
            phase = $sformatf("blocks %0d to %0d with five seeds", first, first + 2);
            words.delete();
            for (int block = first; block <= first + 2; block++)
                add_five_seed_block(words, tag, block);
            tag = (tag + 1) % 128;
            check_slice_cycles(words);
        end

        // Shorter and longer runs from block 3, and eight-seed blocks from 3, 7 and 11
        for (int length = 2; length <= 5; length += (length == 2) ? 2 : 1) begin
            phase = $sformatf("blocks 3 to %0d with five seeds", 2 + length);
            words.delete();
            for (int block = 3; block < 3 + length; block++)
                add_five_seed_block(words, tag, block);
            tag = (tag + 1) % 128;
            check_slice_cycles(words);
        end
        for (int first = 3; first <= 11; first += 4) begin
            phase = $sformatf("blocks %0d to %0d from the eight-seed pattern", first, first + 2);
            words.delete();
            for (int block = first; block <= first + 2; block++)
                add_seed_block(words, tag, block, 8);
            tag = (tag + 1) % 128;
            check_slice_cycles(words);
        end

        // The runs of blocks 3 to 5, 7 to 9 and 11 to 13 among short slices, so the hit maps are
        // written while they are searched. Reads have priority over writes and the output never
        // fills, so nothing holds the search and the sum over the slices is exact.
        phase = "runs of two-pass blocks while slices are stored";
        words.delete();
        expected = 0;
        model_before = model.search_cycles;
        for (int group = 0; group < 12; group++) begin
            bit [15:0] slice [$];
            for (int block = 3; block <= 13; block++)
                if (block % 4 != 2)
                    add_five_seed_block(slice, tag, block);
            expected += rule_slice_cycles(slice, blocks_over);
            words = {words, slice};
            tag = (tag + 1) % 128;
            for (int short_slice = 0; short_slice < 8; short_slice++) begin
                slice.delete();
                add_track(slice, tag, 10 + (group * 13 + short_slice * 11) % 100, -(short_slice % 2),
                          (short_slice % 7) - 3, 0);
                expected += rule_slice_cycles(slice, blocks_over);
                words = {words, slice};
                tag = (tag + 1) % 128;
            end
        end
        send_words(words);
        close_open_slice();
        wait_drained(50_000.0);
        read_status();
        if (model.search_cycles - model_before != expected)
            fail($sformatf("the model gives %0d cycles where the rule gives %0d",
                           model.search_cycles - model_before, expected));
        note_slice_cycles($sformatf("%0d measured, %0d by the rule over 108 slices",
                                    status.search_cycles - last_search_cycles, expected),
                          status.search_cycles - last_search_cycles == expected);
        last_search_cycles = status.search_cycles;

        check_rule_misses();
        check_status(1, 0, 0);
        print_latency();
    endtask

    task automatic run_duplicates();
        bit [15:0] words [$];
        int tag;
        tag = 90;

        // within a block, and across a block boundary (positions 78 and 81)
        phase = "duplicates within and across blocks";
        add_track(words, tag, 20, 0, 2, 0);
        add_track(words, tag, 39, 1, -3, 0);
        add_track(words, tag, 100, -1, 4, -1);
        tag++;
        for (int block = 0; block < 15; block++)
            add_track(words, tag, 8 * block + 7, 1, (block % 5) - 2, -(block % 2));
        tag++;
        for (int lane = 1; lane < 4; lane++)
            add_lane_boundary_block(words, tag, 4 * lane - 2, lane, 3 * lane - 4);
        tag++;
        for (int slot = 0; slot < 8; slot++) begin
            add_kept_slot_pair(words, tag, 1 + 3 * (slot % 5), slot / 2, slot % 2);
            if (slot % 5 == 4 || slot == 7)
                tag++;
        end
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);

        // the same track in consecutive slices, searched back to back, must not merge
        phase = "duplicates at a slice boundary";
        words.delete();
        for (int slice = 0; slice < 6; slice++) begin
            add_track(words, tag, 122, 1, -2, 0);
            tag++;
        end
        for (int slice = 0; slice < 6; slice++) begin
            add_track(words, tag, 3, 0, 1, 0);
            tag++;
        end
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);

        // across a second pass, whose last seed sits at the boundary
        phase = "duplicates across a second pass";
        words.delete();
        add_seed_block(words, tag, 4, 6);
        add_track(words, tag, 8 * 4 + 7, 1, 3, 0);
        tag++;
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        read_status();
        check_status(1, 0, 0);

        // boundary pairs at the end of a backlog, searched while the output holds the search back
        phase = "duplicates across stalls";
        words.delete();
        add_backlog(words, tag);
        for (int slice = 0; slice < 4; slice++) begin
            for (int block = 0; block < 15; block++)
                add_track(words, tag, 8 * block + 7, 1, (block % 5) - 2, -((block + slice) % 2));
            tag = (tag + 1) % 128;
        end
        send_words(words);
        hold_output();
        close_open_slice();
        wait_drained(100_000.0);
        read_status();
        check_status(0, 0, 0);
        if (status.search_cycles <= model.search_cycles)
            fail("the output side never held the search back");
        print_latency();
    endtask

    // Slice 37 of the first spill, then slices 37 and 38 of the next
    localparam bit [31:0] SPILL_SEGMENTS [3] = '{32'h25285281, 32'ha58baf81, 32'ha6c84a81};

    task automatic run_tags();
        bit [15:0] words [$];
        bit [15:0] rest [$];
        int fifo_full_drops;
        int fifo_drops;
        int noise;
        int segments_before_quiet;

        // After the timeout has closed slice 37, a new spill with tag 37 opens a slice of its own
        phase = "new spill with the tag of the slice just closed";
        words = '{hit_word(0, 20, 37), hit_word(1, 20, 37), hit_word(2, 22, 37), hit_word(3, 22, 37)};
        received_segments.delete();
        send_words(words);
        link_quiet(199);
        words = '{hit_word(0, 70, 37), hit_word(1, 69, 37), hit_word(2, 67, 37), hit_word(3, 67, 37),
                  hit_word(0, 100, 38), hit_word(1, 100, 38), hit_word(2, 101, 38), hit_word(3, 101, 38)};
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        read_status();
        check_status(1, 0, 0);
        expect_equal("late_hits", status.late_hits, 0);
        expect_equal("sparse_slices", status.sparse_slices, 0);
        expect_equal("slices_searched", status.slices_searched, 3);
        if (status.overflow)
            fail("STATUS overflow bit set with no loss");
        if (received_segments.size() != 3)
            fail($sformatf("%0d segments received, 3 expected", received_segments.size()));
        foreach (SPILL_SEGMENTS[i])
            if (received_segments[i] != SPILL_SEGMENTS[i])
                fail($sformatf("segment %0d is %08h, %08h expected", i, received_segments[i], SPILL_SEGMENTS[i]));

        // 20 hits of 5, 3 of 6, a late 5 and 10 more of 6
        phase = "late hit between two slices";
        words.delete();
        for (int track = 0; track < 5; track++)
            add_track(words, 5, 8 + 24 * track, 0, track - 2, 0);
        add_track(rest, 6, 12, -1, 2, -1);
        add_track(rest, 6, 50, 0, -1, 0);
        add_track(rest, 6, 90, -1, 0, 0);
        for (int i = 0; i < 3; i++)
            words.push_back(rest[i]);
        words.push_back(hit_word(2, 100, 5));
        for (int i = 3; i < 12; i++)
            words.push_back(rest[i]);
        words.push_back(hit_word(0, 120, 6));

        // skipped tags, the wrap, and a hit 78 behind
        add_track(words, 9, 30, 0, 1, 0);
        add_track(words, 12, 31, -1, 1, 0);
        add_track(words, 70, 41, 0, 1, 0);
        add_track(words, 125, 32, 0, -1, -1);
        add_track(words, 126, 33, -1, 2, 0);
        add_track(words, 127, 34, 0, 3, 0);
        add_track(words, 0, 35, -1, -3, -1);
        add_track(words, 1, 36, 0, 0, 0);
        add_track(words, 60, 37, -1, 1, 0);
        words.push_back(hit_word(1, 70, 10));
        add_track(words, 61, 38, 0, 2, 0);

        // a slice with layer 3 missing is sparse
        words.push_back(hit_word(0, 40, 62));
        words.push_back(hit_word(1, 40, 62));
        words.push_back(hit_word(2, 41, 62));
        add_track(words, 63, 39, 0, -2, 0);
        send_words(words);
        close_open_slice();

        // the tag of the slice just closed by the timeout opens a new slice
        phase = "repeated tag after a timeout";
        words.delete();
        add_track(words, 63, 70, 0, 1, 0);
        add_track(words, 64, 71, -1, 1, 0);
        send_words(words);
        close_open_slice();

        // a new spill may start at any tag after a quiet gap
        phase = "new spill after a quiet gap";
        words.delete();
        add_track(words, 7, 80, 0, 0, 0);
        add_track(words, 8, 81, -1, -1, 0);
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        read_status();
        check_status(1, 0, 0);
        segments_before_quiet = segments_received;

        // A timeout of 0 keeps the slice open through gaps longer than the largest timeout of 4,095
        // cycles, and a timeout written afterwards applies to the idle count already running.
        phase = "timeout off";
        write_config(0);
        words.delete();
        add_track(words, 100, 50, 0, 2, 0);
        rest.delete();
        rest.push_back(words.pop_back());
        rest.push_back(words.pop_back());
        send_words(words);
        link_quiet(int'(4_500 * core_period_ns / LINK_PERIOD_NS));
        send_words(rest);
        link_quiet(int'(4_500 * core_period_ns / LINK_PERIOD_NS));
        if (segments_received != segments_before_quiet)
            fail("a segment came out with the timeout off");
        write_config(64);
        wait_drained(20_000.0);
        read_status();
        check_status(1, 0, 0);

        // A 12 ns core clock pops fewer hits than the link sends, so the input FIFO fills. Every
        // hit after the first four repeats one already taken, so the slice is the same whichever are lost.
        phase = "input FIFO full";
        overflow_allowed = 1;
        words.delete();
        add_track(words, 30, 40, 0, 1, 0);
        repeat (300)
            words.push_back(hit_word(2, 41, 30));
        core_period_ns = 12.0;
        send_words(words);
        core_period_ns = period_ns;
        close_open_slice();
        wait_drained(20_000.0);
        link_quiet(10);
        if (overflow !== 1'b1)
            fail("overflow not high after hits were lost at the input FIFO");
        read_status();
        fifo_full_drops = status.fifo_drops;
        if (fifo_full_drops == 0)
            fail("no hit lost with the input FIFO full");
        check_status(1, 0, fifo_full_drops);
        if (!status.overflow)
            fail("STATUS overflow bit not set");
        link_quiet(6);
        if (overflow !== 1'b0)
            fail("overflow still high after the STATUS read");
        overflow_seen = 0;
        $display("input FIFO full: %0d hits lost", fifo_full_drops);

        // single-hit noise slices at the full link rate are sparse, any hit lost is counted
        phase = "noise slices";
        noise = 180;
        words.delete();
        for (int slice = 0; slice < noise; slice++)
            words.push_back(hit_word($urandom_range(3), $urandom_range(127), (20 + slice) % 128));
        send_words(words);
        link_quiet(20);
        words.delete();
        add_track(words, (20 + noise + 5) % 128, 64, 0, 2, 0);
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        link_quiet(10);
        if (overflow_seen !== overflow)
            fail("overflow pin fell before the STATUS read");
        read_status();
        fifo_drops = status.fifo_drops - fifo_full_drops;
        model.sparse_slices -= fifo_drops;
        check_status(1, 0, fifo_drops + fifo_full_drops);
        if (status.overflow != (fifo_drops > 0))
            fail($sformatf("STATUS overflow %0d with %0d hits lost", status.overflow, fifo_drops));
        if ((fifo_drops > 0) != overflow_seen)
            fail($sformatf("overflow pin seen %0d with %0d hits lost", overflow_seen, fifo_drops));
        $display("noise: %0d single-hit slices, %0d lost at the input FIFO", noise, fifo_drops);
        link_quiet(6);
        if (overflow !== 1'b0)
            fail("overflow still high after the STATUS read");
        overflow_allowed = 0;
        print_latency();
    endtask

    // A slice with a few segments, sent back to back
    task automatic add_small_slice(ref bit [15:0] words [$], input int tag);
        add_track(words, tag, 10 + 3 * (tag % 10), 0, 1, 0);
        add_track(words, tag, 60 + 2 * (tag % 7), -1, -2, 0);
        add_track(words, tag, 100, 0, 3, -1);
    endtask

    // rst_n at its minimum length, then the first accepted hit at the third rising edge
    task automatic reset_and_resume(real delay_ns, int tag, bit with_trst = 0);
        bit [15:0] words [$];
        #(delay_ns);
        link_abort = 1;
        if (with_trst) begin
            fork
                pulse_trst(TRST_MIN_NS);
            join_none
        end
        rst_n = 1'b0;
        model.reset_core();
        hit_valid = 1'b1;
        hit_data = hit_word(0, 5, tag + 1);
        #(RST_MIN_NS);
        wait (!sending);
        link_abort = 0;
        @(negedge hit_clk_free);
        rst_n = 1'b1;
        hit_data = hit_word(1, 6, tag + 1);
        @(negedge hit_clk_free);
        hit_data = hit_word(2, 7, tag + 1);
        add_small_slice(words, tag);
        send_words(words);
        close_open_slice();
        wait_drained(30_000.0);
    endtask

    task automatic run_resets();
        bit [15:0] words [$];
        bit [15:0] busy [$];
        int tag;
        int cuts_before;
        logic [127:0] captured;
        tag = 20;

        // rst_n alone in mid-traffic, with a TAP scan running across it
        phase = "rst_n in mid-traffic";
        write_config(300);
        tap_instruction(IR_BYPASS);
        add_busy_slices(busy, tag, 2);
        fork
            send_words(busy);
            reset_and_resume(2_000.0 + $urandom_range(1000), 30);
            begin
                logic [99:0] pattern;
                pattern = 100'hF0E1_D2C3_B4A5_9687_7869_5A4B_3;
                #(1_500.0);
                tap_data(100, {28'h0, pattern}, captured);
                if (captured[99:1] !== pattern[98:0])
                    fail("BYPASS shift disturbed by rst_n");
                if (captured[0] !== 1'b0)
                    fail("BYPASS did not capture 0");
            end
        join
        check_config(300);
        read_status();
        check_status(1, 0, 0);

        // in each link cycle around a segment on the output pins
        for (int step = 0; step < 6; step++) begin
            phase = $sformatf("rst_n %0d half link cycles into a segment", step);
            busy.delete();
            add_busy_slices(busy, tag, 2);
            cuts_before = cuts_seen;
            fork
                send_words(busy);
                begin
                    wait (segments_received > 0 && model.expected.size() > 0 && model.expected.size() < 25);
                    @(negedge seg_clk);
                    while (seg_valid !== 1'b1)
                        @(negedge seg_clk);
                    #(1.0 + 5.0 * step);
                    cuts_before = cuts_seen + ((have_high) ? 1 : 0);
                    reset_and_resume(0.0, 40 + step);
                end
            join
            if (cuts_seen != cuts_before)
                fail($sformatf("%0d cut segments seen, %0d expected", cuts_seen, cuts_before));
        end

        // in each link cycle of a hit crossing into the core
        for (int step = 0; step < 6; step++) begin
            phase = $sformatf("rst_n %0d link cycles after a hit", step);
            words.delete();
            add_small_slice(words, 50 + step);
            send_words(words);
            reset_and_resume(1.0 + LINK_PERIOD_NS * step, 60 + step);
        end

        // in each core cycle of a CONFIG update crossing into the core
        for (int step = 0; step < 6; step++) begin
            phase = $sformatf("rst_n %0d core cycles after a CONFIG update", step);
            fork
                write_config((step % 2 == 0) ? 64 : 300);
                begin
                    @(tap_update);
                    repeat (step)
                        @(posedge clk_core_free);
                    #(1.0);
                    assert_rst_n_for(RST_MIN_NS);
                end
            join
            link_quiet(4);
            probe_timeout(70 + step, 150);
        end

        // rst_n alone after an even number of CONFIG writes keeps the last value
        phase = "rst_n after two CONFIG writes";
        write_config(400);
        write_config(300);
        assert_rst_n_for(RST_MIN_NS);
        link_quiet(4);
        probe_timeout(80, 150);
        check_config(300);

        // both resets together in mid-traffic
        phase = "rst_n and trst_n together";
        busy.delete();
        add_busy_slices(busy, tag, 2);
        fork
            send_words(busy);
            reset_and_resume(1_500.0 + $urandom_range(500), 96, 1);
        join
        tap_idle(1);
        check_idcode();
        check_config(64);
        probe_timeout(90, 150);
        words.delete();
        add_small_slice(words, 95);
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        read_status();
        check_status(1, 0, 0);
        print_latency();
    endtask

    task automatic run_resets_tap();
        bit [15:0] busy [$];
        int tag;
        tag = 10;

        // CONFIG write while the link is saturated
        phase = "CONFIG write during traffic";
        add_busy_slices(busy, tag, 3);
        fork
            send_words(busy);
            begin
                #(800.0);
                write_config(300);
            end
        join
        close_open_slice();
        wait_drained(50_000.0);
        probe_timeout(30, 150);

        // TMS reset in mid-traffic leaves CONFIG alone
        phase = "TMS reset during traffic";
        busy.delete();
        add_busy_slices(busy, tag, 2);
        fork
            send_words(busy);
            begin
                #(700.0);
                tap_tms_reset();
                check_idcode();
            end
        join
        close_open_slice();
        wait_drained(50_000.0);
        check_config(300);
        probe_timeout(31, 150);

        // trst_n alone after two CONFIG writes: back to the default, and a scan in the first cycle
        phase = "trst_n after two CONFIG writes";
        write_config(400);
        write_config(300);
        busy.delete();
        add_busy_slices(busy, tag, 2);
        fork
            send_words(busy);
            begin
                logic [127:0] captured;
                #(900.0);
                @(negedge tck);
                #(5.0);
                pulse_trst(TRST_MIN_NS);
                tms = 1'b0;
                @(posedge tck);
                tap_scan(1'b0, 32, '0, captured);
                if (captured[31:0] !== IDCODE_VALUE)
                    fail($sformatf("IDCODE read %h right after trst_n", captured[31:0]));
            end
        join
        close_open_slice();
        wait_drained(50_000.0);
        check_config(64);
        probe_timeout(32, 150);

        // trst_n in each core cycle of a CONFIG update crossing
        for (int step = 0; step < 6; step++) begin
            phase = $sformatf("trst_n %0d core cycles after a CONFIG update", step);
            fork
                write_config(300);
                begin
                    @(tap_update);
                    repeat (step)
                        @(posedge clk_core_free);
                    #(1.0);
                    pulse_trst(TRST_MIN_NS);
                end
            join

            // the write's own bookkeeping ended after trst_n had cleared CONFIG
            model_previous_timeout = 64;
            tap_idle(2);
            check_config(64);
            probe_timeout(40 + step, 150);
        end

        // trst_n in each core cycle of a STATUS snapshot request
        for (int step = 0; step < 6; step++) begin
            phase = $sformatf("trst_n %0d core cycles after a STATUS request", step);
            if (current_ir == IR_STATUS)
                tap_instruction(IR_BYPASS);
            fork
                tap_instruction(IR_STATUS);
                begin
                    @(tap_update);
                    repeat (step)
                        @(posedge clk_core_free);
                    #(1.0);
                    pulse_trst(TRST_MIN_NS);
                end
            join
            tap_idle(2);
            read_status();
            check_status(1, 0, 0);
        end

        phase = "end";
        read_status();
        check_status(1, 0, 0);
        print_latency();
    endtask

    task automatic run_mbist();
        logic [11:0] result;
        bit [15:0] words [$];
        int polls;
        phase = "MBIST";
        mbist_scan(1'b1, result);
        tap_idle(20);
        mbist_scan(1'b0, result);
        if (result[11] !== 1'b1 || result[0] !== 1'b0)
            fail($sformatf("MBIST not busy after the start, register %b", result));
        polls = 0;
        while (result[0] !== 1'b1) begin
            tap_idle(40);
            mbist_scan(1'b0, result);
            polls++;
            if (polls > 40)
                fail("MBIST never finished");
        end
        if (result[11:1] !== 11'b0)
            fail($sformatf("MBIST finished with fail bits, register %b", result));
        $display("MBIST done, register %b", result);

        // rst_n after the run, then traffic again
        phase = "traffic after MBIST";
        reset_chip_core(RST_MIN_NS);
        link_quiet(3);
        add_small_slice(words, 12);
        add_small_slice(words, 13);
        send_words(words);
        close_open_slice();
        wait_drained(20_000.0);
        read_status();
        check_status(1, 0, 0);
        print_latency();
    endtask

    // TAP vectors generated from the BSDL

    localparam string VECTOR_FILE = "tests/cases/tap_vectors.txt";

    task automatic drive_pin(string name, int value);
        int index;
        if (name == "hit_clk")
            hit_clk_level = 1'(value);
        else if (name == "clk_core")
            clk_core_level = 1'(value);
        else if (name == "hit_valid")
            hit_valid = 1'(value);
        else if (name == "rst_n")
            rst_n = 1'(value);
        else if (name == "trst_n")
            trst_n = 1'(value);
        else if (name == "test_mode")
            test_mode = 1'(value);
        else if ($sscanf(name, "hit_data(%d)", index) == 1)
            hit_data[index] = 1'(value);
        else
            fail($sformatf("vector drives unknown pin %s", name));
    endtask

    function automatic logic pin_value(string name);
        int index;
        if (name == "seg_clk")
            return seg_clk;
        if (name == "seg_valid")
            return seg_valid;
        if (name == "overflow")
            return overflow;
        if (name == "tdo")
            return tdo;
        if ($sscanf(name, "seg_data(%d)", index) == 1)
            return seg_data[index];
        return 1'bz;
    endfunction

    task automatic run_tap_vectors();
        int file;
        int line_number;
        int steps;
        int checks;
        string line;
        string command;
        string first;
        string second;
        string third;
        logic seen;
        phase = "TAP vectors";
        file = $fopen(VECTOR_FILE, "r");
        if (file == 0)
            fail($sformatf("cannot open %s", VECTOR_FILE));

        // the vectors own the clock pins from here
        receiving = 0;
        @(negedge tck);
        pins_from_vectors = 1'b1;
        link_running = 0;
        core_running = 0;
        line_number = 0;
        steps = 0;
        checks = 0;
        while ($fgets(line, file) != 0) begin
            line_number++;
            command = "";
            first = "";
            second = "";
            third = "";

            // A line with fewer than four fields gives a count of -1, so only the command is tested
            void'($sscanf(line, "%s %s %s %s", command, first, second, third));
            if (command.len() == 0 || command.substr(0, 0) == "#")
                continue;
            if (command == "tck") begin
                @(negedge tck);
                tms = (first == "1");
                tdi = (second == "1");
                @(posedge tck);
                if (third != "x" && tdo !== (third == "1"))
                    fail($sformatf("%s line %0d: tdo %b, %s expected", VECTOR_FILE, line_number, tdo, third));
                steps++;
            end else if (command == "drive") begin
                drive_pin(first, (second == "1") ? 1 : 0);
            end else if (command == "expect") begin
                seen = pin_value(first);
                if (seen === 1'bz)
                    fail($sformatf("%s line %0d: unknown pin %s", VECTOR_FILE, line_number, first));
                if (seen !== (second == "1"))
                    fail($sformatf("%s line %0d: pin %s is %b, %s expected", VECTOR_FILE, line_number, first, seen, second));
                checks++;
            end else begin
                fail($sformatf("%s line %0d: unknown command %s", VECTOR_FILE, line_number, command));
            end
        end
        $fclose(file);
        $display("TAP vectors: %0d TCK cycles, %0d pin checks", steps, checks);
        if (steps == 0)
            fail("no TAP vectors");

        // back to functional clocks, then a normal reset
        phase = "after TAP vectors";
        hit_valid = 1'b0;
        hit_data = 16'h0000;
        test_mode = 1'b0;
        trst_n = 1'b1;
        link_running = 1;
        core_running = 1;
        pins_from_vectors = 1'b0;
        tap_tms_reset();
        reset_chip_core(RST_MIN_NS);
        link_quiet(4);
        receiving = 1;
        read_status();
        check_status(1, 0, 0);

        // Pause-IR and Pause-DR, entered after each number of shifted bits
        phase = "scans through Pause";
        for (int split = 0; split <= 4; split++) begin
            logic [127:0] captured;
            tap_paused_scan(1'b1, 4, split, {124'b0, IR_IDCODE}, captured);
            if (captured[3:0] !== 4'b0001)
                fail($sformatf("instruction register captured %b with a pause after %0d bits", captured[3:0], split));
            current_ir = IR_IDCODE;
            tap_paused_scan(1'b0, 32, IDCODE_SPLITS[split], '0, captured);
            if (captured[31:0] !== IDCODE_VALUE)
                fail($sformatf("IDCODE read %h with a pause after %0d bits", captured[31:0], IDCODE_SPLITS[split]));
        end

        // An IR scan with no shift loads the captured 0001, SAMPLE/PRELOAD, whose register has 39 cells
        begin
            logic [127:0] captured;
            tap_paused_scan(1'b1, 0, 0, '0, captured);
            current_ir = 4'b0001;
            tap_data(47, {120'b0, 8'hA5}, captured);
            if (captured[46:39] !== 8'hA5)
                fail($sformatf("SAMPLE/PRELOAD after an IR scan with no shift gave %h after 39 bits", captured[46:39]));
        end

        // A CONFIG scan with no shift writes back what it captured
        write_config(300);
        begin
            logic [127:0] captured;
            tap_paused_scan(1'b0, 0, 0, '0, captured);
        end
        check_config(300);
        write_config(64);
        print_latency();
    endtask

    // Main

    initial begin
        int seed;

        // A gate-level run fills the bench's own variables at random too
        failed = 0;
        receiving = 0;
        have_high = 0;
        high_half = 16'h0000;
        segments_received = 0;
        cuts_seen = 0;
        slices_missing = 0;
        last_segment_time = 0.0;
        overflow_seen = 0;
        last_hit_time = 0.0;
        hits_sent = 0;
        sending = 0;
        link_abort = 0;
        link_running = 1;
        core_running = 1;
        pins_from_vectors = 1'b0;
        hit_clk_level = 1'b0;
        clk_core_level = 1'b0;
        status = '{default: 0};

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.2727;
        core_period_ns = period_ns;
        void'($urandom(seed));
        model = new(SEED_LANES);
        model_previous_timeout = 64;
        current_ir = IR_IDCODE;
        phase = "start";
        allow_ring_drops = 0;
        overflow_allowed = 0;
        first_missing_slice = -1;
        partial_slice = -1;
        start_chip();
        check_idcode();

        case (test_name)
            "workload": run_workload();
            "peak": run_peak();
            "dense": run_dense();
            "burst": run_burst();
            "seeds": run_seeds();
            "two_pass_runs": run_two_pass_runs();
            "duplicates": run_duplicates();
            "tags": run_tags();
            "resets": run_resets();
            "resets_tap": run_resets_tap();
            "mbist": run_mbist();
            "tap_vectors": run_tap_vectors();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        if (model.expected.size() != 0)
            fail($sformatf("%0d segments still expected at the end", model.expected.size()));
        $display("%s: %0d hits sent, %0d segments received, %0d cut segments", test_name, hits_sent,
                 segments_received, cuts_seen);
        // fail() ends the run at the end of the time step, so code after it in that step still runs
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
