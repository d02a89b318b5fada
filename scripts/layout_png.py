#!/usr/bin/env python3
"""Layout pictures of a placed or routed design"""

import argparse
import os
import subprocess
import sys

HIDE_SUPPLY = "-display_option {Nets/Power false} -display_option {Nets/Ground false}"
# Standard cells vanish below about 1000 pixels, so the small pictures show them as density
PICTURES = (
    ("layout", 640, "-display_option {{Heat Maps/Placement Density} true}"),
    ("congestion", 640, "-display_option {{Heat Maps/Estimated Congestion (RUDY)} true}"),
)
# Every signal wire at this width makes a picture of some 400 kB, so the routed
# picture draws the macros, the cells and the clock nets' wires
ROUTED_PICTURES = (
    ("layout", 640, "-display_option {Nets/Signal false}"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("folder")
    parser.add_argument("--prefix", default="plane_compressor_place")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--routed", action="store_true", help="draw the clock nets' wires instead of the density")
    args = parser.parse_args()
    pictures = ROUTED_PICTURES if args.routed else PICTURES
    if not os.path.isfile(args.database):
        sys.exit(f"layout_png: {args.database} does not exist")
    os.makedirs(args.folder, exist_ok=True)

    # Fill the density map on a 4 um grid before drawing it
    paths = [os.path.join(args.folder, f"{args.prefix}_{name}.png") for name, _, _ in pictures]
    lines = [f"read_db {args.database}",
             "gui::set_heatmap Placement GridX 4",
             "gui::set_heatmap Placement GridY 4",
             "gui::set_heatmap Placement rebuild"]
    for path, (_, width, options) in zip(paths, pictures):
        if os.path.exists(path):
            os.remove(path)
        lines.append(f"save_image -width {width} {HIDE_SUPPLY} {options} {path}")
    script = os.path.join(os.path.dirname(args.database), "layout_png.tcl")
    with open(script, "w", encoding="ascii") as tcl:
        tcl.write("\n".join(lines) + "\n")

    # The pictures are drawn without a display
    print(f"layout_png: drawing {args.database}", flush=True)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", args.threads, script],
                         env=environment, capture_output=True, text=True, timeout=900, check=False)
    if run.returncode != 0:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        sys.exit(f"layout_png: openroad stopped with {run.returncode}")
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"layout_png: {path} was not written")
        print(f"layout_png: wrote {path}, {os.path.getsize(path) // 1024} kB", flush=True)


if __name__ == "__main__":
    main()
