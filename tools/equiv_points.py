#!/usr/bin/env python3
# ==============================================================================
# equiv_points.py : eqcheck reports of a netlist comparison judged
# ==============================================================================

import json
import os
import re
import sys


def read(report_file, faults):
    try:
        with open(report_file) as file:
            report = json.load(file)
        comparison = report["comparison"]
        summary = {
            "verdict": report["verdict"],
            "exit": report["exit_code"],
            "compared": comparison["compare_points_compared"],
            "comparable": comparison["compare_points_comparable"],
            "collected": [design["compare_points"]["collected"] for design in report["designs"]],
            "truncated": comparison["differences_truncated"],
            "undecided": report["diagnosis"]["undecided"] if "diagnosis" in report else
                         0 if report["verdict"] == "EQUIVALENT" else "unknown",
            "differences": [(difference["golden"], difference["candidate"], difference["witness_complete"])
                            for difference in comparison["differences"]],
            "leaves": {failing["golden"] for failing in report.get("diagnosis", {}).get("failing", [])
                       if failing["golden"] == failing["candidate"] and len(set(failing["values"])) == 2},
        }
        summary["open"] = sum(design["compare_points"][key] for design in report["designs"]
                              for key in ("one_sided", "open", "broken"))
        summary["open"] += sum(sum(design["compare_points"]["skipped"].values()) for design in report["designs"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"{report_file} cannot be read ({type(error).__name__} {error})")
        return None
    return summary


def line(step, summary):
    print(f"{step:<7} {summary['verdict']} (exit {summary['exit']}): {summary['compared']} of "
          f"{summary['comparable']} compare points compared, {len(summary['differences'])} differ, "
          f"{summary['undecided']} undecided, {summary['open']} open"
          f"{', list truncated' if summary['truncated'] else ''}")


def cut_points(cut_file, faults):
    try:
        with open(cut_file) as file:
            return sorted(re.findall(r"^cut (\S+) to ", file.read(), re.M))
    except OSError as error:
        faults.append(f"{cut_file} cannot be read ({error})")
        return []


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: equiv_points.py CUT_LIST REST_REPORT POINTS_REPORT[=CUT_LIST].. PATTERN COUNT")
    cut_file, rest_file = sys.argv[1:3]
    points_files = [argument.partition("=")[::2] for argument in sys.argv[3:-2]]
    pattern, count = re.compile(sys.argv[-2]), int(sys.argv[-1])
    faults = []

    # Points set aside
    aside = cut_points(cut_file, faults)
    print(f"aside   {len(aside)} points, cut to inputs in both netlists")
    if len(aside) != count or not all(pattern.fullmatch(point) for point in aside):
        faults.append(f"{len(aside)} points set aside, {count} expected in the pattern")

    # Every other point proved equal
    rest = read(rest_file, faults)
    if rest:
        line("rest", rest)
        if rest["verdict"] != "EQUIVALENT" or rest["exit"] != 0:
            faults.append(f"rest: verdict is {rest['verdict']}")
        for golden, _, _ in rest["differences"]:
            faults.append(f"rest: {golden} differs outside the points set aside")
        if rest["undecided"] or rest["open"] or rest["truncated"]:
            faults.append("rest: not every point is decided")
        if rest["compared"] != rest["comparable"] or set(rest["collected"]) != {rest["compared"]}:
            faults.append("rest: not every compare point was compared")

    # The points set aside shown to differ, by a whole trace or by values of
    # the leaves of their cones. Points that a run leaves undecided are
    # outside them, and were proved in rest. A run on copies that have some
    # of them cut in both netlists answers for the others alone.
    shown = set()
    for points_file, run_cut_file in points_files:
        step = os.path.basename(os.path.dirname(os.path.abspath(points_file)))
        expected = set(aside)
        if run_cut_file:
            run_cut = set(cut_points(run_cut_file, faults))
            if run_cut - expected or run_cut == expected:
                faults.append(f"{step}: the {len(run_cut)} points cut must be some of those set aside, not all")
            expected -= run_cut
        points = read(points_file, faults)
        if not points:
            continue
        line(step, points)
        traced = {golden for golden, candidate, whole in points["differences"]
                  if golden == candidate and whole and golden in expected}
        valued = {golden for golden, _, _ in points["differences"]
                  if golden in points["leaves"] and golden in expected} - traced
        shown |= traced | valued
        print(f"shown   {len(traced)} by a whole trace, {len(valued)} by the values of their leaves")
        for golden, _, _ in points["differences"]:
            print(f"differs {golden}")
        if points["verdict"] != "NOT-EQUIVALENT" or points["exit"] != 1:
            faults.append(f"{step}: verdict is {points['verdict']}")
        if points["open"]:
            faults.append(f"{step}: compare points are open")
        for golden in sorted({golden for golden, _, _ in points["differences"]} - expected):
            faults.append(f"{step}: {golden} differs outside the points set aside")
        if rest and points["collected"] != rest["collected"]:
            faults.append(f"{step} and rest collected different compare points")
    missing = sorted(set(aside) - shown)
    if missing:
        faults.append(f"points: {len(missing)} points set aside are not shown to differ, first {missing[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {rest['compared'] - count} points proved equal, the {count} points set aside differ")


if __name__ == "__main__":
    main()
