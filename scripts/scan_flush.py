#!/usr/bin/env python3

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

KEY = "pershore_fpc_scan_flush"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


# NETLIST READING
def identifier(token):
    if token.startswith("\\"):
        plain = token[1:]
        return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else token
    return token


class Netlist:
    """Flat gate-level netlist: ports, assigns and cell instances with named pins."""

    def __init__(self, path, top):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = [match.group(0) for match in TOKEN.finditer(text)]
        self.position = 0
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.instances = []
        self.parse(top)

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise SystemExit(f"netlist: expected '{wanted}', found '{token}' at token {self.position}")

    def parse(self, top):
        while self.position < len(self.tokens):
            if self.next() == "module" and identifier(self.next()) == top:
                break
        else:
            raise SystemExit(f"netlist: no module {top}")
        while self.tokens[self.position] != ";":
            self.position += 1
        self.position += 1

        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.append((left, right))
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.tokens[self.position] == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = identifier(self.next())
            self.widths[name] = width
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)
            if self.next() == ";":
                return

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of an expression, most significant first; constants become '1'b0' and so on."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            return [f"const:{value}"] * int(size)
        name = identifier(token)
        if self.tokens[self.position] != "[":
            return self.bits(name)
        self.next()
        msb = int(self.next())
        if self.tokens[self.position] == ":":
            self.next()
            lsb = int(self.next())
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.expect("]")
        return [f"{name}[{msb}]"]

    def instance(self, cell):
        name = identifier(self.next())
        self.expect("(")
        pins = {}
        while self.tokens[self.position] != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression() if self.tokens[self.position] != ")" else []
            self.expect(")")
            if self.tokens[self.position] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))


def model_ports(paths):
    """Input and output pin names of every module in the simulation models."""
    ports = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            directions = {"input": set(), "output": set(), "inout": set()}
            for port in PORT.finditer(match.group(2)):
                directions[port.group(1)].add(port.group(2))
            ports[match.group(1)] = directions
    return ports


# CHAIN TRACING
def net_drivers(netlist, ports):
    """Driver of every net bit: an input port, an assign or a cell output pin."""
    drivers = {}

    def drive(bit, driver):
        if bit in drivers:
            raise SystemExit(f"netlist: {bit} has two drivers, {drivers[bit][1]} and {driver[1]}")
        drivers[bit] = driver

    for name in netlist.inputs:
        for bit in netlist.bits(name):
            drive(bit, ("port", bit))
    for left, right in netlist.assigns:
        for left_bit, right_bit in zip(left, right):
            drive(left_bit, ("assign", right_bit))
    for cell, name, pins in netlist.instances:
        if cell not in ports:
            raise SystemExit(f"netlist: no simulation model for cell {cell} ({name})")
        for pin in ports[cell]["output"]:
            for bit in pins.get(pin, []):
                drive(bit, (cell, name, pin, pins))
    return drivers


def trace_chains(netlist, ports):
    drivers = net_drivers(netlist, ports)
    scan_flops = {name for cell, name, _ in netlist.instances if "SI" in ports[cell]["input"]}

    chain_count = len(netlist.bits("scan_in"))
    chains = []
    for chain in range(chain_count):
        flops = []
        inversions = 0
        bit = f"scan_out[{chain}]"
        visited = set()
        fault = None
        while fault is None:
            if bit in visited:
                fault = f"loops back to {bit}"
                break
            visited.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                fault = f"net {bit} has no driver"
            elif driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    fault = f"starts at input {driver[1]}"
                break
            elif driver[0] == "assign":
                bit = driver[1]
            else:
                cell, name, pin, pins = driver
                if name in scan_flops and pin in ("Q", "QN"):
                    flops.append(name)
                    inversions += pin == "QN"
                    source = pins.get("SI", [])
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    inversions += bool(INVERTER.match(cell))
                    source = pins.get("A", [])
                else:
                    fault = f"reaches {pin} of {cell} {name}"
                    break
                if len(source) != 1:
                    fault = f"{name} has no single net on its scan input"
                else:
                    bit = source[0]
        flops.reverse()
        chains.append({"length": len(flops), "inverts": inversions % 2, "flops": flops, "fault": fault})

    owners = {}
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            owners.setdefault(flop, []).append(index)
    for flop, indices in owners.items():
        if len(indices) > 1:
            for index in indices:
                chains[index]["fault"] = chains[index]["fault"] or f"shares {flop} with chain {indices}"
    chained = {flop for chain in chains if not chain["fault"] for flop in chain["flops"]}
    unchained = sorted(scan_flops - chained)
    return chains, unchained


