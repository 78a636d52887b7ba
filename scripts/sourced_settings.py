#!/usr/bin/env python3
"""Print the settings files that the given flow settings files source, followed to any depth.

A stage is redone when one of its inputs changes, so every file that its settings read counts.
"""
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+?)\]", re.M)


def main():
    seen = []
    todo = list(sys.argv[1:])
    while todo:
        path = todo.pop()
        if path in seen:
            continue
        if not os.path.isfile(path):
            sys.exit(f"sourced_settings: no file {path}")
        seen.append(path)
        for name in SOURCE.findall(open(path).read()):
            todo.append(os.path.join(os.path.dirname(path), name))
    print(" ".join(sorted(seen)))


if __name__ == "__main__":
    main()
