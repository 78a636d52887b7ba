#!/usr/bin/env python3
"""Writes release 1.2's gate table: the spare gates of the DROP_COUNT clear and the pins of
revision B's netlist that move, with every existing net found by its function."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_flush import Netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|fakeregfile)")


# LIBERTY FUNCTIONS
def read_functions(paths):
    """Direction and function of every pin of every cell."""
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", lambda match: f"value['{match.group(1)}']", expression)


# NETLIST
class Design:
    def __init__(self, path, functions):
        self.functions = functions
        netlist = Netlist(path, "pershore_fpc")
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, name, pins in netlist.instances:
            if cell not in functions and not pins:
                continue
            if cell not in functions:
                raise SystemExit(f"table: no Liberty function for {cell}")
            single = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
            self.cells[name] = (cell, single)
            for pin, bit in single.items():
                if functions[cell].get(pin, (None,))[0] == "output":
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))

    def register(self, pattern):
        names = [name for name in self.cells if re.fullmatch(r"\\?" + pattern + r"\$\w+", name)]
        if len(names) != 1:
            raise SystemExit(f"table: {pattern} names {len(names)} registers")
        return names[0]

    def output(self, register):
        cell, pins = self.cells[register]
        return pins["QN"] if "QN" in pins else pins["Q"], "QN" in pins

    def tables(self, variables):
        """Truth tables of every net that depends on the named registers alone."""
        count = 1 << len(variables)
        mask = (1 << count) - 1
        value = {}
        for index, register in enumerate(variables):
            table = 0
            for pattern in range(count):
                if (pattern >> index) & 1:
                    table |= 1 << pattern
            net, inverted = self.output(register)
            value[net] = (~table & mask) if inverted else table
        queue = collections.deque(value)
        while queue:
            net = queue.popleft()
            for name, _ in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if SEQUENTIAL.match(cell):
                    continue
                inputs = [pin for pin, (direction, _) in self.functions[cell].items() if direction == "input"]
                if not all(pins.get(pin) in value for pin in inputs):
                    continue
                for pin, (direction, function) in self.functions[cell].items():
                    if direction == "output" and function and pins.get(pin) not in value:
                        value[pins[pin]] = eval(python_expression(function), {"value": {p: value[pins[p]] for p in inputs}}) & mask
                        queue.append(pins[pin])
        return value, mask

    def find(self, value, table, name):
        """Nets of the wanted function, fewest loads first."""
        found = sorted((net for net, item in value.items() if item == table), key=lambda net: (len(self.loads[net]), net))
        if not found:
            raise SystemExit(f"table: no net of revision B computes {name}")
        return found[0]


def layout(name):
    """A netlist name as the layout spells it."""
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def variable_table(variables, condition):
    table = 0
    for pattern in range(1 << len(variables)):
        if condition({name: (pattern >> index) & 1 for index, name in enumerate(variables)}):
            table |= 1 << pattern
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of revision B's routed layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of release 1.2's RTL")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.libs)
    revision = Design(arguments.layout, functions)
    patched = Design(arguments.patched, functions)

    # NEW REGISTER
    # The patched netlist must hold exactly one register that revision B lacks, the clear's select.
    registers = {layout(name) for name, (cell, _) in revision.cells.items() if SEQUENTIAL.match(cell)}
    new = [name for name, (cell, _) in patched.cells.items() if SEQUENTIAL.match(cell) and layout(name) not in registers]
    if [re.sub(r"\$\w+$", "", layout(name)) for name in new] != ["u_regs.drop_clear_select"]:
        raise SystemExit(f"table: registers new in the patched netlist: {[layout(name) for name in new]}")

    # SELECT FLOP FUNCTION
    # Both netlists are evaluated over the same register values: the request view, armed and
    # acknowledge flops that make core_access, the held write flag and word address, and the
    # select itself.
    names = ["u_regs.u_req_sync.sync_stage\\[1\\]", "u_regs.core_armed", "u_regs.core_ack", "u_regs.cross_we"]
    names += [f"u_regs.cross_addr\\[{bit}\\]" for bit in range(2, 16)]
    select = "u_regs.drop_clear_select"
    patched_value, mask = patched.tables([patched.register(name) for name in names + [select]])
    select_cell, select_pins = patched.cells[patched.register(select)]
    wanted = patched_value.get(select_pins["D"])
    if wanted is None:
        raise SystemExit("table: the select's D in the patched netlist reads more than the expected registers")

    def condition(function):
        return variable_table(names + [select], lambda bits: function(
            bits[names[0]] and bits[names[1]] and not bits[names[2]], bits[names[3]],
            sum(bits[names[4 + index]] << index for index in range(14)), bits[select]))

    if wanted != condition(lambda access, write, address, held: (write and address == 4) if access else held):
        raise SystemExit("table: the patched select is not loaded with the DROP_COUNT write at core_access")

    # NETS OF REVISION B
    value, _ = revision.tables([revision.register(name) for name in names])
    access_table = variable_table(names, lambda bits: bits[names[0]] and bits[names[1]] and not bits[names[2]])
    nets = {
        "core_access": revision.find(value, access_table, "core_access"),
        "core_access_n": revision.find(value, ~access_table & mask_of(names), "!core_access"),
        "core_write": revision.find(value, variable_table(names, lambda bits: bits[names[0]] and bits[names[1]]
                                                          and not bits[names[2]] and bits[names[3]]), "core_write"),
        "drop_address": revision.find(value, variable_table(names, lambda bits: sum(
            bits[names[4 + index]] << index for index in range(14)) == 4), "cross_addr[15:2] == 0x0004"),
    }
    done_net, done_inverted = revision.output(revision.register("u_regs.access_done"))
    if not done_inverted:
        raise SystemExit("table: access_done has no inverted output")
    nets["access_done_n"] = done_net
    reset_register = revision.register("u_core_reset_sync.rst_held")
    reset_value, _ = revision.tables([reset_register])
    reset_high = {net for net, item in reset_value.items() if item == 0b10}
    reset_low = {net for net, item in reset_value.items() if item == 0b01}
    release = [net for net in revision.driver if layout(net) == "u_regs.release_read"]
    if len(release) != 1:
        raise SystemExit("table: revision B has no kept net u_regs.release_read")
    nets["release_read"] = release[0]

    # COUNT RESET PINS
    # The count's cone is cut at its own reset pins: every pin of a cell that feeds only the
    # count and reads the core reset moves to the clear-or-reset net of the same polarity.
    counts = sorted(name for name in revision.cells if re.fullmatch(r"\\?u_regs\.drop_count\[\d+\]\$\w+", name))
    if len(counts) != 32:
        raise SystemExit(f"table: {len(counts)} DROP_COUNT flops")
    count_pins = {(name, "D") for name in counts}
    cone = set()
    stack = [revision.cells[name][1]["D"] for name in counts]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in revision.driver:
            continue
        seen.add(net)
        name, pin = revision.driver[net]
        cell, pins = revision.cells[name]
        if SEQUENTIAL.match(cell):
            continue
        cone.add(name)
        stack += [bit for other, bit in pins.items() if other != pin]

    def outputs(name):
        cell, pins = revision.cells[name]
        return [bit for pin, bit in pins.items() if functions[cell][pin][0] == "output"]

    own = set(cone)
    changed = True
    while changed:
        changed = False
        for name in sorted(own):
            if any((load, pin) not in count_pins and load not in own
                   for net in outputs(name) for load, pin in revision.loads[net]):
                own.discard(name)
                changed = True
    moves = []
    for net in sorted(reset_high | reset_low):
        source = revision.driver.get(net, (None,))[0]
        for name, pin in revision.loads[net]:
            if name in own and source not in own:
                moves.append((name, pin, net, "drop_reset" if net in reset_high else "drop_reset_n"))
            elif name in cone and name not in own and not set(outputs(name)) <= reset_high | reset_low:
                raise SystemExit(f"table: {layout(name)} reads the core reset for the count and other logic too")
    if not moves:
        raise SystemExit("table: no reset pin in the count's cone")

    # The clear joins the reset where most of the count's own high reset pins leave it, which is
    # the branch of the reset tree nearest the count.
    leaving = collections.Counter(net for _, _, net, new in moves if new == "drop_reset")
    nets["core_reset"] = min(reset_high, key=lambda net: (-leaving[net], len(revision.loads[net]), net))

    # READ DATA BITS 4 AND 5
    # RELEASE moves from 1 to 2, so release_read leaves bit 4's read logic and joins bit 5's.
    bit4 = revision.cells[revision.register("u_regs.reg_rdata\\[4\\]")][1]["D"]
    bit5 = revision.cells[revision.register("u_regs.reg_rdata\\[5\\]")][1]["D"]
    bit4_cone = set()
    stack = [bit4]
    while stack:
        net = stack.pop()
        if net not in revision.driver:
            continue
        name, pin = revision.driver[net]
        cell, pins = revision.cells[name]
        if SEQUENTIAL.match(cell) or name in bit4_cone:
            continue
        bit4_cone.add(name)
        stack += [bit for other, bit in pins.items() if other != pin]
    release_pins = [(name, pin) for name, pin in revision.loads[nets["release_read"]] if name in bit4_cone]
    if len(release_pins) != 1:
        raise SystemExit(f"table: release_read reaches bit 4 through {len(release_pins)} pins")
    bit4_gate, bit4_pin = release_pins[0]
    if [len(revision.loads[net]) for net in outputs(bit4_gate)] != [1]:
        raise SystemExit(f"table: {layout(bit4_gate)} feeds more than bit 4")

    # TABLE
    rows = [
        ("drop_decode_n", "NAND2x1", [("A", nets["core_write"]), ("B", nets["drop_address"]), ("Y", "drop_decode_n")],
         "!(core_write && cross_addr[15:2] == 14'h0004)"),
        ("drop_select_next", "AOI22x1", [("A1", nets["core_access"]), ("A2", "drop_decode_n"),
                                         ("B1", nets["core_access_n"]), ("B2", "drop_select_n"), ("Y", "drop_select_next")],
         "core_access ? decode : drop_clear_select"),
        ("drop_select", "SDFHx1", [("D", "drop_select_next"), ("QN", "drop_select_n")], "drop_clear_select"),
        ("drop_clear", "NOR2x1", [("A", "drop_select_n"), ("B", nets["access_done_n"]), ("Y", "drop_clear")],
         "drop_clear_select && access_done"),
        ("drop_reset_nor", "NOR2x1", [("A", nets["core_reset"]), ("B", "drop_clear"), ("Y", "drop_reset_nor")],
         "!(rst || drop_clear)"),
        ("drop_reset_buffer", "BUFx2", [("A", "drop_reset_nor"), ("Y", "drop_reset_n")], "count reset, low"),
        ("drop_reset", "INVx1", [("A", "drop_reset_n"), ("Y", "drop_reset")], "count reset, high"),
        ("release_nor", "NOR2x1", [("A", bit5), ("B", nets["release_read"]), ("Y", "release_nor")],
         "!(bit 5 || release_read)"),
        ("release_bit5", "INVx1", [("A", "release_nor"), ("Y", "release_bit5")], "bit 5 || release_read"),
    ]
    moves = sorted(moves, key=lambda move: (move[3], layout(move[0]), move[1]))
    moves += [(bit4_gate, bit4_pin, nets["release_read"], "tie_lo")]
    moves += [(revision.register("u_regs.reg_rdata\\[5\\]"), "D", bit5, "release_bit5")]

    lines = ["# Written by scripts/drop_clear_table.py from revision B's routed netlist and the patched synthesis.",
             "gate\tkind\tpins\tfunction"]
    for gate, kind, pins, function in rows:
        lines.append(f"{gate}\t{kind}\t" + " ".join(f"{pin}={layout(net)}" for pin, net in pins) + f"\t{function}")
    lines.append("")
    lines.append("move\tinstance\tpin\tfrom\tto")
    for name, pin, old, new in moves:
        lines.append(f"move\t{layout(name)}\t{pin}\t{layout(old)}\t{new}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    kinds = collections.Counter(kind for _, kind, _, _ in rows)
    print(f"table: {len(rows)} spare cells (" + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) +
          f"), {len(moves)} pins moved ({sum(1 for move in moves if move[3].startswith('drop_reset'))} count reset pins "
          f"of {len(own)} cells that feed only the count), nets: " +
          ", ".join(f"{name} {layout(net)}" for name, net in nets.items()))


def mask_of(names):
    return (1 << (1 << len(names))) - 1


if __name__ == "__main__":
    main()
