#!/usr/bin/env python3
# ==============================================================================
# change_gate.py : netlist copy with one register's data gate changed
# ==============================================================================

import re
import sys

PIN = r"\.(\w+)\((\\\S+ |[^()]+)\)"


def instance(text, name):
    found = re.search(rf"^ *(\S+) +\\?{re.escape(name)} +\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"no instance {name}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: change_gate.py NETLIST COPY REGISTER")
    source, copy, register = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()

    # Data net and output of the register
    pins = dict(re.findall(PIN, instance(text, register).group(2)))
    if "D" not in pins or "QN" not in pins:
        sys.exit(f"register {register} has no D or no QN pin")
    data, output = pins["D"].strip(), pins["QN"].strip()

    # The gate must drive the data pin alone, so that one point changes.
    loads = re.findall(rf"\.\w+\({re.escape(data)} ?\)", text)
    drivers = re.findall(rf"^ *(\S+) +(\\\S+ |\S+) +\([^;]*?\.Y\({re.escape(data)} ?\)", text, re.M)
    if len(drivers) != 1 or len(loads) != 2:
        sys.exit(f"net {data} has {len(drivers)} gate drivers and {len(loads) - len(drivers)} loads, "
                 "expected one of each")
    cell, gate = drivers[0][0], drivers[0][1].strip().lstrip("\\")

    # First input of the gate moved to the register's own output. An input
    # that already reads that output is passed over, since moving it would
    # change nothing.
    found = instance(text, gate)
    inputs = [(pin, net) for pin, net in re.findall(PIN, found.group(2)) if pin != "Y" and net.strip() != output]
    if not inputs:
        sys.exit(f"gate {gate} reads only {output}")
    pin, net = inputs[0]
    changed = found.group(2).replace(f".{pin}({net})", f".{pin}({output})", 1)
    text = f"{text[:found.start(2)]}{changed}{text[found.end(2):]}"

    with open(copy, "w") as netlist:
        netlist.write(text)
    print(f"changed {register}:data: gate {gate} ({cell}) pin {pin} from {net.strip()} to {output}")


if __name__ == "__main__":
    main()
