#!/usr/bin/env python3

import argparse
import math
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_placed import index_nets, read_lefs, read_settings, walk_chains  # noqa: E402

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "spare_group", "spare_suffix", "spare_columns", "spare_rows",
    "spare_reach", "core_clock", "scan_chains", "register_chain", "tap_master", "filler_cells",
]
LEFT_OUT = re.compile(r"(DECAP|TIEHI|TIELO)")
PASSABLE = r"(BUF|HB|INV|CKINV)"
INVERTER = re.compile(r"(INV|CKINV)")
SWAPPED = {"E", "W", "FE", "FW"}
EXAMPLES = 10
PATCH_COLUMNS = ["gate", "kind", "instance", "pin", "net"]
MOVE = "move"


def read_layout(path):
    """Components and net connections of a DEF, without the routing. Anything unread stops the check."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL spare check: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"FAIL spare check: no units in {path}")
    units = int(units.group(1))

    def items(name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            raise SystemExit(f"FAIL spare check: no {name} in {path}")
        found = [item.strip() for item in match.group(2).split(";")]
        found = [item for item in found if item]
        if len(found) != int(match.group(1)):
            raise SystemExit(f"FAIL spare check: {len(found)} {name} read in {path}, which declares {match.group(1)}")
        return found

    components = {}
    for item in items("COMPONENTS"):
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            raise SystemExit(f"FAIL spare check: unread component in {path}: {item[:120]}")
        name, cell, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "cell": cell,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
        }

    nets = {}
    for item in items("NETS"):
        match = re.fullmatch(r"- (\S+)(.*)", item, re.S)
        if not match:
            raise SystemExit(f"FAIL spare check: unread net in {path}: {item[:120]}")
        head = re.split(r"\s\+\s", match.group(2), 1)[0]
        if re.sub(r"\( \S+ \S+ \)", "", head).strip():
            raise SystemExit(f"FAIL spare check: unread connections of net {match.group(1)} in {path}")
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return {"components": components, "nets": nets}


def read_patch(path):
    """Rows of the ECO stage's patch table by line number, and the lines that do not read as a row."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL spare check: {error}")
    if not lines or lines[0].split("\t") != PATCH_COLUMNS:
        raise SystemExit(f"FAIL spare check: {path} does not begin with the header {' '.join(PATCH_COLUMNS)}")
    rows = []
    unread = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PATCH_COLUMNS) or not all(fields) or any(re.search(r"\s", field) for field in fields):
            unread.append(f"line {number} of {path} is unread: {line[:120]!r}")
        else:
            rows.append((number, dict(zip(PATCH_COLUMNS, fields))))
    return rows, unread


