#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# saif_window.py   SAIF of one window from the simulator's files
# ----------------------------------------------------------------------------
"""Takes the time before a window off a SAIF file that the simulator opened at
the window's start.

The simulator's SAIF writer counts from time 0 and gives the time before the
file was opened to each signal's first value, and it counts a first value of
1 as a toggle. The file written at the start of the window holds exactly that
time and that toggle, so its figures are subtracted net by net, and the
duration becomes the window's own.
"""

import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
STRUCTURE = re.compile(r"^(//.*|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(PROGRAM_NAME .*\)|"
                       r"\(DIVIDER . \)|\(TIMESCALE \S+\)|\s*\(INSTANCE \S+|\s*\(NET|\s*\))$")


def read(path):
    lines = []
    duration = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = NET.match(line)
            if match:
                lines.append(("net", match.groups()))
                continue
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                lines.append(("duration", duration))
                continue
            if not STRUCTURE.match(line):
                raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
            lines.append(("text", line))
    if duration is None:
        raise ValueError(f"{path}: no DURATION")
    return duration, lines


def main():
    if len(sys.argv) != 4:
        print("usage: saif_window.py WINDOW.saif START.saif OUT.saif")
        return 2
    window_path, start_path, out_path = sys.argv[1:]
    try:
        end, window = read(window_path)
        start, before = read(start_path)
    except (OSError, ValueError) as error:
        print(f"saif_window: {error}")
        return 1

    # Both files list the same nets in the same order.
    offsets = [fields for kind, fields in before if kind == "net"]
    nets = [fields for kind, fields in window if kind == "net"]
    if len(offsets) != len(nets):
        print(f"saif_window: {len(nets)} nets in {window_path}, {len(offsets)} in {start_path}")
        return 1
    length = end - start
    out = []
    index = 0
    for kind, fields in window:
        if kind == "text":
            out.append(fields)
        elif kind == "duration":
            out.append(f"(DURATION {length})")
        else:
            indent, name, *values = fields
            other = offsets[index]
            index += 1
            if other[1] != name:
                print(f"saif_window: net {name} of {window_path} is {other[1]} in {start_path}")
                return 1
            values = [int(value) for value in values]
            taken = [int(value) for value in other[2:]]
            # Both files count a signal that is 1 at the start as one toggle.
            if taken[5] > 1 or taken[5] > values[5]:
                print(f"saif_window: {name} toggles {taken[5]} times in {start_path}")
                return 1
            times = [values[i] - taken[i] for i in range(5)]
            if min(times) < 0 or sum(times[:4]) != length:
                print(f"saif_window: {name} does not add up to the window's {length}")
                return 1
            out.append(f"{indent}({name} (T0 {times[0]}) (T1 {times[1]}) (TZ {times[2]}) (TX {times[3]}) "
                       f"(TB {times[4]}) (TC {values[5] - taken[5]}))")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"saif_window: {out_path}, {len(nets)} nets over {length} time units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
