#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# licoff_nets.py   Nets of the LICOFF change, found by function
# ----------------------------------------------------------------------------
"""Finds the nets that the LICOFF change connects to in a routed netlist.

    licoff_nets.py NETLIST RECORD OUT_TCL LIBERTY...

Gate and net names of the layout carry no RTL meaning, so each net is found
by what it computes. RECORD is synthesis's register record, which names the
RTL register and polarity of each flip-flop. The netlist is simulated on random values of every
register and input port (scan_en held at 0) and each wanted signal, written
over RTL register and port names, is matched against the value of every net.
OUT_TCL sets one array entry per signal to the name of the net that carries
it, preferring the net with the most loads. A signal that no net carries,
exactly or complemented as asked, stops the script.
"""
import gzip
import random
import re
import sys

SAMPLES = 256
MASK = (1 << SAMPLES) - 1


# ---- Liberty functions ------------------------------------------------------
def read_functions(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


# ---- Netlist ----------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        kind, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports[name] = kind
            else:
                for index in range(int(low), int(high) + 1):
                    ports[f"{name}[{index}]"] = kind
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net
        cells.append((master, name, connections))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return ports, cells, assigns


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_record(path):
    """Synthesis instance -> (RTL register, QN carries the register's value)."""
    record = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[1] == "kept" and fields[3] == "QN":
                record[fields[2]] = (fields[0], fields[4] == "same")
    return record


# ---- Simulation -------------------------------------------------------------
def address_samples(draw, value, width):
    """Per address bit, samples that hold value or differ from it in one bit."""
    flips = [draw.randrange(-1, width) for _ in range(SAMPLES)]
    bits = []
    for bit in range(width):
        word = 0
        for sample, flip in enumerate(flips):
            if ((value >> bit) & 1) ^ (flip == bit):
                word |= 1 << sample
        bits.append(word)
    return bits


def simulate(ports, cells, assigns, functions, held, record):
    values = {"1'b0": 0, "1'b1": MASK}
    state = {}
    draw = random.Random(1)
    for port, kind in ports.items():
        if kind == "input":
            values[port] = held.get(port, draw.getrandbits(SAMPLES))
    combinational = []
    # The register address sits at CONFIG or one bit from it, so that its
    # decode is not a constant over the samples.
    address = address_samples(draw, 0x008, 12)
    for master, name, pins in cells:
        if master.startswith(("SDFH", "DFF")):
            stored = draw.getrandbits(SAMPLES)
            synthesized = clean(name).replace("_inverted", "")
            rtl, same = record.get(synthesized, ("", False))
            match = re.fullmatch(r"u_apb_bridge\.reg_addr\[(\d+)\]", rtl)
            if match:
                stored = ~address[int(match.group(1))] & MASK if same else address[int(match.group(1))]
            state[name] = stored
            if "QN" in pins:
                values[pins["QN"]] = ~stored & MASK
            if "Q" in pins:
                values[pins["Q"]] = stored
        elif master.startswith("TIELO"):
            values[pins["L"]] = 0
        elif master.startswith("TIEHI"):
            values[pins["H"]] = MASK
        elif master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin.startswith("rd_out"):
                    values[net] = draw.getrandbits(SAMPLES)
        elif master.startswith(("ICG", "TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            combinational.append((master, name, pins))

    outputs = {}
    for master, name, pins in combinational:
        if master not in functions:
            raise SystemExit(f"licoff_nets: no function for {master}")
        for pin, function in functions[master].items():
            if pin in pins:
                outputs[pins[pin]] = (master, pin, pins)
    expressions = {}
    for master in functions:
        expressions[master] = {pin: compile(python_expression(function), master, "eval")
                               for pin, function in functions[master].items()}

    def value(net, stack):
        if net in values:
            return values[net]
        if net not in outputs:
            values[net] = draw.getrandbits(SAMPLES)
            return values[net]
        if net in stack:
            raise SystemExit(f"licoff_nets: combinational loop at {net}")
        stack.add(net)
        master, pin, pins = outputs[net]
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin not in functions[master]:
                inputs[input_pin] = value(input_net, stack)
        result = eval(expressions[master][pin], {}, {"v": inputs}) & MASK
        stack.discard(net)
        values[net] = result
        return result

    sys.setrecursionlimit(100000)
    for net in list(outputs):
        value(net, set())
    for left, right in assigns:
        values[left] = value(right, set())
    return values, state


# ---- Wanted signals ---------------------------------------------------------
def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    netlist, record_path, out_path, libraries = argv[1], argv[2], argv[3], argv[4:]
    record = read_record(record_path)
    ports, cells, assigns = read_netlist(netlist)
    functions = read_functions(libraries, {master for master, _, _ in cells})
    values, state = simulate(ports, cells, assigns, functions, {"scan_en": 0}, record)

    # The layout renames a flip-flop that stores the complement with _inverted
    registers = {}
    for master, name, pins in cells:
        if name not in state:
            continue
        synthesized = clean(name).replace("_inverted", "")
        if synthesized not in record:
            continue
        rtl, same = record[synthesized]
        registers[rtl] = ~state[name] & MASK if same else state[name]

    def reg(name):
        if name not in registers:
            raise SystemExit(f"licoff_nets: no register {name}")
        return registers[name]

    def port(name):
        return values[name]

    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            loads[net] = loads.get(net, 0) + 1

    # Core-domain resets as the RTL builds them, scan_mode included
    scan_mode = port("scan_mode")
    reset_port = ~port("rst_n") & MASK
    apb_reset_port = ~port("presetn") & MASK

    def synced(stage_early, stage_late, reset):
        early = (scan_mode & reset) | (~scan_mode & reg(stage_early))
        late = (scan_mode & reset) | (~scan_mode & reg(stage_late))
        return early & MASK, late & MASK

    rst_early, rst = synced("u_core_reset_sync.sync_stage2", "u_core_reset_sync.reset_stage3", reset_port)
    apb_early, apb_rst = synced("u_apb_reset_sync_core.sync_stage2", "u_apb_reset_sync_core.reset_stage3",
                                apb_reset_port)
    core_reset = rst_early | rst | apb_early | apb_rst

    accept = port("job_valid") & reg("u_job_queue.job_ready")
    write_slot = reg("u_job_queue.write_slot")
    load = [accept & ~write_slot & MASK, accept & write_slot]
    def address_is(value, bits):
        match = MASK
        for bit in bits:
            register = reg(f"u_apb_bridge.reg_addr[{bit}]")
            match &= register if (value >> bit) & 1 else ~register & MASK
        return match
    reading = ~reg("u_apb_bridge.reg_write") & MASK

    wanted = {
        # Descriptor accept into each slot
        "accept": accept,
        "load0": load[0],
        "load1": load[1],
        "slot0": load[0] | rst,
        "slot1": load[1] | rst,
        "rst": rst,
        # Register decode
        "select_config": address_is(0x008, range(12)),
        "config_read": address_is(0x008, range(12)) & reading,
        "high_zero": address_is(0x000, range(4, 12)),
        "low_eight": address_is(0x008, range(4)),
        # Derivation and template loads
        "sum_load": reg("u_sequencer.mp_start"),
        "sum_valid": reg("u_template_acc.sum_valid"),
        # APB response load
        "response_load": reg("u_apb_bridge.reg_access") & ~core_reset & MASK,
    }

    found = {}
    by_value = {}
    for net, signature in values.items():
        if net.startswith("1'b"):
            continue
        by_value.setdefault(signature, []).append(net)
    lines = []
    for signal, signature in wanted.items():
        if signature is None:
            continue
        for polarity, target in (("true", signature), ("complement", ~signature & MASK)):
            nets = by_value.get(target, [])
            if not nets:
                continue
            best = max(nets, key=lambda net: loads.get(net, 0))
            found[(signal, polarity)] = best
            lines.append(f"set licoff_net({signal},{polarity}) {{{best}}}")
            print(f"licoff_nets: {signal} {polarity}: {best} ({loads.get(best, 0)} loads, {len(nets)} nets carry it)")
        if (signal, "true") not in found and (signal, "complement") not in found:
            print(f"licoff_nets: {signal}: no net carries it")
    with open(out_path, "w") as handle:
        handle.write("# Generated by eco/licoff_nets.py from " + netlist + "\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
