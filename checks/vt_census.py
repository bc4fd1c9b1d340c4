#!/usr/bin/env python3
# ============================================================================
# vt_census.py : threshold mix of the final netlists
# ============================================================================

import argparse
import collections
import re
import sys

VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    sys.exit(f"vt_census.py: {message}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def masters_of(path, top):
    masters = collections.Counter()
    modules = []
    inside = False
    for line in open(path):
        found = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
        if found:
            modules.append(found.group(1))
            inside = found.group(1) == top
            continue
        if re.match(r"^\s*endmodule\b", line):
            inside = False
            continue
        found = INSTANCE.match(line)
        if inside and found and found.group(1) not in KEYWORDS:
            masters[found.group(1)] += 1
    if top not in modules:
        fail(f"{path} has no module {top}")
    # The netlists are flat, so a second module would hide its cells.
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    if not masters:
        fail(f"no instances in {path}")
    return masters


def census(masters, blocks):
    figures = collections.Counter()
    for master, number in masters.items():
        if PHYSICAL.match(master):
            figures["physical"] += number
            continue
        vt = next((v for suffix, v in VT_SUFFIX.items() if master.endswith(suffix)), None)
        if vt:
            figures[vt] += number
            figures["cells"] += number
        elif master in blocks:
            figures["blocks"] += number
        else:
            fail(f"cell {master} has no threshold suffix and is no listed memory or block")
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Threshold mix of the final netlists.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "NETLIST"))
    parser.add_argument("--blocks", nargs="+", required=True, help="memories and hardened blocks")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    failures = 0
    figures_of = {}
    instances_of = {}
    print(f"{'level':<12} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7}  netlist")
    for name, path in args.level:
        masters = masters_of(path, name)
        figures = census(masters, set(args.blocks))
        if figures["cells"] == 0:
            fail(f"{name} has no standard cells")
        figures_of[name] = figures
        instances_of[name] = masters
        shares = {vt: 100.0 * figures[vt] / figures["cells"] for vt in ("LVT", "RVT", "SLVT")}
        print(f"{name:<12} {figures['cells']:>8} {shares['LVT']:>6.1f}% {shares['RVT']:>6.1f}% "
              f"{shares['SLVT']:>6.1f}%  {path}")

    # The unit as a whole counts each hardened block once per instance.
    total = collections.Counter()
    for name, figures in figures_of.items():
        copies = 1
        for other, masters in instances_of.items():
            if other != name and masters.get(name):
                copies = masters[name]
        for vt in ("LVT", "RVT", "SLVT", "cells"):
            total[vt] += copies * figures[vt]
    if len(figures_of) > 1:
        shares = {vt: 100.0 * total[vt] / total["cells"] for vt in ("LVT", "RVT", "SLVT")}
        print(f"{'unit':<12} {total['cells']:>8} {shares['LVT']:>6.1f}% {shares['RVT']:>6.1f}% "
              f"{shares['SLVT']:>6.1f}%  every level, each block counted per instance")
        figures_of["unit"] = total

    for name, figures in figures_of.items():
        share = 100.0 * figures["SLVT"] / figures["cells"]
        passed = share <= args.max_slvt_pct
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} slvt {name}: {share:.1f}% of {figures['cells']} cells, "
              f"at most {args.max_slvt_pct:g}%")

    if failures:
        fail(f"{failures} level(s) over the SLVT limit")
    print("vt_census.py: every level within the SLVT limit")


if __name__ == "__main__":
    main()
