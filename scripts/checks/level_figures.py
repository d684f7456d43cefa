import argparse
import os
import re
import sys
from pathlib import Path

import odb

# TARGETS
SLVT_MAX_PCT = 25.0
UTILIZATION_TARGET_PCT = 56.0
CHANNEL_MAX_UM = 10.0
WITHDRAWN = "fakeram7_128x64"

# Tap, filler and decap cells carry no logic, and the fill is only inserted
# after routing, so none of them counts as a cell.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_([A-Z]+)$")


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


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def threshold_counts(block):
    counts = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = THRESHOLD.search(name)
        if match and not PHYSICAL_ONLY.match(name):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def check_slvt(report, level, counts):
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 100.0
    split = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    report.check(f"figures:slvt/{level}", total > 0 and share <= SLVT_MAX_PCT,
                 f"{share:.1f}% SLVT of {total} cells ({split}), at most {SLVT_MAX_PCT:g}%; "
                 "tap, filler and decap cells not counted")


def check_utilization(report, level, block, stage=""):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area(block, master)
        elif not FILL.match(master.getName()):
            cells += area(block, master)
    utilization = 100.0 * (cells + macros) / core_area if core_area else 0.0
    report.check(f"figures:utilization/{level}{stage}", utilization >= UTILIZATION_TARGET_PCT,
                 f"{utilization:.2f}% of the {core_area:.0f} um2 core (cells and taps {cells:.0f} um2, "
                 f"macros {macros:.0f} um2), target {UTILIZATION_TARGET_PCT:g}% for die cost; "
                 "a lower figure means a die larger than the target")


def check_channels(report, block, part_master, planned):
    parts = [inst for inst in block.getInsts() if inst.getMaster().getName() == part_master]
    rows = []
    for inst in sorted(parts, key=lambda inst: inst.getBBox().yMin()):
        box = inst.getBBox()
        for row in rows:
            first = row[0].getBBox()
            if box.yMin() < first.yMax() and first.yMin() < box.yMax():
                row.append(inst)
                break
        else:
            rows.append([inst])
    pairs = 0
    for row in rows:
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(row, row[1:]):
            pairs += 1
            channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            report.check(f"figures:channel/{left.getName()}", 0 <= channel <= CHANNEL_MAX_UM,
                         f"{channel:.2f} um to {right.getName()}, at most {CHANNEL_MAX_UM:g} um")
    report.check("figures:partitions", pairs > 0 and planned in (None, len(parts)),
                 f"{len(parts)} instances of {part_master} in {len(rows)} rows, {pairs} neighbouring pairs"
                 + ("" if planned is None else f", planned {planned} instances"))
    return len(parts)


def overlaps(box, outline):
    return box.xMin() < outline.xMax() and outline.xMin() < box.xMax() and \
        box.yMin() < outline.yMax() and outline.yMin() < box.yMax()


def contains(outer, inner, tolerance):
    return outer.xMin() - tolerance <= inner.xMin() and inner.xMax() <= outer.xMax() + tolerance and \
        outer.yMin() - tolerance <= inner.yMin() and inner.yMax() <= outer.yMax() + tolerance


def partition_pins(block, inst):
    """Pin shapes of a partition instance in the top's coordinates, by layer."""
    transform = inst.getTransform()
    pins = {}
    for mterm in inst.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None:
                    continue
                corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                pins.setdefault(layer.getName(), []).append(odb.Rect(xs[0], ys[0], xs[1], ys[1]))
    return pins


