#!/usr/bin/python3
import argparse
import glob
import gzip
import heapq
import itertools
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

X = 2
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'bx": X, "1'bX": X, "1'bz": X, "1'bZ": X}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*$")
SUPPLIES = {"VDD", "VSS"}
FIRST_STAGE = r"(^|\.)u_\w*sync\.stage1\b"


class Unjudged(Exception):
    pass


# liberty

def liberty_tokens(line):
    return re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', line)


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


# Only the groups that carry pin directions and cell functions are kept. Every other group is
# skipped by counting its braces, which keeps a read of the kit's libraries to a few seconds.
KEPT = {(): {"library"}, ("library",): {"cell"}, ("library", "cell"): {"pin", "pg_pin", "bus", "ff", "latch", "statetable"},
        ("library", "cell", "bus"): {"pin"}}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    skip = 0
    pending = ""
    statement = []
    with opener(path, "rt") as text:
        for raw in text:
            if skip:
                skip += raw.count("{") - raw.count("}")
                continue
            line = pending + raw
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line, flags=re.S)
                if "/*" in line:
                    pending = line
                    continue
            if line.count('"') % 2:
                pending = line.rstrip().rstrip("\\") + " "
                continue
            pending = ""
            line = line.rstrip()
            if line.endswith("\\"):
                line = line[:-1]
            tokens = liberty_tokens(line)
            for token in tokens:
                if skip:
                    skip += {"{": 1, "}": -1}.get(token, 0)
                    continue
                if token == "{":
                    kind = statement[0] if statement else ""
                    args = [unquote(word) for word in statement[2:-1] if word != ","]
                    statement = []
                    context = tuple(group["kind"] for group in stack)
                    if kind in KEPT.get(context, set()):
                        group = {"kind": kind, "args": args, "attributes": {}, "groups": []}
                        if stack:
                            stack[-1]["groups"].append(group)
                        stack.append(group)
                    else:
                        skip = 1
                elif token == ";":
                    if len(statement) >= 3 and statement[1] == ":" and stack:
                        stack[-1]["attributes"][statement[0]] = unquote(" ".join(statement[2:]))
                    statement = []
                elif token == "}":
                    statement = []
                    if not stack:
                        raise Unjudged(f"{path}: unbalanced braces")
                    group = stack.pop()
                    if group["kind"] == "cell" and group["args"]:
                        name = group["args"][0]
                        if name not in cells:
                            cells[name] = (path, group)
                else:
                    statement.append(token)
    if stack or skip:
        raise Unjudged(f"{path}: ends inside a group")


# boolean functions, as truth tables over their arguments

class Function:
    def __init__(self, arguments, table):
        self.arguments = tuple(arguments)
        self.table = table
        self.memo = {}

    # The value is exact over every completion of the unknown arguments. The tainted arguments
    # are those that the source moves, and the output is sensitive to them when changing them
    # changes it for some completion of the untainted unknowns.
    def judge(self, values, tainted):
        key = (values, tainted)
        if key not in self.memo:
            fixed = sum(1 << i for i, value in enumerate(values) if value == 1)
            unknown = [i for i, value in enumerate(values) if value == X]
            seen = {self.table[fixed | sum(bit << i for i, bit in zip(unknown, bits))]
                    for bits in itertools.product((0, 1), repeat=len(unknown))}
            sensitive = False
            if tainted:
                moving = [i for i in range(len(values)) if tainted >> i & 1]
                free = [i for i in unknown if not tainted >> i & 1]
                held = fixed & ~tainted
                for free_bits in itertools.product((0, 1), repeat=len(free)):
                    index = held | sum(bit << i for i, bit in zip(free, free_bits))
                    outcomes = {self.table[index | sum(bit << i for i, bit in zip(moving, bits))]
                                for bits in itertools.product((0, 1), repeat=len(moving))}
                    if len(outcomes) > 1:
                        sensitive = True
                        break
            self.memo[key] = (seen.pop() if len(seen) == 1 else X, sensitive)
        return self.memo[key]


