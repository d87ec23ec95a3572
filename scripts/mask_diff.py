#!/usr/bin/env python3
# Layer-by-layer difference of two GDS files of one level

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

PURPOSES = {"drawing": "", "pin": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}
TILE_UM = 40.0
MAX_BOXES = 200000
WINDOW_SHARE = 0.3
STARTED = time.monotonic()


class InputError(Exception):
    pass


def count_of(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


def say(text):
    print(f"mask_diff: [{time.monotonic() - STARTED:6.1f} s] {text}", flush=True)


def default_layer_map():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return str(Path(home) / "platforms" / "asap7" / "KLayout" / "asap7.lyp")


def read_layer_map(path):
    names = {}
    if not path or not Path(path).is_file():
        return names
    text = Path(path).read_text(errors="replace")
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block, re.S)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if not name or not source:
            continue
        words = name.group(1).split()
        if len(words) > 3 and words[1] == "/":
            words = words[3:]
        if not words:
            continue
        purpose = words[-1].lower()
        if purpose in PURPOSES and len(words) > 1:
            label = "_".join(words[:-1]) + PURPOSES[purpose]
        else:
            label = "_".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = label
    return names


def read_layout(db, path):
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise InputError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}); give --top")
    return tops[0]


class Side:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        indexes = {top.cell_index()}
        indexes.update(top.called_cells())
        self.cells = {layout.cell_name(index): layout.cell(index) for index in indexes}

    def layer(self, key):
        return self.layout.find_layer(*key)

    def placements(self, name):
        rows = {}
        for instance in self.cells[name].each_inst():
            array = instance.cell_inst
            child = self.layout.cell_name(array.cell_index)
            rows[f"{child} {array.trans} {array.na} {array.nb} {array.a} {array.b}"] = (child, array)
        return rows

    def shapes(self, name, layer):
        cell = self.cells.get(name)
        if cell is None or layer is None or cell.shapes(layer).is_empty():
            return {}
        return {shape.to_s(): shape.bbox() for shape in cell.shapes(layer).each()}

    def has_layer(self, name, layer):
        return layer is not None and not self.cells[name].bbox(layer).empty()


class Comparison:
    """The placements of each cell, split into those alike in both files and those in one only."""

    def __init__(self, frozen, eco):
        self.frozen = frozen
        self.eco = eco
        self.alike = {}
        self.apart = {}
        for name in set(frozen.cells) & set(eco.cells):
            frozen_rows = frozen.placements(name)
            eco_rows = eco.placements(name)
            alike = {}
            for row, (child, array) in frozen_rows.items():
                if row in eco_rows:
                    alike.setdefault(child, []).append(array)
            self.alike[name] = alike
            self.apart[name] = [(frozen, child, array) for row, (child, array) in frozen_rows.items()
                                if row not in eco_rows]
            self.apart[name] += [(eco, child, array) for row, (child, array) in eco_rows.items()
                                 if row not in frozen_rows]

    def changed_boxes(self, key):
        """Boxes in the top's coordinates outside which the layer is equal in both files."""
        frozen, eco = self.frozen, self.eco
        if frozen.top.name != eco.top.name:
            return None
        frozen_layer = frozen.layer(key)
        eco_layer = eco.layer(key)
        found = {}

        def walk(name):
            if name in found:
                return found[name]
            boxes = []
            found[name] = boxes

            # A cell in one file only
            if name not in self.alike:
                for side, layer in ((frozen, frozen_layer), (eco, eco_layer)):
                    if name in side.cells and side.has_layer(name, layer):
                        boxes.append(side.cells[name].bbox(layer))
                return boxes

            # Shapes of the cell itself
            frozen_shapes = frozen.shapes(name, frozen_layer)
            eco_shapes = eco.shapes(name, eco_layer)
            boxes.extend(box for text, box in frozen_shapes.items() if text not in eco_shapes)
            boxes.extend(box for text, box in eco_shapes.items() if text not in frozen_shapes)

            # Placements in one file only
            for side, child, array in self.apart[name]:
                if side.has_layer(child, side.layer(key)):
                    boxes.append(array.bbox(side.layout))

            # Changes inside cells placed alike in both
            for child, arrays in self.alike[name].items():
                inner = walk(child)
                if inner:
                    for array in arrays:
                        for transformation in array.each_cplx_trans():
                            boxes.extend(box.transformed(transformation) for box in inner)
            return boxes

        return walk(frozen.top.name)


