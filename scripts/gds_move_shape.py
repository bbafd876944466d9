#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="copy a GDS with one top-cell shape or one instance moved")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="grackle_bist")
target = parser.add_mutually_exclusive_group(required=True)
target.add_argument("--layer", help="layer/datatype, such as 19/0: the first shape of the top cell on it moves")
target.add_argument("--instance", help="name of the cell instance that moves")
parser.add_argument("--offset", nargs=2, type=float, default=[0.1, 0.0], metavar=("DX", "DY"), help="um")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"gds move: {args.gds} could not be read: {error}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds move: {args.gds} has no cell {args.top}")
shift = db.DTrans(args.offset[0], args.offset[1]).to_itype(layout.dbu)

if args.layer:
    layer, _, datatype = args.layer.partition("/")
    index = layout.find_layer(int(layer), int(datatype or 0))
    shape = None if index is None else next(iter(top.shapes(index).each()), None)
    if shape is None:
        sys.exit(f"gds move: the top cell has no shape on {args.layer}")
    before = str(shape)
    shape.transform(shift)
    print(f"gds move: {args.layer} shape {before} moved by {args.offset[0]} {args.offset[1]} um")
else:
    found = [instance for instance in top.each_inst() if instance.property(1) == args.instance]
    if len(found) != 1:
        sys.exit(f"gds move: {len(found)} instances named {args.instance} in the top cell")
    found[0].transform(shift)
    print(f"gds move: instance {args.instance} ({found[0].cell.name}) moved by {args.offset[0]} {args.offset[1]} um")

layout.write(args.out)
