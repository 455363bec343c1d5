"""Streams a routed DEF to GDS with the cells' own layouts and hardened blocks merged in.

usage: top_gds.py DEF LYT OUT --lef FILE... --gds FILE... [--block NAME=GDS...] [--black-box PATTERN...]
"""
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def copy_cell(source, cell, target, done):
    """Copies a cell and its children by name, each cell once; a cell already filled stays."""
    name = cell.name
    if name in done:
        return done[name]
    copy = target.cell(name)
    if copy is None:
        copy = target.create_cell(name)
    for index in source.layer_indexes():
        copy.shapes(target.layer(source.get_info(index))).insert(cell.shapes(index))
    for instance in cell.each_inst():
        child = copy_cell(source, instance.cell, target, done)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        copy.insert(array)
    done[name] = copy
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lyt")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--black-box", nargs="*", default=[])
    arguments = parser.parse_args()

    # the DEF with the technology's layer map; LEF paths are given whole, since the technology file
    # counts its own from the DEF's folder and vias would be lost without a word
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # every macro of the LEF files is emptied of its LEF view and filled from GDS; vias stay
    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    masters = [cell for cell in layout.each_cell() if cell.name in macros]
    for cell in masters:
        cell.clear()
    done = {top.name: top}
    blocks = dict(entry.split("=", 1) for entry in arguments.block)
    for path in arguments.gds + list(blocks.values()):
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-9:
            sys.exit(f"{path}: database unit {source.dbu} differs from {layout.dbu}")
        names = {cell.name: cell for cell in source.each_cell()}
        for cell in masters:
            if cell.name in names and cell.name not in done:
                if path not in blocks.values() or cell.name in blocks:
                    copy_cell(source, names[cell.name], layout, done)
        for name in blocks:
            if blocks[name] == path and name not in names:
                sys.exit(f"{path} holds no cell {name}")

    # a master without a layout is allowed only as a black box
    missing = [cell.name for cell in masters if cell.name not in done]
    unknown = [name for name in missing if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_box)]
    if unknown:
        sys.exit(f"no layout for {len(unknown)} cells: {' '.join(sorted(unknown)[:20])}")
    for name in missing:
        print(f"black box {name}")

    # the routed vias are in the stream, as via cells placed in the top
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))
    if not vias:
        sys.exit("the stream holds no via")

    layout.write(arguments.out)
    print(f"wrote {arguments.out}: {len(done) - 1} cells from GDS, {len(missing)} black boxes, {vias} vias")


main()
