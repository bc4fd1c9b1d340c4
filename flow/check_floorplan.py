#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan targets
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import read_lef_macros, read_settings  # noqa: E402

TURNED = {"R90", "R270", "MXR90", "MYR90"}
SIDE_OF_EDGE = {
    # Pin edge of the master in R0, and where it lies after each orientation
    "left": {"R0": "left", "MY": "right", "MX": "left", "R180": "right"},
    "right": {"R0": "right", "MY": "left", "MX": "right", "R180": "left"},
    "bottom": {"R0": "bottom", "MY": "bottom", "MX": "top", "R180": "top"},
    "top": {"R0": "top", "MY": "top", "MX": "bottom", "R180": "bottom"},
}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    missing = [name for name, found in (("UNITS", units), ("DIEAREA", die), ("COMPONENTS", components),
                                         ("PINS", pins)) if not found]
    if missing:
        sys.exit(f"check_floorplan.py: {path} has no {', '.join(missing)} section")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "components": [], "pins": []}

    for record in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"].append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else None,
        })

    for record in pins.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        body = match.group(2)
        if "+ SPECIAL" in body or re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        box = None
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = [(int(layer.group(2)) + x) / scale, (int(layer.group(3)) + y) / scale,
                   (int(layer.group(4)) + x) / scale, (int(layer.group(5)) + y) / scale]
        design["pins"].append({
            "name": match.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "box": box,
        })
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<14} {detail}")
        if not passed:
            self.failures += 1


def macro_boxes(design, cells):
    boxes = []
    for component in design["components"]:
        master = cells.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in TURNED:
            width, height = height, width
        boxes.append((component, (component["x"], component["y"], component["x"] + width,
                                  component["y"] + height)))
    return boxes


def check_orientation(report, design, cells):
    boxes = macro_boxes(design, cells)
    if not boxes:
        report.result("orientation", False, "no macros in the DEF")
        return
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for component, (x0, y0, x1, y1) in boxes:
        name, orient = component["name"], component["orient"]
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            report.result("orientation", False, f"{name} is not placed")
            continue
        if orient in TURNED:
            report.result("orientation", False, f"{name} is turned by 90 degrees ({orient})")
            continue
        edges = cells[component["master"]]["pin_edges"]
        if len(edges) != 1:
            report.result("orientation", True, f"{name} {orient}")
            continue
        pin_side = SIDE_OF_EDGE[edges[0]][orient]
        # The pin edge must not face the nearest die edge.
        gaps = {"left": x0 - die_x0, "right": die_x1 - x1, "bottom": y0 - die_y0, "top": die_y1 - y1}
        nearest = min(gaps, key=gaps.get)
        report.result("orientation", pin_side != nearest,
                      f"{name} {orient}, pins on its {pin_side} side, nearest die edge {nearest}")


def check_keepouts(report, design, cells, halo):
    boxes = macro_boxes(design, cells)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    worst = None
    for index, (component, box) in enumerate(boxes):
        if box[0] < die_x0 or box[1] < die_y0 or box[2] > die_x1 or box[3] > die_y1:
            report.result("keepout", False, f"{component['name']} leaves the die")
        for other, other_box in boxes[index + 1:]:
            gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
            gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
            gap = max(gap_x, gap_y)
            if worst is None or gap < worst[0]:
                worst = (gap, component["name"], other["name"])
    if worst is None:
        report.result("keepout", False, "fewer than two macros")
        return
    report.result("keepout", worst[0] >= halo - 1e-6,
                  f"closest macros {worst[1]} and {worst[2]} are {worst[0]:.3f} um apart (halo {halo} um)")


def check_utilization(report, design, cells, part):
    x0, y0, x1, y1 = design["die"]
    margin = float(part["core_margin"])
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    placed = 0.0
    standard = 0
    for component in design["components"]:
        master = cells.get(component["master"])
        if master is None:
            report.result("utilization", False, f"no LEF for {component['master']}")
            return
        if master["class"] != "BLOCK":
            standard += 1
        placed += master["width"] * master["height"]
    if standard == 0:
        report.result("utilization", False, "no standard cells in the DEF")
        return
    share = placed / core_area
    low = float(part["core_utilization"]) - 0.02
    high = float(part["placed_utilization_max"])
    report.result("utilization", low <= share <= high,
                  f"{100 * share:.1f}% of the core, allowed {100 * low:.0f} to {100 * high:.0f}%")


def pin_rules(level, settings):
    if level == "sbu_part":
        return [("*", settings["pin_sides"][0])]
    sides = settings["pin_sides"]
    return list(zip(sides[0::2], sides[1::2]))


