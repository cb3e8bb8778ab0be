`timescale 1ns / 1ps

// MBIST through the TAP with one fault planted in one macro's simulation model
module mbist_fault_tb;

    reg         hit_clk;
    reg         clk_core;
    reg         tck;
    reg  [15:0] hit_data;
    reg         hit_valid;
    reg         rst_n;
    reg         trst_n;
    reg         tms;
    reg         tdi;
    reg         test_mode;
    wire        seg_clk;
    wire [15:0] seg_data;
    wire        seg_valid;
    wire        overflow;
    wire        tdo;
    wire        ana_bias_0;
    wire        ana_bias_1;
    wire        ana_vref;
    wire        ana_temp;

    lichen_chip dut (
        .hit_clk    (hit_clk),
        .hit_data   (hit_data),
        .hit_valid  (hit_valid),
        .seg_clk    (seg_clk),
        .seg_data   (seg_data),
        .seg_valid  (seg_valid),
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .overflow   (overflow),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .trst_n     (trst_n),
        .test_mode  (test_mode),
        .ana_bias_0 (ana_bias_0),
        .ana_bias_1 (ana_bias_1),
        .ana_vref   (ana_vref),
        .ana_temp   (ana_temp)
    );

    // Clocks
    initial begin
        hit_clk = 1'b0;
        forever #5.0 hit_clk = ~hit_clk;
    end

    initial begin
        clk_core = 1'b0;
        #1.3;
        forever #3.63635 clk_core = ~clk_core;
    end

    initial begin
        tck = 1'b0;
        #7.0;
        forever #25.0 tck = ~tck;
    end

    // Fault selection
    // +fault=none, stuck0, stuck1 or address; +macro=0 to 7 for hit-map banks 0 to 7, 8 for the
    // output FIFO macro; +expect=N or +expect=none for the macro that MBIST must report, which is
    // the faulty macro unless given.
    localparam NONE = 9;

    reg [8*16-1:0] fault_name;
    reg [8*16-1:0] expect_name;
    integer fault_macro;
    integer expected_macro;
    integer fault_address;
    integer fault_bit;
    integer address_bit;
    reg     stuck_value;
    reg     stuck_fault;
    reg     address_fault;

    initial begin
        if (!$value$plusargs("fault=%s", fault_name))
            fault_name = "none";
        if (!$value$plusargs("macro=%d", fault_macro))
            fault_macro = NONE;
        if (fault_name == "none")
            fault_macro = NONE;
        expected_macro = fault_macro;
        if ($value$plusargs("expect=%s", expect_name)) begin
            if (expect_name == "none")
                expected_macro = NONE;
            else if (!$value$plusargs("expect=%d", expected_macro))
                expected_macro = NONE;
        end

        // A different cell and address bit in every macro, so that the hit-map faults fall in all
        // four 16-bit compare groups
        fault_address = (37 * fault_macro + 5) % 256;
        fault_bit = (fault_macro == 8) ? (11 * fault_macro + 5) % 32 : (13 * fault_macro + 3) % 64;
        address_bit = fault_macro % 8;
        stuck_fault = (fault_name == "stuck0") || (fault_name == "stuck1");
        stuck_value = (fault_name == "stuck1");
        address_fault = (fault_name == "address");
        if (fault_name != "none" && !stuck_fault && !address_fault) begin
            $display("MBIST FAULT FAIL: unknown fault %0s", fault_name);
            $finish;
        end
        if (fault_name != "none" && (fault_macro < 0 || fault_macro > 8)) begin
            $display("MBIST FAULT FAIL: no macro %0d", fault_macro);
            $finish;
        end
    end

    // Stuck cells are written back after every clock edge of their macro, after the model's own
    // write, so the next read sees the stuck value. An address fault holds one bit of the model's
    // decoded address at 0, so each address with that bit set reaches its partner's word. Icarus
    // evaluates a forced expression only once, so the force is repeated whenever the address moves.
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_hitmap_fault
            always @(posedge dut.u_core.u_hitmap_store.g_bank[bank].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.CLK_MUX) begin
                if (stuck_fault && fault_macro == bank) begin
                    #(1.0);
                    dut.u_core.u_hitmap_store.g_bank[bank].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = stuck_value;
                end
            end

            wire [7:0] decoded = dut.u_core.u_hitmap_store.g_bank[bank].u_sram.u_macro.A_BIST_EN
                ? dut.u_core.u_hitmap_store.g_bank[bank].u_sram.u_macro.A_BIST_ADDR
                : dut.u_core.u_hitmap_store.g_bank[bank].u_sram.u_macro.A_ADDR;

            always @(decoded or address_fault)
                if (address_fault && fault_macro == bank)
                    force dut.u_core.u_hitmap_store.g_bank[bank].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX =
                        decoded & ~(8'd1 << address_bit);
        end
    endgenerate

    always @(posedge dut.u_core.u_out_fifo.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_CLK_MUX) begin
        if (stuck_fault && fault_macro == 8) begin
            #(1.0);
            dut.u_core.u_out_fifo.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = stuck_value;
        end
    end

    wire [7:0] segment_decoded = dut.u_core.u_out_fifo.u_sram.u_macro.A_BIST_EN
        ? dut.u_core.u_out_fifo.u_sram.u_macro.A_BIST_ADDR
        : dut.u_core.u_out_fifo.u_sram.u_macro.A_ADDR;

    always @(segment_decoded or address_fault)
        if (address_fault && fault_macro == 8)
            force dut.u_core.u_out_fifo.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX =
                segment_decoded & ~(8'd1 << address_bit);

    // TAP
    reg captured_bit;

    task tap_step(input tms_value, input tdi_value);
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
            captured_bit = tdo;
        end
    endtask

    task tap_scan(input instruction, input integer length, input [11:0] data_in, output [11:0] data_out);
        integer index;
        begin
            data_out = 12'd0;
            tap_step(1'b1, 1'b0);
            if (instruction)
                tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (index = 0; index < length; index = index + 1) begin
                tap_step(index == length - 1, data_in[index]);
                data_out[index] = captured_bit;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    // Run
    reg  [11:0] captured;
    reg  [11:0] result;
    reg  [8:0]  wanted;
    integer polls;
    integer cycle;

    initial begin
        hit_data = 16'h0000;
        hit_valid = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        test_mode = 1'b0;
        rst_n = 1'b0;
        trst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        trst_n = 1'b1;
        for (cycle = 0; cycle < 4; cycle = cycle + 1)
            tap_step(1'b0, 1'b0);

        // MBIST instruction, then a start
        tap_scan(1'b1, 4, 12'b1010, captured);
        if (captured[3:0] !== 4'b0001) begin
            $display("MBIST FAULT FAIL: instruction register captured %b", captured[3:0]);
            $finish;
        end
        tap_scan(1'b0, 12, 12'd1, captured);

        // poll until done
        result = 12'd0;
        polls = 0;
        while (result[0] !== 1'b1 && polls < 40) begin
            for (cycle = 0; cycle < 40; cycle = cycle + 1)
                tap_step(1'b0, 1'b0);
            tap_scan(1'b0, 12, 12'd0, result);
            polls = polls + 1;
        end

        wanted = (expected_macro == NONE) ? 9'd0 : (9'd1 << expected_macro);
        $display("mbist: fault %0s in macro %0d (address %0d, bit %0d, address bit %0d), register %b after %0d polls",
                 fault_name, fault_macro, fault_address, fault_bit, address_bit, result, polls);
        if (result[0] !== 1'b1)
            $display("MBIST FAULT FAIL: MBIST never finished, register %b", result);
        else if (result[11] !== 1'b0)
            $display("MBIST FAULT FAIL: busy with done, register %b", result);
        else if (result[10:2] !== wanted || result[1] !== (wanted != 9'd0))
            $display("MBIST FAULT FAIL: failing macros %b, %b expected", result[10:2], wanted);
        else
            $display("MBIST FAULT PASS");
        $finish;
    end

endmodule
