#!/usr/bin/env python3
"""Metal1 rail pieces over the current limit, against the solver's voltages."""

import bisect
import csv
import re
import sys
from collections import defaultdict

# Limits
# The same rule as scripts/check_em.tcl: 35% of the LEF's DC limit at 1.25
# times the workload's peak current.
LOAD_SCALE = 1.25
LIMIT_SHARE = 0.35

# Neighbouring voltage nodes further apart than this leave a piece undecided
NODE_REACH_UM = 20.0


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_metal1(lef_path):
    text = open(lef_path).read()
    found = re.search(r"LAYER Metal1\b(.*?)END Metal1", text, re.S)
    if not found:
        fail(f"no Metal1 layer in {lef_path}")
    sheet = re.search(r"RESISTANCE RPERSQ\s+([\d.]+)", found[1])
    density = re.search(r"DCCURRENTDENSITY AVERAGE\s+([\d.]+)", found[1])
    if not sheet or not density:
        fail(f"Metal1 in {lef_path} has no sheet resistance or DC current limit")
    return float(sheet[1]), float(density[1])


def read_rails(def_path):
    """Rail heights and widths of each supply net from the followpin shapes."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {def_path}")
    scale = float(units[1])
    special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"{def_path} has no special nets")
    rails = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"^\s*- %s\b.*?;\s*$" % net, special[0], re.S | re.M)
        if not block:
            fail(f"{def_path} has no special net {net}")
        shapes = re.findall(r"Metal1 (\d+) \+ SHAPE FOLLOWPIN \( \S+ (\d+) \)", block[0])
        if not shapes:
            fail(f"{net} has no Metal1 rails in {def_path}")
        widths = {int(width) / scale for width, _ in shapes}
        if len(widths) != 1:
            fail(f"{net} rails have several widths: {sorted(widths)}")
        rails[net] = (widths.pop(), {round(int(y) / scale, 4) for _, y in shapes})
    return rails


def read_rows(path, columns):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != columns:
            fail(f"{path} does not have the expected {columns} columns")
        for number, row in enumerate(reader, start=2):
            if len(row) != columns:
                fail(f"{path} line {number} cannot be read: {row}")
            yield row


def main():
    if len(sys.argv) != 4:
        fail("usage: check_rail_pieces.py IR_DIR DEF LEF")
    ir_dir, def_path, lef_path = sys.argv[1:]
    sheet, lef_limit = read_metal1(lef_path)
    limit = LIMIT_SHARE * lef_limit
    rails = read_rails(def_path)
    print(f"Metal1 rail pieces over {limit:.3f} mA/um at {LOAD_SCALE} times the load, from {ir_dir}")
    print(f"sheet resistance {sheet} ohm per square, from {lef_path}")

    carried = 0
    undecided = 0
    flagged_total = 0
    for net, (width, heights) in rails.items():
        print(f"\n{net}: rails {width:.2f} um wide on {len(heights)} rows")

        # Read the voltage of every Metal1 node on a rail
        nodes = defaultdict(list)
        for _, _, layer, x, y, volts in read_rows(f"{ir_dir}/{net}.voltage.csv", 6):
            y = round(float(y), 4)
            if layer == "Metal1" and y in heights:
                nodes[y].append((float(x), float(volts)))
        for row in nodes.values():
            row.sort()
        if not nodes:
            fail(f"{net}.voltage.csv has no node on a rail")

        # Find rail pieces over the limit in the current file
        flagged = []
        for layer0, x0, y0, layer1, x1, y1, amps in read_rows(f"{ir_dir}/{net}.current.csv", 7):
            if layer0 != "Metal1" or layer1 != "Metal1" or y0 != y1:
                continue
            y = round(float(y0), 4)
            if y not in heights:
                continue
            density = abs(float(amps)) * 1e3 * LOAD_SCALE / width
            if density > limit:
                low, high = sorted((float(x0), float(x1)))
                flagged.append((low, high, y, abs(float(amps)), density))
        flagged_total += len(flagged)
        print(f"{len(flagged)} pieces over the limit in {net}.current.csv")
        if not flagged:
            continue

        # Current that the voltages drive along the rail across each piece
        print("from (um)            to (um)     length   file uA   density   "
              "node span (um)        dV uV   voltage uA   density   verdict")
        for low, high, y, amps, density in flagged:
            row = nodes.get(y, [])
            xs = [x for x, _ in row]
            left = bisect.bisect_right(xs, low) - 1
            right = bisect.bisect_left(xs, high)
            if left < 0 or right >= len(row) or row[right][0] - row[left][0] > NODE_REACH_UM:
                undecided += 1
                print(f"{low:9.3f} {y:9.3f}  {high:9.3f}  {high - low:6.2f}  {amps * 1e6:8.1f}  {density:8.3f}   "
                      "no voltage node within reach                                    undecided")
                continue
            span = row[right][0] - row[left][0]
            drop = abs(row[right][1] - row[left][1])
            driven = drop * width / (sheet * span)
            driven_density = driven * 1e3 * LOAD_SCALE / width
            verdict = "carried" if driven_density > limit else "not carried"
            if verdict == "carried":
                carried += 1
            print(f"{low:9.3f} {y:9.3f}  {high:9.3f}  {high - low:6.2f}  {amps * 1e6:8.1f}  {density:8.3f}   "
                  f"{row[left][0]:9.3f} {row[right][0]:9.3f}  {drop * 1e6:8.1f}  {driven * 1e6:10.1f}  "
                  f"{driven_density:8.3f}   {verdict}")

    print()
    if undecided:
        fail(f"{undecided} of {flagged_total} pieces have no voltage nodes within {NODE_REACH_UM} um")
    if carried:
        fail(f"the voltages carry {carried} of {flagged_total} pieces over the limit")
    print(f"PASS none of the {flagged_total} pieces over the limit is carried by the voltages along its rail")


main()
