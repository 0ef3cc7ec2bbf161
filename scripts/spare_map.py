"""Maps a small gate netlist onto the spare cells of a layout and writes it as an ECO patch.

A fix script builds a Fix, names its gates by function and its flops by clock, and calls write(). Each gate
takes the nearest free spare that can carry its function, from where its inputs and loads stand.
"""
import collections
import re
import sys

UNITS = 1000.0

# implementations of each function: cell, then the pins that take the inputs in order
FORMS = {
    "INV": [("INVx1", ["A"]), ("INVx3", ["A"]), ("NAND2x1", ["A", "B"], [0, 0]), ("NOR2x1", ["A", "B"], [0, 0])],
    "BUF": [("BUFx2", ["A"]), ("BUFx4", ["A"]), ("AND2x2", ["A", "B"], [0, 0]), ("OR2x2", ["A", "B"], [0, 0])],
    "AND": [("AND2x2", ["A", "B"]), ("AO22x1", ["A1", "A2", "B1", "B2"], [0, 1, 0, 1]),
            ("OA22x2", ["A1", "A2", "B1", "B2"], [0, 0, 1, 1])],
    "OR": [("OR2x2", ["A", "B"]), ("AO22x1", ["A1", "A2", "B1", "B2"], [0, 0, 1, 1]),
           ("OA22x2", ["A1", "A2", "B1", "B2"], [0, 1, 0, 1])],
    "NAND": [("NAND2x1", ["A", "B"]), ("OAI21x1", ["A1", "A2", "B"], [0, 0, 1])],
    "NOR": [("NOR2x1", ["A", "B"]), ("AOI21x1", ["A1", "A2", "B"], [0, 0, 1])],
    "AO21": [("AO22x1", ["A1", "A2", "B1", "B2"], [0, 1, 2, 2])],
    "AO22": [("AO22x1", ["A1", "A2", "B1", "B2"])],
    "AOI21": [("AOI21x1", ["A1", "A2", "B"])],
    "OAI21": [("OAI21x1", ["A1", "A2", "B"])],
    "XOR": [("XOR2x1", ["A", "B"])],
    "XNOR": [("XNOR2x1", ["A", "B"])],
}

# A cell that carries a simpler function than its own costs this much more, in um, so that the cells that
# only it can carry stay free for later gates.
STAND_IN_COST = 4.0
REFINE_PASSES = 3


