#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_placed import read_lefs, read_settings  # noqa: E402
from scan_flush import Netlist  # noqa: E402

KEY = "pershore_fpc_port_paths"
FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^BUF")
EXAMPLES = 10


def describe(path):
    return " <- ".join(path) if path else "nothing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", metavar="NETLIST", help="the routed netlist")
    parser.add_argument("--settings", required=True, help="settings that name the output path cells")
    parser.add_argument("--top", default="pershore_fpc")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings, ["cell_lefs", "macro_lefs", "output_path_cells"])
        inverter, buffer = settings["output_path_cells"].split()
        cells = read_lefs(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError, SystemExit, subprocess.CalledProcessError) as error:
        print(f"FAIL {KEY}: {error}")
        return 1

    # NET INDEX
    # An assign makes its left bit another name of the right one.
    alias = {}
    for left, right in netlist.assigns:
        alias.update(zip(left, right))

    def resolve(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell, name, pins in netlist.instances:
        if cell not in cells:
            print(f"FAIL {KEY}: no LEF view of {cell} ({name})")
            return 1
        for pin, bits in pins.items():
            direction = cells[cell]["pins"].get(pin, {}).get("direction")
            for bit in bits:
                bit = resolve(bit)
                if direction == "OUTPUT":
                    drivers[bit].append((cell, name, pin, pins))
                else:
                    loads[bit].append((name, pin))
    outputs = [bit for name in netlist.outputs for bit in netlist.bits(name)]
    ports = collections.Counter(resolve(bit) for bit in outputs + [bit for name in netlist.inputs for bit in netlist.bits(name)])

    # PATHS
    # Each output must be a flop's QN, then the inverter, then the buffer, and each net after the
    # flop must carry that one connection and nothing else.
    def step(net, wanted, load):
        """The one driver of a net, which must match wanted and drive only the given load."""
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, f"{len(found)} drivers on {net}"
        cell, name, pin, pins = found[0]
        if not wanted(cell, pin):
            return None, f"{cell} {name}.{pin}"
        expected = [load] if load else []
        if sorted(loads.get(net, [])) != expected or ports[net] != (0 if load else 1):
            return None, f"{net} has {len(loads.get(net, []))} loads and {ports[net]} ports"
        if len(pins.get("A", [])) != 1:
            return None, f"{cell} {name} has no single input net"
        return (cell, name, resolve(pins["A"][0])), None

    broken = []
    for port in outputs:
        path = []
        found, fault = step(resolve(port), lambda cell, pin: BUFFER.match(cell) and pin == "Y", None)
        if found:
            cell, name, net = found
            path.append(cell)
            if cell != buffer:
                found, fault = None, f"output buffer {cell} {name}, not {buffer}"
            else:
                found, fault = step(net, lambda cell, pin: cell == inverter and pin == "Y", (name, "A"))
        if found:
            cell, name, net = found
            path.append(cell)
            sources = drivers.get(net, [])
            if len(sources) == 1 and FLOP.match(sources[0][0]) and sources[0][2] == "QN":
                path.append(f"{sources[0][0]} {sources[0][1]}.QN")
            else:
                fault = "inverter input from " + (", ".join(f"{source[0]} {source[1]}.{source[2]}" for source in sources)
                                                  or f"nothing on {net}")
        if fault:
            broken.append(f"{port}: {describe(path)} <- {fault}" if path else f"{port}: {fault}")

    rule = f"QN -> {inverter} -> {buffer} -> port"
    if not outputs:
        print(f"FAIL {KEY}: no output ports in {arguments.netlist}")
        return 1
    if broken:
        print(f"FAIL {KEY}: {len(broken)} of {len(outputs)} outputs are not {rule}")
        for line in broken[:EXAMPLES]:
            print(f"  {line}")
        if len(broken) > EXAMPLES:
            print(f"  and {len(broken) - EXAMPLES} more")
        return 1
    print(f"PASS {KEY}: {len(outputs)} of {len(outputs)} outputs {rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
