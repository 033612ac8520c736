#!/usr/bin/env python3
"""Gate-level simulation copy of a netlist."""

import argparse
import re
import sys

# The kit's behavioural models come in RVT only, and the three flavours of a
# cell share one function, so LVT and SLVT names are mapped onto RVT.
FLAVOUR = re.compile(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed or synthesized netlist")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--tie-scan-input", type=int, metavar="N",
                        help="tie the scan input of the Nth scan flop (from 0, in file order) low")
    args = parser.parse_args()

    # map the flavours
    text = open(args.netlist).read()
    text, mapped = FLAVOUR.subn(r"\1_ASAP7_75t_R\2", text)
    print(f"sim_netlist: {mapped} LVT and SLVT cells mapped onto RVT models")

    # break the chain on request
    if args.tie_scan_input is not None:
        matches = list(SCAN_INPUT.finditer(text))
        if args.tie_scan_input >= len(matches):
            sys.exit(f"sim_netlist: only {len(matches)} scan inputs in {args.netlist}")
        match = matches[args.tie_scan_input]
        owner = text.rfind("_ASAP7_75t_", 0, match.start())
        name = text[owner:match.start()].split()[1]
        text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
        print(f"sim_netlist: scan input of {name} (was {match[1].strip()}) tied low")

    with open(args.output, "w") as output:
        output.write(text)
    print(f"sim_netlist: wrote {args.output}")


if __name__ == "__main__":
    main()