def read_def(path):
    text = open(path).read()
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    cells = {}
    pattern = r"- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text[start:end]):
        cells[unescape(match[1])] = (match[2], int(match[3]) / UNITS, int(match[4]) / UNITS)
    start, end = text.index("\nNETS"), text.index("\nEND NETS")
    nets, net_of = {}, {}
    for block in text[start:end].split(";"):
        match = re.search(r"- (\S+)", block)
        if not match:
            continue
        name = unescape(match[1])
        head = re.split(r"\+ (?:ROUTED|USE|FIXED|SHAPE)", block)[0]
        pins = [(unescape(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = pins
        for pin in pins:
            net_of[pin] = name
    return cells, nets, net_of


def unescape(name):
    return name.replace("\\", "")


class Fix:
    def __init__(self, def_path):
        self.cells, self.nets, self.net_of = read_def(def_path)
        self.free = collections.defaultdict(list)
        for name, (master, x, y) in self.cells.items():
            match = re.fullmatch(r"spare_(x\d+y\d+)_(\w+?)_\d+", name)
            if match and not name.endswith("_tie"):
                self.free[master.split("_ASAP7")[0]].append(name)
        self.gates = []
        self.flops = []
        self.lines = []
        self.placed = {}
        self.drivers = {}

    # net references: "@INST/PIN" is the base net on that pin, anything else a new net
    def base_net(self, reference):
        cell, pin = reference[1:].rsplit("/", 1)
        if (cell, pin) not in self.net_of:
            sys.exit(f"spare_map: no pin {reference[1:]} on a net of the base layout")
        return self.net_of[(cell, pin)]

    def where(self, reference):
        if reference.startswith("@"):
            cell = reference[1:].rsplit("/", 1)[0]
            return self.cells[cell][1:]
        if reference in self.drivers and self.drivers[reference] in self.placed:
            return self.cells[self.placed[self.drivers[reference]]][1:]
        return None

    def flop(self, name, clock, data, near):
        """A spare flop on a leaf of clock, with D on data. Its output net is flop_output(name)."""
        self.flops.append((name, clock, data, near))

    def flop_output(self, name):
        return f"%{name}"

    def gate(self, name, function, output, inputs, near=None):
        if function not in FORMS:
            sys.exit(f"spare_map: no function {function}")
        self.gates.append((name, function, output, list(inputs), near))
        self.drivers[output] = name

    def connect(self, cell, pin, net):
        self.lines.append((cell, pin, net))

    def loads(self, reference, skip_pins=("SI",)):
        """The pins of the base net on reference, its driver and the given pin names aside."""
        net = self.base_net(reference)
        return [(cell, pin) for cell, pin in self.nets[net]
                if (cell, pin) != tuple(reference[1:].rsplit("/", 1)) and pin not in skip_pins]

    def anchor(self, near):
        if near is None:
            return None
        if isinstance(near, tuple):
            return near
        return self.cells[near][1:]

    def place_flops(self):
        for name, clock, data, near in self.flops:
            point = self.anchor(near)
            candidates = []
            for cell in self.free["SDFHx1"]:
                clock_net = self.net_of.get((cell, "CLK"), "")
                on_clock = ("ring_clk" in clock_net) == (clock == "ring_clk")
                if on_clock and cell not in self.placed.values():
                    x, y = self.cells[cell][1:]
                    candidates.append((abs(x - point[0]) + abs(y - point[1]), cell))
            if not candidates:
                sys.exit(f"spare_map: no free spare flop on {clock}")
            self.placed[name] = min(candidates)[1]

    def output_points(self, output):
        points = []
        for cell, pin, net in self.lines:
            if net == output:
                points.append(self.cells[cell][1:])
        for gate in self.gates:
            if output in gate[3] and gate[0] in self.placed:
                points.append(self.cells[self.placed[gate[0]]][1:])
        for name, _, data, _ in self.flops:
            if data == output:
                points.append(self.cells[self.placed[name]][1:])
        return points

    def place_gates(self):
        # A first pass from what is known, then passes that move each gate towards all its neighbours.
        for round in range(REFINE_PASSES + 1):
            for gate in self.gates:
                if gate[0] in self.placed:
                    self.taken.discard(self.placed.pop(gate[0]))
                self.place_gate(*gate)

    def place_gate(self, name, function, output, inputs, near):
        points = [self.input_point(reference) for reference in inputs]
        points = [point for point in points if point] + self.output_points(output)
        anchor = self.anchor(near)
        if anchor or not points:
            points = [anchor]
        best = None
        for index, form in enumerate(FORMS[function]):
            extra = 0.0 if index == 0 else STAND_IN_COST
            for cell in self.free[form[0]]:
                if cell in self.taken:
                    continue
                x, y = self.cells[cell][1:]
                cost = sum(abs(x - px) + abs(y - py) for px, py in points) + extra
                if best is None or cost < best[0]:
                    best = (cost, cell, form)
        if best is None:
            sys.exit(f"spare_map: no free spare for {name} ({function})")
        self.placed[name] = best[1]
        self.taken.add(best[1])
        self.forms[name] = best[2]

    def input_point(self, reference):
        if reference.startswith("%"):
            return self.cells[self.placed[reference[1:]]][1:]
        return self.where(reference)

    def net_name(self, reference):
        if reference.startswith("%"):
            return "@" + self.placed[reference[1:]] + "/QN"
        return reference

    def write(self, patch_path, map_path, header):
        self.taken = set()
        self.forms = {}
        self.place_flops()
        self.taken.update(self.placed.values())
        self.place_gates()
        lines = [f"# {line}" for line in header] + [""]
        report = []
        for name, clock, data, near in self.flops:
            cell = self.placed[name]
            lines.append(f"# {name}, flop on {clock}")
            lines.append(f"connect {cell} D {self.net_name(data)}")
            report.append(self.report_row(name, "flop", cell, self.flop_output(name)))
        for name, function, output, inputs, near in self.gates:
            cell = self.placed[name]
            form = self.forms[name]
            order = form[2] if len(form) > 2 else list(range(len(form[1])))
            lines.append(f"# {name}, {function} as {form[0]}")
            for pin, index in zip(form[1], order):
                lines.append(f"connect {cell} {pin} {self.net_name(inputs[index])}")
            lines.append(f"connect {cell} Y {output}")
            report.append(self.report_row(name, function, cell, output))
        lines.append("")
        lines.append("# loads moved")
        for cell, pin, net in self.lines:
            lines.append(f"connect {cell} {pin} {self.net_name(net)}")
        with open(patch_path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        with open(map_path, "w") as stream:
            stream.write("\n".join(header) + "\n\n")
            stream.write(f"{'Gate':<24}{'Function':<10}{'Spare':<32}{'Cluster':<10}{'Loads':>6}{'Mean um':>9}{'Far um':>8}\n")
            stream.write("\n".join(report) + "\n")

    def report_row(self, name, function, cell, output):
        x, y = self.cells[cell][1:]
        if output.startswith("%"):
            points = [self.cells[self.placed[gate[0]]][1:] for gate in self.gates if output in gate[3]]
            points += [self.cells[c][1:] for c, _, net in self.lines if net == output]
        else:
            points = self.output_points(output)
        gaps = [abs(x - px) + abs(y - py) for px, py in points]
        cluster = re.match(r"spare_(x\d+y\d+)_", cell)[1]
        mean = sum(gaps) / len(gaps) if gaps else 0.0
        far = max(gaps) if gaps else 0.0
        return f"{name:<24}{function:<10}{cell:<32}{cluster:<10}{len(gaps):>6}{mean:>9.1f}{far:>8.1f}"
