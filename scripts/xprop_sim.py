#!/usr/bin/env python3
"""Four-state reset simulation of a netlist"""

import argparse
import os
import re
import sys
import time

import sim_netlist

TAG = "xprop_sim"
CHECK = re.compile(r"^CHECK (\w+) (clk|hclk) samples (\d+) unknown (\d+) first_unknown (-?\d+) first_known (-?\d+)$")
READS = re.compile(r"^CHECK reads (\d+) bad (\d+)$")

# Outputs that the bench samples only under a qualifier, or only reports
QUALIFIED = {"wr_addr": "while wr_valid is high", "wr_data": "while wr_valid is high",
             "ahb_rdata": "in the data phase of a read"}
REPORTED = {"scan_out": "test output, carries chain flops in functional mode"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--testbench", default="tests/xprop_reset_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            failures.append(name)

    try:
        # Netlist and models
        print(f"{TAG}: reading {args.netlist}", flush=True)
        netlist = sim_netlist.Netlist(args.netlist)
        outputs = {name: width for name, (direction, width) in netlist.ports.items() if direction == "output"}
        print(f"{TAG}: {netlist.module}, {len(netlist.instances)} instances, outputs "
              f"{', '.join(f'{name}[{width}]' if width > 1 else name for name, width in outputs.items())}",
              flush=True)
        sim_netlist.check_ports(netlist, args.testbench)
        missing = sim_netlist.missing_models(netlist, args.model)
        if missing:
            raise sim_netlist.CannotRead(f"no model for {', '.join(missing[:5])}"
                                         + (f" and {len(missing) - 5} more cells" if len(missing) > 5 else ""))

        # Simulate
        lines = sim_netlist.run_icarus(TAG, "xprop_reset_tb", [args.testbench, args.netlist] + args.model,
                                       args.work, os.path.dirname(args.testbench) or ".", args.timeout,
                                       "xprop:")
    except sim_netlist.CannotRead as problem:
        print(f"FAIL {TAG}: {problem}", flush=True)
        sys.exit(1)

    # Outputs after reset
    results = {}
    reads = None
    for line in lines:
        match = CHECK.match(line)
        if match:
            results[match.group(1)] = match
        match = READS.match(line)
        if match:
            reads = (int(match.group(1)), int(match.group(2)))
    for name, width in outputs.items():
        result = results.get(name)
        if result is None:
            check(name, False, "the bench gives no result for this output")
            continue
        clock, samples, unknown, first_unknown, first_known = result.group(2), *map(int, result.group(3, 4, 5, 6))
        if name in REPORTED:
            print(f"INFO {name}: {REPORTED[name]}; unknown in {unknown} of {samples} samples", flush=True)
            continue
        qualifier = QUALIFIED.get(name, "after reset")
        if width > 1 and name not in QUALIFIED:
            check(name, False, f"{width}-bit output with no rule for when it must be known")
        elif samples == 0 and name in QUALIFIED and name != "ahb_rdata":
            print(f"INFO {name}: not sampled, since wr_valid stayed low", flush=True)
        elif samples == 0:
            check(name, False, "never sampled")
        elif unknown:
            check(name, False, f"unknown in {unknown} of {samples} samples {qualifier}, first at {clock} edge "
                               f"{first_unknown}")
        else:
            check(name, True, f"known in all {samples} samples {qualifier}, from {clock} edge {first_known}")

    # Register reads
    if reads is None:
        check("register reads", False, "the bench gave no read result")
    else:
        bad_lines = [line for line in lines if line.startswith("xprop: read ") and
                     not line.endswith("ahb_rdata 00000000, ahb_readyout 1")]
        detail = f"{reads[0]} reads, {reads[1]} not zero, unknown or not ready"
        if bad_lines:
            detail += f" (first: {bad_lines[0][len('xprop: read '):]})"
        check("register reads", reads[1] == 0 and reads[0] > 0, detail)

    unused = sorted(set(results) - set(outputs))
    if unused:
        check("bench outputs", False, f"the bench reports {', '.join(unused)}, which the netlist does not have")
    if not any(line.startswith("xprop: done") for line in lines):
        check("bench", False, "the simulation stopped before its end")

    verdict = "FAIL" if failures else "PASS"
    print(f"{TAG}: {verdict}, {len(failures)} finding{'' if len(failures) == 1 else 's'} on {args.netlist} in "
          f"{time.time() - start:.0f} s", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
