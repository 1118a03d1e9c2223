#!/usr/bin/python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vcd

LIMIT = 1.25
MULTI_BEAT = {1, 2}


def find_parts(header):
    macros = []
    slices = []
    for scope, signals in header.scopes.items():
        if {"clk", "ce_in", "addr_in"} <= signals.keys() and signals["addr_in"][1] == 8:
            macros.append(scope)
        if {"clk", "req_valid", "req_ready", "req_opcode"} <= signals.keys():
            slices.append(scope)

    # a slice is the innermost request port above a data macro; a probe scope counts for its parent
    owner = {}
    for macro in macros:
        above = [scope for scope in slices if macro.startswith(parent(scope) + ".")]
        if not above:
            raise ValueError(f"data macro {macro} lies under no slice port")
        owner[macro] = max(above, key=len)
    return sorted(set(owner.values())), owner


def parent(scope):
    return scope.rsplit(".", 1)[0] if "." in scope else scope


def scalar(value):
    return value[-1] if value else "x"


def count(path):
    with open(path) as stream:
        header = vcd.read_header(stream)
        slices, owner = find_parts(header)
        if not owner:
            raise ValueError("no 256x128 data macro with clk, ce_in and addr_in in the dump")

        # every signal of interest by its code; one code may serve several scopes
        watched = {}
        clocks = {}
        for scope in slices:
            signals = header.scopes[scope]
            clocks.setdefault(signals["clk"][0], []).append(("slice", scope))
            for name in ("req_valid", "req_ready", "req_opcode"):
                watched[signals[name][0]] = "x"
        for macro in owner:
            signals = header.scopes[macro]
            clocks.setdefault(signals["clk"][0], []).append(("macro", macro))
            for name in ("ce_in", "addr_in"):
                watched[signals[name][0]] = "x"
        values = dict(watched)
        for code in clocks:
            values[code] = "x"

        enables = {scope: 0 for scope in slices}
        unknown = {scope: 0 for scope in slices}
        accesses = {scope: 0 for scope in slices}
        beats = {scope: 0 for scope in slices}
        macros_of = {scope: [macro for macro in owner if owner[macro] == scope] for scope in slices}
        for time, step in vcd.changes(stream):
            rising = [code for code, value in step if code in clocks and values[code] == "0" and scalar(value) == "1"]

            # values before the edge are the ones that the flops see
            for code in rising:
                for kind, scope in clocks[code]:
                    signals = header.scopes[scope]
                    if kind == "slice":
                        valid = scalar(values[signals["req_valid"][0]])
                        ready = scalar(values[signals["req_ready"][0]])
                        if valid == "1" and ready == "1":
                            opcode = values[signals["req_opcode"][0]]
                            multi = all(bit in "01" for bit in opcode) and int(opcode, 2) in MULTI_BEAT
                            if not multi or beats[scope] == 0:
                                accesses[scope] += 1
                            beats[scope] = (beats[scope] + 1) % 4 if multi else 0
                    else:
                        enable = scalar(values[signals["ce_in"][0]])
                        address = values[signals["addr_in"][0]].rjust(8, "0")
                        slice_scope = owner[scope]
                        if enable == "1" and address[-2:] == "00":
                            enables[slice_scope] += 1
                        elif enable == "1" and not all(bit in "01" for bit in address[-2:]):
                            unknown[slice_scope] += 1
                        elif enable not in "01" and accesses[slice_scope]:
                            unknown[slice_scope] += 1
            for code, value in step:
                if code in values:
                    values[code] = value

    rows = []
    for scope in slices:
        name = parent(scope) if scope.endswith(".u_access_probe") else scope
        rows.append((name, len(macros_of[scope]), accesses[scope], enables[scope]))
    return rows, sum(unknown.values())


# one dump per run, named LABEL=PATH or by the file's own name
def label_of(argument):
    if "=" in argument:
        label, path = argument.split("=", 1)
        return label, path
    return os.path.splitext(os.path.basename(argument))[0], argument


def judge(label, path, limit, held=True):
    try:
        rows, unknown = count(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return None
    print(f"{label}: {path}")
    print(f"{'slice':<40} {'macros':>6} {'accesses':>9} {'enables':>8} {'per access':>10}")
    ratios = []
    for name, macros, accesses, enables in rows:
        ratio = enables / accesses if accesses else float("nan")
        ratios.append((ratio, name))
        print(f"{name:<40} {macros:>6} {accesses:>9} {enables:>8} {ratio:>10.3f}")
    total_accesses = sum(row[2] for row in rows)
    total_enables = sum(row[3] for row in rows)
    if unknown:
        print(f"FAIL {label}: {unknown} macro edges with an unknown enable or row after the first access")
        return None
    if total_accesses == 0 or any(row[2] == 0 for row in rows):
        print(f"FAIL {label}: a slice with no accepted request in the dump")
        return None
    ratio = total_enables / total_accesses
    worst = max(ratios)
    over = [(value, name) for value, name in ratios if value > limit]

    # a further stream over the limit is printed as OVER, so that it shows without failing the check
    mark = "FAIL" if held else "OVER"
    for value, name in over:
        print(f"{mark} {label}: slice {name} {value:.3f} per access, limit {limit:g}")
    if held:
        verdict = "PASS" if ratio <= limit and not over else "FAIL"
    else:
        verdict = "OVER" if ratio > limit or over else "UNDER"
    print(f"{verdict} {label}: {total_enables} enables at beat 0 over {total_accesses} accesses = {ratio:.3f} per access, "
          f"slices {min(ratios)[0]:.3f} to {worst[0]:.3f}, limit {limit:g}" + ("" if held else " (reported, not held)"))
    return ratio, worst


def main():
    parser = argparse.ArgumentParser(description="data-macro enables at beat 0 per accepted request, one dump per run")
    parser.add_argument("vcd", nargs="+", help="PATH or LABEL=PATH, held to the limit")
    parser.add_argument("--beside", action="append", default=[], metavar="LABEL=PATH",
                        help="a run of a further stream, counted and reported but not held to the limit")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    results = []
    for argument in args.vcd:
        label, path = label_of(argument)
        results.append((label, judge(label, path, args.limit)))
    further = []
    for argument in args.beside:
        label, path = label_of(argument)
        further.append((label, judge(label, path, args.limit, held=False)))

    failed = [label for label, result in results + further if result is None]
    if failed:
        print(f"FAIL: {len(failed)} of {len(results) + len(further)} runs could not be counted ({', '.join(failed)})")
        return 1
    beside = ""
    if further:
        listed = ", ".join(f"{label} {ratio:.3f} (worst slice {worst:.3f})" for label, (ratio, (worst, _)) in further)
        over = [label for label, (ratio, (worst, _)) in further if ratio > args.limit or worst > args.limit]
        print(f"further streams, reported and not held to {args.limit:g}: {listed}")
        beside = (f"; further streams not held, {len(over)} of {len(further)} over the limit"
                  + (f" ({', '.join(over)})" if over else ""))
    worst_label, (worst_ratio, _) = max(results, key=lambda item: item[1][0])
    slice_label, (_, (slice_ratio, slice_name)) = max(results, key=lambda item: item[1][1][0])
    verdict = "PASS" if worst_ratio <= args.limit and slice_ratio <= args.limit else "FAIL"
    print(f"{verdict}: worst of {len(results)} runs {worst_ratio:.3f} per access ({worst_label}), "
          f"worst slice {slice_ratio:.3f} ({slice_name}, {slice_label}), limit {args.limit:g}{beside}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