def parse_expression(text, known):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Unjudged(f"function does not parse: {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise Unjudged(f"function does not parse: {text}")
        if token == "!":
            take()
            operand = primary()
            return lambda env: 1 - operand(env)
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise Unjudged(f"function does not parse: {text}")
            node = inner
        elif token in ("0", "1"):
            take()
            constant = int(token)
            node = lambda env: constant
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in known:
                raise Unjudged(f"function names an unknown pin {token}: {text}")
            node = lambda env, name=token: env[name]
        else:
            raise Unjudged(f"function does not parse: {text}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda env: 1 - inner(env))(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = (lambda a, b: lambda env: a(env) ^ b(env))(node, right)
        return node

    # a space between two operands is an and
    def conjunction():
        node = exclusive()
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            node = (lambda a, b: lambda env: a(env) & b(env))(node, right)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            right = conjunction()
            node = (lambda a, b: lambda env: a(env) | b(env))(node, right)
        return node

    tree = disjunction()
    if position != len(tokens):
        raise Unjudged(f"function does not parse: {text}")
    names = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token) and token not in names:
            names.append(token)
    return tree, names


def tabulate(tree, names):
    table = []
    for index in range(1 << len(names)):
        env = {name: index >> i & 1 for i, name in enumerate(names)}
        table.append(tree(env))
    return Function(names, table)


def compile_function(text, known):
    tree, names = parse_expression(text, known)
    return tabulate(tree, names)


# cell kinds

class CellKind:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.power = set()
        self.kind = None
        self.functions = {}
        self.data = None
        self.clocks = set()
        self.clear = None
        self.preset = None
        self.states = None
        self.both = ("L", "L")


def pin_groups(cell):
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for name in group["args"]:
                yield name, group["attributes"]
        elif group["kind"] == "bus":
            direction = group["attributes"].get("direction")
            for name in group["args"]:
                yield name, dict(group["attributes"], direction=direction)
            for inner in group["groups"]:
                if inner["kind"] == "pin":
                    for name in inner["args"]:
                        yield re.sub(r"\[.*", "", name), dict(inner["attributes"], direction=inner["attributes"].get("direction", direction))


def statetable_function(cell, kind, group):
    inputs = group["args"][0].split()
    table = group["attributes"].get("table")
    if not table:
        raise Unjudged(f"{kind.name}: statetable without a table")
    rows = []
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise Unjudged(f"{kind.name}: statetable row does not parse: {row.strip()}")
        rows.append(fields)
    transparent = [row for row in rows if row[2] in (["L"], ["H"])]
    if not transparent:
        raise Unjudged(f"{kind.name}: statetable never passes its data")
    clocks = [name for i, name in enumerate(inputs) if len({row[0][i] for row in transparent}) == 1
              and transparent[0][0][i] in ("L", "H")]
    gate_clock = [name for name, attributes in pin_groups(cell) if attributes.get("clock_gate_clock_pin") == "true"]
    if len(clocks) != 1 or (gate_clock and gate_clock != clocks) or any(row[1] != ["-"] for row in transparent):
        raise Unjudged(f"{kind.name}: statetable is not a clock gate's latch")
    clock = clocks[0]
    data = [name for name in inputs if name != clock]
    table_values = []
    for index in range(1 << len(data)):
        assignment = {name: "H" if index >> i & 1 else "L" for i, name in enumerate(data)}
        found = {row[2][0] for row in transparent
                 if all(row[0][i] in ("-", assignment[name]) for i, name in enumerate(inputs) if name != clock)}
        if len(found) != 1:
            raise Unjudged(f"{kind.name}: statetable gives no single value for {assignment}")
        table_values.append(1 if found.pop() == "H" else 0)
    kind.data = Function(data, table_values)
    kind.clocks = {clock}


def cell_kind(name, path, cell):
    kind = CellKind(name)
    kind.power = {name for group in cell["groups"] if group["kind"] == "pg_pin" for name in group["args"]}
    for pin, attributes in pin_groups(cell):
        direction = attributes.get("direction")
        if direction == "input":
            kind.inputs.add(pin)
        elif direction in ("output", "inout"):
            kind.outputs.add(pin)
    sequential = [group for group in cell["groups"] if group["kind"] in ("ff", "latch")]
    tables = [group for group in cell["groups"] if group["kind"] == "statetable"]
    outputs = {pin: attributes for pin, attributes in pin_groups(cell) if pin in kind.outputs}
    try:
        if sequential:
            group = sequential[0]
            if len(sequential) > 1 or len(group["args"]) != 2:
                raise Unjudged(f"{name}: more than one storage group")
            attributes = group["attributes"]
            kind.states = tuple(group["args"])
            known = kind.inputs
            if group["kind"] == "ff":
                kind.kind = "flop"
                kind.data = compile_function(attributes["next_state"], known)
                kind.clocks = set(compile_function(attributes["clocked_on"], known).arguments)
            else:
                kind.kind = "latch"
                kind.data = compile_function(attributes["data_in"], known)
                kind.clocks = set(compile_function(attributes["enable"], known).arguments)
            if "clear" in attributes:
                kind.clear = compile_function(attributes["clear"], known)
            if "preset" in attributes:
                kind.preset = compile_function(attributes["preset"], known)
            kind.both = (attributes.get("clear_preset_var1", "X"), attributes.get("clear_preset_var2", "X"))
            for pin, pin_attributes in outputs.items():
                if "function" not in pin_attributes:
                    raise Unjudged(f"{name}: output {pin} has no function")
                kind.functions[pin] = compile_function(pin_attributes["function"], set(kind.states))
        elif tables:
            if "clock_gating_integrated_cell" not in cell["attributes"] or len(tables) != 1:
                raise Unjudged(f"{name}: a statetable outside a clock gate")
            kind.kind = "gate"
            statetable_function(cell, kind, tables[0])
        elif outputs and all("function" not in attributes and "state_function" not in attributes
                             for attributes in outputs.values()):
            kind.kind = "blackbox"
        elif outputs:
            kind.kind = "comb"
            for pin, attributes in outputs.items():
                if "function" not in attributes:
                    raise Unjudged(f"{name}: output {pin} has no function")
                kind.functions[pin] = compile_function(attributes["function"], kind.inputs)
        else:
            kind.kind = "physical"
    except KeyError as missing:
        raise Unjudged(f"{name}: {path}: no {missing.args[0]} in its storage group")
    return kind


# netlist, flattened from the top

class Design:
    def __init__(self):
        self.parent = []
        self.names = []
        self.index = {}
        self.cells = []

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.parent)
            self.parent.append(len(self.parent))
            self.names.append(name)
        return self.index[name]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if self.names[a] in CONSTANTS:
                a, b = b, a
            self.parent[a] = b


