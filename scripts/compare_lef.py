#!/usr/bin/env python3
"""Compares two abstracts block by block: the same macro header, the same pins with the same
shapes and the same obstructions, in any order of the pins."""

import re
import sys


def blocks(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"compare_lef: no MACRO in {path}")
    body = macro.group(2)
    pins = {match.group(1): match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.S | re.M)}
    obstructions = re.findall(r"^  OBS\n.*?^  END\n", body, re.S | re.M)
    header = re.sub(r"^  (PIN (\S+)\n.*?^  END \2|OBS\n.*?^  END)\n", "", body, flags=re.S | re.M)
    return macro.group(1), header, pins, obstructions


first, second = (blocks(path) for path in sys.argv[1:3])
differences = []
if first[:2] != second[:2]:
    differences.append("the macro name or header differs")
for name in sorted(first[2].keys() | second[2].keys()):
    if first[2].get(name) != second[2].get(name):
        differences.append(f"pin {name} differs")
if first[3] != second[3]:
    differences.append("the obstructions differ")
print(f"compare_lef: {len(first[2])} and {len(second[2])} pins, {len(first[3])} and {len(second[3])} obstruction blocks, "
      f"{len(differences)} differences" + ("".join(f"\n    {item}" for item in differences[:10])))
sys.exit(1 if differences else 0)
