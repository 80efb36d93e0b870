#!/usr/bin/env python3
"""Placed design against the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path


class ParseError(Exception):
    pass


# LEF

def read_lef(paths):
    """Macro sizes, classes and pin directions; layer order of the technology."""
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and pin is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and len(words) >= 2 and words[1] in ("ROUTING", "CUT"):
                if words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
            elif words[0] == "END" and layer and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                layer = None
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif macro is not None and words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
    return macros, layers


# DEF

def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"(^|\s)#.*", "", line)
        for token in re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', line):
            tokens.append((token, number))
    return tokens


def split_statements(tokens, start, end):
    """Statements from '-' to ';' between two token indexes."""
    statements = []
    current = []
    for index in range(start, end):
        token = tokens[index]
        current.append(token)
        if token[0] == ";":
            statements.append(current)
            current = []
    if current:
        raise ParseError(f"line {current[0][1]}: statement without ';'")
    return statements


def points(words):
    """Coordinates of ( x y ) groups, with * for a repeated value."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values = []
            index += 1
            while words[index] != ")":
                values.append(words[index])
                index += 1
            found.append(values)
        index += 1
    return found


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES",
            "PINPROPERTIES", "COMPONENTMASKSHIFT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
COMPONENT_KEYS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO",
                  "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}
PIN_KEYS = {"NET", "DIRECTION", "USE", "PORT", "LAYER", "PLACED", "FIXED", "COVER", "SPECIAL",
            "POLYGON", "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
            "ANTENNAPINGATEAREA", "ANTENNAMODEL", "ANTENNAPINDIFFAREA", "ANTENNAPINMAXAREACAR",
            "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINMAXSIDEAREACAR",
            "ANTENNAPINMAXCUTCAR", "PROPERTY"}
WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_KEYS = WIRE_KEYS | {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "ORIGINAL",
                        "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET",
                        "VOLTAGE", "RECT", "POLYGON", "VIA", "SUBNET"}


