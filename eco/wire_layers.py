#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_layers.py   Routing layers that differ between two DEFs
# ----------------------------------------------------------------------------
"""Counts the nets whose routing differs between two DEFs, and the wire and
via segments that differ on each layer, signal and special nets apart.

    wire_layers.py START_DEF FINAL_DEF
"""
import collections
import re
import sys


def routing(path, section):
    text = open(path).read()
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    if start is None:
        raise SystemExit(f"wire_layers: {path} has no {section} section")
    body = text[start.end():text.index(f"END {section}", start.end())]
    nets = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        segments = collections.Counter()
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(.*?)(?=\s+(?:NEW|\+)\s|$)", statement, re.S):
            segments[(match.group(1), " ".join(match.group(2).split()))] += 1
        nets[statement.split()[1]] = segments
    return nets


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__)
    for section in ("NETS", "SPECIALNETS"):
        before, after = routing(argv[1], section), routing(argv[2], section)
        changed = 0
        layers = collections.Counter()
        for name in set(before) | set(after):
            old, new = before.get(name, collections.Counter()), after.get(name, collections.Counter())
            if old == new:
                continue
            changed += 1
            for (layer, _), count in ((old - new) + (new - old)).items():
                layers[layer] += count
        text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"
        print(f"wire_layers: {section}: {changed} nets differ; segments that differ by layer: {text}")


if __name__ == "__main__":
    main(sys.argv)
