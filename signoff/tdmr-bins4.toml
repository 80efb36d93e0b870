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
