#!/usr/bin/env python3
"""Finds the logic that a new synthesis changes and plans its copy into a routed netlist.

Every net of the three flat netlists is simulated on the same random words, one per
register, port and block output. Endpoints whose word differs between the old and the new
synthesis have changed, and their fan-in cones in the new netlist are copied back to the
first nets whose words the routed netlist already holds.

Usage: eco_cones.py --liberty LIB... --old OLD.v --new NEW.v --routed ROUTED.v
       --routed-def ROUTED.def --chains CHAINS --scan-out PORT --plan PLAN
"""
import argparse
import gzip
import hashlib
import random
import re
import sys

WIDTH = 8192
SECTION = WIDTH // 4
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None           # (name, inverted name, next state) of a flop
        self.sequential = False


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    for path in paths:
        text = liberty_text(path)
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if flop:
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
                cell.state = (flop.group(1), flop.group(2), state.group(1))
            if re.search(r"\b(latch|statetable|clock_gating_integrated_cell)\b", body):
                cell.sequential = True
            pins = [(match.start(), match.group(2)) for match in pin_start.finditer(body)]
            for pin_index, (pin_at, pin) in enumerate(pins):
                pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin_at:pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    cell.directions.setdefault(pin, direction.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and cell.directions.get(pin) == "output":
                    cell.functions[pin] = function.group(1)
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    if re.search(r"[^A-Za-z0-9_ !*+()]", text):
        raise ValueError(f"function {text!r} uses an operator that is not read")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\];:,.=#]")


def canonical(identifier):
    """The database's name: an escaped identifier keeps its brackets, escaped."""
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}         # name -> (master, {pin: [bit nets, MSB first]})
        self.assigns = []           # (target net, source net)
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected {token!r}, found {found!r} at token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                for bit_target, bit_source in zip(target, source):
                    self.assigns.append((bit_target, bit_source))
            else:
                self.instance(token)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = canonical(self.next())
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output"):
                nets = self.bits_of(name)
                (self.inputs if kind == "input" else self.outputs).extend(nets)
            if self.next() == ";":
                return

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == "}":
                    return bits
        if "'" in token:
            base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0] or 32)
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = canonical(token)
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return self.bits_of(name)

    def instance(self, master):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = canonical(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)


