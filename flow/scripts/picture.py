#!/usr/bin/env python3
"""Draws a floorplan or placement DEF as a small PNG with OpenROAD's save_image."""
import argparse
import os
import subprocess
import sys
import tempfile

MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
            "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Supply straps would hide everything else at this size
HIDDEN = ["Layers/TopMetal1", "Layers/TopVia1", "Layers/Metal5", "Layers/Via4", "Nets/Power", "Nets/Ground",
          "Misc/Instances/Names"]


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    for memory in MEMORIES:
        found = [path for path in (os.path.join(platform, memory + ".lef"), os.path.join(sram, memory + ".lef"))
                 if os.path.exists(path)]
        if not found:
            sys.exit(f"picture: no LEF for {memory}")
        lefs.append(found[0])
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    if os.path.exists(args.png):
        os.remove(args.png)
    lines = [f"read_lef {{{path}}}" for path in kit_lefs()]
    lines.append(f"read_def {{{os.path.abspath(args.def_file)}}}")
    options = " ".join(f"-display_option {{{{{name}}} false}}" for name in HIDDEN)
    lines.append(f"save_image -width {args.width} {options} {{{os.path.abspath(args.png)}}}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", script.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(args.png) or "GUI-0078" in result.stdout:
        sys.stdout.write(result.stdout[-3000:])
        sys.stderr.write(result.stderr[-3000:])
        sys.exit(f"picture: no image written to {args.png}")


if __name__ == "__main__":
    main()
