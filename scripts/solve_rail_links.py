#!/usr/bin/env python3
"""Supply network solved with and without the cells' terminal links."""

import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg
from scipy.sparse.csgraph import connected_components

LOAD_SCALE = 1.25
RAIL_WIDTH_UM = 0.44


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def terminal_key(row):
    return f"ITermNode_{row[2]}_{round(float(row[3]) * 1000)}_{round(float(row[4]) * 1000)}"


def read_network(path):
    index, rows, columns, ohms = {}, [], [], []
    pattern = re.compile(r"^R\d+ (\S+) (\S+) R=(\S+)")
    sinks_follow = False
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                rows.append(index.setdefault(found[1], len(index)))
                columns.append(index.setdefault(found[2], len(index)))
                ohms.append(float(found[3]))
            elif line.startswith("* Sinks"):
                sinks_follow = True
    if not ohms or not sinks_follow:
        fail(f"{path} holds no complete resistor list")
    names = [""] * len(index)
    for name, number in index.items():
        names[number] = name
    return index, names, np.array(rows), np.array(columns), np.array(ohms)


def read_watts(script):
    found = re.search(r'set ::so::watts \[list (.*?)\]\n', open(script).read(), re.S)
    if not found:
        fail(f"{script} has no instance powers")
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', found[1])
    return {tokens[i].replace("\\", ""): float(tokens[i + 1]) for i in range(0, len(tokens), 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spice", help="resistor list from scripts/dump_supply_network.tcl")
    parser.add_argument("ir_dir", help="the sign-off's ir folder")
    parser.add_argument("net", choices=("VDD", "VSS"))
    parser.add_argument("--unlink", default="", help="instance name prefix whose links go, or * for every cell")
    parser.add_argument("--probe", action="append", default=[], help="X0:X1:Y of a Metal1 rail piece in um")
    arguments = parser.parse_args()

    print(f"reading {arguments.spice}")
    index, names, rows, columns, ohms = read_network(arguments.spice)
    print(f"{len(ohms)} resistors, {len(index)} nodes")

    # Hang each instance's current on its terminal nodes
    # An SRAM has two terminals on VDD (VDD! and VDDARRAY!) and gets half of
    # its current on each.
    watts = read_watts(f"{arguments.ir_dir}/{arguments.net}.tcl")
    volts = float(re.search(r'set ::so::volts "([\d.]+)"', open(f"{arguments.ir_dir}/{arguments.net}.tcl").read())[1])
    supply = volts if arguments.net == "VDD" else 0.0
    terminals = defaultdict(list)
    with open(f"{arguments.ir_dir}/{arguments.net}.voltage.csv") as stream:
        for row in csv.reader(stream):
            if row[0] == "Instance":
                continue
            key = terminal_key(row)
            if key not in index:
                fail(f"the terminal of {row[0]} is not in the network")
            terminals[row[0].replace("\\", "")].append((index[key], row[1]))
    sink = np.zeros(len(index))
    for name, power in watts.items():
        if name not in terminals:
            fail(f"{name} draws power and has no terminal on {arguments.net}")
        for number, _ in terminals[name]:
            sink[number] += power / volts / len(terminals[name])
    print(f"hung {sink.sum() * 1e3:.4f} mA of {len(watts)} instances on the network")

    # Take out the chosen terminal links and share their current over the nodes they touched
    if arguments.unlink:
        chosen = np.zeros(len(index), dtype=bool)
        # Row cells only, so an SRAM's terminals (VDD!, VDDARRAY!, VSS!) stay tied to its pins
        for name, pins in terminals.items():
            if arguments.unlink == "*" or name.startswith(arguments.unlink):
                for number, pin in pins:
                    chosen[number] |= pin == arguments.net
        link = chosen[rows] | chosen[columns]
        touched = defaultdict(list)
        for first, second in zip(rows[link], columns[link]):
            terminal, other = (first, second) if chosen[first] else (second, first)
            touched[terminal].append(other)
        for terminal, others in touched.items():
            share = sink[terminal] / len(others)
            sink[terminal] = 0.0
            for other in others:
                sink[other] += share
        rows, columns, ohms = rows[~link], columns[~link], ohms[~link]
        print(f"took out {link.sum()} links of {len(touched)} terminals ({arguments.unlink})")

    # Solve with the taps held at the supply
    conductance = 1.0 / ohms
    count = len(index)
    matrix = sparse.coo_matrix(
        (np.concatenate([conductance, conductance, -conductance, -conductance]),
         (np.concatenate([rows, columns, rows, columns]), np.concatenate([rows, columns, columns, rows]))),
        shape=(count, count)).tocsr()
    taps = np.array([name.startswith("BPinNode_") for name in names])
    if not taps.any():
        fail("the network has no tap")
    _, label = connected_components(matrix, directed=False)
    fed = np.isin(label, np.unique(label[taps]))
    if sink[~fed].sum() > 0:
        fail(f"{sink[~fed].sum() * 1e6:.3f} uA hang on nodes without a path to a tap")
    free = np.flatnonzero(fed & ~taps)
    fixed = np.flatnonzero(taps)
    sign = -1.0 if arguments.net == "VDD" else 1.0
    right = sign * sink[free] - matrix[free][:, fixed] @ np.full(len(fixed), supply)
    print(f"solving {len(free)} nodes")
    voltage = np.full(count, supply)
    voltage[free] = linalg.spsolve(matrix[free][:, free].tocsc(), right)
    current = np.abs(voltage[rows] - voltage[columns]) * conductance
    print(f"worst drop {np.max(np.abs(supply - voltage[fed])) * 1e3:.3f} mV")

    # Report the probes and the worst rail pieces
    def density(amperes):
        return amperes * 1e3 * LOAD_SCALE / RAIL_WIDTH_UM

    for probe in arguments.probe:
        x0, x1, y = (round(float(value) * 1000) for value in probe.split(":"))
        first, second = index.get(f"Node_Metal1_{x0}_{y}"), index.get(f"Node_Metal1_{x1}_{y}")
        hit = np.flatnonzero(((rows == first) & (columns == second)) | ((rows == second) & (columns == first)))
        if first is None or second is None or not len(hit):
            fail(f"no Metal1 resistor joins the probe {probe}")
        print(f"probe {probe}: {current[hit[0]] * 1e6:.2f} uA, {density(current[hit[0]]):.4f} mA/um at {LOAD_SCALE} times")
    metal1 = np.array([name.startswith("Node_Metal1_") for name in names])
    heights = np.array([int(name.rsplit("_", 1)[1]) if name.startswith("Node_") else -1 for name in names])
    pieces = np.flatnonzero(metal1[rows] & metal1[columns] & (heights[rows] == heights[columns]))
    for k in pieces[np.argsort(-current[pieces])][:3]:
        x0, y = (int(value) / 1000 for value in names[rows[k]].split("_")[2:4])
        x1 = int(names[columns[k]].split("_")[2]) / 1000
        print(f"worst piece {x0:.3f}:{x1:.3f}:{y:.2f}: {current[k] * 1e6:.2f} uA, {density(current[k]):.4f} mA/um")


main()
