#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""

import argparse
import re
import sys

DBU = 1000
SLICE_UTILIZATION = (0.60, 0.66)
CHANNEL_LIMIT_UM = 12.0
TOP_LAYERS = {"nba_slice": "M6", "nba_top": "M7"}
SUPPLIES = {"VDD", "VSS"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"text": text}
    design["name"] = re.search(r"^DESIGN\s+(\S+)", text, re.M)[1]
    points = re.search(r"^DIEAREA\s+(.*?);", text, re.M)[1]
    design["die"] = [(int(x) / DBU, int(y) / DBU) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    design["components"] = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            components[1] if components else "", re.M):
        design["components"].append((name.replace("\\", ""), master, status, int(x) / DBU, int(y) / DBU, orient))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    design["pins"] = []
    for block in re.split(r"^\s*-\s+", pins[1] if pins else "", flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if layer and place:
            centre_x = int(place[1]) + (int(layer[2]) + int(layer[4])) / 2
            centre_y = int(place[2]) + (int(layer[3]) + int(layer[5])) / 2
            design["pins"].append((name, layer[1], centre_x / DBU, centre_y / DBU))
    design["tracks"] = {(layer, axis): (int(start) / DBU, int(step) / DBU)
                        for axis, start, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)}
    return design


def on_grid(value, start, step):
    offset = (value - start) / step
    return abs(offset - round(offset)) < 1e-3


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def routing_layer_setting(paths):
    found = set()
    for path in paths:
        text = open(path).read()
        for low, high in re.findall(r"set_routing_layers\s+.*?-signal\s+\{?(M\d)-(M\d)", text):
            found.add(high)
        for kind, low, high in re.findall(r"^set\s+(signal|clock)_layers\s+\{(M\d)\s+(M\d)\}", text, re.M):
            found.add(high)
    return found


