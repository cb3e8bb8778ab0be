// The hit-map ring keeps 128 slots in arrival order in eight single-port banks,
// word w of layer L in bank 2L + (w mod 2) at address {slot, w[1]}. A slot is
// taken when a slice closes, and its cluster words are written as they come,
// each bank group in the cycles that the search leaves free. A slot becomes
// complete once the last word of both groups is written.
module hitmap_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         slice_close,
    input  wire [6:0]   slice_tag,
    output wire         ring_full,
    output wire         ring_full_drop,
    output reg  [7:0]   ring_occupancy,
    input  wire         word_valid,
    input  wire         word_odd,
    input  wire [255:0] map_word,
    output wire         word_ready,
    output reg  [7:0]   complete_count,
    output reg  [6:0]   head_slot,
    input  wire [6:0]   tag_addr,
    output wire [6:0]   tag_data,
    input  wire         slot_free,
    input  wire         rd_even,
    input  wire [7:0]   rd_addr_even,
    input  wire         rd_odd,
    input  wire [7:0]   rd_addr_odd,
    output wire [511:0] bank_dout,
    input  wire         bist_en,
    input  wire         bist_enable,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [7:0]   bist_addr,
    input  wire [63:0]  bist_din
);

    // slot allocation
    // We decide on a closing slice with the occupancy of its closing cycle
    // and carry the decision out one cycle later, which keeps the close logic
    // off the 128 tag gates. Stored slices close at least four cycles apart,
    // since each needs a hit in every layer, so no decision sees a stale
    // occupancy.
    reg        alloc;
    reg        drop;
    reg  [6:0] alloc_tag;
    reg  [6:0] alloc_slot;

    assign ring_full = ring_occupancy[7];
    assign ring_full_drop = drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc <= 1'b0;
            drop <= 1'b0;
            alloc_tag <= 7'd0;
        end else begin
            alloc <= slice_close && !ring_full;
            drop <= slice_close && ring_full;
            alloc_tag <= slice_tag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_slot <= 7'd0;
            head_slot <= 7'd0;
            ring_occupancy <= 8'd0;
        end else begin
            if (alloc) begin
                alloc_slot <= alloc_slot + 7'd1;
            end
            if (slot_free) begin
                head_slot <= head_slot + 7'd1;
            end
            ring_occupancy <= ring_occupancy + {7'd0, alloc} - {7'd0, slot_free};
        end
    end

    // slot tags
    // Each slot has its own clock gate, which is smaller than a hold mux on
    // every bit.
    wire [895:0] tag_bits;

    genvar slot;
    generate
        for (slot = 0; slot < 128; slot = slot + 1) begin : g_tag
            wire      gated_clk;
            reg [6:0] tag;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (alloc && alloc_slot == slot),
                .test_enable (test_enable),
                .gclk        (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tag <= 7'd0;
                end else begin
                    tag <= alloc_tag;
                end
            end

            assign tag_bits[7 * slot +: 7] = tag;
        end
    endgenerate

    assign tag_data = tag_bits[7 * tag_addr +: 7];

    // bank group writers
    // A group's map register can load again in the cycle its write goes in.
    reg        even_full;
    reg        odd_full;
    reg        even_second;
    reg        odd_second;
    reg  [6:0] even_slot;
    reg  [6:0] odd_slot;
    reg  [1:0] even_ahead;
    reg  [1:0] odd_ahead;
    wire       even_write = even_full && !rd_even;
    wire       odd_write = odd_full && !rd_odd;
    wire       even_done = even_write && even_second;
    wire       odd_done = odd_write && odd_second;
    wire       even_ready = !even_full || even_write;
    wire       odd_ready = !odd_full || odd_write;
    wire       even_load = word_valid && !word_odd && even_ready;
    wire       odd_load = word_valid && word_odd && odd_ready;
    wire       slot_complete = (even_ahead != 2'd0) && (odd_ahead != 2'd0);

    assign word_ready = word_odd ? odd_ready : even_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_full <= 1'b0;
            odd_full <= 1'b0;
            even_second <= 1'b0;
            odd_second <= 1'b0;
            even_slot <= 7'd0;
            odd_slot <= 7'd0;
            even_ahead <= 2'd0;
            odd_ahead <= 2'd0;
            complete_count <= 8'd0;
        end else begin
            even_full <= even_load || (even_full && !even_write);
            odd_full <= odd_load || (odd_full && !odd_write);
            if (even_write) begin
                even_second <= ~even_second;
            end
            if (odd_write) begin
                odd_second <= ~odd_second;
            end
            if (even_done) begin
                even_slot <= even_slot + 7'd1;
            end
            if (odd_done) begin
                odd_slot <= odd_slot + 7'd1;
            end
            even_ahead <= even_ahead + {1'b0, even_done} - {1'b0, slot_complete};
            odd_ahead <= odd_ahead + {1'b0, odd_done} - {1'b0, slot_complete};
            complete_count <= complete_count + {7'd0, slot_complete} - {7'd0, slot_free};
        end
    end

    // map registers
    wire         even_clk;
    wire         odd_clk;
    reg  [255:0] even_data;
    reg  [255:0] odd_data;

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_load),
        .test_enable (test_enable),
        .gclk        (even_clk)
    );

    clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_load),
        .test_enable (test_enable),
        .gclk        (odd_clk)
    );

    always @(posedge even_clk or negedge rst_n) begin
        if (!rst_n) begin
            even_data <= 256'd0;
        end else begin
            even_data <= map_word;
        end
    end

    always @(posedge odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_data <= 256'd0;
        end else begin
            odd_data <= map_word;
        end
    end

    // banks, search reads first
    wire [7:0] even_addr = rd_even ? rd_addr_even : {even_slot, even_second};
    wire [7:0] odd_addr = rd_odd ? rd_addr_odd : {odd_slot, odd_second};

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam ODD_BANK = (bank % 2 == 1);

            sram_hitmap u_sram (
                .clk         (clk),
                .enable      (ODD_BANK ? (rd_odd || odd_full) : (rd_even || even_full)),
                .write       (ODD_BANK ? odd_write : even_write),
                .read        (ODD_BANK ? rd_odd : rd_even),
                .addr        (ODD_BANK ? odd_addr : even_addr),
                .din         (ODD_BANK ? odd_data[64 * (bank / 2) +: 64] : even_data[64 * (bank / 2) +: 64]),
                .dout        (bank_dout[64 * bank +: 64]),
                .bist_en     (bist_en),
                .bist_enable (bist_enable),
                .bist_write  (bist_write),
                .bist_read   (bist_read),
                .bist_addr   (bist_addr),
                .bist_din    (bist_din)
            );
        end
    endgenerate

endmodule
