#!/usr/bin/env python3
# ==============================================================================
# metal_case.py : a metal-only DEF with one spare fault
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

PIN    = re.compile(r"\( (\S+) (\S+) \)")
SPARE  = re.compile(r"^(spare_\d+)_\d+_([a-z0-9]+)$")
FAULTS = ("used_tie", "free_output")


# ------------------------------------------------------------------------------
# Spare pins by net
# ------------------------------------------------------------------------------

def spare_nets(lines):
    """The net of every spare pin and the pin count of every net. A net's
    pins end at its first keyword, before the routing."""
    pin_net = {}
    pin_count = {}
    inside = False
    listing = False
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1].replace("\\", "")
            listing = True
        if not listing:
            continue
        head, plus, _ = line.partition(" + ")
        if line.lstrip().startswith("+"):
            head, plus = "", "+"
        for inst, pin in PIN.findall(head):
            pin_count[net] = pin_count.get(net, 0) + 1
            if SPARE.match(inst):
                pin_net[(inst, pin)] = net
        if plus:
            listing = False
    return pin_net, pin_count


# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

def used_and3(pin_net, pin_count):
    """The first used AND3 in name order with an input off the tie on a net
    that keeps a load without it, that input (the last such) and its
    group's tie net. A net left without a load would fail its driver too."""
    used = sorted(inst for (inst, pin), net in pin_net.items()
                  if pin == "Y" and inst.endswith("_and3x1") and net.startswith("metal_"))
    for gate in used:
        tie = f"{SPARE.match(gate).group(1)}_lo"
        inputs = [(pin, pin_net[(gate, pin)]) for pin in ("A", "B", "C")
                  if (gate, pin) in pin_net and pin_net[(gate, pin)] != tie and pin_count[pin_net[(gate, pin)]] > 2]
        if inputs:
            return gate, *inputs[-1], tie
    sys.exit("metal_case: no used AND3 spare with an input on a net of several loads")


def free_inv(pin_net):
    """The first free INV in name order, and the first input of a used spare
    on a design net, not of the change."""
    free = sorted(inst for (inst, pin), net in pin_net.items()
                  if pin == "A" and inst.endswith("_invx1") and net.endswith("_lo") and (inst, "Y") not in pin_net)
    used = {inst for (inst, pin), net in pin_net.items() if net.startswith("metal_") and pin in ("Y", "QN")}
    reads = sorted((inst, pin, net) for (inst, pin), net in pin_net.items()
                   if inst in used and pin not in ("Y", "QN") and not net.startswith(("metal_", "spare_", "clknet_")))
    if not free or not reads:
        sys.exit("metal_case: no free INV spare or no design net read by a used spare")
    return free[0], reads[0]


def write_case(lines, target, edits, new_net=None):
    """The DEF with each net's pins edited, edits mapping a net to the pins to
    remove and the pins to add, and with new_net (name and pins) added."""
    done = set()
    inside = False
    with target.open("w") as output:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                if new_net:
                    line = f"NETS {int(line.split()[1]) + 1} ;\n"
            elif line.startswith("END NETS"):
                inside = False
                if new_net:
                    name, pins = new_net
                    output.write(f"    - {name}{''.join(f' ( {inst} {pin} )' for inst, pin in pins)} + USE SIGNAL ;\n")
            words = line.split()
            if inside and words[:1] == ["-"]:
                current = words[1].replace("\\", "")
            if inside and words[:1] in (["-"], ["("]) and current in edits:
                remove, add = edits[current]
                for inst, pin in remove:
                    token = f" ( {inst} {pin} )"
                    if token in line:
                        line = line.replace(token, "", 1)
                        done.add((current, "remove"))
                if words[:1] == ["-"] and add:
                    name = words[1]
                    extra = "".join(f" ( {inst} {pin} )" for inst, pin in add)
                    line = line.replace(f"- {name}", f"- {name}{extra}", 1)
                    done.add((current, "add"))
            output.write(line)
    wanted = {(net, kind) for net, (remove, add) in edits.items()
              for kind, pins in (("remove", remove), ("add", add)) if pins}
    if done != wanted:
        sys.exit(f"metal_case: edits not made: {sorted(wanted - done)}")


def main():
    parser = argparse.ArgumentParser(description="Copy a metal-only DEF with one spare fault.")
    parser.add_argument("source", type=Path, help="final DEF after a metal-only change")
    parser.add_argument("target", type=Path, help="DEF to write")
    parser.add_argument("--fault", choices=FAULTS, required=True)
    arguments = parser.parse_args()

    lines = arguments.source.read_text().splitlines(keepends=True)
    pin_net, pin_count = spare_nets(lines)
    arguments.target.parent.mkdir(parents=True, exist_ok=True)

    # A used AND3 input back on its group's tie, where 0 controls the gate.
    if arguments.fault == "used_tie":
        gate, pin, net, tie = used_and3(pin_net, pin_count)
        write_case(lines, arguments.target, {net: ([(gate, pin)], []), tie: ([], [(gate, pin)])})
        print(f"metal_case: {arguments.target} with {gate}/{pin} moved from {net} to {tie}")

    # A free INV that drives, on a net of its own, an input of a used spare
    # taken from a design net. Only the free spare is then at fault.
    else:
        free, (gate, pin, net) = free_inv(pin_net)
        name = f"{free}_driven"
        write_case(lines, arguments.target, {net: ([(gate, pin)], [])}, (name, [(free, "Y"), (gate, pin)]))
        print(f"metal_case: {arguments.target} with free {free}/Y driving {gate}/{pin}, taken from {net}, on {name}")


if __name__ == "__main__":
    main()
