#!/usr/bin/env python3
"""Spare cell reach and ties."""

import re
import sys

# Limits, with distances in um of |dx| + |dy| between centres
REACH_UM = 200.0
GROUP_SPREAD_UM = 25.0
POSITION_TOLERANCE_UM = 0.01

# A tie net has at most 8 pins, its tie cell included, in every release
TIE_NET_PINS = 8
TIE_NET_LOADS = TIE_NET_PINS - 1

SPARE_KINDS = "nand2b|nand2|nand4|nor2|nor4|inv|a22oi|o21ai|mux2|xor2|buf|sdfrbp|tielo"
SPARE_NAME = re.compile(rf"^spare_(.+)_({SPARE_KINDS})(\d+)$")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
OPEN = "-"

faults = []


def fail(text):
    print(f"FAIL {text}")
    faults.append(text)


def give_up(text):
    fail(text)
    print("spare reach check failed: it could not run")
    sys.exit(1)


def read_lef(path):
    sizes, pins = {}, {}
    master = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                pins[master] = {}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = None
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del pins[master][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    # The kit's LEF gives the tie cell's output no direction, so it is set here.
    if pins.get(TIE_MASTER, {}).get(TIE_PIN, "") is None:
        pins[TIE_MASTER][TIE_PIN] = "OUTPUT"
    if not sizes:
        give_up(f"no cell sizes in {path}")
    return sizes, pins


def statements(stream):
    """Yield the statements of a DEF section, each up to its semicolon."""
    text = ""
    for line in stream:
        if line.lstrip().startswith("END "):
            return
        text += line
        if ";" in line:
            yield text
            text = ""


def read_def(path, sizes):
    units = None
    cells = {}
    nets = {}
    declared = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("END DESIGN"):
                ended = True
            elif line.startswith("COMPONENTS "):
                declared["COMPONENTS"] = int(line.split()[1])
                for text in statements(stream):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                    if not found:
                        give_up(f"unparsed component in {path}: {text.strip()[:80]}")
                    name, master = found[1].replace("\\", ""), found[2]
                    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    centre = None
                    if placed and master in sizes and units:
                        width, height = sizes[master]
                        if placed[3] in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        centre = (int(placed[1]) / units + width / 2, int(placed[2]) / units + height / 2)
                    cells[name] = (master, centre)
            elif line.startswith("NETS "):
                declared["NETS"] = int(line.split()[1])
                for text in statements(stream):
                    found = re.match(r"\s*-\s+(\S+)", text)
                    if not found:
                        give_up(f"unparsed net in {path}: {text.strip()[:80]}")
                    end = text.find("+")
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[found.end():end if end > 0 else None])
                    nets[found[1].replace("\\", "")] = [(cell.replace("\\", ""), pin) for cell, pin in pins]
    if units is None or not ended or declared != {"COMPONENTS": len(cells), "NETS": len(nets)}:
        give_up(f"{path} is incomplete: {len(cells)} components and {len(nets)} nets read, {declared} declared")
    return cells, nets


