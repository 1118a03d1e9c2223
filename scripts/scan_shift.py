#!/usr/bin/python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

EXTRA_CYCLES = 64
PERIOD_NS = 10


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def connectivity(self, module):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, expression in pins.items():
                for position, bit in enumerate(reversed(module.bits(expression))):
                    loads.setdefault(find(bit), []).append((index, pin, position))
        return find, loads

    # continuations of a scan path from a net, through buffers and inverters
    def ends(self, module, find, loads, outputs, net, inverted, depth=0):
        # Repair strung 13 buffers on one routed top net between two scan flops.
        found = []
        if depth > 40:
            return found
        if net in outputs:
            found.append(("port", outputs[net], 0, inverted))
        for index, pin, position in loads.get(net, []):
            master, name, pins = module.instances[index]
            if re.match(r"SDF", master) and pin == "SI":
                found.append(("flop", index, 0, inverted))
            elif re.match(r"(BUF|HB|CKBUF)", master) and pin == "A":
                found += self.ends(module, find, loads, outputs, find(module.bits(pins["Y"])[0]), inverted, depth + 1)
            elif re.match(r"(INV|CKINV)", master) and pin == "A":
                found += self.ends(module, find, loads, outputs, find(module.bits(pins["Y"])[0]), not inverted, depth + 1)
            elif master in self.modules and pin == "scan_in":
                found.append(("block", index, position, inverted))
        return found

    def trace(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        find, loads = self.connectivity(module)
        width = module.widths.get("scan_in", (0, 0))[0] + 1
        outputs = {find(f"scan_out[{k}]"): k for k in range(width)}
        chains = {}
        for chain in range(width):
            net = find(f"scan_in[{chain}]")
            inverted = False
            length = 0
            visited = set()
            while True:
                ends = self.ends(module, find, loads, outputs, net, inverted)
                if len(ends) != 1:
                    raise ValueError(f"{name}: chain {chain} after {length} flops has {len(ends)} continuations at net {net}")
                kind, index, position, inverted = ends[0]
                if kind == "port":
                    if index != chain:
                        raise ValueError(f"{name}: chain {chain} ends at scan_out[{index}]")
                    break
                if index in visited:
                    raise ValueError(f"{name}: chain {chain} loops at {module.instances[index][1]}")
                visited.add(index)
                master, instance, pins = module.instances[index]
                if kind == "flop":
                    length += 1
                    inverted = not inverted
                    net = find(module.bits(pins["QN"])[0])
                else:
                    inner_length, inner_inverted = self.trace(master)[position]
                    length += inner_length
                    inverted ^= inner_inverted
                    net = find(list(reversed(module.bits(pins["scan_out"])))[position])
            chains[chain] = (length, inverted)
        self.chains[name] = chains
        return chains


def bench(module, chains, clocks, holds, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        high, low = module.widths.get(port, (0, 0))
        vector = f"[{high}:{low}] " if port in module.widths else ""
        if direction == "input":
            value = "1'b0" if port in clocks else holds.get(port, "'0")
            lines.append(f"  logic {vector}{port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    width = len(chains)
    lengths = ", ".join(str(chains[k][0]) for k in range(width))
    inversions = ", ".join(str(int(chains[k][1])) for k in range(width))
    lines += [
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};",
        "  bit pattern [CHAINS][CYCLES + 1];",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
    ]
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines += [
        "",
        "  initial begin",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      bit [31:0] state;",
        "      state = 32'h9e3779b9 * (k + 1);",
        "      for (int i = 0; i <= CYCLES; i++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[k][i] = state[7];",
        "      end",
        "    end",
        "",
        "    for (int k = 0; k < CHAINS; k++)",
        "      scan_in[k] = pattern[k][0];",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge " + clocks[0] + ");",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        int sent;",
        "        sent = cycle - LENGTH[k] + 1;",
        "        if (sent >= 0) begin",
        "          checked[k]++;",
        "          if (scan_out[k] !== (pattern[k][sent] ^ INVERTED[k]))",
        "            errors[k]++;",
        "        end",
        "        scan_in[k] = pattern[k][cycle + 1];",
        "      end",
        "    end",
        "",
        "    for (int k = 0; k < CHAINS; k++)",
        "      $display(\"SCAN chain %0d length %0d inverted %0d checked %0d mismatches %0d\",",
        "               k, LENGTH[k], INVERTED[k], checked[k], errors[k]);",
        "    if (errors.sum() == 0)",
        "      $display(\"SCAN PASS\");",
        "    else",
        "      $display(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="simulator command; {files} and {top} are replaced")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            netlist.read(path, modules)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL: module {args.top} not in the netlists")
        return 1
    tracer = Tracer(modules)
    try:
        chains = tracer.trace(args.top)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    if not chains:
        print(f"FAIL: {args.top} has no scan_in port")
        return 1
    for chain, (length, inverted) in chains.items():
        print(f"chain {chain}: {length} flops, scan_out {'inverted' if inverted else 'true'}, from the netlist")
        if length == 0:
            print(f"FAIL: chain {chain} holds no flop")
            return 1

    holds = dict(item.split("=", 1) for item in args.hold)
    os.makedirs(args.work, exist_ok=True)
    bench_path = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench_path, "w") as out:
        out.write(bench(modules[args.top], chains, args.clock or ["clk"], holds,
                        max(length for length, _ in chains.values()) + EXTRA_CYCLES))
    files_path = os.path.join(args.work, "files.f")
    with open(files_path, "w") as out:
        out.write("\n".join(args.models + args.netlists + [bench_path]) + "\n")

    command = args.run.format(files=files_path, top="scan_shift_tb")
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    report = [line.strip() for line in open(log_path) if line.startswith("SCAN")]
    for line in report:
        print(line)
    if status != 0 or "SCAN PASS" not in report:
        print(f"FAIL: scan shift of {args.top} (simulation exit {status}, log {log_path})")
        return 1
    print(f"PASS: {len(chains)} chains of {args.top} shift over their traced length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
