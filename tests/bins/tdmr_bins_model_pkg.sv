// Reference model of the preamble correlator's frequency bins
package tdmr_bins_model_pkg;

    localparam int BANKS = 4;
    localparam int BANK_DEPTH = 24;
    localparam int PHASE_BITS = 20;
    localparam real PI = 3.14159265358979323846;

    // round(511 sin(2 pi index / 1024))
    function automatic int sine_entry(input int index);
        real value;
        value = 511.0 * $sin(2.0 * PI * real'(index % 1024) / 1024.0);
        return value >= 0.0 ? int'($floor(value + 0.5)) : -int'($floor(0.5 - value));
    endfunction

    function automatic int saturate4(input int value);
        return value > 7 ? 7 : (value < -8 ? -8 : value);
    endfunction

    function automatic int magnitude(input int value);
        return value < 0 ? -value : value;
    endfunction

    class bin_model;

        int           offset_index;
        int unsigned  phase;
        int           sine;
        int           cosine;
        bit           phasor_known;

        // Rails of the inserted symbols, newest at position 0
        int           line_i [BANKS][BANK_DEPTH];
        int           line_q [BANKS][BANK_DEPTH];
        bit           known [BANKS][BANK_DEPTH];

        // Last metric and whether its window was known
        int           metric;
        bit           metric_known;
        int           last_head_i;
        int           last_head_q;

        function new(input int offset_index);
            this.offset_index = offset_index;
            reset();
        endfunction

        // Core reset: the phase clears, while the phasor and the delay line
        // keep what they held until a symbol or a search start sets them
        function void reset();
            phase = 0;
            sine = 0;
            cosine = 0;
            phasor_known = 1'b0;
            metric = 0;
            metric_known = 1'b0;
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int position = 0; position < BANK_DEPTH; position++) begin
                    known[bank][position] = 1'b0;
                    line_i[bank][position] = 0;
                    line_q[bank][position] = 0;
                end
            end
        endfunction

        function void start_search();
            phase = 0;
            sine = 0;
            cosine = 0;
            phasor_known = 1'b1;
        endfunction

        // One symbol through the bin. bank is the symbol's index modulo 4 since the reset,
        // running says whether the bin's NCO steps (else it holds phase 0).
        function void symbol(input int carrier_i, input int carrier_q, input int bank,
                             input int unsigned offset, input bit running);
            int sum_i;
            int sum_q;
            int index;

            sum_i = carrier_i * cosine + carrier_q * sine;
            sum_q = carrier_q * cosine - carrier_i * sine;
            last_head_i = saturate4(sum_i >>> 14);
            last_head_q = saturate4(sum_q >>> 14);

            for (int position = BANK_DEPTH - 1; position > 0; position--) begin
                line_i[bank][position] = line_i[bank][position - 1];
                line_q[bank][position] = line_q[bank][position - 1];
                known[bank][position] = known[bank][position - 1];
            end
            line_i[bank][0] = last_head_i;
            line_q[bank][0] = last_head_q;
            known[bank][0] = phasor_known;

            phase = running ? (phase + offset) % (1 << PHASE_BITS) : 0;
            index = int'(phase >> (PHASE_BITS - 10));
            sine = sine_entry(index);
            cosine = sine_entry(index + 256);
            phasor_known = 1'b1;
        endfunction

        // C = sum conj(p[m]) x[n - P + 1 + m] over the window that ends at symbol index newest.
        // Symbol s sits in bank s mod 4 at position (newest - s) / 4.
        function void correlate(input int newest, input int preamble_length, input logic [191:0] preamble);
            int sum_re;
            int sum_im;
            int length;

            length = preamble_length > 96 ? 96 : preamble_length;
            sum_re = 0;
            sum_im = 0;
            metric_known = 1'b1;
            for (int m = 0; m < length; m++) begin
                int age;
                int bank;
                int position;
                int sign_i;
                int sign_q;
                int x_i;
                int x_q;

                age = length - 1 - m;
                bank = (newest - age) & 3;
                position = age / 4;
                if (!known[bank][position]) begin
                    metric_known = 1'b0;
                end
                x_i = line_i[bank][position];
                x_q = line_q[bank][position];
                sign_i = preamble[2 * m] ? -1 : 1;
                sign_q = preamble[2 * m + 1] ? -1 : 1;
                sum_re += sign_i * x_i + sign_q * x_q;
                sum_im += sign_i * x_q - sign_q * x_i;
            end
            metric = magnitude(sum_re) + magnitude(sum_im);
        endfunction

    endclass

endpackage
