"""Compare the block's clock-to-output times with its SS model, looked up at the port load alone and
timed in a top that adds the model pin's own capacitance."""

import argparse
import csv
import re

import check_views


# TOP AROUND THE MODEL
def write_top(args):
    netlist = open(args.netlist).read()
    module = re.search(rf"^module {re.escape(args.name)}\b.*?;(.*?)^endmodule", netlist, re.S | re.M)
    if not module:
        raise SystemExit(f"model_pin_load: {args.netlist} has no module {args.name}")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;", re.M)
    ports = declaration.findall(module.group(1))
    with open(args.top, "w") as top:
        top.write(f"module {args.top_name} ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            top.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        top.write(f"  {args.name} u_block (\n    {connections});\nendmodule\n")

    # The top has the block's clocks at its own ports, the views' output load and an output delay
    # on each output's own clock, so every arrival counts from that clock's edge at zero slew. The
    # clocks are propagated, because an ideal clock gave the model's clock pin a network delay of
    # -276.86 ps.
    clocks = {}
    for line in open(args.sdc):
        found = re.match(r"create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]", line)
        if found:
            clocks[found.group(2)] = found.group(1)
    with open(args.top_sdc, "w") as sdc:
        for line in open(args.sdc):
            if line.startswith("create_clock"):
                sdc.write(line)
        sdc.write("set_propagated_clock [all_clocks]\n")
        sdc.write(f"set_load -pin_load {check_views.port_load(args.sdc)} [all_outputs]\n")
        for row in block_rows(args.ports):
            sdc.write(f"set_output_delay 0 -clock {clocks[row['clock_port']]} [get_ports {{{row['port']}}}]\n")


def block_rows(path):
    with open(path) as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t")
                if row["check"] == "clock_to_output" and row["bound"] == "0"]
    if not rows:
        raise SystemExit(f"model_pin_load: {path} times no output")
    return rows


# COMPARISON
def compare(args):
    library = check_views.read_liberty(args.liberty)
    pins = check_views.liberty_pins(library, args.name)
    derate = check_views.late_derate(args.sdc)
    load = check_views.port_load(args.sdc)
    with open(args.top_timing) as table:
        in_top = {row["port"]: float(row["ps"]) for row in csv.DictReader(table, delimiter="\t")}

    results = []
    for row in block_rows(args.ports):
        port = row["port"]
        pin = pins[port]
        capacitance = float(pin.attributes["capacitance"])
        at_load = check_views.model_value(library, pin, row["clock_port"], "clock_to_output", load) * derate
        with_pin = check_views.model_value(library, pin, row["clock_port"], "clock_to_output", load + capacitance) * derate
        if port not in in_top:
            raise SystemExit(f"model_pin_load: {args.top_timing} has no arrival at {port}")
        results.append({
            "port": port,
            "clock_port": row["clock_port"],
            "pin_ff": capacitance,
            "block_ps": float(row["ps"]),
            "model_at_load_ps": at_load,
            "model_with_pin_ps": with_pin,
            "model_in_top_ps": in_top[port] * derate,
        })

    columns = list(results[0])
    with open(args.out, "w") as table:
        table.write("\t".join(columns) + "\n")
        for result in results:
            table.write("\t".join(f"{result[column]:.4f}" if isinstance(result[column], float) else result[column]
                                  for column in columns) + "\n")

    print(f"late derate {derate}, output load {load} fF")
    print(f"{'port':<18} {'pin fF':>7} {'block':>8} {'at load':>8} {'+pin':>8} {'in top':>8}")
    shown = [result for result in results if result["port"] in args.show]
    shown += [result for result in sorted(results, key=lambda result: -result["pin_ff"])[:args.largest]
              if result not in shown]
    for result in shown:
        print(f"{result['port']:<18} {result['pin_ff']:7.3f} {result['block_ps']:8.2f} {result['model_at_load_ps']:8.2f} "
              f"{result['model_with_pin_ps']:8.2f} {result['model_in_top_ps']:8.2f}")
    for column in ("model_at_load_ps", "model_with_pin_ps", "model_in_top_ps"):
        worst = max(results, key=lambda result: abs(result[column] - result["block_ps"]))
        print(f"{column:<18} {len(results)} outputs within {abs(worst[column] - worst['block_ps']):.2f} ps of the block "
              f"(largest at {worst['port']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    top = steps.add_parser("top", help="write a top around the model and its constraints")
    top.add_argument("--netlist", required=True, help="the views' netlist")
    top.add_argument("--name", required=True)
    top.add_argument("--sdc", required=True, help="the views' func SDC")
    top.add_argument("--ports", required=True, help="the block's own port timing at SS")
    top.add_argument("--top", required=True)
    top.add_argument("--top-name", default="model_top")
    top.add_argument("--top-sdc", required=True)

    table = steps.add_parser("compare", help="compare the block with the model")
    table.add_argument("--liberty", required=True, help="the SS model")
    table.add_argument("--name", required=True)
    table.add_argument("--sdc", required=True, help="the views' func SDC")
    table.add_argument("--ports", required=True, help="the block's own port timing at SS")
    table.add_argument("--top-timing", required=True, help="arrivals of the model in the top, not derated")
    table.add_argument("--out", required=True)
    table.add_argument("--show", nargs="*", default=[])
    table.add_argument("--largest", type=int, default=3, help="also show the outputs with the largest pin capacitance")

    args = parser.parse_args()
    if args.step == "top":
        write_top(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
