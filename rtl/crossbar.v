// Candidate crossbar and the pass fields for the build stage. Slot i carries
// candidate i, so slot order is lane order then bin order, which is seed order,
// and the arbitration stage packs the kept segments in that order. Each slot
// gets its segment fields here, and its duplicate key, which is the layer-2
// and layer-3 positions in the window of the pass.
module crossbar #(
    parameter SEED_LANES = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [2*SEED_LANES-1:0]  candidate_valid,
    input  wire [36*SEED_LANES-1:0] candidate_data,
    input  wire                     pass_valid,
    input  wire [6:0]               pass_tag,
    input  wire                     pass_single,
    input  wire [3:0]               pass_latency,
    input  wire [3:0]               pass_places,
    output reg  [2*SEED_LANES-1:0]  slot_valid,
    output reg  [62*SEED_LANES-1:0] slot_data,
    output reg                      build_valid,
    output reg  [6:0]               build_tag,
    output reg                      build_single,
    output reg  [3:0]               build_latency,
    output reg  [3:0]               build_places
);

    localparam SLOTS = 2 * SEED_LANES;
    localparam WIDTH = 31;
    localparam LANE_WIDTH = 36;

    genvar index;

    // The window starts at position 16 (block - 1). The layer-2 pair of bin b
    // is at window position q = offset + 2b, the layer-2 hit at q + s2 and
    // the layer-3 hit at q + s3 - 1, so s2 is the parity of the layer-2
    // position against the offset's.
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
            localparam CANDIDATE = index % 2;
            wire [11:0] seed_record = candidate_data[LANE_WIDTH*(index/2) +: 12];
            wire [11:0] hit_record = candidate_data[LANE_WIDTH*(index/2) + 12 + 12*CANDIDATE +: 12];
            wire [7:0] position = seed_record[7:0];
            wire       seed_layer = seed_record[8];
            wire [2:0] partner = seed_record[11:9];
            wire [5:0] layer2_window = hit_record[5:0];
            wire [5:0] layer3_window = hit_record[11:6];
            wire [3:0] offset = position[3:0];
            wire [4:0] pair_distance = layer2_window[4:0] - {1'b0, offset};
            wire       select2 = pair_distance[0];
            wire [3:0] bin = pair_distance[4:1];
            wire [1:0] select3 = layer3_window[1:0] - layer2_window[1:0] + {1'b0, select2} + 2'd1;
            wire [2:0] partner_offset = partner - offset[2:0];
            wire [18:0] fields = {position, seed_layer, bin, select2, select3, partner_offset};

            always @(*) begin
                slot_valid[index] = candidate_valid[index];
                slot_data[WIDTH*index +: WIDTH] = {layer3_window, layer2_window, fields};
            end
        end
    endgenerate

    // Pass fields, one stage behind the lanes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_valid <= 1'b0;
            build_tag <= 7'd0;
            build_single <= 1'b0;
            build_latency <= 4'd0;
            build_places <= 4'd0;
        end else begin
            build_valid <= pass_valid;
            build_places <= pass_places;
            build_tag <= pass_tag;
            build_single <= pass_single;
            build_latency <= pass_latency;
        end
    end

endmodule
