# Sheepshead-TDMR release 1.1.1: the correlator bins' ECO on release 1.1
include = ["signoff/tdmr.limits.toml", "signoff/tdmr.common.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/tdmr.v"
def = "build/eco/final/tdmr.def"
gds = "build/eco/final/tdmr.gds"

# Metal-only: release 1.1's cells stay where they are, the spare cells
# taken into use among them, and only the changed nets get new wires.
[frozen]
start = "build/tdmr/final/tdmr.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1.1 is a metal-only ECO on release 1.1's routed database"

# No cell added: nine spare cells are taken into use. The change moves pins
# on 28 nets, and the router moved five neighbours to make room.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

# Faults of the ECO
# The first phasor leaf's reset pins tied high again in the ECO's netlist: the
# directed test of the bins' phase must fail on it.
[[fault]]
name = "phasor_reset_cut"
build = "python3 tests/faults/phasor_reset_cut.py build/eco/final/tdmr.v"
command = "make bin-phase-netlist"
says = "BENCH FAIL"
needs = ["build/eco/final/tdmr.v"]

# A drain one cycle slower, patched into rtl/ and carried into the ECO's copy
[[fault]]
patch = "tests/faults/drain_latency.patch"
build = "make build/eco/design.json"
fails = "bench"
