// Frame contents and drain order expected at the output stream
package tdmr_model_pkg;

    typedef struct packed {
        logic [6:0]      preamble_length;
        logic [11:0]     slot_length;
        logic [9:0]      rows;
        logic [9:0]      columns;
        logic [3:0]      quant_shift;
        logic [7:0]      enable;
        logic [7:0][6:0] number;
    } settings_t;

    // Entries that give words: enabled, naming a channel up to 95, and not one that a lower entry took
    function automatic logic [7:0] active_entries(input settings_t settings);
        logic [7:0] active;
        active = '0;
        for (int k = 0; k < 8; k++) begin
            active[k] = settings.enable[k] && settings.number[k] <= 7'd95;
            for (int lower = 0; lower < k; lower++) begin
                if (active[lower] && settings.number[lower] == settings.number[k]) begin
                    active[k] = 1'b0;
                end
            end
        end
        return active;
    endfunction

    function automatic int words_per_entry(input settings_t settings);
        return int'(settings.slot_length) / 5;
    endfunction

    // A PREAMBLE_LENGTH above 96 acts as 96
    function automatic int effective_preamble_length(input int written);
        return written > 96 ? 96 : written;
    endfunction

    function automatic int frame_symbols(input settings_t settings);
        return effective_preamble_length(int'(settings.preamble_length)) + 96 * int'(settings.slot_length);
    endfunction

    function automatic int words_per_frame(input settings_t settings);
        return $countones(active_entries(settings)) * int'(settings.rows) * int'(settings.columns);
    endfunction

    // Soft bit of one rail value
    function automatic logic [2:0] soft_bit(input int value, input int shift);
        int scaled;
        scaled = value >>> shift;
        if (scaled > 3) begin
            scaled = 3;
        end
        if (scaled < -4) begin
            scaled = -4;
        end
        return 3'(3 - scaled);
    endfunction

    // Soft bits of a confident symbol: 0 for a 0 bit, 7 for a 1 bit
    function automatic logic [5:0] confident_pair(input logic [1:0] bits);
        return {bits[1] ? 3'd7 : 3'd0, bits[0] ? 3'd7 : 3'd0};
    endfunction

    // Frame buffer word of word w of entry k
    function automatic int buffer_word(input int entry, input int word, input int length);
        return entry * length + word;
    endfunction

    // Position within its channel of the n-th word that the drain gives for one entry
    function automatic int drain_word(input int index, input settings_t settings);
        int row;
        int column;
        column = index / int'(settings.rows);
        row = index % int'(settings.rows);
        return row * int'(settings.columns) + column;
    endfunction

endpackage
