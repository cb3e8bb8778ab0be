`timescale 1ns / 1ps

// Four-state check that no control output of lichen_chip is unknown after reset
module lichen_xprop_tb;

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

    // Unknown control outputs once the resets have acted; tdo is released outside the shift states
    reg checking;
    reg shifting;
    integer unknowns;

    task check_outputs;
        begin
            if (checking) begin
                if (seg_valid !== 1'b0 && seg_valid !== 1'b1) begin
                    unknowns = unknowns + 1;
                    $display("XPROP seg_valid is %b at %0t", seg_valid, $time);
                end
                if (seg_clk !== 1'b0 && seg_clk !== 1'b1) begin
                    unknowns = unknowns + 1;
                    $display("XPROP seg_clk is %b at %0t", seg_clk, $time);
                end
                if (overflow !== 1'b0 && overflow !== 1'b1) begin
                    unknowns = unknowns + 1;
                    $display("XPROP overflow is %b at %0t", overflow, $time);
                end
                if (tdo === 1'bx || (shifting && tdo !== 1'b0 && tdo !== 1'b1)) begin
                    unknowns = unknowns + 1;
                    $display("XPROP tdo is %b at %0t", tdo, $time);
                end
            end
        end
    endtask

    always @(negedge hit_clk)
        check_outputs;

    // the run must move the outputs, or it shows nothing
    integer segments_seen;

    always @(posedge seg_valid)
        if (checking)
            segments_seen = segments_seen + 1;

    always @(posedge hit_clk)
        check_outputs;

    always @(posedge tck)
        check_outputs;

    // Hit link
    task send_hit(input [1:0] layer, input [6:0] fiber, input [6:0] tag);
        begin
            @(negedge hit_clk);
            hit_data = {layer, fiber, tag};
            hit_valid = 1'b1;
        end
    endtask

    task link_quiet(input integer cycles);
        begin
            @(negedge hit_clk);
            hit_valid = 1'b0;
            hit_data = 16'h0000;
            repeat (cycles)
                @(negedge hit_clk);
        end
    endtask

    // TAP
    task tap_step(input tms_value, input tdi_value);
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
        end
    endtask

    task tap_scan(input instruction, input integer length, input [31:0] data);
        integer index;
        begin
            tap_step(1'b1, 1'b0);
            if (instruction)
                tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (index = 0; index < length; index = index + 1) begin
                tap_step(index == length - 1, data[index]);
                shifting = (index != length - 1);
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    initial begin
        unknowns = 0;
        segments_seen = 0;
        checking = 1'b0;
        shifting = 1'b0;
        hit_data = 16'h0000;
        hit_valid = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        test_mode = 1'b0;

        // both resets from an unknown start, and the outputs known while they are still asserted
        rst_n = 1'b0;
        trst_n = 1'b0;
        #50.0;
        checking = 1'b1;
        #50.0;
        rst_n = 1'b1;
        trst_n = 1'b1;
        #100.0;

        // one track, closed by the idle timeout, gives a segment on the link
        send_hit(2'd0, 7'd60, 7'd9);
        send_hit(2'd1, 7'd60, 7'd9);
        send_hit(2'd2, 7'd62, 7'd9);
        send_hit(2'd3, 7'd62, 7'd9);
        link_quiet(200);

        // IDCODE and a STATUS scan keep tdo moving
        tap_step(1'b0, 1'b0);
        tap_scan(1'b0, 32, 32'h0);
        tap_scan(1'b1, 4, 32'h9);
        repeat (6)
            tap_step(1'b0, 1'b0);
        tap_scan(1'b0, 32, 32'h0);
        link_quiet(50);

        if (unknowns != 0)
            $display("XPROP FAIL: %0d unknown control outputs", unknowns);
        else if (segments_seen == 0)
            $display("XPROP FAIL: no segment came out");
        else
            $display("XPROP PASS");
        $finish;
    end

endmodule

// The bond pads of a layout's netlist carry no logic.
module bondpad_70x70 (
    inout wire pad
);
endmodule
