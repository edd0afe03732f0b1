#!/usr/bin/env python3
import argparse
import bisect
import gzip
import math
import re
import sys
from pathlib import Path

import numpy as np

PHASES = 5
UNKNOWN = -1


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def readable(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    return path


# LIBERTY
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)', re.M)
LIBRARY_UNITS = re.compile(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)')
VOLTAGE = re.compile(r'^\s*nom_voltage\s*:\s*([\d.]+)', re.M)
TEMPLATE = re.compile(r'(?:power_lut_template|lu_table_template)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_statements(tokens, position, group):
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return position + 1
        position += 1
        # A simple attribute holds one token, and some files leave out its semicolon.
        if tokens[position] == ":":
            group.attributes[name] = unquote(tokens[position + 1])
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            continue
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child = Group(name, args)
            position = parse_statements(tokens, position + 1, child)
            group.groups.append(child)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            group.attributes[name] = args
    return position


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    """Energy table on input transition (ps) and load (fF)."""

    def __init__(self, group, templates, time_scale, load_scale):
        template = templates.get(group.args[0] if group.args else "scalar", [])
        values = [numbers(row) for row in group.attributes.get("values", ["0"])]
        first = numbers(group.attributes["index_1"][0]) if "index_1" in group.attributes else [0.0]
        second = numbers(group.attributes["index_2"][0]) if "index_2" in group.attributes else [0.0]
        if len(values) == 1 and len(first) > 1:
            values = [[value] for value in values[0]]
        kinds = template + [None] * (2 - len(template))
        self.slews, self.loads = [0.0], [0.0]
        if kinds[0] and "capacitance" in kinds[0]:
            values = [list(column) for column in zip(*values)]
            kinds = [kinds[1], kinds[0]]
            first, second = second, first
        if kinds[0]:
            self.slews = [value * time_scale for value in first]
        if kinds[1]:
            self.loads = [value * load_scale for value in second]
        self.values = values

    def key(self):
        return (tuple(self.slews), tuple(self.loads), len(self.values), len(self.values[0]))

    @staticmethod
    def mean(tables):
        merged = tables[0]
        merged.values = [[sum(table.values[row][column] for table in tables) / len(tables)
                          for column in range(len(merged.values[0]))] for row in range(len(merged.values))]
        return merged

    @staticmethod
    def locate(axis, value):
        if len(axis) < 2:
            return 0, 0, 0.0
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
        return index, index + 1, min(max(fraction, 0.0), 1.0)

    def __call__(self, slew, load):
        low, high, along = self.locate(self.slews, slew)
        left, right, across = self.locate(self.loads, load)
        rows = self.values
        if len(rows) == 1:
            low = high = 0
        if len(rows[0]) == 1:
            left = right = 0
        near = rows[low][left] + (rows[low][right] - rows[low][left]) * across
        far = rows[high][left] + (rows[high][right] - rows[high][left]) * across
        return near + (far - near) * along


class LibertyCell:
    def __init__(self, group, templates, time_scale, load_scale):
        self.pins = {}
        self.sequential = bool(group.children("ff") or group.children("latch") or group.children("statetable")
                               or group.children("memory"))
        leakages = [float(power.attributes.get("value", 0.0)) for power in group.children("leakage_power")
                    if power.attributes.get("related_pg_pin", "VDD") == "VDD"]
        self.leakage = (sum(leakages) / len(leakages) if leakages
                        else float(group.attributes.get("cell_leakage_power", 0.0)))
        for pin in group.children("pin"):
            self.add_pin(pin.args[0], pin, templates, time_scale, load_scale)
        for bus in group.children("bus"):
            self.add_pin(bus.args[0], bus, templates, time_scale, load_scale)
            for pin in bus.children("pin"):
                self.add_pin(pin.args[0], pin, templates, time_scale, load_scale, bus)

    def add_pin(self, name, group, templates, time_scale, load_scale, parent=None):
        attributes = dict(parent.attributes if parent else {}, **group.attributes)
        capacitance = float(attributes.get("capacitance", 0.0))
        rise = float(attributes.get("rise_capacitance", capacitance))
        fall = float(attributes.get("fall_capacitance", capacitance))
        # Energy from the supply pin alone. The groups of one arc differ only in the state of
        # the other pins, which is not followed, so their tables are averaged.
        found = {}
        for power in group.children("internal_power"):
            if power.attributes.get("related_pg_pin", "VDD") != "VDD":
                continue
            for source in power.attributes.get("related_pin", "").split() or [""]:
                for edge, kind in enumerate(("rise_power", "fall_power")):
                    for table in power.children(kind):
                        found.setdefault((source, edge), []).append(Table(table, templates, time_scale, load_scale))
        arcs = {}
        for (source, edge), tables in found.items():
            shapes = {}
            for table in tables:
                shapes.setdefault(table.key(), []).append(table)
            weighted = [(len(group), Table.mean(group)) for group in shapes.values()]
            arcs.setdefault(source, [None, None])[edge] = weighted
        self.pins[name] = {
            "capacitance": (rise + fall) / 2 * load_scale,
            "clock": attributes.get("clock", "false") == "true",
            "arcs": arcs,
        }

    def energy(self, pin, source, rising, slew, load):
        entry = self.pins.get(pin)
        if entry is None:
            return 0.0
        arcs = entry["arcs"]
        if source in arcs:
            choices = [arcs[source]]
        else:
            choices = [value for key, value in arcs.items() if key]
        total, count = 0.0, 0
        for edges in choices:
            for weight, table in edges[0 if rising else 1] or []:
                total += weight * table(slew, load)
                count += weight
        return total / count if count else 0.0


def read_liberty(paths, wanted):
    cells = {}
    voltage = None
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        head = text[:20000]
        units = LIBRARY_UNITS.search(head)
        load_scale = 1000.0 if units and units.group(2).lower() == "pf" else 1.0
        time_scale = 1000.0 if re.search(r'time_unit\s*:\s*"?1ns', head) else 1.0
        match = VOLTAGE.search(head)
        if match and load_scale == 1.0:
            voltage = voltage or float(match.group(1))
        templates = {name: re.findall(r"variable_\d\s*:\s*(\w+)", body)
                     for name, body in TEMPLATE.findall(text[:200000])}
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            tokens = TOKEN.findall(COMMENT.sub(" ", text[start.end():end]))
            group = Group("cell", [name])
            parse_statements(tokens, tokens.index("{") + 1, group)
            cells[name] = LibertyCell(group, templates, time_scale, load_scale)
    missing = sorted(wanted - set(cells))
    return cells, voltage, missing


# LEVEL TABLES
class Level:
    """One level's nets, cells and ports as the timer wrote them."""

    def __init__(self, folder, design):
        self.design = design
        self.nets = {}
        self.names = []
        self.wire = []
        self.slew = []
        with open(readable(folder / f"{design}.nets.tsv")) as file:
            next(file)
            for line in file:
                name, wire, rise, fall = line.rstrip("\n").split("\t")
                self.nets[name] = len(self.wire)
                self.names.append(name)
                self.wire.append(float(wire))
                self.slew.append((float(rise), float(fall)))
        self.cells = []
        self.blocks = set()
        with open(readable(folder / f"{design}.cells.tsv")) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                pins = []
                for field in fields[3:]:
                    pin, direction, net = field.split(" ", 2)
                    pins.append((pin, direction, self.nets[net]))
                if fields[2] == "BLOCK":
                    self.blocks.add(fields[1])
                if pins:
                    self.cells.append((fields[0], fields[1], pins))
        self.ports = {}
        with open(readable(folder / f"{design}.ports.tsv")) as file:
            for line in file:
                port, direction, net = line.rstrip("\n").split("\t")
                self.ports[port] = (direction, self.nets[net])
        self.libraries = [Path(line.strip()) for line in open(readable(folder / f"{design}.libs")) if line.strip()]
        self.sdf = readable(folder / f"{design}.sdf")


# SETUP
def setup(arguments):
    folder = Path(arguments.views)
    top = Level(folder, arguments.top)
    partition = Level(folder, arguments.partition)
    instances = sorted(name for name, master, _ in top.cells if master == arguments.partition)
    if not instances:
        fail(f"no instance of {arguments.partition} in {arguments.top}")

    # The partitions are timed by their own file, so their rows in the top's file are dropped.
    # The top's wires into partition pins then have no scope to act in, and are left out.
    text = top.sdf.read_text()
    entries = text.split("\n (CELL\n")
    kept = [entries[0]] + [entry for entry in entries[1:]
                          if f'(CELLTYPE "{arguments.partition}")' not in entry[:200]]
    if not kept[-1].rstrip().endswith(")"):
        kept[-1] = kept[-1].rstrip() + "\n)\n"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    top_sdf = work / f"{arguments.top}.cells.sdf"
    top_sdf.write_text("\n (CELL\n".join(kept))
    pin_wire = re.compile(r"\(INTERCONNECT \S+ (" + "|".join(instances) + r")/\S+ \(([\d.]*):[\d.]*:([\d.]*)\)")
    longest = max((float(match.group(3) or 0) for match in pin_wire.finditer(text)), default=0.0)
    print(f"NOTE  {len(instances)} partitions timed from {partition.sdf.name}; the top's wire delays into "
          f"their pins are left out, {longest:.1f} ps at most")

    scope = arguments.scope
    with open(work / "sdf.list", "w") as file:
        file.write(f"{scope}={top_sdf.resolve()}\n")
        for instance in instances:
            file.write(f"{scope}.{instance}={partition.sdf.resolve()}\n")

    # The dump starts once the longest chain holds random data, one period ahead of the
    # periods that are measured, so that every toggle in them finds its cause.
    header = readable(arguments.header).read_text()
    longest_chain = int(re.search(r"LONGEST\s*=\s*(\d+)", header).group(1))
    period = arguments.period_ns
    start = (longest_chain + arguments.settle_cycles) * period
    length = (arguments.periods + 3) * period
    scopes = [scope] + [f"{scope}.{instance}" for instance in instances]
    lines = ["// Dumps the nets of every level over the measured shift periods.",
             "`timescale 1ns/1ps",
             "module shift_current_dump;",
             "",
             "  initial begin",
             f"    #({start:.3f});",
             f'    $dumpfile("{(work / "shift.vcd").resolve()}");']
    lines += [f"    $dumpvars(1, {name});" for name in scopes]
    lines += [f"    #({length:.3f});", "    $dumpoff;", "  end", "", "endmodule", ""]
    (work / "shift_current_dump.sv").write_text("\n".join(lines))
    files = readable(work / "files.f").read_text()
    (work / "current.f").write_text(files + f"{(work / 'shift_current_dump.sv').resolve()}\n")
    print(f"NOTE  dump from {start:.1f} ns for {length:.1f} ns, scopes {', '.join(scopes)}")


# NETWORK
# Every net of every level instance gets one index. A net is driven by a top port, a cell,
# a sequential cell or memory (through its clock pin), or by a net of the other level across
# a partition pin.
PORT, CELL, CLOCKED, ACROSS, NONE = range(5)


class Template:
    """Charges of one level's nets, in fC, and how each net is driven, in local indices."""

    def __init__(self, level, cells, voltage, partition_master):
        count = len(level.wire)
        load = list(level.wire)
        sinks = [[] for _ in range(count)]
        self.leakage_pw = 0.0
        self.memories = 0
        for instance, master, pins in level.cells:
            model = cells.get(master)
            if master == partition_master or model is None:
                continue
            if master in level.blocks:
                self.memories += 1
            else:
                self.leakage_pw += model.leakage
            for pin, direction, net in pins:
                if direction == "INPUT" and pin in model.pins:
                    load[net] += model.pins[pin]["capacitance"]
                    sinks[net].append((model, pin))

        # A rise draws the whole load from the supply, and every receiving pin draws its own
        # energy on either edge.
        self.rise = [0.0] * count
        self.fall = [0.0] * count
        for net in range(count):
            slew = sum(level.slew[net]) / 2
            rise = load[net] * voltage
            fall = 0.0
            for model, pin in sinks[net]:
                rise += model.energy(pin, "", True, slew, load[net]) / voltage
                fall += model.energy(pin, "", False, slew, load[net]) / voltage
            self.rise[net] = rise
            self.fall[net] = fall

        # Drivers, with the driving cell's energy per input that can cause the toggle.
        self.kind = [NONE] * count
        self.source = [None] * count
        self.energy = [None] * count
        self.partition_pins = []
        self.memory_outputs = []
        for instance, master, pins in level.cells:
            if master == partition_master:
                self.partition_pins.append((instance, pins))
                continue
            model = cells.get(master)
            if model is None:
                continue
            inputs = [(pin, net) for pin, direction, net in pins if direction == "INPUT"]
            clocks = [net for pin, net in inputs if model.pins.get(pin, {}).get("clock")]
            memory = master in level.blocks
            for pin, direction, net in pins:
                if direction != "OUTPUT":
                    continue
                if model.sequential and clocks:
                    self.kind[net], self.source[net] = CLOCKED, clocks[0]
                else:
                    self.kind[net], self.source[net] = CELL, inputs
                if memory:
                    self.memory_outputs.append(net)
                    continue
                energies = {}
                for source, input_net in inputs:
                    slew = sum(level.slew[input_net]) / 2
                    energies[source] = (model.energy(pin, source, True, slew, load[net]) / voltage,
                                        model.energy(pin, source, False, slew, load[net]) / voltage)
                if energies:
                    energies[""] = (sum(value[0] for value in energies.values()) / len(energies),
                                    sum(value[1] for value in energies.values()) / len(energies))
                self.energy[net] = energies


class Network:
    def __init__(self, top, partition, cells, voltage):
        self.voltage = voltage
        top_template = Template(top, cells, voltage, partition.design)
        partition_template = Template(partition, cells, voltage, partition.design)
        instances = sorted(instance for instance, _ in top_template.partition_pins)
        self.levels = [("", top, top_template)] + [(name, partition, partition_template) for name in instances]
        self.offset = {}
        count = 0
        for name, level, _ in self.levels:
            self.offset[name] = count
            count += len(level.wire)
        self.count = count
        self.kind, self.source, self.energy = [], [], []
        self.rise_charge, self.fall_charge, self.slew = [], [], []
        self.port_phase = [0] * count
        self.leakage_pw = 0.0
        self.memories = 0
        self.memory_outputs = []
        for name, level, template in self.levels:
            base = self.offset[name]
            self.memory_outputs += [base + net for net in template.memory_outputs]
            self.kind += template.kind
            for kind, source in zip(template.kind, template.source):
                if kind == CELL:
                    self.source.append([(pin, base + net) for pin, net in source])
                elif kind == CLOCKED:
                    self.source.append(base + source)
                else:
                    self.source.append(None)
            self.energy += template.energy
            self.rise_charge += template.rise
            self.fall_charge += template.fall
            self.slew += level.slew
            self.leakage_pw += template.leakage_pw
            self.memories += template.memories

        # Partition pins join a top net to the partition's port net.
        for instance, pins in top_template.partition_pins:
            inner = self.offset[instance]
            for pin, direction, net in pins:
                if pin not in partition.ports:
                    continue
                inside = inner + partition.ports[pin][1]
                if direction == "INPUT":
                    self.kind[inside], self.source[inside] = ACROSS, net
                else:
                    self.kind[net], self.source[net] = ACROSS, inside
        # The tester changes the scan inputs on phase 0's falling edge and holds the other
        # inputs, so every top input but the shift clocks counts to phase 0.
        for port, (direction, net) in top.ports.items():
            if direction == "INPUT":
                match = re.fullmatch(r"shift_clk_ph(\d)", port)
                self.kind[net] = PORT
                self.port_phase[net] = int(match.group(1)) if match else 0

        # A net across a pin takes its value in the same time step as its source, so it is
        # handled after it.
        self.rank = np.zeros(count, dtype=np.int8)
        across = [net for net in range(count) if self.kind[net] == ACROSS]
        for _ in range(4):
            for net in across:
                self.rank[net] = self.rank[self.source[net]] + 1

    def name(self, net):
        for instance, level, _ in reversed(self.levels):
            if net >= self.offset[instance]:
                return instance or level.design, level.names[net - self.offset[instance]]
        raise IndexError(net)

    def memory_cone(self):
        """Nets that the memories' read data reach through logic, up to the next flop."""
        loads = [[] for _ in range(self.count)]
        for net in range(self.count):
            if self.kind[net] == CELL:
                for _, input_net in self.source[net]:
                    loads[input_net].append(net)
            elif self.kind[net] == ACROSS:
                loads[self.source[net]].append(net)
        cone = set(self.memory_outputs)
        waiting = list(cone)
        while waiting:
            for net in loads[waiting.pop()]:
                if net not in cone:
                    cone.add(net)
                    waiting.append(net)
        return cone - set(self.memory_outputs)


# VCD
def read_vcd(path, network, scope):
    """Value changes of every known net, as time (ps), net index and value (0, 1 or 2 for x)."""
    names = {}
    for instance, level, _ in network.levels:
        prefix = scope if instance == "" else f"{scope}.{instance}"
        names[prefix] = (network.offset[instance], level)
    codes = {}
    stack = []
    unmapped = []
    timescale = 1.0
    with open(readable(path)) as file:
        header = []
        for line in file:
            header.append(line)
            if "$enddefinitions" in line:
                break
        words = " ".join(header).split()
        position = 0
        while position < len(words):
            word = words[position]
            if word == "$timescale":
                unit = words[position + 1]
                factor = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}
                match = re.fullmatch(r"(\d+)(\w+)", unit)
                if match:
                    timescale = int(match.group(1)) * factor[match.group(2)]
                else:
                    timescale = int(unit) * factor[words[position + 2]]
            elif word == "$scope":
                stack.append(words[position + 2])
            elif word == "$upscope":
                stack.pop()
            elif word == "$var":
                end = words.index("$end", position)
                width, code, reference = int(words[position + 2]), words[position + 3], words[position + 4:end]
                name = reference[0].lstrip("\\")
                bits = None
                joined = "".join(reference[1:])
                match = re.fullmatch(r"\[(\d+):(\d+)\]", joined) or re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
                if match and joined:
                    bits = (int(match.group(1)), int(match.group(2)))
                elif width > 1 and re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name):
                    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
                    name, bits = match.group(1), (int(match.group(2)), int(match.group(3)))
                prefix = ".".join(stack)
                if prefix in names:
                    base, level = names[prefix]
                    if bits is None:
                        nets = [level.nets.get(name)]
                        if nets[0] is None and name in level.ports:
                            nets = [level.ports[name][1]]
                    else:
                        high, low = bits
                        step = -1 if high >= low else 1
                        nets = [level.ports.get(f"{name}[{bit}]", (None, level.nets.get(f"{name}[{bit}]")))[1]
                                for bit in range(high, low + step, step)]
                    mapped = [None if net is None else base + net for net in nets]
                    if any(net is None for net in mapped):
                        unmapped.append(f"{prefix}.{name}")
                    codes.setdefault(code, []).append(mapped)
                position = end
            position += 1

        # One code can stand for several nets (a top net and the partition port that it
        # feeds), and one net can be dumped under two names (a port and its net), which is
        # then taken once.
        seen = set()
        for code, mappings in codes.items():
            bits = max(len(mapped) for mapped in mappings)
            merged = [[] for _ in range(bits)]
            for mapped in mappings:
                for bit, net in enumerate(mapped):
                    if net is not None and net not in seen:
                        merged[bit].append(net)
                        seen.add(net)
            codes[code] = merged
        dumped = len(seen)

        times, indices, values = [], [], []
        now = 0.0
        value_of = {"0": 0, "1": 1}
        for line in file:
            first = line[0]
            if first == "#":
                now = int(line[1:]) * timescale
            elif first in "01xzXZ":
                nets = codes.get(line[1:].strip())
                if nets:
                    for net in nets[0]:
                        times.append(now)
                        indices.append(net)
                        values.append(value_of.get(first, 2))
            elif first == "b":
                bits, code = line[1:].split()
                nets = codes.get(code)
                if nets:
                    bits = bits.rjust(len(nets), "0" if bits[0] in "01" else bits[0])
                    for bit, group in zip(bits, nets):
                        for net in group:
                            times.append(now)
                            indices.append(net)
                            values.append(value_of.get(bit, 2))
            elif line.startswith("$dumpoff"):
                break
    return np.array(times), np.array(indices, dtype=np.int64), np.array(values, dtype=np.int8), unmapped, dumped