def wire_shapes(words, vias, special, line):
    """Boxes of the wires and vias of one net, as (layer, x0, y0, x1, y1)."""
    shapes = []
    index = 0
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        if word in WIRE_KEYS or word == "NEW":
            layer = words[index + 1]
            index += 2
            width = 0
            last = None
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        if word in ("SHAPE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT" and index + 1 < len(words) and words[index + 1] == "(":
            # A routed net's patch, given relative to the wire's last point
            end = words.index(")", index)
            offsets = [int(value) for value in words[index + 2:end]]
            if last is None or layer is None or len(offsets) != 4:
                raise ParseError(f"line {line}: patch without a point before it")
            shapes.append((layer, last[0] + min(offsets[0], offsets[2]), last[1] + min(offsets[1], offsets[3]),
                           last[0] + max(offsets[0], offsets[2]), last[1] + max(offsets[1], offsets[3])))
            index = end + 1
            continue
        if word == "RECT" or word == "POLYGON":
            rect_layer = words[index + 1]
            coordinates = points(words[index + 2:index + 2 + 4 * 8])
            xs = [int(point[0]) for point in coordinates[: (2 if word == "RECT" else len(coordinates))]]
            ys = [int(point[1]) for point in coordinates[: (2 if word == "RECT" else len(coordinates))]]
            shapes.append((rect_layer, min(xs), min(ys), max(xs), max(ys)))
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if layer is None:
                raise ParseError(f"line {line}: wire point before its layer")
            extension = 0 if special else width // 2
            if last is not None:
                half = width // 2 if width else 0
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if y0 == y1:
                    shapes.append((layer, x0 - extension, y0 - half, x1 + extension, y1 + half))
                else:
                    shapes.append((layer, x0 - half, y0 - extension, x1 + half, y1 + extension))
            else:
                shapes.append((layer, x, y, x, y))
            last = (x, y)
            index = end + 1
            continue
        if last is not None and word in vias:
            via = vias[word]
            shapes.append(("via", last[0] + via[0], last[1] + via[1], last[0] + via[2], last[1] + via[3]))
            index += 1
            continue
        if last is not None and re.fullmatch(r"[\w\-\[\]$.]+", word) and word not in ("+", ";"):
            # A via of the technology: its point is where it stands.
            shapes.append(("via", last[0], last[1], last[0], last[1]))
            index += 1
            continue
        index += 1
    return shapes


def read_def(path):
    text = Path(path).read_text()
    tokens = tokenize(text)
    design = {"units": 1000, "die": [], "components": {}, "pins": {}, "nets": {}, "special": [],
              "connections": {}, "rows": 0}
    vias = {}
    index = 0
    while index < len(tokens):
        word, line = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "DESIGN":
            return design
        if word in SECTIONS:
            end = index
            while not (tokens[end][0] == "END" and end + 1 < len(tokens) and tokens[end + 1][0] == word):
                end += 1
                if end >= len(tokens) - 1:
                    raise ParseError(f"line {line}: {word} has no END")
            header_end = index
            if word != "PROPERTYDEFINITIONS":
                while tokens[header_end][0] != ";":
                    header_end += 1
            statements = split_statements(tokens, header_end + 1 if word != "PROPERTYDEFINITIONS" else index + 1, end)
            read_section(word, statements, design, vias)
            index = end + 2
            continue
        if word in STATEMENTS:
            end = index
            while tokens[end][0] != ";":
                end += 1
            words = [token[0] for token in tokens[index:end]]
            if word == "UNITS":
                design["units"] = int(words[3])
            elif word == "DIEAREA":
                design["die"] = [(int(x), int(y)) for x, y in points(words)]
            elif word == "ROW":
                design["rows"] += 1
            index = end + 1
            continue
        raise ParseError(f"line {line}: unparsed statement '{word}'")
    raise ParseError("no END DESIGN")


def read_section(section, statements, design, vias):
    for statement in statements:
        words = [token[0] for token in statement]
        line = statement[0][1]
        if section in ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS",
                       "FILLS", "STYLES", "PINPROPERTIES", "BLOCKAGES", "COMPONENTMASKSHIFT"):
            continue
        if words[0] != "-":
            raise ParseError(f"line {line}: unparsed line in {section}")
        if section == "VIAS":
            boxes = [points(words[position:position + 6]) for position, word in enumerate(words) if word == "RECT"]
            xs = [int(point[0]) for box in boxes for point in box]
            ys = [int(point[1]) for box in boxes for point in box]
            if xs:
                vias[words[1]] = (min(xs), min(ys), max(xs), max(ys))
            else:
                vias[words[1]] = (0, 0, 0, 0)
        elif section == "COMPONENTS":
            read_component(words, line, design)
        elif section == "PINS":
            read_pin(words, line, design)
        elif section in ("NETS", "SPECIALNETS"):
            read_net(words, line, design, vias, section == "SPECIALNETS")


def read_component(words, line, design):
    name, master = words[1], words[2]
    component = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
    index = 3
    while index < len(words) and words[index] != ";":
        if words[index] == "+":
            key = words[index + 1]
            if key not in COMPONENT_KEYS:
                raise ParseError(f"line {line}: unparsed component key '{key}'")
            if key in ("PLACED", "FIXED", "COVER"):
                component["status"] = key
                component["x"] = int(words[index + 3])
                component["y"] = int(words[index + 4])
                component["orient"] = words[index + 6]
        index += 1
    design["components"][name] = component


