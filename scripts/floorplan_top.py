"""Compute the L-shaped floorplan of xtc_top from its synthesized database.

Run inside OpenROAD, which provides odb:

    openroad -python -exit scripts/floorplan_top.py --odb build/xtc_top/results/ihp-sg13g2/xtc_top/base/1_synth.odb \
        --output-mk build/xtc_top/floorplan.mk --output-tcl build/xtc_top/floorplan.tcl
"""

import argparse
import math
import os
import sys

import odb

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TOP_METAL1_OFFSET = 13.6
PARTITION = "xtc_part"
CAPTURE_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def design_figures(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    def size(name):
        if name not in masters:
            sys.exit(f"floorplan_top: {name} is not in {path}")
        master = masters[name]
        return microns(block, master.getWidth()), microns(block, master.getHeight())

    cell_area = 0.0
    buffer_area = 0.0
    scan_growth = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getName().startswith("sg13g2_buf_"):
            buffer_area += area
            continue
        cell_area += area
        twin = SCAN_TWIN.get(master.getName())
        if twin:
            flops += 1
            twin_width, twin_height = size(twin)
            scan_growth += twin_width * twin_height - area
    return {
        "partition": size(PARTITION),
        "sram": size(CAPTURE_SRAM),
        "cell_area": cell_area,
        "buffer_area": buffer_area,
        "scan_growth": scan_growth,
        "flops": flops,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="synthesized database with the partition and SRAM masters")
    parser.add_argument("--utilization", type=float, default=0.52, help="final utilization over the L")
    parser.add_argument("--growth", type=float, default=0.363, help="area added by tree and repair after scan")
    parser.add_argument("--channel", type=float, default=30.0, help="plain channel between facing partitions, um")
    parser.add_argument("--end-stage", type=float, default=150.0, help="arm length beyond the outer partition, um")
    parser.add_argument("--corner-opening", type=float, default=150.0,
                        help="corner square beyond the partitions' short side, its way out to the inner strip, um")
    parser.add_argument("--margin", type=float, default=10.08, help="die edge to core, um")
    parser.add_argument("--sram-gap", type=float, default=20.0, help="between capture SRAMs in their row, um")
    parser.add_argument("--sram-band", type=float, default=120.0,
                        help="from the notch's south edge down to the capture SRAMs' pin edge, um")
    parser.add_argument("--supply-width", type=float, default=26.0, help="TopMetal2 strap width, um")
    parser.add_argument("--supply-pitch", type=float, default=75.6, help="TopMetal2 and TopMetal1 pitch per net, um")
    parser.add_argument("--bus-width", type=float, default=28.0,
                        help="TopMetal2 bars of the north buses, um; TopMetal2 needs slits above 30 um")
    parser.add_argument("--taps-west", type=int, default=3, help="taps a rail on the west edge, the other two on the north edge")
    parser.add_argument("--spine-width", type=float, default=28.0,
                        help="TopMetal1 spine of each rail along the west edge of the corner square, um")
    parser.add_argument("--arm-x", type=float, default=2468.16,
                        help="frozen thickness of the west arm, core, um; 0 derives it from the area")
    parser.add_argument("--arm-y", type=float, default=2468.34,
                        help="frozen thickness of the south arm, core, um; 0 derives it from the area")
    parser.add_argument("--output-mk", required=True)
    parser.add_argument("--output-tcl", required=True)
    args = parser.parse_args()

    figures = design_figures(args.odb)
    part_long, part_short = figures["partition"]
    sram_width, sram_height = figures["sram"]

    if args.channel > 40.0:
        sys.exit(f"floorplan_top: a channel of {args.channel} um is over the 40 um allowed")

    # expected final area: synthesized cells without ABC's buffers, scan twins, then tree and repair
    final_cells = (figures["cell_area"] + figures["scan_growth"]) * (1.0 + args.growth)
    macro_area = 4 * part_long * part_short + 4 * sram_width * sram_height
    l_area = (final_cells + macro_area) / args.utilization

    # arm length sets the bounding square, the area of the L sets the notch
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)
    # the partitions are obstructed on every signal layer, so the corner square reaches the inner strip
    # only through the opening left between partitions 1 and 2
    corner = part_short + args.corner_opening
    arm = corner + 2 * part_long + args.channel + args.end_stage
    side_x = snap_up(arm, SITE_WIDTH)
    side_y = snap_up(arm, ROW_HEIGHT)
    notch_side = math.sqrt(side_x * side_y - l_area)
    area_arm_x = snap_down(side_x - notch_side, SITE_WIDTH)
    area_arm_y = snap_down(side_y - notch_side, ROW_HEIGHT)
    # The L is frozen: the area rule gave these arms when the outline was released, and the RTL
    # changes since then move its result by a site or so, which must not move the notch.
    arm_x = args.arm_x or area_arm_x
    arm_y = args.arm_y or area_arm_y
    for name, value, step in (("x", arm_x, SITE_WIDTH), ("y", arm_y, ROW_HEIGHT)):
        if abs(value / step - round(value / step)) > 1e-6:
            sys.exit(f"floorplan_top: the frozen {name} arm of {value} um is off the {step} um grid")
    strip = min(arm_x, arm_y) - part_short
    if strip < sram_height + args.sram_band + 100.0:
        sys.exit(f"floorplan_top: the inner strip of {strip:.1f} um cannot hold the capture SRAMs and their band")

    x0, y0 = margin_x, margin_y
    x1, y1 = x0 + side_x, y0 + side_y
    notch_x, notch_y = x0 + arm_x, y0 + arm_y
    die_x, die_y = x1 + margin_x, y1 + margin_y
    die_notch_x, die_notch_y = notch_x + margin_x, notch_y + margin_y
    core_l = arm_x * side_y + (side_x - arm_x) * arm_y
    utilization = (final_cells + macro_area) / core_l

    # partitions: 0 and 1 along the south edge, 2 and 3 up the west edge
    partitions = {
        1: (x0 + corner, y0, "R0"),
        0: (x0 + corner + part_long + args.channel, y0, "R0"),
        2: (x0, y0 + corner, "R270"),
        3: (x0, y0 + corner + part_long + args.channel, "R270"),
    }
    partitions = {g: (round(snap_up(x, SITE_WIDTH), 3), round(snap_up(y, ROW_HEIGHT), 3), o)
                  for g, (x, y, o) in partitions.items()}
    channels = {
        "south": (partitions[1][0] + part_long, y0, partitions[0][0], y0 + part_short),
        "west": (x0, partitions[2][1] + part_long, x0 + part_short, partitions[3][1]),
    }
    opening = (partitions[1][0] - (x0 + part_short), partitions[2][1] - (y0 + part_short))
    for name, (cx0, cy0, cx1, cy1) in channels.items():
        gap = cx1 - cx0 if name == "south" else cy1 - cy0
        if gap > 40.0 + 1e-6:
            sys.exit(f"floorplan_top: the {name} channel came out {gap:.2f} um wide")
    if partitions[0][0] + part_long > x1 or partitions[3][1] + part_long > y1:
        sys.exit("floorplan_top: the partitions overrun their arms")

    # capture SRAMs in one row centred on the notch's inner corner, pins up towards the input stage
    row_width = 4 * sram_width + 3 * args.sram_gap
    sram_x = snap_down(notch_x - row_width / 2, SITE_WIDTH)
    sram_y = snap_down(notch_y - args.sram_band - sram_height, ROW_HEIGHT)
    if sram_x < x0 + part_short + 20.0 or sram_y < y0 + part_short + 20.0:
        sys.exit("floorplan_top: the capture SRAMs run into the partitions")

    # supply: TopMetal1 straps everywhere, TopMetal2 east-west over the south arm and north-south over the west arm
    pitch = args.supply_pitch
    half = pitch / 2
    width = args.supply_width
    split_y = partitions[2][1]
    tm1_offset = TOP_METAL1_OFFSET
    tm1_centres = []
    x = x0 + tm1_offset
    net = 0
    while x < x1 - 1.1:
        tm1_centres.append((round(x, 3), ("VDD", "VSS")[net]))
        x += half
        net ^= 1
    north_south = [(c, n) for c, n in tm1_centres if c + width / 2 < notch_x - 5.0 and c - width / 2 > 0]
    east_west = []
    y = y0 + half / 2
    net = 0
    while y + width / 2 < notch_y - 5.0:
        if y + width / 2 < split_y - 5.0:
            east_west.append((round(y, 3), ("VDD", "VSS")[net], 0.0))
        elif y - width / 2 > split_y + 5.0:
            east_west.append((round(y, 3), ("VDD", "VSS")[net], notch_x + 5.0))
        y += half
        net ^= 1
    if not east_west or not north_south:
        sys.exit("floorplan_top: no room for TopMetal2 straps")

    # The north-south straps also reach down into the corner square, so that the west arm is fed from
    # both ends: those of the rail of the highest east-west strap that reaches the west edge end on it,
    # the others end short of it and join their rail's next strap down through the TopMetal1 straps
    # under them (rebuild R3: partition 2, fed only from the north buses, read 0.87% against 0.8%).
    join_y, join_net, _ = max((s for s in east_west if s[2] == 0.0), key=lambda s: s[0])
    strap_start = {join_net: join_y - width / 2, ("VSS" if join_net == "VDD" else "VDD"): join_y + width / 2 + 5.0}
    if min(strap_start.values()) < max(y for y, n, s in east_west if s == 0.0 and n != join_net):
        sys.exit("floorplan_top: the north-south straps reach past the other rail's east-west strap")

    # A tap on one north-south strap fed half of the west arm through that strap alone (run T11: 0.88%
    # beside the tap). Buses along the north edge feed every strap instead: two bars of VDD on the
    # edge, two of VSS inside them, each below the width at which TopMetal2 needs slits. The VDD
    # straps end short of the VSS bars and are carried under them by their TopMetal1 straps. VSS
    # reaches the edge through a finger at each of its taps, one over the partitions' centre line
    # and one at the strip's east end, and the VDD bars are cut around the fingers, with VDD's taps
    # at the middle of the two long pieces.
    bar = args.bus_width
    gap = 5.0
    bus_x2 = notch_x - 5.0

    def bar_rows(top):
        return [(top - k * (bar + gap) - bar, top - k * (bar + gap)) for k in range(2)]

    vdd_rows = bar_rows(die_y)
    vss_rows = bar_rows(vdd_rows[-1][0] - gap)
    strap_end = {"VDD": vss_rows[-1][0] - gap, "VSS": vss_rows[0][1]}
    if strap_end["VDD"] < partitions[3][1] + part_long + 10.0:
        sys.exit("floorplan_top: the north buses reach partition 3")
    vdd_north = [c for c, n in north_south if n == "VDD"]
    vss_north = [c for c, n in north_south if n == "VSS"]
    finger_x = sorted([min(vss_north, key=lambda c: abs(c - (x0 + part_short / 2))), vss_north[-1]])
    finger_half = width / 2 + gap
    cuts = [0.0] + [e for c in finger_x for e in (c - finger_half, c + finger_half)] + [bus_x2]
    # a piece of VDD bar joins the grid only through the straps under it
    pieces = [(cuts[k], cuts[k + 1]) for k in range(0, len(cuts), 2)
              if any(cuts[k] < c - width / 2 and c + width / 2 < cuts[k + 1] for c in vdd_north)]
    long_pieces = sorted(sorted(pieces, key=lambda p: p[1] - p[0])[-2:])
    vdd_tap_x = [min(vdd_north, key=lambda c: abs(c - (a + b) / 2)) for a, b in long_pieces]
    buses = [("VDD", a, y1, b, y2) for y1, y2 in vdd_rows for a, b in pieces]
    buses += [("VSS", 0.0, y1, bus_x2, y2) for y1, y2 in vss_rows]
    buses += [("VSS", c - width / 2, vss_rows[0][1], c + width / 2, die_y) for c in finger_x]

    def spread(items, count):
        step = len(items) / count
        return [items[int(step * (k + 0.5))] for k in range(count)]

    # Three taps a rail on one strap each left 0.32 to 0.36% of drop in the cells beside them, before
    # any current had crossed the arm. The westmost TopMetal1 strap of each rail in the corner square is
    # widened into a spine under the east-west straps, so that each tap feeds every strap of its rail.
    spines = [(c, n) for c, n in tm1_centres if c - args.spine_width / 2 > 0][:2]
    if sorted(n for c, n in spines) != ["VDD", "VSS"] or spines[1][0] - spines[0][0] < args.spine_width + 5.0:
        sys.exit("floorplan_top: no room for the west spines")

    # west taps spread over the east-west straps that reach the west edge, north taps on the buses
    taps = []
    for rail in ("VDD", "VSS"):
        west = [yc for yc, n, start in east_west if n == rail and start == 0.0]
        if len(west) < args.taps_west:
            sys.exit(f"floorplan_top: too few {rail} straps reach the west edge")
        for yt in spread(west, args.taps_west):
            taps.append((rail, 1.0, yt))
        for xt in (vdd_tap_x if rail == "VDD" else finger_x):
            taps.append((rail, xt, round(die_y - 1.0, 3)))

    die = [(0, 0), (die_x, 0), (die_x, die_notch_y), (die_notch_x, die_notch_y), (die_notch_x, die_y), (0, die_y)]
    core = [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]

    def polygon(points):
        return " ".join(f"{px:.3f} {py:.3f}" for px, py in points)

    summary = [
        f"top cells {figures['cell_area']:.0f} um2 at synthesis ({figures['flops']} flops, "
        f"{figures['buffer_area']:.0f} um2 of ABC buffers left out), expected final {final_cells:.0f} um2",
        f"macros {macro_area:.0f} um2 (4 partitions {part_long:.2f} x {part_short:.2f}, 4 SRAMs {sram_width} x {sram_height})",
        f"core L: square {side_x:.2f} x {side_y:.2f}, arms {arm_x:.2f} / {arm_y:.2f} thick, "
        f"notch {side_x - arm_x:.2f} x {side_y - arm_y:.2f}"
        + (f" (frozen; the area rule gives arms {area_arm_x:.2f} / {area_arm_y:.2f})"
           if (arm_x, arm_y) != (area_arm_x, area_arm_y) else ""),
        f"core L area {core_l:.0f} um2, expected utilization {100 * utilization:.1f}%",
        f"die {die_x:.2f} x {die_y:.2f} um, channels {args.channel:g} um, corner opening {opening[0]:.2f} / {opening[1]:.2f} um",
    ]

    os.makedirs(os.path.dirname(os.path.abspath(args.output_mk)), exist_ok=True)
    with open(args.output_mk, "w") as out:
        out.write("# generated by scripts/floorplan_top.py; do not edit\n")
        out.writelines(f"# {line}\n" for line in summary)
        out.write(f"export DIE_AREA = {polygon(die)}\n")
        out.write(f"export CORE_AREA = {polygon(core)}\n")

    tcl = ["# generated by scripts/floorplan_top.py; do not edit"]
    tcl += [f"# {line}" for line in summary]
    tcl.append(f"set ::floorplan(die) {{{polygon(die)}}}")
    tcl.append(f"set ::floorplan(core) {{{polygon(core)}}}")
    tcl.append(f"set ::floorplan(notch) {{{die_notch_x:.3f} {die_notch_y:.3f} {die_x:.3f} {die_y:.3f}}}")
    tcl.append(f"set ::floorplan(core_notch) {{{notch_x:.3f} {notch_y:.3f}}}")
    tcl.append(f"set ::floorplan(corner) {{{x0:.3f} {y0:.3f} {partitions[1][0]:.3f} {partitions[2][1]:.3f}}}")
    for g, (px, py, orient) in sorted(partitions.items()):
        tcl.append(f"set ::floorplan(partition,{g}) {{{px:.3f} {py:.3f} {orient}}}")
    for name, box in channels.items():
        tcl.append(f"set ::floorplan(channel,{name}) {{{' '.join(f'{v:.3f}' for v in box)}}}")
    tcl.append(f"set ::floorplan(sram) {{{sram_x:.3f} {sram_y:.3f} {sram_width + args.sram_gap:.3f} MX}}")
    tcl.append(f"set ::floorplan(end,south) {{{partitions[0][0] + part_long:.3f} {x1:.3f}}}")
    tcl.append(f"set ::floorplan(end,west) {{{partitions[3][1] + part_long:.3f} {y1:.3f}}}")
    tcl.append(f"set ::floorplan(supply) {{{width:g} {pitch:g} {tm1_offset:g} {split_y:.3f}}}")
    tcl.append("set ::floorplan(east_west) {" + " ".join(f"{{{yc} {n} {s:.3f} {die_x:.3f}}}" for yc, n, s in east_west) + "}")
    tcl.append("set ::floorplan(north_south) {" + " ".join(f"{{{xc} {n} {strap_start[n]:.3f} {strap_end[n]:.3f}}}"
                                                         for xc, n in north_south) + "}")
    tcl.append(f"set ::floorplan(south_join) {{{join_net} 0.000 {join_y - width / 2:.3f} {die_x:.3f} {join_y + width / 2:.3f}}}")
    tcl.append("set ::floorplan(north_bus) {" + " ".join(f"{{{n} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}"
                                                       for n, x1, y1, x2, y2 in buses) + "}")
    tcl.append("set ::floorplan(west_spine) {" + " ".join(f"{{{n} {c} {args.spine_width:g}}}" for c, n in spines) + "}")
    tcl.append("set ::floorplan(taps) {" + " ".join(f"{{{r} {xt:.3f} {yt:.3f}}}" for r, xt, yt in taps) + "}")
    with open(args.output_tcl, "w") as out:
        out.write("\n".join(tcl) + "\n")

    print("\n".join(summary))
    print("power sources for signoff/xtc_top.toml:")
    for rail in ("VDD", "VSS"):
        points = ", ".join(f'["TopMetal2", {xt:.3f}, {yt:.3f}]' for r, xt, yt in taps if r == rail)
        print(f"sources.{rail} = [{points}]")


if __name__ == "__main__":
    main()
