#!/usr/bin/env python3
import argparse
import re
import sys

# GATED REGISTERS
# Port gates: gate instance and the registers behind it, as flattened in the netlist.
PORT_GATES = {
    "head": ("u_axis_in.u_head_cg", ["u_axis_in.head_data", "u_axis_in.head_dest"]),
    "skid": ("u_axis_in.u_skid_cg", ["u_axis_in.skid_data", "u_axis_in.skid_dest"]),
    "out": ("u_axis_out.u_out_cg", ["u_axis_out.m_axis_tdata", "u_axis_out.m_axis_tdest", "u_axis_out.m_axis_tlast"]),
    "spare": ("u_axis_out.u_spare_cg", ["u_axis_out.spare_data", "u_axis_out.spare_dest", "u_axis_out.spare_last"]),
}

# Fine gates of each lane: gate, registers and entries, below the lane's own instance.
LANE = "gen_lane[{lane}].u_lane"
LANE_GATE = "u_lane_cg"
FINE_GATES = {
    "fifo_entry": ("u_fifo.g_entry[{index}].u_entry_cg", ["u_fifo.g_entry[{index}].beat"], 12),
    "row_top_word": ("u_predictor.g_row_top[{index}].u_word_cg", ["u_predictor.g_row_top[{index}].word"], 16),
    "row_current_word": ("u_predictor.g_row_current[{index}].u_word_cg",
                         ["u_predictor.g_row_current[{index}].word"], 16),
    "packer_entry": ("u_packer.g_entry[{index}].u_entry_cg",
                     ["u_packer.g_entry[{index}].entry_data", "u_packer.g_entry[{index}].entry_last"], 8),
}

SHOWN = 5


class NetlistError(Exception):
    pass


# NETLIST READER
# A flat structural netlist: declarations, simple assigns and cell instances with named pins.
TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|(\d+)|(\S)", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"}


def tokens(text):
    """Yields (kind, value, line); kinds are name, number, constant and mark."""
    line = 1
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped if SIMPLE.match(escaped) else "\\" + escaped, line
        elif name is not None:
            yield "name", name, line
        elif constant is not None:
            yield "constant", constant, line
        elif number is not None:
            yield "number", number, line
        elif mark is not None:
            yield "mark", mark, line
        line += match.group(0).count("\n")


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.line = 1
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", None, self.line))
        return self.ahead

    def take(self, kind=None, value=None):
        token = self.peek()
        self.ahead = None
        self.line = token[2]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"line {token[2]}: expected {value or kind}, found {token[1] or 'end of file'}")
        return token

    def skip_to(self, mark):
        while self.take()[1] != mark:
            if self.peek()[0] == "end":
                raise NetlistError(f"line {self.line}: no '{mark}' before the end of the file")

    def group(self):
        """Tokens up to the parenthesis that closes one already taken."""
        depth, body = 1, []
        while True:
            token = self.take()
            if token[0] == "end":
                raise NetlistError(f"line {token[2]}: unclosed parenthesis")
            if token[1] == "(":
                depth += 1
            elif token[1] == ")":
                depth -= 1
                if depth == 0:
                    return body
            body.append(token)


def net_of(body):
    """The net of a pin or assign side: a name, or one bit of a bus; None for anything else."""
    if len(body) == 1 and body[0][0] == "name":
        return body[0][1]
    if (len(body) == 4 and body[0][0] == "name" and body[1][1] == "[" and body[2][0] == "number"
            and body[3][1] == "]"):
        return f"{body[0][1]}[{body[2][1]}]"
    return None


