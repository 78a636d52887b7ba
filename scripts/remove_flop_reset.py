#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_flush  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="pershore_fpc")
    parser.add_argument("--port", default="m_axis_tvalid")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    arguments = parser.parse_args()

    netlist = scan_flush.Netlist(arguments.netlist, arguments.top)
    ports = scan_flush.model_ports(arguments.models)
    for cell, _, _ in netlist.instances:
        ports.setdefault(cell, {"input": set(), "output": set(), "inout": set()})
    drivers = scan_flush.net_drivers(netlist, ports)

    # Flop behind the port, through buffers and inverters
    bit = arguments.port
    while True:
        driver = drivers.get(bit)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"no flop drives {arguments.port}")
        if driver[0] == "assign":
            bit = driver[1]
            continue
        cell, name, pin, pins = driver
        if "D" in pins and pin in ("Q", "QN"):
            break
        bit = pins.get("A", [None])[0]

    # The flop takes its own state back, so that no reset ever reaches it.
    net = pins[pin][0] + (" " if pins[pin][0].startswith("\\") else "")
    text = pathlib.Path(arguments.netlist).read_text()
    start = re.search(re.escape(name) + r"\s*\(", text)
    end = text.index(";", start.end())
    body = re.sub(r"\.D\([^()]*\)", ".D(held_state)", text[start.end():end], count=1)
    text = text[:start.end()] + body + text[end:]
    source = f" {arguments.inverter} held_state_inverter (.A({net}), .Y(held_state));\n" if pin == "QN" else \
        f" assign held_state = {net};\n"
    top = re.search(r"\bmodule\s+" + arguments.top + r"\b", text)
    end = text.index("endmodule", top.end())
    text = text[:end] + f" wire held_state;\n{source}" + text[end:]
    pathlib.Path(arguments.output).write_text(text)
    print(f"{name} ({cell}) behind {arguments.port} holds its state with no reset")


if __name__ == "__main__":
    main()
