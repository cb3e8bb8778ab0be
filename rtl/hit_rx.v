// The hit receiver registers the pins on clk_link and writes each hit into a
// 16-entry FIFO with Gray pointers. The core side holds the head entry in a
// register and releases an entry to the writer only after it is popped, so
// the FIFO holds exactly 16 hits. A hit that finds it full is lost, and each
// loss crosses to clk_core as a toggle and comes out as one fifo_drop pulse.
module hit_rx (
    input  wire        clk_link,
    input  wire        link_rst_n,
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire [15:0] hit_data_in,
    input  wire        hit_valid_in,
    input  wire        pop,
    output reg         hit_avail,
    output reg  [15:0] hit_word,
    output wire        next_ready,
    output wire [6:0]  next_tag,
    output wire        fifo_drop
);

    integer index;

    // read pointers
    reg  [4:0] fetch_bin;
    reg  [4:0] fetch_gray;
    reg  [4:0] release_bin;
    reg  [4:0] release_gray;

    // pad registers
    reg [15:0] pin_data;
    reg        pin_valid;

    always @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            pin_data <= 16'd0;
            pin_valid <= 1'b0;
        end else begin
            pin_data <= hit_data_in;
            pin_valid <= hit_valid_in;
        end
    end

    // write side
    reg  [15:0] entry [0:15];
    reg  [4:0]  write_bin;
    reg  [4:0]  write_gray;
    reg         drop_toggle;
    wire [4:0]  release_gray_link;
    wire [4:0]  write_bin_next = write_bin + 5'd1;
    wire        full = (write_gray == {~release_gray_link[4:3], release_gray_link[2:0]});
    wire        push = pin_valid && !full;

    sync_2ff #(
        .WIDTH (5)
    ) u_release_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (release_gray),
        .q     (release_gray_link)
    );

    always @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            write_bin <= 5'd0;
            write_gray <= 5'd0;
            drop_toggle <= 1'b0;
        end else if (push) begin
            write_bin <= write_bin_next;
            write_gray <= write_bin_next ^ {1'b0, write_bin_next[4:1]};
        end else if (pin_valid) begin
            drop_toggle <= ~drop_toggle;
        end
    end

    always @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            for (index = 0; index < 16; index = index + 1) begin
                entry[index] <= 16'd0;
            end
        end else if (push) begin
            entry[write_bin[3:0]] <= pin_data;
        end
    end

    // read side
    wire [4:0] write_gray_core;
    wire [4:0] fetch_bin_next = fetch_bin + 5'd1;
    wire [4:0] release_bin_next = release_bin + 5'd1;
    wire       waiting = (fetch_gray != write_gray_core);
    wire       load = waiting && (!hit_avail || pop);
    wire [15:0] fetch_word = entry[fetch_bin[3:0]];

    sync_2ff #(
        .WIDTH (5)
    ) u_write_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    // The entry behind the head and its slice tag, from which the accumulator
    // compares tags a cycle ahead
    assign next_ready = waiting;
    assign next_tag = fetch_word[6:0];

    // An entry is read on clk_core at least two edges after its write pointer
    // moved, so the path from the entries needs only a datapath delay limit.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hit_avail <= 1'b0;
            hit_word <= 16'd0;
            fetch_bin <= 5'd0;
            fetch_gray <= 5'd0;
        end else if (load) begin
            hit_avail <= 1'b1;
            hit_word <= fetch_word;
            fetch_bin <= fetch_bin_next;
            fetch_gray <= fetch_bin_next ^ {1'b0, fetch_bin_next[4:1]};
        end else if (pop) begin
            hit_avail <= 1'b0;
        end
    end

    // A popped entry is released one edge later, which keeps the pointer
    // crossing back to the writer off the path from pop. The writer sees the
    // FIFO full for one more cycle.
    reg popped;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            popped <= 1'b0;
        end else begin
            popped <= pop;
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            release_bin <= 5'd0;
            release_gray <= 5'd0;
        end else if (popped) begin
            release_bin <= release_bin_next;
            release_gray <= release_bin_next ^ {1'b0, release_bin_next[4:1]};
        end
    end

    // drop events
    wire drop_toggle_core;
    reg  drop_seen;

    sync_2ff u_drop_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (drop_toggle),
        .q     (drop_toggle_core)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_seen <= 1'b0;
        end else begin
            drop_seen <= drop_toggle_core;
        end
    end

    assign fifo_drop = drop_toggle_core ^ drop_seen;

endmodule
