// Segment build and duplicate arbitration. In the build stage we form each
// slot's segment and compare its key with the valid earlier slots of its pass
// and with the kept segments of the last pass, and register which slots are
// kept. The keys of the last pass are kept moved into the window of the pass
// that enters the build stage next, so they are ready in a register when it
// arrives. The arbitration stage then packs the kept segments in slot order
// for the write stage.
module segment_builder #(
    parameter SEED_LANES = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [3:0]               pass_block,
    input  wire [2*SEED_LANES-1:0]  slot_valid,
    input  wire [62*SEED_LANES-1:0] slot_data,
    input  wire                     build_valid,
    input  wire [6:0]               build_tag,
    input  wire                     build_single,
    input  wire [3:0]               build_latency,
    input  wire [3:0]               build_places,
    output wire [3:0]               wr_count,
    output reg  [64*SEED_LANES-1:0] wr_data,
    output wire [3:0]               release_count,
    output reg                      latency_valid,
    output reg  [3:0]               latency
);

    localparam SLOTS = 2 * SEED_LANES;
    localparam WIDTH = 31;

    integer slot;
    integer other;
    genvar  index;

    // Segment words without their parity bit, and keys. A key is the layer-2
    // and layer-3 positions in the window of the pass, which starts at 16
    // (block - 1), so slots of one pass compare their keys directly.
    wire [31*SLOTS-1:0] body_now;
    wire [12*SLOTS-1:0] key_now;

    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_word
            wire [18:0] fields = slot_data[WIDTH*index +: 19];

            assign body_now[31*index +: 31] = {build_tag, fields, 4'b0000, 1'b1};
            assign key_now[12*index +: 12] = slot_data[WIDTH*index + 19 +: 12];
        end
    endgenerate

    // Same key as a valid earlier slot of the pass
    reg [SLOTS-1:0] repeat_now;

    always @(*) begin
        repeat_now = {SLOTS{1'b0}};
        for (slot = 1; slot < SLOTS; slot = slot + 1) begin
            for (other = 0; other < slot; other = other + 1) begin
                repeat_now[slot] = repeat_now[slot] | (slot_valid[other] && (key_now[12*other +: 12] == key_now[12*slot +: 12]));
            end
        end
    end

    // The last pass: its keys as positions, modulo 256, in the window that
    // starts at 16 x moved_start, which is the window of the pass in the build
    // stage. A key outside that window's 64 positions cannot match.
    reg  [16*SLOTS-1:0] moved_key;
    reg  [3:0]          moved_start;
    reg  [SLOTS-1:0]    moved_kept;
    reg  [SLOTS-1:0]    seen_now;

    // The last pass needs no clear when the slice changes, because the pass
    // before block 0 is the last pass of block 15, and their layer-2
    // positions (0 to 30 against 224 to 255) never meet.
    always @(*) begin
        seen_now = {SLOTS{1'b0}};
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            for (other = 0; other < SLOTS; other = other + 1) begin
                seen_now[slot] = seen_now[slot] | (moved_kept[other]
                    && (moved_key[16*other + 6 +: 2] == 2'd0)
                    && (moved_key[16*other + 14 +: 2] == 2'd0)
                    && (moved_key[16*other +: 6] == key_now[12*slot +: 6])
                    && (moved_key[16*other + 8 +: 6] == key_now[12*slot + 6 +: 6]));
            end
        end
    end

    // The slots hold no candidate while no pass is built, so kept_now is
    // then zero.
    wire [SLOTS-1:0] kept_now = slot_valid & ~repeat_now & ~seen_now;

    // Move the last pass into the window of the next one, which is in the
    // lanes now
    wire [3:0] next_start = pass_block - 4'd1;
    wire [3:0] start_change = moved_start - next_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            moved_key <= {16*SLOTS{1'b0}};
            moved_start <= 4'd0;
            moved_kept <= {SLOTS{1'b0}};
        end else begin
            moved_start <= next_start;
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (build_valid) begin
                    moved_key[16*slot +: 8] <= {2'b00, key_now[12*slot +: 6]} + {start_change, 4'd0};
                    moved_key[16*slot + 8 +: 8] <= {2'b00, key_now[12*slot + 6 +: 6]} + {start_change, 4'd0};
                end else begin
                    moved_key[16*slot +: 8] <= moved_key[16*slot +: 8] + {start_change, 4'd0};
                    moved_key[16*slot + 8 +: 8] <= moved_key[16*slot + 8 +: 8] + {start_change, 4'd0};
                end
            end
            if (build_valid) begin
                moved_kept <= kept_now;
            end
        end
    end

    // Build to arbitration registers
    reg                 check_valid;
    reg [SLOTS-1:0]     check_kept;
    reg [31*SLOTS-1:0]  check_body;
    reg                 check_single;
    reg [3:0]           check_latency;
    reg [3:0]           check_places;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_kept <= {SLOTS{1'b0}};
            check_body <= {31*SLOTS{1'b0}};
            check_single <= 1'b0;
            check_latency <= 4'd0;
            check_places <= 4'd0;
        end else begin
            check_valid <= build_valid;
            check_kept <= kept_now;
            check_body <= body_now;
            check_single <= build_single;
            check_latency <= build_latency;
            check_places <= build_places;
        end
    end

    // Arbitration. The parity bit is added here, where the words wait for the
    // packing selects anyway.
    wire [SLOTS-1:0]    kept = check_kept;
    wire [32*SLOTS-1:0] check_word;

    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_parity
            wire [30:0] body = check_body[31*index +: 31];

            assign check_word[32*index +: 32] = {^body, body};
        end
    endgenerate

    // Kept segments up to each slot, by a log-depth prefix count
    localparam LEVELS = (SLOTS > 8) ? 4 : 3;

    genvar level;
    wire [4*SLOTS*(LEVELS+1)-1:0] kept_tally;

    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_tally_start
            assign kept_tally[4*index +: 4] = {3'd0, kept[index]};
        end
        for (level = 1; level <= LEVELS; level = level + 1) begin : g_tally_level
            for (index = 0; index < SLOTS; index = index + 1) begin : g_tally_node
                localparam SPAN = 1 << (level - 1);
                if (index >= SPAN) begin : g_add
                    assign kept_tally[4*SLOTS*level + 4*index +: 4] = kept_tally[4*SLOTS*(level-1) + 4*index +: 4]
                        + kept_tally[4*SLOTS*(level-1) + 4*(index-SPAN) +: 4];
                end else begin : g_keep
                    assign kept_tally[4*SLOTS*level + 4*index +: 4] = kept_tally[4*SLOTS*(level-1) + 4*index +: 4];
                end
            end
        end
    endgenerate

    wire [4*SLOTS-1:0] kept_below = {kept_tally[4*SLOTS*LEVELS +: 4*(SLOTS-1)], 4'd0};
    reg                take;

    always @(*) begin
        wr_data = {32*SLOTS{1'b0}};
        take = 1'b0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            for (other = slot; other < SLOTS; other = other + 1) begin
                take = kept[other] && (kept_below[4*other +: 4] == slot[3:0]);
                wr_data[32*slot +: 32] = wr_data[32*slot +: 32] | ({32{take}} & check_word[32*other +: 32]);
            end
        end
    end

    assign wr_count = kept_tally[4*SLOTS*LEVELS + 4*(SLOTS-1) +: 4];
    assign release_count = check_places;

    // Latency monitor, for passes of single-pass blocks that wrote a segment
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_valid <= 1'b0;
            latency <= 4'd0;
        end else begin
            latency_valid <= check_valid && check_single && (|kept);
            latency <= check_latency;
        end
    end

endmodule
