#!/usr/bin/env python3
# ============================================================================
# count_cells.py : cell counts and threshold mix of a netlist
# ============================================================================

import argparse
import collections
import json
import re
import sys

VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path):
    text = open(path).read()
    masters = collections.Counter()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"count_cells.py: no instances in {path}")

    figures = collections.Counter()
    for master, number in masters.items():
        vt = next((v for suffix, v in VT_SUFFIX.items() if master.endswith(suffix)), None)
        if vt is None:
            figures["macros"] += number
            continue
        figures["cells"] += number
        figures[vt] += number
        if re.match(r"(DFF|SDF|DHL|DLL|ICG)", master):
            figures["sequential"] += number
        if master.startswith("TAPCELL") or master.startswith("FILLER"):
            figures["physical"] += number
    return figures, masters


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--max-slvt", type=float, default=0.25)
    parser.add_argument("--json")
    args = parser.parse_args()

    figures, masters = count(args.netlist)
    logic = figures["cells"] - figures["physical"]
    slvt_share = figures["SLVT"] / logic if logic else 0.0
    result = {
        "level": args.level,
        "cells": logic,
        "sequential": figures["sequential"],
        "macros": figures["macros"],
        "lvt": figures["LVT"],
        "rvt": figures["RVT"],
        "slvt": figures["SLVT"],
        "slvt_share": round(slvt_share, 4),
        "blocks": {m: n for m, n in masters.items() if not any(m.endswith(s) for s in VT_SUFFIX)},
    }
    print(f"{args.level}: {logic} cells, {figures['sequential']} sequential, {figures['macros']} macros and blocks, "
          f"SLVT {100 * slvt_share:.1f}%")
    if args.json:
        json.dump(result, open(args.json, "w"), indent=2)
    if slvt_share > args.max_slvt:
        sys.exit(f"count_cells.py: SLVT share {100 * slvt_share:.1f}% is over {100 * args.max_slvt:.0f}%")


if __name__ == "__main__":
    main()
