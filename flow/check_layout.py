import argparse
import fnmatch
import re
import sys

import odb

# TARGETS
# Utilization counts cells, taps and macros over the core. The window is the
# plan's 56% with room for the repair that follows global placement.
TARGETS = {
    "fdeq_part": {
        "max_routing_layer": "M6",
        "supply_pin_layers": ["M6"],
        "utilization_pct": (53.0, 60.0),
        "slvt_max_pct": 25.0,
        "macro_halo_um": 2.0,
        "pin_sides": [("*", "north")],
    },
}

# Both tops stand on the same grid: column m is centred at 71.28 + 147.984 m um
# and the rows lie 2.16 um inside the die, so only the count and the die differ.
TOP_TARGETS = {
    "max_routing_layer": "M7",
    "supply_pin_layers": ["M9"],
    "utilization_pct": None,
    "slvt_max_pct": 25.0,
    "channel_um": 9.744,
    "channel_max_um": 10.0,
    "first_column_um": 71.28,
    "column_pitch_um": 147.984,
    "margin_um": 2.16,
    "spine_um": (30.0, 50.0),
    "clock_ports": ["clk", "hclk"],
    "pin_sides": [
        ("bin_in_*", "west"),
        ("fold_out_*", "east"),
        ("err_in_*", "east"),
        ("*", "south"),
    ],
}
TARGETS["fdeq_top"] = {**TOP_TARGETS, "partitions": 6, "die_um": (438.528, 321.3)}
TARGETS["fdeq_top_p8"] = {**TOP_TARGETS, "partitions": 8, "die_um": (586.512, 321.3)}

PARTITION_MASTER = "fdeq_part"
PARTITION_INDEX = re.compile(r"partition\\?\[(\d+)\\?\]")
PARTITION_LAYERS = {f"M{index}" for index in range(1, 7)}
TOLERANCE_UM = 0.001
PIN_TOLERANCE_UM = 0.05

FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
SCAN_PATTERN = re.compile(r"^SDF")
# The vertical gap between stacked SRAMs (design plan, section "Partition
# floorplan"): 12 pitches of 0.048 um on M4.
STACK_GAP_UM = 0.576


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(args):
    db = odb.dbDatabase.create()
    if args.db:
        db = odb.read_db(db, args.db)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_edge(master):
    """Edge of the master (R0) on which its signal pins lie."""
    left, right, bottom, top = 0, 0, 0, 0
    width, height = master.getWidth(), master.getHeight()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                distances = {"west": x, "east": width - x, "south": y, "north": height - y}
                side = min(distances, key=distances.get)
                if side == "west":
                    left += 1
                elif side == "east":
                    right += 1
                elif side == "south":
                    bottom += 1
                else:
                    top += 1
    counts = {"west": left, "east": right, "south": bottom, "north": top}
    return max(counts, key=counts.get)


def oriented_edge(edge, orientation):
    flip_x = {"west": "east", "east": "west", "south": "south", "north": "north"}
    flip_y = {"west": "west", "east": "east", "south": "north", "north": "south"}
    if orientation == "R0":
        return edge
    if orientation == "MY":
        return flip_x[edge]
    if orientation == "MX":
        return flip_y[edge]
    if orientation == "R180":
        return flip_x[flip_y[edge]]
    return None


def check_settings(report, level, settings):
    target = TARGETS[level]
    layer = settings.get("MAX_ROUTING_LAYER")
    report.check("settings:max_routing_layer", layer == target["max_routing_layer"],
                 f"MAX_ROUTING_LAYER is {layer}, target {target['max_routing_layer']}")


