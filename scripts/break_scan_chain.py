#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_flush  # noqa: E402


def reconnect(text, name, pin, net):
    start = re.search(re.escape(name) + r"\s*\(", text)
    end = text.index(";", start.end())
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start.end():end], count=1)
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="pershore_fpc")
    parser.add_argument("--cut-chain", type=int, default=3)
    parser.add_argument("--donor-chain", type=int, default=8)
    parser.add_argument("--hold-chain", type=int, default=12)
    arguments = parser.parse_args()

    netlist = scan_flush.Netlist(arguments.netlist, arguments.top)
    ports = scan_flush.model_ports(arguments.models)
    for cell, _, pins in netlist.instances:
        ports.setdefault(cell, {"input": set(), "output": set(), "inout": set()})
    chains, _ = scan_flush.trace_chains(netlist, ports)
    pins = {name: connections for _, name, connections in netlist.instances}

    def middle(chain):
        flops = chains[chain]["flops"]
        if chains[chain]["fault"] or not flops:
            raise SystemExit(f"chain {chain} is already broken")
        return flops[len(flops) // 2]

    # Scan input of a flop in the middle of one chain taken from a flop of another chain
    cut = middle(arguments.cut_chain)
    donor = middle(arguments.donor_chain)
    donor_net = pins[donor]["QN"][0]
    text = pathlib.Path(arguments.netlist).read_text()
    text = reconnect(text, cut, "SI", donor_net + (" " if donor_net.startswith("\\") else ""))

    # Scan enable of one flop held low, so that it captures its functional input while shifting
    held = middle(arguments.hold_chain)
    text = reconnect(text, held, "SE", "1'b0")

    pathlib.Path(arguments.output).write_text(text)
    print(f"chain {arguments.cut_chain}: {cut} SI from the QN of {donor} (chain {arguments.donor_chain})")
    print(f"chain {arguments.hold_chain}: {held} SE held low")


if __name__ == "__main__":
    main()
