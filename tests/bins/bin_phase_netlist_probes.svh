// Netlist probes of bin_phase_tb, written by tests/bins/netlist_probes.py

localparam int PROBED_BINS = 8;

assign derotate = dut.\u_acquisition.u_correlator.derotate ;
assign metric_valid = dut.\u_acquisition.u_correlator.metric_valid ;
assign bins_running = dut.\u_acquisition.u_correlator.bins_running ;
assign clear_peak = dut.\u_acquisition.u_search.clear_peak ;
assign control_enable = dut.\u_host.u_registers.enable ;

assign symbol_i = {
    dut.\u_acquisition.u_correlator.symbol_i[9] , dut.\u_acquisition.u_correlator.symbol_i[8] , dut.\u_acquisition.u_correlator.symbol_i[7] , dut.\u_acquisition.u_correlator.symbol_i[6] ,
    dut.\u_acquisition.u_correlator.symbol_i[5] , dut.\u_acquisition.u_correlator.symbol_i[4] , dut.\u_acquisition.u_correlator.symbol_i[3] , dut.\u_acquisition.u_correlator.symbol_i[2] ,
    dut.\u_acquisition.u_correlator.symbol_i[1] , dut.\u_acquisition.u_correlator.symbol_i[0] 
};

assign symbol_q = {
    dut.\u_acquisition.u_correlator.symbol_q[9] , dut.\u_acquisition.u_correlator.symbol_q[8] , dut.\u_acquisition.u_correlator.symbol_q[7] , dut.\u_acquisition.u_correlator.symbol_q[6] ,
    dut.\u_acquisition.u_correlator.symbol_q[5] , dut.\u_acquisition.u_correlator.symbol_q[4] , dut.\u_acquisition.u_correlator.symbol_q[3] , dut.\u_acquisition.u_correlator.symbol_q[2] ,
    dut.\u_acquisition.u_correlator.symbol_q[1] , dut.\u_acquisition.u_correlator.symbol_q[0] 
};

assign search_state = {
    dut.\u_acquisition.u_search.state[2] , dut.\u_acquisition.u_search.state[1] , dut.\u_acquisition.u_search.state[0] 
};

assign search_base = {
    dut.\u_acquisition.u_search.base[19] , dut.\u_acquisition.u_search.base[18] , dut.\u_acquisition.u_search.base[17] , dut.\u_acquisition.u_search.base[16] ,
    dut.\u_acquisition.u_search.base[15] , dut.\u_acquisition.u_search.base[14] , dut.\u_acquisition.u_search.base[13] , dut.\u_acquisition.u_search.base[12] ,
    dut.\u_acquisition.u_search.base[11] , dut.\u_acquisition.u_search.base[10] , dut.\u_acquisition.u_search.base[9] , dut.\u_acquisition.u_search.base[8] ,
    dut.\u_acquisition.u_search.base[7] , dut.\u_acquisition.u_search.base[6] , dut.\u_acquisition.u_search.base[5] , dut.\u_acquisition.u_search.base[4] ,
    dut.\u_acquisition.u_search.base[3] , dut.\u_acquisition.u_search.base[2] , dut.\u_acquisition.u_search.base[1] , dut.\u_acquisition.u_search.base[0] 
};

if (BINS > 0) begin : gen_metric_0
    assign metric[0] = {
        dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[0].u_bin.metric[0] 
    };
end

if (BINS > 1) begin : gen_metric_1
    assign metric[1] = {
        dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[1].u_bin.metric[0] 
    };
end

if (BINS > 2) begin : gen_metric_2
    assign metric[2] = {
        dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[2].u_bin.metric[0] 
    };
end

if (BINS > 3) begin : gen_metric_3
    assign metric[3] = {
        dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[3].u_bin.metric[0] 
    };
end

if (BINS > 4) begin : gen_metric_4
    assign metric[4] = {
        dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[4].u_bin.metric[0] 
    };
end

if (BINS > 5) begin : gen_metric_5
    assign metric[5] = {
        dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[5].u_bin.metric[0] 
    };
end

if (BINS > 6) begin : gen_metric_6
    assign metric[6] = {
        dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[6].u_bin.metric[0] 
    };
end

if (BINS > 7) begin : gen_metric_7
    assign metric[7] = {
        dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[11] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[10] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[9] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[8] ,
        dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[7] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[6] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[5] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[4] ,
        dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[3] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[2] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[1] , dut.\u_acquisition.u_correlator.gen_bin[7].u_bin.metric[0] 
    };
end
