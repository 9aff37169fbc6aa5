#!/usr/bin/env python3
# ==============================================================================
# cut_points.py : netlist copies with register pins cut to inputs
# ==============================================================================

import re
import sys

PORT = "cut_data"

INSTANCE = re.compile(r"^ *(\S+) +\\?(\S+) +\((.*?)\);", re.M | re.S)

# Register pin of each kind of compare point
PINS = {"data": "D", "clock": "CLK"}


def cut(source, copy, pattern, count):
    with open(source) as netlist:
        text = netlist.read()
    if re.search(rf"\b{PORT}\b", text):
        sys.exit(f"{source}: the name {PORT} is taken")

    headers = list(re.finditer(r"^\s*module\s+(\S+)\s*\(", text, re.M))
    if len(headers) != 1:
        sys.exit(f"{source}: {len(headers)} modules, expected one flat module")

    # Register pins that are points to set aside
    registers, points = {}, []
    for instance in INSTANCE.finditer(text):
        name = instance.group(2)
        kinds = [kind for kind in PINS if pattern.fullmatch(f"{name}:{kind}")]
        if kinds:
            registers[name] = (instance, kinds)
            points += [f"{name}:{kind}" for kind in kinds]

    # Output ports, named bare as the checker names them, each driven by one
    # cell pin and read by nothing else
    ports = [name for name in re.findall(r"^\s*output\s+(\w+)\s*;", text, re.M) if pattern.fullmatch(name)]
    points += ports
    points.sort()
    if len(points) != count:
        sys.exit(f"{source}: {len(points)} register pins and ports match, {count} expected")

    # Each pin gets its own bit, in point order, so both designs agree.
    bits = {point: index for index, point in enumerate(points)}
    pieces, position = [], 0
    for name, (instance, kinds) in sorted(registers.items(), key=lambda item: item[1][0].start()):
        pins = instance.group(3)
        for kind in kinds:
            pin = PINS[kind]
            pins, found = re.subn(rf"\.{pin}\((\\\S+ |[^()]+)\)", f".{pin}({PORT}[{bits[f'{name}:{kind}']}])", pins)
            if found != 1:
                sys.exit(f"{source}: register {name} has {found} {pin} pins, expected one")
        pieces += [text[position:instance.start(3)], pins]
        position = instance.end(3)
    pieces.append(text[position:])
    text = "".join(pieces)

    # A cut port's driver moves to a wire of its own, and the port reads the
    # cut bit.
    for name in ports:
        connections = re.findall(rf"\.\w+\({name}\)", text)
        if len(connections) != 1 or re.search(rf"^\s*assign\b[^;]*\b{name}\b", text, re.M):
            sys.exit(f"{source}: port {name} has {len(connections)} cell pins and must have one driver alone")
        text = re.sub(rf"(\.\w+\(){name}\)", rf"\g<1>{PORT}_{name})", text)
        text = re.sub(r"\n(\s*)endmodule", f"\n  assign {name} = {PORT}[{bits[name]}];"
                      r"\n\1endmodule", text, count=1)

    # New input port
    header = re.search(r"^\s*module\s+\S+\s*\(", text, re.M)
    end = text.index(");", header.end()) + 2
    wires = "".join(f"\n wire {PORT}_{name};" for name in ports)
    text = (f"{text[:header.end()]}{PORT},\n    {text[header.end():end]}\n"
            f" input [{count - 1}:0] {PORT};{wires}{text[end:]}")

    with open(copy, "w") as netlist:
        netlist.write(text)
    return points


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        sys.exit("usage: cut_points.py PATTERN COUNT NETLIST COPY [NETLIST COPY]..")
    pattern, count = re.compile(sys.argv[1]), int(sys.argv[2])
    pairs = list(zip(sys.argv[3::2], sys.argv[4::2]))

    lists = [cut(source, copy, pattern, count) for source, copy in pairs]
    if any(points != lists[0] for points in lists):
        sys.exit("the netlists name different register pins")
    for index, point in enumerate(lists[0]):
        print(f"cut {point} to {PORT}[{index}]")


if __name__ == "__main__":
    main()
