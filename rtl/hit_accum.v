// The accumulator takes one hit a cycle from the input FIFO into the open
// slice's four 128-bit fiber vectors. A slice closes when a hit's tag is 1 to
// 63 ahead of it, or after idle_timeout cycles without a hit. We keep a closed
// slice with every layer hit in its buffer until the clusterers have loaded
// its chunks into their window registers, and a hit that needs a free buffer
// waits at the FIFO head.
module hit_accum (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [11:0]  idle_timeout,
    input  wire         hit_avail,
    input  wire [15:0]  hit_word,
    input  wire         next_ready,
    input  wire [6:0]   next_tag,
    output wire         pop,
    input  wire         ring_full,
    output wire         slice_close,
    output wire [6:0]   slice_tag,
    output wire [511:0] fibers,
    output wire         word_valid,
    output wire [1:0]   word_index,
    input  wire         word_ready,
    output wire         word_step,
    output wire         late_hit,
    output wire         sparse_slice
);

    wire [1:0] hit_layer = hit_word[15:14];
    wire [6:0] hit_fiber = hit_word[13:7];
    wire [6:0] hit_tag = hit_word[6:0];

    reg        open_valid;
    reg [6:0]  open_tag;
    reg [3:0]  layer_seen;
    reg [11:0] idle_cycles;
    reg        fill_select;
    reg        drain_select;
    reg        draining;
    reg [1:0]  buffer_full;
    reg        held_valid;
    reg [1:0]  held_chunk;

    // Tag distance modulo 128. The head's tag is compared with the open tag
    // a cycle ahead and the results kept in head_behind and head_same, so
    // that no compare lies on the path from the head to pop. A new head
    // takes next_tag, and it meets the open tag of the next cycle, which is
    // the old head's tag when that head opens a slice.
    reg        head_behind;
    reg        head_same;
    wire       behind = head_behind;
    wire       same_tag = head_same;
    wire [6:0] from_head = next_tag - hit_tag;
    wire [6:0] from_open = next_tag - open_tag;

    // hit classes
    wire late = hit_avail && open_valid && behind;
    wire add = hit_avail && open_valid && same_tag;
    wire forward = hit_avail && open_valid && !behind && !same_tag;
    wire fresh = hit_avail && !open_valid;
    wire timeout = open_valid && !hit_avail && (idle_timeout != 12'd0) && (idle_cycles >= idle_timeout);

    // chunk loads
    // held_chunk is the chunk in the clusterers' window registers, and a load
    // takes the one after it. The clusterers set chunk 3 aside as they load
    // chunk 2, so a buffer is done after three loads and chunk 3 comes from
    // them. draining repeats buffer_full[drain_select] in a register of its
    // own, away from the fanout of drain_select.
    wire       top_waiting = (held_chunk == 2'd2);
    wire       load = (draining || top_waiting) && (!held_valid || word_ready);
    wire       drain_done = load && (held_chunk == 2'd1);

    // closing and opening
    // A buffer is free from the cycle after its chunk 2 is loaded, so 4-hit
    // slices can close every four cycles, and pop sees only registers here.
    wire       other_free = !buffer_full[~fill_select];
    wire       fill_free = !buffer_full[fill_select];
    wire       complete = &layer_seen;
    wire       keep = complete && !ring_full;
    wire       forward_go = forward && (!keep || other_free);
    wire       fresh_go = fresh && fill_free;
    wire       close = forward_go || timeout;
    wire       opening = forward_go || fresh_go;
    wire       store = close && keep;
    wire       target = store ? ~fill_select : fill_select;
    wire       write_hit = opening || add;

    // pop is late || add || forward_go || fresh_go
    wire open_room = !keep || other_free;
    wire head_free = !hit_avail || pop;

    assign pop = hit_avail && (open_valid ? (behind || same_tag || open_room) : fill_free);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_behind <= 1'b0;
            head_same <= 1'b1;
        end else if (head_free && next_ready) begin
            head_behind <= opening ? from_head[6] : from_open[6];
            head_same <= opening ? (from_head == 7'd0) : (from_open == 7'd0);
        end
    end

    assign slice_close = close && complete;
    assign slice_tag = open_tag;

    // The two counter events are registered, because their counters sit with
    // the TAP registers in the south band.
    reg late_event;
    reg sparse_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_event <= 1'b0;
            sparse_event <= 1'b0;
        end else begin
            late_event <= late;
            sparse_event <= close && !complete;
        end
    end

    assign late_hit = late_event;
    assign sparse_slice = sparse_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
            open_tag <= 7'd0;
            layer_seen <= 4'd0;
        end else if (opening) begin
            open_valid <= 1'b1;
            open_tag <= hit_tag;
            layer_seen <= 4'b0001 << hit_layer;
        end else if (add) begin
            layer_seen <= layer_seen | (4'b0001 << hit_layer);
        end else if (timeout) begin
            open_valid <= 1'b0;
        end
    end

    // idle_cycles counts the current cycle too, so the timeout compare
    // starts from a register. It stops at 4,095, the largest timeout.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles <= 12'd1;
        end else if (hit_avail || !open_valid) begin
            idle_cycles <= 12'd1;
        end else if (idle_cycles != 12'hfff) begin
            idle_cycles <= idle_cycles + 12'd1;
        end
    end

    // buffer states after this cycle
    wire [1:0] full_next;
    wire       drain_next = drain_select ^ drain_done;
    wire       fill_next = fill_select ^ store;

    assign full_next[0] = (store && !fill_select) || (buffer_full[0] && !(drain_done && !drain_select));
    assign full_next[1] = (store && fill_select) || (buffer_full[1] && !(drain_done && drain_select));

    // buffer pair
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_select <= 1'b0;
            drain_select <= 1'b0;
            draining <= 1'b0;
            buffer_full <= 2'b00;
            held_valid <= 1'b0;
            held_chunk <= 2'd3;
        end else begin
            fill_select <= fill_next;
            drain_select <= drain_next;
            draining <= full_next[drain_next];
            buffer_full <= full_next;
            held_valid <= load || (held_valid && !word_ready);
            if (load) begin
                held_chunk <= held_chunk + 2'd1;
            end
        end
    end

    // We write each hit one cycle after its pop, from registers, to keep the
    // tag decision off the 1,024 data inputs. The fiber is held decoded in
    // two one-hot parts, so each data input is one AND away from them. A
    // slice never closes in the cycle of its own last hit, so the clusterers
    // never see a write pending.
    reg [7:0]  write_enable;
    reg [1:0]  write_clear;
    reg [1:0]  write_layer;
    reg [7:0]  write_low;
    reg [15:0] write_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 8'd0;
            write_clear <= 2'b00;
            write_layer <= 2'd0;
            write_low <= 8'd0;
            write_high <= 16'd0;
        end else begin
            write_enable[3:0] <= {4{opening && !target}} | ({4{write_hit && !target}} & (4'b0001 << hit_layer));
            write_enable[7:4] <= {4{opening && target}} | ({4{write_hit && target}} & (4'b0001 << hit_layer));
            write_clear[0] <= opening && !target;
            write_clear[1] <= opening && target;
            write_layer <= hit_layer;
            write_low <= 8'b00000001 << hit_fiber[2:0];
            write_high <= 16'b0000000000000001 << hit_fiber[6:3];
        end
    end

    // fiber vectors
    reg  [127:0]  fiber_bit;
    wire [1023:0] buffer_bits;
    integer       fiber;

    always @* begin
        for (fiber = 0; fiber < 128; fiber = fiber + 1) begin
            fiber_bit[fiber] = write_high[fiber / 8] && write_low[fiber % 8];
        end
    end

    genvar buffer;
    genvar layer;
    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffer
            for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
                wire        layer_hit = (write_layer == layer);
                wire        gated_clk;
                reg [127:0] bits;

                // Both buffers share the data input, so the gate enable alone
                // picks the buffer that takes the hit.
                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write_enable[4 * buffer + layer]),
                    .test_enable (test_enable),
                    .gclk        (gated_clk)
                );

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        bits <= 128'd0;
                    end else begin
                        bits <= (write_clear[buffer] ? 128'd0 : bits) | (layer_hit ? fiber_bit : 128'd0);
                    end
                end

                assign buffer_bits[512 * buffer + 128 * layer +: 128] = bits;
            end
        end
    endgenerate

    // closed slice to the clusterers
    // Each layer has its own copy of drain_select, so no select net spans
    // the buffers. A copy toggles from its own output, which keeps synthesis
    // from merging the copies back into one register.
    reg [3:0] drain_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_copy <= 4'd0;
        end else begin
            drain_copy <= drain_copy ^ {4{drain_done}};
        end
    end

    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_drain
            assign fibers[128 * layer +: 128] = drain_copy[layer] ? buffer_bits[512 + 128 * layer +: 128] : buffer_bits[128 * layer +: 128];
        end
    endgenerate

    assign word_valid = held_valid;
    assign word_index = held_chunk;
    assign word_step = load;

endmodule
