#!/usr/bin/env python3
"""Writes the netlist probes of bin_phase_tb, bit by bit in escaped flat names."""

import sys

# The specification allows 2, 4 or 8 correlator bins. Bins the netlist lacks sit in
# generate branches that the bench's bin count leaves out.
PROBED_BINS = 8

SCALARS = [
    ("derotate", "u_acquisition.u_correlator.derotate"),
    ("metric_valid", "u_acquisition.u_correlator.metric_valid"),
    ("bins_running", "u_acquisition.u_correlator.bins_running"),
    ("clear_peak", "u_acquisition.u_search.clear_peak"),
    ("control_enable", "u_host.u_registers.enable"),
]

BUSES = [
    ("symbol_i", "u_acquisition.u_correlator.symbol_i", 10),
    ("symbol_q", "u_acquisition.u_correlator.symbol_q", 10),
    ("search_state", "u_acquisition.u_search.state", 3),
    ("search_base", "u_acquisition.u_search.base", 20),
]

METRIC_WIDTH = 12


def bus(target, name, width, indent):
    bits = [f"dut.\\{name}[{index}] " for index in range(width - 1, -1, -1)]
    rows = [", ".join(bits[start:start + 4]) for start in range(0, width, 4)]
    lines = [f"{indent}assign {target} = {{"]
    lines.append(",\n".join(f"{indent}    {row}" for row in rows))
    lines.append(f"{indent}}};")
    return lines


def main():
    lines = ["// Netlist probes of bin_phase_tb, written by tests/bins/netlist_probes.py", ""]
    lines.append(f"localparam int PROBED_BINS = {PROBED_BINS};")
    lines.append("")
    for target, name in SCALARS:
        lines.append(f"assign {target} = dut.\\{name} ;")
    for target, name, width in BUSES:
        lines.append("")
        lines.extend(bus(target, name, width, ""))
    for index in range(PROBED_BINS):
        name = f"u_acquisition.u_correlator.gen_bin[{index}].u_bin.metric"
        lines.append("")
        lines.append(f"if (BINS > {index}) begin : gen_metric_{index}")
        lines.extend(bus(f"metric[{index}]", name, METRIC_WIDTH, "    "))
        lines.append("end")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
