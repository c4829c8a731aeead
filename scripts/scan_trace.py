#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHAINS = 8
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTERS = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
SCAN_FLOPS = re.compile(r"^sky130_fd_sc_hd__s(e)?df[a-z]+_\d+$")


def fail(text):
    print(f"SCAN FAIL: {text}")
    return 1


def trace(design, chain):
    """Members of one chain from scan_in to scan_out, and whether it inverts, or a reason."""
    port = f"scan_out[{chain}]"
    if port not in design.ports:
        return None, False, f"no port {port}"
    bit = design.ports[port][1]
    members, inverted, seen = [], False, set()
    while True:
        driver = design.driver(bit)
        if driver is None:
            count = len(design.drivers.get(bit, []))
            return None, False, f"chain {chain}: net {design.net_name(bit)} has {count} drivers, {len(members)} flops from scan_out"
        cell, pin = driver
        if cell == "port":
            if pin != f"scan_in[{chain}]":
                return None, False, f"chain {chain} starts at port {pin}"
            if not members:
                return None, False, f"chain {chain} holds no flops"
            members.reverse()
            return members, inverted, None
        if cell.name in seen:
            return None, False, f"chain {chain} loops at {cell.name}"
        seen.add(cell.name)
        if BUFFERS.match(cell.master) or INVERTERS.match(cell.master):
            inverted ^= bool(INVERTERS.match(cell.master))
            bit = cell.net("A")
        elif SCAN_FLOPS.match(cell.master) and pin in ("Q", "Q_N"):
            if "CLK" not in cell.directions:
                return None, False, f"chain {chain}: {cell.name} ({cell.master}) is not a rising-edge flop"
            if "SCD" not in cell.pins:
                return None, False, f"chain {chain} is cut at {cell.name}, whose scan input is open"
            members.append(cell.name)
            inverted ^= pin == "Q_N"
            bit = cell.net("SCD")
        else:
            return None, False, f"chain {chain} is cut at {cell.name} ({cell.master}, pin {pin})"
        if bit is None:
            return None, False, f"chain {chain}: {cell.name} has an open input"


def read_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise netlist.NetlistError(f"{path}:{number}: not a chain line: {line.rstrip()}")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\[", "[").replace("\\]", "]"))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain list written by the stitching step")
    parser.add_argument("--plusargs", help="file for the testbench arguments")
    args = parser.parse_args()

    try:
        design = netlist.load(args.netlist)
        report = read_report(args.report) if args.report else None
    except (netlist.NetlistError, OSError) as error:
        return fail(str(error))
    if report is not None and sorted(report) != list(range(CHAINS)):
        return fail(f"the chain report lists chains {sorted(report)}")

    # TRACE FROM EACH SCAN OUTPUT
    misses = 0
    lengths, inversions = [], []
    for chain in range(CHAINS):
        members, inverted, reason = trace(design, chain)
        if reason:
            misses += fail(reason)
        else:
            print(f"scan_chain {chain} length {len(members)} inverted {int(inverted)} first {members[0]} last {members[-1]}")
        if report is not None:
            expected = report[chain]
            if members is not None and members != expected:
                position = next((k for k, (a, b) in enumerate(zip(members, expected)) if a != b), min(len(members), len(expected)))
                misses += fail(f"chain {chain} has {len(members)} flops, the report {len(expected)}, first difference at position {position}")
            lengths.append(len(expected))
            inversions.append(int(inverted) if members is not None else 0)
        elif members is not None:
            lengths.append(len(members))
            inversions.append(int(inverted))

    # TESTBENCH ARGUMENTS
    # With a report the bench expects the lengths stitched, so a damaged netlist still reaches simulation.
    if args.plusargs and len(lengths) == CHAINS:
        with open(args.plusargs, "w") as out:
            for chain in range(CHAINS):
                out.write(f"+length{chain}={lengths[chain]} +invert{chain}={inversions[chain]}\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
