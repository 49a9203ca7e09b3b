"""Cell summary of a hand-off GDS, and the check that a top holds its blocks as laid out."""

import argparse
import sys

# KLayout's module, which $PYTHON_EXE has
import klayout.db as db


def texts(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found.add((index, shape.text_string, str(shape.text_trans)))
    return found


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    """Differences between two cells, one level deep: shapes by layer, labels and placed children.

    Shapes are compared as merged regions, because the merge of a top with its blocks can
    leave a shared library cell with each shape twice.
    """
    layers_a, layers_b = layer_map(layout_a), layer_map(layout_b)
    faults = []
    for key in sorted(set(layers_a) | set(layers_b)):
        region_a = db.Region(cell_a.shapes(layers_a[key])) if key in layers_a else db.Region()
        region_b = db.Region(cell_b.shapes(layers_b[key])) if key in layers_b else db.Region()
        if not (region_a ^ region_b).is_empty():
            faults.append(f"{cell_a.name}: shapes differ on layer {key[0]}/{key[1]}")

    def labels(layout, cell, layers):
        inverse = {index: key for key, index in layers.items()}
        return {(inverse[index], text, trans) for index, text, trans in texts(layout, cell)}

    if labels(layout_a, cell_a, layers_a) != labels(layout_b, cell_b, layers_b):
        faults.append(f"{cell_a.name}: labels differ")

    def children(cell):
        return sorted((inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))
                      for inst in cell.each_inst())

    if children(cell_a) != children(cell_b):
        faults.append(f"{cell_a.name}: placed cells differ")
    return faults


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def block_faults(layout, block_name, block_layout):
    """Every cell below the block in the top against the same cell of the block's own GDS.

    Returns the differences and the number of cells whose shapes the top holds more than once.
    """
    source = block_layout.top_cells()
    if len(source) != 1 or source[0].name != block_name:
        return [f"the {block_name} GDS has top cells {[cell.name for cell in source]}"], 0
    faults = []
    doubled = 0
    names = {block_name}
    for index in source[0].called_cells():
        names.add(block_layout.cell(index).name)
    for name in sorted(names):
        mine = layout.cell(name)
        if mine is None:
            faults.append(f"{name} is missing")
            continue
        theirs = block_layout.cell(name)
        faults += same_geometry(layout, mine, block_layout, theirs)
        if shape_count(layout, mine) != shape_count(block_layout, theirs):
            doubled += 1
    return faults, doubled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS:COUNT",
                        help="a block that the top must place COUNT times, equal to its own GDS")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {tops}, not {args.top}")
        top = layout.cell(args.top)
    else:
        top = layout.top_cell()
    if top is None:
        print(f"handoff_gds: {args.gds}: " + "; ".join(faults), file=sys.stderr)
        return 1

    placed = {}
    for inst in top.each_inst():
        placed.setdefault(inst.cell.name, []).append(inst)
    box = top.dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

    lines = [
        f"file        {args.gds}",
        f"top cell    {top.name}, {box.width():.3f} x {box.height():.3f} um",
        f"cells       {layout.cells()}",
        f"empty cells {', '.join(empty) if empty else 'none'}",
    ]

    merged = []
    for spec in args.block:
        name, rest = spec.split("=", 1)
        path, count = rest.rsplit(":", 1)
        instances = placed.get(name, [])
        if len(instances) != int(count):
            faults.append(f"{len(instances)} instances of {name}, not {count}")
        block_layout = db.Layout()
        block_layout.read(path)
        differences, doubled = block_faults(layout, name, block_layout)
        faults += differences[:10]
        lines.append(f"block       {name}, {len(instances)} placed, "
                     + ("equal to " if not differences else "NOT equal to ") + path)
        if doubled:
            lines.append(f"            {doubled} of its cells hold their shapes more than once in the top, where the"
                         " merge added the block's copy of a shared cell to the top's; the geometry is the same")
        for inst in sorted(instances, key=lambda inst: (inst.dbbox().bottom, inst.dbbox().left)):
            lines.append(f"  at {inst.dbbox().left:9.3f} {inst.dbbox().bottom:9.3f}  {inst.dcplx_trans}")
        merged.append(f"{len(instances)} x {name}")

    if faults:
        print(f"handoff_gds: {args.gds}: " + "; ".join(faults), file=sys.stderr)
        return 1

    summary = f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um"
    if merged:
        summary += f", holding {', '.join(merged)}, each equal to its own GDS"
    if empty:
        summary += f"; {', '.join(empty)} without shapes, since the kit has no layout for it"
    with open(args.output, "w") as out:
        out.write(f"summary: {summary}\n\n")
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