def read_pin(words, line, design):
    name = words[1]
    pin = {"net": name, "direction": "", "use": "SIGNAL", "shapes": [], "x": None, "y": None}
    index = 2
    shapes = []
    while index < len(words) and words[index] != ";":
        if words[index] == "+":
            key = words[index + 1]
            if key not in PIN_KEYS:
                raise ParseError(f"line {line}: unparsed pin key '{key}'")
            if key == "NET":
                pin["net"] = words[index + 2]
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "LAYER":
                coordinates = points(words[index + 3:index + 12])
                shapes.append((words[index + 2], [(int(x), int(y)) for x, y in coordinates[:2]]))
            elif key in ("PLACED", "FIXED", "COVER"):
                pin["x"] = int(words[index + 3])
                pin["y"] = int(words[index + 4])
                orient = words[index + 6]
                if orient != "N":
                    raise ParseError(f"line {line}: pin {name} has orientation {orient}")
                for layer, ((x0, y0), (x1, y1)) in shapes:
                    pin["shapes"].append((layer, pin["x"] + min(x0, x1), pin["y"] + min(y0, y1),
                                          pin["x"] + max(x0, x1), pin["y"] + max(y0, y1)))
                shapes = []
        index += 1
    design["pins"][name] = pin


def read_net(words, line, design, vias, special):
    name = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(tuple(words[index + 1:end]))
        index = end + 1
    rest = words[index:]
    for position, word in enumerate(rest):
        if word == "+" and position + 1 < len(rest) and rest[position + 1] not in NET_KEYS | {"SHAPE", "STYLE", "MASK"}:
            raise ParseError(f"line {line}: unparsed net key '{rest[position + 1]}'")
    shapes = wire_shapes(rest, vias, special, line)
    if special:
        design["special"].append((name, shapes))
    else:
        design["nets"][name] = shapes
        design["connections"][name] = [connection for connection in connections if len(connection) == 2]


# Geometry

ORIENTED = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "E": "R90", "W": "R270", "FE": "MXR90", "FW": "MYR90"}


