#!/usr/bin/python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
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


# Scopes of one level's cells, each pin named as a variable under the code of its net.
def cell_scopes(module, signals, present):
    codes = {name.lstrip("\\"): code for name, (code, width) in signals.items() if width == 1}
    lines = []
    pins = 0
    for master, name, connections in module.instances:
        if name in present:
            continue
        entries = []
        for pin, expression in connections.items():
            bits = module.bits(expression)
            if len(bits) == 1 and bits[0] in codes:
                entries.append(f"$var wire 1 {codes[bits[0]]} {pin} $end\n")
        if entries:
            lines.append(f"$scope module {name} $end\n")
            lines += entries
            lines.append("$upscope $end\n")
            pins += len(entries)
    return lines, pins


# The dump holds the nets of each level. The timing tool reads activity at pins alone, so every
# pin is added to the header as another name of its net, and the value changes are copied as
# they are. A $dumpoff block at the end of the window is left out.
def annotate(source, target, levels):
    with open(source) as stream:
        header = vcd.read_header(stream)
        offset = sum(len(line.encode()) for line in header.lines)
    for scope in levels:
        if scope not in header.scopes:
            raise ValueError(f"{source} has no scope {scope}")

    path = []
    text = ""
    added = {}
    with open(target, "w") as out:
        for line in header.lines:
            text += line
            if "$end" not in line:
                continue
            words = text.split()
            if words and words[0] == "$scope":
                path.append(words[2])
            elif words and words[0] == "$upscope":
                scope = ".".join(path)
                if scope in levels and scope not in added:
                    present = {key[len(scope) + 1:] for key in header.scopes if key.startswith(scope + ".")}
                    lines, added[scope] = cell_scopes(levels[scope], header.scopes[scope], present)
                    out.writelines(lines)
                path.pop()
            out.write(text)
            text = ""

    with open(source, "rb") as stream, open(target, "ab") as out:
        stream.seek(offset)
        tail = b""
        while True:
            chunk = stream.read(1 << 24)
            if not chunk:
                out.write(tail)
                break
            block = tail + chunk
            stop = block.find(b"$dumpoff")
            if stop >= 0:
                out.write(block[:stop])
                break
            out.write(block[:-16])
            tail = block[-16:]

    times = span(target)
    return header.timescale_fs, times, added


def span(path):
    first = None
    last = None
    with open(path, "rb") as stream:
        for raw in stream:
            if raw.startswith(b"#"):
                first = int(raw[1:])
                break
        stream.seek(max(0, os.path.getsize(path) - (1 << 20)))
        for raw in stream:
            if raw.startswith(b"#"):
                last = int(raw[1:])
    if first is None:
        raise ValueError(f"{path} holds no value change")
    return first, last


def view_cells(path):
    with open(path) as stream:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', stream.read(), flags=re.M))


def run_sta(sta, script, work, name):
    tcl = os.path.join(work, f"{name}.tcl")
    with open(tcl, "w") as out:
        out.write("\n".join(script) + "\nexit\n")
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log:
        status = subprocess.run([sta, "-no_init", "-exit", tcl], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"the timing tool exited {status}, log {log_path}")
    return log_path


# The wires that a block drives in its parent are known only to the parent's parasitics. Each
# block instance's own run then loads its outputs with them in place of its SDC's set_load.
def outside_loads(part, scopes, work, sta, views, module):
    path, top, spef, sdc = part
    cells = set().union(*(view_cells(library) for library in views[top]))
    instances = [name for master, name, pins in module.instances if master in cells]
    if not instances:
        raise RuntimeError(f"{top} holds no instance of {', '.join(sorted(cells))}")
    script = [f"read_liberty {file}" for file in libraries() + views[top]]
    script += [f"read_verilog {path}", f"link_design {top}", f"read_sdc {sdc}"]
    if spef != "-":
        script.append(f"read_spef {spef}")
    script += [
        f"foreach instance {{{' '.join(instances)}}} {{",
        '  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == output"] {',
        "    set net [get_nets -quiet -of_objects $pin]",
        '    if {$net ne ""} {',
        '      puts "LOAD [get_full_name $pin]"',
        "      report_net -digits 6 [get_full_name $net]",
        "    }",
        "  }",
        "}",
    ]
    log_path = run_sta(sta, script, work, f"{top}.loads")

    loads = {}
    pin = None
    for text in open(log_path):
        if text.startswith("LOAD "):
            if pin:
                raise RuntimeError(f"no capacitance of the net at {pin}, log {log_path}")
            pin = text.split()[1]
        elif pin and text.strip().startswith("Total capacitance:"):
            instance, port = pin.split("/", 1)
            loads.setdefault(instance, {})[port] = float(text.split(":")[1].split("-")[-1])
            pin = None
    if pin or set(loads) != set(instances):
        raise RuntimeError(f"no output loads of {', '.join(sorted(set(instances) - set(loads)))}, log {log_path}")
    return {f"{scope}.{instance}": ports for scope in scopes for instance, ports in loads.items()}