# TRACE
def trace(network, times, indices, values):
    """Charge, phase tag and time of every toggle after the dump's first values."""
    order = np.lexsort((network.rank[indices], times))
    kind = network.kind
    source = network.source
    port_phase = network.port_phase
    rise_charge = network.rise_charge
    fall_charge = network.fall_charge
    arc_energy = network.energy
    slew = network.slew
    known = [-1] * network.count
    unknown = [False] * network.count
    last_time = [-math.inf] * network.count
    last_tag = [UNKNOWN] * network.count
    first_time = float(times[order[0]]) if len(order) else 0.0
    toggle_time, toggle_charge, toggle_width, toggle_tag, toggle_net = [], [], [], [], []
    for now, net, new in zip(times[order].tolist(), indices[order].tolist(), values[order].tolist()):
        if now == first_time:
            if new < 2:
                known[net] = new
            else:
                unknown[net] = True
            continue
        cause = ""
        net_kind = kind[net]
        tag = UNKNOWN
        if net_kind == CELL:
            latest = -math.inf
            for pin, input_net in source[net]:
                if last_time[input_net] > latest:
                    latest, tag, cause = last_time[input_net], last_tag[input_net], pin
        elif net_kind == CLOCKED or net_kind == ACROSS:
            tag = last_tag[source[net]]
        elif net_kind == PORT:
            tag = port_phase[net]
        last_time[net] = now
        last_tag[net] = tag
        if new == 2:
            unknown[net] = True
            continue
        if known[net] >= 0 and known[net] != new:
            rising = new == 1
            amount = rise_charge[net] if rising else fall_charge[net]
            energies = arc_energy[net]
            if energies:
                amount += energies.get(cause, energies[""])[0 if rising else 1]
            toggle_time.append(now)
            toggle_charge.append(amount)
            toggle_width.append(slew[net][0 if rising else 1])
            toggle_tag.append(tag)
            toggle_net.append(net)
        known[net] = new
    return (np.array(toggle_time), np.array(toggle_charge), np.array(toggle_width),
            np.array(toggle_tag, dtype=np.int64), np.array(toggle_net, dtype=np.int64), unknown)