def component_box(component, lef, units):
    """Placed box in database units; a quarter turn swaps the sides."""
    width, height = (round(value * units) for value in lef[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def in_notch(box, notch):
    """True where a box reaches past the notch's edges."""
    x0, y0, x1, y1 = box
    return x1 > notch[0] and y1 > notch[1] and x0 < notch[2] and y0 < notch[3]


def inside_l(box, width, height, notch):
    x0, y0, x1, y1 = box
    return x0 >= 0 and y0 >= 0 and x1 <= width and y1 <= height and not in_notch(box, notch)


def polygon_area(points_list):
    area = 0
    for index, (x0, y0) in enumerate(points_list):
        x1, y1 = points_list[(index + 1) % len(points_list)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


# Checks

def repeater_output(master):
    """Output pin of a buffer, hold delay cell or inverter, which chains and trees pass through."""
    if re.fullmatch(r"sg13g2_buf_\d+", master) or re.fullmatch(r"sg13g2_dlygate\w+", master):
        return "X"
    if re.fullmatch(r"sg13g2_inv_\d+", master):
        return "Y"
    return None


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def trace_chains(design, lef, scan):
    """Chains from scan_in[i] to scan_out[i] through SCD pins, with buffers passed over."""
    components = design["components"]
    net_of = {}
    loads = {}
    driver = {}
    for net, connections in design["connections"].items():
        for component, pin in connections:
            if component == "PIN":
                net_of[("PIN", pin)] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = lef[components[component]["master"]]
            net_of[(component, pin)] = net
            direction = master["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    for pin, data in design["pins"].items():
        net_of.setdefault(("PIN", pin), data["net"])

    def is_buffer(component):
        return repeater_output(components[component]["master"]) is not None

    def reached(net):
        """Pins reached from a net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if component != "PIN" and is_buffer(component) and pin == "A":
                    output = net_of.get((component, repeater_output(components[component]["master"])))
                    if output:
                        pending.append(output)
                else:
                    found.append((component, pin))
        return found

    def clock_port(component):
        net = net_of.get((component, "CLK"))
        for _ in range(200):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if re.fullmatch(r"sg13g2_\w*lgcp_\d+", master):
                net = net_of.get((source, "CLK"))
            elif re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def scan_flop(component):
        return component != "PIN" and fnmatch.fnmatch(components[component]["master"], scan["scan_flop"])

    chains = []
    problems = []
    for index in range(scan["chains"]):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] is missing")
            chains.append([])
            continue
        members = []
        net = start
        while True:
            ends = reached(net)
            following = [component for component, pin in ends if pin == "SCD" and scan_flop(component)]
            outputs = [pin for component, pin in ends if component == "PIN" and pin == f"scan_out[{index}]"]
            if outputs and not following:
                break
            if len(following) != 1:
                problems.append(f"chain {index} breaks after {len(members)} flops "
                                f"({len(following)} scan inputs follow)")
                break
            if following[0] in members:
                problems.append(f"chain {index} loops at {following[0]}")
                break
            members.append(following[0])
            net = net_of.get((following[0], "Q"))
            if net is None:
                problems.append(f"chain {index} ends at {following[0]}, whose Q drives nothing")
                break
        chains.append(members)

    domains = {component: clock_port(component) for component in components if scan_flop(component)}
    return chains, domains, problems, net_of, driver, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flow", nargs="+", required=True, help="layout scripts that set the routing layers")
    parser.add_argument("--spares-used", help="record of an ECO that lists the spare cells it took into use")
    parser.add_argument("--placed-def", help="with --spares-used: the released placement, whose logic cells the spares serve")
    parser.add_argument("--configuration", help="a table of [check] that overrides its bounds for this configuration")
    args = parser.parse_args()

    if args.spares_used and not args.placed_def:
        sys.exit("check_floorplan: --spares-used needs --placed-def")
    for path in [args.def_file, args.outline, args.settings] + args.lef + args.flow + \
            [path for path in (args.spares_used, args.placed_def) if path]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing input {path}")

    settings = tomllib.loads(Path(args.settings).read_text())
    outline = json.loads(Path(args.outline).read_text())
    lef, layers = read_lef(args.lef)
    try:
        design = read_def(args.def_file)
    except (ParseError, ValueError, IndexError) as error:
        sys.exit(f"check_floorplan: {args.def_file}: {error}")

    report = Report()
    units = design["units"]
    width = round(outline["width_um"] * units)
    height = round(outline["height_um"] * units)
    notch = (round(outline["notch_x_um"] * units), round(outline["notch_y_um"] * units), width, height)
    halo = round(outline["halo_um"] * units)
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in lef:
            sys.exit(f"check_floorplan: no LEF for {component['master']} ({name})")

    # Outline
    expected = [(0, 0), (width, 0), (width, notch[1]), (notch[0], notch[1]), (notch[0], height), (0, height)]
    die = design["die"]
    die_set = set(die)
    if len(die) == 2:
        report.result("outline", False, "the die is a rectangle, not the L")
    else:
        report.result("outline", die_set == set(expected) and len(die) == 6,
                      f"die polygon {die}" if die_set != set(expected) else
                      f"L of {width / units:.2f} x {height / units:.2f} um, notch from "
                      f"({notch[0] / units:.2f}, {notch[1] / units:.2f})")
    l_area = polygon_area(die) / units ** 2 if len(die) > 2 else 0.75 * width * height / units ** 2

    # Utilization over the L
    cell_area = 0.0
    for component in components.values():
        master = lef[component["master"]]
        if master["class"].startswith("CORE SPACER") or master["class"].startswith("CORE WELLTAP"):
            continue
        size = master["size"]
        cell_area += size[0] * size[1]
    utilization = cell_area / l_area if l_area else 0.0
    bounds = {key: value for key, value in settings["check"].items() if not isinstance(value, dict)}
    if args.configuration:
        overrides = settings["check"].get(args.configuration)
        if overrides is not None and not isinstance(overrides, dict):
            sys.exit(f"check_floorplan: [check] {args.configuration} is not a table")
        bounds.update(overrides or {})
    report.result("utilization", bounds["utilization_min"] <= utilization <= bounds["utilization_max"],
                  f"{100 * utilization:.1f}% of the L ({cell_area:.0f} of {l_area:.0f} um2), "
                  f"allowed {100 * bounds['utilization_min']:.0f} to {100 * bounds['utilization_max']:.0f}%")

    # Macros
    macros = {name: component for name, component in components.items()
              if lef[component["master"]]["class"].startswith("BLOCK")}
    planned = outline["macros"]
    for key, plan in planned.items():
        found = [name for name in macros if fnmatch.fnmatch(name, f"*{key}*") and macros[name]["master"] == plan["master"]]
        if len(found) != 1:
            report.result(f"macro {key}", False, f"{len(found)} instances of {plan['master']} match *{key}*")
            continue
        component = macros[found[0]]
        orientation = ORIENTED.get(component["orient"], component["orient"])
        box = component_box(component, lef, units)
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        problems = []
        if component["status"] not in ("FIXED", "PLACED", "COVER"):
            problems.append("unplaced")
        if orientation not in ("R0", "MX"):
            problems.append(f"orientation {orientation} is neither R0 nor MX")
        elif orientation != plan["orientation"]:
            problems.append(f"orientation {orientation}, planned {plan['orientation']}")
        if not inside_l(grown, width, height, notch):
            problems.append("halo leaves the L" + (" into the notch" if in_notch(grown, notch) else ""))
        report.result(f"macro {key}", not problems,
                      "; ".join(problems) if problems else
                      f"{found[0]} {orientation} at ({box[0] / units:.2f}, {box[1] / units:.2f}), halo inside the L")
    extra = [name for name in macros if not any(fnmatch.fnmatch(name, f"*{key}*") for key in planned)]
    report.result("macro count", not extra and len(macros) == len(planned),
                  f"{len(macros)} macros" + (f", unplanned: {' '.join(extra)}" if extra else ""))
    boxes = {name: component_box(component, lef, units) for name, component in macros.items()}
    overlaps = [(first, second) for first in boxes for second in boxes if first < second
                and boxes[first][0] < boxes[second][2] and boxes[second][0] < boxes[first][2]
                and boxes[first][1] < boxes[second][3] and boxes[second][1] < boxes[first][3]]
    report.result("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

    # Keep-outs and cells in the notch
    in_halo = []
    in_the_notch = []
    outside = []
    for name, component in components.items():
        if name in macros:
            continue
        box = component_box(component, lef, units)
        if in_notch(box, notch):
            in_the_notch.append(name)
        elif not inside_l(box, width, height, notch):
            outside.append(name)
        for macro_box in boxes.values():
            if box[0] < macro_box[2] + halo and macro_box[0] - halo < box[2] and box[1] < macro_box[3] + halo and macro_box[1] - halo < box[3]:
                in_halo.append(name)
                break
    report.result("keep-out", not in_halo, f"{len(in_halo)} cells within {halo / units:.1f} um of a macro"
                  + (f", such as {in_halo[0]}" if in_halo else ""))
    notch_macros = [name for name in macros if in_notch(boxes[name], notch)]
    report.result("notch cells", not in_the_notch and not notch_macros,
                  f"{len(in_the_notch) + len(notch_macros)} instances in the notch"
                  + (f", such as {(notch_macros + in_the_notch)[0]}" if in_the_notch or notch_macros else ""))
    report.result("die", not outside, f"{len(outside)} cells outside the die")

    # Wires, vias, grid and pins in the notch
    wires = sum(1 for shapes in design["nets"].values() for shape in shapes if in_notch(shape[1:], notch))
    grid = sum(1 for _, shapes in design["special"] for shape in shapes if in_notch(shape[1:], notch))
    pins = [name for name, pin in design["pins"].items() for shape in pin["shapes"] if in_notch(shape[1:], notch)]
    report.result("notch wires", wires == 0, f"{wires} signal wire or via shapes in the notch")
    report.result("notch grid", grid == 0, f"{grid} supply shapes in the notch")
    report.result("notch pins", not pins, f"{len(pins)} pins in the notch" + (f", such as {pins[0]}" if pins else ""))

    # Pin sides
    pin_settings = settings["pins"]
    sides = {}
    for edge in ("west", "south", "notch_horizontal", "notch_vertical"):
        for prefix in pin_settings[f"{edge}_order"]:
            for name in design["pins"]:
                if name == prefix or re.fullmatch(re.escape(prefix) + r"\[\d+\]", name):
                    sides[name] = edge
    wrong = []
    tolerance = units
    corner = (notch[0], notch[1])
    reach = bounds["adc_reach"] * units
    strip1 = [boxes[name] for name in boxes if fnmatch.fnmatch(name, "*strip1*")]
    bank1 = [boxes[name] for name in boxes if fnmatch.fnmatch(name, "*bank1*")]
    strip2 = [boxes[name] for name in boxes if fnmatch.fnmatch(name, "*strip2*")]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in sides:
            wrong.append(f"{name} belongs to no interface")
            continue
        if not pin["shapes"]:
            wrong.append(f"{name} is not placed")
            continue
        x0 = min(shape[1] for shape in pin["shapes"])
        y0 = min(shape[2] for shape in pin["shapes"])
        x1 = max(shape[3] for shape in pin["shapes"])
        y1 = max(shape[4] for shape in pin["shapes"])
        edge = sides[name]
        if edge == "west":
            good = x0 <= tolerance and (not strip1 or y1 <= strip1[0][1])
        elif edge == "south":
            good = y0 <= tolerance and (not bank1 or x0 >= bank1[0][2]) and (not strip2 or x1 <= strip2[0][0])
        elif edge == "notch_horizontal":
            good = abs(y1 - notch[1]) <= tolerance and x0 >= notch[0] and x0 - corner[0] <= reach
        else:
            good = abs(x1 - notch[0]) <= tolerance and y0 >= notch[1] and y0 - corner[1] <= reach
        if not good:
            wrong.append(f"{name} is off its {edge.replace('_', ' ')} edge at ({x0 / units:.2f}, {y0 / units:.2f})")
    report.result("pin sides", not wrong, f"{len(wrong)} pins misplaced" + (f", such as: {wrong[0]}" if wrong else
                  f"; {len(sides)} pins on their interface edges"))

    # Routing layers
    top = bounds["top_signal_layer"]
    allowed = layers[:layers.index(top) + 1] if top in layers else []
    script_layers = []
    for path in args.flow:
        for match in re.finditer(r"set_routing_layers\s+(.*)", Path(path).read_text()):
            script_layers += re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", match.group(1))
    bad = [f"{low}-{high}" for low, high in script_layers if low not in allowed or high not in allowed]
    wired = {shape[0] for shapes in design["nets"].values() for shape in shapes if shape[0] != "via"}
    pin_layers = {shape[0] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]}
    high_wires = sorted((wired | pin_layers) - set(allowed))
    report.result("routing layers", bool(script_layers) and not bad and not high_wires,
                  ("no set_routing_layers in the flow" if not script_layers else
                   f"flow {' '.join(f'{low}-{high}' for low, high in script_layers)}"
                   + (f"; beyond {top}: {' '.join(bad + high_wires)}" if bad or high_wires else f", all within Metal1-{top}")))

    # Spare cells
    # An ECO's record names the spares it took into use. Those must drive
    # logic; every other spare keeps all its inputs on its own tie cells.
    spare_settings = settings["spares"]
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    used = set()
    unread = []
    if args.spares_used:
        for line in Path(args.spares_used).read_text().splitlines():
            fields = line.split()
            if not fields or fields[0] in ("nets", "net") or line.startswith("spares used"):
                continue
            if fields[0] != "spare" or len(fields) != 5:
                unread.append(line)
                continue
            used.add(fields[1])
    logic = [name for name, component in components.items() if name not in spares or name in used]
    logic = [name for name in logic if lef[components[name]["master"]]["class"] == "CORE"
             and not re.match(r"sg13g2_(fill|decap|antenna)", components[name]["master"])]
    kinds = {}
    for name, component in spares.items():
        kinds.setdefault(component["master"], []).append(name)
    missing_kinds = [master for master in spare_settings["cells"] if master not in kinds]
    stray = sorted(set(kinds) - set(spare_settings["cells"]) - {spare_settings["tie"]})
    logic_spares = sum(len(kinds.get(master, [])) for master in spare_settings["cells"])
    free_spares = logic_spares - len(used)
    if not args.spares_used:
        per_spare = len(logic) / free_spares if free_spares > 0 else float("inf")
        report.result("spare cells", not missing_kinds and not stray and per_spare <= spare_settings["logic_cells_per_spare"],
                      f"{free_spares} spare cells for {len(logic)} logic cells, one per {per_spare:.0f} "
                      f"(at most {spare_settings['logic_cells_per_spare']})"
                      + (f"; no {', '.join(missing_kinds)}" if missing_kinds else "")
                      + (f"; unexpected {', '.join(stray)}" if stray else ""))
    else:
        # The density bar holds for the released placement. An ECO spends
        # spares, so here the density is stated, and every kind must still
        # have a free cell.
        placed = read_def(args.placed_def)["components"]
        placed_logic = [name for name, component in placed.items() if not name.startswith("spare_")
                        and lef[component["master"]]["class"] == "CORE"
                        and not re.match(r"sg13g2_(fill|decap|antenna)", component["master"])]
        exhausted = [master for master in spare_settings["cells"]
                     if not [name for name in kinds.get(master, []) if name not in used]]
        per_spare = len(placed_logic) / free_spares if free_spares > 0 else float("inf")
        report.result("spares left", not missing_kinds and not stray and not exhausted,
                      f"{free_spares} free spare cells of {logic_spares} ({len(used)} in use), one per {per_spare:.1f} "
                      f"of the {len(placed_logic)} logic cells placed (the placement's bar is one per "
                      f"{spare_settings['logic_cells_per_spare']}), {free_spares / (l_area / 1e6):.0f} per mm2 of the L"
                      + (f"; none left of {', '.join(exhausted)}" if exhausted else "; free cells of every kind")
                      + (f"; unexpected {', '.join(stray)}" if stray else ""))
    untied = []
    off_ties = set()
    for net, connections in design["connections"].items():
        spare_pins = [(component, pin) for component, pin in connections if component in spares and component not in used]
        if not spare_pins:
            continue
        drivers = [component for component, pin in connections
                   if component in spares and components[component]["master"] == spare_settings["tie"]]
        others = [component for component, pin in connections
                  if component not in spares or (component in used and pin in ("Y", "X", "Q"))]
        if len(drivers) != 1 or others:
            untied.append(net)
            off_ties.update(component for component, pin in spare_pins
                            if components[component]["master"] != spare_settings["tie"])
    inputs_seen = sum(1 for net, connections in design["connections"].items()
                      for component, pin in connections if component in spares and component not in used)
    bands = [name for name in settings["spares"]["bands"]]
    band_clusters = {band: sum(1 for name in spares if name.startswith(f"spare_{band}_")) for band in bands}
    empty_bands = [band for band, count in band_clusters.items() if count == 0]
    report.result("spare ties", inputs_seen > 0 and not untied and not empty_bands,
                  f"{inputs_seen} pins of free spares on tie nets, each net driven by one spare tie cell and nothing else"
                  + (f"; {len(untied)} nets otherwise, such as {untied[0]}" if untied else "")
                  + (f"; no spares in the band of {', '.join(empty_bands)}" if empty_bands else
                     f"; spares in the bands of {', '.join(bands)}"))
    if args.spares_used:
        unknown = sorted(name for name in used if name not in spares)
        idle = []
        for name in sorted(used - set(unknown)):
            driven = [net for net, connections in design["connections"].items()
                      if any((name, pin) in connections for pin in ("Y", "X", "Q"))
                      and any(component != name for component, pin in connections)]
            if not driven:
                idle.append(name)
        unlisted = sorted(off_ties - used)
        report.result("spares in use", used and not unread and not unknown and not idle and not unlisted,
                      f"{len(used)} spares in use by the ECO, each driving logic"
                      + (f"; unread line in the record: {unread[0]}" if unread else "")
                      + (f"; no such spare: {', '.join(unknown)}" if unknown else "")
                      + (f"; driving nothing: {', '.join(idle)}" if idle else "")
                      + (f"; off their ties but not in the record: {', '.join(unlisted)}" if unlisted else ""))

    # Scan chains
    scan = dict(settings["scan"])
    scan.setdefault("scan_flop", "sg13g2_sdfrbp*")
    chains, domains, problems, net_of, driver, loads = trace_chains(design, lef, scan)
    found = [index for index, members in enumerate(chains) if members]
    report.result("chain count", len(found) == scan["chains"] and not problems,
                  f"{len(found)} of {scan['chains']} chains traced" + (f"; {problems[0]}" if problems else ""))
    crossing = []
    wrong_clock = []
    for index, members in enumerate(chains):
        clocks = {domains.get(member) for member in members}
        if len(clocks) > 1:
            crossing.append(f"chain {index} mixes {' '.join(sorted(str(clock) for clock in clocks))}")
        elif members and clocks != {scan["chain_domains"][index]}:
            wrong_clock.append(f"chain {index} on {clocks.pop()}, planned {scan['chain_domains'][index]}")
    report.result("chain clocks", not crossing and not wrong_clock,
                  "; ".join(crossing + wrong_clock) if crossing or wrong_clock else "no chain crosses a clock domain")
    stitched = {member for members in chains for member in members}
    unchained = [name for name in domains if name not in stitched]
    plain = [name for name, component in components.items()
             if re.fullmatch(r"sg13g2_(dfrbp|dfrbpq)_\d+", component["master"]) and name not in spares]
    report.result("full scan", not unchained and not plain,
                  f"{len(stitched)} scan flops chained, {len(unchained)} left out, {len(plain)} plain flops "
                  f"besides {len(kinds.get('sg13g2_dfrbpq_1', []))} spare flops")

    def synchronizer(name):
        return any(fnmatch.fnmatch(name, pattern) for pattern in scan["synchronizer_patterns"])

    def first_stage(name):
        if not synchronizer(name):
            return False
        net = net_of.get((name, "D"))
        for _ in range(50):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return True
            component = source[0]
            if repeater_output(components[component]["master"]):
                net = net_of.get((component, "A"))
                continue
            return not synchronizer(component)
        return True

    bad_ends = [f"chain {index} ends on {members[-1]}" for index, members in enumerate(chains)
                if members and first_stage(members[-1])]
    report.result("chain ends", not bad_ends, bad_ends[0] if bad_ends else "no chain ends on a synchronizer's first stage")

    # Scan enable tree
    limit = scan["max_fanout"]
    start = net_of.get(("PIN", "scan_en"))
    pending = [start] if start else []
    widest = 0
    sinks = 0
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        net_loads = loads.get(net, [])
        widest = max(widest, len(net_loads))
        for component, pin in net_loads:
            if component != "PIN" and repeater_output(components[component]["master"]):
                pending.append(net_of.get((component, repeater_output(components[component]["master"]))))
            elif pin in ("SCE",):
                sinks += 1
    report.result("scan enable tree", start is not None and widest <= limit and sinks >= len(stitched),
                  f"{sinks} SCE pins over {len(seen)} nets, widest net {widest} loads (limit {limit})")

    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
