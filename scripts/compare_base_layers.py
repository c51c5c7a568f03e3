"""Compares the layers under M1 of an ECO's GDS with its base GDS."""
import argparse
import collections
import os
import sys
import time

import klayout.db as db

# Base layers
# Every ASAP7 layer that is not a metal, a via from V1 up, or a pin, label,
# net or blockage datatype of those. Names follow the platform's layer
# properties. 29/0 and 101/0 are what the DEF reader's layer map writes for
# V0 labels and component outlines, and 235 holds the die area.
# KLayout's DEF reader gives a DEF layer that its map does not name the next
# free number. In the flow's GDS that is 31/0, which holds the placement
# blockages of the SRAM channels. Any other such layer stays unclassified, so
# it fails the check until it is added here.
BASE_LAYERS = {
    (1, 0): "well",
    (1, 251): "well pin",
    (2, 0): "fin",
    (3, 251): "P_SUB pin",
    (7, 0): "Gate",
    (7, 2): "Gate label",
    (7, 3): "Gate net",
    (7, 251): "Gate pin",
    (8, 0): "Dummy",
    (10, 0): "GCut",
    (11, 0): "Active",
    (12, 0): "Nselect",
    (13, 0): "Pselect",
    (16, 0): "LIG",
    (16, 2): "LIG label",
    (16, 3): "LIG net",
    (16, 4): "LIG blockage",
    (16, 251): "LIG pin",
    (17, 0): "LISD",
    (17, 2): "LISD label",
    (17, 3): "LISD net",
    (17, 4): "LISD blockage",
    (17, 251): "LISD pin",
    (18, 0): "V0",
    (18, 4): "V0 blockage",
    (18, 251): "V0 pin",
    (29, 0): "V0 label",
    (31, 0): "PLACEMENT_BLK",
    (88, 0): "SDT",
    (88, 4): "SDT blockage",
    (97, 0): "SLVT",
    (98, 0): "LVT",
    (99, 0): "SRAMDRC",
    (100, 0): "BOUNDARY",
    (101, 0): "TEXT, COMP",
    (110, 0): "SRAMVT",
    (235, 0): "DIEAREA",
    (235, 5): "Die Area",
}

# Metal layers
# These may change in a metal-only ECO and are only listed.
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
METAL_PURPOSES = {0: "", 2: " label", 3: " net", 4: " blockage", 251: " pin"}
VIA_PURPOSES = {0: "", 4: " blockage", 251: " pin"}
METAL_LAYERS = {}
for number, name in METALS.items():
    for datatype, purpose in METAL_PURPOSES.items():
        METAL_LAYERS[(number, datatype)] = name + purpose
for number, name in VIAS.items():
    for datatype, purpose in VIA_PURPOSES.items():
        METAL_LAYERS[(number, datatype)] = name + purpose

SHOWN = 5


class CheckError(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}") from error
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{path} has {len(tops)} top cells ({names}), expected exactly one")
    return layout, tops[0]


