#!/usr/bin/env python3
"""Finds the release 1.1 logic in the patched netlist and writes it as a Tcl patch for the
frozen layout: the new registers with their fan-in cones, and the cone of each kept read term
with the read data flops that take it through an added OR gate."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_flush import Netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tcl(word):
    return "{" + word + "}"


def layout_name(name):
    """The layout keeps the brackets of a flattened name escaped."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


def output_pins(lefs):
    outputs = collections.defaultdict(set)
    for lef in lefs:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def layout_registers(path):
    registers = set()
    for match in INSTANCE.finditer(pathlib.Path(path).read_text()):
        if SEQUENTIAL.match(match.group(1)):
            registers.add(plain(match.group(2)))
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen routed layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="kept read terms and the flops each is ORed into")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lefs)
    netlist = Netlist(arguments.patched, "pershore_fpc")
    frozen_registers = layout_registers(arguments.layout)

    # NETLIST INDEX
    cells = {}
    driver = {}
    for cell, name, pins in netlist.instances:
        if cell not in outputs:
            sys.exit(f"patch: no LEF view of {cell}")
        cells[name] = (cell, pins)
        for pin, bits in pins.items():
            if pin in outputs[cell]:
                for bit in bits:
                    driver[bit] = (name, pin)
    ports = set()
    for port in netlist.inputs:
        ports.update(netlist.bits(port))
    port_outputs = set()
    for port in netlist.outputs:
        port_outputs.update(netlist.bits(port))

    # NEW REGISTERS
    new_registers = [name for name, (cell, pins) in cells.items()
                     if SEQUENTIAL.match(cell) and plain(name) not in frozen_registers]
    if not new_registers:
        sys.exit("patch: the patched netlist has no register that the layout lacks")
    for name in new_registers:
        if not cells[name][0].startswith("DFFHQN"):
            sys.exit(f"patch: new register {plain(name)} is a {cells[name][0]}, not a plain flop")

    # The new flops must share their clock net with a register of the layout, whose clock branch
    # they then join.
    clock_peers = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if SEQUENTIAL.match(cell) and plain(name) in frozen_registers and "CLK" in pins:
            clock_peers[pins["CLK"][0]].append(plain(name))

    # KEPT READ TERMS
    # Named nets that are no port and no register output exist only where the RTL keeps them.
    targets = []
    for line in open(arguments.targets):
        words = line.split("#")[0].split()
        if words:
            targets.append(words)
    kept = {bit for bit in driver if not bit.startswith("_") and not bit.startswith("\\_")
            and bit not in port_outputs and not SEQUENTIAL.match(cells[driver[bit][0]][0])}
    or_gates = []
    for term, register in targets:
        term_bits = sorted(bit for bit in kept if re.fullmatch(re.escape(term).replace(r"\*", r"(\d+)"), plain(bit)))
        if not term_bits:
            sys.exit(f"patch: no kept net matches {term}")
        for bit in term_bits:
            index = re.fullmatch(re.escape(term).replace(r"\*", r"(\d+)"), plain(bit))
            flop_pattern = register.replace("*", index.group(1)) if index.groups() else register
            flops = [name for name in cells if re.fullmatch(re.escape(flop_pattern) + r"\$\w+", plain(name))]
            if len(flops) != 1:
                sys.exit(f"patch: {flop_pattern} names {len(flops)} registers of the patched netlist")
            or_gates.append((bit, flops[0]))
    kept_used = {bit for bit, flop in or_gates}
    if kept_used != kept:
        sys.exit(f"patch: kept nets without a target: {sorted(plain(bit) for bit in kept - kept_used)}")

    # Each target flop must read its term in the patched netlist, so a wrong table stops here.
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, bits in pins.items():
            if pin not in outputs[cell]:
                for bit in bits:
                    loads[bit].append(name)
    for bit, flop in or_gates:
        reached = set()
        stack = [bit]
        while stack:
            for load in loads[stack.pop()]:
                if load in reached:
                    continue
                reached.add(load)
                cell, pins = cells[load]
                if not SEQUENTIAL.match(cell):
                    stack += [b for pin, bits in pins.items() if pin in outputs[cell] for b in bits]
        if flop not in reached:
            sys.exit(f"patch: {plain(flop)} does not read {plain(bit)} in the patched netlist")
        if plain(flop) not in frozen_registers:
            sys.exit(f"patch: target {plain(flop)} is not in the layout")

    # FAN-IN CONES
    # A cone ends at registers of the layout, which are mapped by name, and at the new registers.
    gates = {}
    leaves = {}
    stack = [cells[name][1]["D"][0] for name in new_registers] + sorted(kept)
    while stack:
        bit = stack.pop()
        if bit in leaves or bit.startswith("const:"):
            if bit.startswith("const:"):
                sys.exit("patch: a cone reads a constant, which the layout has no net for")
            continue
        if bit in ports:
            sys.exit(f"patch: a cone reaches the port {plain(bit)}")
        if bit not in driver:
            sys.exit(f"patch: net {plain(bit)} has no driver")
        name, pin = driver[bit]
        cell, pins = cells[name]
        if SEQUENTIAL.match(cell):
            if name in new_registers:
                continue
            if plain(name) not in frozen_registers:
                sys.exit(f"patch: register {plain(name)} is in neither netlist")
            leaves[bit] = (layout_name(name), pin)
            continue
        if name in gates:
            continue
        gates[name] = cell
        for input_pin, input_bits in pins.items():
            if input_pin not in outputs[cell]:
                stack += input_bits

    # TCL PATCH
    def net_name(bit):
        if bit in kept:
            return layout_name(bit)
        return "outliers_net" + plain(bit)

    def pin_list(name):
        cell, pins = cells[name]
        words = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                continue
            bit = bits[0]
            if pin not in outputs[cell] and bit in leaves:
                words += [pin, tcl("leaf " + tcl(leaves[bit][0]) + " " + leaves[bit][1])]
            else:
                words += [pin, tcl("net " + tcl(net_name(bit)))]
        return " ".join(words)

    lines = [f"# Written by scripts/outliers_patch.py from {arguments.patched} and {arguments.layout}."]
    lines.append("set patch_flops {")
    for name in sorted(new_registers, key=plain):
        cell, pins = cells[name]
        peers = clock_peers.get(pins["CLK"][0], [])
        stall = [peer for peer in peers if ".stall_max[" in peer]
        if not stall:
            sys.exit(f"patch: {plain(name)} is not clocked with a STALL register")
        lines.append(f"    {{{tcl(layout_name(name))} {cell} {tcl(layout_name(min(stall)))} {{{pin_list(name)}}}}}")
    lines.append("}")
    lines.append("set patch_gates {")
    for name in sorted(gates, key=plain):
        lines.append(f"    {{{tcl('outliers_cell' + plain(name))} {gates[name]} {{{pin_list(name)}}}}}")
    lines.append("}")
    lines.append("set patch_terms {")
    for bit, flop in sorted(or_gates, key=lambda pair: plain(pair[1])):
        lines.append(f"    {{{tcl(layout_name(bit))} {tcl(layout_name(flop))}}}")
    lines.append("}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    kinds = collections.Counter(re.sub(r"x\w+$", "", cell) for cell in gates.values())
    print(f"patch: {len(new_registers)} new registers, {len(gates)} gates in their cones and the kept terms, "
          f"{len(or_gates)} OR gates, {len(leaves)} nets taken from the layout")
    print("patch: gates by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
