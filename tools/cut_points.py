#!/usr/bin/env python3
# ==============================================================================
# cut_points.py : netlist copies with register data pins cut to inputs
# ==============================================================================

import re
import sys

PORT = "cut_data"

INSTANCE = re.compile(r"^ *(\S+) +\\?(\S+) +\((.*?)\);", re.M | re.S)
DATA_PIN = re.compile(r"\.D\((\\\S+ |[^()]+)\)")


def cut(source, copy, pattern, count):
    with open(source) as netlist:
        text = netlist.read()
    if re.search(rf"\b{PORT}\b", text):
        sys.exit(f"{source}: the name {PORT} is taken")

    headers = list(re.finditer(r"^\s*module\s+(\S+)\s*\(", text, re.M))
    if len(headers) != 1:
        sys.exit(f"{source}: {len(headers)} modules, expected one flat module")

    # Registers whose data pin is a point to set aside
    registers = {}
    for instance in INSTANCE.finditer(text):
        name = instance.group(2)
        if pattern.fullmatch(f"{name}:data"):
            registers[name] = instance
    names = sorted(registers)
    if len(names) != count:
        sys.exit(f"{source}: {len(names)} registers match, {count} expected")

    # Each data pin gets its own bit, in name order, so both designs agree.
    pieces, position = [], 0
    for index, name in sorted(enumerate(names), key=lambda item: registers[item[1]].start()):
        instance = registers[name]
        pins, found = DATA_PIN.subn(f".D({PORT}[{index}])", instance.group(3))
        if found != 1:
            sys.exit(f"{source}: register {name} has {found} D pins, expected one")
        pieces += [text[position:instance.start(3)], pins]
        position = instance.end(3)
    pieces.append(text[position:])
    text = "".join(pieces)

    # New input port
    header = re.search(r"^\s*module\s+\S+\s*\(", text, re.M)
    end = text.index(");", header.end()) + 2
    text = (f"{text[:header.end()]}{PORT},\n    {text[header.end():end]}\n"
            f" input [{count - 1}:0] {PORT};{text[end:]}")

    with open(copy, "w") as netlist:
        netlist.write(text)
    return names


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        sys.exit("usage: cut_points.py PATTERN COUNT NETLIST COPY [NETLIST COPY]..")
    pattern, count = re.compile(sys.argv[1]), int(sys.argv[2])
    pairs = list(zip(sys.argv[3::2], sys.argv[4::2]))

    lists = [cut(source, copy, pattern, count) for source, copy in pairs]
    if any(names != lists[0] for names in lists):
        sys.exit("the netlists name different registers")
    for index, name in enumerate(lists[0]):
        print(f"cut {name}:data to {PORT}[{index}]")


if __name__ == "__main__":
    main()
