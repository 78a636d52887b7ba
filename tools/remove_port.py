#!/usr/bin/env python3
"""Turn an output port of the top module of a netlist into an inner wire."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"{source}: no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"{source}: no declaration of output {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
