#!/usr/bin/env python3
"""Changed cones of a resynthesized netlist, mapped onto the cells of the spare groups.

Usage: eco_cones.py OLD_SYNTH NEW_SYNTH ROUTED OUT_DIR LIBERTY...

The registers and outputs whose next state differs between the two synthesized netlists
are found by simulation on random states and inputs. Each changed cone is cut at register
outputs, ports and nets of the routed netlist that compute the same function, mapped by
Yosys onto the spare gate types, and written to OUT_DIR/cones.tcl for the layout script.
"""

import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys

WIDTH = 4096                # random patterns per net
EXACT_SUPPORT = 16          # largest support proved by a full truth table
SPARE_GATES = {             # Yosys gate: spare kind and its pins in Yosys's order
    "$_NAND_": ("nand", ["A", "B"]),
    "$_NOR_": ("nor", ["A", "B"]),
    "$_NOT_": ("inv", ["A"]),
    "$_XOR_": ("xor", ["A", "B"]),
    "$_AOI4_": ("aoi", ["A1", "A2", "B1", "B2"]),
    "$_OAI4_": ("oai", ["A1", "A2", "B1", "B2"]),
    "$_BUF_": ("buf", ["A"]),
}
YOSYS_PORTS = {"$_AOI4_": "ABCD", "$_OAI4_": "ABCD", "$_NOT_": "A", "$_BUF_": "A"}


# LIBERTY
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}     # output pin: expression
        self.state = None       # (variable, complement variable, next_state)
        self.sequential = False


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            cell = Cell(name)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1)]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    cell.functions[pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*{([^}]*)}", body)
            if flop:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
                cell.state = (flop.group(1), flop.group(2), next_state)
            cell.sequential = bool(flop) or bool(re.search(r"\b(latch|clock_gating_integrated_cell)\b", body))
            cells[name] = cell
    return cells


