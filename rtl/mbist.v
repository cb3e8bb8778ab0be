// We run March C- on all nine macros at once through their BIST ports, in six
// elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and down r0. One
// operation a cycle is issued from flops to the eight hit-map banks, which
// share one set of BIST inputs, and to the output FIFO macro, which takes the
// low 32 data bits. Read data are reduced to some-zero and all-zeros flags in
// the cycle after the read, checked against the background for each macro in
// the next, and collected into every macro's own fail bit in the third.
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
    output wire [63:0]  bist_din,
    input  wire [511:0] hitmap_dout,
    input  wire [31:0]  segment_dout
);

    genvar bank;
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
    reg  [35:0] group_some_zero;
    reg  [35:0] group_zeros;
    reg         check_macros;
    reg  [8:0]  macro_fail;
    reg  [8:0]  fail_seen;
    wire        pipeline_empty = !sequencing && !bist_read && !check_data && !check_groups && !check_macros;

    // sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 9'd0;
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
            fail <= fail_seen;
            bist_en <= 1'b0;
        end
    end

    // operation registers at the macro pins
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

    assign bist_din = {64{bist_data}};

    // The macros' clock-to-output takes most of the cycle, so each group of
    // read data only registers whether some bit reads zero and whether all
    // read zero, two gate levels from the pins. The first flag is kept in that
    // sense because its last gate then has no stack of four series
    // transistors to drive the wire to its register. The expected background
    // is applied in the next cycle, once for each macro, so that no group
    // register shares a load with another macro's. The hit-map banks are
    // checked in 16-bit groups, and the output FIFO macro, whose outputs come
    // about 0.25 ns later from further away, in 8-bit groups.
    wire [35:0] some_zero;
    wire [35:0] all_zeros;

    generate
        for (group = 0; group < 32; group = group + 1) begin : g_bank_group
            assign some_zero[group] = ~&hitmap_dout[16*group +: 16];
            assign all_zeros[group] = ~|hitmap_dout[16*group +: 16];
        end
        for (group = 0; group < 4; group = group + 1) begin : g_segment_group
            assign some_zero[32 + group] = ~&segment_dout[8*group +: 8];
            assign all_zeros[32 + group] = ~|segment_dout[8*group +: 8];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_data <= 1'b0;
            check_expect <= 1'b0;
            check_groups <= 1'b0;
            group_expect <= 1'b0;
            group_some_zero <= 36'd0;
            group_zeros <= 36'd0;
        end else begin
            check_data <= bist_read;
            check_expect <= bist_data;
            check_groups <= check_data;
            group_expect <= check_expect;
            group_some_zero <= some_zero;
            group_zeros <= all_zeros;
        end
    end

    // mismatch by macro, banks 0 to 7 and then the output FIFO macro
    wire [8:0] macro_mismatch;

    generate
        for (bank = 0; bank < 9; bank = bank + 1) begin : g_bank
            wire [3:0] some_zero_groups = group_some_zero[4*bank +: 4];
            wire [3:0] zero_groups = group_zeros[4*bank +: 4];

            assign macro_mismatch[bank] = check_groups && (group_expect ? (|some_zero_groups) : !(&zero_groups));
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_macros <= 1'b0;
            macro_fail <= 9'd0;
        end else begin
            check_macros <= check_groups;
            macro_fail <= macro_mismatch;
        end
    end

    // fail bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen <= 9'd0;
        end else if (!busy) begin
            fail_seen <= 9'd0;
        end else begin
            fail_seen <= fail_seen | macro_fail;
        end
    end

endmodule
