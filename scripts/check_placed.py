#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "target_utilization", "aspect_ratio", "die_margin",
    "plane_master", "histogram_master", "plane_west_fraction", "macro_halo", "signal_layers",
    "clock_layers", "scan_chains", "register_chain", "core_clock", "register_clock",
    "synchronizer_pattern", "min_stack_cuts",
]
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
POWER_LAYERS = {"M1", "M2", "M8", "M9"}


def read_settings(path, names=SETTINGS, optional=()):
    # A list written over several lines, such as a group of cells with counts, reads as one line.
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[string map {{\\n {{ }}}} [set {name}]]"\n' for name in names)
    script += "".join(f'if {{[info exists {name}]}} {{puts "{name}\\t[set {name}]"}}\n' for name in optional)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    if not set(names) <= set(settings):
        raise SystemExit(f"settings: missing {sorted(set(names) - set(settings))}")
    return settings


def read_lefs(paths):
    """Cell size in microns and pin directions and x extents, by cell name."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"size": None, "pins": {}})
            elif cell is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = cell["pins"].setdefault(words[1], {"direction": None, "x": []})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["x"] += [float(words[1]), float(words[3])]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in cell["pins"]:
                pin = None
    return cells


def sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def body(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in match.group(1).split(";")] if match else []

    return text, units, die, body


def read_def(path):
    text, units, die, body = sections(path)
    components = {}
    for item in body("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, cell, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "cell": cell,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }
    pins = {}
    for item in body("PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match and "+ SPECIAL" not in item:
            pins[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    for item in body("NETS"):
        match = re.match(r"- (\S+)(.*)", item, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) [1-9]\d* \+ SHAPE (?:STRIPE|FOLLOWPIN|RING)", "\n".join(body("SPECIALNETS"))))
    # A generated via without ROWCOL has one cut, and a via drawn by rectangles has one per cut shape.
    via_cuts = {}
    for item in body("VIAS"):
        match = re.match(r"- (\S+)", item)
        if not match:
            continue
        name = match.group(1)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", item)
        if rowcol:
            via_cuts[name] = int(rowcol.group(1)) * int(rowcol.group(2))
        elif "VIARULE" in item:
            via_cuts[name] = 1
        else:
            via_cuts[name] = len(re.findall(r"RECT V\d+ ", item))
    used_vias = set(re.findall(r"\) (\S+) ?$", "\n".join(body("SPECIALNETS")), re.M))
    return {
        "die": die, "components": components, "pins": pins, "nets": nets,
        "special_layers": special_layers, "via_cuts": via_cuts, "used_vias": used_vias,
    }


class Checker:
    def __init__(self, pending):
        self.failures = []
        self.open = []
        self.passes = 0
        self.pending = pending

    # A failed check whose key the pending list names is open, not failed.
    def check(self, condition, message, key=None):
        if condition:
            self.passes += 1
        elif key in self.pending:
            self.open.append(message)
            print(f"OPEN {message} (listed as {key})")
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def read_pending(path):
    if not path:
        return set()
    keys = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def lane_of(name):
    match = re.search(r"gen_lane\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def check_floorplan(checker, settings, start, placed, cells, legalized, spares=None):
    margin = float(settings["die_margin"])
    die = placed["die"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    width, height = core[2] - core[0], core[3] - core[1]

    area = 0.0
    for component in start["components"].values():
        size = cells[component["cell"]]["size"]
        area += size[0] * size[1]
    utilization = area / (width * height)
    target = float(settings["target_utilization"])
    print(f"utilization at the start of placement {100 * utilization:.1f}% (target {100 * target:.0f}%)")
    checker.check(abs(utilization - target) <= 0.015, f"utilization {100 * utilization:.1f}% is not within 1.5 points of {100 * target:.0f}%")

    # Spare cells are placed after the start of placement and are counted beside it.
    if spares:
        spare_area = 0.0
        count = 0
        for name, component in placed["components"].items():
            if fnmatch.fnmatchcase(name, spares):
                size = cells[component["cell"]]["size"]
                spare_area += size[0] * size[1]
                count += 1
        with_spares = (area + spare_area) / (width * height)
        print(f"utilization with {count} spare cells ({spare_area:.1f} um2) {100 * with_spares:.1f}%")
        checker.check(count > 0, f"no placed cell matches the spare pattern {spares}")
        checker.check(abs(with_spares - target) <= 0.015, f"utilization with spares {100 * with_spares:.1f}% is not within 1.5 points of {100 * target:.0f}%",
                      key="utilization_with_spares")

    ratio = width / height
    print(f"core {width:.2f} x {height:.2f} um, aspect ratio {ratio:.3f}")
    checker.check(abs(ratio / float(settings["aspect_ratio"]) - 1) <= 0.02, f"aspect ratio {ratio:.3f} is not {settings['aspect_ratio']} with the long side east-west")

    # MACROS
    halo = float(settings["macro_halo"])
    macros = {name: item for name, item in placed["components"].items()
              if item["cell"] in (settings["plane_master"], settings["histogram_master"])}
    checker.check(len(macros) == 4, f"{len(macros)} SRAMs placed, not 4")
    boxes = []
    plane_west = {}
    for name, item in macros.items():
        lane = lane_of(name)
        size = cells[item["cell"]]["size"]
        x, y = item["at"]
        box = (x, y, x + size[0], y + size[1])
        boxes.append((name, box))
        wanted = {0: "N", 1: "FS"}.get(lane)
        checker.check(item["orient"] == wanted, f"{name} has orientation {item['orient']}, not {wanted}")
        pin_x = [value for pin in cells[item["cell"]]["pins"].values() if pin["direction"] in ("INPUT", "OUTPUT") for value in pin["x"]]
        checker.check(max(pin_x) < 0.5, f"{item['cell']} has signal pins away from its west edge")
        if lane == 0:
            checker.check(core[3] - box[3] < 0.27, f"{name} does not stand against the north edge")
        else:
            checker.check(abs(box[1] - core[1]) < 0.001, f"{name} does not stand against the south edge")
        checker.check(item["halo"] is not None and min(item["halo"]) >= halo - 0.001, f"{name} has no halo of {halo} um")
        if item["cell"] == settings["plane_master"]:
            plane_west[lane] = box[0]
            fraction = (box[0] - core[0]) / width
            checker.check(abs(fraction - float(settings["plane_west_fraction"])) < 0.05, f"{name} stands at {fraction:.2f} of the width, not a third")
    for name, box in boxes:
        if cells[macros[name]["cell"]]["size"][0] < 10 and lane_of(name) in plane_west:
            checker.check(box[0] > plane_west[lane_of(name)], f"{name} is not east of its plane SRAM")

    inside = 0
    for name, item in placed["components"].items():
        if not legalized or name in macros or item["at"] is None:
            continue
        size = cells[item["cell"]]["size"]
        x, y = item["at"]
        for _, box in boxes:
            if x < box[2] + halo and x + size[0] > box[0] - halo and y < box[3] + halo and y + size[1] > box[1] - halo:
                inside += 1
    checker.check(inside == 0, f"{inside} cells inside a macro halo")

    # PINS
    lane_one_east = max((box[2] for name, box in boxes if lane_of(name) == 1), default=0)
    for name, (layer, x, y) in placed["pins"].items():
        checker.check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
        if name.startswith("s_axis_"):
            checker.check(x <= die[0] + 0.1, f"pin {name} is not on the west edge")
        elif name.startswith("m_axis_"):
            checker.check(x >= die[2] - 0.1, f"pin {name} is not on the east edge")
        else:
            checker.check(y <= die[1] + 0.1 and x > lane_one_east, f"pin {name} is not on the south edge east of lane 1's SRAMs")

    # LAYERS
    top_signal = settings["signal_layers"].split("-")[-1]
    top_clock = settings["clock_layers"].split("-")[-1]
    checker.check(top_signal in SIGNAL_LAYERS and top_clock in SIGNAL_LAYERS, f"signals may reach {top_signal} and clocks {top_clock}")
    extra = placed["special_layers"] - POWER_LAYERS
    checker.check(not extra, f"power straps on {sorted(extra)}")
    # Vias used but not defined in the DEF are the technology's own, each with a single cut.
    few = sorted(name for name in placed["used_vias"] if placed["via_cuts"].get(name, 1) < int(settings["min_stack_cuts"]))
    checker.check(not few, f"power vias with under {settings['min_stack_cuts']} cuts: {few[:3]}", "pershore_fpc_stack_cuts")


def index_nets(placed, cells):
    """Net of every connected pin, and the driving pin of every net."""
    net_of = {}
    driver = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            if cells[placed["components"][instance]["cell"]]["pins"][pin]["direction"] == "OUTPUT":
                driver[net] = (instance, pin)
    return net_of, driver


def walk_chains(placed, net_of, chains, passable=r"(BUF|HB)"):
    """Flops of each chain from scan_in[i] on, and whether the chain reaches scan_out[i]."""
    components = placed["components"]

    def reachable(net, seen):
        """SI pins and ports behind this net, through the buffers, or other passable cells, that repair added."""
        found = []
        for instance, pin in placed["nets"].get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((instance, pin))
            elif re.match(passable, components[instance]["cell"]) and instance not in seen:
                seen.add(instance)
                found += reachable(net_of.get((instance, "Y")), seen)
        return found

    walks = {}
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = ("PIN", f"scan_out[{chain}]")
        flops = []
        complete = False
        while net is not None and len(flops) <= len(components):
            ahead = reachable(net, set())
            if end in ahead:
                complete = True
                break
            nexts = [instance for instance, pin in ahead if pin == "SI"]
            if len(nexts) != 1:
                break
            flops.append(nexts[0])
            net = net_of.get((nexts[0], "QN"))
        walks[chain] = (flops, complete)
    return walks


def check_chains(checker, settings, placed, cells):
    components = placed["components"]
    net_of, driver = index_nets(placed, cells)

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                break
            ports = [pin for instance_name, pin in placed["nets"][net] if instance_name == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                break
            net = net_of.get((source[0], "CLK")) or net_of.get((source[0], "A"))
        return None

    # Where the settings fix the output path cells, each chain reaches its scan output through
    # that inverter and the port buffer.
    passable = r"(BUF|HB)"
    if "output_path_cells" in settings:
        passable = rf"(BUF|HB|{re.escape(settings['output_path_cells'].split()[0])}$)"

    chained = set()
    register_chain = int(settings["register_chain"])
    lengths = {}
    for chain, (flops, complete) in walk_chains(placed, net_of, int(settings["scan_chains"]), passable).items():
        checker.check(complete and flops, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        wanted = settings["register_clock"] if chain == register_chain else settings["core_clock"]
        domains = {clock_port(flop) for flop in flops}
        checker.check(domains == {wanted}, f"chain {chain} is clocked by {sorted(map(str, domains))}, not {wanted}")
        synchronizers = [flop for flop in flops if fnmatch.fnmatchcase(flop.replace("\\", ""), settings["synchronizer_pattern"])]
        checker.check(not synchronizers, f"chain {chain} holds synchronizer flops such as {synchronizers[:1]}")
        lengths[chain] = len(flops)
        chained.update(flops)
    print("chain lengths " + " ".join(f"{chain}:{length}" for chain, length in lengths.items()))
    core = [length for chain, length in lengths.items() if chain != register_chain]
    checker.check(max(core) - min(core) <= 1, f"core chains range from {min(core)} to {max(core)} flops")
    scan_flops = {name for name, item in components.items() if item["cell"].startswith("SDFH")}
    checker.check(scan_flops == chained, f"{len(scan_flops - chained)} scan flops in no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--global-only", action="store_true", help="the placed DEF is not legalized yet, so cells in halos are not judged")
    parser.add_argument("--spares", help="name pattern of spare cells, counted beside the start of placement")
    parser.add_argument("--pending", help="the pending list, whose keys without a colon are open items of this check")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, optional=["output_path_cells"])
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    cells = read_lefs(lefs)
    start = read_def(arguments.start)
    placed = read_def(arguments.placed)

    checker = Checker(read_pending(arguments.pending))
    check_floorplan(checker, settings, start, placed, cells, not arguments.global_only, arguments.spares)
    check_chains(checker, settings, placed, cells)
    print(f"{checker.passes} passed, {len(checker.failures)} failed, {len(checker.open)} open")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
