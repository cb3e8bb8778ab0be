// Boundary register of 39 cells, cell 0 next to TDO. Input pins are observed
// only, and output pins have a capture and an update stage, the update stage
// driving the pad while EXTEST is the instruction. The cells follow the pad
// ring from TDI back round to TDO, and the order must stay equal to the
// BOUNDARY_REGISTER attribute of bsdl/lichen_chip.bsd.
module boundary_scan (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tdi,
    input  wire        select_boundary,
    input  wire        extest,
    input  wire        capture_dr,
    input  wire        shift_dr,
    input  wire        update_dr,
    output wire        boundary_tdo,
    input  wire        clk_core_pin,
    input  wire        rst_n_pin,
    input  wire        hit_clk_pin,
    input  wire [15:0] hit_data_pin,
    input  wire        hit_valid_pin,
    input  wire        seg_clk_func,
    input  wire [15:0] seg_data_func,
    input  wire        seg_valid_func,
    input  wire        overflow_func,
    output wire        seg_clk_pin,
    output wire [15:0] seg_data_pin,
    output wire        seg_valid_pin,
    output wire        overflow_pin
);

    genvar bit_index;

    // cell order
    wire [38:0] capture_value;

    assign capture_value[0] = clk_core_pin;
    assign capture_value[8:1] = hit_data_pin[7:0];
    assign capture_value[9] = hit_valid_pin;
    assign capture_value[10] = hit_clk_pin;
    assign capture_value[18:11] = hit_data_pin[15:8];
    assign capture_value[27] = seg_clk_func;
    assign capture_value[28] = seg_valid_func;
    assign capture_value[37] = overflow_func;
    assign capture_value[38] = rst_n_pin;

    // The chain climbs the east edge from seg_data[0] while the cell numbers
    // fall towards TDO, so the seg_data cells count downwards.
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_seg_cells
            assign capture_value[19 + bit_index] = seg_data_func[15 - bit_index];
            assign capture_value[29 + bit_index] = seg_data_func[7 - bit_index];
        end
    endgenerate

    // capture and shift stages
    reg [38:0] cell_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            cell_shift <= 39'd0;
        end else if (select_boundary && capture_dr) begin
            cell_shift <= capture_value;
        end else if (select_boundary && shift_dr) begin
            cell_shift <= {tdi, cell_shift[38:1]};
        end
    end

    assign boundary_tdo = cell_shift[0];

    // update stages of the output cells 19 to 37
    reg [37:19] cell_update;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            cell_update <= 19'd0;
        end else if (select_boundary && update_dr) begin
            cell_update <= cell_shift[37:19];
        end
    end

    // pad drive
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_seg_pads
            assign seg_data_pin[15 - bit_index] = extest ? cell_update[19 + bit_index] : seg_data_func[15 - bit_index];
            assign seg_data_pin[7 - bit_index] = extest ? cell_update[29 + bit_index] : seg_data_func[7 - bit_index];
        end
    endgenerate

    assign seg_valid_pin = extest ? cell_update[28] : seg_valid_func;

    // The overflow select is a kit mux of the larger size, since its delay
    // counts against the flag's output budget (design review D5). Inferred,
    // it mapped to an o21ai that has no stronger size.
    sg13g2_mux2_2 u_overflow_select (
        .A0 (overflow_func),
        .A1 (cell_update[37]),
        .S  (extest),
        .X  (overflow_pin)
    );

    // seg_clk carries clk_link, so its multiplexer is a clock cell
    clock_mux u_seg_clk_mux (
        .clk0    (seg_clk_func),
        .clk1    (cell_update[27]),
        .select  (extest),
        .clk_out (seg_clk_pin)
    );

endmodule
