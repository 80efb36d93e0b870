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

        // Rails of the inserted symbols, newest at entry 0
        int           line_i [BANKS][BANK_DEPTH];
        int           line_q [BANKS][BANK_DEPTH];
        bit           known [BANKS][BANK_DEPTH];

        // Inserts into each bank since a core reset in the middle of a turn
        int           inserts [BANKS];

        // Last metric and whether its window was known
        int           metric;
        bit           metric_known;
        int           last_head_i;
        int           last_head_q;

        // Compared metrics that read each entry, and the window of the last metric
        int           reached [BANKS][BANK_DEPTH];
        int           window_newest;
        int           window_length;
        bit           window_fresh;

        function new(input int offset_index);
            this.offset_index = offset_index;
            phase = 0;
            sine = 0;
            cosine = 0;
            phasor_known = 1'b0;
            metric = 0;
            metric_known = 1'b0;
            window_fresh = 1'b0;
            for (int bank = 0; bank < BANKS; bank++) begin
                inserts[bank] = BANK_DEPTH;
                for (int entry = 0; entry < BANK_DEPTH; entry++) begin
                    known[bank][entry] = 1'b0;
                    line_i[bank][entry] = 0;
                    line_q[bank][entry] = 0;
                    reached[bank][entry] = 0;
                end
            end
        endfunction

        // Core reset: the phase clears, and the phasor is unknown until a symbol or a
        // search start sets it. The banks keep their entries, unless the reset cut a
        // turn: release 1.1.1's banks then stay turned part way, so no metric is taken
        // until every bank has had all 24 entries replaced.
        function void reset(input bit within_turn);
            phase = 0;
            phasor_known = 1'b0;
            metric_known = 1'b0;
            if (within_turn) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    inserts[bank] = 0;
                    for (int entry = 0; entry < BANK_DEPTH; entry++) begin
                        known[bank][entry] = 1'b0;
                    end
                end
            end
        endfunction

        function void start_search();
            phase = 0;
            sine = 0;
            cosine = 0;
            phasor_known = 1'b1;
        endfunction

        // Tracking's first symbol and every later one are derotated at phase 0
        function void track();
            phase = 0;
            sine = 0;
            cosine = 511;
            phasor_known = 1'b1;
        endfunction

        // For a symbol whose phasor the specification leaves open
        function void forget_phasor();
            phasor_known = 1'b0;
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

            for (int entry = BANK_DEPTH - 1; entry > 0; entry--) begin
                line_i[bank][entry] = line_i[bank][entry - 1];
                line_q[bank][entry] = line_q[bank][entry - 1];
                known[bank][entry] = known[bank][entry - 1];
            end
            line_i[bank][0] = last_head_i;
            line_q[bank][0] = last_head_q;
            known[bank][0] = phasor_known;
            if (inserts[bank] < BANK_DEPTH) begin
                inserts[bank]++;
            end

            phase = running ? (phase + offset) % (1 << PHASE_BITS) : 0;
            index = int'(phase >> (PHASE_BITS - 10));
            sine = sine_entry(index);
            cosine = sine_entry(index + 256);
            phasor_known = 1'b1;
        endfunction

        // C = sum conj(p[m]) x[n - P + 1 + m] over the window that ends at symbol index newest.
        // Symbol s sits in bank s mod 4 at entry (newest - s) / 4.
        function void correlate(input int newest, input int preamble_length, input logic [191:0] preamble);
            int sum_re;
            int sum_im;
            int length;

            length = preamble_length > 96 ? 96 : preamble_length;
            sum_re = 0;
            sum_im = 0;
            metric_known = 1'b1;
            for (int bank = 0; bank < BANKS; bank++) begin
                if (inserts[bank] < BANK_DEPTH) begin
                    metric_known = 1'b0;
                end
            end
            for (int m = 0; m < length; m++) begin
                int age;
                int bank;
                int entry;
                int sign_i;
                int sign_q;
                int x_i;
                int x_q;

                age = length - 1 - m;
                bank = (newest - age) & 3;
                entry = age / 4;
                if (!known[bank][entry]) begin
                    metric_known = 1'b0;
                end
                x_i = line_i[bank][entry];
                x_q = line_q[bank][entry];
                sign_i = preamble[2 * m] ? -1 : 1;
                sign_q = preamble[2 * m + 1] ? -1 : 1;
                sum_re += sign_i * x_i + sign_q * x_q;
                sum_im += sign_i * x_q - sign_q * x_i;
            end
            metric = magnitude(sum_re) + magnitude(sum_im);
            window_newest = newest;
            window_length = length;
            window_fresh = metric_known;
        endfunction

        // The last metric has been compared
        function void compared();
            if (window_fresh) begin
                for (int age = 0; age < window_length; age++) begin
                    reached[(window_newest - age) & 3][age / 4]++;
                end
            end
            window_fresh = 1'b0;
        endfunction

        // Fewest compared metrics that read any entry below depth, in any bank
        function int fewest_reached(input int depth);
            int fewest;
            fewest = -1;
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int entry = 0; entry < depth; entry++) begin
                    if (fewest < 0 || reached[bank][entry] < fewest) begin
                        fewest = reached[bank][entry];
                    end
                end
            end
            return fewest;
        endfunction

        // Entries 0 to the result - 1 of every bank have been read by a compared metric
        function int entries_reached();
            for (int entry = 0; entry < BANK_DEPTH; entry++) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (reached[bank][entry] == 0) begin
                        return entry;
                    end
                end
            end
            return BANK_DEPTH;
        endfunction

    endclass

endpackage
