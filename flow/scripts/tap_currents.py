#!/usr/bin/env python3
"""Current that each supply tap feeds into the block, from a sign-off run's drop analysis."""
import argparse
import csv
import os
import sys

from pin_table import fail, parse_pins, read_def

TOLERANCE = 1e-6


def read_sources(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"net", "place", "layer", "x_um", "y_um"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} needs the columns {', '.join(sorted(needed))} and at least one row")
    sources = []
    for number, row in enumerate(rows, start=2):
        try:
            sources.append((row["net"], row["place"], row["layer"], float(row["x_um"]), float(row["y_um"])))
        except (TypeError, ValueError):
            fail(f"{path} line {number}: cannot read the feed point")
    return sources


def strap_shapes(def_file):
    dbu, _, text = read_def(def_file)
    shapes = {}
    for pin in parse_pins(text, dbu):
        if pin["use"] in ("POWER", "GROUND"):
            shapes.setdefault(pin["name"], []).extend(pin["shapes"])
    return shapes


def source_square(net, place, layer, x, y, shapes):
    """The square of the strap's width at the point, moved along the strap until it lies on it."""
    for shape_layer, (x1, y1, x2, y2) in shapes.get(net, []):
        if shape_layer != layer or not (x1 <= x <= x2 and y1 <= y <= y2):
            continue
        side = min(x2 - x1, y2 - y1)
        left = min(max(x - side / 2, x1), x2 - side)
        bottom = min(max(y - side / 2, y1), y2 - side)
        return (left, bottom, left + side, bottom + side)
    fail(f"the {place} tap of {net} at ({x}, {y}) um is not on a {layer} pin shape of {net} in the DEF")


def inside(square, x, y):
    return (square[0] - TOLERANCE <= x <= square[2] + TOLERANCE
            and square[1] - TOLERANCE <= y <= square[3] + TOLERANCE)


def tap_currents(path, taps):
    # The tap's nodes (its layer, inside its square) are held at the supply, so every segment
    # leaving one carries current away from the tap and their sum is its whole current. Segments
    # crossing the square's outline would also count current that returns through vias and rails.
    currents = [0.0] * len(taps)
    nodes = [set() for _ in taps]

    def tap_of(layer, x, y):
        for index, (_, tap_layer, square) in enumerate(taps):
            if layer == tap_layer and inside(square, x, y):
                nodes[index].add((x, y))
                return index
        return None

    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or "layer" not in header[0].lower():
            fail(f"{path} does not start with the header of a current table (seven columns, the first a node layer)")
        segments = 0
        for row in reader:
            if not row:
                continue
            if len(row) != 7:
                fail(f"{path} line {reader.line_num}: {len(row)} columns, not 7")
            try:
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                current = abs(float(row[6]))
            except ValueError:
                fail(f"{path} line {reader.line_num}: cannot read a coordinate or the current")
            first, second = (tap_of(*end) for end in ends)
            if first != second:
                for index in (first, second):
                    if index is not None:
                        currents[index] += current
            segments += 1
    if segments == 0:
        fail(f"{path} holds no segment")
    for (place, layer, square), found in zip(taps, nodes):
        if not found:
            fail(f"{path}: no {layer} node inside the square of the {place} tap "
                 f"({square[0]:.2f}, {square[1]:.2f}) to ({square[2]:.2f}, {square[3]:.2f}) um")
    return currents, [len(found) for found in nodes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("current_tables", nargs="+", help="NET.current.csv of a sign-off run's ir folder")
    parser.add_argument("--sources", required=True, help="feed points as the floorplan stage writes them (power_sources.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run analysed, for the straps under the taps")
    parser.add_argument("--run", required=True, help="the sign-off run, named in the output")
    parser.add_argument("--rst", help="also write the figures as a reStructuredText table")
    args = parser.parse_args()

    sources = read_sources(args.sources)
    shapes = strap_shapes(args.def_file)
    rows = []
    totals = {}
    for path in args.current_tables:
        net = os.path.basename(path).split(".")[0]
        points = [source for source in sources if source[0] == net]
        if not points:
            fail(f"{args.sources} has no feed point of {net}")
        taps = [(place, layer, source_square(net, place, layer, x, y, shapes)) for _, place, layer, x, y in points]
        currents, counts = tap_currents(path, taps)
        totals[net] = sum(currents)
        for (_, place, layer, x, y), (_, _, square), current, count in zip(points, taps, currents, counts):
            rows.append((net, place, layer, x, y, square, current, count))

    print(f"run {args.run}: current into the block at each tap, at the workload of the run's power analysis")
    print(f"{'net':5} {'place':14} {'point (um)':>22} {'square (um)':>44} {'nodes':>5} {'mA':>8} {'share':>6}")
    for net, place, layer, x, y, square, current, count in rows:
        box = f"({square[0]:.2f}, {square[1]:.2f})-({square[2]:.2f}, {square[3]:.2f})"
        print(f"{net:5} {place:14} {f'({x:.2f}, {y:.2f})':>22} {box:>44} {count:5d} "
              f"{current * 1e3:8.2f} {100 * current / totals[net]:5.1f}%")
    for net, total in totals.items():
        print(f"{net:5} {'all taps':14} {total * 1e3:81.2f}")

    if args.rst:
        lines = [f".. Generated by flow/scripts/tap_currents.py from the drop analysis of run {args.run} "
                 f"({', '.join(args.current_tables)}), not edited by hand.", "",
                 f".. list-table:: Taps and their currents at the virus workload, run {args.run}",
                 "   :header-rows: 1", "   :widths: 8 14 20 30 12 12 8", "",
                 "   * - Net", "     - Place", "     - Feed point (um)", "     - TopVia2 square on TopMetal1 (um)",
                 "     - Current (mA)", "     - At 1.25 times (mA)", "     - Share"]
        for net, place, layer, x, y, square, current, count in rows:
            lines += [f"   * - ``{net}``", f"     - {place.replace('_', ' ')}", f"     - {x:,.2f}, {y:,.2f}",
                      f"     - {square[0]:,.2f}, {square[1]:,.2f} to {square[2]:,.2f}, {square[3]:,.2f}",
                      f"     - {current * 1e3:.1f}", f"     - {1.25 * current * 1e3:.1f}",
                      f"     - {100 * current / totals[net]:.0f}%"]
        for net, total in totals.items():
            count = sum(1 for row in rows if row[0] == net)
            lines += [f"   * - ``{net}``", f"     - all {count}", "     -", "     -",
                      f"     - {total * 1e3:.1f}", f"     - {1.25 * total * 1e3:.1f}", "     - 100%"]
        try:
            with open(args.rst, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            fail(f"cannot write {args.rst}: {error.strerror}")


if __name__ == "__main__":
    main()
