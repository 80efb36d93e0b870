# Modes, macros, scan, goals, crossings and exceptions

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

# Workload power at the typical corner, release 1.2
[[goal]]
figure = "power_mw"
max = 14.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_bridge_core.acknowledge", "u_host.u_bridge_hclk.request", "u_host.u_registers.irq_request", "u_input.u_fifo.read_gray", "u_input.u_fifo.write_gray"]
reason = "bridge request and acknowledge toggles and FIFO Gray pointers through three-stage synchronizers; the interrupt level through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage", "u_count_reset.stage"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizers, one on clk for the core and one on adc_clk for the ADC sample count"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_reset.stage"]
reason = "ADC reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_adc_reset.stage[1]", "u_core_reset.stage[1]", "u_hclk_reset.stage[1]", "u_host.u_bridge_core.ready", "u_input.u_fifo.read_ready"]
reason = "each half of a crossing learns the other half's reset and ready levels through a two-stage synchronizer, so its own reset asserts on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.memory"]
to = ["u_input.u_fifo.word"]
reason = "FIFO words are read from the write side's registers only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_bridge_core.held_read_data"]
to = ["u_host.hrdata"]
reason = "read data is held in the core for the whole handshake and taken in hclk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_bridge_hclk.address", "u_host.u_bridge_hclk.write", "u_host.u_bridge_hclk.write_data"]
reason = "address, direction and write data are held in hclk for the whole handshake and used in the core after the synchronized request"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave decodes a transfer from htrans[1] alone; SEQ and NONSEQ, and IDLE and BUSY, get the same answer"

# Registers that synthesis simplified in states unreachable from reset
[[retimed]]
registers = ["u_host.u_registers.*", "u_host.u_bridge_core.held_read_data*"]
reason = "synthesis simplifies the register-file decode for states that cannot follow a reset (one write strobe at a time); the equivalence checker proves the netlist equal to the RTL from reset"