def xor_tiled(db, frozen, eco, key, threads):
    frozen_layer = frozen.layer(key)
    eco_layer = eco.layer(key)
    empty = db.RecursiveShapeIterator()

    # Tile the flat XOR, because deep mode keeps no common hierarchy across two files
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = frozen.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("a", frozen.top.begin_shapes_rec(frozen_layer) if frozen_layer is not None else empty)
    processor.input("b", eco.top.begin_shapes_rec(eco_layer) if eco_layer is not None else empty)
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    result.merge()
    return result, labels(db, frozen, frozen_layer, None) ^ labels(db, eco, eco_layer, None)


def xor_within(db, frozen, eco, key, window):
    def clipped(side):
        layer = side.layer(key)
        if layer is None:
            return db.Region()
        found = db.Region(db.RecursiveShapeIterator(side.layout, side.top, layer, window, False))
        return found & window

    result = clipped(frozen) ^ clipped(eco)
    result.merge()
    return result, labels(db, frozen, frozen.layer(key), window) ^ labels(db, eco, eco.layer(key), window)


def labels(db, side, layer, window):
    if layer is None:
        return set()
    if window is None:
        found = db.Texts(side.top.begin_shapes_rec(layer))
    else:
        found = db.Texts(db.RecursiveShapeIterator(side.layout, side.top, layer, window, False))
    return {(text.string, text.trans.disp.x, text.trans.disp.y) for text in found.each()}


def held_keys(held, keys, names):
    wanted = set()
    by_name = {name.lower(): key for key, name in names.items()}
    by_name.update({f"{key[0]}/{key[1]}": key for key in keys})
    for item in held:
        item = item.strip()
        if not item:
            continue
        if re.fullmatch(r"\d+/\d+", item):
            wanted.add(tuple(int(part) for part in item.split("/")))
        elif re.fullmatch(r"\d+", item):
            matches = {key for key in keys if key[0] == int(item)}
            if not matches:
                raise InputError(f"held layer {item} is in neither file")
            wanted.update(matches)
        elif item.lower() in by_name:
            wanted.add(by_name[item.lower()])
        else:
            raise InputError(f"held layer {item} is not a layer name of the layer map nor a number")
    return wanted


