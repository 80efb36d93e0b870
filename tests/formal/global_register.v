// Register on the solver's global clock, zero in the first step
module global_register (
    input      d,
    output reg q
);

    initial q = 1'b0;

    always @($global_clock) q <= d;

endmodule