def flatten(modules, top, design, stubs):
    def walk(module, prefix, binding):
        def net(bit):
            if bit in CONSTANTS:
                return design.net(bit)
            if bit in binding:
                return binding[bit]
            return design.net(prefix + bit)

        for left, right in module.aliases:
            design.join(net(left), net(right))
        for master, name, pins in module.instances:
            path = prefix + name
            connections = {pin: [net(bit) for bit in reversed(module.bits(expression))] for pin, expression in pins.items()}
            inner = modules.get(master)
            if inner is not None and (inner.instances or inner.aliases):
                inner_binding = {}
                for pin, nets in connections.items():
                    if pin not in inner.directions:
                        raise Unjudged(f"{path}: {master} has no port {pin}")
                    for bit, target in zip(reversed(inner.bits(pin)), nets):
                        inner_binding[bit] = target
                walk(inner, path + ".", inner_binding)
            else:
                if inner is not None:
                    stubs[master] = inner
                design.cells.append((master, path, connections))

    module = modules[top]
    binding = {}
    ports = {}
    for port in module.ports:
        bits = list(reversed(module.bits(port)))
        for bit in bits:
            binding[bit] = design.net(bit)
        ports[port] = (module.directions.get(port), bits)
    walk(module, "", binding)
    return ports


def module_path(path):
    return path.rsplit(".", 1)[0] if "." in path else "(top)"


# evaluation

