#!/usr/bin/env python3
"""Timing tables of a kit-library configuration against the locked limits"""

import sys
import tomllib


def tables(path):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    return {key: data.get(key) for key in ("kind", "kit", "timing", "routing")}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_kit_timing.py CONFIGURATION LIMITS")
    configuration, limits = sys.argv[1:]
    print(f"comparing the clocks, ports and routing of {configuration} with {limits}")
    restated = tables(configuration)
    locked = tables(limits)
    failures = 0
    for key, value in locked.items():
        if value is None:
            print(f"FAIL {limits} has no {key}")
            failures += 1
        elif restated[key] != value:
            print(f"FAIL {key} of {configuration} differs from the locked limits")
            failures += 1
        else:
            entries = sum(len(entry) for entry in value.values()) if isinstance(value, dict) and key == "timing" else 1
            print(f"same {key} ({entries} entries)" if key == "timing" else f"same {key}")
    if failures:
        sys.exit(1)
    print("PASS the restated timing tables equal the locked ones")


main()
