# ----------------------------------------------------------------------------
# netlist.py   Flat netlist reader and clock network trace
# ----------------------------------------------------------------------------

import collections
import re

# ---- Cell kinds -------------------------------------------------------------
REGISTER = re.compile(r"(DFF|SDF)")
CLOCK_GATE = re.compile(r"ICG")
TREE_CELL = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_PORTS = ("clk", "pclk")
CONSTANT = re.compile(r"^\d+'[bdh][0-9a-fA-F_xz]+$")


class InputError(Exception):
    pass


# ---- Netlist ----------------------------------------------------------------
class Netlist:
    """Instances, masters and pin connections of a flat netlist of one module.

    A pin on one net is in pins, and its net in drivers or sinks; a pin on a
    concatenation is in buses, bit by bit with the first net on the highest
    bit. Port tie-offs by assign are skipped, and any other assign is
    refused.
    """

    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.buses = collections.defaultdict(dict)
        self.sinks = collections.defaultdict(list)
        self.drivers = {}
        self.ports = set()
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read the netlist: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "wire":
                continue
            if keyword == "module":
                self.read_ports(statement[statement.find("(") + 1:statement.rfind(")")] if "(" in statement else "")
            elif keyword in ("input", "output", "inout"):
                self.read_ports(statement)
            elif keyword == "assign":
                if not CONSTANT.match(statement.split("=", 1)[-1].strip()):
                    raise InputError(f"unparsed netlist statement: {' '.join(statement.split())[:80]}")
            else:
                self.read_instance(statement)

    # Declarations name one port or several after a direction and a range
    def read_ports(self, text):
        for item in text.split(","):
            words = re.sub(r"\[[^\]]*\]", " ", item).split()
            if words:
                self.ports.add(words[-1])

    def read_instance(self, statement):
        match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if match is None:
            raise InputError(f"unparsed netlist statement: {' '.join(statement.split())[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        self.masters[name] = master
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^(){},\s]*)\s*\)", body):
            pins[pin] = net.lstrip("\\")
        self.pins[name] = pins
        for pin, members in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", body, re.S):
            members = [member.strip().lstrip("\\") for member in members.split(",")]
            for index, net in enumerate(members):
                self.buses[name][f"{pin}[{len(members) - 1 - index}]"] = net
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, pin)
            else:
                self.sinks[net].append((name, pin))

    def net(self, name, pin):
        net = self.pins.get(name, {}).get(pin)
        if not net:
            raise InputError(f"{name} has no single net on {pin}")
        return net


# ---- Clock network ----------------------------------------------------------
class ClockNetwork:
    """Tree cells, gates and clocked cells traced from the clock ports.

    Each clocked cell records its port, the gates above it (nearest first)
    and the number of buffers and inverters between it and the port; each
    clocked cell and gate also records whether an odd number of those
    inverts its clock. Any other pin reached is stray, with its gates above.
    """

    def __init__(self, netlist):
        self.tree = {}
        self.gates = {}
        self.clocked = {}
        self.inverted = {}
        self.stray = []
        todo = [(port, port, (), 0, False) for port in CLOCK_PORTS if port in netlist.ports]
        if len(todo) != len(CLOCK_PORTS):
            raise InputError(f"the netlist lacks a clock port of {CLOCK_PORTS}")
        while todo:
            net, port, above, depth, inverted = todo.pop()
            for inst, pin in netlist.sinks.get(net, []):
                master = netlist.masters[inst]
                if inst in self.tree or inst in self.gates or inst in self.clocked:
                    raise InputError(f"the clock network reaches {inst} twice")
                if REGISTER.match(master) and pin == "CLK":
                    self.clocked[inst] = (port, above, depth)
                    self.inverted[inst] = inverted
                elif not STANDARD_CELL.match(master) and pin == "clk":
                    self.clocked[inst] = (port, above, depth)
                    self.inverted[inst] = inverted
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    self.gates[inst] = (port, above, depth)
                    self.inverted[inst] = inverted
                    todo.append((netlist.pins[inst]["GCLK"], port, (inst,) + above, depth, inverted))
                elif TREE_CELL.match(master) and pin == "A":
                    self.tree[inst] = (port, above, depth + 1)
                    todo.append((netlist.pins[inst]["Y"], port, above, depth + 1,
                                 inverted != bool(INVERTER.match(master))))
                else:
                    self.stray.append((inst, pin, above))
