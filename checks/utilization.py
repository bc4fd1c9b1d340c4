#!/usr/bin/env python3
# ============================================================================
# utilization.py : final utilization of one level from its DEF
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    sys.exit(f"utilization.py: {message}")


# ----------------------------------------------------------------------------
# LEF and settings
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": None}
            elif words[0] == "CLASS" and kind == "MACRO" and name:
                masters[name]["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and name and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = kind = None
    return masters, sites


def read_setting(path, key):
    for line in open(path):
        found = re.match(rf"^\s*set\s+{key}\s+(\S+)", line)
        if found:
            return float(found.group(1))
    fail(f"{path} sets no {key}")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    scale = None
    die = None
    rows = []
    components = []
    section = None
    record = ""
    for line in open(path):
        if section is None:
            found = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                scale = float(found.group(1))
            found = re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                die = [int(value) for value in found.groups()]
            found = re.match(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", line)
            if found:
                rows.append(found.groups())
            if re.match(r"^COMPONENTS\s+\d+", line):
                section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            break
        record += line
        if ";" not in line:
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not found:
            fail(f"unparsed component record: {record.strip()[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
        components.append((found.group(1), found.group(2), place.groups() if place else None))
        record = ""
    if scale is None:
        fail(f"{path} has no UNITS line")
    if die is None:
        fail(f"{path} has no rectangular DIEAREA")
    if not rows:
        fail(f"{path} has no rows")
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    return scale, [value / scale for value in die], rows, components


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Final utilization of one level from its DEF.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="partition settings with the planned utilization")
    parser.add_argument("--outline", required=True, help="settings of this level with its core margin")
    parser.add_argument("--margin-key", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, whose area is not the level's")
    parser.add_argument("--least", action="store_true",
                        help="also hold the level to the planned figure from below")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    scale, die, rows, components = read_def(args.def_file)
    planned = read_setting(args.plan, "core_utilization")
    ceiling = read_setting(args.plan, "placed_utilization_max")

    # The core is the die less the level's margin, as the floorplan sets it.
    margin = read_setting(args.outline, args.margin_key)
    die_x0, die_y0, die_x1, die_y1 = die
    x0, y0, x1, y1 = die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"no LEF site {site}")
        left, bottom = int(x) / scale, int(y) / scale
        right = left + int(count_x) * (int(step_x) / scale or sites[site][0])
        top = bottom + int(count_y) * sites[site][1]
        if left < x0 - 1e-6 or bottom < y0 - 1e-6 or right > x1 + 1e-6 or top > y1 + 1e-6:
            fail(f"a row at ({left:.3f}, {bottom:.3f}) leaves the core of margin {margin} um")
    core = (x1 - x0) * (y1 - y0)

    cells = memories = blocks = 0.0
    count = 0
    for name, master, place in components:
        lef = masters.get(master)
        if lef is None or lef["size"] is None:
            fail(f"no LEF size for {master} of {name}")
        if place is None:
            fail(f"{name} is not placed")
        area = lef["size"][0] * lef["size"][1]
        if master in args.blocks:
            blocks += area
        elif lef["class"] == "BLOCK":
            memories += area
        elif not PHYSICAL.match(master):
            cells += area
            count += 1
    if count == 0:
        fail(f"no standard cells in {args.def_file}")

    # A hardened block takes its footprint out of the level's own area.
    free = core - blocks
    share = 100.0 * (cells + memories) / free
    print(f"{args.level}: core {x1 - x0:.3f} x {y1 - y0:.3f} um, {free:.1f} um2 free of blocks, "
          f"{count} cells {cells:.1f} um2, memories {memories:.1f} um2")
    low = 100.0 * planned - 2.0
    high = 100.0 * ceiling
    passed = share <= high and (share >= low or not args.least)
    if args.least:
        allowed = f"planned {100 * planned:.0f}%, allowed {low:.0f} to {high:.0f}%"
    else:
        allowed = f"at most {high:.0f}%"
    print(f"{'PASS' if passed else 'FAIL'} utilization {args.level}: {share:.1f}%, {allowed}")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
