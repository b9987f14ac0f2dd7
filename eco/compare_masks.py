#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--layers", required=True, help="the kit's layer map (name number datatype per line)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # A mask is a GDS layer number; its datatypes (drawing, pin, fill) share it.
    names = {}
    with open(args.layers) as file:
        for line in file:
            fields = line.split()
            if line.startswith("#") or len(fields) < 4 or fields[0] == "NAME":
                continue
            if fields[-2].isdigit() and fields[-1].isdigit():
                names.setdefault(int(fields[-2]), fields[0])

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)

    # Cells are matched by name and compared layer by layer, so a standard
    # cell's own layers count only if a library cell changed. A layer differs
    # where the XOR of its shapes in the two cells is not empty.
    def layer_keys(layout):
        return {(info.layer, info.datatype): index for index, info in
                zip(layout.layer_indexes(), layout.layer_infos())}

    keys_before = layer_keys(before)
    keys_after = layer_keys(after)
    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    counts = {}
    cells_differ = []
    for name in sorted(set(cells_before) | set(cells_after)):
        first = cells_before.get(name)
        second = cells_after.get(name)
        if first is None or second is None:
            cells_differ.append(name)
        for key in set(keys_before) | set(keys_after):
            region_before = db.Region()
            region_after = db.Region()
            if first is not None and key in keys_before:
                region_before = db.Region(first.shapes(keys_before[key]))
            if second is not None and key in keys_after:
                region_after = db.Region(second.shapes(keys_after[key]))
            if not (region_before ^ region_after).is_empty():
                counts[key] = counts.get(key, 0) + 1
        if first is not None and second is not None:
            placed = [{f"{instance.cell.name} {instance.dcplx_trans}" for instance in cell.each_inst()}
                      for cell in (first, second)]
            if placed[0] != placed[1]:
                cells_differ.append(name)

            # An instance placed in one layout only, such as a via, changes
            # every layer of its cell.
            for entry, layout, keys in ((placed[0] - placed[1], before, keys_before),
                                        (placed[1] - placed[0], after, keys_after)):
                for cell_name in {line.split(" ", 1)[0] for line in entry}:
                    cell = layout.cell(cell_name)
                    for key, index in keys.items():
                        if not cell.bbox_per_layer(index).empty():
                            counts[key] = counts.get(key, 0) + 1

    with open(args.output, "w") as out:
        out.write(f"cells_with_other_instances {len(cells_differ)} {' '.join(cells_differ[:20])}\n")
        for key in sorted(counts):
            out.write(f"layer {names.get(key[0], '?')} {key[0]}/{key[1]} cells_differing {counts[key]}\n")
        changed = sorted({names.get(key[0], str(key[0])) for key in counts})
        out.write(f"masks_changed {len(changed)} {' '.join(changed)}\n")
    print(open(args.output).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
