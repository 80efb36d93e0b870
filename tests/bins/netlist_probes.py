#!/usr/bin/env python3
"""Writes the netlist probes of bin_phase_tb, bit by bit in escaped flat names."""

import sys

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
    ("metric[0]", "u_acquisition.u_correlator.gen_bin[0].u_bin.metric", 12),
    ("metric[1]", "u_acquisition.u_correlator.gen_bin[1].u_bin.metric", 12),
]


def main():
    lines = ["// Netlist probes of bin_phase_tb, written by tests/bins/netlist_probes.py", ""]
    for target, name in SCALARS:
        lines.append(f"assign {target} = dut.\\{name} ;")
    for target, name, width in BUSES:
        bits = [f"dut.\\{name}[{index}] " for index in range(width - 1, -1, -1)]
        rows = [", ".join(bits[start:start + 4]) for start in range(0, width, 4)]
        lines.append("")
        lines.append(f"assign {target} = {{")
        lines.append(",\n".join(f"    {row}" for row in rows))
        lines.append("};")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
