#!/usr/bin/env python3

import argparse
import collections
import gzip
import json
import pathlib
import re
import statistics
import sys

CLOCK_HZ = 1.0e9
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SKIPPED_INPUTS = {"SE"}      # the scan enable tree is left out of the unit tracing
PHYSICAL = ("FILL", "DECAP", "TAPCELL", "PHY_EDGE")
ARITHMETIC = ("FA", "HA", "MAJ", "XOR", "XNOR")
FREE_RUNNING = ("DFF_P", "DFFE_PP")    # no reset, so no control state
MEMORY_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
CLASSES = ["flops", "clock gates", "clock tree", "memories", "partitions",
           "repeaters and buffers", "hold buffers", "arithmetic",
           "other combinational", "spares", "fill and taps"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def must_read(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_bytes()
    if not text:
        fail(f"{path} is empty")
    if path.suffix == ".gz":
        text = gzip.decompress(text)
    return text.decode()


# INPUTS

def read_report(folder):
    report = json.loads(must_read(folder / "report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{folder / 'report.json'} has no figure {key}")
    return figures


def read_instances(folder):
    lines = must_read(folder / "power" / "instances.tsv").splitlines()
    if not lines[0].startswith("instance\tcell\tinternal_w"):
        fail(f"{folder / 'power' / 'instances.tsv'} has an unknown header")
    instances = {}
    for line in lines[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        instances[name] = {"cell": cell, "internal": float(internal) * 1e3,
                           "switching": float(switching) * 1e3,
                           "leakage": float(leakage) * 1e3, "total": float(total) * 1e3}
    return instances


def read_activity(folder):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in must_read(folder / "activity" / "activity.tcl").splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{folder / 'activity' / 'activity.tcl'} holds no activity")
    return activity


def liberty_files(folder):
    script = must_read(folder / "power" / "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        fail(f"{folder / 'power' / 'power.tcl'} names no Liberty files")
    return [pathlib.Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def read_liberty(path, directions, clock_energy):
    cell = pin = None
    power_kind = None
    for line in must_read(path).splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match and cell:
            pin = match.group(2)
            continue
        match = re.match(r"direction\s*:\s*(\w+)", line)
        if match and cell and pin:
            directions[(cell, pin)] = match.group(1)
            continue
        match = re.match(r"(rise|fall)_power\s*\(", line)
        if match and pin in CLOCK_PINS:
            power_kind = match.group(1)
            continue
        match = re.match(r'values\s*\(\s*"([^"]+)"', line)
        if match and power_kind and pin in CLOCK_PINS:
            values = [float(value) for value in match.group(1).split(",")]
            clock_energy[(cell, pin, power_kind)] = max(values)
            power_kind = None


def read_nets(path):
    text = must_read(path)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    name = None
    connecting = False
    for line in text[start:end].splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            nets[name] = []
            connecting = True
            stripped = stripped[2 + len(stripped.split()[1]):]
        if not connecting:
            continue
        head = re.split(r"\s\+\s|;", stripped + " ")[0]
        for instance, pin in connection.findall(head):
            nets[name].append((instance.replace("\\", ""), pin.replace("\\", "")))
        if " + " in f" {stripped} " or stripped.endswith(";"):
            connecting = False
    return nets


# CLASSES AND UNITS

def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return VT_NAMES[match.group(1)] if match else None


def is_flop(cell):
    return base_cell(cell).startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def is_buffer(cell):
    return base_cell(cell).startswith(("BUF", "INV"))


def pin_direction(directions, cell, pin):
    bus = pin.split("[")[0]
    return directions.get((cell, pin), directions.get((cell, bus)))


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def group_of(name):
    name = re.sub(r"\$[^.]*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def flop_kind(name):
    match = re.search(r"\$_(\w+?)_$", name)
    return match.group(1) if match else "?"


class Level:
    def __init__(self, folder, def_path, partition_folder):
        self.folder = folder
        self.figures = read_report(folder)
        self.instances = read_instances(folder)
        self.activity = read_activity(folder)
        self.directions = {}
        self.clock_energy = {}
        for path in liberty_files(folder):
            read_liberty(path, self.directions, self.clock_energy)
        self.nets = read_nets(def_path or folder / "layout" / "final.def")
        self.partition_mw = None
        if partition_folder:
            self.partition_mw = read_report(partition_folder)["power_mw"]
        self.connect()
        self.classify()
        self.assign_units()

    def connect(self):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                cell = self.instances.get(instance, {}).get("cell")
                if cell is None:
                    continue
                direction = pin_direction(self.directions, cell, pin)
                if direction == "output":
                    self.driver[net] = instance
                    self.outputs[instance].append((pin, net))
                elif direction == "input":
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        if not self.driver:
            fail("no net driver found; the Liberty files and the DEF do not match")

    def classify(self):
        macros = {cell for cell, _ in self.directions if not cell.endswith(("_R", "_L", "_SL"))}
        self.memory_cells = {cell for cell in macros if cell.startswith("fake")}
        clock_nets = set()
        frontier = []
        for instance, record in self.instances.items():
            for pin, net in self.inputs[instance]:
                if pin in CLOCK_PINS and net not in clock_nets:
                    clock_nets.add(net)
                    frontier.append(net)
        self.clock_cells = set()
        while frontier:
            net = frontier.pop()
            instance = self.driver.get(net)
            if instance is None or instance in self.clock_cells:
                continue
            cell = self.instances[instance]["cell"]
            if is_flop(cell) or base_cell(cell).startswith("ICG") or cell in macros:
                continue
            self.clock_cells.add(instance)
            for pin, input_net in self.inputs[instance]:
                if input_net not in clock_nets:
                    clock_nets.add(input_net)
                    frontier.append(input_net)
        self.clock_nets = clock_nets
        self.cell_class = {}
        for instance, record in self.instances.items():
            cell = record["cell"]
            base = base_cell(cell)
            if instance.startswith("spare_"):
                kind = "spares"
            elif cell in self.memory_cells:
                kind = "memories"
            elif cell in macros:
                kind = "partitions"
            elif base.startswith("ICG"):
                kind = "clock gates"
            elif is_flop(cell):
                kind = "flops"
            elif instance in self.clock_cells:
                kind = "clock tree"
            elif base.startswith(PHYSICAL) or instance.startswith(PHYSICAL):
                kind = "fill and taps"
            elif base.startswith(("HB", "DLY")) or instance.startswith("hold"):
                kind = "hold buffers"
            elif base.startswith("BUF") or (is_buffer(cell) and not instance.startswith("_")):
                kind = "repeaters and buffers"
            elif base.startswith(ARITHMETIC):
                kind = "arithmetic"
            else:
                kind = "other combinational"
            self.cell_class[instance] = kind

    def assign_units(self):
        # Each flat cell takes the unit of the nearest register, memory or port that it feeds.
        self.unit = {}
        frontier = []
        for instance, kind in self.cell_class.items():
            if kind == "fill and taps":
                continue
            if kind == "clock tree":
                self.unit[instance] = "clock tree"
            elif kind == "spares":
                self.unit[instance] = "spare cells"
            elif kind == "partitions":
                self.unit[instance] = "partitions"
                frontier.append(instance)
            elif instance.startswith("port_"):
                self.unit[instance] = "port buffers"
                frontier.append(instance)
            elif not instance.startswith("_") and ("." in instance or kind == "memories"):
                self.unit[instance] = unit_of(instance)
                frontier.append(instance)
        for net, pins in self.nets.items():
            source = self.driver.get(net)
            if source and source not in self.unit and any(instance == "PIN" for instance, _ in pins):
                self.unit[source] = "port buffers"
                frontier.append(source)
        while frontier:
            following = []
            for instance in frontier:
                for pin, net in self.inputs[instance]:
                    if pin in CLOCK_PINS or pin in SKIPPED_INPUTS or net in self.clock_nets:
                        continue
                    source = self.driver.get(net)
                    if source is not None and source not in self.unit:
                        self.unit[source] = self.unit[instance]
                        following.append(source)
            frontier = following
        for instance, kind in self.cell_class.items():
            if kind != "fill and taps" and instance not in self.unit:
                self.unit[instance] = "scan enable and unassigned"

    def memory_extra_mw(self):
        liberty = sum(record["total"] for name, record in self.instances.items()
                      if self.cell_class[name] in ("memories", "partitions"))
        partitions = [name for name, kind in self.cell_class.items() if kind == "partitions"]
        extra = self.figures["macro_power_mw"] - liberty
        if partitions:
            if self.partition_mw is None:
                fail("this level holds partitions; give their sign-off folder with --partition")
            extra -= self.partition_mw * len(partitions)
        memories = [name for name, kind in self.cell_class.items() if kind == "memories"]
        return extra / len(memories) if memories else 0.0

    def power(self, instance):
        record = self.instances[instance]
        kind = self.cell_class[instance]
        if kind == "memories":
            return record["total"] + self.memory_extra_mw_each
        if kind == "partitions":
            return self.partition_mw
        return record["total"]

    def rate(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            return None
        return self.activity[key]


# TABLES

def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def section(title):
    print()
    print(title)
    print("-" * len(title))
    print()


def print_totals(level):
    figures = level.figures
    cells = sum(level.power(name) for name, kind in level.cell_class.items() if kind != "fill and taps")
    logic = figures["power_mw"] - figures["macro_power_mw"]
    rows = [["power_mw (report)", mw(figures["power_mw"])],
            ["macro_power_mw (report)", mw(figures["macro_power_mw"])],
            ["logic, power_mw - macro_power_mw", mw(logic)],
            ["clock_power_mw (report)", mw(figures["clock_power_mw"])],
            ["sequential_power_mw (report)", mw(figures["sequential_power_mw"])],
            ["combinational_power_mw (report)", mw(figures["combinational_power_mw"])],
            ["leakage_power_mw (report)", mw(figures["leakage_power_mw"])],
            ["memory power added per memory", mw(level.memory_extra_mw_each)],
            ["sum of instances here", mw(cells)]]
    print(table(["figure", "mW"], rows))


def print_units(level):
    units = collections.defaultdict(lambda: collections.Counter())
    for instance, unit in level.unit.items():
        kind = level.cell_class[instance]
        power = level.power(instance)
        units[unit]["cells"] += 1
        units[unit]["total"] += power
        if kind == "flops":
            units[unit]["flops"] += 1
            units[unit]["flops_mw"] += power
        elif kind in ("memories", "partitions"):
            units[unit]["macros_mw"] += power
        elif kind in ("clock gates", "clock tree"):
            units[unit]["clock_mw"] += power
        else:
            units[unit]["logic_mw"] += power
    total = sum(counter["total"] for counter in units.values())
    rows = []
    for unit, counter in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, counter["cells"], counter["flops"], mw(counter["flops_mw"]),
                     mw(counter["clock_mw"]), mw(counter["logic_mw"]), mw(counter["macros_mw"]),
                     mw(counter["total"]), f"{100 * counter['total'] / total:.1f}"])
    rows.append(["all", sum(c["cells"] for c in units.values()), sum(c["flops"] for c in units.values()),
                 mw(sum(c["flops_mw"] for c in units.values())), mw(sum(c["clock_mw"] for c in units.values())),
                 mw(sum(c["logic_mw"] for c in units.values())), mw(sum(c["macros_mw"] for c in units.values())),
                 mw(total), "100.0"])
    print(table(["unit", "cells", "flops", "flops mW", "clock mW", "logic mW", "macros mW", "total mW", "%"], rows))


def print_classes(level):
    classes = collections.defaultdict(collections.Counter)
    for instance, kind in level.cell_class.items():
        record = level.instances[instance]
        if kind == "fill and taps" and record["total"] == 0:
            continue
        classes[kind]["cells"] += 1
        classes[kind]["internal"] += record["internal"]
        classes[kind]["switching"] += record["switching"]
        classes[kind]["leakage"] += record["leakage"]
        classes[kind]["total"] += level.power(instance)
    rows = []
    for kind in CLASSES:
        if kind not in classes:
            continue
        counter = classes[kind]
        rows.append([kind, counter["cells"], mw(counter["internal"]), mw(counter["switching"]),
                     mw(counter["leakage"]), mw(counter["total"])])
    rows.append(["all", sum(c["cells"] for c in classes.values()),
                 mw(sum(c["internal"] for c in classes.values())), mw(sum(c["switching"] for c in classes.values())),
                 mw(sum(c["leakage"] for c in classes.values())), mw(sum(c["total"] for c in classes.values()))])
    print(table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows))
    print()
    print("Memory totals include the power added per memory; internal, switching and leakage are Liberty's.")


def print_thresholds(level):
    counts = collections.Counter()
    leakage = collections.Counter()
    for instance, record in level.instances.items():
        vt = threshold(record["cell"])
        if vt is None or level.cell_class[instance] == "fill and taps":
            continue
        counts[vt] += 1
        leakage[vt] += record["leakage"]
    others = sum(record["leakage"] for name, record in level.instances.items()
                 if threshold(record["cell"]) is None)
    total_cells = sum(counts.values())
    rows = [[vt, counts[vt], f"{100 * counts[vt] / total_cells:.1f}", f"{1e3 * leakage[vt]:.2f}",
             f"{1e9 * leakage[vt] / counts[vt]:.0f}"] for vt in ("RVT", "LVT", "SLVT") if counts[vt]]
    rows.append(["macros (Liberty)", "", "", f"{1e3 * others:.2f}", ""])
    print(table(["threshold", "cells", "% of cells", "leakage uW", "pW per cell"], rows))


def gated_flops(level):
    # Walk each gate's output through the clock buffers to the flops that it clocks.
    behind = {}
    for instance, kind in level.cell_class.items():
        if kind != "clock gates":
            continue
        flops = []
        frontier = [net for pin, net in level.outputs[instance]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in level.sinks[net]:
                if level.cell_class[sink] == "flops" and pin == "CLK":
                    flops.append(sink)
                elif level.cell_class[sink] == "clock tree":
                    frontier += [out for _, out in level.outputs[sink]]
        behind[instance] = flops
    return behind


def print_gates(level, behind):
    rows = []
    for gate, flops in sorted(behind.items()):
        enable = level.rate(gate, "ENA")
        clock_out = level.rate(gate, "GCLK")
        groups = sorted({group_of(flop) for flop in flops})
        shown = groups[0].split(".")[-1] + (f" and {len(groups) - 1} more" if len(groups) > 1 else "") if groups else "-"
        flop_mw = sum(level.power(flop) for flop in flops)
        rows.append([gate.replace(".u_icg", ""), f"{enable[1]:.3f}" if enable else "?",
                     f"{clock_out[0] / 2 / CLOCK_HZ:.3f}" if clock_out else "?",
                     len(flops), mw(flop_mw), shown])
    print(table(["gate", "ENA duty", "GCLK pulses per cycle", "flops", "flops mW", "registers"], rows))


def register_groups(level, behind):
    gate_of = {flop: gate for gate, flops in behind.items() for flop in flops}
    groups = collections.defaultdict(list)
    for instance, kind in level.cell_class.items():
        if kind == "flops":
            groups[group_of(instance)].append(instance)
    summary = {}
    for name, flops in groups.items():
        q_rates = [level.rate(flop, "QN")[0] / CLOCK_HZ for flop in flops if level.rate(flop, "QN")]
        d_rates = [level.rate(flop, "D")[0] / CLOCK_HZ for flop in flops if level.rate(flop, "D")]
        if len(q_rates) != len(flops):
            fail(f"register {name} has flops without output activity")
        gates = {gate_of.get(flop) for flop in flops}
        summary[name] = {"bits": len(flops), "kind": flop_kind(flops[0]),
                         "q": statistics.mean(q_rates), "q_max": max(q_rates),
                         "d": statistics.mean(d_rates) if d_rates else 0.0,
                         "mw": sum(level.power(flop) for flop in flops),
                         "gated": next(iter(gates)) is not None and len(gates) == 1,
                         "flops": flops}
    return summary


def clock_only_power(level, summary):
    # Flops whose data pins never moved in the workload show what a clock cycle alone costs.
    # Their internal power is taken per clock cycle, since some of them are on the ring clock.
    by_cell = collections.defaultdict(list)
    for group in summary.values():
        for flop in group["flops"]:
            q = level.rate(flop, "QN")
            d = level.rate(flop, "D")
            clock = level.rate(flop, "CLK")
            if q and d and clock and q[0] == 0 and d[0] == 0 and clock[0] > 0:
                cycles = clock[0] / 2
                by_cell[base_cell(level.instances[flop]["cell"])].append(level.instances[flop]["internal"] / cycles * CLOCK_HZ)
    return {cell: statistics.median(values) for cell, values in by_cell.items()}, by_cell


def print_registers(level, summary, unit_filter):
    rows = []
    for name, group in sorted(summary.items(), key=lambda item: -item[1]["mw"]):
        if unit_filter and not any(name.startswith(prefix) for prefix in unit_filter):
            continue
        rows.append([name, group["bits"], group["kind"], "yes" if group["gated"] else "no",
                     f"{group['q']:.3f}", f"{group['q_max']:.3f}", f"{group['d']:.3f}", mw(group["mw"])])
    print(table(["register", "bits", "type", "gated", "Q toggles per cycle", "busiest bit", "D toggles per cycle", "mW"], rows))


def print_families(level, summary, prefixes, valid_names):
    port, duty = valid_duty(level, valid_names)
    families = collections.defaultdict(list)
    for name, group in summary.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            families[re.sub(r"\[\d+\]", "", name)].append(group)
    rows = []
    for family, groups in sorted(families.items()):
        bits = sum(group["bits"] for group in groups)
        toggles = sum(group["q"] * group["bits"] for group in groups) / bits
        rows.append([family, bits, ", ".join(sorted({group["kind"] for group in groups})),
                     "yes" if all(group["gated"] for group in groups) else "no",
                     f"{toggles:.3f}", f"{toggles / duty:.2f}", mw(sum(group["mw"] for group in groups))])
    print(table(["registers", "bits", "type", "gated", "Q toggles per clock", f"per {port} cycle", "mW"], rows))


def print_memories(level):
    rows = []
    saving = 0.0
    for instance, kind in sorted(level.cell_class.items()):
        if kind != "memories":
            continue
        cell = level.instances[instance]["cell"]
        for clock_pin, enable_pin in MEMORY_ENABLES.items():
            rise = level.clock_energy.get((cell, clock_pin, "rise"))
            fall = level.clock_energy.get((cell, clock_pin, "fall"))
            if rise is None:
                continue
            clock = level.rate(instance, clock_pin)
            enable = level.rate(instance, enable_pin)
            if clock is None or enable is None:
                fail(f"no activity on {instance}.{clock_pin} or {enable_pin}")
            edge_pj = (rise + fall) / 2
            clock_mw = edge_pj * 1e-12 * clock[0] * 1e3
            removed = clock_mw * (1 - enable[1])
            saving += removed
            rows.append([instance.replace(".u_macro", ""), clock_pin, f"{rise:.3f} / {fall:.3f}",
                         f"{clock[0] / CLOCK_HZ:.2f}", mw(clock_mw), enable_pin, f"{enable[1]:.3f}",
                         f"{enable[0] / 2 / CLOCK_HZ:.3f}", mw(removed)])
    print(table(["memory", "clock", "pJ rise / fall", "edges per cycle", "clock mW",
                 "enable", "enable duty", "enable pulses per cycle", "gated saves mW"], rows))
    print()
    print(f"Memory clock charge removed by gating each clock with its enable: {saving:.3f} mW")
    return saving


def valid_duty(level, names):
    for name in names:
        if name in level.activity:
            return name, level.activity[name][1]
    fail(f"none of the valid ports {', '.join(names)} has activity")


def print_estimate(level, summary, memory_saving, datapath, valid_names):
    port, duty = valid_duty(level, valid_names)
    per_cell, samples = clock_only_power(level, summary)
    if not per_cell:
        fail("no flop with still data pins to take the clock-only power from")
    print(table(["flop cell", "flops with still D and Q", "clock-only internal uW (median)"],
                [[cell, len(samples[cell]), f"{1e3 * value:.3f}"] for cell, value in sorted(per_cell.items())]))
    print()
    fallback = statistics.median([value for values in samples.values() for value in values])
    candidates = {name: group for name, group in summary.items()
                  if not group["gated"] and group["kind"] in FREE_RUNNING
                  and any(name.startswith(prefix) for prefix in datapath)}
    gated_set = {flop for group in candidates.values() for flop in group["flops"]}
    leaf_mw = 0.0
    trunk_mw = 0.0
    tree_saving = 0.0
    for instance, kind in level.cell_class.items():
        if kind != "clock tree":
            continue
        flops = [sink for _, net in level.outputs[instance] for sink, pin in level.sinks[net]
                 if pin == "CLK" and level.cell_class[sink] == "flops"]
        if not flops:
            trunk_mw += level.power(instance)
            continue
        # A leaf buffer's power is mostly its net, so it falls with the share of its sinks that stop.
        leaf_mw += level.power(instance)
        tree_saving += level.power(instance) * sum(flop in gated_set for flop in flops) / len(flops) * (1 - duty)
    rows = []
    flops_saving = 0.0
    for prefix in datapath:
        bits = 0
        clock_mw = 0.0
        for name, group in candidates.items():
            if name.startswith(prefix):
                bits += group["bits"]
                clock_mw += sum(per_cell.get(base_cell(level.instances[flop]["cell"]), fallback)
                                for flop in group["flops"])
        if bits:
            flops_saving += clock_mw * (1 - duty)
            rows.append([prefix, bits, mw(clock_mw), mw(clock_mw * (1 - duty))])
    print(f"Stage valid taken as the duty of {port}: {duty:.4f}, so {1 - duty:.4f} of cycles are removed.")
    print()
    print(table(["free-running registers", "bits", "clock-only mW now", "saved mW"], rows))
    print()
    figures = level.figures
    logic = figures["power_mw"] - figures["macro_power_mw"]
    rows = [["(a) memory clocks gated by their enables", mw(memory_saving), "", mw(figures["power_mw"] - memory_saving)],
            ["(b) datapath registers gated by stage valid", mw(flops_saving), mw(logic - flops_saving), ""],
            ["(b) clock tree below those gates", mw(tree_saving), mw(logic - flops_saving - tree_saving), ""],
            ["(a) and (b)", mw(memory_saving + flops_saving + tree_saving), mw(logic - flops_saving - tree_saving),
             mw(figures["power_mw"] - memory_saving - flops_saving - tree_saving)]]
    print(table(["change", "saves mW", "logic after mW", "power_mw after"], rows))
    print()
    print(f"The clock tree share is taken on its leaf buffers ({leaf_mw:.3f} mW), each in proportion to "
          f"its gated sinks; the trunk ({trunk_mw:.3f} mW) and the gates' own power are not counted.")


def main():
    parser = argparse.ArgumentParser(description="Functional power of one level from its sign-off folder.")
    parser.add_argument("folder", type=pathlib.Path, help="the sign-off folder of one level")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, help="layout, by default the folder's layout/final.def")
    parser.add_argument("--partition", type=pathlib.Path, help="the sign-off folder of the partition that this level places")
    parser.add_argument("--valid", nargs="+", default=["sym_valid", "fe_valid"], help="ports whose duty stands for the stage valids")
    parser.add_argument("--datapath", nargs="+", default=[], help="register name prefixes gated in estimate (b)")
    parser.add_argument("--registers", nargs="*", default=None, help="register name prefixes to list, by default all")
    arguments = parser.parse_args()

    if not arguments.folder.is_dir():
        fail(f"cannot read {arguments.folder}")
    level = Level(arguments.folder, arguments.def_path, arguments.partition)
    level.memory_extra_mw_each = level.memory_extra_mw()
    print(f"Power of {arguments.folder}")

    section("Totals")
    print_totals(level)
    section("By unit")
    print_units(level)
    section("By cell class")
    print_classes(level)
    section("Leakage by threshold voltage")
    print_thresholds(level)
    behind = gated_flops(level)
    summary = register_groups(level, behind)
    section("Clock gates")
    print_gates(level, behind)
    section("Registers")
    print_registers(level, summary, arguments.registers)
    if arguments.datapath:
        section("Datapath registers against the clock")
        print_families(level, summary, arguments.datapath, arguments.valid)
    section("Memories in the kit model")
    memory_saving = print_memories(level)
    section("Gating estimate")
    print_estimate(level, summary, memory_saving, arguments.datapath, arguments.valid)


if __name__ == "__main__":
    main()
