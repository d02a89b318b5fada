#!/usr/bin/env python3
"""Supply feed points at the parent's bump sites"""

import argparse
import re
import sys

import odb

BEGIN = "# Feed points, written by scripts/power_sources.py from the grid; do not edit"
END = "# End of feed points"


def fail(message):
    print(f"power_sources: FAIL {message}", flush=True)
    sys.exit(1)


def strap_centres(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            if box.getDY() <= box.getDX():
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return straps


def bump_sites(die, pitch, offset, shift):
    x_min, y_min, x_max, y_max = die
    sites = []
    y = y_min + offset
    while y <= y_max:
        x = x_min + offset + shift
        while x <= x_max:
            sites.append((x, y))
            x += pitch
        y += pitch
    return sites


def feed_points(straps, sites, pad, spread):
    points = []
    for site_x, site_y in sites:
        for x, bottom, top in straps:
            if abs(x - site_x) > pad / 2:
                continue
            for step in (-spread, 0.0, spread):
                y = site_y + step
                if bottom <= y <= top:
                    points.append((round(x, 3), round(y, 3)))
    return points


def render(args, points):
    lines = [BEGIN,
             f"# Bumps of each rail at a {args.pitch:g} um pitch, VDD from ({args.offset:g}, {args.offset:g}) um",
             f"# and VSS half a pitch east of it. Each {args.pad:g} um pad feeds the {args.layer}",
             f"# straps of its rail that pass under it, at its centre and {args.spread:g} um either side.",
             "[power]",
             'mode = "func"']
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset", type=float, default=25.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--spread", type=float, default=6.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--config", required=True, help="sign-off configuration holding the block")
    parser.add_argument("--check", action="store_true", help="compare the configuration with the grid")
    parser.add_argument("database")
    args = parser.parse_args()

    print(f"power_sources: reading {args.database}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (die_box.xMin() / dbu, die_box.yMin() / dbu, die_box.xMax() / dbu, die_box.yMax() / dbu)

    points = {}
    for net, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        straps = strap_centres(block, net, args.layer)
        if not straps:
            fail(f"{net} has no upright {args.layer} straps")
        sites = bump_sites(die, args.pitch, args.offset, shift)
        points[net] = feed_points(straps, sites, args.pad, args.spread)
        fed = len({(round(x), round(y)) for x, y in sites
                   if any(abs(px - x) <= args.pad / 2 and abs(py - y) <= args.spread for px, py in points[net])})
        print(f"power_sources: {net} {len(straps)} straps, {len(sites)} bumps, {fed} over a strap, "
              f"{len(points[net])} feed points", flush=True)
        if not points[net]:
            fail(f"no {net} bump lies over a {net} strap")

    block_text = render(args, points)
    with open(args.config) as handle:
        config = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(config):
        fail(f"{args.config} has no feed point block")
    if args.check:
        if pattern.search(config).group(0) != block_text:
            fail(f"the feed points in {args.config} differ from the grid of {args.database}")
        print(f"power_sources: PASS the feed points in {args.config} match the grid", flush=True)
        return
    with open(args.config, "w") as handle:
        handle.write(pattern.sub(lambda match: block_text, config))
    print(f"power_sources: wrote the feed points into {args.config}", flush=True)


if __name__ == "__main__":
    main()
