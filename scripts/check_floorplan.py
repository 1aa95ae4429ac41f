#!/usr/bin/env python3
"""Hold a placed cascavel_pcu database and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb only exists inside OpenROAD, so run again there with the same arguments.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:])

# TARGETS
UTILIZATION = (43.0, 49.0)  # percent of the L-shaped core, around the planned 46
NOTCH_SHARE = ((0.39, 0.41), (0.44, 0.46))  # of the bounding box width and height
CHANNEL = (35.0, 45.0)  # um between the facing SRAM columns
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 8
PIN_SIDES = [
    (r"^(hdr_|pt_)", {"west"}),
    (r"^srv_", {"notch_west", "notch_south"}),
    (r"^(reg_|scan_|test_mode|core_clk|cfg_clk|core_rst_n|cfg_rst_n)", {"south"}),
]
MIDDLE_THIRD = (1 / 3, 2 / 3)  # south-edge pins sit in this share of the width
FILL = re.compile(r"^(FILLER|DECAP)")

failures = []


def fail(message):
    failures.append(message)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def l_outline(block):
    """Bounding box and notch corner of the die; fails unless it is an L open to the northeast."""
    points = sorted({(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()})
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"outline: the die has {len(points)} corners, an L has 6")
        return None
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    if (x1, y1) in points or (notch_x, notch_y) not in points:
        fail("outline: the missing corner of the die is not the northeast one")
        return None
    width_share = (x1 - notch_x) / (x1 - x0)
    height_share = (y1 - notch_y) / (y1 - y0)
    for share, (low, high), what in ((width_share, NOTCH_SHARE[0], "width"),
                                     (height_share, NOTCH_SHARE[1], "height")):
        if not low <= share <= high:
            fail(f"outline: the notch takes {100 * share:.1f} % of the {what}")
    return x0, y0, x1, y1, notch_x, notch_y


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def covers(box, x0, y0, x1, y1):
    return box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1


def check_utilization(block, outline):
    x0, y0, x1, y1, notch_x, notch_y = outline
    core = block.getCoreArea()
    # The core is the die inset by its margin, so the notch is as large in the core as in the die.
    core_area = (core.dx() * core.dy() - (x1 - notch_x) * (y1 - notch_y)) / block.getDbUnitsPerMicron() ** 2
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
        if master.isBlock():
            macros += area
        elif not FILL.match(master.getName()):
            cells += area
    share = 100 * (cells + macros) / core_area
    print(f"utilization  {share:.1f} % of the L ({cells:.0f} um2 cells, {macros:.0f} um2 SRAMs, "
          f"{core_area:.0f} um2 core)")
    if not UTILIZATION[0] <= share <= UTILIZATION[1]:
        fail(f"utilization: {share:.1f} % of the L, outside {UTILIZATION[0]} to {UTILIZATION[1]} %")


def check_notch(block, outline):
    x0, y0, x1, y1, notch_x, notch_y = outline
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), notch_x, notch_y, x1, y1):
            fail(f"notch: {inst.getName()} stands in it")
    if not any(covers(blockage.getBBox(), notch_x, notch_y, x1, y1) for blockage in block.getBlockages()):
        fail("notch: no placement blockage covers it")
    blocked = {obstruction.getBBox().getTechLayer().getName()
               for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and covers(obstruction.getBBox(), notch_x, notch_y, x1, y1)}
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            fail(f"notch: no routing blockage on {layer}")


def pin_side(box, outline):
    x0, y0, x1, y1, notch_x, notch_y = outline
    if box.xMin() == x0:
        return "west"
    if box.yMin() == y0:
        return "south"
    if box.xMax() == notch_x and box.yMin() >= notch_y:
        return "notch_west"
    if box.yMax() == notch_y and box.xMin() >= notch_x:
        return "notch_south"
    if box.xMax() == x1:
        return "east"
    return "north"


def check_pins(block, outline):
    x0, _, x1, _, _, _ = outline
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pins: {name} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            fail(f"pins: {name} is on {layer}")
        side = pin_side(box, outline)
        expected = next((sides for pattern, sides in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            fail(f"pins: {name} has no planned side")
        elif side not in expected:
            fail(f"pins: {name} is on the {side} edge, planned {' or '.join(sorted(expected))}")
        elif side == "south":
            share = ((box.xMin() + box.xMax()) / 2 - x0) / (x1 - x0)
            if not MIDDLE_THIRD[0] <= share <= MIDDLE_THIRD[1]:
                fail(f"pins: {name} is {100 * share:.0f} % along the south edge, not near the middle")


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 10:
        fail(f"sram: {len(macros)} macros, 10 planned")
        return
    macros.sort(key=lambda inst: inst.getBBox().xMin())
    west, east = macros[:5], macros[5:]
    for column, orient, facing in ((west, "MY", "east"), (east, "R0", "west")):
        xs = {inst.getBBox().xMin() for inst in column}
        if len(xs) != 1:
            fail(f"sram: the {facing}-facing column is not aligned")
        for inst in column:
            if inst.getOrient() != orient:
                fail(f"sram: {inst.getName()} is {inst.getOrient()}, so its pins do not face {facing}")
        northmost = max(column, key=lambda inst: inst.getBBox().yMin())
        if "header" not in northmost.getName():
            fail(f"sram: {northmost.getName()} heads a column in place of a header bank")
    channel = um(min(i.getBBox().xMin() for i in east) - max(i.getBBox().xMax() for i in west), block)
    print(f"channel      {channel:.2f} um between the columns")
    if not CHANNEL[0] <= channel <= CHANNEL[1]:
        fail(f"sram: the channel is {channel:.1f} um wide")


def chain_step(net):
    """Follows a net through buffers to the scan flop whose SI it reaches, or to an output port."""
    nets = [net]
    for _ in range(8):
        following = []
        for net in nets:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            for iterm in loads:
                if iterm.getMTerm().getName() == "SI":
                    return iterm.getInst(), None
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    return None, bterm.getName()
            for iterm in loads:
                if re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName()):
                    output = iterm.getInst().findITerm("Y")
                    if output and output.getNet():
                        following.append(output.getNet())
        nets = following
    return None, None


def check_scan(block, stitched):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    if plain:
        fail(f"scan: {len(plain)} flops without scan, such as {plain[0]}")
    if not stitched:
        print(f"scan         {len(flops)} scan flops, chains stitched later")
        return
    on_chains = 0
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length = 0
        end = None
        while net is not None and length <= len(flops):
            flop, end = chain_step(net)
            if flop is None:
                break
            length += 1
            net = flop.findITerm("QN").getNet()
        if end != f"scan_out[{index}]":
            fail(f"scan: chain {index} does not run from scan_in[{index}] to scan_out[{index}] "
                 f"(broken after {length} flops)")
            return
        on_chains += length
    if on_chains != len(flops):
        fail(f"scan: {on_chains} of {len(flops)} scan flops are on the chains")
        return
    print(f"scan         {len(flops)} scan flops on {SCAN_CHAINS} chains")


def check_settings(config):
    text = open(config).read()
    settings = dict(re.findall(r"^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", text, re.M))
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            fail(f"settings: {key} is {settings.get(key)}, outside M1 to M7")
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the plan gives M7")


def check_supply_layers(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in ("M8", "M9"):
                    fail(f"supply: {net.getName()} has a shape on {layer.getName()}, which is the chip's")
                    return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("--stitched", action="store_true", help="the chains must be stitched")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    outline = l_outline(block)
    if outline:
        check_utilization(block, outline)
        check_notch(block, outline)
        check_pins(block, outline)
    check_macros(block)
    check_scan(block, args.stitched)
    check_settings(args.config)
    check_supply_layers(block)

    for message in failures[:40]:
        print(f"FAIL {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