def measure(part, scope, dumps, work, sta, views, module, loads):
    path, top, spef, sdc = part
    script = [f"read_liberty {file}" for file in libraries() + views.get(top, [])]
    script += [f"read_verilog {path}", f"link_design {top}", f"read_sdc {sdc}"]
    if scope in loads:
        script.append("set_load 0 [all_outputs]")
        script += [f"set_load {cap:.6f} [get_ports {{{port}}}]" for port, cap in sorted(loads[scope].items())]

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
        script += [f"read_spef {spef}", 'puts "PARASITICS"', "report_parasitic_annotation -report_unannotated"]
    for name, file in dumps:
        script += [
            f'puts "POWER {name} {scope}"',
            f"read_vcd -scope {scope.replace('.', '/')} {file}",
            "report_activity_annotation",
            "report_power -digits 6",
        ]
    log_path = run_sta(sta, script, work, scope)

    results = {}
    current = None
    parasitics = None
    for text in open(log_path):
        words = text.split()
        if text.startswith("PARASITICS"):
            parasitics = {}
        elif parasitics is not None and current is None and re.match(r"Found \d+ (partially )?unannotated drivers", text):
            kind = "partial" if "partially" in text else "missing"
            parasitics[kind] = []
        elif parasitics and current is None and re.match(r" \S+\s*$", text):
            parasitics[kind].append(words[0])
        elif text.startswith("POWER "):
            current = tuple(words[1:3])
            results[current] = {}
        elif current and re.match(r"\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s", text):
            results[current][words[0]] = float(words[4])
        elif current and re.match(r"(vcd|unannotated)\s+\d+\s*$", text):
            results[current][words[0]] = int(words[1])
    for name, file in dumps:
        value = results.get((name, scope))
        if value is None or "Total" not in value or any(group not in value for group in GROUPS):
            raise RuntimeError(f"no power report for {name} at {scope}, log {log_path}")
        if "vcd" not in value or "unannotated" not in value:
            raise RuntimeError(f"no activity annotation report for {name} at {scope}, log {log_path}")
        value["annotated"] = 100.0 * value["vcd"] / max(1, value["vcd"] + value["unannotated"])
    if spef != "-" and (parasitics is None or len(parasitics) != 2):
        raise RuntimeError(f"no parasitic annotation report at {scope}, log {log_path}")

    # An output that drives nothing (the carry out of a full adder, say) has no parasitics to
    # annotate and no load to charge.
    if parasitics:
        uses = collections.Counter(module.ports)
        for master, name, pins in module.instances:
            for expression in pins.values():
                uses.update(module.bits(expression))
        for pair in module.aliases:
            uses.update(pair)
        loaded = {(name, pin) for master, name, pins in module.instances for pin, expression in pins.items()
                  if any(uses[bit] > 1 or bit.split("[")[0] in module.ports for bit in module.bits(expression))}
        for kind, drivers in parasitics.items():
            parasitics[kind] = [driver for driver in drivers if "/" not in driver or tuple(driver.rsplit("/", 1)) in loaded]
    return results, parasitics


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle run against the full-load run")
    parser.add_argument("--part", nargs=5, action="append", required=True,
                        metavar=("NETLIST", "TOP", "SPEF", "SDC", "SCOPES"),
                        help="a netlist, its module, its SPEF or -, its SDC and its instances in the dumps, comma separated")
    parser.add_argument("--view", nargs=2, action="append", default=[], metavar=("TOP", "LIBERTY"),
                        help="a timing view read with the part TOP, for blocks that it holds as macros")
    parser.add_argument("--idle", required=True, help="dump of the idle window")
    parser.add_argument("--load", required=True, help="dump of the full-load window")
    parser.add_argument("--work", required=True)
    parser.add_argument("--estimate", action="store_true", help="accept a run without parasitics as an estimate")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    levels = {}
    views = {}
    try:
        for top, library in args.view:
            if not os.path.exists(library):
                raise ValueError(f"missing {library}")
            views.setdefault(top, []).append(library)
        for path, top, spef, sdc, scopes in args.part:
            for file in (path, sdc) + ((spef,) if spef != "-" else ()):
                if not os.path.exists(file):
                    raise ValueError(f"missing {file}")
            module = netlist.read(path)[top]
            for scope in scopes.split(","):
                levels[scope] = module
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    dumps = []
    for name, source in (("idle", args.idle), ("load", args.load)):
        target = os.path.join(args.work, f"{name}.vcd")
        try:
            scale, (first, last), pins = annotate(source, target, levels)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        print(f"{name}: {source}, {first * scale / 1e6:.0f} to {last * scale / 1e6:.0f} ns, "
              f"{sum(pins.values())} cell pins named from their nets")
        dumps.append((name, target))

    loads = {}
    try:
        for path, top, spef, sdc, scopes in args.part:
            if top in views:
                scopes = scopes.split(",")
                loads.update(outside_loads((path, top, spef, sdc), scopes, args.work, args.sta, views, levels[scopes[0]]))
        blocks = set().union(*(view_cells(library) for library in sum(views.values(), [])))
        for path, top, spef, sdc, scopes in args.part:
            unloaded = [scope for scope in scopes.split(",") if top in blocks and scope not in loads]
            if unloaded:
                raise RuntimeError(f"no parent holds {', '.join(unloaded)}")
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1
    for scope, ports in sorted(loads.items()):
        print(f"{scope}: {len(ports)} outputs loaded from the parent's parasitics, "
              f"{min(ports.values()):.2f} to {max(ports.values()):.2f}, mean {sum(ports.values()) / len(ports):.2f} fF")

    # one session of the timing tool for each instance, several at a time
    tasks = [((path, top, spef, sdc), scope) for path, top, spef, sdc, scopes in args.part for scope in scopes.split(",")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(measure, part, scope, dumps, args.work, args.sta, views, levels[scope], loads)
                   for part, scope in tasks]
        try:
            reports = [future.result() for future in futures]
        except RuntimeError as error:
            print(f"FAIL: {error}")
            return 1

    totals = {"idle": 0.0, "load": 0.0}
    missing_parasitics = sorted({top for path, top, spef, sdc, scopes in args.part if spef == "-"})
    low_annotation = []
    unannotated_nets = []
    print(f"{'part':<12} {'instance':<32} {'idle mW':>10} {'load mW':>10} {'macros, load mW':>16}")
    for ((path, top, spef, sdc), scope), (results, parasitics) in zip(tasks, reports):
        if parasitics and (parasitics["missing"] or parasitics["partial"]):
            unannotated_nets.append(f"{scope} {len(parasitics['missing'])} drivers without and "
                                    f"{len(parasitics['partial'])} partly without (first {(parasitics['missing'] + parasitics['partial'])[0]})")
        cells = {}
        for name in ("idle", "load"):
            report = results[(name, scope)]
            cells[name] = report["Total"] - report["Macro"] - report["Pad"]
            totals[name] += cells[name]
            if report["annotated"] < MIN_ANNOTATED_PCT:
                low_annotation.append(f"{scope} {name} {report['annotated']:.1f}%")
        macro = results[("load", scope)]["Macro"]
        print(f"{top:<12} {scope:<32} {cells['idle'] * 1e3:>10.4f} {cells['load'] * 1e3:>10.4f} {macro * 1e3:>16.4f}")

    print("standard cells only: the Macro and Pad groups of the power report are left out")
    print("typical corner (TT libraries of every threshold flavour), parasitics as each part's SPEF gives them")
    if totals["load"] <= 0.0:
        print("FAIL: no full-load power")
        return 1
    ratio = 100.0 * totals["idle"] / totals["load"]
    print(f"idle {totals['idle'] * 1e3:.4f} mW, full load {totals['load'] * 1e3:.4f} mW, ratio {ratio:.2f}%, limit {args.limit:g}%")

    estimate = False
    if missing_parasitics:
        print("no parasitics for " + ", ".join(missing_parasitics) + ": wire loads are not counted, the figure is an estimate")
        estimate = True
    if unannotated_nets:
        print("parasitics missing: " + ", ".join(unannotated_nets) + ": the figure is an estimate")
        estimate = True
    if low_annotation:
        print(f"activity below {MIN_ANNOTATED_PCT:g}% of pins: " + ", ".join(low_annotation) + ": the figure is an estimate")
        estimate = True
    if ratio > args.limit:
        print(f"FAIL: idle standard-cell power is {ratio:.2f}% of full load")
        return 1
    if estimate and not args.estimate:
        print("FAIL: parasitics or activity incomplete; --estimate accepts the figure as an estimate")
        return 1
    print(f"{'PASS (estimate)' if estimate else 'PASS'}: idle standard-cell power is {ratio:.2f}% of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
