"""The kit's DRC deck across the seam of two abutted instances.

Two instances of the block abut with no gap. The block's own DRC judges each
alone; this check runs the kit's deck (run_drc.py, density left out, since
fill is the chip's) on the seam between them, built from the block's GDS:

  a     the shapes within BAND um of the east edge, on every layer,
  b     the shapes within BAND um of the west edge, moved east by the LEF's
        width (and north by --offset-um, for the bad-input case),
  pair  a and b together.

Clipping the strips cuts cells and wires at their inner edge and makes
markers there, but the same ones in a or b alone as in the pair. A marker of
the pair that neither a nor b has, by rule and position, is a violation that
only the abutment makes, and fails the check. A deck that does not run, or
leaves no report, fails too.

Usage: seam_drc.py --gds GDS --lef LEF --work DIR [--band UM] [--offset-um DY]
       [--mp N]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


def fail(message):
    print(f"FAIL {message}")
    print("seam_drc: failed")
    sys.exit(1)


def lef_size(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not match:
        fail(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def strip(layout, top, parts, out):
    """Writes the shapes of each (box, shift) part, flattened, to out."""
    dbu = layout.dbu
    result = db.Layout()
    result.dbu = dbu
    cell = result.create_cell("seam")
    shapes = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        region = db.Region()
        for box, shift in parts:
            clip = db.Region(box.to_itype(dbu))
            part = db.Region(top.begin_shapes_rec_overlapping(layer, box.to_itype(dbu))) & clip
            part.move(shift.to_itype(dbu))
            region += part
        if region.is_empty():
            continue
        region.merge()
        shapes += region.count()
        cell.shapes(result.layer(info)).insert(region)
    result.write(out)
    return shapes


def run_deck(gds, work, name, mp):
    deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.exists(deck):
        fail(f"no deck {deck}")
    run_dir = os.path.join(work, f"run_{name}")
    shutil.rmtree(run_dir, ignore_errors=True)
    command = ["python3", deck, f"--path={gds}", "--topcell=seam",
               f"--run_dir={run_dir}", "--no_density", f"--mp={mp}"]
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    reports = [f for f in os.listdir(run_dir) if f.endswith("_full.lyrdb")] if os.path.isdir(run_dir) else []
    if len(reports) != 1:
        fail(f"the deck left {len(reports)} full reports for {name} (exit {status}, {work}/{name}.log)")
    with open(os.path.join(work, f"{name}.log")) as log:
        text = log.read()
    if "Total DRC Run time" not in text:
        fail(f"the deck did not finish on {name} ({work}/{name}.log)")
    database = rdb.ReportDatabase("")
    database.load(os.path.join(run_dir, reports[0]))
    markers = set()
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            markers.add((category, value.to_s()))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--band", type=float, default=15.0)
    parser.add_argument("--offset-um", type=float, default=0.0)
    parser.add_argument("--mp", type=int, default=4)
    args = parser.parse_args()

    width, height = lef_size(args.lef)
    if not os.path.exists(args.gds):
        fail(f"no {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]

    east = db.DBox(width - args.band, -1.0, width, height + 1.0)
    west = db.DBox(0.0, -1.0, args.band, height + 1.0)
    none = db.DVector(0.0, 0.0)
    shift = db.DVector(width, args.offset_um)
    files = {
        "a": [(east, none)],
        "b": [(west, shift)],
        "pair": [(east, none), (west, shift)],
    }
    markers = {}
    for name, parts in files.items():
        gds = os.path.join(args.work, f"{name}.gds")
        shapes = strip(layout, top, parts, gds)
        if shapes == 0:
            fail(f"the {name} strip has no shapes")
        markers[name] = run_deck(gds, args.work, name, args.mp)
        print(f"seam_drc: {name:4s} {shapes:6d} shapes, {len(markers[name]):5d} markers")

    new = sorted(markers["pair"] - markers["a"] - markers["b"])
    gone = len((markers["a"] | markers["b"]) - markers["pair"])
    print(f"seam_drc: {gone} markers of a or b alone are not in the pair (shapes merged at the seam)")
    if new:
        rules = sorted({category for category, _ in new})
        for category, value in new[:20]:
            print(f"FAIL {category}: {value}")
        print(f"seam_drc: {len(new)} markers only in the pair, rules {' '.join(rules)}")
        print("seam_drc: failed")
        sys.exit(1)
    print(f"seam_drc: passed, no marker only in the pair (band {args.band:g} um, instances {width:.2f} um apart)")


if __name__ == "__main__":
    main()