def check_outlines(report, block, part_master):
    """No top cell, and no top wire below M7, inside a partition's outline.

    A wire may reach into the outline only as far as one of that partition's
    pins on the same layer, to connect to it.
    """
    tolerance = int(0.05 * block.getDbUnitsPerMicron())
    owned = {f"M{index}" for index in range(1, 7)}
    parts = [inst for inst in block.getInsts() if inst.getMaster().getName() == part_master]
    outlines = [(inst, inst.getBBox(), partition_pins(block, inst)) for inst in parts]
    report.check("figures:outline/partitions", bool(outlines), f"{len(outlines)} instances of {part_master}")
    cells = {inst.getName(): [] for inst in parts}
    for inst in block.getInsts():
        if inst.getMaster().getName() == part_master or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for part, outline, _ in outlines:
            if overlaps(box, outline):
                cells[part.getName()].append(inst.getName())
    wires = {inst.getName(): set() for inst in parts}
    for net in block.getNets():
        shapes = []
        if net.getWire() is not None:
            walker = odb.dbWirePathItr()
            walker.begin(net.getWire())
            path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while walker.getNextPath(path):
                while walker.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        continue
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() not in owned:
                        continue
                    shapes.append((layer.getName(),
                                   odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                layer = sbox.getTechLayer()
                if layer is None or layer.getName() not in owned:
                    continue
                shapes.append((layer.getName(), odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
        for layer, box in shapes:
            for part, outline, pins in outlines:
                if not overlaps(box, outline):
                    continue
                inside = odb.Rect(max(box.xMin(), outline.xMin()), max(box.yMin(), outline.yMin()),
                                  min(box.xMax(), outline.xMax()), min(box.yMax(), outline.yMax()))
                if any(contains(pin, inside, tolerance) for pin in pins.get(layer, [])):
                    continue
                wires[part.getName()].add(f"{net.getName()} on {layer}")
    for part, _, _ in outlines:
        name = part.getName()
        report.check(f"figures:outline/{name}", not cells[name] and not wires[name],
                     f"{len(cells[name])} top cells {cells[name][:3]} and {len(wires[name])} top wires below M7 "
                     f"{sorted(wires[name])[:3]} inside the outline")


def check_withdrawn(report, netlists, blocks):
    pattern = re.compile(rf"\b{WITHDRAWN}\b")
    report.check("figures:withdrawn/netlists", bool(netlists), f"{len(netlists)} netlists to search")
    for path in netlists:
        label = os.path.relpath(path)
        if label.startswith(".."):
            label = os.path.abspath(path).lstrip("/")
        if not Path(path).is_file():
            report.check(f"figures:withdrawn/{label}", False, "netlist missing")
            continue
        lines = [number for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1)
                 if pattern.search(line)]
        report.check(f"figures:withdrawn/{label}", not lines,
                     f"{WITHDRAWN} on lines {lines[:5]}" if lines else f"no {WITHDRAWN}")
    for level, block in blocks.items():
        used = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == WITHDRAWN]
        report.check(f"figures:withdrawn/{level}", not used,
                     f"{len(used)} instances of {WITHDRAWN} {used[:3]}" if used else f"no {WITHDRAWN} instance")


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization, channels and withdrawn macros.")
    parser.add_argument("--part", required=True, help="the partition's final database, or a DEF with --lef")
    parser.add_argument("--top", required=True, help="the top's final database, or a DEF with --lef")
    parser.add_argument("--part-placed", help="the partition's placed database, for its utilization at placement")
    parser.add_argument("--part-master", default="fdeq_part")
    parser.add_argument("--partitions", type=int, help="the planned count of partition instances in the top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist", nargs="*", default=[])
    args = parser.parse_args()

    report = Report()
    blocks = {}
    inputs = [("part", args.part), ("top", args.top)]
    if args.part_placed:
        inputs.append(("part_placed", args.part_placed))
    for level, path in inputs:
        if not Path(path).is_file():
            report.check(f"figures:input/{level}", False, f"{path} missing")
            continue
        try:
            blocks[level] = load(path, args.lef)[1]
        except Exception as fault:
            report.check(f"figures:input/{level}", False, f"{path} not read: {fault}")
            continue
        report.check(f"figures:input/{level}", True, f"{path}, design {blocks[level].getName()}")

    if "part" in blocks:
        part = blocks["part"]
        part_counts = threshold_counts(part)
        check_slvt(report, part.getName(), part_counts)
        check_utilization(report, part.getName(), part)
    if "part_placed" in blocks:
        check_utilization(report, blocks["part_placed"].getName(), blocks["part_placed"], "/placed")
    if "top" in blocks:
        top = blocks["top"]
        top_counts = threshold_counts(top)
        check_slvt(report, top.getName(), top_counts)
        instances = check_channels(report, top, args.part_master, args.partitions)
        check_outlines(report, top, args.part_master)
        if "part" in blocks:
            flat = {flavour: top_counts.get(flavour, 0) + instances * part_counts.get(flavour, 0)
                    for flavour in set(top_counts) | set(part_counts)}
            total = sum(flat.values())
            print(f"NOTE figures:slvt/flat: {100.0 * flat.get('SL', 0) / total if total else 0:.1f}% SLVT of "
                  f"{total} cells over the top and {instances} partitions, for information")
    check_withdrawn(report, args.netlist, blocks)

    print(f"level figures: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
