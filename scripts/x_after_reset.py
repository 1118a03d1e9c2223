#!/usr/bin/python3
import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "x_after_reset_tb.sv")
BENCH_TOPS = {"l2_slice": "x_after_reset_slice_tb", "sumatra_l2": "x_after_reset_top_tb"}
RTL_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]


def main():
    parser = argparse.ArgumentParser(description="no control output unknown after a minimum-length reset from X")
    parser.add_argument("--level", required=True, choices=sorted(BENCH_TOPS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="simulator command; {files} and {top} are replaced")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models for netlists")
    parser.add_argument("--netlist", action="append", default=[], dest="netlists",
                        help="netlist of the level or of a block below it; RTL when none")
    args = parser.parse_args()

    if args.netlists:
        sources = args.models + args.netlists
        view = "netlist " + " ".join(args.netlists)
    else:
        design = json.load(open(os.path.join(ROOT, "designs", f"{args.level}.json")))
        sources = [os.path.join(ROOT, path) for path in RTL_MODELS + design["files"]]
        view = "RTL"
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        print("FAIL: missing " + " ".join(missing))
        return 1

    os.makedirs(args.work, exist_ok=True)
    files_path = os.path.join(args.work, "files.f")
    with open(files_path, "w") as out:
        out.write("\n".join(sources + [BENCH]) + "\n")
    command = args.run.format(files=files_path, top=BENCH_TOPS[args.level])
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode

    report = [line.strip() for line in open(log_path) if line.startswith("XCHECK")]
    for line in report:
        print(line)
    print(f"view: {view}")
    if status != 0 or "XCHECK PASS" not in report:
        print(f"FAIL: {args.level} (simulation exit {status}, log {log_path})")
        return 1
    print(f"PASS: {args.level}, no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
