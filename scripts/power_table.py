#!/usr/bin/env python3
"""Sum a per-instance power table by group, by unit and by register group."""

import argparse
import collections
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E", "CI", "SE", "SI",
              "CLK", "ENA", "clk", "ce_in", "we_in", "addr_in", "wd_in", "wclk", "rclk", "raddr_in", "ren_in",
              "waddr_in", "wdata_in", "wen_in", "wmask_in"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
CLOCK_PORTS = {"clk", "reg_clk"}

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake(ram|regfile)")
REPEATER = re.compile(r"^(BUF|INV|HB)")

# UNITS
# Named instances take their unit from the hierarchy in their name. The lane units are those of
# fpc_lane; its own registers and clock gate are the lane's control.
LANE_UNITS = {
    "u_fifo": "fifo", "u_fp2fix": "fp2fix", "u_predictor": "predictor", "u_quantizer": "quantizer",
    "u_histogram": "histogram", "u_encoder": "encoder", "u_packer": "packer",
}
TOP_UNITS = {
    "u_builder": "code builder", "u_beat_pool": "beat pool", "u_axis_in": "axis in", "u_axis_out": "axis out",
    "u_regs": "regs",
    "u_core_reset_sync": "reset sync", "u_reg_reset_sync": "reset sync",
}
PORT_UNITS = [
    (re.compile(r"^s_axis_"), "axis in"), (re.compile(r"^m_axis_"), "axis out"),
    (re.compile(r"^reg_(?!clk)"), "regs"), (re.compile(r"^(rst_n|reg_rst_n)$"), "reset sync"),
    (re.compile(r"^(scan_|test_mode)"), "scan ports"),
]


def fail(message):
    sys.exit(f"power_table: {message}")


def plain(name):
    return name.replace("\\", "")


