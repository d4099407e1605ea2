#!/usr/bin/env python3
"""Mask layer comparison of two GDS files."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_AND_VIA = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
                 "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TILE_UM = 200.0

start = time.time()


def give_up(text):
    print(f"FAIL mask comparison could not run: {text}")
    sys.exit(2)


def progress(text):
    print(f"[{time.time() - start:6.1f} s] {text}", flush=True)


def read_layer_names(path):
    if not os.path.isfile(path):
        give_up(f"no layer properties file {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        give_up(f"cannot parse {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.strip()
    if not names:
        give_up(f"no layer names in {path}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        give_up(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        give_up(f"no cell {top_name} in {path}")
    return layout, top


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return layout.layer(key[0], key[1]) if index is None else index


# Marker layers such as prBoundary and Recog fall in the base class, so a
# change to them fails unless the allow list names them.
def layer_class(name):
    return "metal and via" if name.split(".")[0] in METAL_AND_VIA else "base"


def parse_allow(text, names):
    allowed = set()
    for item in filter(None, re.split(r"[\s,]+", text)):
        number = re.fullmatch(r"(\d+)/(\d+)", item)
        if number:
            found = {(int(number.group(1)), int(number.group(2)))}
        else:
            found = {key for key, name in names.items() if name == item or name.split(".")[0] == item}
        if not found:
            give_up(f"allowed layer {item} is not in the layer map")
        allowed |= found
    return allowed


def own_texts(cell, index):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(db.Shapes.STexts))


def instance_counts(layout, cell):
    counts = Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        trans = array.cplx_trans
        counts[(layout.cell(array.cell_index).name, trans.angle, trans.mag, trans.is_mirror(), trans.disp.x, trans.disp.y,
                array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)] += 1
    return counts


def subtree_layers(layout, cell_name, keys):
    cell = layout.cell(cell_name)
    return {key for key in keys if not cell.bbox(layer_index(layout, key)).empty()}


# Prove layers equal cell by cell, so that only the others need a flat XOR.
# A layer is clean when every common cell has the same own shapes and texts on
# it and no instance that differs between the files has shapes on it.
def changed_layers(layout_a, top_a, layout_b, top_b, keys):
    cells_a = {layout_a.cell(index).name for index in top_a.called_cells()} | {top_a.name}
    cells_b = {layout_b.cell(index).name for index in top_b.called_cells()} | {top_b.name}
    changed = set()
    for name in sorted(cells_a & cells_b):
        cell_a, cell_b = layout_a.cell(name), layout_b.cell(name)

        # compare instances
        counts_a, counts_b = instance_counts(layout_a, cell_a), instance_counts(layout_b, cell_b)
        for child in {entry[0] for entry in (counts_a - counts_b) + (counts_b - counts_a)}:
            if child in cells_a:
                changed |= subtree_layers(layout_a, child, keys)
            if child in cells_b:
                changed |= subtree_layers(layout_b, child, keys)

        # compare own shapes
        for key in keys - changed:
            index_a, index_b = layer_index(layout_a, key), layer_index(layout_b, key)
            region_a = db.Region(cell_a.shapes(index_a))
            region_b = db.Region(cell_b.shapes(index_b))
            if not (region_a ^ region_b).is_empty() or own_texts(cell_a, index_a) != own_texts(cell_b, index_b):
                changed.add(key)
    return changed


def flat_texts(layout, top, key):
    found = {}
    iterator = top.begin_shapes_rec(layer_index(layout, key))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        text = (shape.text_string, str(iterator.trans() * shape.text_trans))
        found[text] = found.get(text, 0) + 1
        iterator.next()
    return found


def texts_only_in(first, second):
    return sum(max(0, count - second.get(text, 0)) for text, count in first.items())


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", default="cma_top")
    parser.add_argument("--allow", default="", help="layers allowed to differ: names (Metal1, Metal1.pin) or numbers (8/0)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, also those equal cell by cell")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_PROPERTIES))
    arguments = parser.parse_args()

    # read the layer names and allow list
    names = read_layer_names(arguments.layer_map)
    allowed = parse_allow(arguments.allow, names)

    # read both files
    progress(f"reading A {arguments.gds_a}")
    layout_a, top_a = read_layout(arguments.gds_a, arguments.top)
    progress(f"reading B {arguments.gds_b}")
    layout_b, top_b = read_layout(arguments.gds_b, arguments.top)
    if layout_a.dbu != layout_b.dbu:
        give_up(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")

    # name every layer
    keys = layer_keys(layout_a) | layer_keys(layout_b)
    unnamed = sorted(key for key in keys if key not in names)
    if unnamed:
        give_up("layers with no name in the layer map: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
    progress(f"{len(keys)} layers in the two files")

    # find the layers that can differ
    changed = set(keys) if arguments.xor_all else changed_layers(layout_a, top_a, layout_b, top_b, keys)
    progress(f"{len(keys) - len(changed)} layers are equal cell by cell, {len(changed)} go to the XOR")

    # flat XOR of those layers in tiles
    processor = db.TilingProcessor()
    processor.threads = max(1, arguments.threads)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = layout_a.dbu
    outputs = {}
    statements = []
    for layer, datatype in sorted(changed):
        suffix = f"{layer}_{datatype}"
        processor.input(f"a{suffix}", layout_a, top_a.cell_index(), layer_index(layout_a, (layer, datatype)))
        processor.input(f"b{suffix}", layout_b, top_b.cell_index(), layer_index(layout_b, (layer, datatype)))
        outputs[(layer, datatype)] = (db.Region(), db.Region())
        processor.output(f"only_a{suffix}", outputs[(layer, datatype)][0])
        processor.output(f"only_b{suffix}", outputs[(layer, datatype)][1])
        statements.append(f"_output(only_a{suffix}, a{suffix} - b{suffix}); _output(only_b{suffix}, b{suffix} - a{suffix})")
    if statements:
        progress(f"XOR of {len(statements)} layers in {TILE_UM:.0f} um tiles on {processor.threads} threads")
        processor.queue("; ".join(statements))
        try:
            processor.execute("mask XOR")
        except RuntimeError as error:
            give_up(f"XOR failed: {error}")

    # count the differences
    differing = []
    for key in sorted(outputs):
        only_a, only_b = outputs[key]
        texts_a, texts_b = flat_texts(layout_a, top_a, key), flat_texts(layout_b, top_b, key)
        texts = (texts_only_in(texts_a, texts_b), texts_only_in(texts_b, texts_a))
        if only_a.is_empty() and only_b.is_empty() and texts == (0, 0):
            continue
        xor_count = (only_a + only_b).merged().count()
        differing.append((key, xor_count, only_a.merged().count(), only_b.merged().count()) + texts)
    progress("XOR done")

    # report each layer that differs
    print(f"A {arguments.gds_a}")
    print(f"B {arguments.gds_b}")
    print(f"{'layer':<20} {'gds':>7} {'class':<14} {'xor':>8} {'only A':>8} {'only B':>8} {'texts A':>8} {'texts B':>8} allowed")
    for (layer, datatype), *counts in differing:
        name = names[(layer, datatype)]
        cells = " ".join(f"{count:>8}" for count in counts)
        print(f"{name:<20} {f'{layer}/{datatype}':>7} {layer_class(name):<14} {cells} {'yes' if (layer, datatype) in allowed else 'no'}")
    if not differing:
        print("no layer differs")

    # summarize by class
    def listing(entries):
        return ", ".join(f"{names[key]} {key[0]}/{key[1]}" for key in entries) or "none"
    base = [entry[0] for entry in differing if layer_class(names[entry[0]]) == "base"]
    metal = [entry[0] for entry in differing if layer_class(names[entry[0]]) != "base"]
    print(f"differing base layers: {listing(base)}")
    print(f"differing metal and via layers: {listing(metal)}")

    # judge against the allow list
    refused = [entry[0] for entry in differing if entry[0] not in allowed]
    if refused:
        refused_base = [key for key in refused if key in base]
        refused_metal = [key for key in refused if key in metal]
        if refused_base:
            print(f"FAIL base layers differ: {listing(refused_base)}")
        if refused_metal:
            print(f"FAIL metal and via layers outside the allow list differ: {listing(refused_metal)}")
        return 1
    layers = "layer differs" if len(differing) == 1 else "layers differ"
    print(f"PASS {len(differing)} {layers}, all of them in the allow list")
    return 0


# Report a crash as a comparison that did not run, because status 1 means that layers differ.
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        give_up(f"{type(error).__name__}: {error}")
    sys.exit(status)
