#!/usr/bin/env python3
"""Stop before a run that this machine cannot hold in memory and swap.

With --add-swap FILE, a machine that is short gets a swap file of the
shortfall plus HEADROOM_GB for the run, when this runs as root, and is then
judged again. --remove-swap FILE takes such a file away after the run.
"""

import argparse
import math
import os
import shutil
import subprocess
import sys

HEADROOM_GB = 8  # on top of the shortfall, since the need is a sampled peak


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


def free_gb(path):
    fields = read_meminfo(path)
    return fields["MemAvailable"] / 1e9, fields["SwapFree"] / 1e9


def active_swaps():
    with open("/proc/swaps") as swaps:
        return {line.split()[0] for line in swaps.read().splitlines()[1:] if line.split()}


def run(argv):
    print("check_memory: " + " ".join(argv))
    done = subprocess.run(argv, capture_output=True, text=True)
    if done.returncode:
        raise OSError(f"{argv[0]} exited with {done.returncode}: {(done.stderr or done.stdout).strip()[:300]}")


def remove_swap(path):
    """Take away a swap file that an earlier call added. Nothing to do where there is none."""
    path = os.path.abspath(path)
    if path in active_swaps():
        run(["swapoff", path])
    if os.path.exists(path):
        os.remove(path)
        print(f"check_memory: removed the swap file {path}")


def add_swap(path, size_gb):
    """Add a swap file of size_gb whole GB at path. Raises OSError where it can't."""
    path = os.path.abspath(path)
    if os.geteuid() != 0:
        raise OSError("adding swap needs root")
    folder = os.path.dirname(path)
    os.makedirs(folder, exist_ok=True)
    spare = shutil.disk_usage(folder).free / 1e9
    if spare < size_gb + 10:
        raise OSError(f"{folder} has {spare:.0f} GB of free disk, and a {size_gb} GB swap file needs 10 GB more than that")
    try:
        run(["fallocate", "-l", f"{size_gb}GB", path])
        os.chmod(path, 0o600)
        run(["mkswap", path])
        run(["swapon", path])
    except OSError:
        remove_swap(path)
        raise
    print(f"check_memory: added a {size_gb} GB swap file at {path} for this run")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--need-gb", type=float, help="memory and swap that the run needs, in GB")
    parser.add_argument("--run", help="the run's name, for the message")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("--add-swap", metavar="FILE", help="where memory and swap are short, add a swap file here for the run")
    parser.add_argument("--remove-swap", metavar="FILE", help="take away the swap file that --add-swap added, and judge nothing")
    args = parser.parse_args()
    if args.remove_swap:
        try:
            remove_swap(args.remove_swap)
        except OSError as error:
            print(f"check_memory: FAIL the swap file {args.remove_swap} stays: {error}", file=sys.stderr)
            return 1
        return 0
    if args.need_gb is None or not args.run:
        parser.error("--need-gb and --run are needed")
    if args.add_swap:
        try:  # one left by a run that was stopped
            remove_swap(args.add_swap)
        except OSError as error:
            print(f"check_memory: FAIL the old swap file {args.add_swap} stays: {error}", file=sys.stderr)
            return 1
    available, swap = free_gb(args.meminfo)
    print(f"check_memory: {args.run} needs about {args.need_gb:g} GB; {available:.1f} GB of memory "
          f"and {swap:.1f} GB of swap are free")
    if available + swap < args.need_gb and args.add_swap:
        size = math.ceil(args.need_gb - available - swap + HEADROOM_GB)
        try:
            add_swap(args.add_swap, size)
        except OSError as error:
            print(f"check_memory: could not add swap at {args.add_swap}: {error}", file=sys.stderr)
        available, swap = free_gb(args.meminfo)
        print(f"check_memory: now {available:.1f} GB of memory and {swap:.1f} GB of swap are free")
    if available + swap < args.need_gb:
        print(f"check_memory: FAIL not enough memory for {args.run}: add swap (for example a swap file of "
              f"{math.ceil(args.need_gb - available - swap + HEADROOM_GB)} GB or more) or stop other jobs, then run it again",
              file=sys.stderr)
        return 1
    print("check_memory: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