def pin_bits(pin, nets):
    """Bit names of a pin, its least significant bit last in the connection."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


# SIMULATION
def word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    # Half of the bits are uniform, a quarter mostly high and a quarter mostly low, so that
    # wide decodes of registers are met too.
    uniform = generator.getrandbits(2 * SECTION)
    parts = [generator.getrandbits(SECTION) for _ in range(3)]
    high = parts[0] | parts[1] | parts[2]
    low = parts[0] & parts[1] & parts[2]
    return uniform | (high << (2 * SECTION)) | (low << (3 * SECTION))


def register_base(name):
    match = SUFFIX.match(name)
    return match.group(1) if match else name


class Design:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.drivers = {}           # net -> ("port" | "cell" | "assign", data)
        self.loads = {}             # net -> [(instance, pin)]
        self.registers = {}         # base name -> instance name
        self.values = {}
        self.codes = {}
        for net in netlist.inputs:
            self.drivers[net] = ("port", net)
        for target, source in netlist.assigns:
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        # Fill, decap and taps connect nothing and have no timing view.
        for name in [name for name, (master, pins) in netlist.instances.items()
                     if master not in cells and not any(pins.values())]:
            del netlist.instances[name]
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{label}: no Liberty view of {master} ({name})")
            if cell.state:
                self.registers[register_base(name)] = name
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                for bit_pin, net in pin_bits(pin, nets):
                    if direction == "output":
                        if net in self.drivers and not net.startswith("1'b"):
                            raise ValueError(f"{label}: net {net} has two drivers")
                        self.drivers[net] = ("cell", (name, bit_pin))
                    elif direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((name, bit_pin))

    def kind(self, instance):
        cell = self.cells[self.netlist.instances[instance][0]]
        if cell.state:
            return "register"
        if cell.sequential or not cell.functions:
            return "block"
        return "logic"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        # Without a loop the stack holds each net at most once for each of its loads.
        bound = 8 * (len(self.drivers) + len(self.loads)) + 16
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if len(stack) > bound:
                raise ValueError(f"{self.label}: combinational loop through {current}")
            if current.startswith("1'b"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = word(f"open:{current}")
                stack.pop()
                continue
            kind, data = driver
            if kind == "port":
                self.values[current] = word(f"port:{data}")
                stack.pop()
                continue
            if kind == "assign":
                if data in self.values:
                    self.values[current] = self.values[data]
                    stack.pop()
                else:
                    stack.append(data)
                continue
            instance, pin = data
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            if cell.state:
                self.values[current] = self.register_output(instance, cell, pin)
                stack.pop()
                continue
            if cell.sequential or pin not in cell.functions:
                self.values[current] = word(f"block:{instance}/{pin}")
                stack.pop()
                continue
            names, code = self.code(master, pin)
            missing = [pins[name][0] for name in names
                       if name in pins and pins[name] and pins[name][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {"MASK": MASK}
            for name in names:
                nets = pins.get(name)
                inputs[name] = self.values[nets[0]] if nets else 0
            self.values[current] = eval(code, {}, inputs)
            stack.pop()
        return self.values[net]

    def code(self, master, pin):
        key = (master, pin)
        if key not in self.codes:
            self.codes[key] = compile_function(self.cells[master].functions[pin])
        return self.codes[key]

    def register_output(self, instance, cell, pin):
        """A register's word stands for the data that it captured with its scan enable low."""
        stored = word(f"register:{register_base(instance)}")
        state, inverted, next_state = cell.state
        names, code = compile_function(next_state)
        inputs = {"MASK": MASK}
        for name in names:
            inputs[name] = stored if name == "D" else 0
        state_value = eval(code, {}, inputs)
        names, code = compile_function(cell.functions[pin])
        inputs = {"MASK": MASK, state: state_value, inverted: state_value ^ MASK}
        return eval(code, {}, inputs)

    # Endpoints: register data pins, block and clock gate inputs, and output ports.
    def endpoints(self, scan_out):
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kind(name)
            if kind == "logic":
                continue
            cell = self.cells[master]
            for pin, nets in pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                for bit_pin, net in pin_bits(pin, nets):
                    if kind == "register" and bit_pin != "D":
                        continue
                    key = (register_base(name) if kind == "register" else name, bit_pin)
                    found[key] = (name, net)
        # The scan outputs carry the stitched chains, which the syntheses do not have.
        for net in self.netlist.outputs:
            if net.split("[")[0] != scan_out:
                found[("port", net)] = (None, net)
        return found


# PLACEMENT OF THE ROUTED NETLIST
def read_locations(path):
    locations = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             entry, re.S)
            if match and "_ASAP7_" in match.group(2):
                locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            entry = ""
    return locations


