#!/usr/bin/env python3
# ==============================================================================
# equiv_points.py : differing points of an eqcheck report against a list
# ==============================================================================

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_points.py REPORT.json PATTERN COUNT")
    report_file, pattern, count = sys.argv[1], re.compile(sys.argv[2]), int(sys.argv[3])
    with open(report_file) as file:
        report = json.load(file)

    comparison = report["comparison"]
    points = sorted({difference["golden"] for difference in comparison["differences"]})
    candidates = sorted({difference["candidate"] for difference in comparison["differences"]})
    open_points = sum(design["compare_points"][key] for design in report["designs"]
                      for key in ("one_sided", "open", "broken"))
    undecided = report["diagnosis"]["undecided"]

    print(f"verdict {report['verdict']} (exit {report['exit_code']})")
    print(f"compare points {comparison['compare_points_compared']} compared, "
          f"{comparison['differences_found']} differ, {undecided} undecided, {open_points} open")
    for point in points:
        print(f"differs {point}")

    # Every other point must have been proved equal, so the list is complete.
    faults = []
    if report["verdict"] != "NOT-EQUIVALENT":
        faults.append(f"verdict is {report['verdict']}")
    if comparison["differences_truncated"] or undecided or open_points:
        faults.append("the list of differences is not complete")
    if points != candidates:
        faults.append("the two designs name different points")
    unexpected = [point for point in points if not pattern.fullmatch(point)]
    if unexpected:
        faults.append(f"{len(unexpected)} points outside the pattern, first {unexpected[0]}")
    if len(points) != count:
        faults.append(f"{len(points)} points differ, {count} expected")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS exactly the {count} expected points differ")


if __name__ == "__main__":
    main()
