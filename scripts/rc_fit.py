#!/usr/bin/env python3
"""Fit of the flow's per-layer wire table to a level's extraction, and its check.

Each layer's capacitance and resistance is set so that the median error of
the estimate, on the nets over 20 um that have most of their length on that
layer, is nil; vias keep the table's values. The report gives the error of
the table that the layout was made with, and of the fitted one. With
--max-error and --max-gap the script fails when the table in use misses a
layer by more than that share, or when the route stage's estimate of setup
WNS lies further than that from the extracted one.
"""

import argparse
import os
import re
import statistics
import sys
import time

MIN_LENGTH_UM = 20.0
MIN_MATCHED = 0.95
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}  # SPEF C_UNIT to fF, the library's unit
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}  # SPEF R_UNIT to ohms
START = time.time()

# A wiring statement of the NETS section: a wire from one point to the next,
# or a via or a patch at one point. Longer statements stop the run.
FIRST = r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
NEXT = r"(?:MASK \w+ )?\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
WIRE = re.compile(rf"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)*(?: MASK \w+)? {FIRST} "
                  rf"(?:{NEXT}|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|(?:MASK \w+ )?[A-Za-z_]\S*(?: F?[NSEW])?)\s*;?$")
# The other lines: the net's name, its connections and its options.
CONNECTIONS = re.compile(r"^(?:-\s+\S+)?(?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*"
                         r"(?:\s*\+\s+(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PATTERN|ESTCAP|XTALK|FREQUENCY|ORIGINAL)\s+\S+)*\s*;?$")
LAYER_RC = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
VIA_RC = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$")
# A via at the end of a wire: VIA12 joins M1 and M2 through cut V1.
VIA_NAME = re.compile(r"\) VIA(\d)(\d)\S*\s*;?$")
WNS = re.compile(r"^slack: (global_repaired|detailed) setup WNS (\S+) ps", re.M)


def progress(message):
    print(f"rc_fit: [{time.time() - START:5.1f} s] {message}", file=sys.stderr)


def fail(message):
    sys.exit(f"rc_fit: FAIL {message}")


def unescape(name):
    # DEF writes u.x\[0\], SPEF u\.x\[0\] and the netlist u.x[0]: compare them bare
    return re.sub(r"\\(.)", r"\1", name)


def ordered(layers):
    return sorted(layers, key=lambda name: (len(name), name))


def read_table(path):
    """Per-layer (ohms, fF) per um and per-cut ohms from set_layer_rc lines in kohm and fF."""
    layers, vias = {}, {}
    for number, line in enumerate(open(path), 1):
        text = line.split(";#")[0].strip()
        layer, via = LAYER_RC.match(text), VIA_RC.match(text)
        try:
            if layer:
                layers[layer[1]] = (1e3 * float(layer[2]), float(layer[3]))
            elif via:
                vias[via[1]] = 1e3 * float(via[2])
            elif text and not text.startswith(("#", "set_wire_rc ")):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse {text!r}")
    if not layers:
        fail(f"{path}: no set_layer_rc -layer lines")
    return layers, vias


