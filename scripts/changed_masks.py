#!/usr/bin/env python3
"""Lists the layers on which the changed nets' wiring differs between two routed DEFs: the
masks that a metal-only change makes again."""

import argparse
import collections
import re


def via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        for match in re.finditer(r"^VIA (\S+).*?^END \1", open(path).read(), re.S | re.M):
            layers[match.group(1)] = re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M)
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    for item in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*- (\S+)(.*)", item, re.S)
        if not match:
            continue
        named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        layers[match.group(1)] = list(named.groups()) if named else sorted(set(re.findall(r"RECT (\S+)", match.group(2))))
    return layers


def wiring(def_text, names, vias, new_allowed=False):
    """Each listed net's wiring as one token per path segment, via or patch, by layer."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    if not section:
        raise SystemExit("masks: no NETS section")
    entries = {}
    for match in re.finditer(r"^ *- (\S+)(.*?);[ \t]*$", section.group(1), re.S | re.M):
        if match.group(1) in names:
            entries[match.group(1)] = match.group(2)
    shapes = collections.defaultdict(set)
    for name in names:
        if name not in entries and new_allowed:
            continue
        if name not in entries:
            raise SystemExit(f"masks: no net {name}")
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entries[name], maxsplit=1)
        if len(routing) < 2:
            continue
        for path in re.split(r"\bNEW\b", routing[1]):
            path = re.split(r"\+ (?!ROUTED)", path)[0].split()
            if not path:
                continue
            layer = path[0]
            points = []
            position = 1
            while position < len(path):
                word = path[position]
                if word == "(":
                    end = path.index(")", position)
                    points.append(tuple(path[position + 1:end]))
                    position = end + 1
                elif word == "RECT":
                    end = path.index(")", position)
                    shapes[layer].add((name, "rect", points[-1], tuple(path[position + 1:end + 1])))
                    position = end + 1
                elif word in vias:
                    for via_layer in vias[word]:
                        shapes[via_layer].add((name, word, points[-1]))
                    position += 1
                elif word in ("TAPER", "STYLE", "MASK", "VIRTUAL") or re.fullmatch(r"\d+", word):
                    position += 2 if word in ("STYLE", "MASK", "TAPERRULE") else 1
                else:
                    raise SystemExit(f"masks: unread word {word} in the wiring of {name}")
            for start, end in zip(points, points[1:]):
                shapes[layer].add((name, "wire", start, end))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--final", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the vias")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    start_text = open(arguments.start).read()
    final_text = open(arguments.final).read()
    before = wiring(start_text, names, via_layers(arguments.lef, start_text), new_allowed=True)
    after = wiring(final_text, names, via_layers(arguments.lef, final_text))
    lines = ["layer\tshapes_before\tshapes_after\tremoved\tadded\tchanged"]
    changed = []
    for layer in sorted(before.keys() | after.keys(), key=lambda name: (name[0] != "V", int(re.sub(r"\D", "", name) or 0), name)):
        removed = len(before[layer] - after[layer])
        added = len(after[layer] - before[layer])
        lines.append(f"{layer}\t{len(before[layer])}\t{len(after[layer])}\t{removed}\t{added}\t{'yes' if removed or added else 'no'}")
        if removed or added:
            changed.append(layer)
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"masks: {len(names)} changed nets; layers whose masks change: {' '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
