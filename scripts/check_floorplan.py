#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import os
import re
import sys

import odb

SUPPLY = {"POWER": "VDD", "GROUND": "VSS"}
LEGAL_ORIENTS = {"R0", "MY"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"check_floorplan: setting {name} is not in the environment")
    return value


def read_db(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db


def read_names(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    with open(path, encoding="ascii") as listing:
        return {line.strip() for line in listing if line.strip()}


def read_chains(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    chains = []
    with open(path, encoding="ascii") as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 4:
                    sys.exit(f"check_floorplan: {path}:{number}: cannot read '{line.strip()}'")
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                sys.exit(f"check_floorplan: {path}:{number}: cannot read '{line.strip()}'")
    return chains


def bits(bus, first, last):
    return [f"{bus}[{bit}]" for bit in range(first, last + 1)]


def pin_order():
    south = ["rst_n", "setup_valid", "setup_ready"] + bits("setup_data", 384, 396)
    for component in range(4):
        for bit in range(32):
            for coefficient in range(3):
                south.append(f"setup_data[{32 * (3 * component + coefficient) + bit}]")
    south += bits("setup_data", 397, 399) + ["clk", "wr_valid", "wr_ready"]
    south += bits("wr_addr", 0, 31) + bits("wr_data", 0, 255)
    north = ["ahb_sel"] + bits("ahb_addr", 0, 11) + bits("ahb_trans", 0, 1) + ["ahb_write"]
    north += bits("ahb_size", 0, 2) + bits("ahb_wdata", 0, 31) + ["ahb_ready", "hresetn", "ahb_readyout", "ahb_resp"]
    north += bits("ahb_rdata", 0, 31) + ["hclk", "irq", "scan_en"]
    north += bits("scan_in", 0, 7) + bits("scan_out", 0, 7)
    return south, north


def port_shapes(block):
    # First shape of each port that has exactly one pin
    shapes = {}
    for bterm in block.getBTerms():
        bpins = list(bterm.getBPins())
        boxes = list(bpins[0].getBoxes()) if len(bpins) == 1 else []
        shapes[bterm.getName()] = (boxes[0].getTechLayer().getName(), boxes[0].xMin(), boxes[0].yMin(),
                                   boxes[0].xMax(), boxes[0].yMax()) if boxes else None
    return shapes


def abstract_shapes(db, path, design, die):
    # Read the abstract on the placed design's technology; its origin is the die's corner
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    print(f"check_floorplan: reading {path}", flush=True)
    lib = odb.read_lef(db, path)
    master = lib.findMaster(design) if lib else None
    if master is None:
        sys.exit(f"check_floorplan: {path} holds no macro {design}")
    shapes = {}
    for mterm in master.getMTerms():
        mpins = list(mterm.getMPins())
        boxes = list(mpins[0].getGeometry()) if len(mpins) == 1 else []
        shapes[mterm.getName()] = (boxes[0].getTechLayer().getName(), boxes[0].xMin() + die.xMin(),
                                   boxes[0].yMin() + die.yMin(), boxes[0].xMax() + die.xMin(),
                                   boxes[0].yMax() + die.yMin()) if boxes else None
    return shapes


def edge_pins(report, where, shapes, die, tracks, min_pitch, dbu):
    south, north = pin_order()
    for side, names, edge in (("south", south, die.yMin()), ("north", north, die.yMax())):
        problems = []
        centres = []
        for name in names:
            if shapes.get(name) is None:
                problems.append(f"{name} missing or not one pin")
                continue
            layer, x_min, y_min, x_max, y_max = shapes[name]
            centre = (x_min + x_max) // 2
            if layer != "M5" or centre not in tracks:
                problems.append(f"{name} not on an M5 track")
            if (y_min if side == "south" else y_max) != edge:
                problems.append(f"{name} not on the {side} edge")
            centres.append(centre)
        steps = [b - a for a, b in zip(centres, centres[1:])]
        if steps and min(steps) < min_pitch:
            problems.append(f"pins out of order or closer than {min_pitch / dbu:.3f} um")
        report.check(f"{side} pins{where}", not problems, "; ".join(problems[:3]) or
                     f"{len(names)} pins on M5 in order, {min(steps) / dbu:.3f} um apart")
    extra = sorted(set(shapes) - set(south) - set(north) - {"VDD", "VSS"})
    report.check(f"other pins{where}", not extra,
                 ", ".join(extra[:5]) or "every signal port is on the south or north edge")


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def area(master):
    return master.getWidth() * master.getHeight()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_port(net, cache):
    start = net
    for _ in range(64):
        if net is None:
            break
        if net.getName() in cache:
            cache[start.getName()] = cache[net.getName()]
            return cache[net.getName()]
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                cache[start.getName()] = bterm.getName()
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            break
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB)", master):
            net = driver.findITerm("A").getNet()
        else:
            break
    return ""


def through_buffers(net):
    # Follow a net back through buffers to the net that feeds them
    for _ in range(32):
        driver = driver_of(net)
        if driver is None or not driver.getMaster().getName().startswith("BUF"):
            return net
        net = driver.findITerm("A").getNet()
        if net is None:
            return None
    return net


def receives_crossing(inst, clock, cache):
    pending = [inst.findITerm("D").getNet()]
    visited = set()
    while pending:
        if len(visited) > 4000:
            return True
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        driver = driver_of(net)
        if driver is None or driver.getMaster().isBlock():
            continue
        if driver.getMaster().getName().startswith("SDFH"):
            if clock_port(driver.findITerm("CLK").getNet(), cache) != clock:
                return True
            continue
        pending += [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()]
    return False


def damage(kind, db, block, chains):
    # Break the placed design in one way, for the check to find
    insts = {inst.getName(): inst for inst in block.getInsts()}
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
    first = macros[0]
    if kind == "macro_orient":
        first.setPlacementStatus("PLACED")
        first.setOrient("R180")
        first.setPlacementStatus("FIRM")
    elif kind == "macro_overlap":
        macros[1].setPlacementStatus("PLACED")
        macros[1].setLocation(*first.getLocation())
        macros[1].setPlacementStatus("FIRM")
    elif kind == "withdrawn_macro":
        lib = odb.dbLib.create(db, "withdrawn", db.getTech())
        master = odb.dbMaster.create(lib, "fakeram_256x128")
        master.setWidth(first.getMaster().getWidth())
        master.setHeight(first.getMaster().getHeight())
        master.setType("BLOCK")
        master.setFrozen()
        extra = odb.dbInst.create(block, master, "withdrawn_macro")
        extra.setLocation(block.getCoreArea().xMax() - master.getWidth(), block.getCoreArea().yMin())
        extra.setPlacementStatus("FIRM")
    elif kind == "halo":
        cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                    and inst.getMaster().getType() == "CORE")
        box = first.getBBox()
        cell.setLocation(box.xMax() + 100, box.yMin() + 1000)
    elif kind in ("pin_side", "pin_order"):
        die = block.getDieArea()
        moves = [("setup_valid", None)] if kind == "pin_side" else [("setup_data[0]", "setup_data[32]")]
        for name, other in moves:
            bpin = block.findBTerm(name).getBPins()[0]
            box = bpin.getBoxes()[0]
            layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if other is None:
                y1, y2 = die.yMax() - (y2 - y1), die.yMax()
            else:
                other_box = block.findBTerm(other).getBPins()[0].getBoxes()[0]
                x1, x2 = other_box.xMin(), other_box.xMax()
            odb.dbBox.destroy(box)
            odb.dbBox.create(bpin, layer, x1, y1, x2, y2)
    elif kind == "chain_clock":
        flop = insts[chains[0]["flops"][0]]
        flop.findITerm("CLK").connect(block.findBTerm("hclk").getNet())
    elif kind == "chain_break":
        flops = chains[3]["flops"]
        insts[flops[len(flops) // 2]].findITerm("SI").disconnect()
    elif kind == "signal_layer":
        block.setMaxRoutingLayer(9)
    elif kind == "supply":
        cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
        for iterm in cell.getITerms():
            if iterm.getSigType() == "POWER":
                iterm.disconnect()
    else:
        sys.exit(f"check_floorplan: no damage called {kind}")
    print(f"check_floorplan: damaged the design by {kind}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--usable", required=True)
    parser.add_argument("--withdrawn", required=True)
    parser.add_argument("--damage")
    parser.add_argument("--lef", help="abstract of the block, held to the same pin order")
    args = parser.parse_args()

    target_utilization = float(setting("FLOORPLAN_UTILIZATION"))
    target_aspect = float(setting("FLOORPLAN_ASPECT"))
    fixed_size = setting("FLOORPLAN_CORE_SIZE").split()
    macro_name = setting("MACRO_NAME")
    halo_um = float(setting("MACRO_HALO"))
    channel_um = float(setting("MACRO_PIN_CHANNEL"))
    pitch_tracks = int(setting("PIN_PITCH_TRACKS"))
    chain_count = int(setting("SCAN_CHAINS"))
    signal_layers = setting("SIGNAL_LAYERS").split("-")

    print(f"check_floorplan: reading {args.placed} and {args.floorplan}", flush=True)
    db = read_db(args.placed)
    block = db.getChip().getBlock()
    tech = db.getTech()
    start_block = read_db(args.floorplan).getChip().getBlock()
    usable = read_names(args.usable)
    withdrawn = read_names(args.withdrawn)
    chains = read_chains(args.chains)
    if len(chains) < 4:
        sys.exit(f"check_floorplan: {args.chains} holds {len(chains)} chains")
    if args.damage:
        damage(args.damage, db, block, chains)

    report = Report()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    halo = round(halo_um * dbu)
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Utilization and outline
    start_core = start_block.getCoreArea()
    start_cells = sum(area(i.getMaster()) for i in start_block.getInsts())
    start_utilization = 100.0 * start_cells / (start_core.dx() * start_core.dy())
    width, height = core.dx() / dbu, core.dy() / dbu
    if fixed_size:
        report.check("outline", abs(width - float(fixed_size[0])) < 0.06 and abs(height - float(fixed_size[1])) < 0.3,
                     f"core {width:.3f} x {height:.3f} um against the fixed {fixed_size[0]} x {fixed_size[1]}")
    else:
        report.check("starting utilization", abs(start_utilization - target_utilization) <= 0.5,
                     f"{start_utilization:.2f}% of the core before scan and repair, target {target_utilization}%")
        report.check("aspect", abs(width / height / target_aspect - 1) <= 0.01,
                     f"core {width:.3f} x {height:.3f} um, {width / height:.3f}:1, target {target_aspect}:1")
    report.check("same outline", corners(start_core) == corners(core) and corners(start_block.getDieArea()) == corners(die),
                 "placed core and die equal the floorplan's")
    placed_area = sum(area(i.getMaster()) for i in insts)
    print(f"check_floorplan: placed utilization {100.0 * placed_area / (core.dx() * core.dy()):.1f}% "
          f"with taps, scan and repair", flush=True)

    # Macro masters
    masters = sorted({inst.getMaster().getName() for inst in macros})
    banned = [name for name in masters if name in withdrawn or name not in usable]
    report.check("macro masters", not banned and masters == [macro_name] and len(macros) == 13,
                 f"{len(macros)} macros of {', '.join(masters)}; withdrawn or unlisted: {banned or 'none'}")

    # Macro orientation, status, grid and tracks
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    m4 = tech.findLayer("M4")
    m4_tracks = set(block.findTrackGrid(m4).getGridY())
    bad = []
    for inst in macros:
        box = inst.getBBox()
        problems = []
        if inst.getOrient() not in LEGAL_ORIENTS:
            problems.append(inst.getOrient())
        if not inst.isFixed():
            problems.append(inst.getPlacementStatus())
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("off the manufacturing grid")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append("outside the core")
        for iterm in inst.getITerms():
            if iterm.getSigType() in SUPPLY or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            if (pin.yMin() + pin.yMax()) // 2 not in m4_tracks:
                problems.append(f"pin {iterm.getMTerm().getName()} off the M4 tracks")
                break
        if problems:
            bad.append(f"{inst.getName()} ({', '.join(problems)})")
    report.check("macro placement", not bad,
                 "every macro R0 or MY, fixed, on grid, in the core, pins on M4 tracks" if not bad else "; ".join(bad))

    overlapping = [f"{a.getName()} and {b.getName()}" for n, a in enumerate(macros) for b in macros[n + 1:]
                   if overlaps(a.getBBox(), b.getBBox())]
    report.check("macro overlap", not overlapping, ", ".join(overlapping) or "no two macros overlap")

    # Macro rows
    def role(pattern):
        found = []
        for inst in macros:
            match = re.search(pattern, inst.getName())
            if match:
                found.append((int(match.group(1) or 0), inst))
        return [inst for _, inst in sorted(found, key=lambda entry: entry[0])]
    state = role(r"(?:^|[./])state(\d+)[./]")
    tail = role(r"(?:^|[./])tail(\d+)[./]") + role(r"(?:^|[./])meta()[./]")
    problems = []
    if len(state) != 8 or len(tail) != 5:
        problems.append(f"{len(state)} state and {len(tail)} tail and meta macros")
    else:
        for row, members in (("state", state), ("tail", tail)):
            lefts = [inst.getBBox().xMin() for inst in members]
            if lefts != sorted(lefts) or members[0].getBBox().xMin() - core.xMin() > halo:
                problems.append(f"{row} row not in order from the west edge")
            for position, inst in enumerate(members):
                if inst.getOrient() != ("MY" if position % 2 == 0 else "R0"):
                    problems.append(f"{inst.getName()} is {inst.getOrient()}")
            for left, right in zip(members[0:-1:2], members[1::2]):
                gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
                if abs(gap - channel_um) > 0.5:
                    problems.append(f"channel of {gap:.3f} um at {left.getName()}")
        if any(core.yMax() - inst.getBBox().yMax() > halo for inst in state):
            problems.append("state row off the north edge")
        if max(inst.getBBox().yMax() for inst in tail) > min(inst.getBBox().yMin() for inst in state):
            problems.append("tail row not below the state row")
    report.check("macro rows", not problems, "; ".join(problems) or
                 "state row on the north edge and tail row below it, in facing pairs from the west")

    # Keep-outs around the macros
    keepouts = [odb.Rect(b.xMin() - halo, b.yMin() - halo, b.xMax() + halo, b.yMax() + halo)
                for b in (inst.getBBox() for inst in macros)]
    intruders = []
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(inst.getName())
    rows = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), k) for k in keepouts)]
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    report.check("keep-outs", not intruders and not rows and not unplaced,
                 f"{len(intruders)} cells and {len(rows)} rows within {halo_um} um of a macro, "
                 f"{len(unplaced)} cells unplaced" + (f" ({', '.join((intruders + unplaced)[:3])})"
                                                      if intruders or unplaced else ""))

    # Pin sides and order, in the placed design and in the abstract
    m5 = tech.findLayer("M5")
    m5_tracks = set(block.findTrackGrid(m5).getGridX())
    min_pitch = pitch_tracks * m5.getPitch()
    edge_pins(report, "", port_shapes(block), die, m5_tracks, min_pitch, dbu)
    if args.lef:
        edge_pins(report, " in the abstract", abstract_shapes(db, args.lef, block.getName(), die),
                  die, m5_tracks, min_pitch, dbu)

    # Scan chains
    cache = {}
    instances = {inst.getName(): inst for inst in insts}
    scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
    listed = [name for chain in chains for name in chain["flops"]]
    plain = [inst.getName() for inst in insts if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    problems = []
    if len(chains) != chain_count:
        problems.append(f"{len(chains)} chains")
    if len(listed) != len(set(listed)) or set(listed) != scan_flops:
        problems.append(f"{len(set(listed))} flops listed, {len(scan_flops)} in the design")
    if plain:
        problems.append(f"{len(plain)} flops without scan ({plain[0]})")
    clk_lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == "clk"]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        problems.append(f"clk chains of {min(clk_lengths)} to {max(clk_lengths)} flops")
    report.check("scan flops", not problems, "; ".join(problems) or
                 f"{len(scan_flops)} flops in {len(chains)} chains of {', '.join(str(len(c['flops'])) for c in chains)}")

    for chain in chains:
        index = chain["index"]
        expected = "clk" if index < chain_count - 1 else "hclk"
        problems = []
        flops = [instances.get(name) for name in chain["flops"]]
        if chain["clock"] != expected or None in flops or not flops or len(flops) != chain["length"]:
            report.check(f"chain {index}", False, f"listed on {chain['clock']} with {len(flops)} flops, "
                         f"expected on {expected}, or names not in the design")
            continue
        mixed = [f.getName() for f in flops if clock_port(f.findITerm("CLK").getNet(), cache) != expected]
        if mixed:
            problems.append(f"{len(mixed)} flops not on {expected} ({mixed[0]})")
        previous = block.findBTerm(f"scan_in[{index}]").getNet()
        for flop in flops:
            feed = flop.findITerm("SI").getNet()
            if previous is None or feed is None or through_buffers(feed) != previous:
                problems.append(f"SI of {flop.getName()} not fed by the chain")
                break
            previous = flop.findITerm("QN").getNet()
        port_out = block.findBTerm(f"scan_out[{index}]").getNet()
        if port_out is None or previous is None or through_buffers(port_out) != previous:
            problems.append(f"scan_out[{index}] not driven by the last flop")
        if receives_crossing(flops[-1], expected, cache):
            problems.append(f"ends on {flops[-1].getName()}, which receives a crossing")
        report.check(f"chain {index}", not problems, "; ".join(problems) or
                     f"{len(flops)} flops on {expected} from scan_in[{index}] to scan_out[{index}]")

    # Routing layers
    names = [tech.findRoutingLayer(level).getName() for level in
             (block.getMinRoutingLayer(), block.getMaxRoutingLayer())]
    high = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                high += [bterm.getName() for box in bpin.getBoxes()
                         if box.getTechLayer().getRoutingLevel() > tech.findLayer(signal_layers[1]).getRoutingLevel()]
        if net.getWire() is not None or net.getSWires():
            high.append(net.getName())
    report.check("signal layers", names == signal_layers and not high,
                 f"signals on {names[0]} to {names[1]}, target {'-'.join(signal_layers)}; "
                 f"{len(high)} signal nets wired or pinned above it")

    top = {}
    for net_name in SUPPLY.values():
        net = block.findNet(net_name)
        layers = set()
        for swire in net.getSWires() if net else []:
            layers |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
        top[net_name] = layers
    report.check("supply layers", all({"M8", "M9"} <= layers for layers in top.values()),
                 "; ".join(f"{net} on {' '.join(sorted(layers))}" for net, layers in top.items()))

    # Supply pins
    loose = []
    for inst in insts:
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in SUPPLY and (iterm.getNet() is None or iterm.getNet().getName() != SUPPLY[kind]):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply pins", not loose, f"{len(loose)} supply pins off VDD and VSS"
                 + (f" ({', '.join(loose[:3])})" if loose else ""))

    unfed = []
    for inst in macros:
        box = inst.getBBox()
        for net_name in SUPPLY.values():
            vias = 0
            for swire in block.findNet(net_name).getSWires():
                for shape in swire.getWires():
                    via = shape.getBlockVia() if shape.isVia() else None
                    if via is not None and via.getBottomLayer().getName() == "M4" and overlaps(shape, box):
                        vias += 1
            if vias == 0:
                unfed.append(f"{inst.getName()} {net_name}")
    report.check("macro straps", not unfed, ", ".join(unfed) or "M5 straps reach the M4 supply pins of every macro")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed", flush=True)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