def read_def(path):
    """Routed length in um by net and layer, and the nets under a non-default rule, from the NETS section."""
    nets, lengths, dbu, design, declared, state = {}, None, None, None, None, "head"
    name, ruled, clocks, vias = None, set(), set(), {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if state == "head":
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(text.split()[3])
                elif re.match(r"^NETS\s+\d+\s*;$", text):
                    declared, state = int(text.split()[1]), "nets"
                continue
            if text == "END NETS":
                state = "end"
                break
            if number % 250000 == 0:
                progress(f"DEF line {number}, {len(nets)} nets")
            if text.startswith("- "):
                name = unescape(text.split()[1])
                if lengths is not None or name in nets:
                    fail(f"{path}:{number}: net {name} begins inside another net, or twice")
                lengths = nets[name] = {}
            elif lengths is None and text:
                fail(f"{path}:{number}: statement outside a net: {text[:100]!r}")
            if re.search(r"\+\s+NONDEFAULTRULE\s", text):
                ruled.add(name)
            if re.search(r"\+\s+USE\s+CLOCK\b", text):
                clocks.add(name)
            match = WIRE.match(text)
            if match:
                layer, x, y, to_x, to_y = match.groups()
                length = 0
                if to_x:  # a wire, on which '*' repeats the coordinate before it
                    length = abs(int(x if to_x == "*" else to_x) - int(x)) + abs(int(y if to_y == "*" else to_y) - int(y))
                lengths[layer] = lengths.get(layer, 0) + length
                cut = VIA_NAME.search(text)
                if cut:
                    counts = vias.setdefault(name, {})
                    counts[f"V{cut[1]}"] = counts.get(f"V{cut[1]}", 0) + 1
            elif not CONNECTIONS.match(text):
                fail(f"{path}:{number}: unparsed line in NETS: {text[:100]!r}")
            if text.endswith(";"):
                lengths = None
    if state != "end" or lengths is not None:
        fail(f"{path}: " + ("no NETS section" if state == "head" else "NETS section not closed (truncated?)"))
    if dbu is None or len(nets) != declared:
        fail(f"{path}: {len(nets)} nets read, NETS declares {declared}; DEF units {dbu}")
    lengths_um = {net: {layer: length / dbu for layer, length in layers.items()} for net, layers in nets.items()}
    return design, lengths_um, ruled, clocks, vias


def read_spef(path):
    """Total capacitance in fF and summed resistance in ohms by net, with the name map resolved."""
    names, caps, unit, current, in_map = {}, {}, None, None, False
    ohms, r_unit, section = {}, None, None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if number % 1000000 == 0:
                progress(f"SPEF line {number}, {len(caps)} nets")
            if not line.startswith("*"):
                if current is not None and section == "*RES" and line.strip():
                    fields = line.split()
                    if len(fields) != 4 or r_unit is None:
                        fail(f"{path}:{number}: unreadable resistor, or no R_UNIT before it: {line.strip()!r}")
                    ohms[current] = ohms.get(current, 0.0) + float(fields[3]) * r_unit
                continue
            fields = line.split()
            if current is not None and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            if fields[0] in ("*D_NET", "*R_NET"):
                if current is not None or len(fields) != 3:
                    fail(f"{path}:{number}: {fields[0]} malformed or inside another net: {line.strip()!r}")
                if fields[1] not in names and re.match(r"^\*\d+$", fields[1]):
                    fail(f"{path}:{number}: {fields[1]} not in the name map")
                current = unescape(names.get(fields[1], fields[1]))
                if current in caps:
                    fail(f"{path}:{number}: net {current} twice")
                try:
                    caps[current] = float(fields[2]) * unit
                except (ValueError, TypeError):
                    fail(f"{path}:{number}: cannot read the total capacitance, or no C_UNIT before it: {line.strip()!r}")
            elif fields[0] == "*END":
                if current is None:
                    fail(f"{path}:{number}: *END outside a net")
                current, section = None, None
            elif fields[0] == "*R_UNIT":
                if len(fields) != 3 or fields[2].upper() not in R_UNITS:
                    fail(f"{path}:{number}: unknown R_UNIT {line.strip()!r}")
                r_unit = float(fields[1]) * R_UNITS[fields[2].upper()]
            elif fields[0] == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in CAP_UNITS or not re.match(r"^\d+(\.\d*)?$", fields[1]):
                    fail(f"{path}:{number}: unknown C_UNIT {line.strip()!r}")
                unit = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif in_map and re.match(r"^\*\d+$", fields[0]):
                if len(fields) != 2:
                    fail(f"{path}:{number}: malformed name map entry {line.strip()!r}")
                names[fields[0]] = fields[1]
            elif current is None:
                in_map = fields[0] == "*NAME_MAP"
    if current is not None:
        fail(f"{path}: net {current} not closed by *END (truncated?)")
    if not caps:
        fail(f"{path}: no *D_NET")
    return caps, ohms


def read_log(path):
    found = dict(WNS.findall(open(path).read()))  # the last line of each stage
    try:
        return float(found["global_repaired"]), float(found["detailed"])
    except (KeyError, ValueError) as error:
        fail(f"{path}: no readable 'slack: global_repaired|detailed setup WNS' line ({error})")


def fit(nets, own, start, estimate, measured):
    """Scale each layer's value until the median of estimate over measured on its own nets is one.

    A net's estimate takes every layer it runs on, so the layers are scaled
    together, a little less than the full step each round, until no value
    moves by more than a millionth.
    """
    values = dict(start)
    for sweep in range(1000):
        change = 0.0
        for layer, members in own.items():
            if not members or values[layer] <= 0:
                continue
            ratio = statistics.median(estimate(nets[net], values) / measured[net] for net in members)
            new = values[layer] / ratio ** 0.8
            change = max(change, abs(new / values[layer] - 1))
            values[layer] = new
        if change < 1e-6:
            return values
    fail(f"fit did not converge in {sweep + 1} sweeps")


def median_error(nets, values, estimate, measured, members):
    errors = [estimate(nets[net], values) / measured[net] - 1 for net in members]
    return 100 * statistics.median(errors) if errors else None


def percent(value):
    return "-" if value is None else f"{value:+.1f}%"


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF with regular wiring in NETS")
    parser.add_argument("spef_file", help="SPEF extracted from the same routing")
    parser.add_argument("--rc", required=True, help="the set_layer_rc table that the layout was made with (kohm and fF per um)")
    parser.add_argument("--log", required=True, help="route log with the global_repaired and detailed slack lines of one netlist")
    parser.add_argument("--report", help="write the reStructuredText report here instead of stdout")
    parser.add_argument("--table", help="write the fitted table here")
    parser.add_argument("--level", default="", help="level named in the fitted table's heading")
    parser.add_argument("--max-error", type=float, help="fail above this median capacitance error on a layer, in percent")
    parser.add_argument("--max-gap", type=float, help="fail above this gap between estimated and extracted WNS, in ps")
    parser.add_argument("--pending", help="list of known misses; rows rc_fit_LEVEL and grt_wns_LEVEL give the worst "
                        "capacitance error (percent) and gap (ps) that are let through")
    args = parser.parse_args()
    for path in (args.def_file, args.spef_file, args.rc, args.log):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # read the inputs
    table, via_ohms = read_table(args.rc)
    global_wns, routed_wns = read_log(args.log)
    progress(f"reading {args.def_file}")
    design, nets, ruled, clocks, vias = read_def(args.def_file)
    progress(f"{len(nets)} nets in the DEF; reading {args.spef_file}")
    caps, ohms = read_spef(args.spef_file)
    progress(f"{len(caps)} nets in the SPEF, {len(ohms)} with resistors")
    missing = ordered({layer for layers in nets.values() for layer in layers} - set(table))
    if missing:
        fail(f"layers {missing} in {args.def_file} but not in {args.rc}")
    cuts = ordered({cut for counts in vias.values() for cut in counts} - set(via_ohms))
    if cuts:
        fail(f"cut layers {cuts} in {args.def_file} but not in {args.rc}")

    # match the long nets
    long_nets = [net for net, layers in nets.items() if sum(layers.values()) > MIN_LENGTH_UM]
    matched = [net for net in long_nets if caps.get(net, 0) > 0 and ohms.get(net, 0) > 0]
    share = len(matched) / len(long_nets) if long_nets else 0.0
    progress(f"{len(set(nets) & set(caps))} of {len(nets)} DEF nets in the SPEF; "
             f"{len(matched)} of {len(long_nets)} over {MIN_LENGTH_UM:g} um matched ({100 * share:.1f}%)")
    if not matched:
        fail(f"no net over {MIN_LENGTH_UM:g} um matched the SPEF")
    if share < MIN_MATCHED:
        unmatched = [net for net in long_nets if caps.get(net, 0) <= 0][:3]
        fail(f"only {100 * share:.1f}% of the nets over {MIN_LENGTH_UM:g} um matched (want {100 * MIN_MATCHED:g}%), e.g. {unmatched}")

    # the two estimates: wire capacitance, and wire plus via resistance
    def cap_of(layers, values):
        return sum(length * values[layer] for layer, length in layers.items())

    fixed_ohms = {net: sum(count * via_ohms[cut] for cut, count in vias.get(net, {}).items()) for net in matched}

    def ohms_of(net):
        return lambda layers, values: sum(length * values[layer] for layer, length in layers.items()) + fixed_ohms[net]

    # each layer is judged and fitted on the nets with most of their length on it
    own = {layer: [net for net in matched if max(nets[net], key=nets[net].get) == layer] for layer in ordered(table)}
    used = [layer for layer in own if own[layer]]
    start_c = {layer: values[1] for layer, values in table.items()}
    start_r = {layer: values[0] for layer, values in table.items()}
    fitted_c = fit(nets, {layer: own[layer] for layer in used}, start_c, cap_of, caps)
    # resistance: the estimate of each net carries its own vias
    per_net = {net: (nets[net], net) for net in matched}
    fitted_r = fit(per_net, {layer: own[layer] for layer in used}, start_r,
                   lambda entry, values: ohms_of(entry[1])(entry[0], values), ohms)
    progress(f"fitted {len(used)} layers on {len(matched)} nets")

    def r_error(values, members):
        return median_error(per_net, values, lambda entry, v: ohms_of(entry[1])(entry[0], v), ohms, members)

    body, misses = [], []
    worst_error = 0.0
    for layer in ordered(table):
        members = own[layer]
        before = median_error(nets, start_c, cap_of, caps, members)
        if before is not None and args.max_error is not None and abs(before) > args.max_error:
            misses.append(f"{layer} capacitance {before:+.1f}% on {len(members)} nets, limit {args.max_error:g}%")
            worst_error = max(worst_error, abs(before))
        body.append([layer, len(members), f"{start_c[layer]:.4g}", percent(before),
                     f"{fitted_c[layer]:.4g}" if members else "not fitted",
                     percent(median_error(nets, fitted_c, cap_of, caps, members)),
                     f"{start_r[layer]:.4g}", percent(r_error(start_r, members)),
                     f"{fitted_r[layer]:.4g}" if members else "not fitted", percent(r_error(fitted_r, members))])
    body.append(["all", len(matched), "", percent(median_error(nets, start_c, cap_of, caps, matched)), "",
                 percent(median_error(nets, fitted_c, cap_of, caps, matched)), "",
                 percent(r_error(start_r, matched)), "", percent(r_error(fitted_r, matched))])
    overall = median_error(nets, start_c, cap_of, caps, matched)
    if not -50 < overall < 100:
        fail(f"the table's estimate is {overall:+.1f}% off the extraction: are both in the units this script expects (fF/um, SPEF C_UNIT)?")

    # the same nets by use and by routing rule
    by_kind = []
    for label, keep in (("signal", lambda net: net not in clocks), ("clock", lambda net: net in clocks),
                        ("default rule", lambda net: net not in ruled), ("non-default rule", lambda net: net in ruled)):
        members = [net for net in matched if keep(net)]
        by_kind.append([label, len(members), percent(median_error(nets, start_c, cap_of, caps, members)),
                        percent(median_error(nets, fitted_c, cap_of, caps, members)),
                        percent(r_error(start_r, members)), percent(r_error(fitted_r, members))])
    gap = routed_wns - global_wns
    if args.max_gap is not None and abs(gap) > args.max_gap:
        misses.append(f"global-route WNS {global_wns:+.1f} ps against {routed_wns:+.1f} ps extracted, "
                      f"{abs(gap):.1f} ps apart, limit {args.max_gap:g} ps")

    title = f"RC fit of {design}"
    report = [title, "=" * len(title), "",
              f"{len(matched)} of {len(long_nets)} nets over {MIN_LENGTH_UM:g} um matched ({100 * share:.1f}%) between "
              f"``{args.def_file}`` and ``{args.spef_file}``, table ``{args.rc}``. Capacitance in fF/um and "
              "resistance in ohm/um; error is the median of estimate over extracted minus one, on the nets with "
              "most of their length on the layer. Resistance counts the table's vias, and the extraction's "
              "resistors are summed.", "",
              rst_table(["Layer", "Nets", "Table C", "Error", "Fitted C", "Error after",
                         "Table R", "R error", "Fitted R", "R error after"], body), "",
              "The same nets by use and by routing rule; a non-default rule widens the spacing, which the table does not know.", "",
              rst_table(["Nets", "Count", "C error", "C error after", "R error", "R error after"], by_kind), "",
              rst_table([f"Setup WNS in ``{args.log}``", "ps"],
                        [["global route, repaired", f"{global_wns:+.1f}"], ["detailed route, extracted", f"{routed_wns:+.1f}"],
                         ["extracted minus estimated (above 0: estimate pessimistic)", f"{gap:+.1f}"]]), ""]
    if args.max_error is not None or args.max_gap is not None:
        report += ["Verdict: " + ("FAIL, " + "; ".join(misses) if misses else
                   f"PASS, every layer within {args.max_error:g}% and the estimate within {args.max_gap:g} ps"), ""]
    if args.report:
        with open(args.report, "w") as output:
            output.write("\n".join(report))
        progress(f"wrote {args.report}")
    print("\n".join(report))

    # the fitted table; vias as they were
    if args.table:
        signal = [net for net in matched if net not in clocks]
        clock = [net for net in matched if net in clocks]

        def mean(values, members):
            total = sum(nets[net].get(layer, 0) for net in members for layer in used)
            if total == 0:
                return None
            return sum(nets[net].get(layer, 0) * values[layer] for net in members for layer in used) / total

        with open(args.table, "w") as output:
            level = args.level or design
            output.write(f"# Wire table of {level}\n"
                         f"# Generated by scripts/rc_fit.py (make rc-table-{level.split('_')[-1]}); do not edit. "
                         f"Fitted on {len(matched)} nets over {MIN_LENGTH_UM:g} um of the routed {level.split('_')[-1]} "
                         "against its extraction,\n"
                         "# so that per layer the median error on the nets that run mostly there is nil.\n"
                         "# Placement estimates take the wire's mean over the layers, weighted by routed length.\n")
            for layer in ordered(table):
                note = "" if own[layer] else "  ;# not fitted, no nets"
                output.write(f"set_layer_rc -layer {layer} -resistance {fitted_r[layer] / 1e3:.5E} "
                             f"-capacitance {fitted_c[layer]:.5E}{note}\n")
            for cut in ordered(via_ohms):
                output.write(f"set_layer_rc -via {cut} -resistance {via_ohms[cut] / 1e3:.5E}\n")
            for label, members in (("signal", signal), ("clock", clock or signal)):
                resistance, capacitance = mean(fitted_r, members), mean(fitted_c, members)
                output.write(f"set_wire_rc -{label} -resistance {resistance / 1e3:.5E} -capacitance {capacitance:.5E}\n")
        progress(f"wrote {args.table}")
    if misses:
        for miss in misses:
            print(f"rc_fit: MISS {miss}", file=sys.stderr)
        level = args.level or design
        allowed_error = pending_figure(args.pending, f"rc_fit_{level}")
        allowed_gap = pending_figure(args.pending, f"grt_wns_{level}")
        error_passes = worst_error == 0.0 or (allowed_error is not None and worst_error <= abs(allowed_error))
        gap_passes = args.max_gap is None or abs(gap) <= args.max_gap or (allowed_gap is not None and abs(gap) <= allowed_gap)
        if error_passes and gap_passes:
            print(f"rc_fit: PENDING every miss lies within its row of {args.pending}", file=sys.stderr)
            return 0
        return 1
    return 0


def pending_figure(path, key):
    """The figure of a key's row in the list of known misses, or None."""
    if not path:
        return None
    if not os.path.isfile(path):
        fail(f"no file {path}")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and words[0] == key:
            try:
                return float(words[1])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: no figure after {key}")
    return None


if __name__ == "__main__":
    sys.exit(main())
