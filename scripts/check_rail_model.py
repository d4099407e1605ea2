#!/usr/bin/env python3
"""Rail current density from the cells' own currents."""

import csv
import os
import re
import sys
from collections import defaultdict

# Limits
# Every rail is held to 35% of the LEF's DC limit of Metal1 (1 mA/um) at 1.25
# times the workload's peak current, the same rule as scripts/check_em.tcl.
LOAD_SCALE = 1.25
RAIL_LIMIT = 0.35 * 1.0
VOLTS = 1.2


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_cell_widths(lef_path):
    widths, name = {}, None
    with open(lef_path) as stream:
        for line in stream:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found[1]
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                widths[name] = float(found[1])
    if not widths:
        fail(f"no cell sizes in {lef_path}")
    return widths


def read_layout(def_path):
    units, row_height, declared = None, None, 0
    cells = []
    rails = {"VDD": defaultdict(list), "VSS": defaultdict(list)}
    stacks = {"VDD": defaultdict(list), "VSS": defaultdict(list)}
    section, net = None, None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW ") and row_height is None:
                row_height = "pending"
            elif line.startswith("COMPONENTS"):
                section = "components"
                declared = int(line.split()[1])
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found:
                    cells.append((found[1].replace("\\", ""), found[2], int(found[3]), int(found[4]), found[5]))
            elif section == "special":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found[1]
                if net not in rails:
                    continue
                found = re.search(r"Metal1 \d+ \+ SHAPE FOLLOWPIN \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(\S+)\s*\)", line)
                if found:
                    rails[net][int(found[2])].append((int(found[1]), int(found[3])))
                    continue
                found = re.search(r"Metal1 0 \+ SHAPE STRIPE \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(via1_\S+)", line)
                if found:
                    stacks[net][int(found[2])].append(int(found[1]))
    if units is None or not cells:
        fail(f"{def_path} has no units or no placed components")
    if len(cells) != declared:
        fail(f"{def_path} declares {declared} components and {len(cells)} were read")
    for net in rails:
        if not rails[net] or not stacks[net]:
            fail(f"{def_path} has no Metal1 rails or no rail via stacks on {net}")
    return units, cells, rails, stacks


def read_currents(power_path, scale):
    currents = {}
    with open(power_path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            fail(f"{power_path} has no total_w column")
        for row in rows:
            try:
                currents[row["instance"].replace("\\", "")] = max(0.0, float(row["total_w"])) / VOLTS * 1e3 * scale
            except ValueError:
                fail(f"unparsed line of {power_path}: {row}")
    if not currents:
        fail(f"{power_path} has no instances")
    return currents


def worst_in_section(loads, left, right):
    """Largest current along a rail between two stacks at equal potential, or towards one stack."""
    loads = sorted(loads)
    if left is None or right is None:
        total = sum(current for _, current in loads)
        return total
    span = right - left
    to_left = [current * (right - x) / span for x, current in loads]
    to_right = [current * (x - left) / span for x, current in loads]
    worst = sum(to_left)
    flowing_right = 0.0
    flowing_left = sum(to_left)
    for index in range(len(loads)):
        flowing_left -= to_left[index]
        flowing_right += to_right[index]
        worst = max(worst, abs(flowing_left - flowing_right))
    return max(worst, sum(to_right))


def main():
    def_path, lef_path, power_path = sys.argv[1:4]
    scale = LOAD_SCALE * float(os.environ.get("RAIL_EXTRA_SCALE", "1"))
    print(f"reading {def_path}, {lef_path} and {power_path}")
    widths = read_cell_widths(lef_path)
    units, cells, rails, stacks = read_layout(def_path)
    currents = read_currents(power_path, scale)
    print(f"read {len(cells)} placed components, {sum(len(v) for v in rails['VDD'].values())} VDD and "
          f"{sum(len(v) for v in rails['VSS'].values())} VSS rail pieces")

    # Hang each cell's current on its two rails
    row_height = round(3.78 * units)
    loads = {"VDD": defaultdict(list), "VSS": defaultdict(list)}
    hung = 0
    for name, master, x, y, orient in cells:
        if master not in widths or name not in currents:
            continue
        centre = x + widths[master] * units / 2
        top, bottom = y + row_height, y
        vdd_y, vss_y = (top, bottom) if orient in ("N", "FN") else (bottom, top)
        loads["VDD"][vdd_y].append((centre, currents[name]))
        loads["VSS"][vss_y].append((centre, currents[name]))
        hung += 1
    print(f"hung {hung} cells on their rails, currents times {scale:g}")

    # Walk every rail piece between its via stacks
    failures = 0
    report = []
    for net in ("VDD", "VSS"):
        worst = (0.0, None)
        over = 0
        for y, on_rail in loads[net].items():
            pieces = rails[net].get(y)
            if not pieces:
                print(f"FAIL {net}: {len(on_rail)} cells at y {y / units:.2f} have no {net} rail")
                failures += 1
                continue
            for x0, x1 in pieces:
                here = [(x, current) for x, current in on_rail if x0 <= x <= x1]
                if not here:
                    continue
                vias = sorted(x for x in stacks[net].get(y, []) if x0 <= x <= x1)
                if not vias:
                    print(f"FAIL {net}: rail piece at y {y / units:.2f} from x {x0 / units:.2f} has no via stack")
                    failures += 1
                    continue
                bounds = [None] + vias + [None]
                for left, right in zip(bounds, bounds[1:]):
                    low = x0 if left is None else left
                    high = x1 if right is None else right
                    section = [(x, current) for x, current in here if low <= x < high]
                    if not section:
                        continue
                    current = worst_in_section(section, left, right)
                    density = current / 0.44
                    if density > RAIL_LIMIT:
                        over += 1
                    if density > worst[0]:
                        worst = (density, (low / units, y / units, current))
        density, (x, y, current) = worst
        margin = 100 * (RAIL_LIMIT - density) / RAIL_LIMIT
        report.append(f"{net}  Metal1 rail  worst at ({x:.2f} {y:.2f})  {current:.4f} mA  {density:.4f} mA/um  "
                      f"limit {RAIL_LIMIT:.4f}  margin {margin:.1f}%  sections over: {over}")
        if over:
            failures += 1
    print("\n".join(report))
    if failures:
        print("FAIL the rail model found rails over their limit or without a via stack")
        return 1
    print("PASS every rail section carries its cells' current within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
