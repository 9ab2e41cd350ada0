#!/usr/bin/env python3
"""Activ, GatPoly and Metal1 to Metal5 fill of the block by the kit's filler, on tiles of the L.

The filler's TopMetal1 step runs too, but the grid leaves no gap wide enough for its fillers."""
import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KLAYOUT_TECH = PDK_ROOT / "ihp-sg13g2" / "libs.tech" / "klayout"
FILLER = KLAYOUT_TECH / "tech" / "scripts" / "filler.py"

OUTLINE = (189, 4)
EDGE_SEAL = (39, 0)
FILL_LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22)]
PIN_LAYERS = [(8, 2), (10, 2), (30, 2), (50, 2), (67, 2)]
METAL_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23)]
SRAM_NOFILL = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23)]
DEVICE_NOFILL = [(1, 23), (5, 23)]
SRAM_PREFIX = "RM_IHPSG13_"

# Fill is held 3 um inside the L, the TopMetal1 fill spacing, so that the chip can fill the notch
# and route along the edge at its own spacing without seeing the block's fill.
EDGE_UM = 3.0
# Tiles are filled apart, so their fill areas stay 3.2 um apart to keep every fill-to-fill spacing
# (TopMetal1's 3.0 um is the widest).
TILE_GAP_UM = 3.2
# Shapes this far around a tile are kept in its scratch layout, more than any of the filler's
# keep-off distances (4.9 um from TRANS on TopMetal1).
CONTEXT_UM = 10.0
# The chip's wires join the edge pins, so fill keeps off every pin by this much on Metal1 to Metal5.
PIN_KEEP_OFF_UM = 3.0
# The SRAMs' own layout reaches Metal4, and their bit lines get no fill on their layers.
SRAM_KEEP_OFF_UM = 2.0


def um(value, dbu):
    return int(round(value / dbu))


def outline_of(layout, top):
    shapes = [shape for shape in top.shapes(layout.layer(*OUTLINE)).each() if shape.is_polygon() or shape.is_box()]
    if len(shapes) != 1:
        sys.exit(f"fill: expected one die outline on {OUTLINE[0]}/{OUTLINE[1]}, found {len(shapes)}")
    return db.Region(shapes[0].polygon)


def keep_outs(layout, top, outline):
    """No-fill shapes over the SRAMs and around the edge pins, by layer."""
    dbu = layout.dbu
    nofill = {layer: db.Region() for layer in set(METAL_NOFILL + SRAM_NOFILL + DEVICE_NOFILL)}

    # Sign-off's decks take extra shapes in the top cell but no device layer over a cell, so Activ
    # and GatPoly fill stays out of every cell, the row fillers included.
    cells = db.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    cells.merge()
    for layer in DEVICE_NOFILL:
        nofill[layer] += cells

    memories = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith(SRAM_PREFIX):
            memories += 1
            box = db.Region(instance.bbox().enlarged(um(SRAM_KEEP_OFF_UM, dbu), um(SRAM_KEEP_OFF_UM, dbu)))
            for layer in SRAM_NOFILL:
                nofill[layer] += box
    edge = outline.edges()
    pins = 0
    for layer in PIN_LAYERS:
        for shape in top.shapes(layout.layer(*layer)).each():
            if not shape.is_box():
                continue
            box = shape.box
            if not edge.interacting(db.Region(box.enlarged(1, 1))).is_empty():
                pins += 1
                area = db.Region(box.enlarged(um(PIN_KEEP_OFF_UM, dbu), um(PIN_KEEP_OFF_UM, dbu)))
                for nofill_layer in METAL_NOFILL:
                    nofill[nofill_layer] += area
    for layer in nofill:
        nofill[layer].merge()
    return nofill, memories, pins


def tiles_of(outline, columns, rows, dbu):
    """Fill areas: the L less its edge margin, cut into tiles with a gap between them."""
    inner = outline.sized(-um(EDGE_UM, dbu))
    box = outline.bbox()
    half_gap = um(TILE_GAP_UM / 2, dbu)
    areas = []
    for row in range(rows):
        for column in range(columns):
            x1 = box.left + box.width() * column // columns
            x2 = box.left + box.width() * (column + 1) // columns
            y1 = box.bottom + box.height() * row // rows
            y2 = box.bottom + box.height() * (row + 1) // rows
            area = inner & db.Region(db.Box(x1 + half_gap, y1 + half_gap, x2 - half_gap, y2 - half_gap))
            if not area.is_empty():
                areas.append((f"tile_{column}_{row}", area))
    return areas