def report(name, failures, figure):
    print(f"{'FAIL' if failures else 'PASS'} spare {name}: {figure}")
    for failure in failures[:EXAMPLES]:
        print(f"    {failure}")
    if len(failures) > EXAMPLES:
        print(f"    and {len(failures) - EXAMPLES} more")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--spares", required=True, help="DEF written by the spare stage")
    parser.add_argument("--table", required=True, help="spare cell table to write")
    parser.add_argument("--patch", help="patch table of the ECO stage, read only")
    arguments = parser.parse_args()
    started = time.monotonic()
    if arguments.patch and pathlib.Path(arguments.patch).resolve() == pathlib.Path(arguments.table).resolve():
        raise SystemExit(f"FAIL spare check: the spare cell table would overwrite the patch table {arguments.patch}")

    try:
        settings = read_settings(arguments.settings, SETTINGS)
    except subprocess.CalledProcessError as error:
        raise SystemExit(f"FAIL spare check: {arguments.settings}: {error.stderr.strip()}")
    cells = read_lefs([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
    macro_cells = {name for name, item in read_lefs(settings["macro_lefs"].split()).items() if item["size"]}
    routed = read_layout(arguments.routed)
    stage = read_layout(arguments.spares)
    components = routed["components"]
    nets = routed["nets"]
    unknown = sorted({item["cell"] for item in components.values()} - set(cells))
    if unknown:
        raise SystemExit(f"FAIL spare check: masters without a LEF: {unknown[:EXAMPLES]}")
    print(f"spares of {arguments.routed} against {arguments.spares}" +
          (f" with the patch {arguments.patch}" if arguments.patch else ""))
    net_of, driver = index_nets(routed, cells)

    def pins(cell, direction):
        return [pin for pin, item in cells[cell]["pins"].items() if item["direction"] == direction]

    # EXPECTED GROUPS
    words = settings["spare_group"].split()
    mix = dict(zip(words[0::2], map(int, words[1::2])))
    suffix = settings["spare_suffix"]
    columns = int(settings["spare_columns"])
    rows = int(settings["spare_rows"])
    expected = {}
    for index in range(columns * rows):
        group = f"g{index:02d}"
        for kind, count in mix.items():
            for number in range(1, count + 1):
                expected[f"spare_{group}_{kind.lower()}_{number}"] = {
                    "cell": kind + suffix, "group": group, "column": index % columns, "row": index // columns,
                }
    spares = {name: item for name, item in components.items() if name.startswith("spare_")}
    present = {name: expected[name] for name in spares if name in expected}
    verdicts = {}

    # GROUPS AND MIX
    failures = []
    missing = [name for name in expected if name not in spares]
    extra = [name for name in spares if name not in expected]
    resized = [name for name in present if spares[name]["cell"] != expected[name]["cell"]]
    failures += [f"{name} is missing" for name in missing]
    failures += [f"{name} ({spares[name]['cell']}) is no spare of the settings" for name in extra]
    failures += [f"{name} is {spares[name]['cell']}, not {expected[name]['cell']}" for name in resized]
    groups = {item["group"] for item in present.values()}
    whole = groups - {expected[name]["group"] for name in missing + resized}
    figure = (f"{len(groups)} groups found and {len(whole)} whole, of {columns * rows} ({columns} columns x {rows} rows), "
              f"{len(spares)} spare cells of {len(expected)}, {len(missing)} missing, {len(extra)} extra, "
              f"{len(resized)} of another master; a group is " + " ".join(f"{kind} x{count}" for kind, count in mix.items()))
    if not mix or len(whole) != columns * rows:
        failures.insert(0, f"{len(whole)} whole groups, not {columns * rows}")
    verdicts["groups"] = report("groups", failures, figure)

    # PATCH TABLE
    # Rows on a spare give the pins of a used spare, the other rows the pins of ordinary cells
    # that the patch moved. The rule itself is reported after the reach.
    used_spares = {}
    listed = {}
    patch_failures = []
    if arguments.patch:
        rows, patch_failures = read_patch(arguments.patch)
        if not rows:
            patch_failures.append(f"no rows in {arguments.patch}")
        for number, row in rows:
            gate, kind, name, pin, net = (row[column] for column in PATCH_COLUMNS)
            where = f"line {number}, {name} {pin}"
            if name not in components:
                patch_failures.append(f"{where}: no such instance")
                continue
            cell = components[name]["cell"]
            if pin not in pins(cell, "INPUT") + pins(cell, "OUTPUT"):
                patch_failures.append(f"{where}: {cell} has no signal pin {pin}")
                continue
            if (name, pin) in listed:
                patch_failures.append(f"{where}: listed again")
                continue
            listed[(name, pin)] = net
            if name in spares and name not in present:
                patch_failures.append(f"{where}: {name} is no spare of the settings")
            elif name in present and cell.startswith("TIELO"):
                patch_failures.append(f"{where}: the low tie of {present[name]['group']} stays on its tie net")
            elif name in present:
                if cell.startswith("SDFH") and pin not in ("D", "QN"):
                    patch_failures.append(f"{where}: a spare flop gives the patch only D and QN")
                if gate == MOVE:
                    patch_failures.append(f"{where}: a used spare is listed under its gate, not {MOVE}")
                if kind.lower() not in (cell.lower(), cell.removesuffix(suffix).lower()):
                    patch_failures.append(f"{where}: listed as {kind}, is {cell}")
                if used_spares.setdefault(name, gate) != gate:
                    patch_failures.append(f"{where}: listed under {gate} and {used_spares[name]}")
            else:
                if gate != MOVE:
                    patch_failures.append(f"{where}: a moved pin is listed under {MOVE}, not {gate}")
                if kind != cell:
                    patch_failures.append(f"{where}: listed as {kind}, is {cell}")
    listed_on = {}
    for (name, pin), net in listed.items():
        listed_on.setdefault(net, set()).add((name, pin))
    unused = "unused " if arguments.patch else ""

    # REACH
    # Centre to centre, Manhattan. The grid's bucket is the reach, so the nearest spare within
    # reach always lies in the 3 x 3 buckets around a cell, and only a cell out of reach is
    # measured against every spare of the kind.
    reach = float(settings["spare_reach"])
    physical = {settings["tap_master"], *settings["filler_cells"].split()}

    def centre(item):
        width, height = cells[item["cell"]]["size"]
        if item["orient"] in SWAPPED:
            width, height = height, width
        return item["at"][0] + width / 2, item["at"][1] + height / 2

    def bucket(x, y):
        return int(x // reach), int(y // reach)

    left_out = {}
    logic = []
    unplaced = []
    for name, item in components.items():
        cell = item["cell"]
        if name.startswith("spare_"):
            continue
        if cell in physical or cell in macro_cells or LEFT_OUT.match(cell):
            left_out[cell] = left_out.get(cell, 0) + 1
        elif item["at"] is None:
            unplaced.append(name)
        else:
            logic.append((name, *centre(item)))

    def measure(names):
        """Spares of each kind among these, and the worst distance to them and the cells out of reach."""
        kinds = {kind + suffix: [] for kind in mix}
        grid = {cell: {} for cell in kinds}
        for name in names:
            item = spares[name]
            if item["cell"] in kinds and item["at"] is not None:
                x, y = centre(item)
                kinds[item["cell"]].append((x, y, name))
                grid[item["cell"]].setdefault(bucket(x, y), []).append((x, y))
        around = {cell: {} for cell in kinds}
        worst = {cell: (0.0, None) for cell in kinds}
        far = {cell: [] for cell in kinds}
        for name, x, y in logic:
            key = bucket(x, y)
            for cell, spots in kinds.items():
                if key not in around[cell]:
                    around[cell][key] = [spot for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                                         for spot in grid[cell].get((key[0] + dx, key[1] + dy), [])]
                distance = min((abs(x - spot_x) + abs(y - spot_y) for spot_x, spot_y in around[cell][key]),
                               default=math.inf)
                if distance > reach:
                    distance = min((abs(x - spot_x) + abs(y - spot_y) for spot_x, spot_y, _ in spots), default=math.inf)
                if distance > worst[cell][0]:
                    worst[cell] = (distance, name)
                if distance > reach + 1e-6:
                    far[cell].append(name)
        return kinds, worst, far

    kinds, worst, far = measure([name for name in spares if name not in used_spares])
    if arguments.patch:
        _, worst_all, _ = measure(spares)
        used_kind = {cell: sum(1 for name in used_spares if spares[name]["cell"] == cell) for cell in kinds}

    failures = [f"{name} is not placed" for name in unplaced]
    if not logic:
        failures.append("no placed logic cells")
    lines = []
    for cell, (distance, name) in worst.items():
        if far[cell]:
            failures.append(f"{len(far[cell])} cells more than {reach:g} um from every {unused}{cell}")
        if name is None or not kinds[cell]:
            lines.append(f"    {cell:<22} no {unused}spare of the kind")
        else:
            x, y = next((x, y) for cell_name, x, y in logic if cell_name == name)
            nearest = min(kinds[cell], key=lambda spot: abs(x - spot[0]) + abs(y - spot[1]))[2]
            lines.append(f"    {cell:<22} worst {distance:6.3f} um at {name} ({components[name]['cell']}, centre "
                         f"{x:.3f} {y:.3f}), nearest {nearest}")
        if arguments.patch:
            lines.append(f"    {'':<22} worst {worst_all[cell][0]:6.3f} um counting the used spares, "
                         f"{used_kind[cell]} used, {len(kinds[cell])} left")
    worst_cell = max(worst, key=lambda cell: worst[cell][0])
    beyond = {name for names in far.values() for name in names}
    figure = (f"{len(logic)} placed logic cells, {len(beyond)} beyond {reach:g} um of {'an unused' if arguments.patch else 'a'} "
              f"spare of some kind, worst {worst[worst_cell][0]:.3f} um ({worst_cell})")
    if arguments.patch:
        worst_all_cell = max(worst_all, key=lambda cell: worst_all[cell][0])
        figure += f", {worst_all[worst_all_cell][0]:.3f} um ({worst_all_cell}) counting the {len(used_spares)} used spares"
    verdicts["reach"] = report("reach", failures, figure)
    print("\n".join(lines))
    if beyond:
        print("    beyond reach: " + " ".join(sorted(beyond)))
    print(f"    left out: {len(spares)} spare cells, " + ", ".join(f"{cell} {count}" for cell, count in sorted(left_out.items())))
    print(f"    (the tap {settings['tap_master']}, the filler cells {settings['filler_cells']}, "
          f"DECAP*, TIEHI*, TIELO* and the macros {' '.join(sorted(macro_cells))})")

    # PATCH
    # A used gate's output drives a net of the patch alone, so every other pin on it must be in
    # the table. A used flop's QN keeps its place in the scan chain, so SI pins, the buffers and
    # inverters of the chain and a scan_out port need no row there.
    if arguments.patch:
        failures = patch_failures
        for name in sorted(used_spares):
            cell = spares[name]["cell"]
            signals = ["D", "QN"] if cell.startswith("SDFH") else pins(cell, "INPUT") + pins(cell, "OUTPUT")
            for pin in signals:
                if (name, pin) not in listed:
                    failures.append(f"{name} {pin} is on {net_of.get((name, pin), 'no net')}, not in the table")

        spare_pins = moved_pins = off = 0
        for (name, pin), net in sorted(listed.items()):
            if name in used_spares:
                spare_pins += 1
            else:
                moved_pins += 1
            found = net_of.get((name, pin))
            if found != net:
                off += 1
                failures.append(f"{name} {pin} is on {found or 'no net'}, not {net}")
            elif net not in driver and not any(other == "PIN" for other, _ in nets[net]):
                failures.append(f"{net} has no driver for {name} {pin}")

        for name in sorted(used_spares):
            cell = spares[name]["cell"]
            for pin in pins(cell, "OUTPUT"):
                net = net_of.get((name, pin))
                if net is None or listed.get((name, pin)) != net:
                    continue
                sources = [(other, other_pin) for other, other_pin in nets[net]
                           if other != "PIN" and other_pin in pins(components[other]["cell"], "OUTPUT")]
                if len(sources) > 1:
                    failures.append(f"{net} has {len(sources)} drivers: "
                                    + " ".join(f"{other} {other_pin}" for other, other_pin in sources))
                for other, other_pin in nets[net]:
                    if (other, other_pin) in sources or listed.get((other, other_pin)) == net:
                        continue
                    if other == "PIN":
                        chain = other_pin.startswith("scan_out")
                    else:
                        chain = other_pin == "SI" or re.match(PASSABLE, components[other]["cell"])
                    if cell.startswith("SDFH") and chain:
                        continue
                    failures.append(f"{net}, driven by {name} {pin}, carries {other} {other_pin}, which is not in the table")

        counts = {}
        for name in used_spares:
            kind = spares[name]["cell"].removesuffix(suffix)
            counts[kind] = counts.get(kind, 0) + 1
        figure = (f"{len(used_spares)} used spares for {len(set(used_spares.values()))} gates of the patch ("
                  + ", ".join(f"{kind} {counts[kind]}" for kind in mix if kind in counts) +
                  f"), {spare_pins} of their pins and {moved_pins} moved pins checked, {off} off their listed net")
        verdicts["patch"] = report("patch", failures, figure)

    # TIES
    by_group = {}
    for name, item in present.items():
        by_group.setdefault(item["group"], []).append(name)
    failures = []
    gate_inputs = flop_inputs = off = foreign = carried = 0
    for group, members in by_group.items():
        tie = f"spare_{group}_tielox1_1"
        net = net_of.get((tie, "L"))
        if tie not in present or net is None:
            failures.append(f"{group} has no low tie net")
            continue
        if net != f"spare_{group}_tie_lo":
            failures.append(f"{tie} L drives {net}, not spare_{group}_tie_lo")
        wanted = {(tie, "L")}
        for name in members:
            if name in used_spares:
                continue
            cell = spares[name]["cell"]
            if cell.startswith("SDFH"):
                wanted.add((name, "D"))
                flop_inputs += 1
            elif not cell.startswith("TIE"):
                wanted.update((name, pin) for pin in pins(cell, "INPUT"))
                gate_inputs += len(pins(cell, "INPUT"))
        connected = set(nets[net])
        allowed = listed_on.get(net, set())
        off += len(wanted - connected)
        foreign += len(connected - wanted - allowed)
        carried += len(connected & allowed)
        for name, pin in sorted(wanted - connected):
            failures.append(f"{name} {pin} is on {net_of.get((name, pin), 'no net')}, not {net}")
        for name, pin in sorted(connected - wanted - allowed):
            where = "port" if name == "PIN" else "driver" if pin in pins(components[name]["cell"], "OUTPUT") else \
                "pin of the group" if name in members else "pin outside the group"
            failures.append(f"{net} has another {where}: {name} {pin}")
    figure = (f"{len(by_group)} low tie nets for {gate_inputs} gate inputs and {flop_inputs} flop D pins, {off} of "
              f"these pins off their own group's net, {foreign} other pins or drivers on the nets")
    if arguments.patch:
        figure += f", {carried} pins of the patch table on the nets, {len(used_spares)} used spares left to the patch"
    verdicts["ties"] = report("ties", failures, figure)

    # OPEN OUTPUTS
    failures = []
    alone = floating = 0
    for name in present:
        cell = spares[name]["cell"]
        if cell.startswith("SDFH") or cell.startswith("TIELO") or name in used_spares:
            continue
        for pin in pins(cell, "OUTPUT"):
            net = net_of.get((name, pin))
            if net is None:
                floating += 1
            elif nets[net] == [(name, pin)]:
                alone += 1
            else:
                failures.append(f"{name} {pin} drives {net} with {len(nets[net]) - 1} other pins")
    figure = f"{floating + alone + len(failures)} gate and high tie outputs, {floating} without a net, {alone} alone on a net"
    if arguments.patch:
        gates = sum(1 for name in used_spares if not spares[name]["cell"].startswith("SDFH"))
        figure += f", the outputs of {gates} used gates left to the patch"
    verdicts["outputs"] = report("outputs", failures, figure)

    # FLOPS
    # Repair buffers a net with inverter pairs as well as buffers, so a clock or scan enable may
    # pass inverters as long as their count is even.
    def trace(net, port):
        """Buffers and inverters between a net and the port behind it, or the reason the trace stops."""
        path = []
        for _ in range(64):
            if net is None:
                return path, "no net"
            if ("PIN", port) in nets[net]:
                inverters = sum(1 for name in path if INVERTER.match(components[name]["cell"]))
                return path, f"{inverters} inverters on the way" if inverters % 2 else None
            ports = [pin for name, pin in nets[net] if name == "PIN"]
            if ports:
                return path, f"{net} reaches port {ports[0]}"
            sources = [name for name, pin in nets[net] if pin in pins(components[name]["cell"], "OUTPUT")]
            if len(sources) != 1:
                return path, f"{net} has {len(sources)} drivers"
            cell = components[sources[0]]["cell"]
            inputs = pins(cell, "INPUT")
            if not re.match(PASSABLE, cell) or len(inputs) != 1:
                return path, f"{net} is driven by {sources[0]} ({cell})"
            path.append(sources[0])
            net = net_of.get((sources[0], inputs[0]))
        return path, "over 64 cells deep"

    clock = settings["core_clock"]
    register_chain = int(settings["register_chain"])
    walks = walk_chains(routed, net_of, int(settings["scan_chains"]), PASSABLE)
    chain_of = {}
    for chain, (chain_flops, complete) in walks.items():
        if complete:
            chain_of.update((flop, chain) for flop in chain_flops)
    flops = [name for name in present if spares[name]["cell"].startswith("SDFH")]
    failures = []
    clock_depths = []
    clock_inverters = set()
    enable_depths = []
    leaves = set()
    for name in flops:
        path, reason = trace(net_of.get((name, "CLK")), clock)
        if reason:
            failures.append(f"{name} CLK does not come from {clock}: {reason}")
        else:
            clock_depths.append(len(path))
            clock_inverters.add(sum(1 for cell_name in path if INVERTER.match(components[cell_name]["cell"])))
            leaves.add(net_of[(name, "CLK")])
        path, reason = trace(net_of.get((name, "SE")), "scan_en")
        if reason:
            failures.append(f"{name} SE does not come from scan_en: {reason}")
        else:
            enable_depths.append(len(path))
        if name not in chain_of:
            failures.append(f"{name} is in no chain from scan_in to scan_out")
        elif chain_of[name] == register_chain:
            failures.append(f"{name} is in chain {register_chain}, the register clock's")
    complete_chains = sum(1 for _, complete in walks.values() if complete)
    used = sorted({chain_of[name] for name in flops if name in chain_of})
    figure = (f"{len(flops)} flops, CLK from {clock} through {min(clock_depths, default=0)} to "
              f"{max(clock_depths, default=0)} buffers and inverters ({' or '.join(map(str, sorted(clock_inverters)))} inverters) "
              f"onto {len(leaves)} leaf nets, SE from scan_en "
              f"through {min(enable_depths, default=0)} to {max(enable_depths, default=0)} buffers and inverters, "
              f"{sum(1 for name in flops if name in chain_of)} in the {complete_chains} whole chains of {len(walks)} "
              f"(chains {' '.join(map(str, used))})")
    verdicts["flops"] = report("flops", failures, figure)

    # PLACES
    before = {name: item for name, item in stage["components"].items() if name.startswith("spare_")}
    failures = []
    counts = {"moved": 0, "turned": 0, "resized": 0}
    for name in sorted(before.keys() - spares.keys()):
        failures.append(f"{name} is removed since the spare stage")
    for name in sorted(spares.keys() - before.keys()):
        failures.append(f"{name} is added since the spare stage")
    for name in sorted(before.keys() & spares.keys()):
        old, new = before[name], spares[name]
        if old["cell"] != new["cell"]:
            counts["resized"] += 1
            failures.append(f"{name} was {old['cell']}, is {new['cell']}")
        if old["at"] != new["at"]:
            counts["moved"] += 1
            failures.append(f"{name} moved from {old['at']} to {new['at']}")
        if old["orient"] != new["orient"]:
            counts["turned"] += 1
            failures.append(f"{name} turned from {old['orient']} to {new['orient']}")
    figure = (f"{len(before.keys() & spares.keys())} spare cells in both layouts, {len(before.keys() - spares.keys())} removed, "
              f"{len(spares.keys() - before.keys())} added, {counts['moved']} moved, {counts['turned']} turned, "
              f"{counts['resized']} of another master")
    if not before:
        failures.append(f"no spare cells in {arguments.spares}")
    verdicts["places"] = report("places", failures, figure)

    # TABLE
    table = pathlib.Path(arguments.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    order = sorted((name for name in present if spares[name]["at"] is not None),
                   key=lambda name: (present[name]["row"], present[name]["column"], spares[name]["at"][0]))
    with open(table, "w") as out:
        out.write("instance\tmaster\tgroup\tcolumn\trow\tx_um\ty_um\torient" + ("\tused" if arguments.patch else "") + "\n")
        for name in order:
            item = spares[name]
            out.write(f"{name}\t{item['cell']}\t{present[name]['group']}\t{present[name]['column']}\t"
                      f"{present[name]['row']}\t{item['at'][0]:.3f}\t{item['at'][1]:.3f}\t{item['orient']}" +
                      (f"\t{used_spares.get(name, '')}" if arguments.patch else "") + "\n")
    print(f"{len(order)} spare cells written to {table}")

    failed = [name for name, verdict in verdicts.items() if not verdict]
    print(f"{'FAIL' if failed else 'PASS'} spare check: {len(verdicts) - len(failed)} of {len(verdicts)} passed"
          f"{', failed ' + ' '.join(failed) if failed else ''}, {time.monotonic() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
