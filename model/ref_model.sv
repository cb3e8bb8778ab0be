// Lichen-TSF reference model: the segments and STATUS counters that the hits sent should give
`timescale 1ns / 1ps

package lichen_ref_pkg;

    localparam int DEFAULT_TIMEOUT = 64;

    // Oldest read used by each block, from the read schedule
    localparam int OLDEST_READ_BLOCK [16] = '{0, 0, 2, 2, 2, 3, 6, 6, 6, 7, 10, 10, 10, 11, 14, 14};

    class LichenModel;

        int seed_lanes;

        // CONFIG, TAP side and core copy
        int tap_timeout;
        int core_timeout;

        // slice being filled
        bit open;
        bit [6:0] open_tag;
        bit [127:0] fibers [4];

        // STATUS counters as the chip should hold them
        int late_hits;
        int sparse_slices;
        int slices_stored;
        longint search_cycles;
        int max_latency;

        // false once a slice is stored whose latency or cycles depend on the pipeline's holds
        bit timing_exact;

        // expected segments, oldest first, with the number of the slice that gave each
        bit [31:0] expected [$];
        int expected_slice [$];
        int segments_made;

        function new(int lanes);
            seed_lanes = lanes;
            tap_timeout = DEFAULT_TIMEOUT;
            core_timeout = DEFAULT_TIMEOUT;
            reset_core();
        endfunction

        // rst_n: everything in clk_core and clk_link, counters included
        function void reset_core();
            open = 0;
            open_tag = 0;
            for (int layer = 0; layer < 4; layer++)
                fibers[layer] = '0;
            late_hits = 0;
            sparse_slices = 0;
            slices_stored = 0;
            search_cycles = 0;
            max_latency = 0;
            timing_exact = 1;
            expected.delete();
            expected_slice.delete();
            core_timeout = tap_timeout;
        endfunction

        // trst_n: TAP-side CONFIG to its default, and the core copy follows
        function void reset_tap();
            tap_timeout = DEFAULT_TIMEOUT;
            core_timeout = DEFAULT_TIMEOUT;
        endfunction

        function void write_config(int timeout);
            tap_timeout = timeout;
            core_timeout = timeout;
        endfunction

        static function int saturate(int value);
            return (value > 255) ? 255 : value;
        endfunction

        // Slice closing rules
        function void hit(bit [15:0] word);
            bit [1:0] layer;
            bit [6:0] fiber;
            bit [6:0] tag;
            bit [6:0] ahead;
            layer = word[15:14];
            fiber = word[13:7];
            tag = word[6:0];
            if (!open) begin
                open = 1;
                open_tag = tag;
            end else begin
                ahead = tag - open_tag;
                if (ahead >= 64) begin
                    late_hits++;
                    return;
                end
                if (ahead != 0) begin
                    close_slice();
                    open = 1;
                    open_tag = tag;
                end
            end
            fibers[layer][fiber] = 1'b1;
        endfunction

        // The link was quiet for this many core cycles
        function void quiet(int cycles);
            if (open && core_timeout != 0 && cycles >= core_timeout)
                close_slice();
        endfunction

        function void close_slice();
            bit complete;
            complete = 1;
            for (int layer = 0; layer < 4; layer++)
                if (fibers[layer] == '0)
                    complete = 0;
            if (complete)
                search_slice();
            else
                sparse_slices++;
            open = 0;
            for (int layer = 0; layer < 4; layer++)
                fibers[layer] = '0;
        endfunction

        // Clustering: runs of up to four fibers, longer runs cut into fours from the lowest fiber
        static function bit [255:0] cluster(bit [127:0] hits, bit odd);
            bit [255:0] positions;
            int fiber;
            int run_start;
            int run_end;
            int piece_end;
            positions = '0;
            fiber = 0;
            while (fiber < 128) begin
                if (!hits[fiber]) begin
                    fiber++;
                    continue;
                end
                run_start = fiber;
                while (fiber < 128 && hits[fiber])
                    fiber++;
                run_end = fiber - 1;
                while (run_start <= run_end) begin
                    piece_end = (run_start + 3 < run_end) ? run_start + 3 : run_end;
                    positions[run_start + piece_end + int'(odd)] = 1'b1;
                    run_start = piece_end + 1;
                end
            end
            return positions;
        endfunction

        static function bit present(bit [255:0] map, int position);
            if (position < 0 || position > 255)
                return 0;
            return map[position];
        endfunction

        static function bit [31:0] make_segment(bit [6:0] tag, int seed, bit seed_layer, int bin,
                                                int select2, int select3, int partner);
            bit [31:0] segment;
            segment = '0;
            segment[30:24] = tag;
            segment[23:16] = 8'(seed);
            segment[15] = seed_layer;
            segment[14:11] = 4'(bin);
            segment[10] = 1'(select2);
            segment[9:8] = 2'(select3);
            segment[7:5] = 3'(partner + 3);
            segment[0] = 1'b1;
            segment[31] = ^segment[30:0];
            return segment;
        endfunction

        // Window search of one stored slice
        function void search_slice();
            bit [255:0] maps [4];
            int slice_number;
            int extra_passes;
            bit [15:0] previous_keys [$];
            bit [15:0] pass_keys [$];
            bit [15:0] kept_keys [$];
            int seeds [$];
            bit seed_layers [$];
            int block_segments;
            int latency;

            for (int layer = 0; layer < 4; layer++)
                maps[layer] = cluster(fibers[layer], layer[0]);
            slice_number = slices_stored;
            slices_stored++;
            extra_passes = 0;
            previous_keys.delete();

            for (int block = 0; block < 16; block++) begin
                int passes;
                seeds.delete();
                seed_layers.delete();
                for (int position = 16 * block; position < 16 * block + 16; position++) begin
                    if (maps[0][position] || maps[1][position]) begin
                        seeds.push_back(position);
                        seed_layers.push_back(!maps[0][position]);
                    end
                end
                passes = (seeds.size() == 0) ? 1 : (seeds.size() + seed_lanes - 1) / seed_lanes;
                extra_passes += passes - 1;
                block_segments = 0;

                for (int pass = 0; pass < passes; pass++) begin
                    pass_keys.delete();
                    kept_keys.delete();
                    for (int lane = 0; lane < seed_lanes; lane++) begin
                        int index;
                        int seed;
                        bit seed_layer;
                        int partner;
                        int found;
                        index = pass * seed_lanes + lane;
                        if (index >= seeds.size())
                            break;
                        seed = seeds[index];
                        seed_layer = seed_layers[index];

                        // partner in the other doublet layer, lowest offset first
                        partner = 99;
                        for (int offset = -3; offset <= 3; offset++) begin
                            if (present(maps[seed_layer ? 0 : 1], seed + offset)) begin
                                partner = offset;
                                break;
                            end
                        end
                        if (partner == 99)
                            continue;

                        // two lowest matching slope bins
                        found = 0;
                        for (int bin = 0; bin < 16 && found < 2; bin++) begin
                            int slope;
                            int select2;
                            int select3;
                            bit [15:0] key;
                            bit duplicate;
                            slope = bin - 8;
                            select2 = -1;
                            for (int select = 0; select < 2; select++) begin
                                if (present(maps[2], seed + 2 * slope + select)) begin
                                    select2 = select;
                                    break;
                                end
                            end
                            if (select2 < 0)
                                continue;
                            select3 = -1;
                            for (int select = 0; select < 4; select++) begin
                                int offset;
                                offset = 2 * slope - 1 + select;
                                if (offset >= -16 && offset <= 16 && present(maps[3], seed + offset)) begin
                                    select3 = select;
                                    break;
                                end
                            end
                            if (select3 < 0)
                                continue;
                            found++;

                            // duplicate arbitration against this pass and the kept segments of the last pass
                            key = {8'(seed + 2 * slope + select2), 8'(seed + 2 * slope - 1 + select3)};
                            duplicate = 0;
                            foreach (pass_keys[i])
                                if (pass_keys[i] == key)
                                    duplicate = 1;
                            foreach (previous_keys[i])
                                if (previous_keys[i] == key)
                                    duplicate = 1;
                            pass_keys.push_back(key);
                            if (duplicate)
                                continue;
                            kept_keys.push_back(key);
                            expected.push_back(make_segment(open_tag, seed, seed_layer, bin, select2, select3, partner));
                            expected_slice.push_back(slice_number);
                            segments_made++;
                            block_segments++;
                        end
                    end
                    previous_keys = kept_keys;
                end

                // latency without holds: six plus the blocks since the oldest read
                if (passes == 1 && block_segments > 0) begin
                    latency = 6 + block - OLDEST_READ_BLOCK[block];
                    if (latency > max_latency)
                        max_latency = latency;
                end
            end

            if (extra_passes > 0)
                timing_exact = 0;
            search_cycles += 16 + extra_passes;
        endfunction

    endclass

endpackage
