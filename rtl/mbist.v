// We run March C- on all nine macros at once through their BIST ports, in six
// elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and down r0. One
// operation a cycle goes out to the output FIFO macro from flops here and to
// the macro band as the next operation, which each layer registers in its own
// channel in the same cycle. Read data are reduced to some-zero and all-zeros
// flags in the cycle after the read and checked against the background in the
// next, beside each macro, and its fail bit is collected here in the third.
module mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    output reg          busy,
    output reg          done,
    output reg  [8:0]   fail,
    output reg          bist_en,
    output reg          bist_enable,
    output reg          bist_write,
    output reg          bist_read,
    output reg  [7:0]   bist_addr,
    output wire [31:0]  bist_din,
    output wire         bist_en_next,
    output wire         bist_op_next,
    output wire         bist_read_next,
    output wire [7:0]   bist_addr_next,
    output wire         bist_data_next,
    input  wire [7:0]   hitmap_fail,
    input  wire [31:0]  segment_dout
);

    genvar group;

    // sequence position
    reg  [2:0] element;
    reg  [7:0] address;
    reg        second_op;
    reg        sequencing;
    reg        bist_data;

    wire       descending = (element >= 3'd3);
    wire       background = (element == 3'd2) || (element == 3'd4);
    wire       op_read = (element == 3'd5) || ((element != 3'd0) && !second_op);
    wire       op_data = op_read ? background : ((element != 3'd0) && !background);
    wire       last_address = descending ? (address == 8'd0) : (address == 8'd255);
    wire       address_done = (element == 3'd0) || (element == 3'd5) || second_op;
    wire [7:0] address_step = descending ? address - 8'd1 : address + 8'd1;

    // compare pipeline
    reg         check_data;
    reg         check_expect;
    reg         check_groups;
    reg         group_expect;
    reg  [3:0]  group_some_zero;
    reg  [3:0]  group_zeros;
    reg         check_macros;
    reg         segment_fail;
    reg  [8:0]  fail_seen;
    wire        pipeline_empty = !sequencing && !bist_read && !check_data && !check_groups && !check_macros;

    // sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            bist_en <= 1'b0;
            sequencing <= 1'b0;
            element <= 3'd0;
            address <= 8'd0;
            second_op <= 1'b0;
        end else if (!busy) begin
            if (start) begin
                busy <= 1'b1;
                done <= 1'b0;
                bist_en <= 1'b1;
                sequencing <= 1'b1;
                element <= 3'd0;
                address <= 8'd0;
                second_op <= 1'b0;
            end
        end else if (sequencing) begin
            if (!address_done) begin
                second_op <= 1'b1;
            end else begin
                second_op <= 1'b0;
                if (!(last_address && (element == 3'd2))) begin
                    address <= address_step;
                end
                if (last_address) begin
                    element <= element + 3'd1;
                    sequencing <= (element != 3'd5);
                end
            end
        end else if (pipeline_empty) begin
            busy <= 1'b0;
            done <= 1'b1;
            bist_en <= 1'b0;
        end
    end

    // The result has no reset: tck captures it only while the synchronized
    // done flag is high, and rst_n, which clears done, must not change it
    // under a capture that still sees the old done.
    always @(posedge clk) begin
        if (busy && !sequencing && pipeline_empty) begin
            fail <= fail_seen;
        end
    end

    // Operation registers at the output FIFO macro's pins. They and the
    // compare timing below are kept apart from the band's copies, which
    // synthesis would otherwise take for them.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_addr <= 8'd0;
            bist_data <= 1'b0;
        end else if (sequencing) begin
            bist_enable <= 1'b1;
            bist_write <= !op_read;
            bist_read <= op_read;
            bist_addr <= address;
            bist_data <= op_data;
        end else begin
            bist_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
        end
    end

    assign bist_din = {32{bist_data}};

    // next operation for the band
    assign bist_en_next = busy ? !pipeline_empty : start;
    assign bist_op_next = sequencing;
    assign bist_read_next = op_read;
    assign bist_addr_next = address;
    assign bist_data_next = op_data;

    // The output FIFO macro's outputs come late and from afar, so each 8-bit
    // group only registers whether some bit reads zero and whether all read
    // zero, and the expected background is applied in the next cycle. The
    // hit-map banks are checked the same way beside their pins.
    wire [3:0] some_zero;
    wire [3:0] all_zeros;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_segment_group
            assign some_zero[group] = ~&segment_dout[8*group +: 8];
            assign all_zeros[group] = ~|segment_dout[8*group +: 8];
        end
    endgenerate

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_data <= 1'b0;
            check_expect <= 1'b0;
            check_groups <= 1'b0;
            group_expect <= 1'b0;
            group_some_zero <= 4'd0;
            group_zeros <= 4'd0;
        end else begin
            check_data <= bist_read;
            check_expect <= bist_data;
            check_groups <= check_data;
            group_expect <= check_expect;
            group_some_zero <= some_zero;
            group_zeros <= all_zeros;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_macros <= 1'b0;
            segment_fail <= 1'b0;
        end else begin
            check_macros <= check_groups;
            segment_fail <= check_groups && (group_expect ? (|group_some_zero) : !(&group_zeros));
        end
    end

    // fail bits, banks 0 to 7 and then the output FIFO macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen <= 9'd0;
        end else if (!busy) begin
            fail_seen <= 9'd0;
        end else begin
            fail_seen <= fail_seen | {segment_fail, hitmap_fail};
        end
    end

endmodule
