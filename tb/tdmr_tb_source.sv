// QPSK frames at eight samples a symbol, shaped, offset in carrier, with noise, into 10-bit samples
module tdmr_tb_source
    import tdmr_tb_pkg::*;
    import tdmr_model_pkg::*;
(
    input  logic       adc_clk,
    output logic [9:0] adc_i,
    output logic [9:0] adc_q
);

    localparam int SPAN = 4;
    localparam int NOISE_TAPS = 33;

    // Settings, written by the testbench. preamble_length is the FRAME field, and the source
    // sends the preamble symbols that it stands for.
    logic         running = 1'b0;
    int           preamble_length = 32;
    int           slot_length = 5;
    int unsigned  data_seed = 1;
    logic [191:0] preamble = '0;
    real          amplitude = 200.0;
    real          es_n0_db = 100.0;
    logic         noise_on = 1'b0;
    logic         signal_on = 1'b1;
    real          offset = 0.0;
    real          phase_deg = 0.0;
    real          timing = 0.0;
    real          dc_i = 0.0;
    real          dc_q = 0.0;
    logic [63:0]  noise_seed = 64'd1;
    int           missing_first = -1;
    int           missing_last = -2;

    // Data symbols and noise with Q equal to I, so that both rails carry the same samples
    logic         diagonal = 1'b0;

    // A weaker copy of the preamble from tx symbol decoy_start on, with the symbols in decoy_flips inverted
    longint       decoy_start = -1;
    logic [95:0]  decoy_flips = '0;

    // Frame origin: tx symbol of the first preamble symbol of frame frame_base
    longint       origin = 0;
    int           frame_base = 0;

    // State
    longint       sample = 0;
    longint       symbol = 0;
    real          carrier = 0.0;
    real          ring_i [16];
    real          ring_q [16];
    real          pulse [8][2*SPAN+1];
    real          shaping [NOISE_TAPS];
    real          white_i [NOISE_TAPS];
    real          white_q [NOISE_TAPS];
    real          sigma = 0.0;
    logic [63:0]  draws = 64'd0;
    int           clipped = 0;

    initial begin
        adc_i = '0;
        adc_q = '0;
        for (int i = 0; i < 16; i++) begin
            ring_i[i] = 0.0;
            ring_q[i] = 0.0;
        end
        for (int i = 0; i < NOISE_TAPS; i++) begin
            white_i[i] = 0.0;
            white_q[i] = 0.0;
            shaping[i] = 0.0;
        end
        for (int r = 0; r < 8; r++) begin
            for (int i = 0; i <= 2 * SPAN; i++) begin
                pulse[r][i] = 0.0;
            end
        end
    end

    function automatic int preamble_symbols();
        return effective_preamble_length(preamble_length);
    endfunction

    function automatic int frame_length();
        return preamble_symbols() + 96 * slot_length;
    endfunction

    // Bits {b1, b0} of data symbol n of a frame
    function automatic logic [1:0] data_symbol(input int frame, input int n);
        logic [1:0] bits;
        bits = data_bits(data_seed, frame, n);
        if (diagonal) begin
            bits[1] = bits[0];
        end
        return bits;
    endfunction

    // The format before the last change of it, for the symbols sent before that change
    logic         earlier = 1'b0;
    longint       earlier_origin = 0;
    int           earlier_base = 0;
    int           earlier_length = 1;
    int           earlier_preamble = 0;

    // Frame index and position of a tx symbol
    function automatic int frame_of(input longint n);
        longint relative;
        longint length;
        int base;
        if (earlier && n < origin) begin
            relative = n - earlier_origin;
            length = earlier_length;
            base = earlier_base;
        end else begin
            relative = n - origin;
            length = frame_length();
            base = frame_base;
        end
        if (relative >= 0) begin
            return base + int'(relative / length);
        end
        return base - int'((-relative + length - 1) / length);
    endfunction

    function automatic int position_of(input longint n);
        if (earlier && n < origin) begin
            return int'((n - earlier_origin) - longint'(frame_of(n) - earlier_base) * earlier_length);
        end
        return int'((n - origin) - longint'(frame_of(n) - frame_base) * frame_length());
    endfunction

    function automatic int length_of(input longint n);
        return earlier && n < origin ? earlier_length : frame_length();
    endfunction

    // First tx symbol of slot 0 of frame j
    function automatic longint slot_start(input int frame);
        if (earlier && frame < frame_base) begin
            return earlier_origin + longint'(frame - earlier_base) * earlier_length + earlier_preamble;
        end
        return origin + longint'(frame - frame_base) * frame_length() + preamble_symbols();
    endfunction

    // Frames are renumbered from a new origin, past every number used before
    task automatic place(input longint new_origin);
        int next;
        next = frame_of(symbol) + 10;
        origin = new_origin;
        frame_base = next;
        earlier = 1'b0;
    endtask

    // A new frame format from tx symbol `at` on, taken when that symbol is made
    longint       reformat_at = -1;
    int           reformat_preamble = 0;
    int           reformat_slot = 0;

    task automatic reformat(input longint at, input int new_preamble, input int new_slot);
        reformat_preamble = new_preamble;
        reformat_slot = new_slot;
        reformat_at = at;
    endtask

    function automatic int reformat_base();
        return frame_of(reformat_at - 1) + 10;
    endfunction

    // Tables are rebuilt by the source's own process on request
    int configurations = 0;
    int configured = 0;
    event configuration_posted;
    event configuration_finished;
    int span_taps = SPAN;
    int noise_taps = NOISE_TAPS;

    task automatic reconfigure();
        configurations++;
        -> configuration_posted;
        while (configured != configurations) begin
            @(configuration_finished);
        end
    endtask

    initial begin
        forever begin
            if (configured == configurations) begin
                @(configuration_posted);
            end
            configure();
            configured++;
            -> configuration_finished;
        end
    end

    // Pulse table for the timing offset, noise filter and noise level
    task automatic configure();
        real energy;
        real total;
        real passed;
        real x;
        energy = 0.0;
        for (int index = 0; index < 8 * (2 * span_taps + 1); index++) begin
            int r;
            int i;
            r = index / (2 * span_taps + 1);
            i = index % (2 * span_taps + 1) - span_taps;
            x = real'(i) + real'(r) / 8.0 - timing;
            pulse[r][i + span_taps] = (x <= real'(span_taps) && x >= -real'(span_taps)) ? rrc(x) : 0.0;
        end
        for (int k = -8 * span_taps; k <= 8 * span_taps; k++) begin
            energy += rrc(real'(k) / 8.0) ** 2;
        end
        total = 0.0;
        for (int i = 0; i < noise_taps; i++) begin
            x = real'(i) - real'(NOISE_TAPS - 1) / 2.0;
            shaping[i] = (x == 0.0 ? 2.0 * 0.09375 : $sin(2.0 * PI * 0.09375 * x) / (PI * x))
                       * (0.54 - 0.46 * $cos(2.0 * PI * real'(i) / real'(NOISE_TAPS - 1)));
            total += shaping[i];
        end
        for (int i = 0; i < noise_taps; i++) begin
            shaping[i] = shaping[i] / total;
        end
        // Es/N0 holds after a matched filter, so the white level is scaled by the pulse energy and
        // by the share of the filtered noise that a matched filter passes
        passed = 0.0;
        for (int k = -8 * span_taps - noise_taps; k <= 8 * span_taps + noise_taps; k++) begin
            real sum;
            sum = 0.0;
            for (int i = 0; i < noise_taps; i++) begin
                if (k - i >= -8 * span_taps && k - i <= 8 * span_taps) begin
                    sum += shaping[i] * rrc(real'(k - i) / 8.0);
                end
            end
            passed += sum * sum;
        end
        sigma = amplitude * energy / $sqrt(passed * (10.0 ** (es_n0_db / 10.0)));
    endtask

    // Symbol n: preamble, data, or nothing where the preamble is left out
    task automatic make_symbol(input longint n, output real value_i, output real value_q);
        int frame;
        int position;
        logic [1:0] bits;
        frame = frame_of(n);
        position = position_of(n);
        value_i = 0.0;
        value_q = 0.0;
        if (!signal_on) begin
            return;
        end
        if (decoy_start >= 0 && n >= decoy_start && n < decoy_start + longint'(preamble_symbols())) begin
            bits = preamble_bits(preamble, int'(n - decoy_start)) ^ {2{decoy_flips[int'(n - decoy_start)]}};
        end else if (position < preamble_symbols()) begin
            if (frame >= missing_first && frame <= missing_last) begin
                return;
            end
            bits = preamble_bits(preamble, position);
        end else begin
            bits = data_symbol(frame, position - preamble_symbols());
        end
        value_i = bits[0] ? -1.0 : 1.0;
        value_q = bits[1] ? -1.0 : 1.0;
    endtask

    function automatic logic [9:0] quantize(input real value);
        int level;
        level = value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
        if (level > 511) begin
            level = 511;
            clipped++;
        end
        if (level < -512) begin
            level = -512;
            clipped++;
        end
        return 10'(level);
    endfunction

    task automatic gaussian_pair(output real first, output real second);
        real radius;
        real angle;
        draws = draws + 1;
        radius = $sqrt(-2.0 * $ln(uniform(mix64(noise_seed ^ (draws << 1)))));
        angle = 2.0 * PI * uniform(mix64(noise_seed ^ ((draws << 1) | 64'd1)));
        first = radius * $cos(angle);
        second = radius * $sin(angle);
    endtask

    always @(posedge adc_clk) begin
        if (running) begin
            int r;
            int newest;
            real wave_i;
            real wave_q;
            real noise_i;
            real noise_q;
            real turn;
            real rotated_i;
            real rotated_q;

            r = int'(sample % 8);
            if (r == 0) begin
                symbol = sample / 8;
                newest = int'((symbol + SPAN) % 16);
                if (symbol + SPAN == reformat_at) begin
                    earlier = 1'b1;
                    earlier_origin = origin;
                    earlier_base = frame_base;
                    earlier_length = frame_length();
                    earlier_preamble = preamble_symbols();
                    frame_base = reformat_base();
                    origin = reformat_at;
                    preamble_length = reformat_preamble;
                    slot_length = reformat_slot;
                    reformat_at = -1;
                end
                make_symbol(symbol + SPAN, ring_i[newest], ring_q[newest]);
            end

            wave_i = 0.0;
            wave_q = 0.0;
            for (int i = -SPAN; i <= SPAN; i++) begin
                int slot;
                slot = int'((symbol - i + 16) % 16);
                wave_i += ring_i[slot] * pulse[r][i + SPAN];
                wave_q += ring_q[slot] * pulse[r][i + SPAN];
            end

            carrier += offset / 8.0;
            carrier -= $floor(carrier);
            turn = 2.0 * PI * (carrier + phase_deg / 360.0);
            rotated_i = amplitude * (wave_i * $cos(turn) - wave_q * $sin(turn));
            rotated_q = amplitude * (wave_i * $sin(turn) + wave_q * $cos(turn));

            noise_i = 0.0;
            noise_q = 0.0;
            if (noise_on) begin
                for (int i = NOISE_TAPS - 1; i > 0; i--) begin
                    white_i[i] = white_i[i - 1];
                    white_q[i] = white_q[i - 1];
                end
                gaussian_pair(white_i[0], white_q[0]);
                for (int i = 0; i < NOISE_TAPS; i++) begin
                    noise_i += shaping[i] * white_i[i];
                    noise_q += shaping[i] * white_q[i];
                end
                noise_i *= sigma;
                noise_q = diagonal ? noise_i : noise_q * sigma;
            end

            adc_i <= quantize(rotated_i + noise_i + dc_i);
            adc_q <= quantize(rotated_q + noise_q + dc_q);
            sample <= sample + 1;
        end
    end

endmodule
