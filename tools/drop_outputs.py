#!/usr/bin/env python3
# ==============================================================================
# drop_outputs.py : netlist copy with output ports made internal
# ==============================================================================

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT..")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()

    # A flat netlist from layout holds its top module alone.
    headers = list(re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if len(headers) != 1:
        sys.exit(f"{source}: {len(headers)} modules, expected one flat module")
    header = headers[0]

    # Port list
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{source}: no port {port} in module {header.group(1)}")
    kept = [name for name in names if name not in ports]
    port_list = ",\n    ".join(kept)
    text = f"{text[:header.start(2)]}{port_list}{text[header.end(2):]}"

    # The driven nets stay as wires without readers.
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"{source}: {count} output declarations of {port}, expected one")

    with open(copy, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
