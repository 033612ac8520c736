#!/usr/bin/env python3
"""Stop before a run that this machine cannot hold in memory and swap."""

import argparse
import sys


def read_meminfo(path):
    fields = {}
    for line in open(path):
        name, _, rest = line.partition(":")
        parts = rest.split()
        if parts and parts[0].isdigit():
            fields[name.strip()] = int(parts[0]) * (1024 if parts[1:] == ["kB"] else 1)
    for name in ("MemAvailable", "SwapFree"):
        if name not in fields:
            sys.exit(f"check_memory: FAIL no {name} line in {path}")
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--need-gb", type=float, required=True, help="memory and swap that the run needs, in GB")
    parser.add_argument("--run", required=True, help="the run's name, for the message")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()
    fields = read_meminfo(args.meminfo)
    available = fields["MemAvailable"] / 1e9
    swap = fields["SwapFree"] / 1e9
    print(f"check_memory: {args.run} needs about {args.need_gb:g} GB; {available:.1f} GB of memory "
          f"and {swap:.1f} GB of swap are free")
    if available + swap < args.need_gb:
        print(f"check_memory: FAIL not enough memory for {args.run}: add swap (for example a swap file of "
              f"{args.need_gb - available - swap + 4:.0f} GB or more) or stop other jobs, then run it again",
              file=sys.stderr)
        return 1
    print("check_memory: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