# Boolean expressions of Liberty, as Python functions over integers of WIDTH bits.
def compile_expression(expression):
    tokens = re.findall(r"\w+|[!'()*&+|^]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def verilog_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~(%s)" % verilog_expression(node[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_expression(node[1], names), operator, verilog_expression(node[2], names))


# NETLISTS
# Escaped names take the database's form, with their brackets escaped.
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", name)


def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


class Netlist:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}     # name: (cell, {pin: net})
        self.aliases = {}       # net: net it is assigned from
        identifier = r"(\\\S+\s|\d+'b[01]|[\w$]+(?:\s*\[\d+\])?)"
        for statement in text.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    name = plain(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if declaration.group(1) == "input" else self.outputs).extend(bits)
                continue
            assignment = re.match(r"assign\s+" + identifier + r"\s*=\s*" + identifier + r"\s*$", statement + " ")
            if assignment:
                self.aliases[self.net(assignment.group(1))] = self.net(assignment.group(2))
                continue
            instance = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if instance and instance.group(1) not in ("module", "wire", "endmodule"):
                pins = {}
                for pin, concatenation, net in re.findall(
                        r"\.(\w+)\s*\(\s*(?:\{([^}]*)\}|" + identifier + r")?\s*\)", instance.group(3)):
                    if concatenation:
                        bits = [self.net(bit + " ") for bit in concatenation.split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = bit
                    elif net:
                        pins[pin] = self.net(net)
                self.instances[plain(instance.group(2))] = (instance.group(1), pins)

    @staticmethod
    def net(name):
        return plain(name)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def bind(self, cells):
        self.cells = cells
        self.driver = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            outputs = cell.functions if cell else {}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
        # A net driven by no known cell nor input port is a black box's output.
        for name, (cell_name, pins) in sorted(self.instances.items()):
            if cell_name not in cells:
                for pin, net in sorted(pins.items()):
                    if net not in self.driver and net not in self.inputs:
                        self.driver[net] = (name, pin)

    def leaf(self, net):
        """The key of the value that a net carries when it is a cone's input, or None."""
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return "const:" + net[-1]
        if net in self.inputs:
            return "port:" + net
        if net not in self.driver:
            return "open:" + net
        name, pin = self.driver[net]
        cell = self.cells.get(self.instances[name][0])
        if cell is None:
            return "pin:%s/%s" % (name, pin)
        if cell.state:
            return "reg:%s/%s" % (register_key(name), pin)
        if cell.sequential:
            return "pin:%s/%s" % (name, pin)
        return None

    def value(self, net, source, memo, mask):
        """Value of a net, with every cone input taken from source(key)."""
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                memo[current] = source(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell_name, pins = self.instances[name]
            cell = self.cells[cell_name]
            missing = [self.resolve(pins[input_pin]) for input_pin in cell.inputs
                       if input_pin in pins and self.resolve(pins[input_pin]) not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: memo[self.resolve(pins[input_pin])] if input_pin in pins else 0
                      for input_pin in cell.inputs}
            memo[current] = evaluate(compiled(cell.functions[pin]), values, mask)
            stack.pop()
        return memo[self.resolve(net)]

    def support(self, net, memo):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                memo[current] = frozenset([key])
                stack.pop()
                continue
            cell_name, pins = self.instances[self.driver[current][0]]
            inputs = [self.resolve(pins[pin]) for pin in self.cells[cell_name].inputs if pin in pins]
            missing = [input_net for input_net in inputs if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*[memo[input_net] for input_net in inputs])
            stack.pop()
        return memo[net]

    def registers(self):
        if hasattr(self, "register_names"):
            return self.register_names
        found = self.register_names = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells.get(cell_name)
            if cell and cell.state:
                found[register_key(name)] = name
        return found


EXPRESSIONS = {}


def compiled(expression):
    if expression not in EXPRESSIONS:
        EXPRESSIONS[expression] = compile_expression(expression)
    return EXPRESSIONS[expression]


# Every cone input takes the same random value in each netlist. A register's output is
# found from its random state through the cell's function, so a register reads alike
# whichever flop of the same polarity holds it.
def random_source(netlist, mask):
    cache = {}

    def source(key):
        if key not in cache:
            if key.startswith("reg:"):
                name, pin = key[4:].rsplit("/", 1)
                state = random.Random("state:" + name).getrandbits(WIDTH)
                cell = netlist.cells[netlist.instances[netlist.registers()[name]][0]]
                variable, complement, _ = cell.state
                values = {variable: state, complement: mask ^ state}
                cache[key] = evaluate(compiled(cell.functions[pin]), values, mask)
            elif key.startswith("const:"):
                cache[key] = mask if key == "const:1" else 0
            else:
                cache[key] = random.Random(key).getrandbits(WIDTH)
        return cache[key]
    return source


def next_state(netlist, name, source, memo, mask):
    cell_name, pins = netlist.instances[name]
    cell = netlist.cells[cell_name]
    values = {pin: netlist.value(pins[pin], source, memo, mask) if pin in pins else 0 for pin in cell.inputs}
    return evaluate(compiled(cell.state[2]), values, mask)


def truth_table(netlist, net, support):
    size = 1 << len(support)
    mask = (1 << size) - 1
    patterns = {"const:0": 0, "const:1": mask}
    for index, key in enumerate(sorted(support - {"const:0", "const:1"})):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, size, 2 << index):
            pattern |= block << start
        patterns[key] = pattern
    return netlist.value(net, lambda key: patterns[key], {}, mask)


def main():
    old_path, new_path, routed_path, out_dir = sys.argv[1:5]
    libraries = sys.argv[5:]
    old, new, routed = Netlist(old_path), Netlist(new_path), Netlist(routed_path)
    wanted = set()
    for netlist in (old, new, routed):
        wanted.update(cell for cell, _ in netlist.instances.values())
    cells = read_liberty(libraries, wanted)
    for netlist in (old, new, routed):
        netlist.bind(cells)
    mask = (1 << WIDTH) - 1

    # CHANGED REGISTERS AND OUTPUTS
    old_source, new_source = random_source(old, mask), random_source(new, mask)
    old_memo, new_memo = {}, {}
    old_registers, new_registers = old.registers(), new.registers()
    old_support, new_support = {}, {}

    # Random patterns rarely reach a change behind a wide decode, such as a new read-back
    # bit, so a next state that reads other inputs than before is compared over all of
    # them where they are few.
    def differs(old_net, new_net, old_value, new_value):
        if old_value != new_value:
            return True
        support = old.support(old_net, old_support) | new.support(new_net, new_support)
        if support == old.support(old_net, old_support) == new.support(new_net, new_support):
            return False
        if len(support) > EXACT_SUPPORT + 4:
            print("ECO next state of %s reads other inputs, too many to compare; taken as changed" % new_net)
            return True
        return truth_table(old, old_net, support) != truth_table(new, new_net, support)

    changed = []
    for key, name in sorted(new_registers.items()):
        if key not in old_registers:
            changed.append(("register", name, "new"))
            continue
        old_name = old_registers[key]
        new_d = new.instances[name][1].get("D")
        old_d = old.instances[old_name][1].get("D")
        if differs(old_d, new_d, next_state(old, old_name, old_source, old_memo, mask),
                   next_state(new, name, new_source, new_memo, mask)):
            changed.append(("register", name, "changed"))
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if port not in old.outputs or differs(port, port, old.value(port, old_source, old_memo, mask),
                                              new.value(port, new_source, new_memo, mask)):
            changed.append(("port", port, "changed"))
    removed = sorted(set(old_registers) - set(new_registers))
    for kind, name, how in changed:
        print("ECO %s %s %s" % (how, kind, name))
    for key in removed:
        print("ECO register %s is gone from the new netlist and stays unused" % key)
    if not changed:
        raise SystemExit("the patch changes no register or output")

    # CUT POINTS IN THE ROUTED NETLIST
    # Nets of the routed netlist are indexed by their random value. A net of a changed cone
    # whose value matches one of them is taken from the routed net, once its truth table
    # over the same inputs proves them equal.
    routed_source, routed_memo = random_source(routed, mask), {}
    by_value = {}
    routed_registers = routed.registers()
    for net, (name, _) in routed.driver.items():
        if name.startswith("spare_") or routed.leaf(net) is not None:
            continue
        by_value.setdefault(routed.value(net, routed_source, routed_memo, mask), []).append(net)
    routed_support = {}

    def cut_point(net):
        value = new.value(net, new_source, new_memo, mask)
        for inverted, candidate_value in ((False, value), (True, mask ^ value)):
            for candidate in sorted(by_value.get(candidate_value, []))[:20]:
                support = new.support(net, new_support)
                if len(support) > EXACT_SUPPORT or support != routed.support(candidate, routed_support):
                    continue
                table = truth_table(new, net, support)
                other = truth_table(routed, candidate, support)
                if table == (other ^ ((1 << (1 << len(support))) - 1) if inverted else other):
                    return candidate, inverted
        return None

    # CONE EXTRACTION
    inputs = {}             # cone input name: (kind, reference)
    gates = []
    wire_numbers = itertools.count()
    targets = []
    seen = {}

    def input_name(kind, reference):
        for existing, entry in inputs.items():
            if entry == (kind, reference):
                return existing
        name = "in%d" % len(inputs)
        inputs[name] = (kind, reference)
        return name

    def cone_net(net):
        net = new.resolve(net)
        if net in seen:
            return seen[net]
        key = new.leaf(net)
        if key is not None:
            if key.startswith("reg:"):
                register, pin = key[4:].rsplit("/", 1)
                if register in routed_registers:
                    seen[net] = input_name("pin", "%s/%s" % (routed_registers[register], pin))
                else:
                    seen[net] = input_name("new", "%s/%s" % (new_registers[register], pin))
            elif key.startswith("port:"):
                seen[net] = input_name("port", key[5:])
            elif key.startswith("pin:"):
                seen[net] = input_name("pin", key[4:])
            elif key.startswith("const:"):
                seen[net] = input_name("const", key[6:])
            else:
                raise SystemExit("cone input %s has no driver" % net)
            return seen[net]
        cut = cut_point(net)
        if cut:
            seen[net] = input_name("net", cut[0])
            if cut[1]:
                seen[net] = "w%d" % next(wire_numbers)
                gates.append((seen[net], "~%s" % input_name("net", cut[0])))
            return seen[net]
        name, pin = new.driver[net]
        cell_name, pins = new.instances[name]
        cell = cells[cell_name]
        seen[net] = "w%d" % next(wire_numbers)
        arguments = {input_pin: cone_net(pins[input_pin]) for input_pin in cell.inputs if input_pin in pins}
        gates.append((seen[net], verilog_expression(compiled(cell.functions[pin]), arguments)))
        return seen[net]

    for kind, name, _ in changed:
        if kind == "register":
            cell_name, pins = new.instances[name]
            if set(cells[cell_name].inputs) - {"D", "CLK"}:
                raise SystemExit("register %s is a %s; only plain D flops are mapped" % (name, cell_name))
            targets.append((kind, name, cone_net(pins["D"]), new.resolve(pins["CLK"])))
        else:
            targets.append((kind, name, cone_net(name), None))
    print("ECO cone of %d gates of the new netlist, %d inputs (%d routed nets)" % (
        len(gates), len(inputs), sum(1 for entry in inputs.values() if entry[0] == "net")))

    # MAPPING ONTO THE SPARE GATES
    os.makedirs(out_dir, exist_ok=True)
    outputs = ["out%d" % index for index in range(len(targets))]
    with open(os.path.join(out_dir, "cone.v"), "w") as handle:
        handle.write("module eco_cone(%s);\n" % ", ".join(list(inputs) + outputs))
        for name in inputs:
            handle.write("  input %s;\n" % name)
        for name in outputs:
            handle.write("  output %s;\n" % name)
        for wire, _ in gates:
            handle.write("  wire %s;\n" % wire)
        for wire, expression in gates:
            handle.write("  assign %s = %s;\n" % (wire, expression))
        for output, target in zip(outputs, targets):
            handle.write("  assign %s = %s;\n" % (output, target[2]))
        handle.write("endmodule\n")
    # The mapping is led by depth, since spare cells are weak and stand a group apart. On the
    # first change it took five levels of NOR and inverters with Yosys's default script, and three
    # with this one.
    script = ("read_verilog {dir}/cone.v; hierarchy -top eco_cone; proc; opt; techmap; opt -fast; "
              "abc -g NAND,NOR,XOR,AOI4,OAI4 -script +strash;balance;dch,-f;map;topo; opt_clean -purge; "
              "stat; ltp -noff; write_json {dir}/cone.json").format(dir=out_dir)
    subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "cone_map.log"), "-p", script],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(os.path.join(out_dir, "cone.json")) as handle:
        module = json.load(handle)["modules"]["eco_cone"]

    # Nets of the mapped cone are named by the cone's inputs, or by Yosys's bit numbers.
    input_bits = {module["ports"][name]["bits"][0]: name for name in inputs}

    def bit_name(bit):
        if bit in ("0", "1"):
            return "const" + bit
        return input_bits.get(bit, "n%s" % bit)

    mapped = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in SPARE_GATES:
            raise SystemExit("the mapper left a %s, which no spare cell covers" % cell["type"])
        kind, spare_pins = SPARE_GATES[cell["type"]]
        order = YOSYS_PORTS.get(cell["type"], "AB")
        connections = [(spare_pin, bit_name(cell["connections"][yosys_pin][0]))
                       for yosys_pin, spare_pin in zip(order, spare_pins)]
        mapped.append((kind, bit_name(cell["connections"]["Y"][0]), connections))
    sources = [bit_name(module["ports"][output]["bits"][0]) for output in outputs]
    for source, target in zip(sources, targets):
        if source.startswith("const"):
            raise SystemExit("%s is constant in the new netlist; no spare drives it" % target[1])

    # The layout script reads the plan as Tcl lists.
    with open(os.path.join(out_dir, "cones.tcl"), "w") as handle:
        def brace(items):
            return "{" + " ".join("{%s}" % item for item in items) + "}"
        handle.write("set eco_inputs {\n")
        for name, (kind, reference) in inputs.items():
            handle.write("  %s\n" % brace([name, kind, reference]))
        handle.write("}\nset eco_gates {\n")
        for kind, output, connections in mapped:
            handle.write("  %s\n" % brace([kind, output, " ".join(brace(pair) for pair in connections)]))
        handle.write("}\nset eco_targets {\n")
        for output, (kind, name, _, clock) in zip(sources, targets):
            clock_driver = new.driver.get(clock) if clock else None
            handle.write("  %s\n" % brace([output, kind, name, "/".join(clock_driver) if clock_driver else ""]))
        handle.write("}\n")
    counts = {}
    for kind, _, _ in mapped:
        counts[kind] = counts.get(kind, 0) + 1
    print("ECO mapped onto %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
