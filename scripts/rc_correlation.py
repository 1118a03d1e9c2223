#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

import numpy

METALS = [f"M{i}" for i in range(1, 10)]
CUTS = [f"V{i}" for i in range(1, 9)]


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def plain(name):
    return name.replace("\\", "")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


# SPEF totals per net

def read_spef(path):
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit.upper()]
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = plain(names.get(key, key))
                net = nets[name] = {"total": float(total) * units["C"], "ground": 0.0,
                                    "coupling": 0.0, "res": 0.0, "resistors": 0}
                section = None
                continue
            if line.startswith("*END"):
                net = None
                continue
            if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
                section = line[1:4]
                continue
            if net is None:
                if line.startswith("*NAME_MAP"):
                    section = "MAP"
                elif line.startswith("*") and section == "MAP":
                    fields = line.split(None, 1)
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1].strip()
                    else:
                        section = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "CAP":
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * units["C"]
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * units["C"]
                else:
                    fail(f"{path}: cannot read capacitor line: {line.strip()}")
            elif section == "RES":
                if len(fields) != 4:
                    fail(f"{path}: cannot read resistor line: {line.strip()}")
                net["res"] += float(fields[3]) * units["R"]
                net["resistors"] += 1
    if not nets:
        fail(f"{path}: no nets")
    return nets


# routed length per layer and vias per cut layer, from the DEF

