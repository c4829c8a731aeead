#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

MINIMUM_PCT = 90.0
FLOPS = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]+_\d+$")
CLOCK_GATES = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)_\d+$")


def clock_source(design, bit, cache, depth=0):
    """Clock gates between a net and its source, and the source (a port or a cell master)."""
    if bit in cache:
        return cache[bit]
    driver = design.driver(bit)
    if depth > 100:
        result = (0, "a clock path deeper than 100 cells")
    elif driver is None:
        result = (0, "undriven clock" if bit not in design.drivers else "clock with several drivers")
    elif driver[0] == "port":
        result = (0, f"port {driver[1]}")
    else:
        cell, pin = driver
        gate = bool(CLOCK_GATES.match(cell.master)) and pin == "GCLK"
        upstream = cell.net("CLK") if gate else cell.net("A") if BUFFERS.match(cell.master) else None
        if upstream is None:
            result = (0, cell.master)
        else:
            gates, source = clock_source(design, upstream, cache, depth + 1)
            result = (gates + gate, source)
    cache[bit] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized or placed netlist with the kit cells")
    parser.add_argument("--top", help="top module, if the netlist has several")
    parser.add_argument("--list", action="store_true", help="print every flop outside the clock gates")
    args = parser.parse_args()

    try:
        design = netlist.load(args.netlist, args.top)
    except (netlist.NetlistError, OSError) as error:
        print(f"GATED FAIL: {error}")
        return 1

    # CLOCK PATH OF EVERY FLOP
    cache = {}
    levels = collections.Counter()
    ungated_sources = collections.Counter()
    ungated = []
    for cell in design.cells:
        if not FLOPS.match(cell.master):
            continue
        clock = cell.net("CLK") if "CLK" in cell.pins else cell.net("CLK_N")
        if clock is None:
            gates, source = 0, "no clock pin"
        else:
            gates, source = clock_source(design, clock, cache)
        levels[gates] += 1
        if gates == 0:
            ungated_sources[source] += 1
            ungated.append(cell.name)

    flops = sum(levels.values())
    if flops == 0:
        print(f"GATED FAIL: no flip-flops in {args.netlist}")
        return 1
    gated = flops - levels[0]
    share = 100.0 * gated / flops
    print(f"flops {flops} gated {gated} ungated {levels[0]}")
    print("gate_levels " + " ".join(f"{level}:{levels[level]}" for level in sorted(levels)))
    print("ungated_sources " + (", ".join(f"{source} {count}" for source, count in ungated_sources.most_common()) or "none"))
    if args.list:
        for name in sorted(ungated):
            print(f"ungated {name}")
    print(f"gated_flop_share_pct {share:.1f}")
    if share < MINIMUM_PCT:
        print(f"GATED FAIL: {share:.1f}% of flops behind clock gates, at least {MINIMUM_PCT:.0f}% required")
        return 1
    print("GATED PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
