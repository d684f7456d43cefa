"""Markers of one drc rule at the top that lie on the SRAMs' supply rails inside the partitions.

The top's GDS holds each partition's GDS, in which the kit's SRAMs have no
layout, so the M4 supply rails that the SRAMs' abstracts give are not drawn
there. The partition's macro grids land V4 via arrays on those rails, and each
array's M4 enclosure, cut to the width of its M5 strap and the rail's height,
then stands alone and reads as M4.W.3 (an M4 width that is an even multiple of
the minimum). On the rail the enclosure is part of a rail many microns long.

This check reads the top's drc markers (violations.txt, one marker a line:
RULE X1 Y1 X2 Y2 in um), finds every SRAM inside every partition instance,
places the M4 shapes of the SRAMs' supply pins in the top's coordinates, and
passes a marker only if it lies on one of them. A marker elsewhere fails, and
so do a missing or unreadable markers file and a design without SRAMs.

Run it with openroad -python. Databases (.odb) or DEFs with --lef are read.
"""
import argparse
import re
import sys
from pathlib import Path

import odb

MARKER = re.compile(r"^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$")
SUPPLY = ("POWER", "GROUND")
TOLERANCE_UM = 0.001


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def placed(inst, box):
    """The box (x1, y1, x2, y2 in the database's units) in the instance's parent's coordinates."""
    transform, corners = inst.getTransform(), []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        point = odb.Point(int(x), int(y))
        transform.apply(point)
        corners.append((point.getX(), point.getY()))
    (xa, ya), (xb, yb) = corners
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


def rails(block, masters, layer):
    """{(SRAM instance, pin): [box in the block's units]} of the masters' supply pins on the layer."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            continue
        for mterm in master.getMTerms():
            if mterm.getSigType() not in SUPPLY:
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                        continue
                    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    found.setdefault((inst.getName(), mterm.getName()), []).append(placed(inst, shape))
    return found


def read_markers(path, rule):
    markers, unread = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = MARKER.match(line.strip())
        if not match:
            unread.append(f"line {number}: {line.strip()[:60]}")
        elif match.group(1) == rule:
            markers.append(tuple(float(value) for value in match.groups()[1:]))
    return markers, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True, help="the top's final database, or a DEF with --lef")
    parser.add_argument("--part", required=True, help="the partition's final database, or a DEF with --lef")
    parser.add_argument("--part-master", default="fdeq_part")
    parser.add_argument("--sram", nargs="+", default=["fakeram7_64x28", "fakeram_256x64"])
    parser.add_argument("--markers", required=True, help="the top's drc/violations.txt")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    report = Report()

    try:
        markers, unread = read_markers(args.markers, args.rule)
    except OSError as error:
        report.check("markers", False, f"cannot read {args.markers}: {error}")
        markers, unread = None, []
    if unread:
        report.check("markers", False, f"{len(unread)} lines not understood, first {unread[0]}")

    part_db, part = load(args.part, args.lef)
    top_db, top = load(args.top, args.lef)
    part_unit, top_unit = part.getDbUnitsPerMicron(), top.getDbUnitsPerMicron()
    inside = rails(part, set(args.sram), args.layer)
    partitions = [inst for inst in top.getInsts() if inst.getMaster().getName() == args.part_master]
    if not inside or not partitions:
        report.check("design", False, f"{len(partitions)} partition instances and {len(inside)} SRAM supply pins on "
                     f"{args.layer} inside the partition; the check needs both")
        markers = None

    if markers is not None:
        boxes = []
        for inst in partitions:
            for shapes in inside.values():
                for x1, y1, x2, y2 in shapes:
                    scaled = tuple(round(value / part_unit * top_unit) for value in (x1, y1, x2, y2))
                    boxes.append(tuple(value / top_unit for value in placed(inst, scaled)))
        boxes.sort()
        off = []
        for marker in markers:
            x1, y1, x2, y2 = marker
            if not any(bx1 - TOLERANCE_UM <= x1 and x2 <= bx2 + TOLERANCE_UM and by1 - TOLERANCE_UM <= y1
                       and y2 <= by2 + TOLERANCE_UM for bx1, by1, bx2, by2 in boxes):
                off.append(marker)
        detail = (f"{len(markers) - len(off)} of {len(markers)} {args.rule} markers lie on the {args.layer} supply "
                  f"rails of {len({name for name, _ in inside})} SRAMs in each of {len(partitions)} partitions")
        if off:
            detail += "; off the rails: " + ", ".join(f"({x1:.3f}, {y1:.3f}, {x2:.3f}, {y2:.3f})"
                                                     for x1, y1, x2, y2 in off[:5])
        report.check(f"rails/{args.rule}", not off, detail)

    print(f"sram rails: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
