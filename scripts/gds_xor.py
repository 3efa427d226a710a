#!/usr/bin/env python3
"""GDS layer XOR"""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db


def layer_names(properties_file):
    """Layer names from the kit's layer properties, such as Metal2.drawing for 10/0"""
    text = Path(properties_file).read_text()
    names = {}
    for name, source in re.findall(r'<name>([^<]+)</name>\s*<source>(\d+/\d+)', text):
        layer, datatype = (int(value) for value in source.split('/'))
        names.setdefault((layer, datatype), name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--layers', required=True, help="the kit's layer properties, for the layer names")
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--report', help='file for the table of differing layers')
    parser.add_argument('--allow', default='', help='comma-separated layer names that may differ, such as Metal2.drawing')
    parser.add_argument('--write-bad', help='write a copy of the second layout with one shape on Activ, and stop')
    args = parser.parse_args()

    # Write the failing case
    if args.write_bad:
        layout = db.Layout()
        layout.read(args.after)
        activ = [key for key, name in layer_names(args.layers).items() if name == 'Activ.drawing'][0]
        layout.top_cell().shapes(layout.layer(*activ)).insert(db.Box(0, 0, 1000, 1000))
        layout.write(args.write_bad)
        print(f'gds_xor: wrote {args.write_bad} with one more Activ shape')
        return

    start = time.time()
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f'gds_xor: {path} has {len(layout.top_cells())} top cells')
        layouts.append(layout)
    names = layer_names(args.layers)
    print(f'gds_xor: read both layouts in {time.time() - start:.0f} s', flush=True)

    # Compare each layer over the whole hierarchy
    store = db.DeepShapeStore()
    store.threads = args.threads
    layers = set()
    for layout in layouts:
        layers |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    differing = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        shapes = (regions[0] ^ regions[1]).count()
        name = names.get((layer, datatype), '?')
        print(f'gds_xor: {name:20} {layer:3d}/{datatype:<3d} {shapes:6d} shapes differ', flush=True)
        if shapes:
            differing.append((name, layer, datatype, shapes))

    lines = [f'{name} {layer}/{datatype} {shapes}' for name, layer, datatype, shapes in differing]
    if args.report:
        Path(args.report).write_text('\n'.join(['# layer gds_number/datatype shapes_differing'] + lines) + '\n')
    print(f'gds_xor: {len(differing)} of {len(layers)} layers differ: '
          + ', '.join(name for name, *_ in differing) + f' ({time.time() - start:.0f} s)')
    allowed = {name for name in args.allow.split(',') if name}
    if allowed:
        others = [name for name, *_ in differing if name not in allowed]
        if others:
            print('gds_xor: FAIL layers outside ' + ','.join(sorted(allowed)) + ' differ: ' + ', '.join(others))
            sys.exit(1)
        print('gds_xor: only allowed layers differ')


if __name__ == '__main__':
    main()
