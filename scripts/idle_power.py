#!/usr/bin/python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vcd

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
PLATFORM = "/opt/orfs/flow/platforms/asap7"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


def libraries():
    nldm = f"{PLATFORM}/lib/NLDM"
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files.append(f"{nldm}/asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
        for family, date in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122")):
            files.append(f"{nldm}/asap7sc7p5t_{family}_{flavour}_TT_nldm_{date}.lib.gz")
    files += [f"{nldm}/fakeram_256x128.lib", f"{nldm}/fakeram7_64x256.lib"]
    return files


# Writes the window [start, end] in ns of a dump once for each scope, with only that scope's
# signals and with the values at its start as the first step. Lines of $dumpoff blocks are dropped.
def split(source, targets, window):
    with open(source) as stream:
        header = vcd.read_header(stream)
        scale = 1e6 / header.timescale_fs
        start = int(window[0] * scale) if window else 0
        end = int(window[1] * scale) if window else None
        outputs = {}
        for scope, target in targets.items():
            lines, codes = vcd.subtree_header(header, scope)
            if not codes:
                raise ValueError(f"{source} has no signal under {scope}")
            out = open(target, "w")
            out.writelines(lines)
            for code in codes:
                outputs.setdefault(code, []).append(out)
        files = {id(out): out for destinations in outputs.values() for out in destinations}

        values = {}
        opened = False
        skipping = False
        time = 0
        closed = False
        for raw in stream:
            first = raw[:1]
            if first == "#":
                time = int(raw[1:])
                if end is not None and time > end:
                    closed = True
                    break
                if not opened and time >= start:
                    for out in files.values():
                        out.write(f"#{start}\n$dumpvars\n")
                    for code, value in values.items():
                        for out in outputs.get(code, []):
                            out.write(value)
                    for out in files.values():
                        out.write("$end\n")
                    opened = True
                if opened and time > start:
                    for out in files.values():
                        out.write(raw)
                continue
            if first == "$":
                if raw.startswith("$dumpoff"):
                    skipping = True
                elif raw.startswith("$end"):
                    skipping = False
                continue
            if skipping or not raw.strip():
                continue
            code = raw.split()[1] if first in "bBrR" else raw[1:].strip()
            if opened:
                for out in outputs.get(code, []):
                    out.write(raw)
            else:
                values[code] = raw
        if not opened:
            raise ValueError(f"{source} ends at {time}, before the window opens")
        if end is not None and not closed and time < end:
            raise ValueError(f"{source} ends at {time}, before the window closes at {end}")
        for out in files.values():
            out.write(f"#{end if end is not None else time}\n")
            out.close()


def measure(part, dumps, work, sta):
    netlist, top, spef, sdc, scopes = part
    script = [f"read_liberty {path}" for path in libraries()]
    script += [f"read_verilog {netlist}", f"link_design {top}", f"read_sdc {sdc}"]

    # The clocks become virtual ones of the same period. Otherwise every pin of a clock network
    # takes the full clock rate, even where the dump shows a gated or stopped clock.
    script += [
        "foreach clock [get_clocks *] {",
        "  set name [get_full_name $clock]",
        "  set period [get_property $clock period]",
        "  delete_clock $clock",
        "  create_clock -name $name -period $period",
        "}",
    ]
    if spef != "-":
        script.append(f"read_spef {spef}")
    for name, files in dumps:
        for scope in scopes:
            script += [
                f'puts "POWER {name} {scope}"',
                f"read_vcd -scope {scope.replace('.', '/')} {files[scope]}",
                "report_activity_annotation",
                "report_power -digits 6",
            ]
    tcl = os.path.join(work, f"{top}.tcl")
    with open(tcl, "w") as out:
        out.write("\n".join(script) + "\nexit\n")
    log_path = os.path.join(work, f"{top}.log")
    with open(log_path, "w") as log:
        status = subprocess.run([sta, "-no_init", "-exit", tcl], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"the timing tool exited {status}, log {log_path}")

    results = {}
    current = None
    for text in open(log_path):
        if text.startswith("POWER "):
            current = tuple(text.split()[1:3])
            results[current] = {}
        elif current and re.match(r"\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s", text):
            words = text.split()
            results[current][words[0]] = float(words[4])
        elif current and re.match(r"(vcd|unannotated)\s+\d+\s*$", text):
            words = text.split()
            results[current][words[0]] = int(words[1])
    for key, value in results.items():
        if "Total" not in value or any(group not in value for group in GROUPS):
            raise RuntimeError(f"no power report for {key[0]} at {key[1]}, log {log_path}")
        if "vcd" not in value or "unannotated" not in value:
            raise RuntimeError(f"no activity annotation report for {key[0]} at {key[1]}, log {log_path}")
        value["annotated"] = 100.0 * value["vcd"] / max(1, value["vcd"] + value["unannotated"])
    return results


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle run against the full-load run")
    parser.add_argument("--part", nargs=5, action="append", required=True,
                        metavar=("NETLIST", "TOP", "SPEF", "SDC", "SCOPES"),
                        help="a netlist, its module, its SPEF or -, its SDC and its instances in the dumps, comma separated")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--load", required=True)
    parser.add_argument("--idle-window", help="FROM:TO in ns")
    parser.add_argument("--load-window", help="FROM:TO in ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--estimate", action="store_true", help="accept a run without parasitics as an estimate")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    scopes = [scope for part in args.part for scope in part[4].split(",")]
    dumps = []
    for name, path, window in (("idle", args.idle, args.idle_window), ("load", args.load, args.load_window)):
        span = tuple(float(value) for value in window.split(":")) if window else None
        files = {scope: os.path.join(args.work, f"{name}.{scope}.vcd") for scope in scopes}
        try:
            split(path, files, span)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        print(f"{name}: {path}, window {window + ' ns' if window else 'whole run'}")
        dumps.append((name, files))

    totals = {"idle": 0.0, "load": 0.0}
    missing_parasitics = []
    low_annotation = []
    print(f"{'part':<24} {'instance':<32} {'idle mW':>10} {'load mW':>10} {'macros, load mW':>16}")
    for part in args.part:
        netlist, top, spef, sdc, scopes = part
        part = (netlist, top, spef, sdc, scopes.split(","))
        if spef == "-":
            missing_parasitics.append(top)
        try:
            results = measure(part, dumps, args.work, args.sta)
        except RuntimeError as error:
            print(f"FAIL: {error}")
            return 1
        for scope in part[4]:
            cells = {}
            for name in ("idle", "load"):
                report = results[(name, scope)]
                cells[name] = report["Total"] - report["Macro"] - report["Pad"]
                totals[name] += cells[name]
                if report.get("annotated", 0.0) < MIN_ANNOTATED_PCT:
                    low_annotation.append(f"{scope} {name} {report.get('annotated', 0.0):.1f}%")
            macro = results[("load", scope)]["Macro"]
            print(f"{top:<24} {scope:<32} {cells['idle'] * 1e3:>10.4f} {cells['load'] * 1e3:>10.4f} {macro * 1e3:>16.4f}")

    print("standard cells only: the Macro and Pad groups of the power report are left out")
    if totals["load"] <= 0.0:
        print("FAIL: no full-load power")
        return 1
    ratio = 100.0 * totals["idle"] / totals["load"]
    print(f"idle {totals['idle'] * 1e3:.4f} mW, full load {totals['load'] * 1e3:.4f} mW, ratio {ratio:.2f}%, limit {args.limit:g}%")

    estimate = False
    if missing_parasitics:
        print("no parasitics for " + ", ".join(missing_parasitics) + ": wire loads are not counted, the figure is an estimate")
        estimate = True
    if low_annotation:
        print(f"activity below {MIN_ANNOTATED_PCT:g}% of pins: " + ", ".join(low_annotation) + ": the figure is an estimate")
        estimate = True
    if ratio > args.limit:
        print(f"FAIL: idle standard-cell power is {ratio:.2f}% of full load")
        return 1
    if estimate and not args.estimate:
        print("FAIL: no parasitics or incomplete activity; --estimate accepts the figure as an estimate")
        return 1
    print(f"{'PASS (estimate)' if estimate else 'PASS'}: idle standard-cell power is {ratio:.2f}% of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
