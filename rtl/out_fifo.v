// The output FIFO takes a pass's kept segments into a flop write stage of
// 8 x SEED_LANES entries in one cycle and drains one segment a cycle into port
// A of the two-port macro, which we read as a 256-entry FIFO on clk_link. The
// search reserves places in the write stage before a pass enters the lanes,
// so a write always finds room. On the link side two registers ahead of the
// macro hide its read latency, and seg_tx can take a segment every second cycle.
module out_fifo #(
    parameter SEED_LANES = 4
) (
    input  wire                     clk_core,
    input  wire                     core_rst_n,
    input  wire                     clk_link,
    input  wire                     link_rst_n,
    input  wire                     test_enable,
    input  wire [3:0]               wr_count,
    input  wire [64*SEED_LANES-1:0] wr_data,
    input  wire [3:0]               reserve_count,
    input  wire [3:0]               release_count,
    output reg  [7:0]               free_places,
    input  wire                     seg_pop,
    output wire                     seg_avail,
    output wire [31:0]              seg_word,
    input  wire                     bist_en,
    input  wire                     bist_enable,
    input  wire                     bist_write,
    input  wire                     bist_read,
    input  wire [7:0]               bist_addr,
    input  wire [31:0]              bist_din,
    output wire [31:0]              bist_dout
);

    localparam SLOTS = 2 * SEED_LANES;
    localparam DEPTH = 8 * SEED_LANES;
    localparam [4:0] SLOT_COUNT = SLOTS[4:0];
    localparam [7:0] STAGE_PLACES = DEPTH[7:0];

    genvar step;
    genvar slot;
    genvar row;

    // Gray to binary
    function [8:0] gray_to_bin;
        input [8:0] gray;
        integer bit_index;
        begin
            gray_to_bin[8] = gray[8];
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_bin[bit_index] = gray_to_bin[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // Write stage. Segment n of the stream is held in slot n mod SLOTS of row
    // (n / SLOTS) mod 4, which is entry n mod DEPTH, so the reader walks the
    // entries in order while a pass spreads over consecutive slots.
    reg  [3:0]              write_slot;
    reg  [1:0]              write_row;
    reg  [DEPTH-1:0]        read_select;
    reg  [5:0]              occupied;
    reg  [5:0]              reserved;
    wire [160*SLOTS-1:0]    rotated;
    wire [SLOTS-1:0]        slot_load;
    wire [2*SLOTS-1:0]      slot_row;
    wire [32*DEPTH-1:0]     stage_flat;
    reg                     sram_full;

    // Landing register. A pass comes straight from the duplicate arbitration,
    // so we register it and write the entries in the next cycle. Its places
    // count as occupied from the cycle it arrives, and while the entries are
    // empty the drain takes its first segment from here. Occupancy and
    // free_places therefore move exactly as they would without this register,
    // which the search's reservations rely on.
    reg [3:0]          landing_count;
    reg [32*SLOTS-1:0] landing_data;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            landing_count <= 4'd0;
            landing_data <= {(32*SLOTS){1'b0}};
        end else begin
            landing_count <= wr_count;
            landing_data <= wr_data;
        end
    end

    // rotate the pass so that segment 0 meets write_slot, one stage per bit
    assign rotated[32*SLOTS-1:0] = landing_data;

    generate
        for (step = 0; step < 4; step = step + 1) begin : g_rotate
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
                localparam SOURCE = (slot + SLOTS - ((1 << step) % SLOTS)) % SLOTS;
                assign rotated[32*SLOTS*(step + 1) + 32*slot +: 32] = write_slot[step]
                    ? rotated[32*SLOTS*step + 32*SOURCE +: 32]
                    : rotated[32*SLOTS*step + 32*slot +: 32];
            end
        end
    endgenerate

    // slots written this cycle and their rows
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_load
            localparam [4:0] SLOT_INDEX = slot;
            wire       wrapped = (SLOT_INDEX < {1'b0, write_slot});
            wire [4:0] offset = wrapped
                ? SLOT_INDEX + SLOT_COUNT - {1'b0, write_slot}
                : SLOT_INDEX - {1'b0, write_slot};
            assign slot_load[slot] = (offset < {1'b0, landing_count});
            assign slot_row[2*slot +: 2] = wrapped ? write_row + 2'd1 : write_row;
        end
    endgenerate

    // Entries. Each loads through its own clock gate, which saves the hold
    // multiplexer of every bit in the largest register bank of the unit.
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_entry
                wire       load = slot_load[slot] && (slot_row[2*slot +: 2] == row);
                wire       gated_clk;
                reg [31:0] segment;

                clock_gate u_gate (
                    .clk         (clk_core),
                    .enable      (load),
                    .test_enable (test_enable),
                    .gclk        (gated_clk)
                );

                always @(posedge gated_clk or negedge core_rst_n) begin
                    if (!core_rst_n) begin
                        segment <= 32'd0;
                    end else begin
                        segment <= rotated[128*SLOTS + 32*slot +: 32];
                    end
                end

                assign stage_flat[32*(row*SLOTS + slot) +: 32] = segment;
            end
        end
    endgenerate

    // write pointer
    wire [4:0] slot_sum = {1'b0, write_slot} + {1'b0, landing_count};
    wire       row_wrap = (slot_sum >= SLOT_COUNT);
    wire [3:0] slot_next = slot_sum[3:0] - (row_wrap ? SLOT_COUNT[3:0] : 4'd0);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_slot <= 4'd0;
            write_row <= 2'd0;
        end else begin
            write_slot <= slot_next;
            write_row <= write_row + {1'b0, row_wrap};
        end
    end

    // Occupancy and reservations. The place that a drain frees is offered
    // one cycle late, which keeps the drain decision off the path to
    // free_places. wr_count comes last from the arbitration, so free_next
    // is formed for every count it can take and wr_count only selects one.
    wire       drain = (occupied != 6'd0) && !sram_full;
    wire [5:0] filled = occupied + {2'b00, wr_count};
    wire [5:0] occupied_next = filled - {5'd0, drain};
    wire [5:0] reserved_next = reserved + {2'b00, reserve_count} - {2'b00, release_count};
    wire [7:0] free_before = STAGE_PLACES - {2'b00, occupied} - {2'b00, reserved_next};
    wire [8*(SLOTS+1)-1:0] free_choice;

    generate
        for (slot = 0; slot <= SLOTS; slot = slot + 1) begin : g_count
            localparam [7:0] ADDED = slot;

            assign free_choice[8*slot +: 8] = free_before - ADDED;
        end
    endgenerate

    wire [7:0] free_next = free_choice[8*wr_count +: 8];

    // free_places reads 0 in reset and in the cycle after it
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            occupied <= 6'd0;
            reserved <= 6'd0;
            free_places <= 8'd0;
        end else begin
            occupied <= occupied_next;
            reserved <= reserved_next;
            free_places <= free_next;
        end
    end

    // drain into port A
    reg  [8:0]  release_gray;
    reg  [8:0]  store_bin;
    reg  [8:0]  store_gray;
    reg         a_write;
    reg  [7:0]  a_addr;
    reg  [31:0] a_din;
    wire [8:0]  release_gray_core;
    wire [8:0]  store_bin_next = store_bin + 9'd1;

    sync_2ff #(
        .WIDTH (9)
    ) u_release_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (release_gray),
        .q     (release_gray_core)
    );

    // Entries written and not yet drained number occupied - landing_count.
    // Because occupied_next adds exactly the pass that lands next, the next
    // number is occupied - drain, and stored_any keeps whether it is nonzero.
    // A drain with no stored entry takes the landing pass's first segment.
    reg stored_any;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stored_any <= 1'b0;
        end else begin
            stored_any <= drain ? (occupied != 6'd1) : (occupied != 6'd0);
        end
    end

    // The full test is registered, from the store pointer after this cycle's
    // drain and the converted release pointer, so that the drain decision
    // starts at registers.
    wire [8:0] release_bin_core = gray_to_bin(release_gray_core);
    wire [8:0] store_bin_after = drain ? store_bin_next : store_bin;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_full <= 1'b0;
        end else begin
            sram_full <= (store_bin_after[8] != release_bin_core[8]) && (store_bin_after[7:0] == release_bin_core[7:0]);
        end
    end

    // The read pointer is one-hot, so the head is an AND-OR of the entries
    // and no decoder drives a thousand select inputs. The OR is written as a
    // balanced tree (node n has children 2n and 2n + 1), because a loop gave
    // synthesis a chain of 32. A head still in the landing register is taken
    // from there.
    localparam TREE = (DEPTH > 32) ? 64 : 32;

    wire [64*TREE-1:32] head_tree;
    wire [31:0]         head = stored_any ? head_tree[63:32] : landing_data[31:0];

    generate
        for (slot = 0; slot < TREE; slot = slot + 1) begin : g_head_leaf
            if (slot < DEPTH) begin : g_entry
                assign head_tree[32*(TREE + slot) +: 32] = {32{read_select[slot]}} & stage_flat[32*slot +: 32];
            end else begin : g_empty
                assign head_tree[32*(TREE + slot) +: 32] = 32'd0;
            end
        end
        for (slot = 1; slot < TREE; slot = slot + 1) begin : g_head_node
            assign head_tree[32*slot +: 32] = head_tree[32*(2*slot) +: 32] | head_tree[32*(2*slot + 1) +: 32];
        end
    endgenerate

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            store_bin <= 9'd0;
        end else if (drain) begin
            read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            store_bin <= store_bin_next;
        end
    end

    // port A registers, written only when a_write is set
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            a_write <= 1'b0;
            a_addr <= 8'd0;
            a_din <= 32'd0;
        end else begin
            a_write <= drain;
            a_addr <= store_bin[7:0];
            a_din <= head;
        end
    end

    // The store pointer is published one edge after the address is handed
    // over, at the edge on which the macro writes, so the link side never sees
    // an entry before it is in the array.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            store_gray <= 9'd0;
        end else begin
            store_gray <= store_bin ^ {1'b0, store_bin[8:1]};
        end
    end

    // macro
    reg         b_read;
    reg  [7:0]  b_addr;
    wire [31:0] b_dout;

    sram_segment u_sram (
        .a_clk       (clk_core),
        .a_write     (a_write),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_dout      (bist_dout),
        .b_clk       (clk_link),
        .b_read      (b_read),
        .b_addr      (b_addr),
        .b_dout      (b_dout),
        .bist_en     (bist_en),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din)
    );

    // link side
    reg  [8:0]  fetch_bin;
    reg         landing;
    reg         head_valid;
    reg  [31:0] head_word;
    reg         spare_valid;
    reg  [31:0] spare_word;
    wire [8:0]  store_gray_link;
    wire [8:0]  store_bin_link = gray_to_bin(store_gray_link);
    wire [8:0]  fetch_bin_next = fetch_bin + 9'd1;
    wire        waiting = (fetch_bin != store_bin_link);
    wire        take = seg_pop && head_valid;
    wire        head_free = !head_valid || take;
    wire [2:0]  held = {2'b00, head_valid} + {2'b00, spare_valid} + {2'b00, landing} + {2'b00, b_read};

    // A word is fetched only if it will find a register free, counting the
    // words already in the two registers and the two in flight.
    wire        fetch = waiting && (held <= {2'b00, take} + 3'd1);

    sync_2ff #(
        .WIDTH (9)
    ) u_store_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (store_gray),
        .q     (store_gray_link)
    );

    // read requests
    always @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            fetch_bin <= 9'd0;
            b_read <= 1'b0;
            b_addr <= 8'd0;
            landing <= 1'b0;
        end else begin
            b_read <= fetch;
            landing <= b_read;
            if (fetch) begin
                fetch_bin <= fetch_bin_next;
                b_addr <= fetch_bin[7:0];
            end
        end
    end

    // An entry is released at the edge on which the macro reads it.
    always @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            release_gray <= 9'd0;
        end else begin
            release_gray <= fetch_bin ^ {1'b0, fetch_bin[8:1]};
        end
    end

    // head and spare registers
    always @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            head_valid <= 1'b0;
            head_word <= 32'd0;
            spare_valid <= 1'b0;
            spare_word <= 32'd0;
        end else if (head_free) begin
            if (spare_valid) begin
                head_valid <= 1'b1;
                head_word <= spare_word;
                spare_valid <= landing;
                if (landing) begin
                    spare_word <= b_dout;
                end
            end else begin
                head_valid <= landing;
                if (landing) begin
                    head_word <= b_dout;
                end
            end
        end else if (landing) begin
            spare_valid <= 1'b1;
            spare_word <= b_dout;
        end
    end

    assign seg_avail = head_valid;
    assign seg_word = head_word;

endmodule
