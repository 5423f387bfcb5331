"""Spacing across the seam of two abutted instances.

The chip places instances of the block side by side with no gap, so the
shapes of one instance near its east edge meet those of the next one near its
west edge. This check builds that seam from the block's GDS: the shapes within
a band of the east edge (instance a) and those within a band of the west edge,
moved east by the LEF's width (instance b). On each layer it runs the kit's
minimum spacing rule on a and b together, and on each alone, and fails on any
spacing violation that only the pair has. Overlapping or touching shapes of the
two instances merge (the sample pins do, by design) and are not violations.

Only the minimum spacing rule of each layer is checked, read from the kit's
rule table; wide-metal spacing, density and the rules between layers are not.

Usage: check_seam.py --gds GDS --lef LEF [--offset-um DY]
--offset-um moves instance b north by DY um, for the bad-input case.
"""

import argparse
import json
import os
import re
import sys

import klayout.db as db

# GDS layer and datatype of each drawn layer in the kit's layer table, with
# the name of its minimum spacing rule in the kit's rule table.
LAYERS = [
    ("NWell", 31, 0, "NW_b"),
    ("Activ", 1, 0, "Act_b"),
    ("GatPoly", 5, 0, "Gat_b"),
    ("Metal1", 8, 0, "M1_b"),
    ("Via1", 19, 0, "V1_b"),
    ("Metal2", 10, 0, "Mn_b"),
    ("Via2", 29, 0, "Vn_b"),
    ("Metal3", 30, 0, "Mn_b"),
    ("Via3", 49, 0, "Vn_b"),
    ("Metal4", 50, 0, "Mn_b"),
    ("Via4", 66, 0, "Vn_b"),
    ("Metal5", 67, 0, "Mn_b"),
    ("TopVia1", 125, 0, "TV1_b"),
    ("TopMetal1", 126, 0, "TM1_b"),
]


def fail(message):
    print(f"FAIL {message}")
    print("check_seam: failed")
    sys.exit(1)


def lef_width(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not match:
        fail(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def rules():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    path = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    if not os.path.exists(path):
        fail(f"no rule table {path}")
    with open(path) as handle:
        table = json.load(handle)["drc_rules"]
    values = {}
    for name, _, _, rule in LAYERS:
        if rule not in table:
            fail(f"rule {rule} for {name} is not in {path}")
        values[rule] = float(table[rule])
    return values


def band(cell, layer, box, dbu):
    region = db.Region(cell.begin_shapes_rec_overlapping(layer, box))
    region.merge()
    return region & db.Region(box.to_itype(dbu))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--offset-um", type=float, default=0.0)
    args = parser.parse_args()

    width, height = lef_width(args.lef)
    spacing = rules()
    if not os.path.exists(args.gds):
        fail(f"no {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]
    dbu = layout.dbu
    bbox = top.dbbox()
    if bbox.left < -0.001 or bbox.right > width + 0.001:
        fail(f"the layout spans x = {bbox.left:.3f} to {bbox.right:.3f} um, outside the LEF's width {width:.3f} um")

    shift = db.DVector(width, args.offset_um)
    failures = 0
    checked = 0
    for name, number, datatype, rule in LAYERS:
        layer = layout.find_layer(number, datatype)
        space = spacing[rule]
        reach = max(3.0, 3 * space)
        if layer is None:
            print(f"{name:10s} no shapes in the layout")
            continue
        a = band(top, layer, db.DBox(width - reach, -reach, width, height + reach), dbu)
        b = band(top, layer, db.DBox(0, -reach, reach, height + reach), dbu)
        b.move(shift.to_itype(dbu))
        pair = a + b
        pair.merge()
        limit = int(round(space / dbu))
        seen = pair.space_check(limit).polygons(1)
        alone = a.space_check(limit).polygons(1) + b.space_check(limit).polygons(1)
        new = seen - alone
        new.merge()
        checked += 1
        print(f"{name:10s} {rule:6s} {space:.2f} um  a {a.count():4d} shapes  b {b.count():4d} shapes  "
              f"across the seam {new.count()}")
        if new.count():
            failures += 1
            for polygon in list(new.each())[:5]:
                box = polygon.bbox().to_dtype(dbu)
                print(f"FAIL {name}: spacing under {space:.2f} um across the seam at "
                      f"x {box.left:.3f} to {box.right:.3f} um, y {box.bottom:.3f} to {box.top:.3f} um")
    if checked == 0:
        fail("no layer was checked")
    if failures:
        print(f"check_seam: {failures} layers failed")
        sys.exit(1)
    print(f"check_seam: passed, {checked} layers, instances {width:.2f} um apart")


if __name__ == "__main__":
    main()
