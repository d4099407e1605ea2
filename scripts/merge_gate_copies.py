#!/usr/bin/env python3
"""Clock gate copies folded into their gates, for the equivalence proof."""

import re
import sys

GATE_MASTER = "sg13g2_slgcp_1"
COPY_NAME = re.compile(r"^(.*)_copy(\d+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


def main():
    if len(sys.argv) != 3:
        fail("usage: merge_gate_copies.py NETLIST.v MERGED.v")
    source, target = sys.argv[1:]
    print(f"reading {source}")
    text = open(source).read()

    # Read every cell with its pins
    cells = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        spans[name] = match.span()
    if not cells:
        fail(f"{source} holds no cells")
    print(f"read {len(cells)} cells")

    # Follow a net back through buffers to the net that feeds them
    driver = {}
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_buf_") and "X" in pins and "A" in pins:
            driver[pins["X"]] = pins["A"]

    def root(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            net = driver[net]
        return net

    # Check each copy against its gate and fold it in
    renames = {}
    removed = []
    copies = [name for name, (master, pins) in cells.items() if master == GATE_MASTER and COPY_NAME.match(name)]
    gates = [name for name, (master, pins) in cells.items() if master == GATE_MASTER and not COPY_NAME.match(name)]
    print(f"clock gates: {len(gates)}, copies: {len(copies)}")
    for name in sorted(copies):
        original = COPY_NAME.match(name).group(1)
        if original not in cells or cells[original][0] != GATE_MASTER:
            fail(f"copy {name} has no gate {original}")
        copy_pins, gate_pins = cells[name][1], cells[original][1]
        for pin in ("GATE", "SCE", "CLK"):
            if pin not in copy_pins or pin not in gate_pins:
                fail(f"{pin} of {name} or {original} is not connected")
            if root(copy_pins[pin]) != root(gate_pins[pin]):
                fail(f"{pin} of {name} comes from {root(copy_pins[pin])}, that of {original} from {root(gate_pins[pin])}")
        if "GCLK" not in copy_pins or "GCLK" not in gate_pins:
            fail(f"GCLK of {name} or {original} is not connected")
        renames[copy_pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(name)
    print(f"every copy takes its gate's enable, scan enable and clock: {len(removed)} copies folded")

    # Write the netlist without the copies, their loads on the gates' outputs
    pieces = []
    last = 0
    for name in sorted(removed, key=lambda item: spans[item][0]):
        start, end = spans[name]
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    merged = "".join(pieces)

    def rename(match):
        net = plain(match.group(2))
        if net not in renames:
            return match.group(0)
        new = renames[net]
        written = f"\\{new} " if re.search(r"[^\w]", new) else new
        return f".{match.group(1)}({written})"

    merged = PIN.sub(rename, merged)
    open(target, "w").write(merged)
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
