// Window search front end. We read the stored hit maps on a fixed schedule of
// eight reads a slice, keep one word a bank in registers at the macro pins, and
// turn each seed block into a sorted seed list and the slope-bin tests at every
// window position, the same for every lane. The read stage runs two blocks ahead
// of the window stage, and both hold while the pass at the lane entry waits for
// its second pass or for room in the write stage. A second pass reads the held
// words again, and a block whose latency would still pass ten cycles is read
// again and restarted, from the lane entry or from the window stage.
module window_read #(
    parameter SEED_LANES = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [7:0]               complete_count,
    input  wire [6:0]               head_slot,
    output wire [6:0]               tag_addr,
    input  wire [6:0]               tag_data,
    output reg                      slot_free,
    output reg                      rd_even,
    output reg                      rd_odd,
    output wire [3:0]               rd_even_layer,
    output wire [31:0]              rd_addr_even,
    output wire [3:0]               rd_odd_layer,
    output wire [31:0]              rd_addr_odd,
    input  wire [511:0]             bank_dout,
    input  wire [7:0]               free_places,
    output wire [3:0]               reserve_count,
    output wire                     pass_valid,
    output wire [3:0]               pass_block,
    output wire [6:0]               pass_tag,
    output wire                     pass_single,
    output wire [3:0]               pass_latency,
    output wire [198:0]             lane_data,
    output wire [SEED_LANES-1:0]    seed_valid,
    output wire [4*SEED_LANES-1:0]  seed_offset,
    output wire [15*SEED_LANES-1:0] seed_reach,
    output wire [SEED_LANES-1:0]    seed_layer,
    output reg                      slice_searched,
    output reg  [23:0]              slice_cycles,
    output reg                      backlog_valid,
    output reg  [7:0]               backlog_interval
);

    localparam SEED_SLOTS = 2 * SEED_LANES;

    // Word ages stop here. Any age of eight or more forces a replay, so the
    // exact value beyond that is not needed.
    localparam [3:0] AGE_LIMIT = 4'd8;

    genvar layer;
    genvar place;
    integer position;
    integer slot;
    integer step;

    // Banks used by each block
    function uses_even;
        input [3:0] block;
        begin
            uses_even = (block <= 4'd4) || ((block >= 4'd7) && (block <= 4'd12));
        end
    endfunction

    function uses_odd;
        input [3:0] block;
        begin
            uses_odd = ((block >= 4'd3) && (block <= 4'd8)) || (block >= 4'd11);
        end
    endfunction

    // Read schedule
    function reads_even;
        input [3:0] block;
        begin
            reads_even = (block == 4'd0) || (block == 4'd2) || (block == 4'd7) || (block == 4'd10);
        end
    endfunction

    function reads_odd;
        input [3:0] block;
        begin
            reads_odd = (block == 4'd3) || (block == 4'd6) || (block == 4'd11) || (block == 4'd14);
        end
    endfunction

    // Chunks of the block's window, one-hot over the eight 16-position chunks
    // that the word registers hold, as {after, own, before}. The low three bits
    // of a chunk number give the bank and the place in the word, because the
    // registers already hold the right word of each bank. Chunks outside the
    // slice select nothing.
    function [23:0] chunk_selects;
        input [3:0] block;
        reg   [2:0] chunk_before;
        reg   [2:0] chunk_after;
        begin
            chunk_before = block[2:0] - 3'd1;
            chunk_after = block[2:0] + 3'd1;
            chunk_selects[7:0] = (block == 4'd0) ? 8'd0 : (8'd1 << chunk_before);
            chunk_selects[15:8] = 8'd1 << block[2:0];
            chunk_selects[23:16] = (block == 4'd15) ? 8'd0 : (8'd1 << chunk_after);
        end
    endfunction

    function [15:0] chunk_bits;
        input [7:0]  select;
        input [63:0] even_word;
        input [63:0] odd_word;
        integer      chunk;
        begin
            chunk_bits = 16'd0;
            for (chunk = 0; chunk < 4; chunk = chunk + 1) begin
                chunk_bits = chunk_bits | ({16{select[chunk]}} & even_word[16*chunk +: 16]);
                chunk_bits = chunk_bits | ({16{select[chunk+4]}} & odd_word[16*chunk +: 16]);
            end
        end
    endfunction

    // Lane entry registers
    reg                      entry_valid;
    reg  [6:0]               entry_slot;
    reg  [3:0]               entry_block;
    reg  [6:0]               entry_tag;
    reg                      entry_second;
    reg                      entry_split;
    reg  [3:0]               entry_age;
    reg  [3:0]               entry_places;
    reg  [3:0]               entry_places_second;
    reg  [198:0]             entry_lane_data;
    reg  [SEED_SLOTS-1:0]    entry_seed_valid;
    reg  [4*SEED_SLOTS-1:0]  entry_seed_offset;
    reg  [15*SEED_LANES-1:0] entry_seed_reach;
    reg  [SEED_SLOTS-1:0]    entry_seed_layer;

    // Lane entry decision. The pass latency is its age plus three, so age 7 is
    // the last cycle in which a pass still meets ten cycles. A first pass that
    // enters at age 7 also starts the replay of its second pass, which would
    // arrive one cycle too old. Waiting for it would cost a fourth cycle.
    wire entry_room = free_places >= {4'd0, entry_places};
    wire entry_fresh = entry_age <= 4'd7;
    wire entry_last = !entry_split || entry_second;
    wire enter = entry_valid && entry_room && entry_fresh;
    wire replay = entry_valid && (entry_age >= 4'd7) && !(enter && entry_last);
    wire entry_free = !entry_valid || (enter && entry_last);

    // Word registers at the macro pins
    wire [255:0] word_even;
    wire [255:0] word_odd;
    reg          load_even;
    reg          load_odd;
    reg  [3:0]   age_even;
    reg  [3:0]   age_odd;

    // Window stage position
    reg  [6:0]  window_slot;
    reg  [3:0]  window_block;
    reg         window_second;
    reg  [1:0]  landed_count;
    reg         window_even;
    reg         window_odd;
    wire        window_ready = (landed_count != 2'd0);

    // Age of the oldest word the block uses
    wire        even_older = window_even && (!window_odd || (age_even >= age_odd));
    wire [3:0]  window_age = even_older ? age_even : age_odd;

    // A block that is still in the window stage at age 7 would reach the
    // lanes too old. Its words are read again at once, from the window stage,
    // because waiting for the lane entry to find it stale would cost a fourth
    // cycle.
    wire        window_stale = window_ready && (window_age >= 4'd7);
    wire        window_replay = window_stale && !replay;
    wire        consume = window_ready && !window_stale && entry_free;

    // Read stage position
    reg  [6:0] read_slot;
    reg  [3:0] read_block;
    reg  [1:0] read_ahead;
    reg        issue_token;
    reg        data_token;

    // The room check and the replay decision come late in the cycle, so every
    // choice of each next value is formed from registers first and the
    // decision only selects. A replay reads every word of the restarted block
    // at once, which takes both banks when the block straddles two words.
    wire [10:0] read_following = {read_slot, read_block} + 11'd1;
    wire [10:0] entry_following = {entry_slot, entry_block} + 11'd1;
    wire [10:0] window_following = {window_slot, window_block} + 11'd1;
    wire [6:0]  read_distance = read_slot - head_slot;
    wire        read_stored = ({1'b0, read_distance} < complete_count);
    wire        schedule_even = reads_even(read_block);
    wire        schedule_odd = reads_odd(read_block);
    wire        replay_even = uses_even(entry_block);
    wire        replay_odd = uses_odd(entry_block);
    // Keep the read stage at most two blocks ahead of the window stage. The
    // schedule gives a register a new word only three blocks after the last
    // block that used the old one, so reads still in flight when the lanes
    // stall cannot replace a word that a waiting block needs.
    wire        read_room = (read_ahead != 2'd3) || consume;
    wire        issue_scheduled = read_stored && read_room && !window_stale;
    wire        issue = replay || window_replay || issue_scheduled;

    // A second pass holds the read stage for a cycle, and the blocks behind it
    // age. We read the held words again in that cycle, which keeps them fresh
    // for every later block without a replay. The addresses are those of the
    // last read of each bank, so the registers end up with the same words. A
    // freed slot may have been written again by then, but no block uses that
    // bank before its own scheduled read. Each repeat read takes a bank cycle
    // from the writes, one for every extra search cycle, so a bank still has
    // twelve free cycles a slice.
    wire        reread = enter && !entry_last && !issue_scheduled;

    // Read address of each bank group, taken from the first choice that reads it
    wire       take_even = (replay && replay_even) || (window_replay && window_even)
        || (!replay && issue_scheduled && schedule_even);
    wire       take_odd = (replay && replay_odd) || (window_replay && window_odd)
        || (!replay && issue_scheduled && schedule_odd);
    wire [7:0] next_addr_even = (replay && replay_even) ? {entry_slot, (entry_block >= 4'd7)}
        : (window_replay && window_even) ? {window_slot, (window_block >= 4'd7)}
        : {read_slot, (read_block >= 4'd7)};
    wire [7:0] next_addr_odd = (replay && replay_odd) ? {entry_slot, (entry_block >= 4'd11)}
        : (window_replay && window_odd) ? {window_slot, (window_block >= 4'd11)}
        : {read_slot, (read_block >= 4'd11)};
    wire       next_rd_even = replay ? replay_even
        : window_replay ? window_even
        : (issue_scheduled && schedule_even) || reread;
    wire       next_rd_odd = replay ? replay_odd
        : window_replay ? window_odd
        : (issue_scheduled && schedule_odd) || reread;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= 7'd0;
            read_block <= 4'd0;
            read_ahead <= 2'd0;
            issue_token <= 1'b0;
            data_token <= 1'b0;
        end else begin
            issue_token <= issue;
            data_token <= issue_token && !replay && !window_replay;
            if (replay) begin
                {read_slot, read_block} <= entry_following;
                read_ahead <= 2'd1;
            end else if (window_replay) begin
                {read_slot, read_block} <= window_following;
                read_ahead <= 2'd1;
            end else begin
                if (issue_scheduled) begin
                    {read_slot, read_block} <= read_following;
                end
                read_ahead <= read_ahead + {1'b0, issue_scheduled} - {1'b0, consume};
            end
        end
    end

    // Read registers of each layer
    // Every layer has its own copy of the read strobes and addresses, which
    // sits in its channel and drives only that layer's macro pins. The copies
    // are kept, since synthesis would merge them back into one register whose
    // nets fan out into all four channels. rd_even and rd_odd are a fifth copy
    // for the write control and the word ages below the band.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_even <= 1'b0;
            rd_odd <= 1'b0;
        end else begin
            rd_even <= next_rd_even;
            rd_odd <= next_rd_odd;
        end
    end

    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_read_layer
            (* keep *) reg       read_even;
            (* keep *) reg       read_odd;
            (* keep *) reg [7:0] address_even;
            (* keep *) reg [7:0] address_odd;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_even <= 1'b0;
                    read_odd <= 1'b0;
                    address_even <= 8'd0;
                    address_odd <= 8'd0;
                end else begin
                    read_even <= next_rd_even;
                    read_odd <= next_rd_odd;
                    if (take_even) begin
                        address_even <= next_addr_even;
                    end
                    if (take_odd) begin
                        address_odd <= next_addr_odd;
                    end
                end
            end

            assign rd_even_layer[layer] = read_even;
            assign rd_odd_layer[layer] = read_odd;
            assign rd_addr_even[8*layer +: 8] = address_even;
            assign rd_addr_odd[8*layer +: 8] = address_odd;
        end
    endgenerate

    // Word registers at the macro pins. Data that were read before a replay
    // still land here, which is harmless because the replay reads every bank
    // that the restarted block uses. Each layer loads from its own read
    // strobes, so no load enable crosses between channels.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_even <= 1'b0;
            load_odd <= 1'b0;
        end else begin
            load_even <= rd_even;
            load_odd <= rd_odd;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_even <= AGE_LIMIT;
            age_odd <= AGE_LIMIT;
        end else begin
            if (load_even) begin
                age_even <= 4'd2;
            end else if (age_even != AGE_LIMIT) begin
                age_even <= age_even + 4'd1;
            end
            if (load_odd) begin
                age_odd <= 4'd2;
            end else if (age_odd != AGE_LIMIT) begin
                age_odd <= age_odd + 4'd1;
            end
        end
    end

    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_word_layer
            (* keep *) reg load_even_layer;
            (* keep *) reg load_odd_layer;
            reg [63:0]     held_even;
            reg [63:0]     held_odd;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    load_even_layer <= 1'b0;
                    load_odd_layer <= 1'b0;
                end else begin
                    load_even_layer <= rd_even_layer[layer];
                    load_odd_layer <= rd_odd_layer[layer];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_even <= 64'd0;
                    held_odd <= 64'd0;
                end else begin
                    if (load_even_layer) begin
                        held_even <= bank_dout[128*layer +: 64];
                    end
                    if (load_odd_layer) begin
                        held_odd <= bank_dout[128*layer + 64 +: 64];
                    end
                end
            end

            assign word_even[64*layer +: 64] = held_even;
            assign word_odd[64*layer +: 64] = held_odd;
        end
    endgenerate

    // Windows of the block. Layers 0 and 1 are needed only at positions 13
    // to 34, for the seeds and their partners.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [191:0] window_now;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]  seed_part;

    // Chunk selects of the next block
    wire        select_load = replay || consume;
    wire [23:0] next_select = replay ? chunk_selects(entry_block) : chunk_selects(window_following[3:0]);
    wire [2:0]  next_own = replay ? entry_block[2:0] : window_following[2:0];

    // Each layer extracts its window inside its own channel, so only the 48
    // window bits leave the channel instead of both 64-bit words. The chunk
    // selects are therefore copied into every layer and kept, since synthesis
    // would merge them into one register that fans out into all four channels.
    // Layers 0 and 1 also extract their part of the seed map there, from a
    // copy of the own-chunk select that is stored inverted (seed_skip) so that
    // it stays a separate register with its own small fanout.
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_window
            wire [63:0]           even_word = word_even[64*layer +: 64];
            wire [63:0]           odd_word = word_odd[64*layer +: 64];
            (* keep *) reg [23:0] select_layer;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    select_layer <= chunk_selects(4'd0);
                end else if (select_load) begin
                    select_layer <= next_select;
                end
            end

            assign window_now[48*layer +: 48] = {
                chunk_bits(select_layer[23:16], even_word, odd_word),
                chunk_bits(select_layer[15:8], even_word, odd_word),
                chunk_bits(select_layer[7:0], even_word, odd_word)
            };

            if (layer < 2) begin : g_seed
                (* keep *) reg [7:0] seed_skip;

                (* keep *)
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        seed_skip <= ~8'd1;
                    end else if (select_load) begin
                        seed_skip <= ~(8'd1 << next_own);
                    end
                end

                assign seed_part[16*layer +: 16] = chunk_bits(~seed_skip, even_word, odd_word);
            end
        end
    endgenerate

    // Slope-bin tests at every window position q where a bin's layer-2 pair
    // can start. The layer-3 hit at q - 1 lies at offset -17 when q is the
    // lowest bin of a seed at block offset q, so positions 0 to 15 also get
    // the test without it. The lanes pick their seed's range of positions,
    // and they find the hits of a match in the layer-2 and layer-3 windows,
    // which go along.
    wire [46:0]  layer2_window = window_now[142:96];
    wire [47:0]  layer3_window = window_now[191:144];
    wire [45:0]  match_full;
    wire [15:0]  match_short;
    wire [198:0] lane_data_now;

    generate
        for (place = 0; place < 46; place = place + 1) begin : g_bin_test
            wire [1:0] pair = layer2_window[place +: 2];
            wire [3:0] quad;

            if (place == 0) begin : g_first
                assign quad = {layer3_window[2:0], 1'b0};
            end else begin : g_rest
                assign quad = layer3_window[place+2:place-1];
            end

            assign match_full[place] = (|pair) && (|quad);

            if (place < 16) begin : g_seed_place
                assign match_short[place] = (|pair) && (|quad[3:1]);
            end
        end
    endgenerate

    assign lane_data_now = {window_now[82:61], window_now[34:13], layer3_window[46:0], layer2_window[45:0], match_short, match_full};

    // Seeds of the merged doublet, lowest position first. The rank of each
    // position, the number of seeds below it, comes from a log-depth prefix
    // count to keep this stage short. The seed map is the OR of the two
    // layers' own chunks, taken in their channels.
    genvar level;
    genvar position_index;

    wire [15:0]              seed_map = seed_part[15:0] | seed_part[31:16];
    wire [15:0]              seed_in_layer1 = ~window_now[31:16];
    wire [4*15*5-1:0]        seed_tally;
    reg                      seed_hit;
    reg  [SEED_SLOTS-1:0]    seed_valid_now;
    reg  [4*SEED_SLOTS-1:0]  seed_offset_now;
    reg  [15*SEED_SLOTS-1:0] seed_reach_now;
    reg  [SEED_SLOTS-1:0]    seed_layer_now;

    generate
        for (position_index = 0; position_index < 15; position_index = position_index + 1) begin : g_tally_start
            assign seed_tally[4*position_index +: 4] = {3'd0, seed_map[position_index]};
        end
        for (level = 1; level <= 4; level = level + 1) begin : g_tally_level
            for (position_index = 0; position_index < 15; position_index = position_index + 1) begin : g_tally_node
                localparam SPAN = 1 << (level - 1);
                if (position_index >= SPAN) begin : g_add
                    assign seed_tally[60*level + 4*position_index +: 4] = seed_tally[60*(level-1) + 4*position_index +: 4]
                        + seed_tally[60*(level-1) + 4*(position_index-SPAN) +: 4];
                end else begin : g_keep
                    assign seed_tally[60*level + 4*position_index +: 4] = seed_tally[60*(level-1) + 4*position_index +: 4];
                end
            end
        end
    endgenerate

    // Seeds below each position: the inclusive count one position down
    wire [63:0] seeds_below = {seed_tally[60*4 +: 60], 4'd0};

    // Clusters of one layer lie at least four positions apart, so a block has
    // at most eight seeds and two passes cover it. A seed's offset reaches v
    // exactly when no more seeds than its rank lie below v, so the lanes get
    // the offset as a thermometer from the same counts.
    always @(*) begin
        seed_valid_now = {SEED_SLOTS{1'b0}};
        seed_offset_now = {4*SEED_SLOTS{1'b0}};
        seed_reach_now = {15*SEED_SLOTS{1'b0}};
        seed_layer_now = {SEED_SLOTS{1'b0}};
        seed_hit = 1'b0;
        for (slot = 0; slot < SEED_SLOTS; slot = slot + 1) begin
            for (position = 0; position < 16; position = position + 1) begin
                seed_hit = seed_map[position] && (seeds_below[4*position +: 4] == slot[3:0]);
                seed_valid_now[slot] = seed_valid_now[slot] | seed_hit;
                seed_offset_now[4*slot +: 4] = seed_offset_now[4*slot +: 4] | ({4{seed_hit}} & position[3:0]);
                seed_layer_now[slot] = seed_layer_now[slot] | (seed_hit & seed_in_layer1[position]);
            end
            for (step = 1; step < 16; step = step + 1) begin
                seed_reach_now[15*slot + step - 1] = (seeds_below[4*step +: 4] <= slot[3:0]);
            end
        end
    end

    // Places of the two passes, two for each seed
    wire [3:0] seed_total = seeds_below[63:60] + {3'd0, seed_map[15]};
    wire       seed_split = (seed_total > SEED_LANES);
    wire [3:0] seeds_first = seed_split ? SEED_LANES[3:0] : seed_total;
    wire [3:0] seeds_rest = seed_split ? seed_total - SEED_LANES[3:0] : 4'd0;
    wire [3:0] places_first = seeds_first + seeds_first;
    wire [3:0] places_rest = seeds_rest + seeds_rest;

    assign tag_addr = window_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_slot <= 7'd0;
            window_block <= 4'd0;
            window_second <= 1'b0;
            window_even <= 1'b1;
            window_odd <= 1'b0;
            landed_count <= 2'd0;
        end else begin
            if (replay) begin
                window_slot <= entry_slot;
                window_block <= entry_block;
                window_second <= entry_second || enter;
                window_even <= replay_even;
                window_odd <= replay_odd;
            end else if (consume) begin
                {window_slot, window_block} <= window_following;
                window_second <= 1'b0;
                window_even <= uses_even(window_following[3:0]);
                window_odd <= uses_odd(window_following[3:0]);
            end
            if (replay || window_replay) begin
                landed_count <= 2'd0;
            end else begin
                landed_count <= landed_count + {1'b0, data_token} - {1'b0, consume};
            end
        end
    end

    // Offset thermometers of the second pass
    reg [15*SEED_LANES-1:0] reach_second;

    always @(*) begin
        for (slot = 0; slot < SEED_LANES; slot = slot + 1) begin
            for (step = 1; step < 16; step = step + 1) begin
                reach_second[15*slot + step - 1] = (entry_seed_offset[4*(SEED_LANES+slot) +: 4] >= step[3:0]);
            end
        end
    end

    // Lane entry. A block restarted at its second pass loads the second half
    // of its seed list straight away.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_slot <= 7'd0;
            entry_block <= 4'd0;
            entry_tag <= 7'd0;
            entry_second <= 1'b0;
            entry_split <= 1'b0;
            entry_age <= 4'd0;
            entry_places <= 4'd0;
            entry_places_second <= 4'd0;
            entry_lane_data <= 199'd0;
            entry_seed_valid <= {SEED_SLOTS{1'b0}};
            entry_seed_offset <= {4*SEED_SLOTS{1'b0}};
            entry_seed_reach <= {15*SEED_LANES{1'b0}};
            entry_seed_layer <= {SEED_SLOTS{1'b0}};
        end else if (replay) begin
            entry_valid <= 1'b0;
        end else if (consume) begin
            entry_valid <= 1'b1;
            entry_slot <= window_slot;
            entry_block <= window_block;
            entry_tag <= tag_data;
            entry_second <= window_second;
            entry_split <= seed_split;
            entry_age <= window_age + 4'd1;
            entry_places_second <= places_rest;
            entry_lane_data <= lane_data_now;
            if (window_second) begin
                entry_places <= places_rest;
                entry_seed_valid <= seed_valid_now >> SEED_LANES;
                entry_seed_offset <= seed_offset_now >> (4 * SEED_LANES);
                entry_seed_reach <= seed_reach_now[15*SEED_SLOTS-1:15*SEED_LANES];
                entry_seed_layer <= seed_layer_now >> SEED_LANES;
            end else begin
                entry_places <= places_first;
                entry_seed_valid <= seed_valid_now;
                entry_seed_offset <= seed_offset_now;
                entry_seed_reach <= seed_reach_now[15*SEED_LANES-1:0];
                entry_seed_layer <= seed_layer_now;
            end
        end else if (entry_free) begin
            entry_valid <= 1'b0;
        end else begin
            entry_age <= entry_age + 4'd1;
            if (enter) begin
                entry_second <= 1'b1;
                entry_places <= entry_places_second;
                entry_seed_valid <= entry_seed_valid >> SEED_LANES;
                entry_seed_offset <= entry_seed_offset >> (4 * SEED_LANES);
                entry_seed_reach <= reach_second;
                entry_seed_layer <= entry_seed_layer >> SEED_LANES;
            end
        end
    end

    // Pass into the lanes
    wire entry_first_pass = (entry_block == 4'd0) && !entry_second;

    assign pass_valid = enter;
    assign pass_block = entry_block;
    assign pass_tag = entry_tag;
    assign pass_single = !entry_split;
    assign pass_latency = entry_age + 4'd3;
    assign reserve_count = enter ? entry_places : 4'd0;
    assign lane_data = entry_lane_data;
    assign seed_valid = entry_seed_valid[SEED_LANES-1:0];
    assign seed_offset = entry_seed_offset[4*SEED_LANES-1:0];
    assign seed_reach = entry_seed_reach;
    assign seed_layer = entry_seed_layer[SEED_LANES-1:0];

    // The slot is freed once the last pass of block 15 is in the lanes,
    // because no replay can reach back into the slice after that.
    wire       slice_begin = enter && entry_first_pass;
    wire       slice_end = enter && entry_last && (entry_block == 4'd15);
    wire [6:0] next_distance = entry_slot + 7'd1 - head_slot;
    wire       next_stored = ({1'b0, next_distance} < complete_count);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= 1'b0;
        end else begin
            slot_free <= slice_end;
        end
    end

    // Monitors. The timer counts cycles since the first pass of the current
    // slice entered the lanes, to the width of the search_cycles counter, and
    // stops at its largest value.
    reg  [23:0] slice_timer;
    reg         backlog_armed;
    wire [23:0] slice_timer_next = slice_timer + {23'd0, ~&slice_timer};
    wire [7:0]  timer_limited = (slice_timer[23:8] != 16'd0) ? 8'hFF : slice_timer[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_timer <= 24'd0;
            backlog_armed <= 1'b0;
            slice_searched <= 1'b0;
            slice_cycles <= 24'd0;
            backlog_valid <= 1'b0;
            backlog_interval <= 8'd0;
        end else begin
            slice_searched <= slice_end;
            backlog_valid <= slice_begin && backlog_armed;
            if (slice_end) begin
                slice_cycles <= slice_timer_next;
            end
            if (slice_begin) begin
                backlog_interval <= timer_limited;
                backlog_armed <= next_stored;
                slice_timer <= 24'd1;
            end else begin
                slice_timer <= slice_timer_next;
            end
        end
    end

endmodule
