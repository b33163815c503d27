#!/usr/bin/env python3
"""Check a placed xtc_part database against its floorplan rules and flow settings.

    scripts/check_floorplan_part.py --odb build/xtc_part/.../3_6_place_repair_timing.odb \
        --config flow/xtc_part/config.mk

Prints one line per rule and exits non-zero if any fails.
"""

import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb is only importable inside OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
SUPPLY = ("POWER", "GROUND")


def read_settings(path, root, build):
    """Plain assignments of a make file and of the files it includes."""
    settings = {}
    for line in open(path):
        line = line.replace("$(XTC_ROOT)", root).replace("$(XTC_BUILD)", build)
        included = re.match(r"\s*-?include\s+(\S+)", line)
        if included:
            if os.path.exists(included.group(1)):
                settings.update(read_settings(included.group(1), root, build))
            continue
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def microns(value, dbu):
    return value / dbu


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def sinks_through_buffers(net):
    """Input pins and ports that a net reaches, looking through buffers."""
    pins, ports, seen = [], [], set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        stack.append(out.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def driver_through_buffers(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_buffer(inst):
            return driver
        net = next((i.getNet() for i in inst.getITerms() if i.isInputSignal()), None)
    return None


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def pin_center(iterm_or_bterm):
    box = iterm_or_bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--build", default="build/xtc_part")
    parser.add_argument("--min-utilization", type=float, default=45.0)
    parser.add_argument("--max-utilization", type=float, default=53.0)
    parser.add_argument("--chain-spread", type=float, default=10.0)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(args.config))))
    settings = read_settings(args.config, root, os.path.abspath(args.build))
    if not os.path.isfile(args.odb):
        sys.exit(f"check_floorplan_part: no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    halo = float(settings["XTC_MACRO_HALO"]) * dbu
    report = Report()

    # core size against the flow's settings
    expected = [round(float(v) * dbu) for v in settings["CORE_AREA"].split()]
    actual = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
    report.check("core size", expected == actual,
                 f"{microns(core.dx(), dbu):.2f} x {microns(core.dy(), dbu):.2f} um "
                 f"(settings {microns(expected[2] - expected[0], dbu):.2f} x {microns(expected[3] - expected[1], dbu):.2f})")

    # utilization of cells and macros over the core
    insts = list(block.getInsts())
    macros = [i for i in insts if i.getMaster().isBlock()]
    cells = [i for i in insts if not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells)
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in macros)
    utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
    report.check("utilization", args.min_utilization <= utilization <= args.max_utilization,
                 f"{utilization:.1f}% (cells {cell_area / dbu / dbu:.0f} um2, macros {macro_area / dbu / dbu:.0f} um2, "
                 f"allowed {args.min_utilization:g} to {args.max_utilization:g}%)")

    # SRAMs: orientation, edges and pins facing the middle band
    sram_east = core.xMin()
    for label, pattern, edge, orient in (("SRAM A", settings["XTC_SRAM_A"], "south", "MX"),
                                         ("SRAM B", settings["XTC_SRAM_B"], "north", "R0")):
        found = [m for m in macros if fnmatch.fnmatchcase(m.getName(), pattern)]
        if len(found) != 1:
            report.check(label, False, f"{len(found)} macros match {pattern}")
            continue
        sram = found[0]
        box = sram.getBBox()
        report.check(f"{label} orientation", sram.getOrient() == orient, f"{sram.getName()} is {sram.getOrient()}")
        flush = box.xMin() == core.xMin() and (box.yMin() == core.yMin() if edge == "south" else box.yMax() == core.yMax())
        report.check(f"{label} edge", flush,
                     f"lower left ({microns(box.xMin(), dbu):.2f}, {microns(box.yMin(), dbu):.2f}), against the {edge} and west core edges")
        middle = (box.yMin() + box.yMax()) / 2
        pins = [pin_center(t)[1] for t in sram.getITerms() if t.getSigType() not in SUPPLY]
        facing = [y > middle for y in pins] if edge == "south" else [y < middle for y in pins]
        report.check(f"{label} pins", pins and all(facing),
                     f"{sum(facing)} of {len(pins)} signal pins on the edge toward the middle band")
        if edge == "north":
            sram_east = box.xMax()

        # keep-out: no cell inside the halo
        keep_out = odb.Rect(max(box.xMin() - int(halo), core.xMin()), max(box.yMin() - int(halo), core.yMin()),
                            min(box.xMax() + int(halo), core.xMax()), min(box.yMax() + int(halo), core.yMax()))
        intruders = [c.getName() for c in cells if c.isPlaced() and overlap(c.getBBox(), keep_out)]
        report.check(f"{label} keep-out", not intruders,
                     f"{len(intruders)} cells inside the {settings['XTC_MACRO_HALO']} um halo" +
                     (f", first {intruders[0]}" if intruders else ""))

    # pin sides
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        box = bterm.getBBox()
        if name.startswith("rin_"):
            ok = box.xMax() == die.xMax()
        elif name.startswith("rout_"):
            ok = box.xMin() == die.xMin()
        else:
            ok = box.yMax() == die.yMax() and box.xMin() >= sram_east + halo
        if not ok:
            wrong.append(name)
    report.check("pin sides", not wrong,
                 f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))

    # scan chains traced from scan_in to scan_out
    scan_flops = {i.getName(): i for i in cells if i.getMaster().findMTerm("SCD")}
    plain_flops = [i.getName() for i in cells if i.getMaster().findMTerm("CLK") and not i.getMaster().findMTerm("SCD")
                   and not i.getMaster().findMTerm("GCLK")]
    enable = block.findBTerm("scan_en")
    lengths, on_chain, broken = [], set(), []
    index = 0
    while block.findBTerm(f"scan_in[{index}]"):
        port = block.findBTerm(f"scan_in[{index}]")
        net, length, last = port.getNet(), 0, None
        while True:
            pins, ports = sinks_through_buffers(net)
            scd = [p for p in pins if p.getMTerm().getName() == "SCD"]
            outs = [p for p in ports if p.getName() == f"scan_out[{index}]"]
            if outs and not scd:
                break
            if len(scd) != 1:
                broken.append(f"chain {index} after {length} flops reaches {len(scd)} SCD pins")
                break
            flop = scd[0].getInst()
            if flop.getName() in on_chain:
                broken.append(f"chain {index} loops at {flop.getName()}")
                break
            on_chain.add(flop.getName())
            source = driver_through_buffers(flop.findITerm("SCE").getNet())
            if source is None or not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en":
                broken.append(f"{flop.getName()}/SCE is not driven from scan_en")
            length += 1
            last = flop
            net = flop.findITerm("Q").getNet()
        if last is not None:
            d_driver = driver_through_buffers(last.findITerm("D").getNet())
            if d_driver is not None and not isinstance(d_driver, odb.dbBTerm) and \
                    "tie" in d_driver.getInst().getMaster().getName():
                broken.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)
        index += 1
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 100.0
    report.check("scan chain count", index > 0 and enable is not None, f"{index} chains, scan_en port present: {enable is not None}")
    report.check("scan chain lengths", spread <= args.chain_spread,
                 f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, spread {spread:.1f}%")
    missing = sorted(set(scan_flops) - on_chain)
    report.check("scan coverage", not missing and not plain_flops,
                 f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain, {len(plain_flops)} flops without scan" +
                 (f", first off chain {missing[0]}" if missing else ""))
    report.check("scan connections", not broken, "; ".join(broken[:5]) if broken else "every chain runs from scan_in[i] to scan_out[i]")

    # routing layers
    fastroute = open(settings["FASTROUTE_TCL"]).read()
    routed = re.search(r"set_routing_layers\s+-signal\s+\S+-(\S+)", fastroute)
    top_signal = settings.get("MAX_ROUTING_LAYER")
    metal5 = db.getTech().findLayer("Metal5").getRoutingLevel()
    high_pins = [b.getName() for b in block.getBTerms() if b.getSigType() not in SUPPLY
                 for pin in b.getBPins() for shape in pin.getBoxes()
                 if shape.getTechLayer().getRoutingLevel() > metal5]
    report.check("signal layers", top_signal == "Metal5" and routed is not None and routed.group(1) == "Metal5"
                 and not high_pins,
                 f"MAX_ROUTING_LAYER {top_signal}, global route up to {routed.group(1) if routed else 'unset'}, "
                 f"{len(high_pins)} signal pins above Metal5")
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    supply_layers.add(shape.getTechLayer().getName())
    report.check("supply pins", supply_layers == {"TopMetal1"}, f"on {', '.join(sorted(supply_layers)) or 'no layer'}")

    print(f"{report.failed} of the floorplan rules failed" if report.failed else "all floorplan rules passed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