def compare(arguments):
    try:
        import klayout.db as db
    except ImportError as error:
        raise InputError(f"the klayout module cannot be loaded ({error}); run with $PYTHON_EXE")

    names = read_layer_map(arguments.layer_map)
    if names:
        say(f"{len(names)} layer names from {arguments.layer_map}")
    else:
        say(f"no layer map at {arguments.layer_map}, so layers go by number")

    frozen = read_layout(db, arguments.frozen)
    say(f"read {arguments.frozen}")
    eco = read_layout(db, arguments.eco)
    say(f"read {arguments.eco}")
    if abs(frozen.dbu - eco.dbu) > 1e-12:
        raise InputError(f"database units differ ({frozen.dbu} and {eco.dbu} um)")
    frozen_top = top_cell(frozen, arguments.top, arguments.frozen)
    eco_top = top_cell(eco, arguments.top, arguments.eco)

    keys = sorted({(info.layer, info.datatype) for layout in (frozen, eco)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    label = {key: names.get(key, f"{key[0]}/{key[1]}") for key in keys}
    held = held_keys(arguments.held.split(",") if arguments.held else [], keys, {**names, **label})
    for key in sorted(held):
        if key not in label:
            label[key] = names.get(key, f"{key[0]}/{key[1]}")
            say(f"held layer {label[key]} ({key[0]}/{key[1]}) is in neither file, so it cannot differ")
    say(f"{len(keys)} layers in the two files")

    frozen_side = Side(frozen, frozen_top)
    eco_side = Side(eco, eco_top)
    comparison = Comparison(frozen_side, eco_side)
    say(f"{len(frozen_side.cells)} cells under {frozen_top.name} in the frozen file, "
        f"{len(eco_side.cells)} in the ECO file, "
        f"{sum(len(rows) for rows in comparison.apart.values()):,} placements in one file only")
    die = frozen_top.bbox().area() or 1
    layers = {}
    xored = 0
    for key in keys:
        boxes = None if arguments.full else comparison.changed_boxes(key)
        if boxes is not None and not boxes:
            layers[key] = (0.0, 0, 0)
            continue
        xored += 1
        window = None
        if boxes is not None and len(boxes) <= MAX_BOXES:
            # Widen every box by one unit, so that a moved label (a box of no area) stays in the window
            window = db.Region()
            for box in boxes:
                window.insert(box.enlarged(1, 1))
            window.merge()
            if window.area() > WINDOW_SHARE * die:
                window = None
        if window is None:
            say(f"{label[key]} ({key[0]}/{key[1]}): XOR over the whole layout")
            result, label_changes = xor_tiled(db, frozen_side, eco_side, key, arguments.threads)
        else:
            say(f"{label[key]} ({key[0]}/{key[1]}): XOR within {len(boxes):,} changed boxes, "
                f"{100.0 * window.area() / die:.2f}% of the layout")
            result, label_changes = xor_within(db, frozen_side, eco_side, key, window)
        layers[key] = (result.area() * frozen.dbu * frozen.dbu, result.count(), len(label_changes))
    say(f"{count_of(xored, 'layer')} XORed, the other {len(keys) - xored} equal in every cell")

    # Table
    changed = []
    print(f"    {'layer':<14} {'gds':>7} {'differs':>7} {'xor um2':>12} {'shapes':>8} {'labels':>7}")
    for key in keys:
        area, shapes, label_changes = layers[key]
        differs = area > 0 or shapes > 0 or label_changes > 0
        if differs:
            changed.append(key)
        print(f"    {label[key]:<14} {key[0]:>3}/{key[1]:<3} {'yes' if differs else 'no':>7} "
              f"{area:>12.4f} {shapes:>8} {label_changes:>7}")
    say(f"{count_of(len(changed), 'layer')} differ: {', '.join(label[key] for key in changed) or 'none'}")

    failed = sorted(key for key in held if key in changed)
    if arguments.json:
        figures = {
            "frozen": arguments.frozen,
            "eco": arguments.eco,
            "layers": {label[key]: {"gds": f"{key[0]}/{key[1]}", "differs": key in changed,
                                    "xor_area_um2": round(layers[key][0], 6), "xor_shapes": layers[key][1],
                                    "label_changes": layers[key][2]} for key in keys},
            "changed": [label[key] for key in changed],
            "count": len(changed),
            "held": sorted(label[key] for key in held),
            "held_changed": [label[key] for key in failed],
        }
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")
        say(f"wrote {arguments.json}")

    if failed:
        say(f"FAIL, held layers differ: {', '.join(label[key] for key in failed)}")
        return 1
    if held:
        say(f"PASS, {count_of(len(held), 'held layer')} equal ({', '.join(sorted(label[key] for key in held))})")
    else:
        say("PASS, no layer held")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one level layer by layer")
    parser.add_argument("frozen", help="GDS of the frozen layout")
    parser.add_argument("eco", help="GDS of the ECO layout")
    parser.add_argument("--top", help="top cell of both files (default: the single top cell)")
    parser.add_argument("--held", default="", help="layers that must not differ: names or numbers, comma separated")
    parser.add_argument("--layer-map", default=default_layer_map(), help="KLayout layer properties for layer names")
    parser.add_argument("--full", action="store_true",
                        help="XOR every layer over the whole layout instead of only where the cells differ")
    parser.add_argument("--threads", type=int, default=min(int(os.environ.get("THREADS", 4)), 4))
    parser.add_argument("--json", metavar="FILE", help="write the figures to FILE")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except InputError as error:
        say(f"FAIL, {error}")
        return 2
    except RuntimeError as error:
        say(f"FAIL, the comparison stopped: {str(error).splitlines()[0]}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
