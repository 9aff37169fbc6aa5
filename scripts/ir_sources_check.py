#!/usr/bin/env python3
# ==============================================================================
# ir_sources_check.py : sign-off feed points against the DEF's M9 straps
# ==============================================================================

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

GENERATOR = Path(__file__).resolve().parent / "ir_sources.py"

NUMBER = r"-?\d+"
POINT  = rf"\( ({NUMBER}|\*) ({NUMBER}|\*) \)"
STRIPE = re.compile(rf"^\s*(?:\+ ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE {POINT} {POINT}\s*;?\s*$")
M9     = re.compile(r"\bM9\b")


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

def read_straps(def_path):
    """M9 special-wire rectangles of each net, in database units."""
    if not def_path.is_file():
        raise CannotRun(f"{def_path} missing")
    units = None
    net = None
    inside = False
    straps = {}
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if not M9.search(line):
                    continue
                match = STRIPE.match(line)
                if not match or net is None:
                    raise CannotRun(f"{def_path}:{number}: M9 wire not understood: {line.strip()}")
                width = int(match[1])
                x0, y0 = int(match[2]), int(match[3])
                x1 = x0 if match[4] == "*" else int(match[4])
                y1 = y0 if match[5] == "*" else int(match[5])
                half = width // 2
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                elif y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    raise CannotRun(f"{def_path}:{number}: diagonal M9 wire: {line.strip()}")
                straps.setdefault(net, []).append(box)
    if units is None:
        raise CannotRun(f"{def_path}: no UNITS DISTANCE MICRONS line")
    if not inside:
        raise CannotRun(f"{def_path}: no SPECIALNETS section")
    if not straps:
        raise CannotRun(f"{def_path}: no M9 straps in SPECIALNETS")
    return units, straps


# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

def read_config(path, seen=()):
    """The [power] sources of a configuration and of the files it includes."""
    if not path.is_file():
        raise CannotRun(f"{path} missing")
    if path in seen:
        raise CannotRun(f"{path} includes itself")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for net, points in read_config(Path(name), seen + (path,)).items():
            if net in sources:
                raise CannotRun(f"sources of {net} given twice ({path} and {name})")
            sources[net] = points
    return sources


def check_points(sources, origin):
    """Feed points as (layer, x, y) tuples, each net's list in its given order."""
    if not sources:
        raise CannotRun(f"{origin}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise CannotRun(f"{origin}: sources.{net} is not a list of points")
        points[net] = []
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CannotRun(f"{origin}: sources.{net} entry {entry!r} is not [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


def on_straps(points, units, straps):
    faults = []
    count = 0
    for net, entries in points.items():
        for layer, x, y in entries:
            count += 1
            where = f"{net} ({x:.3f}, {y:.3f})"
            if layer != "M9":
                faults.append(f"{where} on {layer}, not M9")
                continue
            if net not in straps:
                faults.append(f"{where}: no M9 strap of {net} in the DEF")
                continue
            px, py = round(x * units), round(y * units)
            if any(x0 <= px <= x1 and y0 <= py <= y1 for x0, y0, x1, y1 in straps[net]):
                continue
            others = [other for other, boxes in straps.items() if other != net
                      and any(x0 <= px <= x1 and y0 <= py <= y1 for x0, y0, x1, y1 in boxes)]
            nearest = min(straps[net], key=lambda box: abs((box[0] + box[2]) / 2 - px))
            detail = f"on {others[0]}" if others else "off every strap"
            faults.append(f"{where} {detail}, nearest {net} strap at x {(nearest[0] + nearest[2]) / 2 / units:.3f}")
    for net in straps:
        if net not in points:
            faults.append(f"{net} has M9 straps and no feed points")
    return count, faults


def regenerated(def_path):
    run = subprocess.run([sys.executable, str(GENERATOR), str(def_path)],
                         capture_output=True, text=True, timeout=300)
    if run.returncode != 0:
        message = (run.stderr.strip().splitlines() or ["no message"])[-1]
        raise CannotRun(f"{GENERATOR.name} exited {run.returncode}: {message}")
    try:
        sources = tomllib.loads(run.stdout).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"{GENERATOR.name} output not read: {error}")
    return check_points(sources, GENERATOR.name)


def differences(committed, fresh):
    faults = []
    for net in sorted(set(committed) | set(fresh)):
        old = committed.get(net, [])
        new = fresh.get(net, [])
        if old == new:
            continue
        missing = [point for point in new if point not in old]
        extra = [point for point in old if point not in new]
        first = (missing or extra or [None])[0]
        faults.append(f"{net} has {len(old)} committed and {len(new)} regenerated points, "
                      f"{len(missing)} regenerated not committed, {len(extra)} committed not regenerated"
                      + (f", first at ({first[1]:.3f}, {first[2]:.3f})" if first else ", order differs"))
    return faults


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=Path, help="sign-off configuration with a [power] section")
    parser.add_argument("def_file", type=Path, metavar="def", help="final DEF with the supply mesh")
    args = parser.parse_args()

    results = []

    def judge(name, work):
        try:
            ok, detail = work()
        except CannotRun as error:
            ok, detail = False, f"cannot run: {error}"
        except (OSError, subprocess.TimeoutExpired) as error:
            ok, detail = False, f"cannot run: {error}"
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name:<26} {detail}")

    def strap_check():
        points = check_points(read_config(args.config), args.config)
        units, straps = read_straps(args.def_file)
        count, faults = on_straps(points, units, straps)
        if faults:
            return False, f"{len(faults)} of {count} points: " + "; ".join(faults[:4])
        nets = ", ".join(sorted(points))
        strap_count = sum(len(boxes) for boxes in straps.values())
        return True, f"{count} points of {nets} on {strap_count} M9 straps of their own net"

    def current_check():
        committed = check_points(read_config(args.config), args.config)
        fresh = regenerated(args.def_file)
        faults = differences(committed, fresh)
        if faults:
            return False, "stale against the DEF: " + "; ".join(faults)
        count = sum(len(entries) for entries in fresh.values())
        return True, f"{GENERATOR.name} gives the committed {count} points"

    judge("feed_points_on_straps", strap_check)
    judge("feed_points_current", current_check)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
