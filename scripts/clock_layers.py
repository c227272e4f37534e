# CLOCK WIRES BY LAYER
# Length of routed wire on M2 and M3 against all layers, for the clock tree's inner nets, in
# each database given. An inner net is a net of the CLOCK type, or named clk* or delaynet*,
# whose every load is a buffer's input or a clock gate's clock pin; a net that reaches a
# register or a register file is a leaf, which the global router routes as a signal. The
# flow gives the clock the layers from M4 up; an inner net that comes back on M2 and M3 after
# an incremental global route shows here.
#
#   openroad -no_init -exit -python scripts/clock_layers.py DB.odb [DB.odb ...]
#
# A database without routed wires fails, since its figures would read zero.
import sys
from collections import defaultdict

import odb


def inner_load(iterm):
    master = iterm.getInst().getMaster().getName()
    pin = iterm.getMTerm().getName()
    return (master.startswith("BUF") and pin == "A") or (master.startswith("ICG") and pin == "CLK")


def lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    low = 0.0
    total = 0.0
    count = 0
    worst = []
    for net in block.getNets():
        name = net.getName()
        if not (net.getSigType() == "CLOCK" or name.startswith(("clk", "delaynet"))):
            continue
        loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
        if not loads or not all(inner_load(iterm) for iterm in loads):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        layers = defaultdict(float)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif step == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()
                if last is not None:
                    layers[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / block.getDbUnitsPerMicron()
                last = point
        net_low = layers.get("M2", 0.0) + layers.get("M3", 0.0)
        low += net_low
        total += sum(layers.values())
        count += 1
        worst.append((net_low, sum(layers.values()), name))
    if count == 0 or total == 0.0:
        raise SystemExit(f"clock_layers: FAIL, {path} has no routed clock nets")
    print(f"clock_layers: {path}: {count} inner clock nets, {low:.1f} of {total:.1f} um on M2 and M3")
    for net_low, net_total, name in sorted(worst, reverse=True)[:5]:
        print(f"clock_layers:   {name} {net_low:.1f} of {net_total:.1f} um")


for path in sys.argv[1:]:
    lengths(path)
if len(sys.argv) < 2:
    raise SystemExit("clock_layers: FAIL, no database given")
