#!/usr/bin/env python3
"""Damaged netlist copies for the simulation checks"""

import argparse
import os
import re
import sys

import sim_netlist

TAG = "netlist_fault"
SAME_POLARITY = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def fail(message):
    sys.exit(f"{TAG}: {message}")


def connect(netlist, changes):
    # Rewrite one pin connection of each named instance
    text = netlist.text
    for name, pin, value in sorted(changes, key=lambda change: -netlist.instances[change[0]].start):
        instance = netlist.instances[name]
        statement = text[instance.start:instance.end]
        pattern = re.compile(rf"\.{pin}\s*\(\s*(?:\\\S+\s|[^()])*?\s*\)", re.S)
        if len(pattern.findall(statement)) != 1:
            fail(f"cannot find pin {pin} of {name} once in its statement")
        statement = pattern.sub(lambda match: f".{pin}({value})", statement)
        text = text[:instance.start] + statement + text[instance.end:]
    return text


def break_scan_link(netlist, chains_path, chain_index, position):
    try:
        chains = sim_netlist.read_chains(chains_path)
    except sim_netlist.CannotRead as problem:
        fail(str(problem))
    if chain_index >= len(chains):
        fail(f"{chains_path} has {len(chains)} chains, no chain {chain_index}")
    flops = [sim_netlist.name_from_database(name) for name in chains[chain_index]["flops"]]
    position = position or len(flops) // 2
    if not 2 <= position <= len(flops):
        fail(f"chain {chain_index} has {len(flops)} flops, so position {position} cannot be broken")
    skipped, broken = flops[position - 2], flops[position - 1]
    for name in (skipped, broken):
        if name not in netlist.instances or "SI" not in netlist.instances[name].pins:
            fail(f"{name} of chain {chain_index} is not a scan flop of {netlist.path}")

    # Feed the flop from the net ahead of its predecessor, so that the chain skips one flop
    source = netlist.instances[skipped].pins["SI"]
    print(f"{TAG}: chain {chain_index}, SI of {broken} (position {position}) moved from "
          f"{netlist.instances[broken].pins['SI'].strip()} to {source.strip()}, so {skipped} drops out",
          flush=True)
    return connect(netlist, [(broken, "SI", source)])


def tie_reset(netlist, register, reset_port, model_paths):
    outputs = sim_netlist.module_outputs(model_paths)
    if register not in netlist.instances:
        fail(f"no instance {register} in {netlist.path}")
    drivers = {}
    loads = {}
    for instance in netlist.instances.values():
        if instance.master not in outputs:
            fail(f"no model gives the pins of {instance.master}")
        for pin, connection in instance.pins.items():
            key = sim_netlist.net_key(connection)
            if pin in outputs[instance.master]:
                drivers[key] = (instance, pin)
            else:
                loads.setdefault(key, []).append((instance, pin))

    # Nets of the reset through buffers and inverters, with their polarity
    reset_nets = {reset_port: True}
    pending = [reset_port]
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            same = SAME_POLARITY.match(instance.master)
            if not (same or INVERTING.match(instance.master)):
                continue
            for output in outputs[instance.master]:
                key = sim_netlist.net_key(instance.pins.get(output, ""))
                if key and key not in reset_nets:
                    reset_nets[key] = reset_nets[net] if same else not reset_nets[net]
                    pending.append(key)
    print(f"{TAG}: {reset_port} reaches {len(reset_nets)} nets through buffers and inverters", flush=True)

    # Tie the reset inputs of the logic that feeds this register alone
    flop = netlist.instances[register]
    if "D" not in flop.pins:
        fail(f"{register} has no D pin")
    changes = []
    frontier = [sim_netlist.net_key(flop.pins["D"])]
    seen = set()
    for depth in range(4):
        next_frontier = []
        for net in frontier:
            if net in seen or net in reset_nets or net not in drivers:
                continue
            seen.add(net)
            instance, _ = drivers[net]
            if STORAGE.match(instance.master) or len(loads.get(net, [])) != 1:
                continue
            for pin, connection in instance.pins.items():
                if pin in outputs[instance.master]:
                    continue
                key = sim_netlist.net_key(connection)
                if key in reset_nets:
                    level = "1'b1" if reset_nets[key] else "1'b0"
                    changes.append((instance.name, pin, level))
                    print(f"{TAG}: {pin} of {instance.name} ({instance.master}) tied to {level}, "
                          f"where it took {reset_port} for {register}", flush=True)
                else:
                    next_frontier.append(key)
        if changes:
            break
        frontier = next_frontier
    if not changes:
        fail(f"no reset term of {register} found within four gates of its D pin")
    return connect(netlist, changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    scan = faults.add_parser("scan-link")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--chain", type=int, default=3)
    scan.add_argument("--position", type=int, default=0, help="1-based flop position, middle if 0")
    reset = faults.add_parser("reset")
    reset.add_argument("--register", required=True)
    reset.add_argument("--reset-port", required=True)
    reset.add_argument("--model", action="append", required=True)
    args = parser.parse_args()

    try:
        netlist = sim_netlist.Netlist(args.netlist)
    except sim_netlist.CannotRead as problem:
        fail(str(problem))
    if args.fault == "scan-link":
        text = break_scan_link(netlist, args.chains, args.chain, args.position)
    else:
        text = tie_reset(netlist, args.register, args.reset_port, args.model)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"{TAG}: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
