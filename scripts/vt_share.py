#!/usr/bin/env python3
"""SLVT share of a level's standard cells."""

import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.I)


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)


def masters_of_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF, or a netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # count cells by flavour
    text = open(args.design).read()
    masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_verilog(text)
    counts = {name: 0 for name in FLAVOURS.values()}
    for master in masters:
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if not match or PHYSICAL.match(master):
            continue
        counts[FLAVOURS[match[1]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no standard cells found in {args.design}")
        return 1

    # judge the share
    share = 100.0 * counts["SLVT"] / total
    parts = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"vt_share: {args.design}: {total} cells ({parts}), SLVT {share:.2f}% (limit {args.limit:g}%)")
    if share > args.limit:
        print("vt_share: FAIL")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
