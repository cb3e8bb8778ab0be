// One hit-map bank: the 256x64 single-port macro, its pin controls and its
// MBIST compare. The enable, write strobe and address select are kit cells,
// kept so that synthesis cannot merge them with another bank's copy and send
// one net into several channels.
module sram_hitmap (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read,
    input  wire [7:0]  read_addr,
    input  wire        write_pending,
    input  wire [7:0]  write_addr,
    input  wire [63:0] din,
    output wire [63:0] dout,
    input  wire        bist_en,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire        check,
    input  wire        check_expect,
    output reg         fail
);

    genvar index;

    // pin controls, search reads first
    wire       enable;
    wire       write;
    wire [7:0] addr;

    (* keep *)
    sg13g2_or2_1 u_enable (
        .A (read),
        .B (write_pending),
        .X (enable)
    );

    (* keep *)
    sg13g2_nor2b_1 u_write (
        .A   (read),
        .B_N (write_pending),
        .Y   (write)
    );

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_addr
            (* keep *)
            sg13g2_mux2_1 u_select (
                .A0 (write_addr[index]),
                .A1 (read_addr[index]),
                .S  (read),
                .X  (addr[index])
            );
        end
    endgenerate

    // A_DLY is tied high, as the macro datasheet asks.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // MBIST compare
    // The macro's clock-to-output takes most of the cycle, so each 16-bit group
    // only registers whether some bit reads zero and whether all read zero,
    // two gate levels from the pins. The first flag is kept in that sense
    // because its last gate then has no stack of four series transistors. The
    // expected background is applied in the next cycle.
    wire [3:0] some_zero;
    wire [3:0] all_zeros;
    reg  [3:0] group_some_zero;
    reg  [3:0] group_zeros;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_group
            assign some_zero[index] = ~&dout[16*index +: 16];
            assign all_zeros[index] = ~|dout[16*index +: 16];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_some_zero <= 4'd0;
            group_zeros <= 4'd0;
            fail <= 1'b0;
        end else begin
            group_some_zero <= some_zero;
            group_zeros <= all_zeros;
            fail <= check && (check_expect ? (|group_some_zero) : !(&group_zeros));
        end
    end

endmodule
