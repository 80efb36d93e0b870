`timescale 1ns/1ps

// Scan shift bench for a stitched tdmr netlist
module scan_tb;

    localparam int CHAINS = 8;

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        adc_rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic [9:0]  adc_i = '0;
    logic [9:0]  adc_q = '0;
    logic [31:0] out_data;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = '0;
    logic [31:0] hwdata = '0;
    logic        hready = 1'b1;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    tdmr dut (.*);

    // Chain lengths and polarities from the trace
    int length [CHAINS];
    bit inverted [CHAINS];

    // Stream of each chain: alternating bits for one chain length, a walking
    // one in zeros, a pseudo-random stretch, and zeros to flush it out
    bit stream [CHAINS][$];

    function automatic void make_stream(int chain);
        int         size;
        logic [15:0] lfsr;
        size = length[chain];
        lfsr = 16'hace1 ^ 16'(chain);
        stream[chain].delete();
        for (int shift = 0; shift < size; shift++) begin
            stream[chain].push_back(shift[0] ^ chain[0]);
        end
        for (int shift = 0; shift < size + 16; shift++) begin
            stream[chain].push_back(shift == 8);
        end
        for (int shift = 0; shift < size; shift++) begin
            stream[chain].push_back(lfsr[0]);
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
        for (int shift = 0; shift < size; shift++) begin
            stream[chain].push_back(1'b0);
        end
    endfunction

    int wrong [CHAINS] = '{default: 0};
    int walking [CHAINS] = '{default: 0};

    initial begin
        int shifts;
        int source;
        int value;
        bit expected;
        bit seen;

        shifts = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
                $display("scan: FAIL");
                $fatal(1, "no length for chain %0d", chain);
            end
            length[chain] = value;
            inverted[chain] = $value$plusargs($sformatf("inverted%0d=%%d", chain), value) && value != 0;
            make_stream(chain);
            if (stream[chain].size() > shifts) begin
                shifts = stream[chain].size();
            end
        end

        // One tester cycle of 50 ns a shift. The clocks rise 5 ns apart, so a
        // chain that crossed from one clock to another would lose a bit.
        for (int shift = 0; shift < shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = shift < stream[chain].size() ? stream[chain][shift] : 1'b0;
            end
            #10 clk = 1'b1;
            #5 adc_clk = 1'b1;
            #5 hclk = 1'b1;
            #15 clk = 1'b0;
            #5 adc_clk = 1'b0;
            #5 hclk = 1'b0;
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                source = shift - length[chain] + 1;
                if (source < 0 || source >= stream[chain].size()) continue;
                expected = stream[chain][source] ^ inverted[chain];
                if (scan_out[chain] !== expected) begin
                    wrong[chain]++;
                    if (wrong[chain] <= 3) begin
                        $display("scan: chain %0d: after shift %0d scan_out is %b, not %b",
                                 chain, shift, scan_out[chain], expected);
                    end
                end
                // The walking one enters at shift length + 8
                seen = (scan_out[chain] ^ inverted[chain]) == 1'b1;
                if (walking[chain] == 0 && seen && shift >= 2 * length[chain] - 1) begin
                    walking[chain] = shift - (length[chain] + 8) + 1;
                end
            end
            #1;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d: %0d flops, %0d shifts to the walking one, %0d bits wrong",
                     chain, length[chain], walking[chain], wrong[chain]);
        end
        if (wrong.sum() == 0 && walking == length) begin
            $display("scan: PASS");
        end else begin
            $display("scan: FAIL");
        end
        $finish;
    end

endmodule
