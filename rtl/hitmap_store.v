// The hit-map ring keeps 128 slots in arrival order in eight single-port banks,
// word w of layer L in bank 2L + (w mod 2) at address {slot, w[1]}. A slot is
// taken when a slice closes, and its cluster words are written as they come,
// each bank group in the cycles that the search leaves free, until the last
// word of both groups is in. Every net at a macro pin is driven by logic of the
// macro's own layer, which sits in that layer's channel of the macro band.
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
    input  wire         rd_odd,
    input  wire [3:0]   rd_even_layer,
    input  wire [31:0]  rd_addr_even,
    input  wire [3:0]   rd_odd_layer,
    input  wire [31:0]  rd_addr_odd,
    output wire [511:0] bank_dout,
    input  wire         bist_en_next,
    input  wire         bist_op_next,
    input  wire         bist_read_next,
    input  wire [7:0]   bist_addr_next,
    input  wire         bist_data_next,
    output wire [7:0]   bist_fail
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

    // MBIST operation registers of each layer
    // MBIST sends only the next operation into the band. Each layer registers
    // it in its own channel, in the same cycle as the controller's copy for
    // the output FIFO macro, and checks its two macros there. The copies are
    // kept, because synthesis would otherwise merge them into one register
    // whose nets run into every channel.
    wire [3:0]  layer_bist_en;
    wire [3:0]  layer_bist_enable;
    wire [3:0]  layer_bist_write;
    wire [3:0]  layer_bist_read;
    wire [31:0] layer_bist_addr;
    wire [3:0]  layer_bist_data;
    wire [3:0]  layer_check;
    wire [3:0]  layer_check_expect;

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
            (* keep *) reg       op_en;
            (* keep *) reg       op_enable;
            (* keep *) reg       op_write;
            (* keep *) reg       op_read;
            (* keep *) reg [7:0] op_addr;
            (* keep *) reg       op_data;
            (* keep *) reg       check_data;
            (* keep *) reg       check_expect;
            (* keep *) reg       check_groups;
            (* keep *) reg       group_expect;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    op_en <= 1'b0;
                    op_enable <= 1'b0;
                    op_write <= 1'b0;
                    op_read <= 1'b0;
                    op_addr <= 8'd0;
                    op_data <= 1'b0;
                end else begin
                    op_en <= bist_en_next;
                    if (bist_op_next) begin
                        op_enable <= 1'b1;
                        op_write <= !bist_read_next;
                        op_read <= bist_read_next;
                        op_addr <= bist_addr_next;
                        op_data <= bist_data_next;
                    end else begin
                        op_enable <= 1'b0;
                        op_write <= 1'b0;
                        op_read <= 1'b0;
                    end
                end
            end

            // compare timing, as in the controller
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    check_data <= 1'b0;
                    check_expect <= 1'b0;
                    check_groups <= 1'b0;
                    group_expect <= 1'b0;
                end else begin
                    check_data <= op_read;
                    check_expect <= op_data;
                    check_groups <= check_data;
                    group_expect <= check_expect;
                end
            end

            assign layer_bist_en[layer] = op_en;
            assign layer_bist_enable[layer] = op_enable;
            assign layer_bist_write[layer] = op_write;
            assign layer_bist_read[layer] = op_read;
            assign layer_bist_addr[8*layer +: 8] = op_addr;
            assign layer_bist_data[layer] = op_data;
            assign layer_check[layer] = check_groups;
            assign layer_check_expect[layer] = group_expect;
        end
    endgenerate

    // banks, each with its own write data register and clock gate
    // A shared gated clock would fan out into all four channels, so every
    // bank's 64 data bits get a gate of their own beside them.
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam LAYER = bank / 2;
            localparam ODD_BANK = (bank % 2 == 1);

            wire        read = ODD_BANK ? rd_odd_layer[LAYER] : rd_even_layer[LAYER];
            wire [7:0]  read_addr = ODD_BANK ? rd_addr_odd[8*LAYER +: 8] : rd_addr_even[8*LAYER +: 8];
            wire        write_pending = ODD_BANK ? odd_full : even_full;
            wire [7:0]  write_addr = ODD_BANK ? {odd_slot, odd_second} : {even_slot, even_second};
            wire        data_clk;
            reg  [63:0] write_data;

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (ODD_BANK ? odd_load : even_load),
                .test_enable (test_enable),
                .gclk        (data_clk)
            );

            always @(posedge data_clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_data <= 64'd0;
                end else begin
                    write_data <= map_word[64*LAYER +: 64];
                end
            end

            sram_hitmap u_sram (
                .clk           (clk),
                .rst_n         (rst_n),
                .read          (read),
                .read_addr     (read_addr),
                .write_pending (write_pending),
                .write_addr    (write_addr),
                .din           (write_data),
                .dout          (bank_dout[64 * bank +: 64]),
                .bist_en       (layer_bist_en[LAYER]),
                .bist_enable   (layer_bist_enable[LAYER]),
                .bist_write    (layer_bist_write[LAYER]),
                .bist_read     (layer_bist_read[LAYER]),
                .bist_addr     (layer_bist_addr[8*LAYER +: 8]),
                .bist_din      ({64{layer_bist_data[LAYER]}}),
                .check         (layer_check[LAYER]),
                .check_expect  (layer_check_expect[LAYER]),
                .fail          (bist_fail[bank])
            );
        end
    endgenerate

endmodule
