"""Fits wire capacitance per routing layer against an extraction.

Runs in OpenROAD's Python (openroad -python -exit scripts/rc_fit.py -- ...).
For a sample of routed nets it sums each net's wire length per layer and fits
the extracted total capacitance of the SPEF as a sum of per-layer values and a
constant, by least squares, then prints the fit beside the values the flow
uses (the platform's, with the project's Metal5 value where one is set).
"""
import argparse
import random
import sys

import numpy as np
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# The platform's values in pF/um (its setRC.tcl), for comparison only.
PLATFORM = {"Metal1": 1e-10, "Metal2": 1.69121e-4, "Metal3": 1.82832e-4,
            "Metal4": 1.66454e-4, "Metal5": 8.57431e-5}


def spef_caps(path):
    """Total capacitance of each net in pF, by net name."""
    names, caps, unit = {}, {}, 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                caps[names.get(key, key)] = float(cap) * unit
            elif line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return caps


def layer_lengths(net):
    lengths = dict.fromkeys(LAYERS, 0.0)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in lengths:
                lengths[layer] += max(box.getDX(), box.getDY()) / 1000.0
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="extraction of the same database")
    parser.add_argument("--sample", type=int, default=12000)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    caps = spef_caps(args.spef)
    if not caps:
        print(f"rc_fit: no nets read from {args.spef}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    nets = [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]
    random.seed(1)
    random.shuffle(nets)
    rows, totals = [], []
    for net in nets[:args.sample]:
        if net.getName() not in caps:
            continue
        lengths = layer_lengths(net)
        rows.append([lengths[layer] for layer in LAYERS])
        totals.append(caps[net.getName()])
    if len(rows) < 1000:
        print(f"rc_fit: only {len(rows)} nets found in both files")
        return 1
    lengths, totals = np.array(rows), np.array(totals)
    fit, *_ = np.linalg.lstsq(np.hstack([lengths, np.ones((len(rows), 1))]), totals, rcond=None)
    print(f"{len(rows)} nets, {lengths.sum() / 1e3:.0f} mm of wire")
    for layer, value, used in zip(LAYERS, fit, lengths.T):
        platform = PLATFORM[layer]
        ratio = f"{value / platform:.2f}" if platform > 1e-9 else "-"
        print(f"{layer}: {used.sum() / 1e3:8.1f} mm, fitted {value * 1e3:.4f} fF/um, "
              f"platform {platform * 1e3:.4f} fF/um, ratio {ratio}")
    print(f"constant {fit[-1] * 1e3:.2f} fF a net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
