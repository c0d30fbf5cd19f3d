"""Reader for the flat structural netlists that OpenROAD writes"""

import collections
import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")
PRIMITIVES = os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v")
SRAM_STAND_INS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "reset_sim", "sram_models.v")
PREFIX = "sky130_fd_sc_hd__"

# Cell kinds by base name, without the drive strength
BUFFERS = {
    "buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3",
    "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s",
    "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv"}
PHYSICAL = re.compile(r"^(fill|decap|tapvpwrvgnd|tapvgnd|tap|diode|fakediode)")

CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def base_name(cell):
    if not cell.startswith(PREFIX):
        return cell
    return re.sub(r"_\d+$", "", cell[len(PREFIX):])


def read_cell_ports(paths):
    """Pin directions of every module in the given model files"""
    ports = {}
    module_pattern = re.compile(r"\bmodule\s+(\S+?)\s*\((.*?)endmodule", re.S)
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module_pattern.finditer(text):
            pins = ports.setdefault(match.group(1), {})
            body = match.group(2)
            for direction, names in declaration.findall(body):
                names = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", names)
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = direction
            # ANSI headers of the stand-ins
            header = body.split(");", 1)[0]
            for direction, width, name in re.findall(
                    r"\b(input|output|inout)\s+(?:reg\s+|wire\s+)?(\[[^\]]*\])?\s*(\w+)", header):
                pins.setdefault(name, direction)
    return ports


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return CONSTANTS.get(name, name)


def split_top(text, separator):
    """Split on a separator that is not inside parentheses or braces"""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


class Netlist:
    def __init__(self, path, cell_ports):
        self.path = path
        self.cell_ports = cell_ports
        self.top = None
        self.ports = {}
        self.port_widths = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.unknown_cells = set()
        self._read()

    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise ValueError(f"{self.path} holds {len(modules)} modules, expected one flat module")
        header, body = text.split(";", 1)
        self.top = header.split()[1].split("(")[0]
        body = body.rsplit("endmodule", 1)[0]
        assign_count = 0

        for statement in self._statements(body):
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self._declare(keyword, words[1])
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                name = f"assign{assign_count}"
                assign_count += 1
                self._add_instance(name, "assign", {"A": [clean(right)], "X": [clean(left)]})
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        # Escaped names end in white space and never hold a semicolon
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                yield statement

    def _declare(self, direction, text):
        match = re.match(r"(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text, re.S)
        msb, lsb, names = match.groups()
        for name in names.split(","):
            name = clean(name)
            if msb is None:
                bits = [name]
                self.port_widths[name] = 1
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                self.port_widths[name] = high - low + 1
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.drivers[bit].append(("<port>", bit))
                else:
                    self.loads[bit].append(("<port>", bit))

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"can't read statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for connection in split_top(connections, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                raise ValueError(f"{clean(name)}: positional connections are not read")
            pin, expression = pin_match.groups()
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                pins[pin] = [clean(bit) for bit in split_top(expression.strip("{}"), ",")]
            else:
                pins[pin] = [clean(expression)]
        self._add_instance(clean(name), cell, pins)

    def _add_instance(self, name, cell, pins):
        directions = self.cell_ports.get(cell)
        if cell == "assign":
            directions = {"A": "input", "X": "output"}
        if directions is None:
            self.unknown_cells.add(cell)
            directions = {}
        flat = {}
        for pin, nets in pins.items():
            width = len(nets)
            for index, net in enumerate(nets):
                pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                flat[pin_bit] = net
                if directions.get(pin) == "output":
                    self.drivers[net].append((name, pin_bit))
                else:
                    self.loads[net].append((name, pin_bit))
        self.instances[name] = (cell, flat)

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def kind(self, name):
        """buffer, inverter, scan_flop, latch, physical or other"""
        if name == "<port>":
            return "port"
        cell = self.cell(name)
        if cell == "assign":
            return "buffer"
        short = base_name(cell)
        if short in BUFFERS:
            return "buffer"
        if short in INVERTERS:
            return "inverter"
        if PHYSICAL.match(short):
            return "physical"
        pins = self.cell_ports.get(cell, {})
        if "SCD" in pins:
            return "scan_flop"
        if short.startswith("dl") and "D" in pins and ("GATE" in pins or "GATE_N" in pins):
            return "latch"
        if short.startswith(("df", "edf", "dfbb", "dfrb", "dfs", "dfx")):
            return "flop"
        return "other"


def buffer_output(netlist, name):
    cell = netlist.cell(name)
    if cell == "assign":
        return "X"
    return "Y" if base_name(cell) in INVERTERS else "X"


def copy_without_physical(path, destination):
    """Copy of a netlist without filler, tap, decap and diode cells, which have no logic"""
    pattern = re.compile(r"^[ \t]*" + re.escape(PREFIX)
                         + r"(?:fill|decap|tapvpwrvgnd|tapvgnd|diode|fakediode)\w*\s+(?:\\\S+\s|\S+)\s*\([^;]*\);[ \t]*\n",
                         re.M)
    with open(path) as handle:
        text = handle.read()
    text, removed = pattern.subn("", text)
    with open(destination, "w") as handle:
        handle.write(text)
    return removed