def check_utilization(report, level, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE_SPACER"):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    window = TARGETS[level]["utilization_pct"]
    if window is None:
        print(f"NOTE utilization: {utilization:.1f}% of {core_area:.0f} um2, no target at this level")
        return
    report.check("floorplan:utilization", window[0] <= utilization <= window[1],
                 f"{utilization:.1f}% of {core_area:.0f} um2, window {window[0]} to {window[1]}%")


def check_threshold_share(report, level, block):
    counts = {}
    for inst in block.getInsts():
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", inst.getMaster().getName())
        if match and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total if total else 100.0
    limit = TARGETS[level]["slvt_max_pct"]
    report.check("cells:slvt", share <= limit,
                 f"{share:.1f}% SLVT of {total} cells (LVT {counts.get('L', 0)}, RVT {counts.get('R', 0)}, "
                 f"SLVT {counts.get('SL', 0)}), at most {limit}%")


def check_part_macros(report, block):
    core = block.getCoreArea()
    centre_x = (core.xMin() + core.xMax()) / 2
    halo = int(TARGETS["fdeq_part"]["macro_halo_um"] * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    report.check("macros:count", len(macros) == 22, f"{len(macros)} SRAM macros, plan 22")

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        report.check(f"macros:inside/{name}", inside, "within the core" if inside else "outside the core")
        west = (box.xMin() + box.xMax()) / 2 < centre_x
        facing = oriented_edge(pin_edge(inst.getMaster()), inst.getOrient())
        wanted = "east" if west else "west"
        report.check(f"macros:orientation/{name}", facing == wanted,
                     f"{inst.getOrient()}, pins face {facing}, datapath lies {wanted}")
        flush = box.xMin() == core.xMin() if west else box.xMax() == core.xMax()
        report.check(f"macros:flush/{name}", flush, "outer side on the core edge" if flush else "gap to the core edge")

    overlaps = 0
    for index, first in enumerate(macros):
        a = rect(first.getBBox())
        for second in macros[index + 1:]:
            b = rect(second.getBBox())
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps += 1
    report.check("macros:overlap", overlaps == 0, f"{overlaps} overlapping pairs")

    # Stacked macros stand 12 M4 pitches apart (design plan, section
    # "Partition floorplan"), too little for a row, so rows and cells stay out
    # of a stack except through the halo.
    for side, select in (("west", lambda box: box.xMin() == core.xMin()),
                         ("east", lambda box: box.xMax() == core.xMax())):
        stack = sorted((inst.getBBox() for inst in macros if select(inst.getBBox())), key=lambda box: box.yMin())
        gaps = [microns(block, upper.yMin() - lower.yMax()) for lower, upper in zip(stack, stack[1:])]
        report.check(f"macros:stack/{side}", len(stack) == 11 and all(abs(gap - STACK_GAP_UM) < 1e-6 for gap in gaps),
                     f"{len(stack)} macros, gaps {sorted(set(gaps))} um, planned {STACK_GAP_UM} um")

    keep_outs = []
    for inst in macros:
        box = inst.getBBox()
        keep_outs.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruding_rows = 0
    for row in block.getRows():
        box = rect(row.getBBox())
        for zone in keep_outs:
            if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                intruding_rows += 1
                break
    report.check("macros:halo_rows", intruding_rows == 0,
                 f"{intruding_rows} rows within {microns(block, halo)} um of a macro")
    # Global placement leaves cells off their rows, so cells are only held to
    # the keep-out once they stand on rows. Before that the rows stand for them.
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() != "BLOCK" and inst.isPlaced()]
    legal = sum(1 for inst in cells if inst.getLocation()[1] in row_origins)
    if cells and legal < len(cells):
        print(f"NOTE macros:halo_cells: {len(cells) - legal} cells off their rows, placement not legalized")
        return
    intruding_cells = 0
    for inst in cells:
        box = rect(inst.getBBox())
        for zone in keep_outs:
            if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                intruding_cells += 1
                break
    report.check("macros:halo_cells", intruding_cells == 0,
                 f"{intruding_cells} cells within {microns(block, halo)} um of a macro")


def check_top_partitions(report, level, block):
    """Checks the partitions' count, rows and places, and returns them, the south row and the spine's y range."""
    target = TARGETS[level]
    units = block.getDbUnitsPerMicron()
    tolerance = TOLERANCE_UM * units
    die = block.getDieArea()
    width, height = target["die_um"]
    report.check("floorplan:die", abs(die.dx() - width * units) <= tolerance and
                 abs(die.dy() - height * units) <= tolerance,
                 f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, planned {width} x {height} um")

    centre_y = (die.yMin() + die.yMax()) / 2
    parts = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    report.check("partitions:count", len(parts) == target["partitions"],
                 f"{len(parts)} partitions, planned {target['partitions']}")
    south = sorted((inst for inst in parts if inst.getBBox().yMax() <= centre_y), key=lambda inst: inst.getBBox().xMin())
    north = sorted((inst for inst in parts if inst.getBBox().yMin() >= centre_y), key=lambda inst: inst.getBBox().xMin())
    report.check("partitions:rows", len(south) == len(north) == len(parts) // 2,
                 f"{len(south)} in the south row, {len(north)} in the north row")
    for row, wanted, select in ((south, "north", "R0"), (north, "south", "MX")):
        for inst in row:
            facing = oriented_edge(pin_edge(inst.getMaster()), inst.getOrient())
            report.check(f"partitions:orientation/{inst.getName()}",
                         facing == wanted and inst.getOrient() == select,
                         f"{inst.getOrient()}, pins face {facing}, spine lies {wanted}")

    # Partition 2m stands in column m of the south row, and 2m+1 above it.
    margin = target["margin_um"] * units
    for inst in parts:
        box = inst.getBBox()
        centre_x = microns(block, (box.xMin() + box.xMax()) / 2 - die.xMin())
        match = PARTITION_INDEX.search(inst.getName())
        if not match:
            report.check(f"partitions:position/{inst.getName()}", False, "no partition index in the name")
            continue
        index = int(match.group(1))
        planned_x = target["first_column_um"] + index // 2 * target["column_pitch_um"]
        if index % 2 == 0:
            row, edge, planned_edge = "south", box.yMin(), die.yMin() + margin
        else:
            row, edge, planned_edge = "north", box.yMax(), die.yMax() - margin
        report.check(f"partitions:position/{inst.getName()}",
                     abs(centre_x - planned_x) <= TOLERANCE_UM and abs(edge - planned_edge) <= tolerance,
                     f"centre x {centre_x:.3f} um, outer edge y {microns(block, edge - die.yMin()):.3f} um; "
                     f"planned column {index // 2} of the {row} row, x {planned_x:.3f} um, "
                     f"y {microns(block, planned_edge - die.yMin()):.3f} um")

    for row in (south, north):
        for left, right in zip(row, row[1:]):
            channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            report.check(f"partitions:channel/{left.getName()}",
                         abs(channel - target["channel_um"]) <= TOLERANCE_UM and channel <= target["channel_max_um"],
                         f"{channel:.3f} um to {right.getName()}, planned {target['channel_um']}, "
                         f"at most {target['channel_max_um']}")
    band = None
    if south and north:
        band = (max(inst.getBBox().yMax() for inst in south), min(inst.getBBox().yMin() for inst in north))
        spine = microns(block, band[1] - band[0])
        low, high = target["spine_um"]
        report.check("partitions:spine", low <= spine <= high, f"{spine:.1f} um high, window {low} to {high}")
    return parts, south, band


def overlaps(box, outline):
    return box.xMin() < outline.xMax() and outline.xMin() < box.xMax() and \
        box.yMin() < outline.yMax() and outline.yMin() < box.yMax()


def partition_pins(inst):
    """The partition's pin shapes in the top's coordinates, by layer."""
    transform = inst.getTransform()
    pins = {}
    for mterm in inst.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                pins.setdefault(layer.getName(), []).append((xs[0], ys[0], xs[1], ys[1]))
    return pins


def wire_shapes(net):
    """Routed and special wire shapes of the net on the partitions' layers, vias left out."""
    shapes = []
    if net.getWire() is not None:
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while walker.getNextPath(path):
            while walker.getNextShape(step):
                shape = step.shape
                if not shape.isVia() and shape.getTechLayer() is not None:
                    shapes.append((shape.getTechLayer().getName(), shape))
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer() is not None:
                shapes.append((shape.getTechLayer().getName(), shape))
    return [(layer, shape) for layer, shape in shapes if layer in PARTITION_LAYERS]


def check_outlines(report, block, parts):
    """No top cell, and no top wire on M1 to M6, inside a partition's outline.

    A top wire may reach into the outline only within one of the partition's
    pins on its own layer, to connect to it.
    """
    tolerance = PIN_TOLERANCE_UM * block.getDbUnitsPerMicron()
    outlines = [(inst, inst.getBBox(), partition_pins(inst)) for inst in parts]
    cells = {inst.getName(): [] for inst in parts}
    wires = {inst.getName(): set() for inst in parts}
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION_MASTER or not inst.isPlaced():
            continue
        for part, outline, _ in outlines:
            if overlaps(inst.getBBox(), outline):
                cells[part.getName()].append(inst.getName())
    for net in block.getNets():
        for layer, shape in wire_shapes(net):
            for part, outline, pins in outlines:
                if not overlaps(shape, outline):
                    continue
                inside = (max(shape.xMin(), outline.xMin()), max(shape.yMin(), outline.yMin()),
                          min(shape.xMax(), outline.xMax()), min(shape.yMax(), outline.yMax()))
                if any(pin[0] - tolerance <= inside[0] and inside[2] <= pin[2] + tolerance and
                       pin[1] - tolerance <= inside[1] and inside[3] <= pin[3] + tolerance
                       for pin in pins.get(layer, [])):
                    continue
                wires[part.getName()].add(f"{net.getName()} on {layer}")
    for part, _, _ in outlines:
        name = part.getName()
        report.check(f"partitions:outline/{name}", not cells[name] and not wires[name],
                     f"{len(cells[name])} top cells {cells[name][:3]} and {len(wires[name])} top wires below M7 "
                     f"{sorted(wires[name])[:3]} inside the outline")


def die_side(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else None


def check_pins(report, level, block, south_row, band):
    target = TARGETS[level]
    tech = block.getTech()
    max_level = tech.findLayer(target["max_routing_layer"]).getRoutingLevel()
    # With an odd column count two channels are equally near the die centre,
    # and the west one carries the south pins.
    window = None
    if "partitions" in target and len(south_row) >= 2:
        middle = len(south_row) // 2
        window = (south_row[middle - 1].getBBox().xMax(), south_row[middle].getBBox().xMin())
        if len(south_row) % 2 == 0:
            die = block.getDieArea()
            centre = (die.xMin() + die.xMax()) / 2
            report.check("partitions:centre_channel", window[0] < centre < window[1],
                         f"channel x {microns(block, window[0]):.3f} to {microns(block, window[1]):.3f} um, "
                         f"die centre x {microns(block, centre):.3f} um")
    misplaced = []
    high_layer = []
    supply_misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if not boxes or not layers <= set(target["supply_pin_layers"]):
                supply_misplaced.append(f"{name} on {sorted(layers)}")
            continue
        side = next(rule_side for pattern, rule_side in target["pin_sides"] if fnmatch.fnmatchcase(name, pattern))
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        for box in boxes:
            if box.getTechLayer().getRoutingLevel() > max_level:
                high_layer.append(f"{name} on {box.getTechLayer().getName()}")
            found = die_side(block, box)
            if found != side:
                misplaced.append(f"{name} on {found}, wanted {side}")
            elif side == "south" and window and not (window[0] <= box.xMin() and box.xMax() <= window[1]):
                misplaced.append(f"{name} at x {microns(block, box.xMin()):.3f}, outside the centre channel")
            elif side in ("west", "east") and band and not band[0] <= box.yMin() <= band[1]:
                misplaced.append(f"{name} at y {microns(block, box.yMin()):.1f}, outside the spine")
    report.check("pins:sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:5]}")
    if window:
        for name in target["clock_ports"]:
            bterm = block.findBTerm(name)
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()] if bterm else []
            inside = bool(boxes) and all(window[0] <= box.xMin() and box.xMax() <= window[1] and
                                         die_side(block, box) == "south" for box in boxes)
            where = ", ".join(f"x {microns(block, box.xMin()):.3f} um on the {die_side(block, box)} edge"
                              for box in boxes) or "no pin"
            report.check(f"pins:clock_entry/{name}", inside,
                         f"{where}; centre channel x {microns(block, window[0]):.3f} to "
                         f"{microns(block, window[1]):.3f} um on the south edge")
    report.check("pins:layers", not high_layer, f"{len(high_layer)} above {target['max_routing_layer']} {high_layer[:5]}")
    report.check("pins:supply", not supply_misplaced,
                 f"{len(supply_misplaced)} supply pins off {target['supply_pin_layers']} {supply_misplaced[:5]}")


def check_wires(report, level, block):
    tech = block.getTech()
    max_level = tech.findLayer(TARGETS[level]["max_routing_layer"]).getRoutingLevel()
    high = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > max_level:
                high.add(net.getName())
            opcode = decoder.next()
    report.check("routing:layers", not high, f"{len(high)} signal nets above {TARGETS[level]['max_routing_layer']}")


def check_scan(report, block, synchronizers, scan_enable):
    enable_term = block.findBTerm(scan_enable)
    enable_net = enable_term.getNet() if enable_term else None
    report.check("scan:enable_port", enable_net is not None, f"port {scan_enable}")
    plain = []
    unlisted_sync = set(synchronizers)
    bad_enable = []
    open_input = []
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP_PATTERN.match(master):
            continue
        flops += 1
        name = inst.getName()
        if name in synchronizers:
            unlisted_sync.discard(name)
            continue
        if not SCAN_PATTERN.match(master):
            plain.append(f"{name} ({master})")
            continue
        enable = inst.findITerm("SE").getNet()
        if enable is None or enable_net is None or not reaches(enable, enable_net):
            bad_enable.append(name)
        if inst.findITerm("SI").getNet() is None:
            open_input.append(name)
    report.check("scan:flops", not plain, f"{flops} flops, {len(plain)} without scan {plain[:5]}")
    report.check("scan:synchronizers", not unlisted_sync,
                 f"{len(synchronizers) - len(unlisted_sync)} synchronizer flops kept plain, missing {sorted(unlisted_sync)[:5]}")
    report.check("scan:enable", not bad_enable, f"{len(bad_enable)} scan flops off {scan_enable} {bad_enable[:5]}")
    report.check("scan:input", not open_input, f"{len(open_input)} scan inputs open {open_input[:5]}")


def reaches(net, source):
    """The net is the source net, or is driven from it through buffers."""
    seen = set()
    while net is not None and net.getName() not in seen:
        if net.getId() == source.getId():
            return True
        seen.add(net.getName())
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not re.match(r"^(BUF|HB)", driver.getMaster().getName()):
            return False
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def check_supplies(report, block):
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply:connected", not open_pins, f"{len(open_pins)} supply pins open {open_pins[:5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--db")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    if bool(args.db) == bool(args.def_file):
        parser.error("give exactly one of --db and --def")

    report = Report()
    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    with open(args.synchronizers) as stream:
        synchronizers = {line.strip().split("/", 1)[-1] for line in stream if line.strip()}
    db, block = load(args)

    check_settings(report, args.level, settings)
    check_utilization(report, args.level, block)
    check_threshold_share(report, args.level, block)
    south_row, band = [], None
    if args.level == "fdeq_part":
        check_part_macros(report, block)
    else:
        parts, south_row, band = check_top_partitions(report, args.level, block)
        check_outlines(report, block, parts)
    check_pins(report, args.level, block, south_row, band)
    check_wires(report, args.level, block)
    check_scan(report, block, synchronizers, settings.get("SCAN_ENABLE_PORT", "scan_en"))
    check_supplies(report, block)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failing checks")
    sys.exit(1 if report.failures else 0)


main()
