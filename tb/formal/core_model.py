#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# core_model.py   Core clock domain as a single-clock proof model
# ----------------------------------------------------------------------------

# Reads the flattened design as JSON and writes it back with every register
# on clk. A register behind an integrated clock gate gets the gate's latched
# enable as a clock enable, which is what the latch gives at the rising edge.
# Registers on pclk become free values in every cycle, so the APB side may do
# anything a core-domain property could depend on.

import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
module = design["modules"]["lic_refine"]
cells = module["cells"]
clk = module["ports"]["clk"]["bits"][0]
pclk = module["ports"]["pclk"]["bits"][0]


def free(name, cell):
    cells[name] = {"hide_name": cell.get("hide_name", 1), "type": "$anyseq",
                   "parameters": {"WIDTH": cell["parameters"]["WIDTH"]}, "attributes": {},
                   "port_directions": {"Y": "output"}, "connections": {"Y": cell["connections"]["Q"]}}


# Gate latches and the AND that forms each gated clock
latched = {}
for name, cell in list(cells.items()):
    if cell["type"] == "$dlatch":
        latched[cell["connections"]["Q"][0]] = (name, cell["connections"]["D"][0])

gate_enable = {}
for name, cell in list(cells.items()):
    if cell["type"] == "$and" and len(cell["connections"]["Y"]) == 1:
        a, b = cell["connections"]["A"][0], cell["connections"]["B"][0]
        for first, second in ((a, b), (b, a)):
            if first == clk and second in latched:
                gate_enable[cell["connections"]["Y"][0]] = latched[second][1]
                del cells[name]

for name, _ in latched.values():
    del cells[name]

# Registers by clock
counts = {"clk": 0, "gated": 0, "pclk": 0}
for name, cell in list(cells.items()):
    kind = cell["type"]
    if kind in ("$dlatch", "$ff", "$dffsr", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adffe"):
        sys.exit(f"unexpected {kind} {name}")
    if kind not in ("$dff", "$adff", "$aldff"):
        continue
    clock = cell["connections"]["CLK"][0]
    if clock == pclk:
        free(name, cell)
        counts["pclk"] += 1
    elif clock == clk:
        counts["clk"] += 1
    elif clock in gate_enable and kind == "$dff":
        cell["type"] = "$dffe"
        cell["connections"]["CLK"] = [clk]
        cell["connections"]["EN"] = [gate_enable[clock]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        counts["gated"] += 1
    else:
        sys.exit(f"register {name} on an unknown clock")

print(" ".join(f"{key} {value}" for key, value in counts.items()))
json.dump(design, open(target, "w"))