def layers_of(layout, path):
    """Maps (layer, datatype) to the layer index; a layer without a number is an error."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.is_named() and info.layer >= 0 and info.datatype >= 0:
            found[(info.layer, info.datatype)] = index
        else:
            raise CheckError(f"{path} has a layer without number and datatype ({info})")
    return found


def flat_counts(layout, top, layers):
    """Polygons and texts of each layer over the whole tree, counted per cell times its placements."""
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()

    counts = {}
    for key, index in layers.items():
        polygons = texts = 0
        for cell_index, count in placements.items():
            shapes = layout.cell(cell_index).shapes(index)
            if shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            texts += count * cell_texts
            polygons += count * (shapes.size() - cell_texts)
        counts[key] = (polygons, texts)
    return counts


def texts_of(layout, top, index):
    found = collections.Counter()
    if index is not None:
        for text in db.Texts(top.begin_shapes_rec(index)).each():
            found[(text.string, text.x, text.y)] += 1
    return found


def xor_layers(base, eco, keys, threads, tile_um):
    """XOR of every base layer in one tiled pass; returns the XOR region per layer."""
    processor = db.TilingProcessor()
    processor.dbu = base["layout"].dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    results = {}
    script = []
    for number, key in enumerate(keys):
        for side, name in ((base, f"a{number}"), (eco, f"b{number}")):
            index = side["layers"].get(key)
            if index is None:
                processor.input(name, db.Region())
            else:
                processor.input(name, side["top"].begin_shapes_rec(index))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("XOR of the base layers")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    arguments = parser.parse_args()
    start = time.time()

    sides = {}
    for label, path in (("base", arguments.base), ("eco", arguments.eco)):
        layout, top = load(path)
        sides[label] = {"path": path, "layout": layout, "top": top, "layers": layers_of(layout, path)}
        print(f"{label}: {path}, top cell {top.name}, {len(sides[label]['layers'])} layers")
    base, eco = sides["base"], sides["eco"]
    if base["top"].name != eco["top"].name:
        raise CheckError(f"top cells differ: {base['top'].name} in the base, {eco['top'].name} in the ECO")
    if base["layout"].dbu != eco["layout"].dbu:
        raise CheckError(f"database units differ: {base['layout'].dbu} and {eco['layout'].dbu}")

    # Every layer must be known
    unknown = []
    for side in (base, eco):
        for key in sorted(side["layers"]):
            if key not in BASE_LAYERS and key not in METAL_LAYERS:
                unknown.append(f"{key[0]}/{key[1]} in {side['path']}")
    if unknown:
        for entry in unknown:
            print(f"unclassified layer {entry}")
        raise CheckError(f"layers neither base nor metal: {len(unknown)}")

    for side in (base, eco):
        side["counts"] = flat_counts(side["layout"], side["top"], side["layers"])

    metals = sorted(set(base["layers"]) | set(eco["layers"]))
    metals = [key for key in metals if key in METAL_LAYERS]
    print("metal layers, not compared: " + ", ".join(f"{l}/{d} {METAL_LAYERS[(l, d)]}" for l, d in metals))

    keys = sorted(BASE_LAYERS)
    results = xor_layers(base, eco, keys, arguments.threads, arguments.tile)
    dbu = base["layout"].dbu

    print()
    print(f"{'layer':<8} {'name':<14} {'base shapes':>12} {'ECO shapes':>12} {'base texts':>10} {'XOR um2':>12} {'XOR shapes':>10}")
    failed = []
    compared = 0
    for key in keys:
        base_polygons, base_texts = base["counts"].get(key, (0, 0))
        eco_polygons, eco_texts = eco["counts"].get(key, (0, 0))
        region = results[key]
        region.merge()
        area = region.area() * dbu * dbu
        pieces = region.count()
        base_strings = texts_of(base["layout"], base["top"], base["layers"].get(key))
        eco_strings = texts_of(eco["layout"], eco["top"], eco["layers"].get(key))
        text_difference = (base_strings - eco_strings) + (eco_strings - base_strings)
        present = base_polygons + base_texts + eco_polygons + eco_texts > 0
        if present:
            compared += 1
        status = "absent" if not present else ("differs" if pieces or text_difference else "same")
        print(f"{key[0]:>3}/{key[1]:<4} {BASE_LAYERS[key]:<14} {base_polygons:>12} {eco_polygons:>12} "
              f"{base_texts:>10} {area:>12.6f} {pieces:>10}  {status}")
        if pieces or text_difference:
            failed.append(key)
            for polygon in list(region.each())[:SHOWN]:
                box = polygon.bbox()
                print(f"    XOR at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                      f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
            for string, x, y in sorted(text_difference)[:SHOWN]:
                print(f"    text '{string}' at ({x * dbu:.3f}, {y * dbu:.3f}) um, "
                      f"{base_strings[(string, x, y)]} in the base and {eco_strings[(string, x, y)]} in the ECO")
    print()

    if compared == 0:
        raise CheckError("the base GDS has no shape on any base layer")
    elapsed = time.time() - start
    if failed:
        names = ", ".join(f"{l}/{d} {BASE_LAYERS[(l, d)]}" for l, d in failed)
        print(f"LAYERS FAIL: {len(failed)} of {compared} base layers differ ({names}), {elapsed:.0f} s")
        return 1
    print(f"LAYERS PASS: {compared} base layers identical, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"LAYERS FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"LAYERS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