def read_netlist(path):
    """Modules of the file: name to (input ports, instances, assigns)."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise NetlistError(str(error))
    reader = Reader(text)
    modules = {}
    while reader.peek()[0] != "end":
        reader.take("name", "module")
        module = reader.take("name")[1]
        reader.skip_to(";")
        inputs, instances, assigns = [], [], []
        while True:
            kind, word, line = reader.take()
            if kind == "end":
                raise NetlistError(f"module {module} has no endmodule")
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                declared = []
                while (token := reader.take())[1] != ";":
                    if token[1] == "[":
                        reader.skip_to("]")
                    elif token[0] == "name":
                        declared.append(token[1])
                if word == "input":
                    inputs += declared
            elif word == "assign":
                while True:
                    left = []
                    while (token := reader.take())[1] != "=":
                        left.append(token)
                    right = []
                    depth = 0
                    while True:
                        token = reader.take()
                        if token[0] == "end":
                            raise NetlistError(f"line {line}: assign without ';'")
                        depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(token[1], 0)
                        if depth == 0 and token[1] in (",", ";"):
                            break
                        right.append(token)
                    assigns.append((net_of(left), net_of(right), line))
                    if token[1] == ";":
                        break
            elif kind == "name":
                if reader.peek()[1] == "#":
                    reader.take()
                    reader.take("mark", "(")
                    reader.group()
                name = reader.take("name")[1]
                if reader.peek()[1] == "[":
                    raise NetlistError(f"line {line}: instance array {name} is not supported")
                reader.take("mark", "(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take("mark", ".")
                    pin = reader.take("name")[1]
                    reader.take("mark", "(")
                    pins[pin] = reader.group()
                    if reader.peek()[1] == ",":
                        reader.take()
                reader.take("mark", ")")
                reader.take("mark", ";")
                instances.append((word, name, {pin: net_of(body) for pin, body in pins.items()}, line))
            else:
                raise NetlistError(f"line {line}: unexpected '{word}' in module {module}")
        modules[module] = (inputs, instances, assigns)
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# CLOCK TRACING
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        inputs, instances, assigns = modules[top]
        for cell, name, _, line in instances:
            if cell in modules:
                raise NetlistError(f"line {line}: {name} is an instance of module {cell}, and only flat "
                                   "netlists are read")
        self.inputs = set(inputs)
        self.gates = {}
        self.flops = []
        self.drivers = {}
        for cell, name, pins, line in instances:
            name = name.lstrip("\\")
            if "GCLK" in pins:
                self.gates[name] = pins
                self.drive(pins["GCLK"], ("gate", name), line)
            elif "CLK" in pins and "D" in pins:
                self.flops.append((name, pins["CLK"]))
            elif re.match(r"(BUF|HB)", cell) and set(pins) == {"A", "Y"}:
                self.drive(pins["Y"], ("buffer", pins["A"]), line)
        for left, right, line in assigns:
            if left is None:
                raise NetlistError(f"line {line}: assign to something other than a net or bit")
            self.drive(left, ("buffer", right), line)

    def drive(self, net, driver, line):
        if net is None:
            return
        if net in self.drivers or net in self.inputs:
            raise NetlistError(f"line {line}: net {net} has a second driver")
        self.drivers[net] = driver

    def source(self, net):
        """The clock's source through buffers and assigns: ('gate', cell), ('port', name) or ('net', name)."""
        for _ in range(1000):
            if net is None:
                return "net", "a constant or an expression"
            if net in self.inputs:
                return "port", net
            driver = self.drivers.get(net)
            if driver is None:
                return "net", net
            if driver[0] == "gate":
                return driver
            net = driver[1]
        raise NetlistError(f"clock net {net} runs through a loop of buffers")

    def gate(self, path):
        """The one clock gate cell below a gate wrapper's instance path, or None."""
        found = [name for name in self.gates if name.startswith(path + ".")]
        if len(found) > 1:
            raise NetlistError(f"{path} holds {len(found)} clock gate cells: {' '.join(sorted(found))}")
        return found[0] if found else None


def describe(source):
    kind, name = source
    if kind == "net":
        return f"net {name} (no gate, buffer or port drives it)"
    return f"{kind} {name}"


def register_of(flop):
    return flop.split("$", 1)[0]


