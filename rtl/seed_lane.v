// One seed of a pass. The window stage has already tested the slope bins at
// every window position q, where a bin's layer-2 pair starts, and the lane
// takes the positions of its seed's parity, q = seed_offset + 2b for bins 0 to
// 15. The offset comes as a thermometer, so it only masks the range and picks
// the test at the seed's own position before the search for the two lowest
// matches. The partner search masks both doublet layers the same way. Each
// candidate leaves as its layer-2 and layer-3 window positions, which the
// crossbar turns back into the bin.
module seed_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enable,
    input  wire         seed_valid,
    input  wire [3:0]   seed_offset,
    input  wire [15:1]  seed_reach,
    input  wire         seed_layer,
    input  wire [3:0]   block,
    input  wire [198:0] lane_data,
    output reg  [1:0]   candidate_valid,
    output reg  [35:0]  candidate_data
);

    localparam ENTRIES = 23;
    localparam PARTNERS = 22;

    // Lowest set bit of a layer-3 quad, given its lower three bits
    function [1:0] lowest_of;
        input [2:0] quad;
        begin
            lowest_of = quad[0] ? 2'd0 : quad[1] ? 2'd1 : quad[2] ? 2'd2 : 2'd3;
        end
    endfunction

    genvar entry;
    genvar layer;
    integer index;

    wire [45:0] match_full = lane_data[45:0];
    wire [15:0] match_short = lane_data[61:46];
    wire [45:0] layer2_window = lane_data[107:62];
    wire [46:0] layer3_window = lane_data[154:108];
    wire [43:0] partner_windows = lane_data[198:155];

    // reach[v] is seed_offset >= v
    wire [16:0] reach = {1'b0, seed_reach, 1'b1};
    wire        parity = seed_offset[0];

    // Hits of a match at each window position: layer 2 at q + s2, layer 3 at
    // q + s3 - 1, and layer 3 without the hit at q - 1 for a seed's lowest
    // bin. These do not depend on the seed, so synthesis keeps one copy for
    // all lanes.
    wire [45:0] select2 = ~layer2_window;
    wire [91:0] select3;
    wire [31:0] select3_short;

    generate
        for (entry = 0; entry < 46; entry = entry + 1) begin : g_select
            wire [2:0] quad;

            if (entry == 0) begin : g_first
                assign quad = {layer3_window[1:0], 1'b0};
            end else begin : g_rest
                assign quad = layer3_window[entry+1:entry-1];
            end

            assign select3[2*entry +: 2] = lowest_of(quad);

            if (entry < 16) begin : g_seed_place
                assign select3_short[2*entry +: 2] = lowest_of({quad[2:1], 1'b0});
            end
        end
    endgenerate

    // Entry i is window position q = 2i + parity, bin i - seed_offset / 2
    wire [ENTRIES-1:0]   match;
    wire [6*ENTRIES-1:0] layer2_position;
    wire [6*ENTRIES-1:0] layer3_position;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            localparam EVEN = 2 * entry;
            localparam ODD = 2 * entry + 1;
            localparam [4:0] HALF = entry;
            wire [5:0] base = {HALF, parity};
            wire       full = parity ? match_full[ODD] : match_full[EVEN];
            wire       shift2 = parity ? select2[ODD] : select2[EVEN];
            wire [1:0] shift3_full = parity ? select3[2*ODD +: 2] : select3[2*EVEN +: 2];
            wire [1:0] shift3;

            if (entry < 8) begin : g_low
                wire       short = parity ? match_short[ODD] : match_short[EVEN];
                wire [1:0] shift3_short = parity ? select3_short[2*ODD +: 2] : select3_short[2*EVEN +: 2];
                wire       above = !reach[2*entry+2];
                wire       start = reach[2*entry] && above;

                assign match[entry] = above && (start ? short : full);
                assign shift3 = start ? shift3_short : shift3_full;
            end else if (entry < 16) begin : g_middle
                assign match[entry] = full;
                assign shift3 = shift3_full;
            end else begin : g_high
                assign match[entry] = reach[2*entry-30] && full;
                assign shift3 = shift3_full;
            end

            assign layer2_position[6*entry +: 6] = base + {5'd0, shift2};
            assign layer3_position[6*entry +: 6] = base + {4'd0, shift3} - 6'd1;
        end
    endgenerate

    // Two lowest matches. A log-depth prefix marks, for every entry, whether
    // one and whether two matches lie at or below it.
    wire [ENTRIES*6-1:0] any_below;
    wire [ENTRIES*6-1:0] two_below;
    genvar               level;

    assign any_below[ENTRIES-1:0] = match;
    assign two_below[ENTRIES-1:0] = {ENTRIES{1'b0}};

    generate
        for (level = 1; level <= 5; level = level + 1) begin : g_level
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_node
                localparam SPAN = 1 << (level - 1);
                wire own_any = any_below[ENTRIES*(level-1) + entry];
                wire own_two = two_below[ENTRIES*(level-1) + entry];
                if (entry >= SPAN) begin : g_join
                    wire low_any = any_below[ENTRIES*(level-1) + entry - SPAN];
                    wire low_two = two_below[ENTRIES*(level-1) + entry - SPAN];
                    assign any_below[ENTRIES*level + entry] = own_any || low_any;
                    assign two_below[ENTRIES*level + entry] = own_two || low_two || (own_any && low_any);
                end else begin : g_keep
                    assign any_below[ENTRIES*level + entry] = own_any;
                    assign two_below[ENTRIES*level + entry] = own_two;
                end
            end
        end
    endgenerate

    // Shift the inclusive prefix up one entry to count only those below
    wire [ENTRIES-1:0] one_lower = {any_below[ENTRIES*5 +: ENTRIES-1], 1'b0};
    wire [ENTRIES-1:0] two_lower = {two_below[ENTRIES*5 +: ENTRIES-1], 1'b0};
    wire [ENTRIES-1:0] first_hit = match & ~one_lower;
    wire [ENTRIES-1:0] second_hit = match & one_lower & ~two_lower;
    wire [1:0]         hit_found = {|(match & one_lower), |match};
    reg  [5:0]         first_layer2;
    reg  [5:0]         first_layer3;
    reg  [5:0]         second_layer2;
    reg  [5:0]         second_layer3;

    always @(*) begin
        first_layer2 = 6'd0;
        first_layer3 = 6'd0;
        second_layer2 = 6'd0;
        second_layer3 = 6'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            first_layer2 = first_layer2 | ({6{first_hit[index]}} & layer2_position[6*index +: 6]);
            first_layer3 = first_layer3 | ({6{first_hit[index]}} & layer3_position[6*index +: 6]);
            second_layer2 = second_layer2 | ({6{second_hit[index]}} & layer2_position[6*index +: 6]);
            second_layer3 = second_layer3 | ({6{second_hit[index]}} & layer3_position[6*index +: 6]);
        end
    end

    // Partner at window position 13 + x, lowest x first, in both doublet layers
    wire [5:0] layer_partner;
    wire [1:0] layer_partner_found;

    generate
        for (layer = 0; layer < 2; layer = layer + 1) begin : g_partner
            wire [PARTNERS-1:0] partner_window = partner_windows[PARTNERS*layer +: PARTNERS];
            wire [PARTNERS-1:0] near;
            reg  [2:0]          lowest;
            integer             place;

            for (entry = 0; entry < PARTNERS; entry = entry + 1) begin : g_entry
                wire above;
                wire below;

                if (entry < 15) begin : g_above
                    assign above = !reach[entry+1];
                end else begin : g_always_above
                    assign above = 1'b1;
                end

                if (entry <= 6) begin : g_always_below
                    assign below = 1'b1;
                end else begin : g_below
                    assign below = reach[entry-6];
                end

                assign near[entry] = partner_window[entry] && above && below;
            end

            always @(*) begin
                lowest = 3'd0;
                for (place = PARTNERS - 1; place >= 0; place = place - 1) begin
                    if (near[place]) begin
                        lowest = place[2:0];
                    end
                end
            end

            assign layer_partner[3*layer +: 3] = lowest;
            assign layer_partner_found[layer] = |near;
        end
    endgenerate

    // The partner is layer 1 for a layer-0 seed and layer 0 for a layer-1 seed
    wire [2:0] partner = seed_layer ? layer_partner[2:0] : layer_partner[5:3];
    wire       partner_found = seed_layer ? layer_partner_found[0] : layer_partner_found[1];
    wire       found = seed_valid && partner_found;

    // Candidate pair: seed position 7:0, seed layer 8, partner position
    // modulo 8 11:9, then the layer-2 and layer-3 window positions of the
    // first candidate 23:12 and of the second 35:24
    wire [7:0] seed_position = {block, seed_offset};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 2'b00;
            candidate_data <= 36'd0;
        end else begin
            candidate_valid <= (enable && found) ? hit_found : 2'b00;
            candidate_data <= {second_layer3, second_layer2, first_layer3, first_layer2, partner, seed_layer, seed_position};
        end
    end

endmodule
