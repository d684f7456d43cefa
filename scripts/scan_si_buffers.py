"""Count the buffers on the scan links of a level's database.

Run under OpenROAD's Python: openroad -python -exit scripts/scan_si_buffers.py DB
"""
import collections
import sys

import odb

BUFFER_PREFIXES = ("BUF", "HB")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def leaf_and_gate(clock_pin):
    net = clock_pin.getNet()
    leaf = net.getName()
    while True:
        driver = driver_of(net)
        if driver is None:
            return leaf, None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return leaf, inst.getName()
        feed = inst.findITerm("A")
        if feed is None or feed.getNet() is None:
            return leaf, None
        net = feed.getNet()


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    links = collections.Counter()
    buffered = collections.Counter()
    buffers = 0
    area = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        scan_in = inst.findITerm("SI")
        net = scan_in.getNet()
        count = 0
        source = None
        while net is not None:
            driver = driver_of(net)
            if driver is None:
                break
            master = driver.getInst().getMaster()
            if master.getName().startswith("SDFH"):
                source = driver.getInst()
                break
            if not master.getName().startswith(BUFFER_PREFIXES):
                break
            count += 1
            area += master.getWidth() * master.getHeight() / units / units
            net = driver.getInst().findITerm("A").getNet()
        if source is None:
            links["from a port"] += 1
            continue
        launch = leaf_and_gate(source.findITerm("CLK"))
        capture = leaf_and_gate(inst.findITerm("CLK"))
        kind = "same leaf" if launch[0] == capture[0] else "same gate" if launch[1] == capture[1] else "other gate"
        links[kind] += 1
        buffered[kind] += bool(count)
        buffers += count

    for kind in ("same leaf", "same gate", "other gate"):
        print(f"{kind}: {links[kind]} links, {buffered[kind]} with a buffer")
    print(f"from a port: {links['from a port']} links")
    print(f"scan links: {buffers} buffers, {area:.1f} um2")


main()