def check(design, args):
    """Rows of flop counts by group, and the failures."""
    # Flops by register, so each group looks only at its own.
    registers = {}
    for flop, clock in design.flops:
        base = register_of(flop)
        registers.setdefault(re.sub(r"(\[\d+\])+$", "", base), []).append((flop, clock))

    failures = []
    rows = []

    def check_gate(label, path, clock_source, names):
        """Flops of the registers behind one gate: count, and those on another clock."""
        gate = design.gate(path)
        if gate is None:
            failures.append(f"{label}: no clock gate cell below {path}")
        else:
            source = design.source(design.gates[gate].get("CLK"))
            if source != clock_source:
                failures.append(f"{label}: {gate} takes its clock from {describe(source)}, "
                                f"not {describe(clock_source)}")
        flops = wrong = 0
        for name in names:
            bits = registers.get(name, [])
            if not bits:
                failures.append(f"{label}: no flops of {name}")
            for flop, clock in bits:
                flops += 1
                source = design.source(clock)
                if gate is None or source != ("gate", gate):
                    wrong += 1
                    if wrong <= SHOWN:
                        failures.append(f"{label}: {flop} is clocked by {describe(source)}, not by {gate or path}")
        if wrong > SHOWN:
            failures.append(f"{label}: {wrong - SHOWN} more flops of {path} on another clock")
        return flops, wrong

    # PORT GATES
    free = ("port", args.clock)
    if args.clock not in design.inputs:
        failures.append(f"no input port {args.clock}")
    for group, (path, names) in PORT_GATES.items():
        flops, wrong = check_gate(group, path, free, names)
        rows.append((group, 1, flops, wrong))

    # LANE AND FINE GATES
    for lane in range(args.lanes):
        prefix = LANE.format(lane=lane)
        lane_gate = design.gate(f"{prefix}.{LANE_GATE}")
        if lane_gate is None:
            failures.append(f"lane {lane}: no clock gate cell below {prefix}.{LANE_GATE}")
            continue
        source = design.source(design.gates[lane_gate].get("CLK"))
        if source != free:
            failures.append(f"lane {lane}: {lane_gate} takes its clock from {describe(source)}, not {describe(free)}")
        for group, (path, names, entries) in FINE_GATES.items():
            total = wrong_total = 0
            for index in range(entries):
                label = f"lane {lane} {group} {index}"
                flops, wrong = check_gate(label, f"{prefix}.{path.format(index=index)}", ("gate", lane_gate),
                                          [f"{prefix}.{name.format(index=index)}" for name in names])
                total += flops
                wrong_total += wrong
            rows.append((f"lane {lane} {group}", entries, total, wrong_total))
    lanes = {int(match.group(1)) for name in design.gates if (match := re.match(r"gen_lane\[(\d+)\]\.", name))}
    if lanes - set(range(args.lanes)):
        failures.append(f"gates in lanes {sorted(lanes - set(range(args.lanes)))} beyond the {args.lanes} expected")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="Checks that every flop of the second low-power layout's "
                                                 "gated registers hangs from its own gate.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pershore_fpc")
    parser.add_argument("--clock", default="clk", help="free clock port")
    parser.add_argument("--lanes", type=int, default=2)
    args = parser.parse_args()

    try:
        rows, failures = check(Design(read_netlist(args.netlist), args.top), args)
    except NetlistError as error:
        print(f"FAIL {args.netlist}: {error}")
        sys.exit(1)

    # REPORT
    print(f"{'group':26s} {'gates':>5s} {'flops':>6s} {'wrong':>6s}")
    for group, gates, flops, wrong in rows:
        print(f"{group:26s} {gates:5d} {flops:6d} {wrong:6d}")
    for failure in failures:
        print(f"FAIL {failure}")
    flops = sum(row[2] for row in rows)
    wrong = sum(row[3] for row in rows)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {args.netlist}: {flops - wrong} of {flops} gated flops on their own gate, "
          f"{sum(row[1] for row in rows)} gates, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