def check_slice(design, sizes, report):
    xlo, ylo, xhi, yhi = bounds(design["die"])
    width = xhi - xlo
    report.check("width", on_grid(width, 0.0, 0.432), f"{width:.3f} um, a multiple of 0.432 um")

    # utilization of cells, taps and macros over the core
    used = 0.0
    missing = set()
    for name, master, *_ in design["components"]:
        if re.match(r"^(FILLER|DECAP)", master, re.I):
            continue
        if master in sizes:
            used += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    report.check("views", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    utilization = used / (width * (yhi - ylo))
    low, high = SLICE_UTILIZATION
    report.check("utilization", low <= utilization <= high, f"{100 * utilization:.1f}% (from {100 * low:.0f}% to {100 * high:.0f}%)")

    # macro columns facing the canyon
    for name, master, status, x, y, orient in design["components"]:
        match = re.search(r"u_(weight|token)_e(\d)", name)
        if not match:
            continue
        macro_width = sizes.get(master, (0.0, 0.0))[0]
        if match[2] == "0":
            good = orient in ("FN", "MY") and abs(x - xlo) < 1e-3
            want = "mirrored, flush west"
        else:
            good = orient == "N" and abs(x + macro_width - xhi) < 1e-3
            want = "R0, flush east"
        report.check(f"macro {name}", good and status == "FIXED", f"{orient} {status} at x {x:.3f} ({want})")

    # pins by edge, on M5 tracks
    # A mirrored copy then needs only one shift, which the top's check holds.
    start, step = design["tracks"].get(("M5", "X"), (0.012, 0.048))
    for name, layer, x, y in design["pins"]:
        if name in SUPPLIES:
            continue
        edge = "north" if abs(y - yhi) < 1.0 else "south" if abs(y - ylo) < 1.0 else "side"
        want = "north" if name.startswith("row_") else "south"
        report.check(f"pin {name}", edge == want and layer == "M5" and on_grid(x, start, step),
                     f"{edge} edge on {layer} at x {x:.3f} (want {want}, M5 on track)")


def check_top(design, sizes, report):
    xlo, ylo, xhi, yhi = bounds(design["die"])
    width, height = xhi - xlo, yhi - ylo
    report.check("aspect", 2.3 <= width / height <= 2.7, f"{width:.1f} x {height:.1f} um, ratio {width / height:.2f} (about 5:2)")

    # notch in the middle of the south edge
    inner = [(x, y) for x, y in design["die"] if ylo < y]
    notch = [(x, y) for x, y in design["die"] if ylo < y < yhi]
    good = len(design["die"]) == 8 and len(notch) == 2
    if good:
        (west, depth), (east, _) = sorted(notch)
        notch_width = east - west
        good = abs(notch_width / width - 0.25) < 0.02 and abs(depth / height - 1 / 6) < 0.02 and abs((west + east) / 2 - width / 2) < 1.0
        detail = f"{notch_width:.1f} x {depth:.1f} um at x {west:.1f}"
    else:
        west = east = depth = None
        detail = f"die outline has {len(design['die'])} corners"
    report.check("notch", good, detail)

    # slices in one row along the north edge
    slices = sorted((x, name, orient, y) for name, master, status, x, y, orient in design["components"] if master == "nba_slice")
    report.check("slices", len(slices) == 8, f"{len(slices)} slices")
    slice_width = sizes.get("nba_slice", (0.0, 0.0))[0]
    for index, (x, name, orient, y) in enumerate(slices):
        position = int(re.search(r"(\d+)$", name)[1])
        mirrored = orient in ("FN", "MY")
        start, step = design["tracks"].get(("M5", "X"), (0.012, 0.048))
        pins_x = (x + slice_width - start) if mirrored else (x + start)
        report.check(f"slice {name}", position == index and mirrored == (position % 2 == 1) and on_grid(pins_x, start, step),
                     f"at x {x:.3f} y {y:.3f} {orient}, its M5 pins {'on' if on_grid(pins_x, start, step) else 'off'} the top's tracks")
        if index:
            channel = x - (slices[index - 1][0] + slice_width)
            report.check(f"channel {index - 1}-{index}", 0.0 < channel <= CHANNEL_LIMIT_UM, f"{channel:.3f} um (at most {CHANNEL_LIMIT_UM:g})")

    # pins by interface
    spans = [(x, x + slice_width) for x, *_ in slices]
    for name, layer, x, y in design["pins"]:
        if name in SUPPLIES:
            continue
        base = name.split("[")[0]
        index = int(re.search(r"\[(\d+)\]", name)[1]) if "[" in name else None
        if base.startswith("row_"):
            lane = index // 128 if base == "row_data" else index
            good = abs(y - yhi) < 1.0 and spans and spans[lane][0] <= x <= spans[lane][1]
            want = f"north edge above slice {lane}"
        elif base.startswith("ingress_"):
            good = west is not None and abs(x - west) < 1.0 and y <= depth + 1.0
            want = "notch west wall"
        elif base.startswith("egress_"):
            good = east is not None and abs(x - east) < 1.0 and y <= depth + 1.0
            want = "notch east wall"
        elif base.startswith("axil_") or base in ("core_clk", "cfg_phase"):
            good = west is not None and abs(y - depth) < 1.0 and west <= x <= east
            want = "notch ceiling"
        else:
            good = abs(x - xlo) < 1.0
            want = "west edge"
        report.check(f"pin {name}", good, f"{layer} at ({x:.3f}, {y:.3f}), want {want}")


def check_scan(design, chains, report):
    # Trace each chain backwards from its scan output, through the buffers
    # and inverters that repair may have put on it, to a scan input.
    text = design["text"]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    masters = {name: master for name, master, *_ in design["components"]}
    driver_of, net_at = {}, {}
    for block in re.split(r"^\s*-\s+", nets[1] if nets else "", flags=re.M)[1:]:
        net = block.split()[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block):
            inst = inst.replace("\\", "")
            net_at[(inst, pin)] = net
            if inst == "PIN" and pin.startswith("scan_in") or pin in ("Y", "Q", "QN", "scan_out"):
                driver_of[net] = (inst, pin)
    scan_flops = [name for name, master in masters.items() if master.startswith("SDF")]
    outputs = sorted({name for name, *_ in design["pins"] if name.startswith("scan_out")})
    report.check("scan ports", len(outputs) == chains, f"{len(outputs)} scan outputs, want {chains}")
    seen = set()
    blocks = set()
    for port in outputs:
        net = net_at.get(("PIN", port))
        length = 0
        reached = None
        while net in driver_of and length <= len(scan_flops):
            inst, pin = driver_of[net]
            if inst == "PIN":
                reached = pin
                break
            master = masters.get(inst, "")
            if master.startswith("SDF"):
                if inst in seen:
                    break
                seen.add(inst)
                length += 1
                net = net_at.get((inst, "SI"))
            elif master == "nba_slice":
                blocks.add(inst)
                net = net_at.get((inst, "scan_in"))
            elif re.match(r"(INV|BUF|HB)", master) or master.startswith("DLL"):
                net = net_at.get((inst, "A")) or net_at.get((inst, "D"))
            else:
                break
        report.check(f"chain {port}", reached is not None and length > 0, f"{length} flops from {reached or 'no scan input'}")
    if blocks:
        report.check("scan blocks", len(blocks) == chains, f"{len(blocks)} slices on the chains")
    report.check("scan flops", len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the sizes of cells, macros and blocks")
    parser.add_argument("--settings", nargs="+", default=[], help="flow scripts and set-up files that set the routing layers")
    parser.add_argument("--chains", type=int, help="scan chains that the level must have")
    args = parser.parse_args()

    report = Report()
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    print(f"check_floorplan: {design['name']} from {args.def_file}")
    if design["name"] == "nba_slice":
        check_slice(design, sizes, report)
    elif design["name"] == "nba_top":
        check_top(design, sizes, report)
    else:
        report.check("design", False, f"unknown level {design['name']}")

    # routing layers of the flow's settings
    if args.settings:
        layers = routing_layer_setting(args.settings)
        want = TOP_LAYERS.get(design["name"])
        report.check("routing layers", layers == {want}, f"flow sets top signal layer {sorted(layers)}, want {want}")
    if args.chains:
        check_scan(design, args.chains, report)

    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
