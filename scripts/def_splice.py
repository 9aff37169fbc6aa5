#!/usr/bin/env python3
# ==============================================================================
# def_splice.py : put routed patch nets into a DEF
# ==============================================================================
"""Copy the NETS entries of the listed nets from a routed DEF into a base
DEF, in place of their unrouted entries there. Both entries must name the
same connections, and every listed net must be found once in each file.
With --nets-only the output holds only the header and those entries, for
an incremental read into the database that the base DEF was written from."""

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise SystemExit(f"{path}: no NETS section")
    return start, end


def entries(lines, start, end, wanted, path):
    """Line ranges of the wanted nets' entries, by name."""
    found = {}
    i = start + 1
    while i < end:
        match = ENTRY.match(lines[i])
        if not match:
            raise SystemExit(f"{path}:{i + 1}: not the start of a net: {lines[i].rstrip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                raise SystemExit(f"{path}: net {match.group(1)} is not closed")
        name = match.group(1)
        if name in wanted:
            if name in found:
                raise SystemExit(f"{path}: net {name} appears twice")
            found[name] = (first, i + 1)
        i += 1
    missing = sorted(wanted - set(found))
    if missing:
        raise SystemExit(f"{path}: {len(missing)} patch nets missing, first {missing[0]}")
    return found


def connections(text):
    """The pin list of an entry, up to its first property."""
    return re.split(r"\s\+\s", " ".join(text.split()), maxsplit=1)[0].rstrip(" ;")


def main():
    arguments = sys.argv[1:]
    nets_only = "--nets-only" in arguments
    arguments = [argument for argument in arguments if argument != "--nets-only"]
    if len(arguments) != 4:
        raise SystemExit("usage: def_splice.py [--nets-only] BASE.def ROUTED.def NETS.txt OUT.def")
    base_path, routed_path, list_path, out_path = arguments
    wanted = {line.strip() for line in open(list_path) if line.strip() and not line.startswith("#")}

    base = open(base_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    base_start, base_end = nets_section(base, base_path)
    routed_start, routed_end = nets_section(routed, routed_path)
    base_entries = entries(base, base_start, base_end, wanted, base_path)
    routed_entries = entries(routed, routed_start, routed_end, wanted, routed_path)

    replaced = 0
    unrouted = []
    out = []
    position = 0
    for name, (first, last) in sorted(base_entries.items(), key=lambda item: item[1][0]):
        old = "".join(base[first:last])
        new = "".join(routed[slice(*routed_entries[name])])
        if connections(old) != connections(new):
            raise SystemExit(f"net {name}: connections differ between {base_path} and {routed_path}")
        if "+ ROUTED" not in new and connections(new).count("(") >= 2:
            unrouted.append(name)
        out.extend(base[position:first])
        out.append(new)
        position = last
        replaced += 1
    out.extend(base[position:])
    if unrouted:
        raise SystemExit(f"{len(unrouted)} patch nets have no wiring, first {unrouted[0]}")

    if nets_only:
        header = [line for line in base[:base_start]
                  if line.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"])]
        if len(header) != 5:
            raise SystemExit(f"{base_path}: header lines not found")
        out = header + [f"NETS {replaced} ;\n"]
        for name, (first, last) in sorted(base_entries.items(), key=lambda item: item[1][0]):
            out.extend(routed[slice(*routed_entries[name])])
        out += ["END NETS\n", "END DESIGN\n"]
    with open(out_path, "w") as stream:
        stream.writelines(out)
    print(f"def_splice: {replaced} nets taken from {routed_path}")


if __name__ == "__main__":
    main()
