#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced through the scan flops and shifted in simulation."""

import argparse
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


class ParseError(Exception):
    pass


class ChainError(Exception):
    pass


# Liberty: pin directions, single-input functions, clock pins of clock gates

def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = cell_pattern.match(line)
            if match:
                cell = {"pins": {}, "functions": {}, "clock_gate_clock": None}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(2)
                continue
            if pin is None:
                continue
            match = direction_pattern.match(line)
            if match:
                cell["pins"][pin] = match.group(1)
                continue
            match = function_pattern.match(line)
            if match:
                cell["functions"][pin] = match.group(1).replace(" ", "")
                continue
            if re.match(r"^\s*clock_gate_clock_pin\s*:\s*true", line):
                cell["clock_gate_clock"] = pin
    if not cells:
        raise ParseError("no cells in the Liberty files")
    return cells


def repeater_pins(cell):
    """(input, output, inverting) for a buffer or inverter cell, else None."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
        return inputs[0], outputs[0], True
    return None


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []


def read_netlist(path, top):
    stream = list(tokens(Path(path).read_text()))
    index = 0
    netlist = Netlist()

    def peek(offset=0):
        if index + offset < len(stream):
            return stream[index + offset]
        return ("end", "", stream[-1][2] if stream else 0)

    def take(expected=None):
        nonlocal index
        kind, value, line = peek()
        if kind == "end":
            raise ParseError(f"{path}: ends early")
        if expected is not None and value != expected:
            raise ParseError(f"{path}:{line}: expected {expected!r}, found {value!r}")
        index += 1
        return kind, value, line

    def identifier():
        kind, value, line = take()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        raise ParseError(f"{path}:{line}: expected a name, found {value!r}")

    def net_reference():
        kind, value, line = peek()
        if kind == "number":
            take()
            return ["constant"]
        name = identifier()
        if peek()[1] == "[":
            take("[")
            bit_kind, bit, bit_line = take()
            if bit_kind != "number":
                raise ParseError(f"{path}:{bit_line}: bit select {bit!r}")
            if peek()[1] == ":":
                raise ParseError(f"{path}:{bit_line}: part select of {name}")
            take("]")
            name = f"{name}[{bit}]"
        return [name]

    def expression():
        if peek()[1] == "{":
            take("{")
            nets = []
            while True:
                nets.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return nets
        if peek()[1] == ")":
            return []
        return net_reference()

    def declaration(direction):
        width = None
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            width = (high, low)
        while True:
            name = identifier()
            if direction != "wire":
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        netlist.ports[f"{name}[{bit}]"] = direction
                else:
                    netlist.ports[name] = direction
            if peek()[1] == ",":
                take(",")
                continue
            take(";")
            return

    def instance(cell):
        if peek()[1] == "#":
            raise ParseError(f"{path}:{peek()[2]}: parameters on an instance of {cell}")
        name = identifier()
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = identifier()
            take("(")
            pins[pin] = expression()
            take(")")
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if name in netlist.instances:
            raise ParseError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (cell, pins)

    while peek()[0] != "end":
        kind, value, line = take()
        if value == "module":
            module = identifier()
            if netlist.module is not None:
                raise ParseError(f"{path}:{line}: a second module, {module}")
            netlist.module = module
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    take()
                take(")")
            take(";")
        elif value in ("input", "output", "inout", "wire"):
            declaration(value)
        elif value == "assign":
            target = net_reference()
            take("=")
            source = net_reference()
            take(";")
            netlist.aliases.append((target[0], source[0]))
        elif value == "endmodule":
            pass
        elif kind in ("name", "escaped") and netlist.module is not None:
            instance(value)
        else:
            raise ParseError(f"{path}:{line}: cannot read the statement at {value!r}")
    if netlist.module != top:
        raise ParseError(f"{path}: module {netlist.module}, not {top}")
    return netlist


# Connectivity

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                missing.add(cell)
                continue
            directions = cells[cell]["pins"]
            for pin, nets in pins.items():
                if pin not in directions:
                    raise ParseError(f"{name}: {cell} has no pin {pin}")
                for net in nets:
                    if net == "constant":
                        continue
                    if directions[pin] == "output":
                        self.drive(net, (name, pin))
                    else:
                        self.loads[net].append((name, pin))
        if missing:
            raise ParseError(f"cells without Liberty: {', '.join(sorted(missing))}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drive(port, ("port", port))
            else:
                self.loads[port].append(("port", port))
        for target, source in netlist.aliases:
            if target == "constant":
                raise ParseError(f"an assignment to a constant, from {source}")
            if source == "constant":
                self.drive(target, ("constant", target))
                continue
            self.drive(target, ("alias", source))
            self.loads[source].append(("alias", target))

    def drive(self, net, driver):
        if net in self.drivers:
            raise ParseError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1 or nets[0] == "constant":
            return None
        return nets[0]

    def scan_endpoints(self, net, inverted=False, seen=None):
        """Scan inputs and output ports behind a net, through buffers and inverters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append((("port", pin), inverted))
            elif instance == "alias":
                found.extend(self.scan_endpoints(pin, inverted, seen))
            elif pin == "SCD":
                found.append(((instance, pin), inverted))
            else:
                repeater = repeater_pins(self.cell_of(instance))
                if repeater and repeater[0] == pin:
                    output = self.pin_net(instance, repeater[1])
                    if output:
                        found.extend(self.scan_endpoints(output, inverted ^ repeater[2], seen))
        return found

    def repeated_source(self, net):
        """Driver behind a net through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "port":
                return pin, inverted
            if instance == "constant":
                return "a constant", inverted
            if instance == "alias":
                net = pin
                continue
            repeater = repeater_pins(self.cell_of(instance))
            if not repeater:
                return instance, inverted
            inverted ^= repeater[2]
            net = self.pin_net(instance, repeater[0])
            if net is None:
                return instance, inverted
        return None, inverted

    def clock_source(self, net):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "constant":
                return None
            if instance == "port":
                return pin
            if instance == "alias":
                net = pin
                continue
            cell = self.cell_of(instance)
            repeater = repeater_pins(cell)
            if repeater:
                net = self.pin_net(instance, repeater[0])
            elif cell["clock_gate_clock"]:
                net = self.pin_net(instance, cell["clock_gate_clock"])
            else:
                return None
            if net is None:
                return None
        return None


def trace_chains(graph, chain_count):
    scan_flops = {name for name, (cell, pins) in graph.netlist.instances.items()
                  if "SCD" in graph.cells[cell]["pins"] and "Q" in graph.cells[cell]["pins"]}
    if not scan_flops:
        raise ChainError("no scan flops in the netlist")
    chains = []
    chain_of = {}
    for index in range(chain_count):
        scan_in = f"scan_in[{index}]"
        if graph.netlist.ports.get(scan_in) != "input":
            raise ChainError(f"no input port {scan_in}")
        net = scan_in
        members = []
        inversions = 0
        domains = set()
        while True:
            endpoints = graph.scan_endpoints(net)
            where = members[-1] if members else scan_in
            if not endpoints:
                raise ChainError(f"chain {index} stops after {where}: its output reaches no scan input or scan_out")
            if len(endpoints) > 1:
                names = ", ".join(endpoint[0][1] if endpoint[0][0] == "port" else endpoint[0][0]
                                  for endpoint in endpoints[:4])
                raise ChainError(f"chain {index} forks after {where} into {names}")
            (instance, pin), inverted = endpoints[0]
            inversions += inverted
            if instance == "port":
                if pin != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends on {pin}, not scan_out[{index}]")
                break
            if instance in chain_of:
                raise ChainError(f"chain {index} reaches {instance} again, which chain {chain_of[instance]} holds")
            if instance not in scan_flops:
                raise ChainError(f"chain {index} enters {instance}, which is no scan flop")
            chain_of[instance] = index
            members.append(instance)
            clock = graph.pin_net(instance, "CLK")
            domains.add(graph.clock_source(clock) if clock else None)
            net = graph.pin_net(instance, "Q")
            if net is None:
                raise ChainError(f"chain {index} stops at {instance}, whose Q is open")
        if None in domains:
            raise ChainError(f"chain {index} holds a flop whose clock comes from no input port")
        if len(domains) != 1:
            raise ChainError(f"chain {index} mixes clocks {', '.join(sorted(domains))}")
        chains.append({"index": index, "flops": members, "clock": domains.pop(), "inverted": inversions % 2})
    outside = sorted(scan_flops - set(chain_of))
    if outside:
        raise ChainError(f"{len(outside)} scan flops lie in no chain, {', '.join(outside[:3])} among them")
    return chains


def check_enables(graph, enable_port):
    """Every scan flop and clock gate must take its test enable from the scan enable port."""
    findings = []
    for name, (cell, pins) in sorted(graph.netlist.instances.items()):
        if "SCE" not in graph.cells[cell]["pins"]:
            continue
        net = graph.pin_net(name, "SCE")
        source, inverted = graph.repeated_source(net) if net else ("a constant", False)
        if source != enable_port or inverted:
            kind = "clock gate" if graph.cells[cell]["clock_gate_clock"] else "scan flop"
            if source in graph.netlist.instances:
                source = f"{source} ({graph.netlist.instances[source][0]})"
            where = f"the inverse of {source}" if inverted else (source or "no driver")
            findings.append(f"{kind} {name} takes its test enable from {where}, not {enable_port}")
    return findings


def check_plain_flops(graph, used):
    """Flops outside the chains must be free spare cells, named spare_*, with every input on a tie cell.
    A spare flop that an ECO took into use would be a register outside the chains."""
    findings = []
    spares = 0
    for name, (cell, pins) in sorted(graph.netlist.instances.items()):
        directions = graph.cells[cell]["pins"]
        if "CLK" not in directions or "Q" not in directions or "SCD" in directions:
            continue
        if not name.startswith("spare_"):
            findings.append(f"flop {name} ({cell}) has no scan input and is no spare cell")
            continue
        if name in used:
            findings.append(f"spare flop {name} is in use, outside the chains")
            continue
        spares += 1
        for pin, direction in directions.items():
            if direction != "input":
                continue
            net = graph.pin_net(name, pin)
            driver = graph.drivers.get(net) if net else None
            if driver is None or driver[0] in ("port", "alias", "constant") or \
                    not graph.netlist.instances[driver[0]][0].startswith("sg13g2_tie"):
                findings.append(f"spare flop {name} has {pin} off a tie cell")
    return findings, spares


# Simulation

def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise ChainError(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        raise ChainError(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")


RESULT = re.compile(r"^scan: chain (\d+): (\d+) flops, (\d+) shifts to the walking one, (\d+) bits wrong$")
MISMATCH = re.compile(r"^scan: chain (\d+): after shift (\d+) scan_out is (\S+), not (\S+)$")
VERDICT = re.compile(r"^scan: (PASS|FAIL)$")


def simulate(chains, arguments, work):
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise ChainError(f"missing tool: {tool}")
    work.mkdir(parents=True, exist_ok=True)

    # Cell models from the Liberty, which has none for the clock gate
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {arguments.liberty[0]}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], work / "cells.log", 120)

    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    sources = [str(Path(path).resolve()) for path in
               [models, *arguments.model, arguments.netlist, arguments.bench]]
    command = ["verilator", "--binary", "--timing", "-O1", "--top-module", "scan_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-initial", "unique", "--Mdir", str(build.resolve()),
               "--build-jobs", str(arguments.jobs), "-o", "scan_tb", *sources]
    print(f"check_scan: building the bench ({len(chains)} chains)", flush=True)
    run(command, work / "build.log", arguments.timeout)

    plusargs = []
    for chain in chains:
        plusargs += [f"+length{chain['index']}={len(chain['flops'])}",
                     f"+inverted{chain['index']}={chain['inverted']}"]
    log = work / "shift.log"
    run([str(build / "scan_tb"), *plusargs, "+verilator+rand+reset+2", "+verilator+seed+7"],
        log, arguments.timeout)
    return read_shift_log(log, chains)


def read_shift_log(log, chains):
    results = {}
    mismatches = []
    verdict = None
    for line in Path(log).read_text().splitlines():
        if not line.startswith("scan:"):
            continue
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            continue
        if MISMATCH.match(line):
            mismatches.append(line)
            continue
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
            continue
        raise ChainError(f"{log}: unparsed bench line: {line}")
    if verdict is None:
        raise ChainError(f"{log}: no verdict from the bench")
    failures = list(mismatches)
    for chain in chains:
        index = chain["index"]
        if index not in results:
            raise ChainError(f"{log}: no result for chain {index}")
        length, walking, wrong = results[index]
        if length != len(chain["flops"]):
            raise ChainError(f"{log}: chain {index} shifted with {length} flops, traced with {len(chain['flops'])}")
        if walking != length or wrong:
            failures.append(f"chain {index}: the walking one took {walking} shifts for {length} flops, "
                            f"{wrong} bits wrong")
    if verdict == "FAIL" and not failures:
        raise ChainError(f"{log}: the bench failed without naming a chain")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tdmr")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="standard cells first (the simulation models come from it), then the macros")
    parser.add_argument("--model", nargs="*", default=[], help="Verilog models of cells that the Liberty leaves out")
    parser.add_argument("--bench", default="tests/scan/scan_tb.sv")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", required=True)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--spares-used", help="record of an ECO that lists the spare cells it took into use")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    for path in [arguments.netlist, *arguments.liberty, *arguments.model, arguments.bench]:
        if not Path(path).is_file():
            sys.exit(f"check_scan: missing {path}")

    try:
        cells = read_liberty(arguments.liberty)
        netlist = read_netlist(arguments.netlist, arguments.top)
        graph = Graph(netlist, cells)
        chains = trace_chains(graph, arguments.chains)
        findings = check_enables(graph, "scan_en")
        used = set()
        if arguments.spares_used:
            for line in Path(arguments.spares_used).read_text().splitlines():
                if line.startswith("spare "):
                    used.add(line.split()[1])
            missing = sorted(name for name in used if name not in netlist.instances)
            if not used or missing:
                raise ParseError(f"{arguments.spares_used}: " + (f"no such spare {missing[0]}" if missing else "no spare listed"))
        plain_findings, spares = check_plain_flops(graph, used)
        findings += plain_findings
    except (ParseError, ChainError) as error:
        sys.exit(f"check_scan: {error}")

    print(f"check_scan: {arguments.netlist}")
    print(f"{'chain':>5}  {'clock':<8} {'flops':>6}  {'inverted':<8}  last flop")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['clock']:<8} {len(chain['flops']):>6}  "
              f"{'yes' if chain['inverted'] else 'no':<8}  {chain['flops'][-1]}")
    print(f"check_scan: {sum(len(chain['flops']) for chain in chains)} scan flops in {len(chains)} chains, "
          f"{spares} spare flops outside them"
          + (f", {len(used)} spare cells in use by the ECO, none of them a flop" if used and not any(
              "in use, outside" in finding for finding in plain_findings) else ""))
    for finding in findings[:20]:
        print(f"check_scan: {finding}")
    if arguments.trace_only:
        if findings:
            sys.exit(f"check_scan: FAIL, {len(findings)} test enables off scan_en or flops outside the chains")
        return

    try:
        failures = simulate(chains, arguments, Path(arguments.work))
    except ChainError as error:
        sys.exit(f"check_scan: {error}")
    for failure in failures[:20]:
        print(f"check_scan: {failure}")
    if failures or findings:
        sys.exit(f"check_scan: FAIL, {len(failures)} faults in the shift, "
                 f"{len(findings)} test enables off scan_en or flops outside the chains")
    print("check_scan: every chain shifts its pattern to scan_out on time")


if __name__ == "__main__":
    main()
