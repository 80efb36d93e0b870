// AHB-Lite master, one transfer at a time
module tdmr_tb_ahb (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam int WAIT_LIMIT = 64;

    // Result of the last transfer
    logic        error = 1'b0;
    logic        abandoned = 1'b0;
    logic [31:0] read_data = '0;
    int          protocol_errors = 0;
    int          waits = 0;

    // Rising edges of hclk so far, and those that ended the last transfer's two phases
    longint      edges = 0;
    longint      address_edge = 0;
    longint      end_edge = 0;

    always @(posedge hclk) begin
        edges = edges + 1;
    end

    // Transfer trace for replay comparisons
    logic trace = 1'b0;

    initial begin
        trace = $test$plusargs("trace");
    end

    initial begin
        hsel = 1'b0;
        haddr = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = '0;
    end

    // The master is in reset with the slave, so it drives IDLE at once
    always @(negedge hresetn) begin
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
    end

    task automatic protocol(input string message);
        protocol_errors++;
        $display("BENCH FAIL AHB protocol: %s at %0t", message, $time);
    endtask

    // Requests from the testbench; the server below runs them one at a time
    logic        request_write = 1'b0;
    logic [11:0] request_address = '0;
    logic [31:0] request_data = '0;
    logic [2:0]  request_size = 3'd2;
    int          requests = 0;
    int          served = 0;
    event        posted;
    event        finished;

    // A request made right after a rising edge of hclk has its address phase in the cycle that follows
    initial begin
        forever begin
            if (requests == served) begin
                @(posted);
            end
            run_transfer();
            served++;
            -> finished;
        end
    end

    // Slave outputs are taken at the falling edge and the master's outputs change half a
    // nanosecond after the rising edge, or in the low half of a cycle, so that no edge races an
    // update in either direction.
    logic ready_sampled;
    logic response_sampled;
    logic [31:0] data_sampled;

    // A transfer started in the low half of a cycle takes its first sample at once
    task automatic sample_cycle();
        if (hclk) begin
            @(negedge hclk);
        end
        ready_sampled = hreadyout;
        response_sampled = hresp;
        data_sampled = hrdata;
        @(posedge hclk);
        #0.5;
    endtask

    task automatic run_transfer();
        int address_waits;
        #0.5;
        hsel = 1'b1;
        haddr = request_address;
        htrans = NONSEQ;
        hwrite = request_write;
        hsize = request_size;

        // Address phase ends at the first edge with the bus ready
        address_waits = 0;
        forever begin
            sample_cycle();
            if (ready_sampled || !hresetn || address_waits >= WAIT_LIMIT) begin
                break;
            end
            address_waits++;
        end
        address_edge = edges;
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        hwdata = request_write ? request_data : 32'h0;

        // Data phase; a reset of the master ends the transfer
        waits = 0;
        error = 1'b0;
        abandoned = 1'b0;
        forever begin
            if (!hresetn) begin
                error = 1'b1;
                abandoned = 1'b1;
                break;
            end
            sample_cycle();
            if (!hresetn) begin
                error = 1'b1;
                abandoned = 1'b1;
                break;
            end
            if (response_sampled && !ready_sampled) begin
                error = 1'b1;
                sample_cycle();
                if (hresetn && !(response_sampled && ready_sampled)) begin
                    protocol("ERROR response without its second cycle");
                end
                break;
            end
            if (ready_sampled) begin
                if (response_sampled) begin
                    protocol("ERROR response without its first cycle");
                    error = 1'b1;
                end
                read_data = data_sampled;
                break;
            end
            waits++;
            if (waits > WAIT_LIMIT) begin
                error = 1'b1;
                protocol("slave holds hreadyout low");
                break;
            end
        end
        end_edge = edges;
        if (trace) begin
            $display("TRACE AHB edge %0d %s 0x%03h 0x%08h %s", address_edge, request_write ? "write" : "read",
                     request_address, request_write ? request_data : read_data, error ? "ERROR" : "OKAY");
        end
    endtask

    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size = 3'd2);
        request_write = write;
        request_address = address;
        request_data = data;
        request_size = size;
        requests++;
        -> posted;
        while (served != requests) begin
            @(finished);
        end
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        transfer(1'b1, address, data);
    endtask

    task automatic read(input logic [11:0] address);
        transfer(1'b0, address, 32'h0);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

endmodule
