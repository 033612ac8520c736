#!/usr/bin/env python3
"""Give the slice abstract's pins their own net's metal at the edge.

The abstract writer copies all metal near the edge into the obstruction,
the pins' own wires included. A pin then ends against an obstruction that
is really its own net's metal, and the router's check marks the line-end
keepout of every top wire's end there.

For each pin rectangle, the obstruction rectangles of its layer that
overlap it, and those that touch them in turn, are its own net's metal,
since metal of two nets never overlaps or touches in a clean layout. Where
that metal ends inside the drawn edge band, it moves from the obstruction
into the pin's port. Where it reaches the band's inner limit, it goes on
into the closed interior, and the pin is left as written.

Usage: abstract_pins.py RAW_LEF OUT_LEF BAND_UM
"""

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    sys.exit(f"abstract_pins: {message}")


def touches(a, b):
    """True where two rectangles overlap or share an edge."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    """True where two rectangles share area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def parse(lines):
    """Find the macro's size, its pins' rectangles and its obstruction."""
    size = None
    pins = {}
    obstruction = []
    section = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = []
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                fail(f"line {index + 1} is not a rectangle that this script reads: {line.strip()}")
            box = tuple(float(value) for value in match.groups()[1:])
            if section == "pin":
                pins[pin].append((layer, box, index))
            elif section == "obs":
                obstruction.append((layer, box, index))
    if size is None:
        fail("the abstract gives no SIZE")
    if not pins:
        fail("the abstract has no pins")
    if not obstruction:
        fail("the abstract has no obstruction")
    return size, pins, obstruction


def inside_band(box, size, band):
    """True where a rectangle ends before the band's inner limit on every side."""
    width, height = size
    limit = band - 1e-6
    near_west = box[0] < limit
    near_east = box[2] > width - limit
    near_south = box[1] < limit
    near_north = box[3] > height - limit
    if near_south and box[3] >= limit:
        return False
    if near_north and box[1] <= height - limit:
        return False
    if near_west and box[2] >= limit:
        return False
    if near_east and box[0] <= width - limit:
        return False
    return near_west or near_east or near_south or near_north


def own_metal(pin_boxes, obstruction, size, band):
    """Obstruction lines of the pins' own metal, or None where it goes on inward."""
    taken = set()
    for layer, box, _ in pin_boxes:
        shapes = obstruction.get(layer, [])
        group = [entry for entry in shapes if overlaps(entry[1], box)]
        found = {entry[2] for entry in group}
        while group:
            current = group.pop()
            if not inside_band(current[1], size, band):
                return None
            for entry in shapes:
                if entry[2] not in found and touches(entry[1], current[1]):
                    found.add(entry[2])
                    group.append(entry)
        taken |= found
    return taken


def main():
    if len(sys.argv) != 4:
        fail("usage: abstract_pins.py RAW_LEF OUT_LEF BAND_UM")
    raw, out, band = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(raw) as handle:
        lines = handle.read().split("\n")
    size, pins, obstruction = parse(lines)
    by_line = {entry[2]: entry for entry in obstruction}
    by_layer = {}
    for entry in obstruction:
        by_layer.setdefault(entry[0], []).append(entry)
    moved = {}
    claimed = {}
    kept = 0
    for pin, boxes in pins.items():
        taken = own_metal(boxes, by_layer, size, band)
        if taken is None:
            kept += 1
            continue
        for line in taken:
            if line in claimed:
                fail(f"obstruction line {line + 1} touches pins {claimed[line]} and {pin}")
            claimed[line] = pin
        moved[pin] = sorted(taken)
    # Write the pins' ports with their own metal, and drop it from the obstruction
    output = []
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "PIN":
            pin = words[1]
        if index in claimed:
            continue
        output.append(line)
        if pin in moved and words == ["END"] and lines[index - 1].strip().startswith("RECT"):
            indent = RECT.match(lines[index - 1]).group(1)
            for line_number in moved[pin]:
                layer, box, _ = by_line[line_number]
                output.insert(len(output) - 1, f"{indent[:-2]}LAYER {layer} ;")
                output.insert(len(output) - 1, f"{indent}RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;")
            pin = None
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract_pins: {len(moved)} pins took {len(claimed)} obstruction rectangles of their own metal, "
          f"{kept} pins left as written, in {out}")


if __name__ == "__main__":
    main()
