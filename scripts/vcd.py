import re

UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


class Header:
    def __init__(self):
        self.scopes = {}
        self.timescale_fs = 1e3
        self.lines = []


# Reads the header up to $enddefinitions. scopes maps a dotted scope to {name: (code, width)}.
def read_header(stream):
    header = Header()
    path = []
    text = ""
    for line in stream:
        header.lines.append(line)
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$scope":
            path.append(words[2])
            header.scopes.setdefault(".".join(path), {})
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            header.scopes.setdefault(".".join(path), {})[name] = (code, width)
        elif keyword == "$timescale":
            match = re.match(r"(\d+)\s*([munpf]?s)", " ".join(words[1:-1]))
            header.timescale_fs = int(match.group(1)) * UNITS[match.group(2)]
        elif keyword == "$enddefinitions":
            return header
    raise ValueError("no $enddefinitions in the dump")


# Yields (time, [(code, value)]) for each time step; scalar values are '0', '1', 'x' or 'z',
# vectors are strings of those, most significant first.
def changes(stream):
    time = 0
    step = []
    for line in stream:
        line = line.strip()
        if not line:
            continue
        first = line[0]
        if first == "#":
            if step:
                yield time, step
                step = []
            time = int(line[1:])
        elif first in "01xXzZ":
            step.append((line[1:], first.lower()))
        elif first in "bB":
            value, code = line[1:].split()
            step.append((code, value.lower()))
        elif first in "rR":
            raise ValueError(f"real value in the dump: {line}")
        elif first == "$":
            continue
        else:
            raise ValueError(f"unparsed line in the dump: {line}")
    if step:
        yield time, step


# Header lines that hold only the given scope, its subtree and the scopes above it.
def subtree_header(header, scope):
    lines = []
    codes = set()
    path = []
    text = ""
    for raw in header.lines:
        text += raw
        if "$end" not in raw:
            continue
        words = text.split()
        chunk = text
        text = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$scope":
            path.append(words[2])
            name = ".".join(path)
            if scope == name or scope.startswith(name + ".") or name.startswith(scope + "."):
                lines.append(chunk)
        elif keyword == "$upscope":
            name = ".".join(path)
            if scope == name or scope.startswith(name + ".") or name.startswith(scope + "."):
                lines.append(chunk)
            path.pop()
        elif keyword == "$var":
            name = ".".join(path)
            if name == scope or name.startswith(scope + "."):
                lines.append(chunk)
                codes.add(words[3])
        else:
            lines.append(chunk)
    return lines, codes
