#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires."""
import re
import sys


def strip(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {top} not found")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)} in {top}")
    kept = [name for name in names if name not in ports]
    header = text[start.start():start.end()] + ",\n    ".join(kept)
    body = text[header_end:]

    # the declarations become wires, so the drivers stay in place
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
    return text[:start.start()] + header + body


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py NETLIST COPY TOP PORT...")
    source, copy, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(strip(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
