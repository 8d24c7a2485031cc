#!/usr/bin/env python3
"""Layer XOR of two GDS of one level on every layer through M1."""

import argparse
import re
import sys
import time

import klayout.db as db

# Layers that a metal-only change may touch, by their names in the kit's layer
# properties; every other layer, named or not, is compared.
CHANGEABLE = re.compile(r"^(V[1-9]|M[2-9]|Pad)$")
TILE_UM = 20.0


def fail(reason):
    print(f"check xor: FAIL ({reason})")
    sys.exit(1)


def layer_names(path):
    """Names by (layer, datatype) from a KLayout layer properties file."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    names = {}
    for name, source in re.findall(r"<name>(.*?)</name>\s*<source>(.*?)</source>", text, re.S):
        found = re.match(r"\s*(\d+)\s*/\s*(\d+)", source)
        if found:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            names[(int(found.group(1)), int(found.group(2)))] = label or "unnamed"
    if not names:
        fail(f"no layers in {path}")
    return names


def name_of(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    same = sorted(name for (number, _), name in names.items() if number == layer)
    return f"{same[0].split()[0]} other" if same else "unnamed"


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


class Collected(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.region.insert(region)


def texts(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True, help="layer properties file of the kit")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("reference")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    changeable_numbers = {number for (number, _), name in names.items() if CHANGEABLE.match(name.split()[0])}
    start = time.time()
    reference, reference_top = load(arguments.reference)
    changed, changed_top = load(arguments.changed)
    if abs(reference.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ ({reference.dbu} and {changed.dbu} um)")
    if reference_top.name != changed_top.name:
        fail(f"top cells differ ({reference_top.name} and {changed_top.name})")
    print(f"reference {arguments.reference}, top {reference_top.name}, {reference.cells()} cells")
    print(f"changed   {arguments.changed}, top {changed_top.name}, {changed.cells()} cells")

    layers = set()
    for layout in (reference, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    compared = sorted(key for key in layers if key[0] not in changeable_numbers)
    skipped = sorted(key for key in layers if key[0] in changeable_numbers)
    if not any(names.get(key, "").split()[:1] == ["M1"] for key in compared):
        fail("no M1 shapes in either layout")

    # Every layer is compared flat, tile by tile, and the differences are
    # merged across the tiles afterwards.
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = reference.dbu
    results = []
    for number, (layer, datatype) in enumerate(compared):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"a{number}", reference_top.begin_shapes_rec(reference.layer(info)))
        processor.input(f"b{number}", changed_top.begin_shapes_rec(changed.layer(info)))
        receivers = (Total(), Total(), Collected())
        for name, receiver in zip(("area_a", "area_b", "xor"), receivers):
            processor.output(f"{name}{number}", receiver)
        # A layout smaller than one tile is not tiled, and then _tile is nil.
        processor.queue(f"_output(area_a{number}, _tile ? (a{number} & _tile).area : a{number}.area); "
                        f"_output(area_b{number}, _tile ? (b{number} & _tile).area : b{number}.area); "
                        f"_output(xor{number}, _tile ? (a{number} ^ b{number}) & _tile : a{number} ^ b{number})")
        results.append(receivers)
    processor.execute("layer XOR")

    differences = []
    dbu2 = reference.dbu ** 2
    print(f"{'layer':>8s} {'name':14s} {'reference um2':>14s} {'changed um2':>14s} {'xor polygons':>13s} "
          f"{'xor um2':>10s} {'texts':>6s}")
    for (layer, datatype), (area_a, area_b, collected) in zip(compared, results):
        info = db.LayerInfo(layer, datatype)
        difference = collected.region
        difference.merge()
        text_difference = len(texts(reference, reference_top, info) ^ texts(changed, changed_top, info))
        name = name_of(names, layer, datatype)
        print(f"{layer:>4d}/{datatype:<3d} {name:14s} {area_a.value * dbu2:14.3f} {area_b.value * dbu2:14.3f} "
              f"{difference.count():13d} {difference.area() * dbu2:10.6f} {text_difference:6d}")
        if not difference.is_empty() or text_difference:
            differences.append(f"{name} {layer}/{datatype}")
            for polygon in list(difference.each())[:3]:
                box = polygon.bbox().to_dtype(reference.dbu)
                print(f"           at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    print("not compared (a metal-only change may alter them): "
          + ", ".join(f"{name_of(names, *key)} {key[0]}/{key[1]}" for key in skipped))
    print(f"{len(compared)} layers through M1 compared flat in {TILE_UM:.0f} um tiles on {arguments.threads} threads "
          f"in {time.time() - start:.0f} s")
    if differences:
        print(f"check xor: FAIL ({len(differences)} layers differ: {', '.join(differences[:6])})")
        sys.exit(1)
    print(f"check xor: pass ({len(compared)} layers through M1 identical)")


try:
    main()
except SystemExit:
    raise
except Exception as error:  # a crash of the check itself
    fail(f"{type(error).__name__}: {error}")
