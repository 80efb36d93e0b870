// Stimulus definitions used by the signal source and the checkers
package tdmr_tb_pkg;

    localparam real PI = 3.14159265358979323846;
    localparam real ROLL_OFF = 0.35;

    // splitmix64 finalizer
    function automatic logic [63:0] mix64(input logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9E37_79B9_7F4A_7C15;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        return z ^ (z >> 31);
    endfunction

    // Data bits {b1, b0} of one data symbol of one frame; frames before the origin are negative
    function automatic logic [1:0] data_bits(input int unsigned seed, input int frame, input int symbol);
        logic [63:0] key;
        key = {seed[15:0], 16'(frame + 32768), 32'(symbol)};
        return mix64(key)[1:0];
    endfunction

    // Uniform number in (0, 1]
    function automatic real uniform(input logic [63:0] draw);
        return (real'(draw[63:11]) + 1.0) / 9007199254740992.0;
    endfunction

    // Root-raised-cosine pulse at t symbols, peak 1
    function automatic real rrc(input real t);
        real value;
        real peak;
        peak = 1.0 - ROLL_OFF + 4.0 * ROLL_OFF / PI;
        if (t < 1.0e-9 && t > -1.0e-9) begin
            value = peak;
        end else if ((t - 1.0 / (4.0 * ROLL_OFF)) ** 2 < 1.0e-12 || (t + 1.0 / (4.0 * ROLL_OFF)) ** 2 < 1.0e-12) begin
            value = (ROLL_OFF / $sqrt(2.0)) * ((1.0 + 2.0 / PI) * $sin(PI / (4.0 * ROLL_OFF))
                                              + (1.0 - 2.0 / PI) * $cos(PI / (4.0 * ROLL_OFF)));
        end else begin
            value = ($sin(PI * t * (1.0 - ROLL_OFF)) + 4.0 * ROLL_OFF * t * $cos(PI * t * (1.0 + ROLL_OFF)))
                  / (PI * t * (1.0 - (4.0 * ROLL_OFF * t) ** 2));
        end
        return value / peak;
    endfunction

    // Preamble symbol m from the six PREAMBLE registers
    function automatic logic [1:0] preamble_bits(input logic [191:0] pattern, input int m);
        return pattern[2 * m +: 2];
    endfunction

endpackage
