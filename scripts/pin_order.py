"""Write the top's signal pins in order along the die's edges, for the FFT block beside the notch.

    openroad -python -exit scripts/pin_order.py --odb build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.odb \
        --output doc/pins/xtc_top_pins.csv
"""

import argparse
import csv
import os
import re
import sys

import odb

EDGES = ("notch south", "notch west", "west", "south", "north", "east")
COLUMNS = ("interface", "name", "bit", "layer", "edge", "position_um", "x1_um", "y1_um", "x2_um", "y2_um")
INTERFACES = (
    ("tin", r"tin_\w+"),
    ("tout", r"tout_\w+"),
    ("cin", r"cin_\w+"),
    ("cout", r"cout_\w+"),
    ("clock", r"clk|scan_clk\d+"),
    ("reset", r"rst_n"),
    ("test", r"test_mode|scan_en|scan_in|scan_out"),
)


def interface(name):
    for label, pattern in INTERFACES:
        if re.fullmatch(pattern, name):
            return label
    return None


def die_edges(block):
    """Each side of the L as (name, vertical, line, low, high) in database units."""
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    box = block.getDieArea()
    # the notch is the bounding box's northeast corner that the die leaves out
    inner = [p for p in points if box.xMin() < p[0] < box.xMax() and box.yMin() < p[1] < box.yMax()]
    if len(points) != 6 or len(inner) != 1 or (box.xMax(), box.yMax()) in points:
        raise ValueError(f"die is not an L with its notch at the northeast: {points}")
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            name = {box.xMin(): "west", box.xMax(): "east"}.get(x1, "notch west")
            edges.append((name, True, x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            name = {box.yMin(): "south", box.yMax(): "north"}.get(y1, "notch south")
            edges.append((name, False, y1, min(x1, x2), max(x1, x2)))
        else:
            raise ValueError(f"die side ({x1}, {y1}) to ({x2}, {y2}) is not on the grid's axes")
    return edges


def on_edge(box, edges):
    for name, vertical, line, low, high in edges:
        if vertical and line in (box.xMin(), box.xMax()) and low <= box.yMin() and box.yMax() <= high:
            return name, (box.yMin() + box.yMax()) / 2
        if not vertical and line in (box.yMin(), box.yMax()) and low <= box.xMin() and box.xMax() <= high:
            return name, (box.xMin() + box.xMax()) / 2
    return None, None


def pin_rows(block):
    """One row a signal pin, in order along each edge, and the problems found on the way."""
    dbu = block.getDbUnitsPerMicron()
    edges = die_edges(block)
    rows = []
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        full_name = bterm.getName()
        found = re.fullmatch(r"(\w+)\[(\d+)\]", full_name)
        name, bit = (found.group(1), found.group(2)) if found else (full_name, "")
        label = interface(name)
        boxes = [b for bpin in bterm.getBPins() for b in bpin.getBoxes()]
        if label is None:
            problems.append(f"{full_name} belongs to no interface")
            continue
        if len(boxes) != 1:
            problems.append(f"{full_name} has {len(boxes)} pin shapes, not 1")
            continue
        box = boxes[0]
        edge, position = on_edge(box, edges)
        if edge is None:
            problems.append(f"{full_name} is on no side of the die")
            continue
        if label == "tin" and not edge.startswith("notch"):
            problems.append(f"{full_name} is on the {edge} edge, not on the notch")
        rows.append({
            "interface": label, "name": name, "bit": bit, "layer": box.getTechLayer().getName(), "edge": edge,
            "position_um": f"{position / dbu:.3f}",
            "x1_um": f"{box.xMin() / dbu:.3f}", "y1_um": f"{box.yMin() / dbu:.3f}",
            "x2_um": f"{box.xMax() / dbu:.3f}", "y2_um": f"{box.yMax() / dbu:.3f}",
        })
    tone_edges = {row["edge"] for row in rows if row["interface"] == "tin"}
    if tone_edges != {"notch south", "notch west"}:
        problems.append(f"tone input pins on {sorted(tone_edges)}, not on both inner edges of the notch")
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), float(row["position_um"])))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    try:
        rows, problems = pin_rows(block)
    except ValueError as error:
        rows, problems = [], [str(error)]
    for problem in problems:
        print(f"pin order: {problem}")
    if problems:
        sys.exit(1)

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_order.py from {args.odb}\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    print(f"{len(rows)} pins written to {args.output}: "
          + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count))


if __name__ == "__main__":
    main()
