// The clusterer of one layer turns a slice's 128 fibers into four 64-position
// map words, one for each 32-fiber chunk. It holds one chunk's 34-fiber window
// in a register, gives that chunk's word, and loads the next window at each
// step. The top chunk is set aside with chunk 2, so the fiber buffer is free
// after three loads. A fiber starts a cluster when it is hit and the run of
// hits below it has a length divisible by four, so we carry that length
// modulo 4 from chunk to chunk.
module clusterer #(
    parameter ODD = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [127:0] fibers,
    input  wire [1:0]   chunk,
    input  wire         step,
    output wire [63:0]  word
);

    integer group;
    integer prefix_group;
    integer bit_index;

    // window register
    // The window of chunk c starts at fiber 32c. chunk names the window held,
    // and a step loads the one after it, so the wide fiber multiplexer ends
    // here and not at the map registers. The load select is kept one-hot in
    // next_select, bit 3 for the top chunk, so that each bit drives one AND
    // term of 34 window bits with no decoder behind its fanout, and chunk
    // stays light for the map register handshake. Every register that moves
    // on a step is clocked through one gate, since step arrives late from
    // that handshake.
    wire         slice_start = (chunk == 2'd3);
    wire         step_clk;
    wire         top_clk;
    reg  [3:0]   next_select;
    reg  [33:0]  window;
    reg  [31:0]  top_chunk;
    wire [33:0]  window_next = ({34{next_select[0]}} & fibers[33:0])
        | ({34{next_select[1]}} & fibers[65:32])
        | ({34{next_select[2]}} & fibers[97:64])
        | ({34{next_select[3]}} & {2'b00, top_chunk});

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (test_enable),
        .gclk        (step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_select <= 4'b0001;
            window <= 34'd0;
        end else begin
            next_select <= {next_select[2:0], next_select[3]};
            window <= window_next;
        end
    end

    // The buffer does not change while chunk 2 waits for its step, so the
    // top chunk loads in every such cycle and needs no step.
    clock_gate u_top_gate (
        .clk         (clk),
        .enable      (next_select[2]),
        .test_enable (test_enable),
        .gclk        (top_clk)
    );

    always @(posedge top_clk or negedge rst_n) begin
        if (!rst_n) begin
            top_chunk <= 32'd0;
        end else begin
            top_chunk <= fibers[127:96];
        end
    end

    // carried from the chunk below
    // The carries are cleared by the step that loads chunk 0, so the map word
    // itself needs no chunk index.
    reg        start_below;
    reg  [1:0] carry_phase;

    // run length modulo 4 by group
    // A full group passes on the length it gets, and any other group sets it
    // to the number of hits at its top.
    reg [31:0] pass;
    reg [63:0] value;
    reg [3:0]  group_hits;
    integer    level;
    integer    span;
    integer    lower;

    always @* begin
        for (prefix_group = 0; prefix_group < 8; prefix_group = prefix_group + 1) begin
            group_hits = window[4 * prefix_group +: 4];
            pass[prefix_group] = &group_hits;
            if (!group_hits[3]) begin
                value[2 * prefix_group +: 2] = 2'd0;
            end else if (!group_hits[2]) begin
                value[2 * prefix_group +: 2] = 2'd1;
            end else if (!group_hits[1]) begin
                value[2 * prefix_group +: 2] = 2'd2;
            end else begin
                value[2 * prefix_group +: 2] = 2'd3;
            end
        end
        for (level = 0; level < 3; level = level + 1) begin
            span = 1 << level;
            for (prefix_group = 0; prefix_group < 8; prefix_group = prefix_group + 1) begin
                lower = (prefix_group >= span) ? prefix_group - span : prefix_group;
                if (prefix_group >= span && pass[8 * level + prefix_group]) begin
                    pass[8 * level + 8 + prefix_group] = pass[8 * level + lower];
                    value[16 * level + 16 + 2 * prefix_group +: 2] = value[16 * level + 2 * lower +: 2];
                end else begin
                    pass[8 * level + 8 + prefix_group] = pass[8 * level + prefix_group];
                    value[16 * level + 16 + 2 * prefix_group +: 2] = value[16 * level + 2 * prefix_group +: 2];
                end
            end
        end
    end

    // cluster starts from fiber 32c - 1
    wire [7:0]  pass_below = {pass[30:24], 1'b1};
    wire [15:0] value_below = {value[61:48], 2'd0};
    wire [1:0]  phase_out = pass[31] ? carry_phase : value[63:62];
    reg  [3:0]  hits;
    reg  [1:0]  phase;
    reg  [32:0] starts;

    always @* begin
        starts[0] = start_below;
        for (group = 0; group < 8; group = group + 1) begin
            hits = window[4 * group +: 4];
            phase = pass_below[group] ? carry_phase : value_below[2 * group +: 2];
            starts[4 * group + 1] = hits[0] && (phase == 2'd0);
            starts[4 * group + 2] = hits[1] && (!hits[0] || phase == 2'd3);
            starts[4 * group + 3] = hits[2] && (!hits[1] || (hits[0] && phase == 2'd2));
            starts[4 * group + 4] = hits[3] && (!hits[2] || (hits[1] && hits[0] && phase == 2'd1));
        end
    end

    // even-layer map word
    // A cluster of n fibers from fiber f lies at 2f + n - 1, so bits 2i and
    // 2i + 1 come from a start at fiber 32c + i or at the fiber below it.
    reg [63:0] even_word;

    always @* begin
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            even_word[2 * bit_index] =
                (starts[bit_index + 1] && !window[bit_index + 1]) ||
                (starts[bit_index] && window[bit_index] && window[bit_index + 1] && !window[bit_index + 2]);
            even_word[2 * bit_index + 1] =
                (starts[bit_index + 1] && window[bit_index + 1] && !window[bit_index + 2]) ||
                (starts[bit_index] && window[bit_index] && window[bit_index + 1] && window[bit_index + 2]);
        end
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_phase <= 2'd0;
            start_below <= 1'b0;
        end else begin
            carry_phase <= slice_start ? 2'd0 : phase_out;
            start_below <= !slice_start && starts[32];
        end
    end

    // half-fiber stagger of odd layers
    generate
        if (ODD != 0) begin : g_odd
            reg top_below;

            always @(posedge step_clk or negedge rst_n) begin
                if (!rst_n) begin
                    top_below <= 1'b0;
                end else begin
                    top_below <= !slice_start && even_word[63];
                end
            end

            assign word = {even_word[62:0], top_below};
        end else begin : g_even
            assign word = even_word;
        end
    endgenerate

endmodule
