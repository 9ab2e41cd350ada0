#!/usr/bin/env python3
"""Draws the whole layout and two detail windows of a DEF with OpenROAD's save_image."""
import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile

import klayout.lay as lay
import numpy

MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
            "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x16_c2_bm_bist"

STRAP_COLOURS = {"Metal5": (255, 150, 30), "TopMetal1": (40, 220, 255)}
PIN_COLOURS = {"Metal2": (255, 90, 220), "Metal3": (255, 255, 255)}
MACRO_PIN_COLOUR = (120, 255, 90)

DIE_MARGIN = 40.0


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    memories = {}
    for memory in MEMORIES:
        found = [path for path in (os.path.join(platform, memory + ".lef"), os.path.join(sram, memory + ".lef"))
                 if os.path.exists(path)]
        if not found:
            sys.exit(f"picture: no LEF for {memory}")
        lefs.append(found[0])
        with open(found[0]) as handle:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
        if not size:
            sys.exit(f"picture: no SIZE in {found[0]}")
        memories[memory] = (float(size.group(1)), float(size.group(2)))
    return lefs, memories


def read_def(path, sizes):
    """Die polygon and macro boxes (um) from the head of the DEF."""
    units, die, macros = None, None, []
    placement = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("END COMPONENTS"):
                break
            elif " RM_" in line:
                found = placement.search(line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(found.group(3)) / units, float(found.group(4)) / units
                    macros.append((found.group(2), x, y, x + width, y + height))
    if units is None or die is None or len(die) < 4 or not macros:
        sys.exit(f"picture: no units, die polygon or macros in {path}")
    return die, macros


def notch_corner(die):
    """The concave corner of the L: the one polygon vertex inside the bounding box."""
    xs, ys = [x for x, _ in die], [y for _, y in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(inner) != 1:
        sys.exit(f"picture: the die is no L ({len(die)} corners, {len(inner)} inside the box)")
    return inner[0]


def crossbar_window(macros):
    banks = [macro for macro in macros if macro[0] == BANK]
    fifos = [macro for macro in macros if macro[0] == FIFO]
    if not banks or not fifos:
        sys.exit("picture: no claim banks or growth FIFOs among the macros")
    right_column = max(macro[1] for macro in banks)
    column = sorted((macro for macro in banks if macro[1] == right_column), key=lambda macro: macro[2])
    if len(column) < 2:
        sys.exit("picture: the right bank column has fewer than two banks")
    left = max(macro[3] for macro in column) - 20.0
    right = min(macro[1] for macro in fifos) + 20.0
    middle = (column[0][4] + column[1][2]) / 2
    height = 0.56 * (right - left)
    return left, middle - height / 2, right, middle + height / 2


def short_name(master):
    return master.replace("_c2_bm_bist", "")


def tcl_dump(path):
    return f"""
set block [ord::get_db_block]
set out [open {{{path}}} w]
puts $out "dbu\\t[$block getDbUnitsPerMicron]"
foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia]}} continue
      set layer [[$box getTechLayer] getName]
      if {{$layer ni {{Metal5 TopMetal1}}}} continue
      puts $out "strap\\t[$net getName]\\t$layer\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
    }}
  }}
}}
foreach inst [$block getInsts] {{
  if {{![[$inst getMaster] isBlock]}} continue
  foreach iterm [$inst getITerms] {{
    if {{[[$iterm getMTerm] getSigType] in {{POWER GROUND}}}} continue
    set box [$iterm getBBox]
    puts $out "macro_pin\\t[[$iterm getMTerm] getName]\\t-\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
  }}
}}
foreach bterm [$block getBTerms] {{
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts $out "pin\\t[$bterm getName]\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
    }}
  }}
}}
close $out
"""


def read_dump(path):
    shapes, dbu = {"strap": [], "pin": [], "macro_pin": []}, None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "dbu":
                dbu = float(fields[1])
            elif fields[0] in shapes:
                shapes[fields[0]].append((fields[1], fields[2]) + tuple(float(value) / dbu for value in fields[3:7]))
    empty = [kind for kind, found in shapes.items() if not found]
    if empty:
        sys.exit(f"picture: no {', '.join(empty)} shapes in {path}")
    return shapes


def read_pixels(path):
    picture = lay.PixelBuffer.read_png(path)
    # to_bytes gives width and height as two 32-bit words ahead of the pixels
    return numpy.frombuffer(picture.to_bytes()[8:], dtype=numpy.uint8) \
        .reshape(picture.height(), picture.width(), 4).astype(numpy.float32)


class Canvas:
    """A picture of the window (x0, y0, x1, y1) in um, first row at y1, in blue, green, red and alpha."""

    def __init__(self, path, window):
        self.pixels = read_pixels(path)
        self.height, self.width = self.pixels.shape[:2]
        self.window = window
        self.scale = self.width / (window[2] - window[0])

    def add(self, path, weight, own_weight):
        layer = read_pixels(path)
        if layer.shape != self.pixels.shape:
            sys.exit(f"picture: {path} is not the size of the picture it goes over")
        self.pixels[..., :3] = numpy.minimum(255.0, own_weight * self.pixels[..., :3] + weight * layer[..., :3])

    def rectangle(self, x0, y0, x1, y1, colour, alpha, minimum=1):
        left = (x0 - self.window[0]) * self.scale
        right = (x1 - self.window[0]) * self.scale
        top = (self.window[3] - y1) * self.scale
        bottom = (self.window[3] - y0) * self.scale
        columns = self._span(left, right, self.width, minimum)
        rows = self._span(top, bottom, self.height, minimum)
        if columns is None or rows is None:
            return
        area = self.pixels[rows[0]:rows[1], columns[0]:columns[1], :3]
        area *= 1.0 - alpha
        area += alpha * numpy.array(colour[::-1], dtype=numpy.float32)

    @staticmethod
    def _span(low, high, limit, minimum):
        if high - low < minimum:
            middle = (low + high) / 2
            low, high = middle - minimum / 2, middle + minimum / 2
        first, last = max(int(round(low)), 0), min(int(round(high)), limit)
        return (first, last) if last > first else None

    def outline(self, x0, y0, x1, y1, colour, alpha, line):
        step = line / self.scale
        self.rectangle(x0, y0, x0 + step, y1, colour, alpha, line)
        self.rectangle(x1 - step, y0, x1, y1, colour, alpha, line)
        self.rectangle(x0 + step, y0, x1 - step, y0 + step, colour, alpha, line)
        self.rectangle(x0 + step, y1 - step, x1 - step, y1, colour, alpha, line)

    def save(self, path):
        self.pixels[..., 3] = 255.0
        data = numpy.round(self.pixels).astype(numpy.uint8).tobytes()
        picture = lay.PixelBuffer.from_bytes(struct.pack("<II", self.width, self.height) + data)
        picture.write_png(path)


def pin_direction(box, die):
    """Outward unit vector of the die edge that a pin box touches."""
    xs, ys = [x for x, _ in die], [y for _, y in die]
    corner = notch_corner(die)
    x0, y0, x1, y1 = box
    tolerance = 0.01
    if x0 <= min(xs) + tolerance:
        return -1, 0
    if y0 <= min(ys) + tolerance:
        return 0, -1
    if x1 >= max(xs) - tolerance:
        return 1, 0
    if y1 >= max(ys) - tolerance:
        return 0, 1
    if abs(x1 - corner[0]) < tolerance and y0 >= corner[1] - tolerance:
        return 1, 0
    if abs(y1 - corner[1]) < tolerance and x0 >= corner[0] - tolerance:
        return 0, 1
    return None


def draw_overlay(canvas, shapes, die, whole):
    pixel = 1.0 / canvas.scale
    straps, pins = shapes["strap"], shapes["pin"]

    # supply straps
    for _, layer, x0, y0, x1, y1 in straps:
        colour = STRAP_COLOURS[layer]
        if whole:
            # one picture pixel wide on the strap's centre line, two before the shrink
            if x1 - x0 > y1 - y0:
                middle = (y0 + y1) / 2
                canvas.rectangle(x0, middle - pixel, x1, middle + pixel, colour, 0.55, 2)
            else:
                middle = (x0 + x1) / 2
                canvas.rectangle(middle - pixel, y0, middle + pixel, y1, colour, 0.55, 2)
        else:
            if layer == "TopMetal1":
                canvas.outline(x0, y0, x1, y1, colour, 0.7, 1)
            else:
                canvas.rectangle(x0, y0, x1, y1, colour, 0.3)
                canvas.outline(x0, y0, x1, y1, colour, 0.8, 1)

    # macro signal pins, at least a few pixels across
    if not whole:
        for _, _, x0, y0, x1, y1 in shapes["macro_pin"]:
            canvas.rectangle(x0, y0, x1, y1, MACRO_PIN_COLOUR, 1.0, 6)

    # pins, with a tick outwards from the die edge
    length = 24 * pixel if whole else 4.0
    for _, layer, x0, y0, x1, y1 in pins:
        colour = PIN_COLOURS.get(layer, (255, 255, 255))
        direction = pin_direction((x0, y0, x1, y1), die)
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        if direction is not None:
            end_x, end_y = middle_x + direction[0] * length, middle_y + direction[1] * length
            canvas.rectangle(min(middle_x, end_x) - pixel, min(middle_y, end_y) - pixel,
                             max(middle_x, end_x) + pixel, max(middle_y, end_y) + pixel, colour, 1.0, 2)
        if not whole:
            canvas.outline(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, colour, 1.0, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_dir", help="gets layout.png, layout_notch.png and layout_crossbar.png")
    parser.add_argument("--width", type=int, default=4400, help="pixels across the whole layout")
    parser.add_argument("--detail-width", type=int, default=3800, help="pixels across each detail window")
    parser.add_argument("--wire-weight", type=float, default=0.55, help="weight of the signal wires added to the cells")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--keep", action="store_true", help="keep the separate drawings and the scripts")
    args = parser.parse_args()

    lefs, sizes = kit_lefs()
    die, macros = read_def(args.def_file, sizes)
    xs, ys = [x for x, _ in die], [y for _, y in die]
    corner = notch_corner(die)
    views = {
        "layout": (min(xs) - DIE_MARGIN, min(ys) - DIE_MARGIN, max(xs) + DIE_MARGIN, max(ys) + DIE_MARGIN),
        "layout_notch": (corner[0] - 250.0, corner[1] - 110.0, corner[0] + 100.0, corner[1] + 125.0),
        "layout_crossbar": crossbar_window(macros),
    }
    os.makedirs(args.out_dir, exist_ok=True)
    work = tempfile.mkdtemp(prefix="picture_", dir=args.out_dir)
    dump = os.path.join(work, "shapes.tsv")
    cells = {name: os.path.join(work, name + ".cells.png") for name in views}
    wires = {name: os.path.join(work, name + ".wires.png") for name in views if name != "layout"}

    # Display controls only take effect with the GUI running, hence gui::show on a second script.
    # Cells and wires are drawn apart and added afterwards, because the signal wires of a routed
    # window would cover every cell outline.
    drawing = [tcl_dump(dump)]
    for control in ("Instances/Physical/*", "Misc/Instances/Names", "Misc/Instances/Blockages"):
        drawing.append(f"gui::set_display_controls {{{control}}} visible false")
    for name, window in views.items():
        whole = name == "layout"
        width = args.width if whole else args.detail_width
        area = " ".join(f"{value:.3f}" for value in window)
        drawing.append("gui::clear_labels")
        for master, x0, y0, x1, y1 in macros:
            left, bottom = max(x0, window[0]), max(y0, window[1])
            right, top = min(x1, window[2]), min(y1, window[3])
            # a character takes about 0.8 of the font size in pixels
            room = (right - left) * width / (window[2] - window[0])
            text = short_name(master)
            size = min(30 if whole else 36, int(0.85 * room / (0.8 * len(text))))
            if size < 24:
                text = text.replace("RM_IHPSG13_", "")
                size = min(30 if whole else 36, int(0.85 * room / (0.8 * len(text))))
            if size >= 12 and top - bottom > 20:
                drawing.append(f"gui::add_label {(left + right) / 2:.2f} {(bottom + top) / 2:.2f} "
                               f"{{{text}}} center white {size}")

        drawing.append("gui::set_display_controls {Nets/*} visible false")
        drawing.append("gui::set_display_controls {Instances/*} visible true")
        drawing.append("gui::set_display_controls {Instances/Physical/*} visible false")
        drawing.append(f"gui::set_display_controls {{Misc/Instances/Pins}} visible {'false' if whole else 'true'}")
        drawing.append(f"save_image -area {{{area}}} -width {width} {{{cells[name]}}}")
        if name in wires:
            drawing.append("gui::clear_labels")
            drawing.append("gui::set_display_controls {Instances/*} visible false")
            drawing.append("gui::set_display_controls {Nets/*} visible true")
            drawing.append("gui::set_display_controls {Nets/Power} visible false")
            drawing.append("gui::set_display_controls {Nets/Ground} visible false")
            drawing.append(f"save_image -area {{{area}}} -width {width} {{{wires[name]}}}")
    drawing_script = os.path.join(work, "draw.tcl")
    with open(drawing_script, "w") as handle:
        handle.write("\n".join(drawing) + "\n")

    loading = [f"read_lef {{{path}}}" for path in lefs]
    loading.append(f"read_def {{{os.path.abspath(args.def_file)}}}")
    loading.append(f"gui::show {{source {{{drawing_script}}}}} false")
    loading_script = os.path.join(work, "load.tcl")
    with open(loading_script, "w") as handle:
        handle.write("\n".join(loading) + "\n")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_splash", "-threads", str(args.threads), "-exit", loading_script],
                            env=environment, capture_output=True, text=True)
    drawn = list(cells.values()) + list(wires.values())
    missing = [path for path in drawn if not os.path.exists(path)]
    if result.returncode != 0 or missing or not os.path.exists(dump) or "GUI-0078" in result.stdout:
        sys.stdout.write(result.stdout[-3000:])
        sys.stderr.write(result.stderr[-3000:])
        sys.exit(f"picture: no image written to {', '.join(missing) or args.out_dir}")

    shapes = read_dump(dump)
    for name, window in views.items():
        canvas = Canvas(cells[name], window)
        if name in wires:
            canvas.add(wires[name], args.wire_weight, 0.9)
        draw_overlay(canvas, shapes, die, name == "layout")
        canvas.save(os.path.join(args.out_dir, name + ".png"))
        print(f"picture: {name}.png, {canvas.width} x {canvas.height} px, window "
              f"({window[0]:.1f}, {window[1]:.1f}) to ({window[2]:.1f}, {window[3]:.1f}) um")
    if not args.keep:
        for path in drawn + [dump, drawing_script, loading_script]:
            os.remove(path)
        os.rmdir(work)


if __name__ == "__main__":
    main()