def named_unit(name):
    """Unit of a hierarchical instance name, or None for a flat one."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    lane = re.fullmatch(r"gen_lane\[(\d+)\]", parts[0])
    if lane:
        if len(parts) < 3 or parts[1] != "u_lane":
            fail(f"instance {name} is in lane {lane.group(1)} but not in its u_lane")
        unit = LANE_UNITS.get(parts[2], "control")
        return f"lane {lane.group(1)} {unit}"
    if parts[0] in TOP_UNITS:
        return TOP_UNITS[parts[0]]
    fail(f"instance {name} has no known unit")


def register_group(name):
    """Register name without indices and the cell suffix, such as lane 0 u_fifo.beats."""
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"^gen_lane\.u_lane\.", "", base)
    lane = re.match(r"gen_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return f"lane {lane.group(1)} " + base
    return base


def read_table(path):
    rows = {}
    try:
        table = open(path)
    except OSError as error:
        fail(f"no table: {error}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: the header is {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            name = plain(fields[0])
            if name in rows:
                fail(f"{path}:{number}: instance {name} is listed twice")
            rows[name] = (fields[1], values)
    if not rows:
        fail(f"{path}: the table has no instances")
    return rows


def read_netlist(path):
    """{instance: (cell, [(pin, [nets])])} and the module's ports."""
    text = open(path).read()
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"{path}: no module")
    body = text[start:end]
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s|[^()])*?)\s*\)", connections, re.S):
            nets = nets.strip().strip("{}")
            listed = [plain(net.strip()) for net in nets.split(",") if net.strip()]
            pins.append((pin, [net for net in listed if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)]))
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def classify(table, instances, ports):
    """Group and unit of every instance of the table."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins:
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
            elif pin in INPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
            else:
                fail(f"pin {pin} of {name} ({cell}) is neither a known input nor a known output")

    def outputs(name):
        return [net for pin, nets in instances[name][1] if pin in OUTPUT_PINS for net in nets]

    def inputs(name):
        return [net for pin, nets in instances[name][1] if pin in INPUT_PINS for net in nets]

    # Clock network: repeaters and clock gates reached from the clock ports through clock pins
    clock = set()
    frontier = [port for port in CLOCK_PORTS if port in ports]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if name in clock:
                continue
            if REPEATER.match(cell) or (CLOCK_GATE.match(cell) and pin == "CLK"):
                clock.add(name)
                frontier.extend(outputs(name))

    absent = [name for name in instances if name not in table]
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in the table, such as {absent[:3]}")

    group = {}
    unit = {}
    for name, (cell, values) in table.items():
        if name not in instances:
            fail(f"instance {name} of the table is not in the netlist")
        if PHYSICAL.match(cell):
            group[name] = "physical"
        elif MACRO.match(cell):
            group[name] = "SRAM"
        elif name in clock or CLOCK_GATE.match(cell):
            group[name] = "clock network"
        elif SEQUENTIAL.match(cell):
            group[name] = "sequential"
        else:
            group[name] = "combinational"
        named = named_unit(name)
        if named:
            unit[name] = named
        elif group[name] == "clock network":
            unit[name] = "clock tree"
        elif group[name] == "physical":
            unit[name] = "physical"
        elif group[name] != "combinational":
            fail(f"{group[name]} instance {name} ({cell}) has a flat name, so no unit")

    # Unnamed logic goes with the nearest register, SRAM or port that it drives, and failing
    # that with the nearest that drives it. A tie goes to the unit that most of them are in.
    def port_unit(port):
        base = port.split("[")[0]
        for pattern, found in PORT_UNITS:
            if pattern.match(base):
                return found
        fail(f"port {port} has no known unit")

    def nearest(start, forward):
        seen = {start}
        layer = [start]
        while layer:
            found = collections.Counter()
            following = []
            for name in layer:
                for net in (outputs(name) if forward else inputs(name)):
                    if net in ports and ports[net] == ("output" if forward else "input"):
                        found[port_unit(net)] += 1
                    neighbours = [load for load, pin in loads.get(net, [])] if forward else \
                        ([drivers[net]] if net in drivers else [])
                    for other in neighbours:
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in unit and group.get(other) != "combinational":
                            found[unit[other]] += 1
                        elif group.get(other, "combinational") == "combinational":
                            following.append(other)
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            layer = following
        return None

    for name in table:
        if name in unit:
            continue
        found = nearest(name, True) or nearest(name, False)
        if found is None:
            fail(f"instance {name} ({table[name][0]}) reaches no register, SRAM or port")
        unit[name] = found
    return group, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--out", required=True, help="TSV to write")
    parser.add_argument("--title", default="", help="first line of the printed table")
    parser.add_argument("--registers", type=int, default=15, help="register groups to print")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{arguments.limits} has no [power] macro_mw")
    table = read_table(arguments.table)
    instances, ports = read_netlist(arguments.netlist)
    group, unit = classify(table, instances, ports)

    sums = {kind: collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0]) for kind in ("group", "unit", "register")}
    for name, (cell, values) in table.items():
        estimate = 0.0
        if group[name] == "SRAM":
            if cell not in macro_mw:
                fail(f"SRAM {name} ({cell}) has no estimate in {arguments.limits}")
            estimate = macro_mw[cell] * 1e-3
        row = values + [estimate]
        keys = {"group": group[name], "unit": unit[name]}
        if group[name] == "sequential":
            keys["register"] = register_group(name)
        for kind, key in keys.items():
            for column in range(5):
                sums[kind][key][column] += row[column]

    total = [sum(values[column] for values in sums["group"].values()) for column in range(5)]
    with open(arguments.out, "w") as out:
        out.write("table\tname\tinternal_mw\tswitching_mw\tleakage_mw\tliberty_mw\tsram_estimate_mw\ttotal_mw\n")
        for kind in ("group", "unit", "register"):
            for key, values in sorted(sums[kind].items(), key=lambda item: -(item[1][3] + item[1][4])):
                figures = [value * 1e3 for value in values]
                out.write("\t".join([kind, key] + [f"{value:.6f}" for value in figures + [figures[3] + figures[4]]]) + "\n")
        figures = [value * 1e3 for value in total]
        out.write("\t".join(["total", "all"] + [f"{value:.6f}" for value in figures + [figures[3] + figures[4]]]) + "\n")

    def show(kind, heading, limit=None):
        print(f"\n{heading:<34}{'internal':>10}{'switching':>10}{'leakage':>10}{'estimate':>10}{'total mW':>10}")
        ordered = sorted(sums[kind].items(), key=lambda item: -(item[1][3] + item[1][4]))
        for key, values in ordered[:limit]:
            figures = [value * 1e3 for value in values]
            print(f"{key:<34}" + "".join(f"{value:>10.3f}" for value in figures[:3] + [figures[4], figures[3] + figures[4]]))
        if limit and len(ordered) > limit:
            print(f"({len(ordered) - limit} more register groups in {arguments.out})")

    if arguments.title:
        print(arguments.title)
    show("group", "group")
    show("unit", "unit")
    show("register", "register group", arguments.registers)
    figures = [value * 1e3 for value in total]
    print(f"\ntotal {figures[3] + figures[4]:.3f} mW: cells and SRAM Liberty {figures[3]:.3f}, "
          f"SRAM estimates {figures[4]:.3f}, of which leakage {figures[2]:.3f}")


if __name__ == "__main__":
    main()