# SIMULATION
def write_parameters(path, chains, shift_cycles):
    lengths = ", ".join(str(chain["length"] if not chain["fault"] else 0) for chain in chains)
    inverts = ", ".join(str(chain["inverts"]) for chain in chains)
    path.write_text(
        "// Generated by scripts/scan_flush.py from the traced netlist\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int SHIFT_CYCLES = {shift_cycles};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def physical_stubs(path, netlist, ports):
    """Empty modules for cells without pins (taps, fill), which the Liberty models leave out."""
    missing = sorted({cell for cell, _, pins in netlist.instances if cell not in ports and not pins})
    path.write_text("// Generated by scripts/scan_flush.py: empty models of physical-only cells\n"
                    + "".join(f"module {cell}();\nendmodule\n" for cell in missing))
    for cell in missing:
        ports[cell] = {"input": set(), "output": set(), "inout": set()}
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pershore_fpc")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes -f LIST and a top")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    for model in arguments.models + [arguments.netlist, arguments.bench]:
        if not pathlib.Path(model).is_file():
            print(f"FAIL {KEY}: missing {model}")
            return 1

    start = time.time()
    netlist = Netlist(arguments.netlist, arguments.top)
    ports = model_ports(arguments.models)
    stubs = physical_stubs(build / "physical_cells.v", netlist, ports)
    chains, unchained = trace_chains(netlist, ports)
    print(f"traced {len(chains)} chains in {time.time() - start:.1f} s, stub models for {', '.join(stubs) or 'no cells'}")

    faults = []
    for index, chain in enumerate(chains):
        state = f"does not connect: {chain['fault']}" if chain["fault"] else "connected"
        print(f"chain {index:2} length {chain['length']:5} inverting {chain['inverts']} {state}")
        if chain["fault"]:
            faults.append(f"chain {index} does not connect")
    if unchained:
        print(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
        faults.append(f"{len(unchained)} scan flops unchained")

    # The pattern fills the longest chain and is then shifted out whole.
    shift_cycles = 2 * max([chain["length"] for chain in chains] + [1])
    write_parameters(build / "chains.svh", chains, shift_cycles)
    file_list = build / "files.f"
    file_list.write_text("\n".join([f"+incdir+{build.resolve()}", str(build.resolve() / "physical_cells.v")]
                                   + [str(pathlib.Path(path).resolve()) for path in arguments.models]
                                   + [str(pathlib.Path(arguments.netlist).resolve()),
                                      str(pathlib.Path(arguments.bench).resolve())]) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", str(file_list)]
    print(" ".join(command))
    start = time.time()
    result = subprocess.run(command, cwd=build, capture_output=True, text=True)
    elapsed = time.time() - start
    log = build / "simulation.log"
    log.write_text(result.stdout + result.stderr)

    reported = {}
    for line in result.stdout.splitlines():
        match = re.match(r"FLUSH chain (\d+) (compared|skipped) (\d+) mismatches (\d+)(?: first (\d+))?", line)
        if match:
            reported[int(match.group(1))] = match.groups()[1:]
            print(line)
    if result.returncode != 0:
        faults.append(f"simulator exit {result.returncode}, see {log}")
    for index, chain in enumerate(chains):
        if index not in reported:
            faults.append(f"chain {index} not reported by the bench")
            continue
        state, compared, mismatches, _ = reported[index]
        if state == "compared" and (int(mismatches) or int(compared) == 0):
            faults.append(f"chain {index} {mismatches} mismatches")

    flops = sum(chain["length"] for chain in chains if not chain["fault"])
    lengths = "/".join(str(chain["length"]) for chain in chains)
    summary = f"{len(chains)} chains, {flops} flops, lengths {lengths}, {shift_cycles} shifts at 10 ns, {elapsed:.0f} s"
    if faults:
        print(f"FAIL {KEY}: {'; '.join(faults)} ({summary})")
        return 1
    print(f"PASS {KEY}: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as error:
        if isinstance(error.code, str):
            print(f"FAIL {KEY}: {error.code}")
            sys.exit(1)
        raise