class Check:
    def __init__(self, design, kinds, ports, holds):
        self.design = design
        find = design.find
        self.cells = []
        for master, path, connections in design.cells:
            kind = kinds[master]
            self.cells.append((kind, path, {pin: [find(net) for net in nets] for pin, nets in connections.items()
                                            if pin not in kind.power}))
        self.driver = {}
        self.loads = {}
        self.port_bits = {}
        problems = []
        for port, (direction, bits) in ports.items():
            nets = [find(design.net(bit)) for bit in bits]
            self.port_bits[port] = (direction, bits, nets)
            if direction in ("input", "inout"):
                for bit, net in zip(bits, nets):
                    self.driver[net] = ("port", bit)
        for index, (kind, path, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if pin not in kind.outputs:
                        self.loads.setdefault(net, []).append((index, pin, position))
                    elif design.names[net] in CONSTANTS:
                        problems.append(f"{path}/{pin} drives a constant")
                    elif net in self.driver:
                        problems.append(f"net {design.names[net]} has two drivers, {path}/{pin} and {self.describe(net)}")
                    else:
                        self.driver[net] = (index, pin)
        if problems:
            more = f" and {len(problems) - 5} more" if len(problems) > 5 else ""
            raise Unjudged("; ".join(problems[:5]) + more)

        # constants, mode inputs and tie cells
        self.base = [X] * len(design.parent)
        for name, value in CONSTANTS.items():
            if name in design.index:
                self.base[find(design.index[name])] = value
        for port, value in holds.items():
            if port not in self.port_bits or self.port_bits[port][0] != "input":
                raise Unjudged(f"no input port {port} to hold")
            for net in self.port_bits[port][2]:
                self.base[net] = value
        self.order = self.topological()
        for index in self.order:
            for net, value, sensitive in self.evaluate(index, self.base.__getitem__, ()):
                self.base[net] = value

    def describe(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "nothing"
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.cells[driver[0]][1]}/{driver[1]}"

    def combinational(self, net):
        driver = self.driver.get(net)
        return driver is not None and driver[0] != "port" and self.cells[driver[0]][0].kind == "comb"

    def topological(self):
        waiting = {}
        ready = []
        for index, (kind, path, pins) in enumerate(self.cells):
            if kind.kind == "comb":
                waiting[index] = sum(1 for pin, nets in pins.items() if pin not in kind.outputs
                                     for net in nets if self.combinational(net))
                if not waiting[index]:
                    ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            kind, path, pins = self.cells[index]
            for pin in kind.outputs:
                for net in pins.get(pin, []):
                    for load, load_pin, position in self.loads.get(net, []):
                        if load in waiting:
                            waiting[load] -= 1
                            if not waiting[load]:
                                ready.append(load)
        if len(order) != len(waiting):
            looped = sorted(self.cells[index][1] for index, left in waiting.items() if left)
            raise Unjudged(f"combinational loop through {len(looped)} cells, for example {', '.join(looped[:3])}")
        self.rank = {index: rank for rank, index in enumerate(order)}
        return order

    def pin_state(self, pins, function, value_of, tainted):
        values = []
        mask = 0
        for i, name in enumerate(function.arguments):
            nets = pins.get(name)
            if not nets:
                values.append(X)
                continue
            values.append(value_of(nets[0]))
            if nets[0] in tainted:
                mask |= 1 << i
        return function.judge(tuple(values), mask)

    def evaluate(self, index, value_of, tainted):
        kind, path, pins = self.cells[index]
        results = []
        for pin, function in kind.functions.items():
            value, sensitive = self.pin_state(pins, function, value_of, tainted)
            for net in pins.get(pin, []):
                results.append((net, value, sensitive))
        return results

    # one source asserted alone
    def run(self, source_nets, first_stage):
        changed = dict(source_nets)
        tainted = set(source_nets)
        reach = set(source_nets)
        value_of = lambda net: changed.get(net, self.base[net])
        queue = []
        queued = set()
        sinks = set()

        def push_loads(net):
            for index, pin, position in self.loads.get(net, []):
                if self.cells[index][0].kind == "comb":
                    if index not in queued:
                        queued.add(index)
                        heapq.heappush(queue, (self.rank[index], index))
                else:
                    sinks.add(index)

        for net in source_nets:
            push_loads(net)
        while queue:
            rank, index = heapq.heappop(queue)
            for net, value, sensitive in self.evaluate(index, value_of, tainted):
                reach.add(net)
                if sensitive:
                    tainted.add(net)
                changed[net] = value
                push_loads(net)

        result = {key: [] for key in ("fanout", "reset", "allowed", "masked", "findings", "blackbox", "cleared",
                                      "clock", "outputs")}
        for port, (direction, bits, nets) in self.port_bits.items():
            if direction in ("output", "inout") and any(net in tainted for net in nets):
                result["outputs"].append(port)
        for index in sorted(sinks, key=lambda i: self.cells[i][1]):
            kind, path, pins = self.cells[index]
            if kind.kind == "blackbox":
                for pin, nets in sorted(pins.items()):
                    if pin in kind.outputs:
                        continue
                    for position, net in enumerate(nets):
                        if net in tainted and value_of(net) == X:
                            result["blackbox"].append(pin if len(nets) == 1 else f"{pin}[{position}]")
                            result["blackbox"][-1] = f"{path}/{result['blackbox'][-1]}"
                continue
            touched = {pin for pin, nets in pins.items() if pin not in kind.outputs and any(net in reach for net in nets)}
            cleared = False
            controls = []
            for control in (kind.clear, kind.preset):
                if control is not None:
                    value, sensitive = self.pin_state(pins, control, value_of, tainted)
                    if sensitive:
                        controls.append(control)
                        cleared = cleared or value == 1
            if controls:
                result["cleared"].append((index, controls))
            data_pins = set(kind.data.arguments)
            if not touched & data_pins:
                if touched & kind.clocks:
                    result["clock"].append(path)
                continue
            result["fanout"].append(path)
            value, sensitive = self.pin_state(pins, kind.data, value_of, tainted)
            if cleared or value != X:
                result["reset"].append(path)
            elif not sensitive:
                result["masked"].append(path)
            elif first_stage.search(path) and self.follows(index, source_nets, tainted):
                result["allowed"].append(path)
            else:
                result["findings"].append(path)
        return result

    # The source must reach the data along one path, through cells that take no other signal it
    # moves (buffers, inverters and the synchronizer's own reset gating).
    def follows(self, index, source_nets, tainted):
        kind, path, pins = self.cells[index]
        moved = [pins[pin][0] for pin in kind.data.arguments if pins.get(pin) and pins[pin][0] in tainted]
        if len(moved) != 1:
            return False
        net = moved[0]
        while net not in source_nets:
            if not self.combinational(net):
                return False
            driver, driver_pin = self.driver[net]
            driver_kind, driver_path, driver_pins = self.cells[driver]
            function = driver_kind.functions[driver_pin]
            moved = [driver_pins[pin][0] for pin in function.arguments if driver_pins.get(pin) and driver_pins[pin][0] in tainted]
            if len(moved) != 1:
                return False
            net = moved[0]
        return True

    # outputs of a cleared flop
    def cleared_outputs(self, index, controls):
        kind, path, pins = self.cells[index]
        first, second = kind.states
        codes = {"L": 0, "H": 1}
        if kind.clear in controls and kind.preset in controls:
            if kind.both[0] not in codes or kind.both[1] not in codes:
                raise Unjudged(f"{path}: clear and preset together leave {kind.name} undefined")
            state = {first: codes[kind.both[0]], second: codes[kind.both[1]]}
        elif kind.clear in controls:
            state = {first: 0, second: 1}
        else:
            state = {first: 1, second: 0}
        outputs = {}
        for pin, function in kind.functions.items():
            value, sensitive = function.judge(tuple(state[name] for name in function.arguments), 0)
            if pins.get(pin):
                outputs[pin] = (value, pins[pin])
        return outputs


def main():
    parser = argparse.ArgumentParser(
        description="registers that take a reset's asynchronously asserted output as data without being reset by it")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file or pattern of files, gzipped or not, for cells and blocks")
    parser.add_argument("--top")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT[=ASSERTED]",
                        help="reset input port, asserted at 0 unless given")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="mode input at its functional value")
    parser.add_argument("--first-stage", default=FIRST_STAGE,
                        help=f"instance path of a synchronizer's first stage (default {FIRST_STAGE})")
    args = parser.parse_args()
    start = time.time()

    try:
        if not args.reset:
            raise Unjudged("no reset port given")
        libs = []
        for pattern in args.lib:
            found = sorted(glob.glob(pattern))
            if not found:
                raise Unjudged(f"missing {pattern}")
            libs += found
        if not libs:
            raise Unjudged("no Liberty file given")
        for path in args.netlists + libs:
            if not os.path.isfile(path):
                raise Unjudged(f"missing {path}")
        modules = {}
        for path in args.netlists:
            try:
                netlist.read(path, modules)
            except ValueError as error:
                raise Unjudged(str(error))
        used = {master for module in modules.values() for master, name, pins in module.instances}
        tops = [args.top] if args.top else [name for name, module in modules.items() if name not in used and module.instances]
        if len(tops) != 1 or tops[0] not in modules:
            raise Unjudged(f"cannot tell the top module among {', '.join(tops) or 'none'}")
        top = tops[0]
        design = Design()
        stubs = {}
        ports = flatten(modules, top, design, stubs)

        libraries = {}
        for path in libs:
            try:
                read_liberty(path, libraries)
            except (OSError, EOFError, UnicodeDecodeError) as error:
                raise Unjudged(f"{path}: {error}")
        kinds = {}
        unknown = {}
        for master, path, connections in design.cells:
            if master in kinds:
                continue
            if master in libraries:
                kinds[master] = cell_kind(master, *libraries[master])
            elif master in stubs:
                kind = CellKind(master)
                kind.kind = "blackbox"
                for port, direction in stubs[master].directions.items():
                    (kind.inputs if direction == "input" else kind.outputs).add(port)
                kinds[master] = kind
            elif PHYSICAL.match(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)) and set(connections) <= SUPPLIES:
                kind = CellKind(master)
                kind.kind = "physical"
                kind.power = SUPPLIES
                kinds[master] = kind
            else:
                unknown[master] = unknown.get(master, 0) + 1
        if unknown:
            listed = ", ".join(f"{name} ({number})" for name, number in sorted(unknown.items())[:8])
            raise Unjudged(f"unknown cells: {listed}")
        for master, path, connections in design.cells:
            kind = kinds[master]
            for pin in connections:
                if pin not in kind.inputs and pin not in kind.outputs and pin not in kind.power:
                    raise Unjudged(f"{path}: {master} has no signal pin {pin}")

        holds = {}
        for item in args.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Unjudged(f"--hold {item}: the value must be 0 or 1")
            holds[port] = int(value)
        check = Check(design, kinds, ports, holds)
        first_stage = re.compile(args.first_stage)

        sources = []
        for item in args.reset:
            port, _, value = item.partition("=")
            value = value or "0"
            if port not in check.port_bits or check.port_bits[port][0] != "input" or len(check.port_bits[port][2]) != 1:
                raise Unjudged(f"no single-bit input port {port}")
            sources.append((port, f"input, asserted {value}", {check.port_bits[port][2][0]: int(value)}, None))
        print(f"{top}: {len(check.cells)} cells, {len(check.order)} combinational, "
              f"read in {time.time() - start:.1f} s")
        print(f"held: {', '.join(args.hold) or 'nothing'}; first stages allowed at /{args.first_stage}/")
    except Unjudged as error:
        print(f"FAIL: cannot judge: {error}")
        return 1

    judged = set()
    findings = 0
    pins = 0
    position = 0
    try:
        while position < len(sources):
            name, description, nets, origin = sources[position]
            position += 1
            result = check.run(nets, first_stage)
            print()
            print(f"source {name} ({description})" + (f", cleared by {origin}" if origin else ""))
            print(f"  {len(result['fanout'])} registers in its fan-out: {len(result['reset'])} reset by it, "
                  f"{len(result['allowed'])} synchronizer stages allowed, {len(result['masked'])} masked by held inputs, "
                  f"{len(result['findings'])} findings; {len(result['cleared'])} flops cleared by it")
            for path in result["allowed"]:
                print(f"  allowed first stage: {path}")
            if result["outputs"]:
                print(f"  outputs reached, not judged: {', '.join(result['outputs'])}")
            if result["clock"]:
                print(f"  clock pins reached, not judged: {len(result['clock'])}")
            groups = {}
            for path in result["findings"]:
                groups.setdefault(module_path(path), []).append(path)
            for group in sorted(groups):
                print(f"  {group}: {len(groups[group])} findings")
                for path in groups[group]:
                    print(f"    takes it as data: {path}")
            for pin in result["blackbox"]:
                print(f"  black-box input takes it as data: {pin} from {name}")
            findings += len(result["findings"])
            pins += len(result["blackbox"])
            for index, controls in result["cleared"]:
                if index in judged:
                    continue
                judged.add(index)
                path = check.cells[index][1]
                outputs = check.cleared_outputs(index, controls)
                if not outputs or any(value == X for value, nets in outputs.values()):
                    raise Unjudged(f"{path}: the cleared value of {check.cells[index][0].name} is unknown")
                asserted = ", ".join(f"{pin} {value}" for pin, (value, nets) in sorted(outputs.items()))
                sources.append((path, f"flop, asserted {asserted}",
                                {net: value for value, nets in outputs.values() for net in nets}, name))
    except Unjudged as error:
        print(f"FAIL: cannot judge: {error}")
        return 1

    print()
    print(f"{len(sources)} sources judged in {time.time() - start:.1f} s")
    if findings or pins:
        print(f"FAIL: {findings} registers and {pins} black-box inputs take an asynchronously asserted reset as data")
        return 1
    print("PASS: no register takes an asynchronously asserted reset as data without being reset by it")
    return 0

if __name__ == "__main__":
    sys.exit(main())
