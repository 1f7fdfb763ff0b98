#!/usr/bin/env python3
"""Static IR drop of both levels added up, per rail, from the sign-off runs' voltage files."""

import argparse
import json
import math
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
NETS = ("VDD", "VSS")

PLACEMENT_QUERY = r"""
read_db $::env(IR_HIER_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box unit} {
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

puts "IR_HIER die [microns [$block getDieArea] $unit]"
foreach blockage [$block getBlockages] {
  puts "IR_HIER keepout [microns [$blockage getBBox] $unit]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  puts "IR_HIER macro [$inst getName] [$master getName] [$inst getOrient] [microns [$inst getBBox] $unit]\
 [expr {[$master getWidth] / $unit}] [expr {[$master getHeight] / $unit}]"
}
puts "IR_HIER end"
"""


class InputError(Exception):
    pass


def read_voltages(path, net, supply):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: unreadable ({error})")
    lines = text.split("\n")
    if lines[-1] != "":
        raise InputError(f"{path}: line {len(lines)} has no line end, so the file was cut short")
    lines.pop()
    if not lines or lines[0] != HEADER:
        raise InputError(f"{path}: line 1 is not the header '{HEADER}'")
    if len(lines) < 2:
        raise InputError(f"{path}: no pins")

    names = []
    values = np.empty((len(lines) - 1, 3))
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 6:
            raise InputError(f"{path}: line {number} has {len(fields)} fields, not 6: '{line[:80]}'")
        instance, terminal, layer, x, y, volts = fields
        if not instance or not layer:
            raise InputError(f"{path}: line {number} lacks an instance or layer: '{line[:80]}'")
        if terminal != net:
            raise InputError(f"{path}: line {number} is on {terminal or 'no net'}, not {net}")
        try:
            row = [float(x), float(y), float(volts)]
        except ValueError:
            raise InputError(f"{path}: line {number} has a field that is not a number: '{line[:80]}'")
        if not all(math.isfinite(value) for value in row):
            raise InputError(f"{path}: line {number} has a field that is not finite: '{line[:80]}'")
        if not -1e-6 <= row[2] <= supply + 1e-6:
            raise InputError(f"{path}: line {number} has {row[2]} V, outside 0 to {supply} V")
        names.append(instance)
        values[number - 2] = row

    drop = values[:, 2] if net == "VSS" else supply - values[:, 2]
    return {"path": path, "names": names, "x": values[:, 0], "y": values[:, 1], "drop": drop}


def read_figure(path, figure):
    path = Path(path)
    try:
        report = json.loads(path.read_text())
        value = float(report["figures"][figure])
    except FileNotFoundError:
        raise InputError(f"{path}: no such file")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figure {figure} ({type(error).__name__}: {error})")
    if not math.isfinite(value) or value <= 0:
        raise InputError(f"{path}: figure {figure} is {value}")
    return value


def read_placement(odb, slice_master):
    if not Path(odb).is_file():
        raise InputError(f"{odb}: no such file")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(PLACEMENT_QUERY)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True, timeout=600,
                                env=dict(os.environ, IR_HIER_ODB=str(odb)))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"{odb}: openroad did not run ({error})")
    finally:
        os.unlink(script.name)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("IR_HIER ")]
    if result.returncode != 0 or ["end"] not in lines:
        raise InputError(f"{odb}: openroad failed (exit {result.returncode}): {result.stderr.strip()[-300:]}")

    die = None
    keepouts = set()
    slices = []
    for fields in lines:
        kind = fields[0]
        if kind == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif kind == "keepout":
            keepouts.add(tuple(float(value) for value in fields[1:5]))
        elif kind == "macro":
            name, master, orient = fields[1:4]
            box = tuple(float(value) for value in fields[4:8])
            width, height = float(fields[8]), float(fields[9])
            if master != slice_master:
                raise InputError(f"{odb}: macro {name} ({master}) is not a slice, and its power is unknown here")
            if orient not in ("R0", "MX", "MY", "R180"):
                raise InputError(f"{odb}: {name} is placed {orient}, which this check does not map")
            if abs(box[2] - box[0] - width) > 1e-3 or abs(box[3] - box[1] - height) > 1e-3:
                raise InputError(f"{odb}: {name} box {box} does not match {master} ({width} x {height} um)")
            slices.append({"name": name, "orient": orient, "box": box, "width": width, "height": height})
    if die is None:
        raise InputError(f"{odb}: no die area")
    if not keepouts:
        raise InputError(f"{odb}: no placement blockage, so the keep-out is unknown")
    if not slices:
        raise InputError(f"{odb}: no instance of {slice_master}")
    return die, sorted(keepouts), sorted(slices, key=lambda copy: copy["name"])


