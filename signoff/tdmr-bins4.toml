# Sheepshead-TDMR sign-off configuration of the derivative tdmr-bins4: the
# same RTL with four correlator bins (the define TDMR_CORR_BINS = 4 in its
# design description), the same top, pins, constraints and flow
include = ["signoff/tdmr.limits.toml", "signoff/tdmr.common.toml"]
design = "designs/tdmr-bins4.json"
patience = 4

[files]
synth = "build/tdmr-bins4/synth/tdmr.v"
def = "build/tdmr-bins4/final/tdmr.def"
gds = "build/tdmr-bins4/final/tdmr.gds"

# Search length in passes, from the bench's workload run: 16 / 4 bins
[[goal]]
figure = "bench_search_passes"
max = 4

# Faults of the derivative's bins
# Bin 3's read multiplexer takes entry 16 of bank 1 where it should take entry
# 17, which only metrics over more than 68 preamble symbols read, so the P = 96
# run must see it and the P = 13 run passes it
[[fault]]
patch = "tests/faults/bin3_entry_index.patch"
command = "make CONFIG=tdmr-bins4 bin-phase-rtl-p96"
says = "BENCH FAIL"

# Bin 2's bank 0 also shifting on the inserts into bank 3
[[fault]]
patch = "tests/faults/bin2_bank_gate.patch"
command = "make CONFIG=tdmr-bins4 bin-phase-rtl-p13"
says = "BENCH FAIL"

# Bit 2 of bin 3's bank 1 entries stuck at 1, a mutant that leaves the best
# bin where it was, so the sign-off testbench passes it
[[fault]]
patch = "tests/faults/bin3_line_bit.patch"
command = "make CONFIG=tdmr-bins4 bin-phase-rtl-p13"
says = "BENCH FAIL"

# Bit 3 of the matched filter's second coefficient lane inverted, a mutant
# that the sign-off testbench passes at four bins: the timing unit bench
# compares every symbol with its model
[[fault]]
patch = "tests/faults/filter_coefficient_bit.patch"
command = "make CONFIG=tdmr-bins4 build/tdmr-bins4/checks/unit/timing.default.pass"
says = "BENCH FAIL"
