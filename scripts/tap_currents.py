#!/usr/bin/env python3
"""Supply tap currents of the sign-off's static IR solution."""

import csv
import json
import re
import sys
import time
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")

# The current file keeps four significant digits, so its taps add up to the
# rail's current within 0.05%. One missing tap takes about 20% away.
TOLERANCE = 0.01

# The grid's targets hold at this multiple of peak current
MARGIN = 1.25

# Half a database unit, for points on a box edge
EDGE_UM = 0.0005

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}", flush=True)


def stop(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_taps(path):
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read the taps of {path}: {error}")
    return sources


def read_units(def_path):
    if not Path(def_path).is_file():
        stop(f"{def_path} is missing")
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    stop(f"{def_path} has no UNITS line before its components")


def read_solver_script(path, units):
    """Supply voltage and source boxes (layer, x0, y0, x1, y1 in um) that the solver was given."""
    try:
        text = path.read_text()
    except OSError as error:
        stop(f"cannot read the solver's script: {error}")
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.MULTILINE)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.MULTILINE)
    if not volts or not sources:
        stop(f"{path} holds no supply voltage or sources")
    boxes = []
    for layer, corners in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', sources.group(1)):
        x0, y0, x1, y1 = (int(value.strip('"')) / units for value in corners.split())
        boxes.append((layer, x0, y0, x1, y1))
    if not boxes:
        stop(f"{path}: cannot read its sources")
    return float(volts.group(1)), boxes


def inside(box, layer, x, y):
    box_layer, x0, y0, x1, y1 = box
    return (layer == box_layer and x0 - EDGE_UM <= x <= x1 + EDGE_UM
            and y0 - EDGE_UM <= y <= y1 + EDGE_UM)


def tap_currents(path, boxes):
    """Current and segment count leaving each box. The file holds magnitudes, which all flow out of a source."""
    currents = [0.0] * len(boxes)
    segments = [0] * len(boxes)
    rows = 0
    if not path.is_file():
        stop(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            stop(f"{path} starts with {header}, not the solver's segment columns")
        for row in reader:
            try:
                layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                current = float(row[6])
            except (IndexError, ValueError):
                stop(f"{path}:{reader.line_num}: unparsed line {row}")
            rows += 1
            for index, box in enumerate(boxes):
                if inside(box, layer0, x0, y0) != inside(box, layer1, x1, y1):
                    currents[index] += current
                    segments[index] += 1
    if not rows:
        stop(f"{path} has no segments")
    return currents, segments, rows


def main():
    if len(sys.argv) != 6:
        stop("usage: tap_currents.py GRID_TAPS_TOML IR_DIR SIGNOFF_REPORT_JSON DEF REPORT")
    started = time.monotonic()
    taps_path, ir_dir, report_json, def_path, report_path = sys.argv[1:]
    ir_dir = Path(ir_dir)

    # Read the taps, the units and the rail power
    taps = read_taps(taps_path)
    units = read_units(def_path)
    try:
        power_mw = json.loads(Path(report_json).read_text())["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        stop(f"cannot read power_mw from {report_json}: {error}")
    print(f"read the taps of {taps_path} and power_mw {power_mw:.3f} of {report_json}", flush=True)

    lines = [
        "Supply tap currents of cma_top",
        "",
        f"Read the taps of {taps_path}, the sign-off's static IR solution in {ir_dir}",
        f"and power_mw of {report_json}. That solution is at the sign-off's typical corner and the workload's peak.",
        "A tap's current is the sum over the segments that leave its source box. Currents scale with power,",
        f"so the second column is the first times {MARGIN}.",
        "",
        f"{'rail':5} {'tap':>3} {'x um':>9} {'y um':>9} {'segments':>9} {'peak mA':>9} {f'{MARGIN} x peak mA':>15} {'share':>7}",
    ]
    for net in RAILS:
        if net not in taps:
            fail(f"{taps_path} has no taps of {net}")
            continue
        volts, boxes = read_solver_script(ir_dir / f"{net}.tcl", units)

        # Match each tap to the one source box that holds it
        order = []
        for layer, x, y in sorted(taps[net], key=lambda tap: tap[1]):
            holders = [index for index, box in enumerate(boxes) if inside(box, layer, x, y)]
            if len(holders) != 1:
                fail(f"{net} tap {layer} ({x:.2f}, {y:.2f}) lies in {len(holders)} of the solver's source boxes")
                continue
            order.append((holders[0], x, y))
        if len(order) != len(boxes):
            fail(f"{net}: {len(boxes)} source boxes in {ir_dir / f'{net}.tcl'} for {len(taps[net])} taps")

        # Add up the current leaving each box
        current_file = ir_dir / f"{net}.current.csv"
        print(f"reading {current_file}", flush=True)
        currents, segments, rows = tap_currents(current_file, boxes)
        print(f"{net}: {rows} segments read", flush=True)

        total = power_mw / 1000.0 / volts
        tapped = sum(currents[index] for index, _, _ in order)
        for number, (index, x, y) in enumerate(order, 1):
            if not segments[index]:
                fail(f"{net} tap {number} at ({x:.2f}, {y:.2f}) has no segment leaving it")
            elif currents[index] <= 0.0:
                fail(f"{net} tap {number} at ({x:.2f}, {y:.2f}) carries no current")
            share = currents[index] / tapped if tapped else 0.0
            row = (f"{net:5} {number:3d} {x:9.2f} {y:9.2f} {segments[index]:9d} {1000 * currents[index]:9.3f} "
                   f"{1000 * MARGIN * currents[index]:15.3f} {100 * share:6.1f}%")
            lines.append(row)
            print(row, flush=True)
        difference = (tapped - total) / total
        lines.append(f"{net:5} {'sum':>3} {'':9} {'':9} {'':9} {1000 * tapped:9.3f} {1000 * MARGIN * tapped:15.3f}")
        lines.append(f"{net:5} rail current {power_mw:.3f} mW / {volts:g} V = {1000 * total:.3f} mA, "
                     f"{1000 * MARGIN * total:.3f} mA at {MARGIN} x peak; the taps differ by {100 * difference:+.2f}%")
        print(lines[-1], flush=True)
        if abs(difference) > TOLERANCE:
            fail(f"{net} taps add up to {1000 * tapped:.3f} mA, {100 * difference:+.2f}% from the rail's "
                 f"{1000 * total:.3f} mA, beyond {100 * TOLERANCE:g}%")
        if order:
            worst, x, y = max(order, key=lambda entry: currents[entry[0]])
            number = [entry[0] for entry in order].index(worst) + 1
            lines.append(f"{net:5} worst tap {number} at ({x:.2f}, {y:.2f}): {1000 * currents[worst]:.3f} mA at peak, "
                         f"{1000 * MARGIN * currents[worst]:.3f} mA at {MARGIN} x peak")
            print(lines[-1], flush=True)
        lines.append("")

    # Finish the report
    seconds = time.monotonic() - started
    lines.append(f"Measured in {seconds:.1f} s.")
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    Path(report_path).write_text("\n".join(lines) + "\n")
    print(f"wrote {report_path} in {seconds:.1f} s")
    if failures:
        print(f"tap currents failed: {len(failures)} faults")
        sys.exit(1)
    print("tap currents passed")


main()
