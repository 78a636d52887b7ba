#!/usr/bin/env python3
"""Puts the routed wiring of the changed nets into the patched DEF and leaves every other line."""

import argparse
import re

ENTRY = re.compile(r"^ *- (\S+).*?;[ \t]*\n", re.M | re.S)


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"splice: no {name} section")
    return match


def entries(body):
    found = {}
    position = 0
    for match in ENTRY.finditer(body):
        if body[position:match.start()].strip():
            raise SystemExit(f"splice: unread text before net {match.group(1)}")
        found[match.group(1)] = match
        position = match.end()
    if body[position:].strip():
        raise SystemExit("splice: unread text at the end of a section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patch, the changed nets without wiring")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patched = open(arguments.patched).read()
    routed = open(arguments.routed).read()
    changed = [line.strip() for line in open(arguments.nets) if line.strip()]

    # Routing can add generated vias, so the scratch session's via list, which holds the patched
    # DEF's too, replaces it.
    patched_vias = sections(patched, "VIAS")
    routed_vias = sections(routed, "VIAS")
    old_vias = set(re.findall(r"^ *- (\S+)", patched_vias.group(2), re.M))
    new_vias = set(re.findall(r"^ *- (\S+)", routed_vias.group(2), re.M))
    if not old_vias <= new_vias:
        raise SystemExit(f"splice: vias missing from the routed DEF: {sorted(old_vias - new_vias)[:5]}")

    nets = sections(patched, "NETS")
    patched_nets = entries(nets.group(2))
    routed_nets = entries(sections(routed, "NETS").group(2))
    body = nets.group(2)
    pieces = []
    position = 0
    for match in sorted((patched_nets[name] for name in changed if name in patched_nets), key=lambda item: item.start()):
        pieces.append(body[position:match.start()])
        name = match.group(1)
        if name not in routed_nets:
            raise SystemExit(f"splice: {name} is not a routed net of {arguments.routed}")
        if "+ ROUTED" in match.group(0):
            raise SystemExit(f"splice: {name} still has wiring in {arguments.patched}")
        pieces.append(routed_nets[name].group(0))
        position = match.end()
    pieces.append(body[position:])
    missing = [name for name in changed if name not in patched_nets]
    if missing:
        raise SystemExit(f"splice: changed nets not in {arguments.patched}: {missing[:5]}")

    text = (patched[:patched_vias.start()] + routed_vias.group(0) + patched[patched_vias.end():nets.start()] +
            f"NETS {nets.group(1)} ;\n" + "".join(pieces) + "END NETS\n" + patched[nets.end():])
    open(arguments.out, "w").write(text)
    print(f"splice: {len(changed)} nets spliced, {len(new_vias - old_vias)} generated vias added, "
          f"{len(patched_nets) - len(changed)} nets as they were")


if __name__ == "__main__":
    main()