def via_cut(name, defined):
    if name in defined:
        return defined[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        fail(f"via {name} is neither in the DEF nor named by its layers")
    low, high = sorted(int(digit) for digit in match.groups())
    return f"V{low}", 1, f"M{low}", f"M{high}"


def read_def(path):
    defined = {}
    nets = {}
    dbu = None
    with open(path) as layout:
        lines = iter(layout)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("VIAS "):
                for line in lines:
                    if line.startswith("END VIAS"):
                        break
                    name = line.split()[1]
                    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                    if layers:
                        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                        defined[name] = (layers.group(2), cuts, layers.group(1), layers.group(3))
                    else:
                        rects = re.findall(r"RECT (\S+) ", line)
                        cut_rects = [layer for layer in rects if layer.startswith("V")]
                        metals = sorted({layer for layer in rects if layer.startswith("M")})
                        if not cut_rects or len(metals) != 2:
                            fail(f"{path}: cannot read via {name}")
                        defined[name] = (cut_rects[0], len(cut_rects), metals[0], metals[1])
            elif line.startswith("NETS "):
                statement = []
                for line in lines:
                    if line.startswith("END NETS"):
                        break
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        name, wiring = read_net(" ".join(statement), defined, dbu)
                        nets[name] = wiring
                        statement = []
                break
    if dbu is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


def read_net(text, defined, dbu):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    name = plain(tokens[1])
    length = defaultdict(float)
    vias = defaultdict(float)
    rule = None
    layer = None
    last = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOROUTED"):
                layer, last = tokens[index + 2], None
                index += 3
                continue
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
            index += 2
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            point = tokens[index + 1:close]
            if len(point) >= 2:
                x = last[0] if point[0] == "*" and last else float(point[0])
                y = last[1] if point[1] == "*" and last else float(point[1])
                if last is not None:
                    length[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
            index = close + 1
            continue
        if token == "RECT" and layer is not None:
            index = tokens.index(")", index + 2) + 1
            continue
        if layer is not None and (token.upper().startswith("VIA") or token in defined):
            cut, count, bottom, top = via_cut(token, defined)
            vias[cut] += 1.0 / count
            layer = top if layer == bottom else bottom
            index += 1
            continue
        index += 1
    return name, {"length": dict(length), "vias": dict(vias), "rule": rule}


# timer figures of one session

def read_slews(path):
    loads = defaultdict(dict)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            loads[plain(row["net"])][plain(row["load"])] = float(row["slew_ps"])
    if not loads:
        fail(f"{path}: no slews")
    return loads


def worst_load(loads):
    return max(loads.items(), key=lambda item: item[1])


def read_ends(path):
    ends = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            ends[plain(row["endpoint"])] = (float(row["setup_ps"]), float(row["hold_ps"]))
    if not ends:
        fail(f"{path}: no endpoints")
    return ends


def read_signoff_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                fail(f"{path}: cannot read slack line: {line.strip()}")
            side = 0 if fields[1] == "max" else 1
            slack = float(fields[4]) * 1e3
            figures = slacks.setdefault(plain(fields[5]), [None, None])
            if figures[side] is None or slack < figures[side]:
                figures[side] = slack
    if not slacks:
        fail(f"{path}: no slack lines")
    return slacks


# per-layer fit of wire resistance and capacitance

def fit(nets, wiring, key, columns, least_length):
    rows, values = [], []
    for name, figures in nets.items():
        route = wiring.get(name)
        if route is None or route["rule"] or sum(route["length"].values()) < least_length:
            continue
        amounts = {**route["length"], **route["vias"]}
        rows.append([amounts.get(column, 0.0) for column in columns])
        values.append(figures[key])
    matrix = numpy.array(rows)
    used = [index for index in range(len(columns)) if numpy.count_nonzero(matrix[:, index]) >= 50]
    matrix = matrix[:, used]
    coefficients, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
    residual = numpy.array(values) - matrix @ coefficients
    spread = float(numpy.sqrt(numpy.mean(residual ** 2)) / numpy.mean(values))
    return {columns[index]: float(value) for index, value in zip(used, coefficients)}, len(rows), spread


def rules_resistance(path):
    figures = {}
    with open(path) as rules:
        lines = iter(rules)
        for line in lines:
            match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
            if match:
                next(lines)
                figures[f"M{match.group(1)}"] = float(next(lines).split()[3]) * 1e3
    return figures


# tables

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def layers_text(route):
    total = sum(route["length"].values())
    if not total:
        return "none"
    shares = sorted(route["length"].items(), key=lambda item: -item[1])
    return " ".join(f"{layer}:{100 * length / total:.0f}" for layer, length in shares if length / total >= 0.05)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--flow", required=True, help="output prefix of the session with the flow's extraction")
    parser.add_argument("--signoff", required=True, help="output prefix of the session with sign-off's SPEF")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--signoff-timing", help="sign-off's own slack table of the same corner and mode")
    parser.add_argument("--checks", default="setup,hold", help="setup, hold or both, as the corner is judged")
    parser.add_argument("--nets", type=int, default=200)
    parser.add_argument("--slew-bands", default="40,80",
                        help="ps; the slew ratio over all nets is given for those at or above each")
    parser.add_argument("--least-load", type=float, default=10.0,
                        help="fF; the wire capacitance ratio over all nets is given for those at or above it")
    parser.add_argument("--other-corner", nargs=2, metavar=("FLOW", "SIGNOFF"),
                        help="output prefixes of the two sessions at the other corner, for the ratio of each net's "
                             "larger slew of the two corners")
    parser.add_argument("--ends", type=int, default=200)
    parser.add_argument("--least-length", type=float, default=5.0, help="um; shorter nets are left out of the fit")
    parser.add_argument("--output", required=True, help="prefix of the TSV and RST files written")
    args = parser.parse_args()

    wiring = read_def(args.layout)
    flow_rc = read_spef(args.flow_spef)
    signoff_rc = read_spef(args.signoff_spef)
    flow_slews = read_slews(args.flow + ".slews.tsv")
    signoff_slews = read_slews(args.signoff + ".slews.tsv")
    flow_ends = read_ends(args.flow + ".ends.tsv")
    signoff_ends = read_ends(args.signoff + ".ends.tsv")
    reported = read_signoff_slacks(args.signoff_timing) if args.signoff_timing else None
    out = []

    # nets by sign-off's worst load slew, each compared at that load pin
    signoff_worst = {net: worst_load(loads) for net, loads in signoff_slews.items()}
    for net, (load, _) in signoff_worst.items():
        if load not in flow_slews.get(net, {}):
            fail(f"load {load} of net {net} has no slew in the flow's session")
    worst_nets = sorted(signoff_worst, key=lambda net: -signoff_worst[net][1])[:args.nets]
    net_rows = []
    for net in worst_nets:
        if net not in wiring or net not in flow_rc or net not in signoff_rc:
            fail(f"net {net} is missing from the DEF or a SPEF")
        load, signoff_slew = signoff_worst[net]
        flow_slew = flow_slews[net][load]
        route = wiring[net]
        net_rows.append({
            "net": net, "load": load, "signoff_ps": signoff_slew, "flow_ps": flow_slew,
            "ratio": signoff_slew / flow_slew if flow_slew else float("inf"),
            "length_um": sum(route["length"].values()), "layers": layers_text(route),
            "signoff_ohm": signoff_rc[net]["res"], "flow_ohm": flow_rc[net]["res"],
            "signoff_ff": signoff_rc[net]["total"], "flow_ff": flow_rc[net]["total"]})
    with open(args.output + ".nets.tsv", "w") as file:
        writer = csv.DictWriter(file, fieldnames=list(net_rows[0]), delimiter="\t")
        writer.writeheader()
        for row in net_rows:
            writer.writerow({key: f"{value:.4g}" if isinstance(value, float) else value for key, value in row.items()})

    # Endpoints by sign-off's own slack, or else by slack with its parasitics. With its own table,
    # only the endpoints that it times count: its functional mode holds the test controls that the
    # flow frees.
    end_rows = {}
    left_out = {}
    for check in args.checks.split(","):
        side = {"setup": 0, "hold": 1}[check]
        constrained = [end for end in signoff_ends if abs(signoff_ends[end][side]) < 1e20]
        if reported is not None:
            timed = [end for end in constrained if reported.get(end, [None, None])[side] is not None]
            left_out[check] = len(constrained) - len(timed)
            constrained = timed
        if reported is not None:
            worst = sorted(constrained, key=lambda end: reported[end][side])[:args.ends]
        else:
            worst = sorted(constrained, key=lambda end: signoff_ends[end][side])[:args.ends]
        rows = []
        for end in worst:
            if end not in flow_ends:
                fail(f"endpoint {end} is missing from the flow's session")
            own = reported[end][side] if reported is not None else None
            rows.append((end, signoff_ends[end][side], flow_ends[end][side], own))
        end_rows[check] = rows
    with open(args.output + ".ends.tsv", "w") as file:
        file.write("check\tendpoint\tsignoff_spef_ps\tflow_ps\tsignoff_report_ps\n")
        for check, rows in end_rows.items():
            for end, signoff_slack, flow_slack, own in rows:
                own_text = "" if own is None else f"{own:.2f}"
                file.write(f"{check}\t{end}\t{signoff_slack:.2f}\t{flow_slack:.2f}\t{own_text}\n")

    # distributions
    ratios = [row["ratio"] for row in net_rows]
    slew_differences = [row["signoff_ps"] - row["flow_ps"] for row in net_rows]
    rows = [["slew ratio, sign-off / flow", f"{numpy.median(ratios):.3f}", f"{percentile(ratios, 0.9):.3f}",
             f"{max(ratios):.3f}", f"{min(ratios):.3f}"],
            ["slew difference, ps", f"{numpy.median(slew_differences):+.1f}",
             f"{percentile(slew_differences, 0.9):+.1f}", f"{max(slew_differences):+.1f}",
             f"{min(slew_differences):+.1f}"]]
    resistance = [signoff_rc[row["net"]]["res"] / flow_rc[row["net"]]["res"] for row in net_rows]
    rows.append(["net resistance ratio, sign-off / flow", f"{numpy.median(resistance):.3f}",
                 f"{percentile(resistance, 0.9):.3f}", f"{max(resistance):.3f}", f"{min(resistance):.3f}"])
    capacitance = [signoff_rc[row["net"]]["total"] / flow_rc[row["net"]]["total"] for row in net_rows]
    rows.append(["net capacitance ratio, sign-off / flow", f"{numpy.median(capacitance):.3f}",
                 f"{percentile(capacitance, 0.9):.3f}", f"{max(capacitance):.3f}", f"{min(capacitance):.3f}"])
    loads = [signoff_rc[net]["total"] / flow_rc[net]["total"] for net in signoff_rc
             if net in flow_rc and signoff_rc[net]["total"] >= args.least_load and flow_rc[net]["total"] > 0]
    rows.append([f"net capacitance ratio, all {len(loads)} nets from {args.least_load:.0f} fF",
                 f"{numpy.median(loads):.3f}", f"{percentile(loads, 0.9):.3f}", f"{max(loads):.3f}",
                 f"{min(loads):.3f}"])
    bands = [float(text) for text in args.slew_bands.split(",")]
    min_band = min(bands)
    for band in bands:
        every = [slew / flow_slews[net][load] for net, (load, slew) in signoff_worst.items()
                 if slew >= band and flow_slews[net][load] > 0]
        rows.append([f"slew ratio, all {len(every)} nets from {band:.0f} ps", f"{numpy.median(every):.3f}",
                     f"{percentile(every, 0.9):.3f}", f"{max(every):.3f}", f"{min(every):.3f}"])
    if args.other_corner:
        other_flow, other_signoff = (read_slews(prefix + ".slews.tsv") for prefix in args.other_corner)
        both = []
        for net, (load, slew) in signoff_worst.items():
            if net not in other_flow or net not in other_signoff:
                fail(f"net {net} is missing from a session at the other corner")
            signoff_both = max(slew, max(other_signoff[net].values()))
            flow_both = max(max(flow_slews[net].values()), max(other_flow[net].values()))
            if signoff_both >= min_band and flow_both > 0:
                both.append(signoff_both / flow_both)
        rows.append([f"slew ratio, larger of two corners, all {len(both)} nets from {min_band:.0f} ps",
                     f"{numpy.median(both):.3f}", f"{percentile(both, 0.9):.3f}", f"{max(both):.3f}",
                     f"{min(both):.3f}"])
    for check, figures in end_rows.items():
        columns = [("flow - sign-off parasitics", [flow - signoff for _, signoff, flow, _ in figures])]
        if reported is not None:
            columns.append(("flow - sign-off's report", [flow - own for _, _, flow, own in figures]))
        for label, differences in columns:
            rows.append([f"{check} slack, {label}, ps", f"{numpy.median(differences):+.1f}",
                         f"{percentile(differences, 0.9):+.1f}", f"{max(differences):+.1f}",
                         f"{min(differences):+.1f}"])
    out.append(table(["figure", "median", "90th percentile", "worst", "least"], rows))
    if left_out:
        out.append("endpoints not timed by sign-off in this mode, left out: "
                   + ", ".join(f"{check} {count}" for check, count in left_out.items()))

    # slew ratio by the layer that carries most of a net
    groups = defaultdict(list)
    for row in net_rows:
        groups[row["layers"].split(":")[0]].append(row["ratio"])
    out.append(table(["main layer", "nets", "median ratio", "worst ratio"],
                     [[layer, len(values), f"{numpy.median(values):.3f}", f"{max(values):.3f}"]
                      for layer, values in sorted(groups.items())]))

    # per-layer fits over all nets
    res_columns = METALS + CUTS
    fits = {}
    for label, nets in (("signoff", signoff_rc), ("flow", flow_rc)):
        fits[label, "res"] = fit(nets, wiring, "res", res_columns, args.least_length)
        fits[label, "total"] = fit(nets, wiring, "total", METALS, args.least_length)
    rules = rules_resistance(args.rules)
    rows = []
    for column in res_columns:
        signoff_fit, flow_fit = fits["signoff", "res"][0], fits["flow", "res"][0]
        if column not in signoff_fit:
            continue
        unit = "ohm/um" if column.startswith("M") else "ohm"
        signoff_c = fits["signoff", "total"][0].get(column)
        flow_c = fits["flow", "total"][0].get(column)
        rows.append([column, unit, f"{rules[column]:.1f}" if column in rules else "",
                     f"{signoff_fit[column]:.2f}", f"{flow_fit[column]:.2f}",
                     f"{signoff_fit[column] / flow_fit[column]:.3f}" if flow_fit[column] else "",
                     f"{1e3 * signoff_c:.1f}" if signoff_c is not None else "",
                     f"{1e3 * flow_c:.1f}" if flow_c is not None else "",
                     f"{signoff_c / flow_c:.3f}" if signoff_c and flow_c else ""])
    out.append(table(["layer", "R unit", "rules R", "sign-off R", "flow R", "R ratio",
                      "sign-off C aF/um", "flow C aF/um", "C ratio"], rows))
    out.append("fits: " + ", ".join(f"{label} {key} over {count} nets, rms residual {100 * spread:.1f}%"
                                      for (label, key), (_, count, spread) in fits.items()))

    # worst rows
    out.append(table(["net", "load", "sign-off ps", "flow ps", "ratio", "length um", "layers (% of length)",
                      "R ohm (s/f)", "C fF (s/f)"],
                     [[f"``{row['net']}``", f"``{row['load']}``", f"{row['signoff_ps']:.1f}", f"{row['flow_ps']:.1f}",
                       f"{row['ratio']:.3f}", f"{row['length_um']:.0f}", row["layers"],
                       f"{row['signoff_ohm']:.0f}/{row['flow_ohm']:.0f}",
                       f"{row['signoff_ff']:.1f}/{row['flow_ff']:.1f}"] for row in net_rows]))
    # endpoints where the flow reads most above sign-off
    for check, figures in end_rows.items():
        offset = (lambda item: item[2] - item[3]) if reported is not None else (lambda item: item[2] - item[1])
        largest = sorted(figures, key=offset, reverse=True)[:10]
        out.append(f"{check}, largest offsets:\n\n" + table(
            ["endpoint", "flow ps", "sign-off parasitics ps"] + (["sign-off's report ps"] if reported else [])
            + ["offset ps"],
            [[f"``{end}``", f"{flow:+.1f}", f"{signoff:+.1f}"] + ([f"{own:+.1f}"] if reported else [])
             + [f"{offset((end, signoff, flow, own)):+.1f}"] for end, signoff, flow, own in largest]))
    for check, figures in end_rows.items():
        header = ["endpoint", f"{check}, flow ps", "sign-off parasitics ps", "difference ps"]
        if reported is not None:
            header += ["sign-off's report ps", "difference ps"]
        rows = []
        for end, signoff, flow, own in figures:
            row = [f"``{end}``", f"{flow:+.1f}", f"{signoff:+.1f}", f"{flow - signoff:+.1f}"]
            if reported is not None:
                row += [f"{own:+.1f}", f"{flow - own:+.1f}"]
            rows.append(row)
        out.append(table(header, rows))
    with open(args.output + ".rst", "w") as file:
        file.write("\n\n".join(out) + "\n")
    print("\n\n".join(out[:4]))


if __name__ == "__main__":
    main()
