"""Read the hand-off views back and fail on any mismatch with the netlist, the layout or sign-off."""

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import sys

# Edge of each port group, first match wins.
EDGES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("reg_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
SIGNAL_LAYERS = ["M4", "M5", "M6", "M7"]
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
OPEN_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The model is sampled from the same timing at zero input slew, so its setup times agree with the
# block's to their rounding (0.01 ps). Its clock-to-output tables are indexed by the whole net
# capacitance, the port load plus the pin's own capacitance, and are interpolated between their
# load points, which was seen to cost up to 0.35 ps. 2 ps covers both and stays far below the
# 23 ps that a 5% derate makes at SS.
MODEL_TOLERANCE_PS = 2.0

# The sign-off reads the same SPEF with its own copy of the libraries, which was seen 0.2 ps off
# at SS. 2 ps covers that and is a third of the hold slack at FF.
READBACK_TOLERANCE_PS = 2.0


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# NETLIST
def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"check_views: {path} has no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(module.group(1)):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# LEF
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\n", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"check_views: {path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
    }


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(word) for word in words[1:5])))
    return shapes


def edges_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = set()
    if x0 == 0:
        touching.add("west")
    if x1 == width:
        touching.add("east")
    if y0 == 0:
        touching.add("south")
    if y1 == height:
        touching.add("north")
    return touching


# DEF
def def_die(path):
    units = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                x0, y0, x1, y1 = (float(word) for word in words[2:4] + words[6:8])
                return ((x1 - x0) / units, (y1 - y0) / units)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise SystemExit(f"check_views: {path} has no DIEAREA before its components")


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise SystemExit(f"check_views: unreadable Liberty at {text[position:position + 40]!r}")
            return
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            yield token


def read_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while tokens[position] != ")":
            value = take()
            if value != ",":
                values.append(value.strip('"'))
        take()
        return values

    def body(group):
        while tokens[position] != "}":
            name = take()
            mark = take()
            if mark == ":":
                group.attributes[name] = take().strip('"')
                if take() != ";":
                    raise SystemExit(f"check_views: {path}: no ';' after {name}")
            elif mark == "(":
                values = arguments()
                if tokens[position] == "{":
                    take()
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take()
                    group.attributes[name] = values
            else:
                raise SystemExit(f"check_views: {path}: unexpected {mark!r} after {name}")
        take()

    kind = take()
    take()
    library = Group(kind, arguments())
    take()
    body(library)
    return library


