#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one design: which layers differ, with shape counts.

Usage: mask_list.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp OUTPUT [ALLOWED_LAYER..]

With allowed layers named, any other layer that differs fails the comparison.

A layer differs where any cell's own shapes on it differ, or where the top cell's instances of the cells that draw
on it differ (a via that comes or goes is an instance of a via cell). Counts are each layout's shapes on the layer over all cells as placed.
Drawing layers (datatype 0) are masks; pins, labels and other datatypes are listed but not counted as masks.
"""

import collections
import hashlib
import re
import sys

import klayout.db as db


def fail(message):
    print(f"mask_list: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        fail(f"no layer names in {path}")
    return names


def digest(layout):
    """For each layer: a digest of every cell's own shapes on it, and the shapes as placed"""
    hashes = collections.defaultdict(hashlib.sha256)
    own = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            texts = sorted(str(shape) for shape in shapes.each())
            hashes[key].update(cell.name.encode())
            for text in texts:
                hashes[key].update(text.encode())
            own[key][cell.name] = len(texts)
    return {key: value.hexdigest() for key, value in hashes.items()}, own


def placed_counts(layout, own):
    """Shapes of each layer as placed: each cell's own count times the times it is placed"""
    top = layout.top_cell()
    uses = collections.Counter({top.name: 1})
    counts = collections.Counter()
    # Every parent comes before its children top down, so its count of uses is complete when it is reached
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        multiplicity = uses[cell.name]
        if multiplicity == 0:
            continue
        for instance in cell.each_inst():
            uses[instance.cell.name] += multiplicity * instance.size()
    for key, cells in own.items():
        counts[key] = sum(number * uses[name] for name, number in cells.items())
    return counts


def placements(layout):
    """For each layer, a digest of the top cell's instances of the cells that draw on it"""
    layers_of = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        found = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                 for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            found |= layers_of[child]
        layers_of[index] = found
    rows = collections.defaultdict(list)
    for instance in layout.top_cell().each_inst():
        text = f"{instance.cell.name} {instance.trans} {instance.size()}"
        for key in layers_of[instance.cell_index]:
            rows[key].append(text)
    return {key: hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest() for key, texts in rows.items()}


def main():
    if len(sys.argv) < 5:
        fail("usage: mask_list.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp OUTPUT [ALLOWED_LAYER..]")
    before_path, after_path, properties, output = sys.argv[1:5]
    allowed = set(sys.argv[5:])
    names = layer_names(properties)
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            fail(f"no top cell in {path}")
        layouts.append(layout)
    (hash_before, own_before), (hash_after, own_after) = digest(layouts[0]), digest(layouts[1])
    counts_before = placed_counts(layouts[0], own_before)
    counts_after = placed_counts(layouts[1], own_after)
    placed_before, placed_after = placements(layouts[0]), placements(layouts[1])

    rows = []
    changed_masks = 0
    for key in sorted(set(hash_before) | set(hash_after) | set(placed_before) | set(placed_after)):
        name = names.get(key, "unnamed")
        differs = hash_before.get(key) != hash_after.get(key) or placed_before.get(key) != placed_after.get(key)
        mask = key[1] == 0
        if differs and mask:
            changed_masks += 1
        rows.append((key, name, mask, differs, counts_before.get(key, 0), counts_after.get(key, 0)))

    with open(output, "w") as stream:
        stream.write(f"# Generated by scripts/mask_list.py: {after_path} against {before_path}\n")
        stream.write(f"{'layer':<9} {'name':<24} {'mask':<5} {'differs':<8} {'shapes before':>14} {'shapes after':>14}\n")
        for key, name, mask, differs, before, after in rows:
            stream.write(f"{key[0]}/{key[1]:<6} {name:<24} {'yes' if mask else 'no':<5} {'yes' if differs else 'no':<8} "
                         f"{before:>14} {after:>14}\n")
        stream.write(f"masks that change: {changed_masks}\n")
    print(f"mask_list: {changed_masks} masks change; {output}")
    if allowed:
        others = [name for key, name, mask, differs, before, after in rows if differs and name not in allowed]
        if others:
            fail(f"layers outside the change differ: {' '.join(others)}")


if __name__ == "__main__":
    main()
