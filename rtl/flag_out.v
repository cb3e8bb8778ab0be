// Overflow flag into clk_link and out through a flop beside its pad
module flag_out (
    input  wire clk_link,
    input  wire link_rst_n,
    input  wire flag_core,
    output wire flag_pin
);

    wire flag_link;

    sync_2ff u_flag_sync (
        .clk   (clk_link),
        .rst_n (link_rst_n),
        .d     (flag_core),
        .q     (flag_link)
    );

    // The pad flop is a kit cell, so that the flow finds it by name and
    // places it beside the overflow pad (design review D5). It takes the
    // smaller size because scan insertion turns it into sdfrbpq_1, while
    // the larger one would become the slower sdfrbp_2.
    sg13g2_dfrbpq_1 u_pad_flop (
        .CLK     (clk_link),
        .RESET_B (link_rst_n),
        .D       (flag_link),
        .Q       (flag_pin)
    );

endmodule
