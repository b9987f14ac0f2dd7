#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

LIMIT_UM = 150.0
GROUP_GAP_UM = 20.0  # spares closer than this form one group
SPARE = re.compile(r"\\?spare_")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
TIE = re.compile(r"sg13g2_tie\w+$")  # tie cells only hold the spare inputs
TIE_NET = re.compile(r"\\?spare_\d+_(low|high)$")
BUCKET_UM = 200.0


def is_free(inst):
    """A spare cell is free while every input but a clock is on a spare tie net."""
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getSigType() == "CLOCK":
            continue
        net = iterm.getNet()
        if net is None or not TIE_NET.match(net.getName()):
            return False
    return True


def groups_of(block, spares):
    """Spares joined into groups by distance, each with its centre, and the
    masters of its free cells."""
    gap = GROUP_GAP_UM * block.getDbUnitsPerMicron()
    parent = list(range(len(spares)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    boxes = [inst.getBBox() for inst in spares]
    for first in range(len(spares)):
        for second in range(first + 1, len(spares)):
            a, b = boxes[first], boxes[second]
            if (a.xMin() - gap <= b.xMax() and b.xMin() - gap <= a.xMax()
                    and a.yMin() - gap <= b.yMax() and b.yMin() - gap <= a.yMax()):
                parent[root(first)] = root(second)
    members = {}
    for index in range(len(spares)):
        members.setdefault(root(index), []).append(spares[index])
    groups = []
    for group in members.values():
        x = sum((i.getBBox().xMin() + i.getBBox().xMax()) / 2 for i in group) / len(group)
        y = sum((i.getBBox().yMin() + i.getBBox().yMax()) / 2 for i in group) / len(group)
        masters = [i.getMaster().getName() for i in group if is_free(i)]
        groups.append((common.microns(block, x), common.microns(block, y), masters))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final database")
    args = parser.parse_args()

    def body():
        common.in_openroad(__file__)
        _, block = common.read_block(args.odb)
        cells = common.standard_cells(block)
        spares = [inst for inst in cells if SPARE.match(inst.getName())]
        if not spares:
            return [("spare_distance", "none")], False, ["no spare_ instances found"]
        # A group counts while its flop and at least one of its gates are
        # free. Gates taken by an ECO are logic like any other cell, and are
        # measured as such.
        groups = groups_of(block, spares)
        lines = []
        complete = [g for g in groups if any(SCAN_FLOP.match(m) for m in g[2])
                    and not all(SCAN_FLOP.match(m) or TIE.match(m) for m in g[2])]
        intact = max(len(g[2]) for g in groups)
        whole = sum(1 for g in groups if len(g[2]) == intact)
        for x, y, masters in [g for g in groups if g not in complete][:5]:
            lines.append(f"spare group at ({x:.1f}, {y:.1f}) keeps no free flop or gate: {', '.join(masters)}")
        taken = [inst for inst in spares if not is_free(inst)]
        for inst in taken:
            lines.append(f"spare cell {inst.getName()} ({inst.getMaster().getName()}) is in use")
        groups = complete

        # Groups are bucketed on a coarse grid, and each cell searches the
        # buckets around its own, widening until a group is found.
        buckets = {}
        for x, y, _ in groups:
            buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append((x, y))
        worst, worst_cell = 0.0, None
        far = 0
        spare_names = {inst.getName() for inst in spares if is_free(inst)}
        for inst in cells:
            if inst.getName() in spare_names:
                continue
            box = inst.getBBox()
            x = common.microns(block, (box.xMin() + box.xMax()) / 2)
            y = common.microns(block, (box.yMin() + box.yMax()) / 2)
            column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
            nearest = math.inf
            reach = 1
            while True:
                for dx in range(-reach, reach + 1):
                    for dy in range(-reach, reach + 1):
                        for gx, gy in buckets.get((column + dx, row + dy), ()):
                            nearest = min(nearest, math.hypot(gx - x, gy - y))
                if nearest <= reach * BUCKET_UM or reach > 40:
                    break
                reach += 1
            if nearest > LIMIT_UM:
                far += 1
            if nearest > worst:
                worst, worst_cell = nearest, inst.getName()
        lines += [
            f"{len(spares)} spare cells, {len(taken)} in use; {len(groups)} groups count, "
            f"{whole} of them with every cell free",
            f"farthest cell {worst_cell} lies {worst:.1f} um from a group centre (limit {LIMIT_UM:g} um)",
            f"{far} of {len(cells) - len(spares)} cells lie beyond the limit",
        ]
        return [("spare_distance", f"{worst:.1f}")], far == 0 and bool(groups), lines

    common.run("spare_distance", body)


if __name__ == "__main__":
    main()
