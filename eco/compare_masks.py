#!/usr/bin/env python3
"""Masks that differ between two GDS files of the same block, layer by layer.

The top cell's own shapes are compared on each layer, and its instances by cell and
placement. A via cell that is placed in one file and not the other counts against every
layer that it draws on; any other cell that differs counts against all of its layers.
"""
import argparse
import collections
import re
import sys

import klayout.db as kdb


def layer_names(map_path, properties_path=None):
    names = {}
    # The layer properties give every drawn layer a name, base layers included.
    if properties_path:
        text = open(properties_path).read()
        for name, source in re.findall(r'<name>([^<]+)</name>\s*<source>(\d+/\d+)', text):
            layer, datatype = (int(value) for value in source.split('/'))
            kind = name.split('.', 1)
            names[(layer, datatype)] = kind[0] if len(kind) == 1 or kind[1] == 'drawing' else f'{kind[0]} {kind[1]}'
        return names
    for line in open(map_path):
        words = line.split()
        if len(words) >= 4 and not words[0].startswith('#') and words[2].isdigit() and words[3].isdigit():
            key = (int(words[2]), int(words[3]))
            if words[0] == 'NAME':
                names.setdefault(key, words[1] + ' text')
            else:
                names.setdefault(key, words[0] if words[3] == '0' else f'{words[0]} {words[1].split(",")[0].lower()}')
    return names


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f'compare_masks: {path} has {len(tops)} top cells')
    return layout, tops[0]


def cell_layers(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--map', required=True)
    parser.add_argument('--layer-properties', help='KLayout layer properties, for the names of base layers')
    parser.add_argument('--report', required=True)
    parser.add_argument('--allowed', nargs='*', default=[], help='layers that may change')
    args = parser.parse_args()
    names = layer_names(args.map, args.layer_properties)

    before, before_top = read(args.before)
    after, after_top = read(args.after)

    # Shapes drawn in the top cell
    changed = collections.defaultdict(lambda: [0, 0])
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(*key)
            regions.append(kdb.Region(top.shapes(index)) if index is not None else kdb.Region())
        only_before = regions[0] - regions[1]
        only_after = regions[1] - regions[0]
        if not only_before.is_empty() or not only_after.is_empty():
            changed[key][0] += only_before.count() + only_after.count()

    # Placed cells, via cells among them
    def placements(layout, top):
        found = collections.Counter()
        for instance in top.each_inst():
            found[(instance.cell.name, str(instance.trans), instance.na, instance.nb)] += 1
        return found

    placed_before = placements(before, before_top)
    placed_after = placements(after, after_top)
    differing = (placed_before - placed_after) + (placed_after - placed_before)
    other_cells = collections.Counter()
    for (cell_name, _, _, _), count in differing.items():
        layout = after if after.cell(cell_name) is not None else before
        cell = layout.cell(cell_name)
        layers = cell_layers(layout, cell)
        if not cell_name.lower().startswith('via'):
            other_cells[cell_name] += count
        for key in layers:
            changed[key][1] += count

    allowed = set(args.allowed)
    lines = ['Layer  GDS  top-cell shapes changed  via or cell placements changed']
    bad = []
    for key in sorted(changed):
        name = names.get(key, 'unknown')
        shapes, placements_changed = changed[key]
        lines.append(f'{name:16s} {key[0]}/{key[1]:<3d} {shapes:8d} {placements_changed:8d}')
        if name not in allowed:
            bad.append(name)
    unchanged = sorted(names.get(key, f'{key[0]}/{key[1]}') for key in keys if key not in changed)
    lines.append('Unchanged: ' + ', '.join(unchanged))
    if other_cells:
        lines.append('Cells other than vias placed differently: ' + ', '.join(f'{n} ({c})' for n, c in sorted(other_cells.items())))
        bad.append('placed cells')
    changed_names = ', '.join(sorted({names.get(key, '?') for key in changed})) or 'nothing'
    if bad:
        lines.append('Changed outside the allowed layers: ' + ', '.join(sorted(set(bad))))
    verdict = (f'compare_masks: PASS, changed only {changed_names}' if not bad
               else f'compare_masks: FAIL ({len(set(bad))} misses)')
    lines.append(verdict)
    open(args.report, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(0 if not bad else 1)


if __name__ == '__main__':
    main()
