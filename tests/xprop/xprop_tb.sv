`timescale 1ns/1ps

// Control outputs of tdmr after each reset, in four states from an unknown start
module xprop_tb;

    // Minimum reset lengths: four adc_clk periods, four hclk periods
    localparam realtime CORE_RESET = 272.0;
    localparam realtime ADC_RESET = 272.0;
    localparam realtime HOST_RESET = 80.0;

    // Time for the reset synchronizers and the reset requests of the crossings
    localparam realtime SETTLE = 600.0;
    localparam realtime WATCH = 3000.0;

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic [9:0]  adc_i = '0;
    logic [9:0]  adc_q = '0;
    logic [31:0] out_data;
    logic        out_valid;
    logic        out_ready = 1'b1;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = '0;
    logic        hready = 1'b1;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    tdmr dut (.*);

    // Clocks, out of phase with each other
    initial begin
        #1.3;
        forever #4.854 clk = ~clk;
    end

    initial begin
        #7.1;
        forever #33.965 adc_clk = ~adc_clk;
    end

    initial begin
        #3.7;
        forever #10.0 hclk = ~hclk;
    end

    // Watch
    bit     watching = 1'b0;
    string  phase = "power-up";
    int     unknowns = 0;

    task automatic report(input string name, input logic [7:0] value);
        unknowns++;
        if (unknowns <= 20) begin
            $display("xprop: %s: %s is %b at %0.3f ns", phase, name, value, $realtime);
        end
    endtask

    always @(out_valid, hreadyout, hresp, irq, scan_out, watching) begin
        if (watching) begin
            if ($isunknown(out_valid)) report("out_valid", 8'(out_valid));
            if ($isunknown(hreadyout)) report("hreadyout", 8'(hreadyout));
            if ($isunknown(hresp)) report("hresp", 8'(hresp));
            if ($isunknown(irq)) report("irq", 8'(irq));
            if ($isunknown(scan_out)) report("scan_out", scan_out);
        end
    end

    // A reset pin low for its minimum length, then time to settle
    task automatic pulse(input string name, ref logic pin, input realtime length);
        phase = name;
        #20.0;
        pin = 1'b0;
        #(length);
        pin = 1'b1;
        #(SETTLE + WATCH);
    endtask

    initial begin
        // All three resets from power-up, hresetn released first
        #(HOST_RESET);
        hresetn = 1'b1;
        #(CORE_RESET - HOST_RESET);
        rst_n = 1'b1;
        adc_rst_n = 1'b1;
        #(SETTLE);
        watching = 1'b1;
        #(WATCH);

        // Then each reset alone, with the other domains running
        pulse("rst_n alone", rst_n, CORE_RESET);
        pulse("adc_rst_n alone", adc_rst_n, ADC_RESET);
        pulse("hresetn alone", hresetn, HOST_RESET);

        if (unknowns == 0) begin
            $display("xprop: control outputs known in every phase");
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d unknown values on control outputs", unknowns);
        end
        $finish;
    end

endmodule
