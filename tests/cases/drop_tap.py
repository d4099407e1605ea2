#!/usr/bin/env python3
"""Copy of a rail's current file without the segments at one of its taps."""

import sys
import tomllib

# A tap's source box is 6 um wide, so its nodes lie within this reach
REACH_UM = 6.0

taps_path, net, number, source_path, target_path = sys.argv[1:]
with open(taps_path, "rb") as stream:
    taps = sorted(tomllib.load(stream)["power"]["sources"][net], key=lambda tap: tap[1])
layer, x, y = taps[int(number) - 1]


def near(node_layer, node_x, node_y):
    return node_layer == layer and abs(float(node_x) - x) <= REACH_UM and abs(float(node_y) - y) <= REACH_UM


dropped = 0
with open(source_path) as source, open(target_path, "w") as target:
    target.write(source.readline())
    for line in source:
        fields = line.split(",")
        if near(*fields[0:3]) or near(*fields[3:6]):
            dropped += 1
            continue
        target.write(line)
print(f"dropped {dropped} segments at {net} tap {number} ({x}, {y}) from {source_path}")