def read_list(path, change=None):
    """Read a spare list, and into change the release and, from release 1.3,
    the used spares, their pins and the existing pins on tie nets."""
    groups, listed = {}, {}
    release = None
    used, pin_lines, tie_lines = set(), {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if number == 1:
                found = re.search(r"\brelease (\d+)\.(\d+)\b", line)
                if not line.startswith("#") or not found:
                    give_up(f"{path} line 1 names no release: {line.strip()}")
                release = (int(found[1]), int(found[2]))
            try:
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "group" and len(words) >= 9 and len(words) % 3 == 0:
                    groups[words[1]] = {"centre": (float(words[2]), float(words[3])), "region": words[4],
                                        "count": int(words[5]), "leaves": []}
                    # Read each clock leaf beside the group, a net with its loads and distance
                    for net, loads, reach in zip(words[6::3], words[7::3], words[8::3]):
                        groups[words[1]]["leaves"].append((net, int(loads), float(reach)))
                elif words[0] == "cell" and (len(words) == 6 or len(words) == 7 and words[6] == "used"):
                    listed[words[2]] = (words[1], words[3], (float(words[4]), float(words[5])))
                    if len(words) == 7:
                        used.add(words[2])
                elif words[0] == "pin" and len(words) == 4:
                    key = (words[1].replace("\\", ""), words[2])
                    if key in pin_lines:
                        fail(f"{path} line {number} repeats the pin line of {key[0]}/{key[1]}")
                    pin_lines[key] = words[3].replace("\\", "")
                elif words[0] == "tie" and len(words) == 4:
                    key = (words[2].replace("\\", ""), words[3])
                    if key in tie_lines:
                        fail(f"{path} line {number} repeats the tie line of {key[0]}/{key[1]}")
                    tie_lines[key] = words[1].replace("\\", "")
                else:
                    raise ValueError
            except ValueError:
                give_up(f"{path} line {number} is not a group, cell, pin or tie line: {line.strip()}")
    if not groups or not listed:
        give_up(f"{path} lists no groups or no cells")

    # Release 1.2 lists use no spare, so they hold no marks, pins or ties
    if release < (1, 3) and (used or pin_lines or tie_lines):
        fail(f"{path} is a list of release {release[0]}.{release[1]} but marks used spares, pins or ties")
    if change is not None:
        change.update(release=release, used=used, pins=pin_lines, ties=tie_lines)
    return groups, listed


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    args = sys.argv[1:]
    leaf_reach = None
    if len(args) == 5 and args[3] == "--leaf-reach":
        leaf_reach = float(args[4])
        args = args[:3]
    if len(args) != 3:
        give_up("usage: check_spare_reach.py LAYOUT.def CELLS.lef SPARES.txt [--leaf-reach UM]")
    def_path, lef_path, list_path = args

    # Read the inputs
    try:
        print(f"reading {lef_path}")
        sizes, lef_pins = read_lef(lef_path)
        print(f"reading {list_path}")
        change = {}
        groups, listed = read_list(list_path, change)
        print(f"reading {def_path}")
        cells, nets = read_def(def_path, sizes)
    except OSError as error:
        give_up(f"cannot read {error.filename}: {error.strerror}")
    print(f"read {len(cells)} components and {len(nets)} nets")

    # Compare the list with the layout
    spares = {}
    for name, (master, centre) in cells.items():
        found = SPARE_NAME.match(name)
        if name.startswith("spare_") and not found:
            fail(f"spare cell {name} is not named spare_<group>_<cell><k>")
        elif found:
            spares[name] = found[1]
    for name in sorted(set(listed) - set(spares)):
        fail(f"listed spare {name} is not in the layout")
    for name in sorted(set(spares) - set(listed)):
        fail(f"spare {name} of the layout is not listed")
    members = {group: [] for group in groups}
    for name in sorted(set(spares) & set(listed)):
        group, master, centre = listed[name]
        members.setdefault(group, []).append(name)
        if group not in groups:
            fail(f"spare {name} is listed in group {group}, which the list does not hold")
        if spares[name] != group:
            fail(f"spare {name} is listed in group {group}")
        if cells[name][0] != master:
            fail(f"spare {name} is {cells[name][0]} in the layout and {master} in the list")
        if cells[name][1] is None:
            fail(f"spare {name} is not placed")
        elif distance(cells[name][1], centre) > POSITION_TOLERANCE_UM:
            x, y = cells[name][1]
            fail(f"spare {name} stands at ({x:.3f}, {y:.3f}) in the layout and at ({centre[0]:.3f}, {centre[1]:.3f}) in the list")
    for group, entry in groups.items():
        if len(members[group]) != entry["count"]:
            fail(f"group {group} has {len(members[group])} cells, the list says {entry['count']}")
    regions = {}
    for entry in groups.values():
        regions[entry["region"]] = regions.get(entry["region"], 0) + 1
    print(f"groups: {len(groups)} ({', '.join(f'{count} in {region}' for region, count in sorted(regions.items()))})")
    print(f"spare cells: {len(spares)}")

    # Hold each spare within reach of its group's centre
    print(f"checking that every spare stands within {GROUP_SPREAD_UM:g} um of its group's centre")
    for name, group in sorted(spares.items()):
        centre = cells[name][1]
        if group in groups and centre is not None and distance(centre, groups[group]["centre"]) > GROUP_SPREAD_UM:
            fail(f"spare {name} stands {distance(centre, groups[group]['centre']):.1f} um from the centre of {group}")

    # Check the ties and open outputs
    print("checking the spare pins")
    metal = change["release"] >= (1, 3)
    used = change["used"]
    pin_net = {}
    cell_pins = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            pin_net[(cell, pin)] = net
            cell_pins.setdefault(cell, {})[pin] = net
    tie_nets = {}
    tie_drivers = {}
    for name, group in sorted(spares.items()):
        master = cells[name][0]
        if master not in lef_pins:
            fail(f"spare {name} is {master}, which {lef_path} does not hold")
            continue
        for pin, direction in sorted(lef_pins[master].items()):
            net = pin_net.get((name, pin))
            if master == TIE_MASTER and pin == TIE_PIN:
                if net:
                    tie_nets[net] = group
                    tie_drivers.setdefault(net, []).append(name)
            elif name in used:
                continue
            elif direction == "OUTPUT":
                if net:
                    fail(f"spare output {name}/{pin} is on net {net}")
            elif direction == "INPUT":
                drivers = [cell for cell, cell_pin in nets.get(net, []) if cell_pin == TIE_PIN
                           and cells.get(cell, ("", None))[0] == TIE_MASTER and spares.get(cell) == group]
                if len(drivers) != 1:
                    fail(f"spare input {name}/{pin} is on {net or 'no net'}, not on a tie net of {group}")
            else:
                fail(f"pin {pin} of {master} has no direction in {lef_path}")

    # Compare the used spares with their pin lines
    if metal:
        print(f"checking {len(used)} used spares against their pin lines")
    for (name, pin), net in sorted(change["pins"].items()):
        if name not in cells:
            fail(f"pin line names {name}, which the layout does not have")
        elif name not in spares:
            fail(f"pin line names {name}, which is no spare")
        elif name not in used:
            fail(f"pin line names spare {name}, which is not marked used")
        if net != OPEN and net not in nets:
            fail(f"pin line of {name}/{pin} names net {net}, which the layout does not have")
    for name in sorted(used & set(spares)):
        master = cells[name][0]
        layout = cell_pins.get(name, {})
        for pin in sorted(set(lef_pins.get(master, {})) | set(layout) | {pin for cell, pin in change["pins"] if cell == name}):
            net = layout.get(pin)
            listed_net = change["pins"].get((name, pin))
            if pin not in lef_pins.get(master, {}):
                fail(f"used spare {name} has pin {pin} on {net or 'no net'}, and {master} has no such signal pin")
            elif listed_net is None:
                fail(f"used spare {name}/{pin} is on {net or 'no net'} and has no pin line")
            elif listed_net != (net or OPEN):
                fail(f"used spare {name}/{pin} is on {net or 'no net'} in the layout and on {listed_net} in the list")

    # Check the existing pins that the list puts on tie nets
    if metal:
        print(f"checking {len(change['ties'])} tie pins of existing cells")
    for (name, pin), net in sorted(change["ties"].items()):
        if net not in nets:
            fail(f"tie line names net {net}, which the layout does not have")
        elif net not in tie_nets:
            fail(f"tie line names net {net}, which no spare tie cell drives")
        if name not in cells:
            fail(f"tie line names {name}, which the layout does not have")
            continue
        if name in spares:
            fail(f"tie line names spare {name}, which needs pin lines instead")
            continue
        direction = lef_pins.get(cells[name][0], {}).get(pin)
        if direction is None:
            fail(f"tie line names {name}/{pin}, which {cells[name][0]} does not have")
        elif direction != "INPUT":
            fail(f"tie line names {name}/{pin}, which is no input")
        elif pin_net.get((name, pin)) != net:
            fail(f"tie pin {name}/{pin} is on {pin_net.get((name, pin)) or 'no net'} in the layout and on {net} in the list")

    # Hold each tie net to its own tie cell and listed loads
    for net, group in sorted(tie_nets.items()):
        if not metal:
            if len(nets[net]) > TIE_NET_PINS:
                fail(f"tie net {net} has {len(nets[net])} pins, more than {TIE_NET_PINS}")
            for cell, pin in nets[net]:
                if spares.get(cell) != group:
                    fail(f"tie net {net} of {group} reaches {cell}/{pin}, which is no spare of {group}")
            continue
        drivers = tie_drivers[net]
        if len(drivers) > 1:
            fail(f"tie net {net} joins the outputs of {len(drivers)} tie cells, {', '.join(drivers)}")
        loads = [(cell, pin) for cell, pin in nets[net] if cell not in drivers or pin != TIE_PIN]
        if len(loads) > TIE_NET_LOADS:
            fail(f"tie net {net} has {len(loads)} loads, more than {TIE_NET_LOADS}")
        for cell, pin in loads:
            direction = lef_pins.get(cells.get(cell, ("", None))[0], {}).get(pin)
            if cell in used:
                allowed = direction == "INPUT" and change["pins"].get((cell, pin)) == net
            elif cell in spares:
                allowed = direction == "INPUT" and spares[cell] == group
            else:
                allowed = change["ties"].get((cell, pin)) == net
            if not allowed:
                fail(f"tie net {net} of {group} reaches {cell}/{pin}, which is neither an input of an unused spare of {group}"
                     " nor a pin that the list puts on it")
    print(f"tie nets: {len(tie_nets)}, the largest with {max((len(nets[net]) for net in tie_nets), default=0)} pins")
    masters = {}
    for name in used:
        masters[listed[name][1]] = masters.get(listed[name][1], 0) + 1
    kinds = f" ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})" if masters else ""
    print(f"used spares: {len(used)}{kinds}, tie pins: {len(change['ties'])} on {len(set(change['ties'].values()))} tie nets")

    # Measure the reach from every standard cell to its nearest group
    centres = [(group, entry["centre"]) for group, entry in groups.items()]
    checked = 0
    far = 0
    worst = (-1.0, "", "")
    for name, (master, centre) in cells.items():
        if master not in sizes or FILL_MASTER.match(master) or centre is None:
            continue
        checked += 1
        reach, group = min((distance(centre, group_centre), group) for group, group_centre in centres)
        if reach > REACH_UM:
            far += 1
        worst = max(worst, (reach, name, group))
    print(f"standard cells checked: {checked}")
    if not checked:
        give_up(f"{def_path} has no placed standard cells")
    reach, name, group = worst
    print(f"worst reach {reach:.1f} um: {name} at ({cells[name][1][0]:.2f}, {cells[name][1][1]:.2f}), nearest group {group}")
    if far:
        fail(f"{far} cells are more than {REACH_UM:g} um from a spare group, the farthest {name} at {reach:.1f} um from {group}")

    # Hold a free-running clk leaf with a load to spare within reach of each group
    if leaf_reach is not None:
        print(f"checking that every group has a free-running clk leaf with a load to spare within {leaf_reach:g} um")
        far_groups = 0
        for group, entry in sorted(groups.items()):
            if not entry["leaves"]:
                fail(f"group {group} lists no free-running clk leaf")
                continue
            net, loads, reach = entry["leaves"][0]
            print(f"group {group}: leaf {net}, {loads} loads, {reach:.1f} um")
            if loads >= 8:
                fail(f"the leaf {net} of group {group} has {loads} loads and no load to spare")
            if reach > leaf_reach:
                far_groups += 1
                fail(f"group {group} has its nearest free-running clk leaf {net} {reach:.1f} um away, over {leaf_reach:g} um")
        print(f"groups farther than {leaf_reach:g} um from such a leaf: {far_groups}")

    if faults:
        print(f"spare reach check failed: {len(faults)} faults")
        sys.exit(1)
    print("spare reach check passed")


if __name__ == "__main__":
    main()
