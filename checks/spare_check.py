import argparse
import collections
import math
import pathlib
import re
import sys

REACH_UM = 15.0
OFFSET_NOTED_UM = 3.0          # the width of a group's rows
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")

# Least mix of a group, as {label: (master pattern, count)}
GROUP_MIX = {
    "SDFHx1": (r"SDFHx1_", 1),
    "NAND2": (r"NAND2x", 2),
    "NOR2": (r"NOR2x", 2),
    "INV": (r"INVx", 2),
    "AOI22": (r"AOI22x", 1),
    "OAI22": (r"OAI22x", 1),
    "XOR2 or XNOR2": (r"X(N)?OR2x", 1),
    "BUF": (r"BUFx", 1),
    "TIEHI": (r"TIEHIx", 1),
    "TIELO": (r"TIELOx", 1),
}

# Taps and fill are physical cells and never count as logic.
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path} ({error.strerror})")


# LEF MACROS
# Each master as {"class": CLASS words, "size": (width, height)} in um.
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": [], "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = [word for word in words[1:] if word != ";"]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


# DEF COMPONENTS
# Each component as {"master", "status", "x", "y", "orient"}, x and y in um.
def read_components(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        raise CheckError(f"no units or no COMPONENTS section in {path}")
    scale = float(units.group(1))
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1:index + 2] == ["("]:
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
                entry["orient"] = words[index + 5]
            elif word == "UNPLACED":
                entry["status"] = word
        components[words[1]] = entry
    if not components:
        raise CheckError(f"no component in {path}")
    return components


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Groups are numbered as the flow inserts them: area by area, then column by column.
def grid_points(areas):
    points = []
    for name, west, south, east, north, columns, rows in areas:
        for column in range(columns):
            for row in range(rows):
                points.append((name, west + (column + 0.5) * (east - west) / columns,
                               south + (row + 0.5) * (north - south) / rows))
    return points


def in_area(point, areas):
    return any(west <= point[0] <= east and south <= point[1] <= north
               for name, west, south, east, north, columns, rows in areas)


def spares_of(components):
    return {name: entry for name, entry in components.items() if SPARE_NAME.match(name)}


def group_of(name):
    return "spare_g" + SPARE_NAME.match(name).group(1)


