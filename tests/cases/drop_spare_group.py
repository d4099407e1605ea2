#!/usr/bin/env python3
"""Spare layout without one group."""

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_spare_reach as reach  # noqa: E402

def_path, lef_path, list_path, def_target, list_target = sys.argv[1:]
print(f"reading {def_path} and {list_path}")
sizes, pins = reach.read_lef(lef_path)
groups, listed = reach.read_list(list_path)
cells, nets = reach.read_def(def_path, sizes)

# Find each cell's nearest and second nearest group
# Spare cells are left out, because those of the dropped group go with it
# and every other one stays near its own group.
nearest_reach = {group: (0.0, "") for group in groups}
second_reach = {group: (0.0, "") for group in groups}
for name, (master, centre) in cells.items():
    if master not in sizes or reach.FILL_MASTER.match(master) or centre is None or name in listed:
        continue
    (first, group), (second, _) = sorted((reach.distance(centre, entry["centre"]), group) for group, entry in groups.items())[:2]
    nearest_reach[group] = max(nearest_reach[group], (first, name))
    second_reach[group] = max(second_reach[group], (second, name))

# Pick the group whose loss leaves a cell farthest from the rest
losses = {}
for group in groups:
    others = max(value for other, value in nearest_reach.items() if other != group)
    losses[group] = max(second_reach[group], others)
dropped = max(losses, key=lambda group: losses[group][0])
distance, name = losses[dropped]
print(f"dropping group {dropped}, which leaves {name} {distance:.1f} um from the nearest other group")
if distance <= reach.REACH_UM:
    print(f"FAIL no group leaves a cell more than {reach.REACH_UM:g} um away")
    sys.exit(1)

# Find the group's cells and tie nets
dropped_cells = {cell for cell, (group, master, centre) in listed.items() if group == dropped}
dropped_nets = {net for net, net_pins in nets.items() if net_pins and all(cell in dropped_cells for cell, pin in net_pins)}
for net, net_pins in nets.items():
    if net not in dropped_nets and any(cell in dropped_cells for cell, pin in net_pins):
        print(f"FAIL net {net} joins group {dropped} to cells outside it")
        sys.exit(1)

# Copy the DEF without them
section = None
skipping = False
with open(def_path) as source, open(def_target, "w") as target:
    for line in source:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            removed = len(dropped_cells) if section == "COMPONENTS" else len(dropped_nets)
            line = f"{section} {int(words[1]) - removed} ;\n"
        elif words and words[0] == "END":
            section = None
        elif section and words and words[0] == "-":
            item = words[1].replace("\\", "")
            skipping = item in (dropped_cells if section == "COMPONENTS" else dropped_nets)
        if not skipping:
            target.write(line)
        elif ";" in line:
            skipping = False
print(f"wrote {def_target} without {len(dropped_cells)} cells and {len(dropped_nets)} nets")

# Copy the list without the group
with open(list_path) as source, open(list_target, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] in (["group"], ["cell"]) and words[1] == dropped:
            continue
        target.write(line)
print(f"wrote {list_target} without group {dropped}")
