#!/usr/bin/env python3
# ============================================================================
# lockup_clocks.py : lockup latches clocked from their launching branch, and
#                    the scan gates in front of the blocks' scan inputs
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from scan_def import Netlist, read_directions  # noqa: E402

FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")


def fail(message):
    sys.exit(f"lockup_clocks.py: {message}")


# A latch holds its bit for half a period only when it opens on the falling
# edge of the clock that launched the bit. The launching element is found
# back from the latch's D through buffers and inverters. For a partition's
# scan output it is the partition, whose clock pin stands for its branch.
def launching_clock(netlist, net, blocks, clock_pin):
    for _ in range(50):
        found = netlist.driver(net)
        if found is None:
            return None, f"net {net} has no driver"
        name, pin = found
        if name == "port":
            return None, f"D comes from the port {pin}"
        master, pins = netlist.instances[name]
        if master in blocks:
            clock = pins.get(clock_pin)
            if not clock:
                return None, f"{name} has no net on {clock_pin}"
            return (name, clock_pin, clock), ""
        if FLOP.match(master):
            if not pins.get("CLK"):
                return None, f"{name} has no net on CLK"
            return (name, "CLK", pins["CLK"]), ""
        if re.match(r"(BUF|HB|INV)", master) and pins.get("A"):
            net = pins["A"]
            continue
        return None, f"D comes from {name} ({master}, pin {pin})"
    return None, f"no launching element within 50 cells of {net}"


# The top's layout constraints leave out the setup of the path into each
# partition's scan input at the functional clock, because a gate passes it
# only while scan_en is 1. The input must therefore come from an AND gate
# whose other input is the enable port through buffers alone.
def enable_source(netlist, net):
    for _ in range(50):
        found = netlist.driver(net)
        if found is None:
            return f"net {net} has no driver"
        name, pin = found
        if name == "port":
            return pin
        master, pins = netlist.instances[name]
        if re.match(r"(BUF|HB)", master) and pins.get("A"):
            net = pins["A"]
            continue
        return f"{name} ({master})"
    return f"no port within 50 cells of {net}"


def gate_of(netlist, block_name, pin, enable):
    net = netlist.instances[block_name][1].get(pin)
    if not net:
        return False, "not connected"
    found = netlist.driver(net)
    if found is None or found[0] == "port":
        return False, f"comes from {found[1] if found else 'no driver'}, not from a gate"
    name, _ = found
    master, pins = netlist.instances[name]
    if not master.startswith("AND2"):
        return False, f"comes from {name} ({master}), not from an AND gate"
    sources = [enable_source(netlist, pins[input_pin]) for input_pin in ("A", "B") if pins.get(input_pin)]
    if enable not in sources:
        return False, f"gate {name} takes {' and '.join(sources)}, not {enable}"
    return True, f"gate {name} with {enable}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell, memory and block")
    parser.add_argument("--lockup", required=True, help="master of the lockup latches")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--clock-pin", default="clk", help="clock pin of the hardened blocks")
    parser.add_argument("--at-least", type=int, required=True, help="lockup latches the level must have")
    parser.add_argument("--gated-pin", help="scan input bus of the hardened blocks that a gate must feed")
    parser.add_argument("--enable", default="scan_en", help="port that opens those gates")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.lef))
    latches = sorted(name for name, (master, _) in netlist.instances.items() if master == args.lockup)

    failures = []

    def report(passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    report(len(latches) >= args.at_least,
           f"count {netlist.name}: {len(latches)} lockup latches, at least {args.at_least}")

    # Two nets are one branch when one driver drives both.
    for name in latches:
        pins = netlist.instances[name][1]
        if not pins.get("D") or not pins.get("CLK"):
            report(False, f"latch {name}: D or CLK is not connected")
            continue
        launch, reason = launching_clock(netlist, pins["D"], set(args.block), args.clock_pin)
        if launch is None:
            report(False, f"latch {name}: {reason}")
            continue
        source, source_pin, source_clock = launch
        latch_driver = netlist.driver(pins["CLK"])
        source_driver = netlist.driver(source_clock)
        if latch_driver is None or source_driver is None:
            report(False, f"latch {name}: a clock net has no driver")
            continue
        same = latch_driver == source_driver
        report(same, f"latch {name}: launched by {source}/{source_pin} on {source_clock}, "
               f"clocked from {pins['CLK']}" + ("" if same else " (another branch)"))

    if args.gated_pin:
        gated = 0
        for name, (master, pins) in sorted(netlist.instances.items()):
            if master not in args.block:
                continue
            for pin in sorted(pins):
                if not re.fullmatch(re.escape(args.gated_pin) + r"(\[\d+\])?", pin) or pins[pin] is None:
                    continue
                if f"{pin}[0]" in pins:
                    continue
                gated += 1
                passed, text = gate_of(netlist, name, pin, args.enable)
                report(passed, f"gate {name}/{pin}: {text}")
        report(gated > 0, f"count {netlist.name}: {gated} block inputs {args.gated_pin} checked for a gate")

    if failures:
        fail(f"{len(failures)} check(s) fail")
    print(f"lockup_clocks.py: {netlist.name} passes")


if __name__ == "__main__":
    main()