def scratch_layout(gds, area, nofill, path):
    """The block cut down to one tile and its context, with an EdgeSeal frame whose hole is the tile."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()[0]
    context = area.bbox().enlarged(um(CONTEXT_UM, layout.dbu), um(CONTEXT_UM, layout.dbu))

    # Cut to the context
    outside = [instance for instance in top.each_inst() if not instance.bbox().overlaps(context)]
    for instance in outside:
        instance.delete()
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        kept = db.Shapes()
        for shape in shapes.each_overlapping(context):
            kept.insert(shape)
        shapes.clear()
        shapes.insert(kept)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Frame and keep-outs
    frame = db.Region(context.enlarged(um(20, layout.dbu), um(20, layout.dbu))) - area
    top.shapes(layout.layer(*EDGE_SEAL)).insert(frame)
    window = db.Region(context)
    for (layer, datatype), region in nofill.items():
        top.shapes(layout.layer(layer, datatype)).insert(region & window)
    layout.write(str(path))


def region_of(text):
    return db.Region([db.Polygon.from_s(polygon) for polygon in text])


def texts_of(region):
    return [str(polygon) for polygon in region.each()]


def fill_tile(job):
    name, gds, area_text, nofill_text, folder = job
    area = region_of(area_text)
    nofill = {layer: region_of(text) for layer, text in nofill_text.items()}
    folder = Path(folder)
    scratch = folder / f"{name}.scratch.gds"
    filled = folder / f"{name}.filled.gds"
    started = time.time()
    scratch_layout(gds, area, nofill, scratch)
    prepared = time.time() - started

    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KLAYOUT_TECH))
    with open(folder / f"{name}.log", "w") as log:
        status = subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(FILLER), "-rd", f"output_file={filled}",
                                 str(scratch)], env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    filler = time.time() - started - prepared
    text = (folder / f"{name}.log").read_text()
    steps = all(f"Start filling {step}" in text for step in ("ActGatP", "Metal", "TopMetal"))
    if status != 0 or not filled.exists() or not steps or "ERROR" in text:
        return name, None, f"kit filler exit {status}, see {folder / (name + '.log')}", prepared, filler

    # Fill shapes alone, held to the tile's area
    layout = db.Layout()
    layout.read(str(filled))
    top = layout.top_cells()[0]
    fill = db.Layout()
    fill.dbu = layout.dbu
    fill_top = fill.create_cell(name)
    counts = {}
    stray = 0
    for layer in FILL_LAYERS:
        region = db.Region(top.begin_shapes_rec(layout.layer(*layer)))
        stray += (region - area).count()
        counts[layer] = region.count()
        fill_top.shapes(fill.layer(*layer)).insert(region)
    if stray:
        return name, None, f"{stray} fill shapes outside the tile", prepared, filler
    fill_path = folder / f"{name}.fill.gds"
    fill.write(str(fill_path))
    return name, (str(fill_path), counts), None, prepared, filler


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--work", required=True, help="folder for the tiles' scratch layouts and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=2)
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    outline = outline_of(layout, top)
    nofill, memories, pins = keep_outs(layout, top, outline)
    print(f"fill: {memories} SRAMs and {pins} edge pins kept clear")
    if memories == 0 or pins == 0:
        sys.exit("fill: no SRAM or no edge pin found, the keep-outs would be empty")
    areas = tiles_of(outline, args.columns, args.rows, dbu)
    print(f"fill: {len(areas)} tiles, {args.jobs} at a time")

    nofill_text = {layer: texts_of(region) for layer, region in nofill.items()}
    jobs = [(name, args.gds, texts_of(area), nofill_text, str(work)) for name, area in areas]
    failed, pieces = [], []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, result, error, prepared, filler in pool.map(fill_tile, jobs):
            if error:
                failed.append(name)
                print(f"fill: {name} FAILED, {error}", flush=True)
                continue
            path, counts = result
            listed = ", ".join(f"{layer}/{datatype} {count}" for (layer, datatype), count in counts.items())
            print(f"fill: {name} cut in {prepared:.0f} s, kit filler {filler:.0f} s, {listed}", flush=True)
            pieces.append(path)
    if failed:
        sys.exit(f"fill: {len(failed)} tiles failed")

    # Fill shapes into the design's own top cell
    total = 0
    for path in pieces:
        piece = db.Layout()
        piece.read(path)
        piece_top = piece.top_cells()[0]
        for layer in FILL_LAYERS:
            shapes = piece_top.shapes(piece.layer(*layer))
            total += shapes.size()
            top.shapes(layout.layer(*layer)).insert(shapes)
    layout.write(args.out)
    print(f"fill: {total} fill shapes written to {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
