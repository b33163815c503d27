"""Check the placed xtc_top against the floorplan method and the flow's settings.

Run inside OpenROAD, which provides odb:

    openroad -python -exit scripts/check_floorplan_top.py --odb build/xtc_top/results/ihp-sg13g2/xtc_top/base/3_place.odb \
        --config flow/xtc_top/config.mk --floorplan build/xtc_top/floorplan.tcl --signoff signoff/xtc_top.toml
"""

import argparse
import re
import sys
import tomllib

import odb

TARGET_UTILIZATION = 52.0
# tree, hold and setup repair still to come after placement
GROWTH_AFTER_PLACEMENT = 0.10
MAX_CHANNEL = 40.0
CAPTURE_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SOUTH_EDGE_PORTS = ("cin_", "cout_", "clk", "rst_n", "scan_clk", "scan_en", "test_mode", "scan_in", "scan_out")

failures = []


def verdict(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_floorplan(path):
    plan = {}
    for line in open(path):
        found = re.match(r"set ::floorplan\(([^)]+)\) \{(.*)\}\s*$", line)
        if found:
            plan[found.group(1)] = found.group(2)
    return plan


def numbers(text):
    return [float(v) for v in text.split()]


def polygon_area(points):
    area = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def behind_buffers(net, depth=0):
    """The input pins on a net and behind the buffers and delay cells that it drives, and the names of those nets."""
    pins = []
    nets = {net.getName()}
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        output = inst.findITerm("X")
        if inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")) and output is not None and output.getNet() is not None and depth < 20:
            more_pins, more_nets = behind_buffers(output.getNet(), depth + 1)
            pins += more_pins
            nets |= more_nets
        else:
            pins.append(iterm)
    return pins, nets


def clock_group(block, iterm, depth=0):
    """The clock mux group that drives a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    if net is None or depth > 40:
        return None
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        found = re.match(r"u_clock_mux_(\d)\b", inst.getName())
        if found:
            return int(found.group(1))
        for name in ("A", "CLK"):
            source = inst.findITerm(name)
            if source is not None:
                return clock_group(block, source, depth + 1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--partition-odb", default="build/xtc_part/results/ihp-sg13g2/xtc_part/base/1_synth.odb",
                        help="the partition's synthesized database, for its chain length")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    settings = read_config(args.config)
    plan = read_floorplan(args.floorplan)

    def um(value):
        return value / dbu

    insts = list(block.getInsts())
    partitions = {int(i.getName()[-1]): i for i in insts if i.getMaster().getName() == "xtc_part"}
    srams = [i for i in insts if i.getMaster().getName() == CAPTURE_SRAM]
    die_points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    core_points = [(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()]
    if len(die_points) > 1 and die_points[0] == die_points[-1]:
        die_points = die_points[:-1]
    if len(core_points) > 1 and core_points[0] == core_points[-1]:
        core_points = core_points[:-1]
    notch = [round(v * dbu) for v in numbers(plan["notch"])]
    corner = [round(v * dbu) for v in numbers(plan["corner"])]
    core_box = block.getCoreArea()

    # utilization over the L
    core_area = polygon_area(core_points) / dbu ** 2
    macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts if i.getMaster().isBlock())
    cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts
                    if not i.getMaster().isBlock() and not i.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
    placed = 100 * (cell_area + macro_area) / core_area
    expected = 100 * (cell_area * (1 + GROWTH_AFTER_PLACEMENT) + macro_area) / core_area
    verdict("utilization", abs(expected - TARGET_UTILIZATION) <= 1.5,
            f"core L {core_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2: "
            f"{placed:.1f}% placed, {expected:.1f}% expected final (target {TARGET_UTILIZATION}%)")

    # L shape and notch
    bbox = block.getDieArea()
    l_shaped = (len(die_points) == 6 and bbox.xMax() == notch[2] and bbox.yMax() == notch[3]
                and polygon_area(die_points) == bbox.dx() * bbox.dy() - (notch[2] - notch[0]) * (notch[3] - notch[1]))
    verdict("die", l_shaped, f"{len(die_points)} corners, notch {um(notch[2] - notch[0]):.2f} x {um(notch[3] - notch[1]):.2f} um "
            f"at the northeast of {um(bbox.dx()):.2f} x {um(bbox.dy()):.2f} um")

    intruders = [i.getName() for i in insts if i.isPlaced() and overlaps(i.getBBox(), *notch)]
    rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), *notch)]
    pins = [bp.getBTerm().getName() for bt in block.getBTerms() for bp in bt.getBPins() if overlaps(bp.getBBox(), *notch)]
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box, *notch):
                    wires += 1
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if (box.xMin() <= notch[0] and box.yMin() <= notch[1] and box.xMax() >= notch[2] and box.yMax() >= notch[3]):
            blocked.add(box.getTechLayer().getName())
    routing_layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    verdict("notch", not intruders and not rows and not pins and not wires and blocked >= routing_layers,
            f"{len(intruders)} cells, {len(rows)} rows, {len(pins)} pins, {wires} supply shapes inside; "
            f"{len(blocked & routing_layers)} of {len(routing_layers)} routing layers obstructed")

    # partitions, their arms and channels
    if sorted(partitions) != [0, 1, 2, 3]:
        verdict("partitions", False, f"found {sorted(partitions)}")
    else:
        box = {g: p.getBBox() for g, p in partitions.items()}
        orient = {g: p.getOrient() for g, p in partitions.items()}
        site = dbu // 2
        south = (orient[0] == orient[1] == "R0" and box[0].yMin() == box[1].yMin() == core_box.yMin()
                 and box[0].xMin() > box[1].xMin() and abs(box[1].xMin() - corner[2]) <= site)
        west = (orient[2] == orient[3] == "R270" and box[2].xMin() == box[3].xMin() == core_box.xMin()
                and box[3].yMin() > box[2].yMin() and abs(box[2].yMin() - corner[3]) <= site)
        long_side = max(box[0].getDX(), box[0].getDY())
        verdict("partitions", south and west and box[0].getDX() == long_side and box[2].getDY() == long_side,
                f"0 and 1 {orient[0]}/{orient[1]} on the south edge (0 east), 2 and 3 {orient[2]}/{orient[3]} "
                f"on the west edge (3 north), both pairs from the corner square's edge")
        south_channel = box[0].xMin() - box[1].xMax()
        west_channel = box[3].yMin() - box[2].yMax()
        facing = box[0].yMin() == box[1].yMin() and box[0].getDY() == box[1].getDY() and box[2].xMin() == box[3].xMin()
        verdict("channels", facing and 0 < south_channel <= MAX_CHANNEL * dbu and 0 < west_channel <= MAX_CHANNEL * dbu,
                f"partitions 1 to 0 {um(south_channel):.2f} um, 2 to 3 {um(west_channel):.2f} um "
                f"(at most {MAX_CHANNEL:g}), short edges facing")
        plain = [i.getName() for i in insts if not i.getMaster().isBlock() and i.isPlaced() and (
            overlaps(i.getBBox(), box[1].xMax(), box[1].yMin(), box[0].xMin(), box[1].yMax())
            or overlaps(i.getBBox(), box[2].xMin(), box[2].yMax(), box[2].xMax(), box[3].yMin()))]
        verdict("plain channels", not plain, f"{len(plain)} cells between facing partitions")

    # pins on their edges
    def pin_boxes(prefixes):
        found = []
        for bterm in block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if any(name == p or name.startswith(p) for p in prefixes):
                found += [(name, bp.getBBox()) for bp in bterm.getBPins()]
        return found

    tone_in = pin_boxes(("tin_",))
    reach = 400 * dbu
    tone_in_ok = tone_in and all(
        (b.xMax() == notch[0] and notch[1] <= b.yMin() <= notch[1] + reach)
        or (b.yMax() == notch[1] and notch[0] <= b.xMin() <= notch[0] + reach) for _, b in tone_in)
    verdict("pins tin", bool(tone_in_ok), f"{len(tone_in)} on the notch's inner edges within 400 um of its corner")
    part3_top = partitions[3].getBBox().yMax() if 3 in partitions else 0
    tone_out = pin_boxes(("tout_",))
    verdict("pins tout", bool(tone_out) and all(b.xMin() == 0 and b.yMin() >= part3_top for _, b in tone_out),
            f"{len(tone_out)} on the west edge north of partition 3")
    south_pins = pin_boxes(SOUTH_EDGE_PORTS)
    verdict("pins south", bool(south_pins) and all(b.yMin() == 0 and corner[0] <= b.xMin() and b.xMax() <= corner[2]
                                                   for _, b in south_pins),
            f"{len(south_pins)} configuration, clock, reset and test pins on the south edge of the corner square")
    unplaced = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND") and not b.getBPins()]
    verdict("pins placed", not unplaced, f"{len(unplaced)} ports without a pin")

    # capture SRAMs: pins up, towards the input stage at the notch's corner
    facing = []
    for sram in srams:
        signal = [t.getBBox() for t in sram.getITerms() if t.getSigType() == "SIGNAL"]
        box = sram.getBBox()
        facing.append(sram.getOrient() == "MX" and all(s.yMax() >= box.yMax() - dbu for s in signal)
                      and box.yMax() < notch[1])
    spans_corner = bool(srams) and min(i.getBBox().xMin() for i in srams) < notch[0] < max(i.getBBox().xMax() for i in srams)
    verdict("capture SRAMs", len(srams) == 4 and all(facing) and spans_corner,
            f"{len(srams)} found, {sum(facing)} MX with their pins on the north side, in a row "
            f"{'under' if spans_corner else 'away from'} the notch's corner")

    # clock muxes at their group's clock pin
    near = []
    for group in range(5):
        mux = [i for i in insts if re.match(rf"u_clock_mux_{group}\b", i.getName()) and not i.getMaster().isBlock()]
        if len(mux) != 1:
            near.append(False)
            continue
        mx, my = mux[0].getLocation()
        a0_net = mux[0].findITerm("A0").getNet()
        if group == 4 and a0_net is not None and not a0_net.getBTerms():
            # after the tree, group 4's mux stands among its sinks with each trunk's last stage beside it
            drivers = []
            for pin in ("A0", "A1"):
                net = mux[0].findITerm(pin).getNet()
                drivers += [t.getInst() for t in (net.getITerms() if net else []) if t.isOutputSignal()]
            near.append(len(drivers) == 2 and all(
                abs(d.getLocation()[0] - mx) + abs(d.getLocation()[1] - my) < 60 * dbu for d in drivers))
            continue
        if group < 4 and group in partitions:
            pin = partitions[group].findITerm("clk").getBBox()
        else:
            pin = block.findBTerm("clk").getBPins()[0].getBBox()
        near.append(mux[0].getPlacementStatus() == "FIRM" and abs(mx - pin.xMin()) + abs(my - pin.yMin()) < 60 * dbu)
    far = [str(group) for group in range(5) if not near[group]]
    verdict("clock muxes", all(near), f"{sum(near)} of 5 fixed within 60 um of their clock pin, or of their "
            f"trunks' last stages once group 4's tree is built; not so: {', '.join(far) or 'none'}")

    # scan chains of the top's own flops
    partition_chains = sum(1 for m in partitions[0].getMaster().getMTerms() if m.getName().startswith("scan_in"))
    own = []
    index = 4 * partition_chains
    while block.findBTerm(f"scan_in[{index}]") is not None:
        own.append(index)
        index += 1
    flops = [i for i in insts if not i.getMaster().isBlock() and i.getMaster().findMTerm("SCD") is not None]
    plain_flops = [i.getName() for i in insts if not i.getMaster().isBlock() and i.getMaster().isSequential()
                   and i.getMaster().findMTerm("SCD") is None and i.getMaster().findMTerm("GCLK") is None]
    lengths = []
    broken = []
    seen = set()
    for index in own:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        out = block.findBTerm(f"scan_out[{index}]").getNet()
        length = 0
        groups = set()
        ends = False
        while net is not None:
            pins, nets = behind_buffers(net)
            scan = [t for t in pins if t.getMTerm().getName() == "SCD"]
            if not scan:
                ends = out is not None and out.getName() in nets
                break
            if len(scan) != 1:
                broken.append(f"chain {index} forks")
                break
            flop = scan[0].getInst()
            if flop.getName() in seen:
                broken.append(f"chain {index} revisits {flop.getName()}")
                break
            seen.add(flop.getName())
            groups.add(clock_group(block, flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("Q").getNet()
        if not ends:
            broken.append(f"chain {index} does not end on scan_out[{index}]")
        if groups != {4}:
            broken.append(f"chain {index} is clocked from groups {sorted(g for g in groups if g is not None)}")
        lengths.append(length)
    missing = len(flops) - len(seen)

    try:
        part_db = odb.dbDatabase.create()
        odb.read_db(part_db, args.partition_odb)
        part_block = part_db.getChip().getBlock()
        part_flops = sum(1 for i in part_block.getInsts()
                         if i.getMaster().isSequential() and i.getMaster().findMTerm("GCLK") is None)
        reference = part_flops / partition_chains
        span = f"partition chains {reference:.0f} flops"
    except Exception as error:
        reference = None
        span = f"partition chain length unknown ({error})"
    within = reference is not None and lengths and all(abs(n - reference) <= 0.1 * reference for n in lengths)
    verdict("chains", bool(own) and not broken and missing == 0 and not plain_flops and within,
            f"{len(own)} own chains from scan_in[{own[0] if own else '-'}], lengths {min(lengths, default=0)} to "
            f"{max(lengths, default=0)} against {span}; {missing} scan flops off the chains, "
            f"{len(plain_flops)} flops without scan; {'; '.join(broken[:4]) or 'all on group 4, ports joined'}")

    # routing and supply layers
    verdict("routing layers", settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "TopMetal1",
            f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} (Metal2 to TopMetal1)")
    high = [bt.getName() for bt in block.getBTerms() if bt.getSigType() not in ("POWER", "GROUND")
            for bp in bt.getBPins() for b in bp.getBoxes() if b.getTechLayer().getRoutingLevel() > 6]
    verdict("signal pins", not high, f"{len(high)} signal pins above TopMetal1")

    straps = {"VDD": [], "VSS": []}
    for name in straps:
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    straps[name].append(box)
    split = numbers(plan["supply"])[3] * dbu
    inner_x = numbers(plan["core_notch"])[0] * dbu
    # the west arm's only east-west TopMetal2 is its north buses, whose bars the plan lists
    bars = re.findall(r"\{(?:VDD|VSS) [\d.]+ ([\d.]+) [\d.]+ [\d.]+\}", plan.get("north_bus", ""))
    bus_y = min(float(y) for y in bars) * dbu if bars else float("inf")
    east_west = [b for n in straps for b in straps[n] if b.getDX() > b.getDY()]
    north_south = [b for n in straps for b in straps[n] if b.getDY() > b.getDX()]
    buses = [b for b in east_west if b.yMin() >= bus_y and b.xMax() <= inner_x]
    directions = (all(b.yMax() <= split or b.xMin() >= inner_x or b in buses for b in east_west)
                  and all(b.yMin() >= split and b.xMax() <= inner_x for b in north_south))
    verdict("supply layer", bool(east_west) and bool(north_south) and bool(buses) and directions,
            f"TopMetal2: {len(east_west) - len(buses)} east-west straps over the south arm, {len(north_south)} "
            f"north-south over the west arm, {len(buses)} bars of the north buses")

    joined = []
    for group, partition in sorted(partitions.items()):
        box = partition.getBBox()
        cuts = 0
        for name in straps:
            for swire in block.findNet(name).getSWires():
                for wire in swire.getWires():
                    if wire.isVia() and overlaps(wire, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                        via = wire.getBlockVia() or wire.getTechVia()
                        if via is not None and via.getBottomLayer().getName() == "TopMetal1":
                            cuts += 1
        joined.append(cuts)
    verdict("partition supply", all(joined), f"TopMetal1 to TopMetal2 via arrays over partitions 0 to 3: {joined}")

    covered = []
    for sram in srams:
        box = sram.getBBox()
        metal5 = sum(1 for n in straps for swire in block.findNet(n).getSWires() for w in swire.getWires()
                     if not w.isVia() and w.getTechLayer().getName() == "Metal5" and overlaps(w, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        covered.append(metal5)
    verdict("SRAM straps", len(covered) == 4 and all(n > 0 for n in covered), f"Metal5 straps over each capture SRAM: {covered}")

    # taps: the supply pins, and the sign-off's power sources on them
    taps = {"VDD": [], "VSS": []}
    for name in taps:
        bterm = block.findBTerm(name)
        if bterm is not None:
            taps[name] = [bp.getBBox() for bp in bterm.getBPins()]
    config = tomllib.load(open(args.signoff, "rb"))
    sources = config.get("power", {}).get("sources", {})
    matched = []
    for name in taps:
        points = sources.get(name, [])
        on_pins = [p for p in points if p[0] == "TopMetal2" and any(
            b.xMin() <= p[1] * dbu <= b.xMax() and b.yMin() <= p[2] * dbu <= b.yMax() for b in taps[name])]
        on_edges = all(b.xMin() == 0 or b.yMax() == bbox.yMax() for b in taps[name])
        matched.append(len(taps[name]) == 5 and len(points) == 5 and len(on_pins) == 5 and on_edges)
    verdict("taps", all(matched), f"VDD {len(taps['VDD'])} and VSS {len(taps['VSS'])} TopMetal2 pins on the west and north edges, "
            f"each a power source of {args.signoff}")

    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