def check(arguments):
    results = []
    notes = []

    def verdict(ok, text):
        ok = bool(ok)
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {text}")

    masters = read_masters(arguments.lef)
    final = read_components(arguments.final)
    placed = read_components(arguments.placed)
    unknown = sorted({entry["master"] for entry in final.values()
                      if entry["master"] not in masters or masters[entry["master"]]["size"] is None})
    if unknown:
        raise CheckError(f"{len(unknown)} masters of {arguments.final} have no size in the LEF files: "
                         f"{' '.join(unknown[:5])}")
    areas = arguments.area
    points = grid_points(areas)
    final_name = pathlib.Path(arguments.final).name
    placed_name = pathlib.Path(arguments.placed).name

    # SPARES BY CELL
    spares = spares_of(final)
    by_master = collections.Counter(entry["master"] for entry in spares.values())
    groups = collections.defaultdict(list)
    for name in spares:
        groups[group_of(name)].append(name)
    print(f"NOTE  {len(spares)} spare cells in {len(groups)} groups of {arguments.level} ({final_name})")
    for master, count in sorted(by_master.items()):
        print(f"NOTE    {count:4d}  {master}")

    # GROUPS
    expected = [f"spare_g{index:02d}" for index in range(len(points))]
    grids = ", ".join(f"{columns} x {rows} over {name}" for name, *box, columns, rows in areas)
    strays = sorted(set(groups) - set(expected))
    absent = [group for group in expected if group not in groups]
    verdict(not absent and not strays,
            f"{len(groups)} groups, {len(expected)} from the grid ({grids})"
            + (f"; absent: {' '.join(absent[:8])}" if absent else "")
            + (f"; not on the grid: {' '.join(strays[:8])}" if strays else ""))

    # MIX OF EACH GROUP
    short = []
    for group in expected + strays:
        cells = [spares[name]["master"] for name in groups.get(group, [])]
        missing = []
        for label, (pattern, least) in GROUP_MIX.items():
            found = sum(1 for master in cells if re.match(pattern, master))
            if found < least:
                missing.append(f"{label} {found} of {least}")
        if missing:
            short.append(f"{group} ({', '.join(missing)})")
    mix = ", ".join(f"{least} {label}" for label, (pattern, least) in GROUP_MIX.items())
    verdict(not short, f"{len(expected) + len(strays) - len(short)} of {len(expected) + len(strays)} groups "
            f"hold at least {mix}" + (f"; short: {'; '.join(short[:3])}" if short else ""))

    # REACH
    # Each group is measured at the centre of the bounding box of its cells.
    centres = {}
    for group, names in groups.items():
        boxes = [box_of(spares[name], masters) for name in names if spares[name]["x"] is not None]
        if boxes:
            centres[group] = centre_of((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                        max(box[2] for box in boxes), max(box[3] for box in boxes)))
    worst = None
    logic_cells = 0
    for name, entry in final.items():
        if SPARE_NAME.match(name) or entry["x"] is None:
            continue
        kind = masters[entry["master"]]["class"]
        if kind[:1] != ["CORE"] or set(kind[1:]) & PHYSICAL_CLASSES:
            continue
        point = centre_of(box_of(entry, masters))
        if not in_area(point, areas):
            continue
        logic_cells += 1
        nearest = min(((math.dist(point, centre), group) for group, centre in centres.items()),
                      default=(math.inf, None))
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], nearest[1], name, point)
    if worst is None:
        verdict(False, f"no standard cell of {final_name} stands in the logic areas")
    else:
        distance, group, name, point = worst
        verdict(distance <= REACH_UM,
                f"largest distance from a standard cell to the nearest group centre (bounding box) "
                f"{distance:.1f} um, at most {REACH_UM:.0f} um, over {logic_cells} cells in the logic areas: "
                f"{name} at ({point[0]:.2f}, {point[1]:.2f}) to {group}")

    # SINCE DETAILED PLACEMENT
    before = spares_of(placed)
    gone = sorted(set(before) - set(spares))
    new = sorted(set(spares) - set(before))
    moved = []
    changed = []
    for name in sorted(set(before) & set(spares)):
        old, now = before[name], spares[name]
        if old["master"] != now["master"]:
            changed.append(name)
        if (old["x"], old["y"], old["orient"]) != (now["x"], now["y"], now["orient"]):
            moved.append(name)
    faults = [f"{label} {' '.join(names[:3])}" for label, names in
              (("gone:", gone), ("new:", new), ("moved:", moved), ("changed:", changed)) if names]
    verdict(before and not faults,
            f"{len(before)} spares of {placed_name} in {final_name}: {len(gone)} gone, {len(new)} new, "
            f"{len(moved)} moved, {len(changed)} of another cell" + (f"; {'; '.join(faults)}" if faults else ""))
    loose = sorted(name for name, entry in spares.items() if entry["status"] != "FIXED")
    verdict(spares and not loose, f"{len(spares) - len(loose)} of {len(spares)} spares fixed in {final_name}"
            + (f"; not fixed: {' '.join(loose[:3])}" if loose else ""))

    # GRID POINTS
    # A group stands off its point where the point fell on a memory or its halo, or where
    # detailed placement found no room there.
    offsets = []
    outside = []
    for group, (area, x, y) in zip(expected, points):
        if group in centres:
            offsets.append((math.dist((x, y), centres[group]), group))
            if not in_area(centres[group], areas):
                outside.append(group)
    astray = [f"{group} {distance:.1f} um" for distance, group in sorted(offsets, reverse=True)
              if distance > OFFSET_NOTED_UM]
    notes.append(f"{len(astray)} group centres more than {OFFSET_NOTED_UM:.0f} um from their grid points"
                 + (f": {', '.join(astray)}" if astray else ""))
    if outside:
        notes.append(f"{len(outside)} group centres outside the logic areas: {' '.join(outside)}")

    if arguments.table:
        rows = ["instance\tcell\tgroup\tx_um\ty_um"]
        for name in sorted(spares):
            entry = spares[name]
            place = "\t".join("-" if value is None else f"{value:.3f}" for value in (entry["x"], entry["y"]))
            rows.append(f"{name}\t{entry['master']}\t{group_of(name)}\t{place}")
        pathlib.Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.table).write_text("\n".join(rows) + "\n")
        notes.append(f"wrote {arguments.table}")

    for note in notes:
        print(f"NOTE  {note}")
    failures = results.count(False)
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


def area_argument(words):
    name, *numbers = words
    west, south, east, north, columns, rows = numbers
    return (name, float(west), float(south), float(east), float(north), int(columns), int(rows))


def main():
    parser = argparse.ArgumentParser(description="Placement of a level's spare groups.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--placed", required=True, help="DEF of detailed placement, where the spares were fixed")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", action="append", nargs=7, required=True,
                        metavar=("NAME", "WEST", "SOUTH", "EAST", "NORTH", "COLUMNS", "ROWS"))
    parser.add_argument("--table", help="spare table to write, one line a spare cell")
    arguments = parser.parse_args()
    arguments.area = [area_argument(words) for words in arguments.area]
    if arguments.table:
        pathlib.Path(arguments.table).unlink(missing_ok=True)
    try:
        return check(arguments)
    except CheckError as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
