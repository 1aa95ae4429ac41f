#!/usr/bin/env python3
"""Hold a placed cascavel_pcu database and the flow settings to the floorplan and scan targets."""

import argparse
import math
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
# Buffers that a chain may pass between two flops or to its port. The long wires to the south
# scan ports take up to 10 repeaters on the routed block (run 18), so 8 was too few.
CHAIN_BUFFERS = 32
PIN_SIDES = [
    (r"^(hdr_|pt_)", {"west"}),
    (r"^srv_", {"notch_west", "notch_south"}),
    (r"^(reg_|scan_|test_mode|core_clk|cfg_clk|core_rst_n|cfg_rst_n)", {"south"}),
]
MIDDLE_THIRD = (1 / 3, 2 / 3)  # south-edge pins sit in this share of the width
FILL = re.compile(r"^(FILLER|DECAP)")
BUCKET = 5000  # nm of x per bucket of supply shapes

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


def via_reach(tech):
    """Per routing layer, the widest via overhang and the half length of a via pad along the wire."""
    reach = {}
    for rule in tech.getViaGenerateRules():
        # The wide supply vias never land on a signal pin.
        if not rule.isDefault():
            continue
        layer_rules = [rule.getViaLayerRule(index) for index in range(rule.getViaLayerRuleCount())]
        cuts = [max(r.getRect().dx(), r.getRect().dy()) for r in layer_rules
                if r.getLayer().getType() == "CUT" and r.hasRect()]
        if not cuts:
            continue
        for layer_rule in layer_rules:
            if layer_rule.getLayer().getType() != "ROUTING" or not layer_rule.hasEnclosure():
                continue
            name = layer_rule.getLayer().getName()
            overhang = max(layer_rule.getEnclosure())
            side, end = reach.get(name, (0, 0))
            reach[name] = (max(side, overhang), max(end, cuts[0] // 2 + overhang))
    return reach


def supply_shapes(block, layers):
    """Supply wires and via pads on the given layers, in buckets of BUCKET along x."""
    shapes = {}
    pads = {}  # via name: its metal on the given layers
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via.getName() not in pads:
                        pads[via.getName()] = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                                shape.xMax(), shape.yMax()) for shape in via.getBoxes()
                                               if shape.getTechLayer().getName() in layers]
                    x, y = box.getViaXY()
                    pieces = [(name, x0 + x, y0 + y, x1 + x, y1 + y) for name, x0, y0, x1, y1 in pads[via.getName()]]
                else:
                    layer = box.getTechLayer().getName()
                    if layer not in layers:
                        continue
                    pieces = [(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                for layer, x0, y0, x1, y1 in pieces:
                    buckets = shapes.setdefault(layer, {})
                    for bucket in range(x0 // BUCKET, x1 // BUCKET + 1):
                        buckets.setdefault(bucket, []).append((net.getName(), x0, y0, x1, y1))
    return shapes


def landing_zone(box, side, layer, tech, reach):
    """The pin with room for a via on its sides and for a via on the first crossing track past its inner end."""
    overhang, pad = reach.get(layer.getName(), (0, layer.getWidth() // 2))
    levels = [layer.getRoutingLevel() - 1, layer.getRoutingLevel() + 1]
    crossing = [other.getPitch() for other in tech.getLayers()
                if other.getType() == "ROUTING" and other.getRoutingLevel() in levels
                and other.getName() in SIGNAL_LAYERS]
    extension = max(crossing, default=0) + pad
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if layer.getDirection() == "VERTICAL":
        x0, x1 = x0 - overhang, x1 + overhang
    else:
        y0, y1 = y0 - overhang, y1 + overhang
    inward = {"west": (0, 0, 1, 0), "south": (0, 0, 0, 1), "notch_west": (-1, 0, 0, 0),
              "notch_south": (0, -1, 0, 0), "east": (-1, 0, 0, 0), "north": (0, -1, 0, 0)}[side]
    return (x0 + inward[0] * extension, y0 + inward[1] * extension,
            x1 + inward[2] * extension, y1 + inward[3] * extension), extension


def gap(first, second):
    """Distance between two rectangles, corner to corner where they do not face, and their parallel run."""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    run = max(0, min(first[2], second[2]) - max(first[0], second[0]),
              min(first[3], second[3]) - max(first[1], second[1]))
    return (math.hypot(dx, dy) if dx and dy else max(dx, dy)), run


def check_pin_shape(block, name, box, layer, tracks):
    """A pin is one wire of the layer's width along the layer's direction, centred on a track."""
    along_x = layer.getDirection() == "HORIZONTAL"
    across, length = (box.getDY(), box.getDX()) if along_x else (box.getDX(), box.getDY())
    centre = (box.yMin() + box.yMax()) // 2 if along_x else (box.xMin() + box.xMax()) // 2
    if across != layer.getWidth() or length < across:
        fail(f"pins: {name} on {layer.getName()} is {um(box.getDX(), block):.3f} x {um(box.getDY(), block):.3f} um, "
             f"not a wire along the layer")
    elif centre not in tracks:
        fail(f"pins: {name} on {layer.getName()} is off the tracks")


def check_pin_straps(block, tech, outline):
    reach = via_reach(tech)
    pins = [(bterm, box) for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()]
    shapes = supply_shapes(block, {box.getTechLayer().getName() for _, box in pins})
    if not shapes:
        fail("supply: the database has no supply straps to hold the pins against")
        return
    closest = {}  # least margin by layer
    tracks = {}
    for bterm, box in pins:
        layer = box.getTechLayer()
        if layer.getName() not in tracks:
            grid = block.findTrackGrid(layer)
            along_x = layer.getDirection() == "HORIZONTAL"
            tracks[layer.getName()] = set((grid.getGridY() if along_x else grid.getGridX()) if grid else ())
        check_pin_shape(block, bterm.getName(), box, layer, tracks[layer.getName()])
        buckets = shapes.get(layer.getName())
        if not buckets:
            continue
        zone, extension = landing_zone(box, pin_side(box, outline), layer, tech, reach)
        near = set()
        for bucket in range(zone[0] // BUCKET - 1, zone[2] // BUCKET + 2):
            near.update(buckets.get(bucket, ()))
        pin = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for net, *strap in near:
            distance, run = gap(zone, strap)
            rule = layer.getSpacing(min(strap[2] - strap[0], strap[3] - strap[1]), run)
            if distance < rule:
                fail(f"pins: {bterm.getName()} on {layer.getName()} at ({um(pin[0], block):.3f} "
                     f"{um(pin[1], block):.3f}) um is {um(gap(pin, strap)[0], block):.3f} um from a {net} strap, "
                     f"{um(distance, block):.3f} um from a via pad beside it or {um(extension, block):.3f} um "
                     f"past its end, under the {um(rule, block):.3f} um spacing")
            margin = distance - rule
            closest[layer.getName()] = min(closest.get(layer.getName(), margin), margin)
    margins = ", ".join(f"{name} {um(margin, block):+.3f} um" for name, margin in sorted(closest.items()))
    print(f"pin straps   least margin over the spacing rule: {margins or 'no pin on a strap layer'}")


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
    for _ in range(CHAIN_BUFFERS):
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
        check_pin_straps(block, db.getTech(), outline)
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
