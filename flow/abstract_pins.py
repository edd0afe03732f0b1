#!/usr/bin/env python3
"""Gives each pin of a block's abstract the metal that touches it on its own layer.

The abstract lists the block's shapes near its edge as obstructions, the metal joined to
a pin among them. A checker then takes the wire that ends on the pin from outside as a
wire end facing foreign metal, where the block's own wire in fact continues it. Every
obstruction that overlaps or abuts a pin's shape on the same layer, directly or through
other such shapes, and lies wholly within DETAIL microns of the block's edge, is the
pin's metal and moves into the pin's port. Shapes further in, which close the block,
stay obstructions.

Usage: abstract_pins.py LEF DETAIL (rewrites LEF in place)
"""
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def touches(a, b):
    """Same-layer rectangles share area or an edge of positive length."""
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx >= 0 and dy >= 0 and (dx > 0 or dy > 0)


def main():
    path, detail = sys.argv[1], float(sys.argv[2])
    lines = open(path).read().split("\n")

    size = None
    for line in lines:
        match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        sys.exit(f"{path}: no SIZE")
    inner = (detail, detail, size[0] - detail, size[1] - detail)

    # Pins' shapes by layer, and the line after each pin's last port shape on a layer.
    pins = {}
    pin = layer = None
    in_port = in_obs = False
    obs = []
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("PIN "):
            pin = text.split()[1]
        elif text.startswith("END ") and pin is not None and text.split()[1] == pin:
            pin = None
        elif text == "PORT":
            in_port = True
        elif text == "END" and in_port:
            in_port = False
        elif text == "OBS":
            in_obs = True
        elif text == "END" and in_obs:
            in_obs = False
        elif text.startswith("LAYER "):
            layer = text.split()[1]
        else:
            match = RECT.match(line)
            if match:
                rect = tuple(float(value) for value in match.groups()[1:])
                if in_port and pin is not None:
                    pins.setdefault(pin, []).append((layer, rect, number))
                elif in_obs:
                    obs.append((layer, rect, number))
    if not pins or not obs:
        sys.exit(f"{path}: found {len(pins)} pins and {len(obs)} obstructions")

    # Only edge shapes move: a shape that reaches into the inner box closes the block.
    def reaches_in(rect):
        return rect[0] < inner[2] and rect[2] > inner[0] and rect[1] < inner[3] and rect[3] > inner[1]
    movable = [item for item in obs if not reaches_in(item[1])]
    by_layer = {}
    for item in movable:
        by_layer.setdefault(item[0], []).append(item)

    moved = {}
    for name, shapes in pins.items():
        for layer, rect, _ in list(shapes):
            front = [rect]
            while front:
                current = front.pop()
                for item in by_layer.get(layer, []):
                    if item[2] in moved or not touches(current, item[1]):
                        continue
                    moved[item[2]] = (name, layer, item[1])
                    front.append(item[1])

    # Each moved shape goes into its pin's first port as a LAYER/RECT pair.
    additions = {}
    for number, (name, layer, rect) in moved.items():
        additions.setdefault(name, []).append((layer, rect))
    output = []
    pin = None
    in_port = False
    for number, line in enumerate(lines):
        text = line.strip()
        if number in moved:
            continue
        if text.startswith("PIN "):
            pin = text.split()[1]
        if text == "PORT":
            in_port = True
        elif text == "END" and in_port:
            in_port = False
            for layer, rect in additions.pop(pin, []):
                output.append(f"      LAYER {layer} ;")
                output.append("        RECT  %g %g %g %g ;" % rect)
        output.append(line)
    if additions:
        sys.exit(f"{path}: no port for {sorted(additions)}")
    open(path, "w").write("\n".join(output))
    print(f"abstract_pins: {len(moved)} edge shapes joined to {len(set(m[0] for m in moved.values()))} pins")


if __name__ == "__main__":
    main()
