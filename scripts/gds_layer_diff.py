#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict

import klayout.db as db


class Unreadable(Exception):
    pass


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"{path}: {error}") from error
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, expected one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def instance_key(layout, instance):
    array = instance.cell_inst
    trans = array.cplx_trans
    shape = (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb) if array.is_regular_array() else ()
    return (layout.cell(array.cell_index).name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(),
            trans.mag, shape)


def placements(array):
    if array.is_regular_array():
        return list(array.each_cplx_trans())
    return [array.cplx_trans]


class Comparison:
    def __init__(self, base, patched):
        self.base_layout, self.base_top, self.base_layers = base
        self.patched_layout, self.patched_top, self.patched_layers = patched
        self.keys = sorted(set(self.base_layers) | set(self.patched_layers))
        self.known = {}

    def own_shapes(self, layout, layers, cell, key):
        if cell is None or key not in layers:
            return db.Region()
        return db.Region(cell.shapes(layers[key]))

    def footprint(self, layout, layers, cell, trans, changed):
        for key in self.keys:
            if key not in layers:
                continue
            box = cell.bbox(layers[key])
            if not box.empty():
                changed[key].insert(db.Region(box).transformed(trans))

    def instances(self, layout, cell):
        grouped = defaultdict(list)
        if cell is not None:
            for instance in cell.each_inst():
                grouped[instance_key(layout, instance)].append(instance.cell_inst)
        return grouped

    # Areas, in the cell's own coordinates, where the flattened content of
    # the two cells can differ. Identical child pairs are answered once.
    def changed(self, base_cell, patched_cell):
        pair = (base_cell.cell_index() if base_cell else None, patched_cell.cell_index() if patched_cell else None)
        if pair in self.known:
            return self.known[pair]
        changed = defaultdict(db.Region)

        for key in self.keys:
            difference = (self.own_shapes(self.base_layout, self.base_layers, base_cell, key)
                          ^ self.own_shapes(self.patched_layout, self.patched_layers, patched_cell, key))
            if not difference.is_empty():
                changed[key].insert(difference)

        base_instances = self.instances(self.base_layout, base_cell)
        patched_instances = self.instances(self.patched_layout, patched_cell)
        removed = []
        added = []
        for key in set(base_instances) | set(patched_instances):
            old = base_instances.get(key, [])
            new = patched_instances.get(key, [])
            common = min(len(old), len(new))
            if common:
                child = self.pair_changes(old[0].cell_index, new[0].cell_index)
                if child:
                    for array in old[:common]:
                        for trans in placements(array):
                            for layer, region in child.items():
                                changed[layer].insert(region.transformed(trans))
            removed += old[common:]
            added += new[common:]

        # a copy renamed in place is compared with the cell it replaced
        waiting = defaultdict(list)
        for array in added:
            waiting[(str(array.cplx_trans), array.na, array.nb)].append(array)
        for array in removed:
            slot = waiting.get((str(array.cplx_trans), array.na, array.nb))
            if slot:
                replacement = slot.pop()
                child = self.pair_changes(array.cell_index, replacement.cell_index)
                for trans in placements(array):
                    for layer, region in child.items():
                        changed[layer].insert(region.transformed(trans))
            else:
                for trans in placements(array):
                    self.footprint(self.base_layout, self.base_layers,
                                   self.base_layout.cell(array.cell_index), trans, changed)
        for slot in waiting.values():
            for array in slot:
                for trans in placements(array):
                    self.footprint(self.patched_layout, self.patched_layers,
                                   self.patched_layout.cell(array.cell_index), trans, changed)

        result = {key: region.merged() for key, region in changed.items() if not region.is_empty()}
        self.known[pair] = result
        return result

    def pair_changes(self, base_index, patched_index):
        return self.changed(self.base_layout.cell(base_index), self.patched_layout.cell(patched_index))

    def flat(self, layout, layers, top, key, area):
        if key not in layers:
            return db.Region()
        shapes = db.RecursiveShapeIterator(layout, top, layers[key], area, False)
        return db.Region(shapes) & area

    def layers(self):
        rows = []
        scale = self.base_layout.dbu ** 2
        for key, area in sorted(self.changed(self.base_top, self.patched_top).items()):
            base = self.flat(self.base_layout, self.base_layers, self.base_top, key, area)
            patched = self.flat(self.patched_layout, self.patched_layers, self.patched_top, key, area)
            gained = (patched - base).merged()
            lost = (base - patched).merged()
            if gained.is_empty() and lost.is_empty():
                continue
            rows.append((key, gained.count(), gained.area() * scale, lost.count(), lost.area() * scale))
        return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="name the GDS layers whose flattened shapes differ")
    parser.add_argument("base")
    parser.add_argument("patched")
    args = parser.parse_args(argv)
    try:
        base = load(args.base)
        patched = load(args.patched)
    except Unreadable as error:
        print(f"gds layer diff: cannot read {error}", file=sys.stderr)
        return 2
    if abs(base[0].dbu - patched[0].dbu) > 1e-12:
        print(f"gds layer diff: database units differ, {base[0].dbu} and {patched[0].dbu} um", file=sys.stderr)
        return 2
    if base[1].name != patched[1].name:
        print(f"gds layer diff: top cells differ, {base[1].name} and {patched[1].name}", file=sys.stderr)
        return 2

    rows = Comparison(base, patched).layers()
    for (layer, datatype), added, added_area, removed, removed_area in rows:
        print(f"layer {layer}/{datatype} added {added} shapes {added_area:.4f} um2 "
              f"removed {removed} shapes {removed_area:.4f} um2")
    print(f"{len(rows)} layers differ")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
