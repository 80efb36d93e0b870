# Sheepshead-TDMR sign-off configuration
include = "signoff/tdmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tdmr/synth/tdmr.v"
def = "build/tdmr/final/tdmr.def"
gds = "build/tdmr/final/tdmr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the floorplan"

# The locked limits budget the scan ports in shift mode only. In functional
# mode the chains carry no data, but every port still needs a delay, so they
# get half a core period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.854]
output_ns = [0.0, 4.854]
