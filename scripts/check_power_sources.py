#!/usr/bin/env python3
"""Supply taps of the sign-off configuration against the grid's own."""

import sys
import tomllib

# Tap positions agree when within this many microns
TOLERANCE_UM = 0.005


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_sources(path):
    try:
        with open(path, "rb") as stream:
            power = tomllib.load(stream).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    sources = power.get("sources", {})
    if not sources:
        fail(f"{path} has no [power] sources")
    return sources


def main():
    if len(sys.argv) != 3:
        fail("usage: check_power_sources.py SIGNOFF_TOML GRID_SOURCES_TOML")
    config_path, grid_path = sys.argv[1:]
    config = read_sources(config_path)
    grid = read_sources(grid_path)
    print(f"comparing the taps of {config_path} with {grid_path}")

    faults = 0
    for net in sorted(set(config) | set(grid)):
        given = config.get(net, [])
        built = grid.get(net, [])
        if len(given) != len(built):
            print(f"FAIL {net}: {len(given)} taps in the configuration, {len(built)} in the grid")
            faults += 1
            continue
        for (layer, x, y), (grid_layer, grid_x, grid_y) in zip(sorted(given), sorted(built)):
            if layer != grid_layer or abs(x - grid_x) > TOLERANCE_UM or abs(y - grid_y) > TOLERANCE_UM:
                print(f"FAIL {net}: tap {layer} ({x}, {y}) where the grid has {grid_layer} ({grid_x}, {grid_y})")
                faults += 1
        print(f"{net}: {len(given)} taps compared")
    if faults:
        fail(f"{faults} taps differ")
    print("PASS the configuration feeds the grid at its own taps")


main()
