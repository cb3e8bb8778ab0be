// Peak-load workload

// Each slice holds a seed pair across every even block boundary: a layer-0 seed at 16j + 14 in
// block j and a layer-1 seed at 16j + 17 in block j + 1, three positions apart, so each is the
// other's partner. They share one layer-2 cluster at an odd position x, which puts their slope
// bins on opposite parities, and then only the layer-3 hit at x - 2 lies in the first seed's
// range and only the one at x + 2 in the second's. The two keys differ, so every block keeps one
// segment: 48 hits and 16 segments a slice, two thirds of the output link's rate. A slice with a
// segment in every block needs at least 32 hits to stay within that rate, so slices cannot come
// much faster than this.
localparam int PEAK_SLICES = 64;
localparam int PEAK_LEAD_SLICES = 4;
localparam int PEAK_PAIRS = 8;

// Link use inside the measured window
bit peak_window;
int peak_link_cycles;
int peak_hit_cycles;
int peak_segments;

always @(posedge hit_clk_free) begin
    if (peak_window) begin
        peak_link_cycles++;
        if (hit_valid === 1'b1)
            peak_hit_cycles++;
    end
end

always @(negedge seg_clk) begin
    if (peak_window && seg_valid === 1'b1)
        peak_segments++;
end

task automatic add_peak_slice(ref bit [15:0] words [$], input int tag);
    for (int pair = 0; pair < PEAK_PAIRS; pair++) begin
        int seed;
        int shared;
        seed = 32 * pair + 14;
        shared = seed - 11 + 2 * int'($urandom_range(12));
        add_cluster(words, tag, 0, seed);
        add_cluster(words, tag, 1, seed + 3);
        add_cluster(words, tag, 2, shared);
        add_cluster(words, tag, 3, shared - 2);
        add_cluster(words, tag, 3, shared + 2);
    end
    shuffle_words(words);
endtask

// The model searches the slice on its own, and the blocks that keep a segment are counted
task automatic count_peak_blocks(bit [15:0] words [$], output int blocks, output int segments);
    LichenModel probe;
    bit [15:0] kept;
    probe = new(SEED_LANES);
    foreach (words[i])
        probe.hit(words[i]);
    probe.close_slice();
    kept = '0;
    foreach (probe.expected[i])
        kept[probe.expected[i][23:20]] = 1'b1;
    blocks = $countones(kept);
    segments = probe.expected.size();
endtask

task automatic run_peak();
    bit [15:0] words [$];
    int lead_hits;
    int fewest_hits;
    int most_hits;
    int fewest_blocks;
    int fewest_segments;
    int most_segments;
    real start_ns;
    real end_ns;

    // slices, each checked for a segment in every block
    phase = "peak load";
    lead_hits = 0;
    fewest_hits = 1 << 30;
    most_hits = 0;
    fewest_blocks = 16;
    fewest_segments = 1 << 30;
    most_segments = 0;
    for (int number = 0; number < PEAK_SLICES; number++) begin
        bit [15:0] slice [$];
        int blocks;
        int segments;
        add_peak_slice(slice, number % 128);
        count_peak_blocks(slice, blocks, segments);
        if (blocks < 16)
            fail($sformatf("slice %0d keeps segments in only %0d of 16 blocks", number, blocks));
        if (number == PEAK_LEAD_SLICES)
            lead_hits = words.size();
        fewest_hits = (slice.size() < fewest_hits) ? slice.size() : fewest_hits;
        most_hits = (slice.size() > most_hits) ? slice.size() : most_hits;
        fewest_blocks = (blocks < fewest_blocks) ? blocks : fewest_blocks;
        fewest_segments = (segments < fewest_segments) ? segments : fewest_segments;
        most_segments = (segments > most_segments) ? segments : most_segments;
        foreach (slice[i])
            words.push_back(slice[i]);
    end

    // The output link takes one segment in two link cycles, and a backlog would stall the search
    if (most_segments * 2 > fewest_hits)
        fail($sformatf("%0d segments from %0d hits is over the output link's rate", most_segments, fewest_hits));

    // Window from the first hit of slice PEAK_LEAD_SLICES, when the first slices are in the
    // search, to the end of the last hit
    peak_window = 0;
    peak_link_cycles = 0;
    peak_hit_cycles = 0;
    peak_segments = 0;
    start_ns = 0.0;
    lead_hits += hits_sent;
    fork
        send_words(words);
        begin
            wait (hits_sent > lead_hits);
            start_ns = $realtime;
            peak_window = 1;
        end
    join
    end_ns = $realtime;
    peak_window = 0;
    if (peak_link_cycles == 0 || peak_hit_cycles != peak_link_cycles)
        fail($sformatf("hit_valid high in only %0d of %0d link cycles of the window", peak_hit_cycles,
                       peak_link_cycles));
    $display("FIGURE peak_start_ns %0.1f", start_ns);
    $display("FIGURE peak_end_ns %0.1f", end_ns);
    $display("peak load: %0d slices, %0d to %0d hits, %0d to %0d segments and at least %0d blocks with segments a slice",
             PEAK_SLICES, fewest_hits, most_hits, fewest_segments, most_segments, fewest_blocks);
    $display("peak window: hits in %0d of %0d link cycles, %0d segments sent (output link %0.1f%% busy)",
             peak_hit_cycles, peak_link_cycles, peak_segments, 200.0 * peak_segments / peak_link_cycles);

    // drain, and no drops at this load
    close_open_slice();
    wait_drained(50_000.0);
    read_status();
    check_status(1, 0, 0);
    print_latency();
endtask