def place_in_top(copy, x, y):
    x_min, y_min, x_max, y_max = copy["box"]
    mirror_x = copy["orient"] in ("MY", "R180")
    mirror_y = copy["orient"] in ("MX", "R180")
    return (x_max - x if mirror_x else x_min + x), (y_max - y if mirror_y else y_min + y)


def distance_to_boxes(x, y, boxes):
    nearest = np.full(x.shape, np.inf)
    for x0, y0, x1, y1 in boxes:
        dx = np.maximum(np.maximum(x0 - x, x - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - y, y - y1), 0.0)
        nearest = np.minimum(nearest, np.hypot(dx, dy))
    return nearest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off folder, for example build/signoff/nassau_ulc")
    parser.add_argument("--slice", required=True,
                        help="the slice's sign-off folder, for example build/signoff/ulc_slice")
    parser.add_argument("--odb", required=True, help="the top's final database, for the slice copies and keep-out")
    parser.add_argument("--slice-master", default="ulc_slice")
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="of the supply, per rail")
    # Both sign-off runs draw the virus load itself (workload test=workload with 3 mW per SRAM,
    # each slice copy at its own run's power), so 1.25 times it scales every drop by 1.25.
    parser.add_argument("--scale", type=float, default=1.25, help="load as a multiple of the sign-off run's")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the keep-out")
    args = parser.parse_args()

    top_folder = Path(args.top)
    slice_folder = Path(args.slice)
    errors = []

    def attempt(read, *arguments):
        try:
            return read(*arguments)
        except InputError as error:
            errors.append(str(error))
            return None

    # Inputs
    placement = attempt(read_placement, args.odb, args.slice_master)
    slice_mw = attempt(read_figure, slice_folder / "report.json", "power_mw")
    top_macro_mw = attempt(read_figure, top_folder / "report.json", "macro_power_mw")
    top_maps = {net: attempt(read_voltages, top_folder / "ir" / f"{net}.voltage.csv", net, args.supply) for net in NETS}
    slice_maps = {net: attempt(read_voltages, slice_folder / "ir" / f"{net}.voltage.csv", net, args.supply)
                  for net in NETS}

    # A file cut short at a line end still parses, so both rails of a level must list the same pins.
    for level, maps in (("top", top_maps), ("slice", slice_maps)):
        if all(maps[net] is not None for net in NETS):
            counts = {net: len(maps[net]["names"]) for net in NETS}
            if counts["VDD"] != counts["VSS"] or set(maps["VDD"]["names"]) != set(maps["VSS"]["names"]):
                errors.append(f"{level}: VDD and VSS voltage files list different pins "
                              f"({counts['VDD']} and {counts['VSS']} rows)")

    if placement is not None:
        die, keepouts, copies = placement
        for net in NETS:
            top_map = top_maps[net]
            if top_map is not None:
                wanted = {copy["name"]: [] for copy in copies}
                for index, name in enumerate(top_map["names"]):
                    if name in wanted:
                        wanted[name].append(index)
                for copy in copies:
                    rows = wanted[copy["name"]]
                    if len(rows) != 1:
                        errors.append(f"{top_map['path']}: {len(rows)} rows for {copy['name']}, not 1")
                    else:
                        copy.setdefault("row", {})[net] = rows[0]
                outside = (top_map["x"] < die[0] - 1e-3) | (top_map["x"] > die[2] + 1e-3) | \
                          (top_map["y"] < die[1] - 1e-3) | (top_map["y"] > die[3] + 1e-3)
                if outside.any():
                    errors.append(f"{top_map['path']}: {int(outside.sum())} pins outside the die {die}")
            slice_map = slice_maps[net]
            if slice_map is not None:
                width, height = copies[0]["width"], copies[0]["height"]
                outside = (slice_map["x"] < -1e-3) | (slice_map["x"] > width + 1e-3) | \
                          (slice_map["y"] < -1e-3) | (slice_map["y"] > height + 1e-3)
                if outside.any():
                    errors.append(f"{slice_map['path']}: {int(outside.sum())} pins outside the slice "
                                  f"(0, 0) to ({width}, {height})")

    if errors:
        for error in errors:
            print(f"FAIL ir_hier: inputs: {error}")
        print("ir_hier: FAIL")
        return 1

    # Load
    copy_mw = top_macro_mw / len(copies)
    # The top's run draws each copy at its configured power, which can lag the slice's latest run.
    # No drop in a resistive grid rises by more than its largest load ratio, so the top's drops
    # are raised by the slice's ratio when the slice now draws more.
    top_factor = max(1.0, slice_mw / copy_mw)
    limit_mv = 10.0 * args.limit_pct * args.supply
    print(f"ir_hier: supply {args.supply:g} V, limit {limit_mv:.3f} mV per rail ({args.limit_pct:g}%) "
          f"at {args.scale:g} times the virus load")
    print(f"load: the sign-off runs draw the virus load, so drops are scaled by {args.scale:g}. Each slice copy "
          f"draws {copy_mw:.2f} mW in the top's run and {slice_mw:.2f} mW in the slice's own, so the top's "
          f"drops are also scaled by {top_factor:.4f}")
    print(f"keep-out: {', '.join(f'({b[0]:g}, {b[1]:g}) to ({b[2]:g}, {b[3]:g}) um' for b in keepouts)}, "
          f"pins within {args.margin:g} um")

    failed = False
    for net in NETS:
        top_map = top_maps[net]
        slice_map = slice_maps[net]
        top_mv = 1e3 * args.scale * top_factor * top_map["drop"]
        slice_mv = 1e3 * args.scale * slice_map["drop"]
        worst_slice = int(np.argmax(slice_mv))
        own = np.ones(len(top_map["names"]), dtype=bool)
        for copy in copies:
            own[copy["row"][net]] = False

        # Candidates: (mV, x, y, place, instance)
        candidates = []
        near = []
        own_indices = np.flatnonzero(own)
        worst_own = own_indices[int(np.argmax(top_mv[own_indices]))]
        candidates.append((top_mv[worst_own], top_map["x"][worst_own], top_map["y"][worst_own], "top",
                           top_map["names"][worst_own]))
        distance = distance_to_boxes(top_map["x"], top_map["y"], keepouts)
        close = np.flatnonzero(own & (distance <= args.margin))
        if close.size:
            index = close[int(np.argmax(top_mv[close]))]
            near.append((top_mv[index], top_map["x"][index], top_map["y"][index], "top", top_map["names"][index]))

        for copy in copies:
            at_pins = top_mv[copy["row"][net]]
            x, y = place_in_top(copy, slice_map["x"], slice_map["y"])
            total = at_pins + slice_mv
            x_worst, y_worst = place_in_top(copy, slice_map["x"][worst_slice], slice_map["y"][worst_slice])
            print(f"{net} {copy['name']} {copy['orient']}: top at its pins {at_pins:.3f} mV + slice worst "
                  f"{slice_mv[worst_slice]:.3f} mV at {slice_map['names'][worst_slice]} ({x_worst:.2f}, {y_worst:.2f}) "
                  f"= {total[worst_slice]:.3f} mV ({100 * total[worst_slice] / (1e3 * args.supply):.3f}%)")
            candidates.append((total[worst_slice], x_worst, y_worst, copy["name"], slice_map["names"][worst_slice]))
            close = np.flatnonzero(distance_to_boxes(x, y, keepouts) <= args.margin)
            if close.size:
                index = close[int(np.argmax(total[close]))]
                near.append((total[index], x[index], y[index], copy["name"], slice_map["names"][index]))

        print(f"{net} top own: worst {top_mv[worst_own]:.3f} mV at {top_map['names'][worst_own]} "
              f"({top_map['x'][worst_own]:.2f}, {top_map['y'][worst_own]:.2f})")

        for label, points in (("worst", candidates), ("near keep-out", near)):
            if not points:
                print(f"FAIL {net} {label}: no pin within {args.margin:g} um of the keep-out")
                failed = True
                continue
            mv, x, y, place, instance = max(points, key=lambda point: point[0])
            verdict = "PASS" if mv <= limit_mv else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net} {label} {mv:.3f} mV ({100 * mv / (1e3 * args.supply):.3f}%, limit "
                  f"{limit_mv:.3f} mV) at ({x:.2f}, {y:.2f}) in {place} ({instance})")

    print(f"ir_hier: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
