#!/usr/bin/env python3
"""Compare each endpoint's setup slack after a layout stage with its slack at sign-off.

The stage's file is the flow's (flow/common.tcl, write_endpoint_slacks): one
line an endpoint, its name and its slack in ps. The sign-off's file is the
facts table of the sign-off's timing run (timing/MODE/CORNER/sta.tsv), whose
'slack max' lines give each endpoint's setup slack in ns.

The check fails when an endpoint that fails at sign-off had at least the
stage's margin after the stage: the margin then did not cover what the
later stages lost there. It prints the largest loss from the stage to
sign-off over all endpoints, and over the endpoints that end near the limit
at sign-off, which is the basis of the margin.
"""

import argparse
import os
import statistics
import sys

MIN_MATCHED = 0.95


def fail(message):
    sys.exit(f"stage_margin: FAIL {message}")


def read_stage(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 2:
                raise ValueError
            end, slack = fields[0], float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: not 'endpoint<TAB>slack': {line.strip()[:100]!r}")
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


def read_signoff(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[:2] != ["slack", "max"]:
            continue
        try:
            if len(fields) < 6:
                raise ValueError
            end, slack = fields[5], 1e3 * float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: unreadable slack line: {line.strip()[:100]!r}")
        slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        fail(f"{path}: no 'slack max' line: is this the sign-off's sta.tsv?")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stage_file", help="endpoint slacks after the stage (ps)")
    parser.add_argument("signoff_file", help="the sign-off's sta.tsv of the same mode and the slow corner")
    parser.add_argument("--stage", required=True, help="the stage's name, for the report")
    parser.add_argument("--margin", type=float, required=True, help="the stage's setup margin in ps")
    parser.add_argument("--near", type=float, default=35.0,
                        help="endpoints within this many ps of the limit at sign-off count as near (default 35, 5%% of the period)")
    args = parser.parse_args()
    for path in (args.stage_file, args.signoff_file):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    stage, signoff = read_stage(args.stage_file), read_signoff(args.signoff_file)
    matched = [end for end in signoff if end in stage]
    share = len(matched) / len(signoff)
    if share < MIN_MATCHED:
        missing = [end for end in signoff if end not in stage][:3]
        fail(f"only {len(matched)} of {len(signoff)} sign-off endpoints ({100 * share:.1f}%) are in {args.stage_file}, e.g. {missing}")

    loss = {end: stage[end] - signoff[end] for end in matched}
    near = [end for end in matched if signoff[end] < args.near]
    worst = max(matched, key=loss.get)
    worst_near = max(near, key=loss.get) if near else None
    missed = sorted((end for end in matched if signoff[end] < 0 and stage[end] >= args.margin), key=signoff.get)
    failing = [end for end in matched if signoff[end] < 0]

    print(f"stage_margin: {args.stage}, margin {args.margin:g} ps; {len(matched)} of {len(signoff)} sign-off endpoints "
          f"matched; WNS {min(stage.values()):+.1f} ps after the stage, {min(signoff.values()):+.1f} ps at sign-off")
    print(f"stage_margin: largest loss over all endpoints {loss[worst]:+.1f} ps at {worst} "
          f"({stage[worst]:+.1f} ps to {signoff[worst]:+.1f} ps)")
    if worst_near:
        ranked = sorted(loss[end] for end in near)
        print(f"stage_margin: largest loss over the {len(near)} endpoints within {args.near:g} ps at sign-off "
              f"{loss[worst_near]:+.1f} ps at {worst_near} ({stage[worst_near]:+.1f} ps to {signoff[worst_near]:+.1f} ps); "
              f"median {statistics.median(ranked):+.1f} ps, 99th percentile {ranked[int(0.99 * (len(ranked) - 1))]:+.1f} ps")
    print(f"stage_margin: {len(failing)} endpoints fail at sign-off")
    if missed:
        for end in missed[:10]:
            print(f"stage_margin: MISS {end}: {stage[end]:+.1f} ps after {args.stage}, at least the margin, "
                  f"and {signoff[end]:+.1f} ps at sign-off")
        print(f"stage_margin: FAIL {len(missed)} endpoints failed at sign-off with the margin in hand after {args.stage}")
        return 1
    print(f"stage_margin: PASS no endpoint that fails at sign-off had {args.margin:g} ps after {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