def median(points):
    points = [point for point in points if point]
    if not points:
        return None
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    middle = len(points) // 2
    if len(points) % 2:
        return (xs[middle], ys[middle])
    return ((xs[middle - 1] + xs[middle]) // 2, (ys[middle - 1] + ys[middle]) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# PLAN
class Plan:
    def __init__(self, new, routed, locations):
        self.new = new
        self.routed = routed
        self.locations = locations
        self.net_map = {}           # new netlist net -> routed net or new net name
        self.new_nets = set()
        self.cells = {}             # new netlist instance -> name in the routed netlist
        self.flops = []
        self.connects = []          # (routed instance, pin, net)
        self.ties = []              # (name, high, net)
        self.count = 0
        self.by_value = {}
        for net in routed.drivers:
            value = routed.value(net)
            if value not in (0, MASK):
                self.by_value.setdefault(value, []).append(net)

    def net_points(self, net):
        points = []
        driver = self.routed.drivers.get(net)
        if driver and driver[0] == "cell":
            points.append(self.locations.get(driver[1][0]))
        for instance, _ in self.routed.loads.get(net, []):
            points.append(self.locations.get(instance))
        return [point for point in points if point]

    def choose(self, candidates, anchor):
        """The candidate nearest the anchor, or with no anchor the one with a logic driver."""
        def score(net):
            points = self.net_points(net)
            driver = self.routed.drivers.get(net)
            buffered = driver and driver[0] == "cell" and \
                re.match(r"(BUF|HB|INV)", self.routed.netlist.instances[driver[1][0]][0]) is not None
            near = min((distance(anchor, point) for point in points), default=10 ** 12) if anchor else 0
            return (near, buffered, net)
        return min(candidates, key=score)

    def new_net(self):
        self.count += 1
        name = f"eco_net_{self.count}"
        self.new_nets.add(name)
        return name

    def map_net(self, net, anchor):
        if net in self.net_map:
            return self.net_map[net]
        new = self.new
        if net.startswith("1'b"):
            tie = f"eco_tie_{self.count + 1}"
            self.cells[tie] = tie
            mapped = self.new_net()
            self.ties.append((tie, net == "1'b1", mapped))
            self.net_map[net] = mapped
            return mapped
        driver = new.drivers.get(net)
        value = new.value(net)
        if driver and driver[0] == "cell" and new.kind(driver[1][0]) == "register":
            instance = driver[1][0]
            if register_base(instance) not in self.routed.registers:
                mapped = self.new_net()
                self.net_map[net] = mapped
                self.add_register(instance)
                return mapped
        if value not in (0, MASK) and value in self.by_value:
            mapped = self.choose(self.by_value[value], anchor)
            self.net_map[net] = mapped
            return mapped
        if driver is None or driver[0] != "cell" or new.kind(driver[1][0]) != "logic":
            raise ValueError(f"net {net} of the new netlist has no match in the routed netlist")
        instance = driver[1][0]
        master, pins = new.netlist.instances[instance]
        for pin, nets in pins.items():
            if new.cells[master].directions.get(pin) == "output" and nets:
                if nets[0] not in self.net_map:
                    self.net_map[nets[0]] = self.new_net()
        self.count += 1
        self.cells[instance] = f"eco_cell_{self.count}"
        for pin, nets in pins.items():
            if new.cells[master].directions.get(pin) == "input" and nets:
                self.map_net(nets[0], anchor)
        return self.net_map[net]

    def add_register(self, instance):
        if instance in self.cells:
            return
        self.cells[instance] = instance
        self.flops.append(instance)


def clock_root(design, instance):
    """The instance that drives a register's clock, past any buffers."""
    net = design.netlist.instances[instance][1]["CLK"][0]
    while True:
        driver = design.drivers.get(net)
        if driver is None or driver[0] != "cell":
            return driver[1] if driver else net
        root, pin = driver[1]
        master, pins = design.netlist.instances[root]
        function = design.cells[master].functions.get(pin)
        if function is None or function.strip("() ") != "A":
            return f"{root}/{pin}"
        net = pins["A"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    old = Design(Netlist(arguments.old), cells, "old")
    new = Design(Netlist(arguments.new), cells, "new")
    routed = Design(Netlist(arguments.routed), cells, "routed")
    locations = read_locations(arguments.routed_def)

    # The routed netlist must hold the old synthesis endpoint by endpoint, or the words
    # do not stand for what they should.
    old_endpoints = old.endpoints(arguments.scan_out)
    new_endpoints = new.endpoints(arguments.scan_out)
    routed_endpoints = routed.endpoints(arguments.scan_out)
    differ = [key for key, (_, net) in old_endpoints.items()
              if key in routed_endpoints and routed.value(routed_endpoints[key][1]) != old.value(net)]
    missing = [key for key in old_endpoints if key not in routed_endpoints]
    print(f"CONES {len(old_endpoints)} endpoints of the old netlist, {len(differ)} differ in the routed one, "
          f"{len(missing)} missing there")
    if differ or missing:
        for key in (differ + missing)[:20]:
            print(f"CONES routed netlist differs at {key}")
        raise SystemExit("the routed netlist does not hold the old synthesis")

    # Changed endpoints
    changed = [key for key, (_, net) in new_endpoints.items()
               if key in old_endpoints and new.value(net) != old.value(old_endpoints[key][1])]
    added = [key for key in new_endpoints if key not in old_endpoints]
    removed = [key for key in old_endpoints if key not in new_endpoints]
    for key in changed:
        name = new_endpoints[key][0]
        if name and new.kind(name) == "register" and \
                clock_root(new, name) != clock_root(old, old_endpoints[key][0]):
            raise SystemExit(f"the clock of {name} changed, which this plan does not cover")
    if removed:
        raise SystemExit(f"endpoints removed, which this plan does not cover: {removed}")
    for key in added:
        name = new_endpoints[key][0]
        if name is None or new.kind(name) != "register":
            raise SystemExit(f"new endpoint {key} is not a register, which this plan does not cover")

    plan = Plan(new, routed, locations)
    for key in changed:
        name, net = new_endpoints[key]
        routed_name = routed_endpoints[key][0]
        anchor = locations.get(routed_name) if routed_name else None
        mapped = plan.map_net(net, anchor)
        if routed_name is None:
            raise SystemExit(f"output port {key[1]} changed, which this plan does not cover")
        plan.connects.append((routed_name, key[1], mapped))
    for key in added:
        plan.add_register(new_endpoints[key][0])
    done = set()
    while len(done) < len(plan.flops):
        for flop in list(plan.flops):
            if flop not in done:
                done.add(flop)
                plan.map_net(new.netlist.instances[flop][1]["D"][0], None)

    # Places of the new cells: each at the median of what it connects to, in a few sweeps.
    # An existing net counts by its pin nearest the cell. Between rounds each boundary net
    # is taken again among its equals where it runs nearest its new loads.
    members = {}
    for instance in plan.cells:
        if instance.startswith("eco_tie_"):
            continue
        for pin, nets in new.netlist.instances[instance][1].items():
            if nets and nets[0] in plan.net_map:
                members.setdefault(plan.net_map[nets[0]], []).append(instance)
    for tie, _, net in plan.ties:
        members.setdefault(net, []).append(tie)
    fixed = {}
    for routed_name, _, net in plan.connects:
        fixed.setdefault(net, []).append(locations.get(routed_name))
    places = {}

    def relax():
        for _ in range(20):
            for instance in plan.cells:
                points = []
                for net, users in members.items():
                    if instance not in users:
                        continue
                    if net in plan.new_nets:
                        points.extend(places.get(user) for user in users if user != instance)
                        points.extend(fixed.get(net, []))
                        continue
                    here = places.get(instance)
                    net_points = plan.net_points(net)
                    if here and net_points:
                        points.append(min(net_points, key=lambda point: distance(point, here)))
                    else:
                        points.append(median(net_points))
                place = median(points)
                if place:
                    places[instance] = place

    def choose_again():
        for bit_net, mapped in list(plan.net_map.items()):
            if mapped in plan.new_nets:
                continue
            value = new.value(bit_net)
            users = [places.get(user) for user in members.get(mapped, [])]
            users += fixed.get(mapped, [])
            anchor = median(users)
            if anchor and value in plan.by_value:
                better = plan.choose(plan.by_value[value], anchor)
                if better != mapped:
                    plan.net_map[bit_net] = better
                    for user in members.pop(mapped, []):
                        members.setdefault(better, []).append(user)
                    plan.connects = [(inst, pin, better if net == mapped else net)
                                     for inst, pin, net in plan.connects]

    relax()
    for _ in range(2):
        choose_again()
        relax()

    # CLOCK AND SCAN OF THE NEW FLOPS
    # Each new flop takes the leaf of its own clock root whose buffer stands nearest, the
    # nearest net of the scan enable tree, and a place in the shortest chain just ahead of
    # the nearest flop of its root, on its own leaf where the chain has one there. Taken
    # ahead of a flop of the same root, it adds no link between clock domains, and the
    # chain keeps its last flop. Chains of equal length go to the one whose flops of the
    # same roots lie nearest the new flops, then to the lowest index.
    existing = {}
    for name in routed.registers.values():
        pins = routed.netlist.instances[name][1]
        existing[name] = (clock_root(routed, name), pins["CLK"][0], pins["SE"][0])

    def driver_place(net):
        driver = routed.drivers.get(net)
        return locations.get(driver[1][0]) if driver and driver[0] == "cell" else None

    leaves = {}
    enables = set()
    for name, (root, leaf, enable) in existing.items():
        leaves.setdefault(root, set()).add(leaf)
        enables.add(enable)
    hookup = {}
    for flop in plan.flops:
        root = clock_root(new, flop)
        if root not in leaves:
            raise SystemExit(f"no flop of the routed netlist is clocked from {root}, the root of {flop}")
        place = places.get(flop) or (0, 0)
        leaf = min(sorted(leaves[root]), key=lambda net: distance(driver_place(net) or (0, 0), place))
        enable = min(sorted(enables), key=lambda net: distance(driver_place(net) or (10 ** 9, 10 ** 9), place))
        hookup[flop] = (root, leaf, enable)

    chains = read_chains(arguments.chains)
    shortest = min(len(chain[3]) for chain in chains)

    def nearest_in(chain, flop):
        root, leaf, _ = hookup[flop]
        place = places.get(flop) or (0, 0)
        same_root = [name for name in chain[3] if existing.get(name, ("",))[0] == root]
        same_leaf = [name for name in same_root if existing[name][1] == leaf]
        choice = same_leaf or same_root
        if not choice:
            return None, None
        best = min(choice, key=lambda name: distance(locations.get(name, (0, 0)), place))
        return best, distance(locations.get(best, (0, 0)), place)

    def chain_distance(chain):
        total = 0
        for flop in plan.flops:
            best, length = nearest_in(chain, flop)
            if best is None:
                return None
            total += length
        return total

    candidates = [chain for chain in chains if len(chain[3]) == shortest]
    scored = [(chain_distance(chain), chain[0], chain) for chain in candidates]
    scored = [entry for entry in scored if entry[0] is not None]
    if not scored:
        raise SystemExit("no shortest chain holds flops of the new flops' clock roots")
    _, _, chosen = min(scored, key=lambda entry: (entry[0], entry[1]))
    print(f"CONES chain lengths {[len(chain[3]) for chain in chains]}, {len(candidates)} of them shortest")
    for total, index, _ in sorted(scored, key=lambda entry: entry[1]):
        print(f"CONES chain {index}: new flops {total / 1000:.1f} um in all from their nearest flops of the same root")
    for chain in candidates:
        if chain[0] not in [entry[1] for entry in scored]:
            print(f"CONES chain {chain[0]}: no flops of every root of the new flops")
    print(f"CONES chain {chosen[0]} taken")

    # PLAN FILE
    with open(arguments.plan, "w") as handle:
        for key in changed:
            print(f"register\t{routed_endpoints[key][0]}\tchanged", file=handle)
        for flop in plan.flops:
            print(f"register\t{flop}\tnew", file=handle)
        loaded = set(net for _, _, net in plan.connects)
        for instance in plan.cells:
            if instance.startswith("eco_tie_"):
                continue
            master, pins = new.netlist.instances[instance]
            for pin, nets in pins.items():
                if new.cells[master].directions.get(pin) == "input" and nets and nets[0] in plan.net_map:
                    loaded.add(plan.net_map[nets[0]])
        for net in sorted(plan.new_nets & loaded):
            print(f"net\t{net}", file=handle)
        for instance, name in plan.cells.items():
            place = places.get(instance) or (0, 0)
            if instance.startswith("eco_tie_"):
                tie = next(entry for entry in plan.ties if entry[0] == instance)
                print(f"cell\t{name}\t{'TIEHI' if tie[1] else 'TIELO'}\t{place[0]}\t{place[1]}", file=handle)
                print(f"pin\t{name}\t{'H' if tie[1] else 'L'}\t{tie[2]}", file=handle)
                continue
            master, pins = new.netlist.instances[instance]
            print(f"cell\t{name}\t{master}\t{place[0]}\t{place[1]}", file=handle)
            for pin, nets in pins.items():
                if not nets or (pin == "CLK" and instance in plan.flops):
                    continue
                mapped = plan.net_map.get(nets[0])
                if mapped is None or (mapped in plan.new_nets and mapped not in loaded):
                    continue
                print(f"pin\t{name}\t{pin}\t{mapped}", file=handle)
        for flop in plan.flops:
            root, leaf, enable = hookup[flop]
            successor, _ = nearest_in(chosen, flop)
            print(f"flop\t{flop}\t{root}\t{leaf}\t{enable}", file=handle)
            print(f"scan\t{flop}\t{chosen[0]}\t{successor}", file=handle)
        for routed_name, pin, net in plan.connects:
            print(f"connect\t{routed_name}\t{pin}\t{net}", file=handle)

    logic = [instance for instance in plan.cells if instance not in plan.flops]
    print(f"CONES {len(changed)} changed and {len(added)} new registers, "
          f"{len(plan.flops)} new flops and {len(logic)} new gates to copy")
    for key in changed:
        print(f"CONES changed {routed_endpoints[key][0]} ({key[1]})")
    for flop in plan.flops:
        root, leaf, enable = hookup[flop]
        successor, length = nearest_in(chosen, flop)
        shared = "its own leaf" if existing[successor][1] == leaf else "another leaf"
        print(f"CONES new {flop}, clock {root} on {leaf}, scan enable {enable}, "
              f"ahead of {successor} ({shared}, {length / 1000:.1f} um)")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+) in (\S+) out (\S+)", line)
            if match:
                chains.append((int(match.group(1)), match.group(3), match.group(4), []))
            elif line.strip():
                chains[-1][3].append(line.strip())
    return chains


if __name__ == "__main__":
    main()