def check_pins(report, design, level, settings):
    if not design["pins"]:
        report.result("pins", False, "no signal pins in the DEF")
        return
    x0, y0, x1, y1 = design["die"]
    rules = pin_rules(level, settings)
    wrong = []
    for pin in design["pins"]:
        if pin["box"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        base = pin["name"].split("[")[0]
        side = next((s for pattern, s in rules if re.fullmatch(pattern.replace("*", ".*"), base)), None)
        # A pin's side is the die edge that its shape comes nearest.
        left, bottom, right, top = pin["box"]
        position = {"left": abs(left - x0), "right": abs(x1 - right),
                    "bottom": abs(bottom - y0), "top": abs(y1 - top)}
        actual = min(position, key=position.get)
        if side != actual:
            wrong.append(f"{pin['name']} on {actual}, wanted {side}")
    report.result("pins", not wrong,
                  f"{len(design['pins'])} pins on their sides" if not wrong else "; ".join(wrong[:5]))

    clock = next((p for p in design["pins"] if p["name"] == settings["clock_pin"]), None)
    if clock is None or clock["box"] is None:
        report.result("clock pin", False, f"no placed pin {settings['clock_pin']}")
        return
    width = x1 - x0
    on_south = clock["box"][1] == y0
    if level == "sbu_part":
        offset = abs(clock["x"] - (x0 + x1) / 2)
        report.result("clock pin", on_south and offset <= 0.01 * width,
                      f"{clock['x']:.3f} um on the south edge, {offset:.3f} um from its middle")
    else:
        report.result("clock pin", on_south and clock["x"] - x0 <= 0.01 * width,
                      f"{clock['x']:.3f} um from the southwest corner on the south edge")


def check_layers(report, design, level, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    low, high = settings["routing_layers"].split("-")
    report.result("layers", high == top_layer,
                  f"flow routes {low} to {high}, the specification allows up to {top_layer}")
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[1]
        report.result("layers", LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top_layer),
                      f"{key.replace('_', ' ')} end at {highest}")
    allowed = LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1]
    high_pins = [p["name"] for p in design["pins"] if p["layer"] not in allowed]
    report.result("pin layers", not high_pins,
                  f"every pin on {allowed[0]} to {top_layer}" if not high_pins else
                  f"{len(high_pins)} pins above {top_layer}, such as {high_pins[0]}")


def check_top_outline(report, design, cells, top):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    target = float(top["die_aspect"])
    report.result("aspect", abs(aspect - target) <= 0.01 * target,
                  f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {aspect:.3f} against {target}")

    blocks = sorted((box for component, box in macro_boxes(design, cells)
                     if component["master"] == "sbu_part"), key=lambda box: box[0])
    if len(blocks) != int(top["partition_count"]):
        report.result("channels", False, f"{len(blocks)} partitions placed")
        return
    channels = [right[0] - left[2] for left, right in zip(blocks, blocks[1:])]
    limit = float(top["channel_max"])
    report.result("channels", all(0 < c <= limit for c in channels),
                  f"channels {', '.join(f'{c:.3f}' for c in channels)} um, at most {limit} um")
    strip = min(box[1] for box in blocks) - y0
    report.result("strip", strip >= float(top["strip_height_min"]),
                  f"strip below the partitions {strip:.3f} um, at least {top['strip_height_min']} um")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan targets.")
    parser.add_argument("--level", required=True, choices=["sbu_part", "sbu"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--checks", default="utilization,keepout,pins,orientation,layers,outline")
    args = parser.parse_args()

    cells = read_lef_macros(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    top = read_settings(args.top_settings)
    limits = tomllib.load(open(args.limits, "rb"))
    checks = set(args.checks.split(","))
    report = Report()

    if "utilization" in checks and args.level == "sbu_part":
        check_utilization(report, design, cells, settings)
    if "keepout" in checks:
        check_keepouts(report, design, cells, float(settings["macro_halo"]))
    if "pins" in checks:
        check_pins(report, design, args.level, settings)
    if "orientation" in checks:
        check_orientation(report, design, cells)
    if "layers" in checks:
        check_layers(report, design, args.level, settings, limits)
    if "outline" in checks and args.level == "sbu":
        check_top_outline(report, design, cells, top)

    if report.failures:
        print(f"check_floorplan.py: {args.level} FAILS {report.failures} check(s)")
        sys.exit(1)
    print(f"check_floorplan.py: {args.level} passes")


if __name__ == "__main__":
    main()