def liberty_pins(library, top):
    cells = [group for group in library.groups if group.kind == "cell" and group.names == [top]]
    if not cells:
        raise SystemExit(f"check_views: no cell {top} in library {library.names}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    pins[member.names[0]] = member
    return pins


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


def lookup(library, table, point):
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if not table.names or table.names[0] == "scalar":
        return rows[0][0]
    templates = [group for group in library.groups if group.kind == "lu_table_template" and group.names == table.names]
    if not templates:
        raise SystemExit(f"check_views: no table template {table.names[0]}")
    axes = []
    for number in (1, 2):
        index = table.attributes.get(f"index_{number}") or templates[0].attributes.get(f"index_{number}")
        variable = templates[0].attributes.get(f"variable_{number}")
        if index:
            axes.append(([float(value) for value in index[0].split(",")], point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def model_value(library, pin, clock_port, check, load):
    point = {
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "input_net_transition": 0.0,
        "total_output_net_capacitance": load,
    }
    values = []
    for timing in pin.groups:
        if timing.kind != "timing" or timing.attributes.get("related_pin") != clock_port:
            continue
        kind = timing.attributes.get("timing_type")
        # Early clock-to-output times stand in the groups with an sdf_cond.
        if check == "setup" and kind == "setup_rising":
            tables = ("rise_constraint", "fall_constraint")
        elif check == "clock_to_output" and kind == "rising_edge" and "sdf_cond" not in timing.attributes:
            tables = ("cell_rise", "cell_fall")
        else:
            continue
        values += [lookup(library, table, point) for table in timing.groups if table.kind in tables]
    return max(values) if values else None


# SDC
def late_derate(path):
    factors = set()
    for line in open(path):
        words = line.split()
        if words[:1] == ["set_timing_derate"] and "-late" in words and "[" not in line and "-cell_check" not in words:
            factors.add(float(words[-1]))
    if len(factors) != 1:
        raise SystemExit(f"check_views: {path} gives the cells and nets no single late derate: {sorted(factors)}")
    return factors.pop()


def port_load(path):
    loads = {float(line.split()[2]) for line in open(path) if line.startswith("set_load -pin_load")}
    if len(loads) != 1:
        raise SystemExit(f"check_views: {path} gives the outputs no single load: {sorted(loads)}")
    return loads.pop()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# CHECKS
def check_layout(results, view, lef_path, def_file, ports):
    lef = read_lef(lef_path, os.path.basename(view))
    width, height = lef["size"]
    wrong = []
    for port, direction in sorted(ports.items()):
        pin = lef["pins"].get(port)
        edge = next((edge for pattern, edge in EDGES if fnmatch.fnmatchcase(port, pattern)), None)
        if pin is None:
            wrong.append(f"{port} has no LEF pin")
        elif edge is None:
            wrong.append(f"{port} has no required edge")
        elif pin["direction"] != direction:
            wrong.append(f"{port} is {pin['direction']} in the LEF")
        elif not pin["shapes"]:
            wrong.append(f"{port} has no shape")
        for layer, rect in pin["shapes"] if pin and edge else []:
            found = "/".join(sorted(edges_of(rect, width, height))) or "inside"
            if layer not in SIGNAL_LAYERS or edge not in edges_of(rect, width, height):
                wrong.append(f"{port} lies on {layer} at the {found}, not on the {edge} edge")
    wrong += [f"{pin} is in the LEF but not in the netlist" for pin in sorted(set(lef["pins"]) - set(ports) - set(SUPPLIES))]
    results.judge("lef pins", not wrong, "; ".join(wrong[:5]) or f"{len(ports)} ports on their edges and layers")

    wrong = []
    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        layers = sorted({layer for layer, rect in pin["shapes"]}) if pin else []
        if pin is None:
            wrong.append(f"no {supply} pin")
        elif pin["use"] != use or layers != [SUPPLY_LAYER]:
            wrong.append(f"{supply} is {pin['use']} on {' '.join(layers)}")
    results.judge("lef supplies", not wrong, "; ".join(wrong) or f"VDD and VSS on {SUPPLY_LAYER}")

    die = (0.0, 0.0, width, height)
    closed = {layer for layer, rect in lef["obstructions"] if rect == die}
    upper = {layer for layer, rect in lef["obstructions"] if layer in OPEN_LAYERS}
    wrong = [f"{layer} is not closed" for layer in CLOSED_LAYERS if layer not in closed]
    wrong += [f"{layer} is closed over the die" for layer in sorted(upper & closed)]
    results.judge("lef obstructions", not wrong, "; ".join(wrong) or
                  f"M1 to M7 closed, {', '.join(sorted(upper)) or 'nothing'} over the block's own shapes")

    die_size = def_die(def_file)
    same = all(abs(a - b) < 0.0005 for a, b in zip(die_size, (width, height)))
    results.judge("lef size", same, f"LEF {width} x {height} um, DEF die {die_size[0]:g} x {die_size[1]:g} um")


def check_liberty(results, path, corner, top, ports):
    library = read_liberty(path)
    pins = liberty_pins(library, top)
    wrong = [f"{port} missing" for port in sorted(ports) if port not in pins]
    for port in sorted(set(ports) & set(pins)):
        if pins[port].attributes.get("direction") != ports[port]:
            wrong.append(f"{port} is {pins[port].attributes.get('direction')}")
        if "capacitance" not in pins[port].attributes:
            wrong.append(f"{port} has no capacitance")
    wrong += [f"{pin} is not in the netlist" for pin in sorted(set(pins) - set(ports))]
    results.judge(f"liberty pins {corner}", not wrong,
                  "; ".join(wrong[:5]) or f"{len(ports)} pins in {os.path.basename(path)}")
    return library


def check_model(results, library, top, sdc, port_timing):
    # The model's clock-to-output arcs carry no derate, where its setup and hold arcs do: the top
    # derates the block's delay arcs as it does any cell's. They are compared with that derate.
    derate = late_derate(sdc)
    load = port_load(sdc)
    pins = liberty_pins(library, top)
    block = {}
    bounded = set()
    with open(port_timing) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            # Reset inputs are bounded by set_max_delay without clock latency, which the model
            # turns into a plain setup arc.
            if row["bound"] == "1":
                bounded.add(row["port"])
                continue
            timed = block.setdefault((row["check"], row["clock_port"]), {})
            timed[row["port"]] = max(float(row["ps"]), timed.get(row["port"], float("-inf")))
    if not block:
        raise SystemExit(f"check_views: {port_timing} times no port")

    for (check, clock_port), timed in sorted(block.items()):
        modelled = {}
        for port in timed:
            # A timer that reads the model adds the pin's own capacitance to the port load. A port
            # whose output buffer stands far from its pin carries a few fF of its own.
            net_load = load + float(pins[port].attributes["capacitance"]) if port in pins else load
            value = model_value(library, pins[port], clock_port, check, net_load) if port in pins else None
            if value is not None and check == "clock_to_output":
                value *= derate
            modelled[port] = value
        missing = sorted(port for port, value in modelled.items() if value is None)
        if missing:
            results.judge(f"model {check} {clock_port}", False, f"no arc for {', '.join(missing[:5])}")
            continue
        block_worst = max(timed, key=timed.get)
        model_worst = max(modelled, key=modelled.get)
        differences = {port: abs(modelled[port] - timed[port]) for port in timed}
        largest = max(differences.values())
        results.judge(f"model {check} {clock_port}", largest <= MODEL_TOLERANCE_PS,
                      f"worst {modelled[model_worst]:.2f} ps ({model_worst}) in the model, "
                      f"{timed[block_worst]:.2f} ps ({block_worst}) in the block; "
                      f"{len(timed)} ports within {largest:.2f} ps")
    if bounded:
        print(f"      not compared, bounded by set_max_delay: {' '.join(sorted(bounded))}")


def check_signoff(results, report_path, def_file, gds, readback_paths):
    if not os.path.exists(report_path):
        results.judge("signoff report", False, f"{report_path} is missing")
        return
    report = json.load(open(report_path))
    inputs = {os.path.basename(path): digest for path, digest in report.get("inputs", {}).items()}
    for path in (def_file, gds):
        name = os.path.basename(path)
        same = inputs.get(name) == sha256(path)
        results.judge(f"signoff {os.path.splitext(name)[1][1:]}", same,
                      f"the report judged this {name}" if same else f"the report judged another {name}")

    readback = {}
    for path in readback_paths:
        with open(path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                readback[row["corner"]] = row
    figures = report.get("figures", {})
    for corner, check, figure in (("ss", "setup", "setup_slack_ns"), ("ff", "hold", "hold_slack_ns")):
        if figure not in figures or corner not in readback:
            results.judge(f"readback {check} {corner}", False, f"no {figure} in the report or no {corner} read-back")
            continue
        signoff_ps = figures[figure] * 1000
        views_ps = float(readback[corner][f"{check}_ps"])
        results.judge(f"readback {check} {corner}", abs(views_ps - signoff_ps) <= READBACK_TOLERANCE_PS,
                      f"{views_ps:.1f} ps from the views, {signoff_ps:.1f} ps at sign-off")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ports", required=True, help="the block's own port timing at SS")
    parser.add_argument("--readback", nargs=2, required=True, help="worst slacks of the views at SS and FF")
    parser.add_argument("--report", required=True, help="the sign-off report")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs=2, help="SS and FF models")
    args = parser.parse_args()
    view = os.path.join(args.views, args.name)
    liberty_paths = args.liberty or (f"{view}_ss.lib", f"{view}_ff.lib")
    results = Results()

    ports = netlist_ports(f"{view}.v", args.name)
    check_layout(results, view, args.lef or f"{view}.lef", args.def_file, ports)
    physical = netlist_ports(f"{view}_physical.v", args.name)
    same = set(physical) == set(ports) | set(SUPPLIES)
    results.judge("physical netlist", same, "the same ports with VDD and VSS" if same else
                  f"ports differ: {sorted(set(physical) ^ (set(ports) | set(SUPPLIES)))[:5]}")
    libraries = {corner: check_liberty(results, path, corner, args.name, ports)
                 for corner, path in zip(("ss", "ff"), liberty_paths)}
    check_model(results, libraries["ss"], args.name, f"{view}_func_ss.sdc", args.ports)
    check_signoff(results, args.report, args.def_file, f"{view}.gds", args.readback)

    print(f"views: {results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