# CURRENT
def profile(toggles, start, period, periods):
    """Supply current per period and phase at 1 ps, in mA, with each toggle's charge spread
    evenly over its full swing (the 10-90% slew covers 80% of it)."""
    times, charges, slews, tags = toggles
    span = int(round(period))
    keep = (times >= start) & (times < start + periods * period) & (charges > 0)
    offset = times[keep] - start
    charges, tags = charges[keep], tags[keep]
    widths = np.maximum(slews[keep] / 0.8, 1.0)
    which = (offset // period).astype(np.int64)
    centre = offset - which * period
    column = np.where(tags >= 0, tags, PHASES)
    charge = np.bincount(column, weights=charges, minlength=PHASES + 1)

    # The charge delivered up to x is a sum of ramps, kept as slope and intercept steps on an
    # axis that runs one margin past each end of the period and is folded back after.
    margin = int(np.ceil(widths.max())) + 2 if len(widths) else 2
    length = span + 2 * margin + 1
    slope = np.zeros((periods, PHASES + 1, length))
    intercept = np.zeros((periods, PHASES + 1, length))
    density = charges / widths
    for edge, sign in ((centre - widths / 2, 1.0), (centre + widths / 2, -1.0)):
        position = edge + margin
        step = np.ceil(position).astype(np.int64)
        np.add.at(slope, (which, column, step), sign * density)
        np.add.at(intercept, (which, column, step), -sign * density * position)
    axis = np.arange(length)
    delivered = np.cumsum(slope, axis=2) * axis + np.cumsum(intercept, axis=2)
    per_ps = np.diff(delivered, axis=2)
    folded = per_ps[:, :, margin:margin + span].copy()
    folded[:, :, span - margin:] += per_ps[:, :, :margin]
    folded[:, :, :margin] += per_ps[:, :, margin + span:margin + span + margin]
    return folded, charge


def write_results(arguments, network, density, charge, offsets, notes):
    periods, columns, span = density.shape
    bin_ps = arguments.bin_ps
    bins = span // bin_ps
    memory_ma = network.memories * arguments.memory_mw / network.voltage
    mean_profile = density.mean(axis=0)[:, :bins * bin_ps].reshape(columns, bins, bin_ps).mean(axis=2)
    total = mean_profile.sum(axis=0) + memory_ma
    with open(arguments.csv, "w") as file:
        file.write("time_ps,current_ma," + ",".join(f"phase{phase}_ma" for phase in range(PHASES))
                   + ",memories_ma,unattributed_ma\n")
        for index in range(bins):
            file.write(f"{index * bin_ps},{total[index]:.4f},"
                       + ",".join(f"{mean_profile[phase, index]:.4f}" for phase in range(PHASES))
                       + f",{memory_ma:.4f},{mean_profile[PHASES, index]:.4f}\n")

    peak = int(np.argmax(total))
    # Peak of the mean over a sliding 100 ps, closer to what the supply network sees.
    window = max(1, 100 // bin_ps)
    wrapped = np.concatenate([total, total[:window - 1]])
    sliding = np.convolve(wrapped, np.ones(window) / window, mode="valid")
    slow_peak = int(np.argmax(sliding))
    per_period = density[:, :, :bins * bin_ps].reshape(periods, columns, bins, bin_ps).mean(axis=3).sum(axis=1)
    worst_period = float(per_period.max()) + memory_ma
    mean_ma = charge.sum() / (periods * span) + memory_ma
    cells_charge = charge.sum()
    figures = [
        ("design", arguments.top),
        ("corner", arguments.corner),
        ("supply_v", f"{network.voltage:.3f}"),
        ("periods", str(periods)),
        ("period_ps", str(span)),
        ("bin_ps", str(bin_ps)),
        ("time_zero", "rising edge of shift_clk_ph0 at the top's port"),
        ("peak_ma", f"{total[peak]:.2f}"),
        ("peak_time_ps", f"{peak * bin_ps} to {(peak + 1) * bin_ps}"),
        ("mean_ma", f"{mean_ma:.2f}"),
        ("peak_to_mean", f"{total[peak] / mean_ma:.2f}"),
        ("peak_100ps_ma", f"{sliding[slow_peak]:.2f}"),
        ("peak_100ps_time_ps", f"{slow_peak * bin_ps} to {slow_peak * bin_ps + window * bin_ps}"),
        ("worst_single_period_peak_ma", f"{worst_period:.2f}"),
        ("memories_ma", f"{memory_ma:.3f} ({network.memories} SRAMs at {arguments.memory_mw} mW, constant)"),
        ("leakage_ma", f"{network.leakage_pw * 1e-9 / network.voltage:.3f} (not included)"),
    ]
    for phase in range(PHASES):
        figures.append((f"phase{phase}_edge_ps", f"{offsets[phase]:.0f}"))
        figures.append((f"phase{phase}_charge_share", f"{charge[phase] / cells_charge:.3f}"))
        figures.append((f"phase{phase}_peak_ma", f"{mean_profile[phase, peak]:.2f}"))
        figures.append((f"phase{phase}_peak_share", f"{mean_profile[phase, peak] / total[peak]:.3f}"))
        phase_peak = int(np.argmax(mean_profile[phase]))
        figures.append((f"phase{phase}_own_peak_ma", f"{mean_profile[phase, phase_peak]:.2f}"))
        figures.append((f"phase{phase}_own_peak_time_ps", f"{phase_peak * bin_ps}"))
    figures.append(("unattributed_charge_share", f"{charge[PHASES] / cells_charge:.4f}"))
    figures.append(("charge_per_period_pc", f"{cells_charge / periods / 1000:.3f}"))
    with open(arguments.summary, "w") as file:
        for key, value in figures:
            file.write(f"{key:<30} {value}\n")
        for note in notes:
            file.write(f"note {note}\n")
    return dict(figures), mean_profile, total, peak


# CHECKS
def check_simulation(path, chains_expected):
    text = readable(path).read_text()
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not closing:
        return False, f"the shift simulation did not finish, see {path}"
    problems = []
    chains = 0
    for line in text.splitlines():
        if not re.match(r"^(PASS|FAIL)  \S+ chain \d+", line):
            continue
        chains += 1
        if line.startswith("PASS") or "but its scan-out changed" in line:
            continue
        match = re.search(r"defined with (\d+) flops, shows the pattern after (\d+) cycles", line)
        if match and 0 <= int(match.group(2)) - int(match.group(1)) <= 1:
            continue
        problems.append(line)
    if problems:
        return False, f"{len(problems)} chains lost the pattern in the timed shift, first: {problems[0]}"
    if chains_expected and chains != chains_expected:
        return False, f"{chains} chains in the timed shift, {chains_expected} expected"
    return True, f"every one of the {chains} chains shifts the pattern with delays"


def analyze(arguments):
    folder = Path(arguments.views)
    top = Level(folder, arguments.top)
    partition = Level(folder, arguments.partition)
    wanted = {master for level in (top, partition) for _, master, _ in level.cells} - {arguments.partition}
    cells, voltage, missing = read_liberty(top.libraries + partition.libraries, wanted)
    if missing:
        fail(f"no Liberty model for {len(missing)} masters: {missing[:5]}")
    if voltage is None:
        fail("no supply voltage in the cell libraries")
    network = Network(top, partition, cells, voltage)
    passes, failures = 0, 0
    notes = []

    def verdict(ok, message):
        nonlocal passes, failures
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
        if ok:
            passes += 1
        else:
            failures += 1

    verdict(*check_simulation(arguments.sim_log, arguments.chains))

    times, indices, values, unmapped, dumped = read_vcd(arguments.vcd, network, arguments.scope)
    verdict(not unmapped, f"{dumped} of {network.count} nets found in the dump"
            + (f", {len(unmapped)} dumped signals unknown, first {unmapped[:3]}" if unmapped else ""))

    # Time zero is a rising edge of phase 0 at the port, one period into the dump.
    top_base = network.offset[""]
    edges = {}
    for phase in range(PHASES):
        port = top.ports.get(f"shift_clk_ph{phase}")
        if port is None:
            fail(f"{arguments.top} has no port shift_clk_ph{phase}")
        net = top_base + port[1]
        edges[phase] = times[(indices == net) & (values == 1)]
    rises = edges[0]
    period = arguments.period_ns * 1000.0
    later = rises[rises >= rises.min() + period - 1.0] if len(rises) else rises
    if len(later) == 0:
        fail("no rising edge of shift_clk_ph0 in the dump")
    start = later[0]
    periods = int((times.max() - start) // period)
    periods = min(periods, arguments.periods)
    verdict(periods >= arguments.periods, f"{periods} whole shift periods measured, {arguments.periods} asked for")
    if periods < 1:
        fail("no whole shift period in the dump")
    offsets = []
    for phase in range(PHASES):
        after = edges[phase][edges[phase] >= start]
        offsets.append(float((after[0] - start) % period) if len(after) else float("nan"))

    *toggles, toggled_nets, unknown = trace(network, times, indices, values)

    # UNKNOWN NETS
    # An unknown net draws no charge, so every net must be known. The memories hold random
    # words, which makes their read data and the logic behind it known too.
    memory_outputs = set(network.memory_outputs)
    cone = network.memory_cone()
    groups = {"read data": [], "read cone": [], "other": []}
    for net in range(network.count):
        if unknown[net]:
            group = "read data" if net in memory_outputs else "read cone" if net in cone else "other"
            groups[group].append(net)
    with open(arguments.unknown, "w") as file:
        for group, nets in groups.items():
            for net in nets:
                file.write("{}\t{}\t{}\n".format(group, *network.name(net)))
    unknown_nets = [net for nets in groups.values() for net in nets]
    verdict(not unknown_nets, f"{len(unknown_nets)} nets unknown (x) at some time in the dump: "
            + ", ".join(f"{group} {len(nets)}" for group, nets in groups.items())
            + f" (of {len(memory_outputs)} read data nets and {len(cone)} behind them)"
            + (f", listed in {arguments.unknown}" if unknown_nets else ""))
    if unknown_nets:
        notes.append(f"{len(unknown_nets)} nets are unknown (x) at some time in the dump and draw no charge then")

    in_window = (toggles[0] >= start) & (toggles[0] < start + periods * period)
    read_toggles = np.isin(toggled_nets[in_window], network.memory_outputs).sum()
    if memory_outputs:
        notes.append(f"memory read data toggles {read_toggles / len(memory_outputs) / periods:.3f} times "
                     f"a net and shift period")

    density, charge = profile(toggles, start, period, periods)
    figures, mean_profile, total, peak = write_results(arguments, network, density, charge, offsets, notes)

    # The current that a phase draws after its rising edge must peak one phase step after the
    # phase before it. The falling edge, which switches only the trees and the flops' clock
    # pins, is left out by looking at the half period after the rising edge alone.
    bin_ps = arguments.bin_ps
    bins = mean_profile.shape[1]
    own_peaks = []
    for phase in range(PHASES):
        first = int(offsets[phase] // bin_ps)
        window = [(first + step) % bins for step in range(bins // 2)]
        own_peaks.append(window[int(np.argmax(mean_profile[phase, window]))] * bin_ps)
    for phase in range(1, PHASES):
        offset = (own_peaks[phase] - own_peaks[0]) % period
        expected = phase * arguments.phase_step_ps
        verdict(abs(offset - expected) <= arguments.phase_tolerance_ps,
                f"phase {phase} current peaks {offset:.0f} ps after phase 0's, "
                f"{expected:.0f} +/- {arguments.phase_tolerance_ps:.0f} ps expected")

    # LIMITS
    # Each figure that a limit is given for must lie at or below it.
    for name, key, limit in (("10 ps peak", "peak_ma", arguments.peak_limit_ma),
                             ("100 ps peak", "peak_100ps_ma", arguments.peak_100ps_limit_ma),
                             ("mean", "mean_ma", arguments.mean_limit_ma)):
        if limit is not None:
            value = float(figures[key])
            verdict(value <= limit, f"{name} {value:.2f} mA, at most {limit:.2f} mA")

    if arguments.reference:
        reference = {}
        for line in readable(arguments.reference).read_text().splitlines():
            key, _, value = line.partition(" ")
            reference[key] = value.strip()
        reference_peak = float(reference["peak_ma"])
        higher = total[peak] > reference_peak
        verdict(higher, f"peak {total[peak]:.2f} mA {'lies above' if higher else 'does not lie above'} "
                        f"the reference peak of {reference_peak:.2f} mA ({arguments.reference})")

    print(f"NOTE  peak {figures['peak_ma']} mA at {figures['peak_time_ps']} ps, mean {figures['mean_ma']} mA, "
          f"worst single period {figures['worst_single_period_peak_ma']} mA, at {voltage:.2f} V")
    print("NOTE  charge shares " + ", ".join(f"phase {phase} {figures[f'phase{phase}_charge_share']}"
                                             for phase in range(PHASES)))
    print("NOTE  shares of the peak " + ", ".join(f"phase {phase} {figures[f'phase{phase}_peak_share']}"
                                                  for phase in range(PHASES)))
    for note in notes:
        print(f"NOTE  {note}")
    print(f"NOTE  results in {arguments.csv} and {arguments.summary}")
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("setup", "analyze"):
        command = commands.add_parser(name)
        command.add_argument("--views", required=True)
        command.add_argument("--top", default="meq_top")
        command.add_argument("--partition", default="meq_antenna")
        command.add_argument("--scope", default="scan_shift_tb.dut")
        command.add_argument("--period-ns", type=float, default=5.0)
        command.add_argument("--periods", type=int, default=8)
    setup_command = commands.choices["setup"]
    setup_command.add_argument("--header", required=True)
    setup_command.add_argument("--work", required=True)
    setup_command.add_argument("--settle-cycles", type=int, default=40)
    analyze_command = commands.choices["analyze"]
    analyze_command.add_argument("--vcd", required=True)
    analyze_command.add_argument("--sim-log", required=True)
    analyze_command.add_argument("--chains", type=int, default=0)
    analyze_command.add_argument("--corner", default="TT")
    analyze_command.add_argument("--bin-ps", type=int, default=10)
    analyze_command.add_argument("--memory-mw", type=float, default=0.2)
    analyze_command.add_argument("--phase-step-ps", type=float, default=1000.0)
    analyze_command.add_argument("--phase-tolerance-ps", type=float, default=250.0)
    analyze_command.add_argument("--peak-limit-ma", type=float)
    analyze_command.add_argument("--peak-100ps-limit-ma", type=float)
    analyze_command.add_argument("--mean-limit-ma", type=float)
    analyze_command.add_argument("--reference")
    analyze_command.add_argument("--csv", required=True)
    analyze_command.add_argument("--summary", required=True)
    analyze_command.add_argument("--unknown", required=True)
    arguments = parser.parse_args()
    if arguments.command == "setup":
        setup(arguments)
        return 0
    return analyze(arguments)


if __name__ == "__main__":
    sys.exit(main())
