#!/usr/bin/env python3
# ==============================================================================
# name_spares.py : give used spare flip-flops their RTL register names
# ==============================================================================
"""Copy a netlist, renaming each spare flip-flop that the metal-only change
used to the name that synthesis gives its register in the patched RTL, so
that a proof pairs the registers by name. The spares come from the change's
spares_used.rpt by gate name. Further OLD=NEW arguments rename registers
whose RTL name the change altered. Each name must occur exactly once as an
instance."""

import re
import sys

REGISTERS = {
    "hold_n": "u_command.control[2]$_DFFE_PP_",
    "delivered_n": "u_command.delivered$_DFFE_PP_",
    "acting_n": "u_coefgen.hold_acting$_DFF_P_",
}


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: name_spares.py SPARES_USED.rpt IN.v OUT.v [OLD=NEW ...]")
    report, source, target = sys.argv[1:4]
    spares = {}
    for line in open(report):
        fields = line.split()
        if len(fields) >= 2 and fields[0] in REGISTERS:
            spares[fields[1]] = REGISTERS[fields[0]]
    if len(spares) != len(REGISTERS):
        raise SystemExit(f"{report}: {len(spares)} of {len(REGISTERS)} spare flip-flops listed")

    for rename in sys.argv[4:]:
        old, separator, new = rename.partition("=")
        if not separator or not old or not new:
            raise SystemExit(f"name_spares: rename '{rename}' is not OLD=NEW")
        spares["\\" + old] = new

    text = open(source).read()
    for spare, register in spares.items():
        pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(spare) + r"(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            raise SystemExit(f"{source}: spare {spare} found {count} times as an instance")
        print(f"name_spares: {spare} -> {register}")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
