# Sheepshead-TDMR sign-off configuration
include = ["signoff/tdmr.limits.toml", "signoff/tdmr.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tdmr/synth/tdmr.v"
def = "build/tdmr/final/tdmr.def"
gds = "build/tdmr/final/tdmr.gds"

# Search length in passes, from the bench's workload run: 16 / 2 bins
[[goal]]
figure = "bench_search_passes"
max = 8

# Faults of this design
# A drain one cycle slower than the original banking
[[fault]]
patch = "tests/faults/drain_latency.patch"
fails = "bench"

# The withdrawn 2048x64 named again: synthesis finds no such macro in the kit copy
[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth"
says = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Bin 1's read multiplexer with entries 8 and 9 of bank 2 swapped, which only
# metrics over more than 32 preamble symbols read, so the P = 96 run must see it
[[fault]]
patch = "tests/faults/bin_entry_swap.patch"
command = "make bin-phase-rtl-p96"
says = "BENCH FAIL"

# Bin 1's bank 3 also shifting on the inserts into bank 2
[[fault]]
patch = "tests/faults/bin_bank_gate.patch"
command = "make bin-phase-rtl-p13"
says = "BENCH FAIL"

# The input stage's estimate gate held closed, as the sign-off's mutant of
# estimate_enable does: the input unit bench's gate assertion fails
[[fault]]
patch = "tests/faults/estimate_gate_closed.patch"
command = "make build/tdmr/checks/unit/input.default.pass"
says = "BENCH FAIL"

# A seventh register in the carrier loop
[[fault]]
patch = "tests/faults/carrier_loop_register.patch"
command = "make check-loop"
says = "over 6"

# Strip 3 moved from the south edge into the notch after placement
[[fault]]
name = "macro_in_notch"
build = "python3 tests/faults/macro_into_notch.py build/tdmr/place/tdmr.def"
command = "make check-floorplan"
says = "FAIL notch cells"
