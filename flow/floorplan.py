#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, macro and pin placement Tcl from queries
# ============================================================================

import argparse
import json
import math
import re
import sys

X_GRID = 0.432
Y_GRID = 4.32
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 2.16

# Flops that the scan swap replaces, with the area of their scan twin
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """Return the `set NAME VALUE` lines of a Tcl settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def read_lef_macros(paths):
    """Size, class and pin edge of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            edges = set()
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                    x0, y0, x1, y1 = map(float, rect)
                    if x0 <= 0.001:
                        edges.add("left")
                    elif x1 >= width - 0.001:
                        edges.add("right")
                    elif y0 <= 0.001:
                        edges.add("bottom")
                    elif y1 >= height - 0.001:
                        edges.add("top")
            macros[name] = {"width": width, "height": height,
                            "class": kind.group(1) if kind else "CORE",
                            "pin_edges": sorted(edges)}
    return macros


def read_netlist(path):
    """Instances (master, name) and ports (name, direction, width) of the top module."""
    text = open(path).read()
    instances = []
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(5), match.group(1), width))
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances, ports


# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def facing(macro, side):
    """Orientation that puts the macro's pin edge towards `side`, without 90-degree turns."""
    edges = macro["pin_edges"]
    if edges == ["left"]:
        return "R0" if side == "left" else "MY"
    if edges == ["right"]:
        return "MY" if side == "left" else "R0"
    if edges == ["bottom"]:
        return "R0" if side == "bottom" else "MX"
    if edges == ["top"]:
        return "MX" if side == "bottom" else "R0"
    sys.exit(f"floorplan.py: macro pins on edges {edges} are not handled")


def check_overlaps(placements, cells, halo, die):
    """Stop on macros that overlap, with their halos, or leave the die."""
    boxes = []
    for name, master, x, y, _ in placements:
        size = cells[master]
        box = (x, y, x + size["width"], y + size["height"])
        if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > die[0] + 1e-6 or box[3] > die[1] + 1e-6:
            sys.exit(f"floorplan.py: {name} leaves the die")
        for other, other_box in boxes:
            if (box[0] < other_box[2] + halo and other_box[0] < box[2] + halo and
                    box[1] < other_box[3] + halo and other_box[1] < box[3] + halo):
                sys.exit(f"floorplan.py: {name} and {other} overlap within the halo")
        boxes.append((name, box))


def cell_area(instances, cells):
    """Standard-cell area with each flop counted at its scan twin's size."""
    area = 0.0
    for master, _ in instances:
        if master not in cells or cells[master]["class"] == "BLOCK":
            continue
        base, _, suffix = master.partition("_ASAP7")
        twin = SCAN_TWIN.get(base)
        if twin:
            master = f"{twin}_ASAP7{suffix}"
        area += cells[master]["width"] * cells[master]["height"]
    return area


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def partition_plan(instances, cells, part, top):
    macros = [(m, n) for m, n in instances if cells.get(m, {}).get("class") == "BLOCK"]
    macro_area = sum(cells[m]["width"] * cells[m]["height"] for m, _ in macros)
    logic_area = cell_area(instances, cells) + float(part["hold_buffer_area"])
    core_area = (logic_area + macro_area) / float(part["core_utilization"])

    # Width follows from the top: four partitions side by side over the strip
    # must give the die its aspect ratio.
    margin = float(part["core_margin"])
    aspect = float(top["die_aspect"])
    strip = float(top["strip_height"])
    channel = float(top["partition_channel"])
    edge = float(top["die_margin"])
    count = int(top["partition_count"])

    def ratio_error(core_width):
        part_width = core_width + 2 * margin
        part_height = core_area / core_width + 2 * margin
        die_width = count * part_width + (count - 1) * channel + 2 * edge
        die_height = strip + part_height + edge
        return die_width - aspect * die_height

    low, high = 20.0, 2000.0
    for _ in range(100):
        middle = (low + high) / 2
        if ratio_error(middle) > 0:
            high = middle
        else:
            low = middle
    core_width = snap_up(low + 2 * margin, X_GRID) - 2 * margin
    core_height = snap_up(core_area / core_width + 2 * margin, Y_GRID) - 2 * margin
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin

    halo = float(part["macro_halo"])
    gap = float(part["macro_gap"])
    placements = []
    left_x = margin
    right_x = die_width - margin
    top_y = die_height - margin

    # Key and value memories down the west edge
    west = sorted(n for m, n in macros if m == "fakeram_256x128")
    y = top_y
    for name in west:
        master = next(m for m, n in macros if n == name)
        size = cells[master]
        y = snap_down(y - size["height"], MACRO_Y_GRID)
        placements.append((name, master, left_x, y, facing(size, "right")))
        y -= gap

    # Key-gradient banks down the east edge
    east = sorted(n for m, n in macros if m == "fakeram7_64x256")
    y = top_y
    for name in east:
        master = next(m for m, n in macros if n == name)
        size = cells[master]
        x = snap_down(right_x - size["width"], MACRO_X_GRID)
        y = snap_down(y - size["height"], MACRO_Y_GRID)
        placements.append((name, master, x, y, facing(size, "left")))
        y -= gap

    # Partial files in one row near the south edge, centred
    files = sorted(n for m, n in macros if m == "fakeregfile_64x64")
    if files:
        size = cells["fakeregfile_64x64"]
        file_gap = float(part["file_gap"])
        row_width = len(files) * size["width"] + (len(files) - 1) * file_gap
        x = snap_down(die_width / 2 - row_width / 2, MACRO_X_GRID)
        y = snap_up(margin + float(part["file_row_offset"]), MACRO_Y_GRID)
        for name in files:
            placements.append((name, "fakeregfile_64x64", x, y, facing(size, "left")))
            x = snap_up(x + size["width"] + file_gap, MACRO_X_GRID)

    placed = {n for n, *_ in placements}
    missing = [n for m, n in macros if n not in placed]
    if missing:
        sys.exit(f"floorplan.py: no place for macros {missing}")

    check_overlaps(placements, cells, halo, (die_width, die_height))

    figures = {
        "level": "sbu_part",
        "die": [die_width, die_height],
        "core": [margin, margin, die_width - margin, die_height - margin],
        "logic_area": logic_area,
        "macro_area": macro_area,
        "utilization": (logic_area + macro_area) / (core_width * core_height),
        "macro_halo": halo,
        "routing_obstructions": [[layer, [0.0, 0.0, die_width, float(part["pin_edge_clearance"])]]
                                 for layer in part["pin_edge_layers"]],
    }
    return figures, placements


def partition_pins(part, figures):
    lines = []
    width = figures["die"][0]
    clock = part["clock_pin"]
    layer = part["pin_layers_ver"][0]
    lines.append(f"place_pin -pin_name {clock} -layer {layer} "
                 f"-location {{{snap_down(width / 2, 0.048) + 0.012:.3f} {float(part['pin_length']) / 2:.3f}}} "
                 f"-pin_size {{0.024 {part['pin_length']}}}")

    # Each chain's ports stand at the foot of its stripe of the core, where
    # the stitching starts and ends the chain.
    chains = int(part["scan_chains"])
    left, _, right, _ = figures["core"]
    step = (right - left) / chains
    for chain in range(chains):
        lines.append(f"set_io_pin_constraint -region bottom:{left + chain * step:.3f}-{left + (chain + 1) * step:.3f} "
                     f"-pin_names {{scan_in[{chain}] scan_out[{chain}]}}")

    excluded = [side for side in ("left", "right", "top") if side not in part["pin_sides"]]
    exclude = " ".join(f"-exclude {side}:*" for side in excluded)
    # Pins three tracks apart leave the top's wires room to reach them. Each
    # pin runs the depth of the pin band, and the floorplan keeps the M5
    # straps' columns ($pin_exclusions) free of pins.
    lines.append(f"set_pin_length -ver_length {part['pin_length']}")
    lines.append(f"place_pins -hor_layers {{{' '.join(part['pin_layers_hor'])}}} "
                 f"-ver_layers {{{' '.join(part['pin_layers_ver'])}}} {exclude} {{*}}$pin_exclusions "
                 f"-min_distance {part['pin_min_tracks']} -min_distance_in_tracks")
    return lines


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def top_plan(instances, cells, top):
    blocks = sorted(n for m, n in instances if m == "sbu_part")
    count = int(top["partition_count"])
    if len(blocks) != count:
        sys.exit(f"floorplan.py: expected {count} partitions, found {len(blocks)}")
    part = cells["sbu_part"]
    channel = float(top["partition_channel"])
    edge = float(top["die_margin"])
    aspect = float(top["die_aspect"])

    die_width = snap_up(count * part["width"] + (count - 1) * channel + 2 * edge, X_GRID)
    # The partitions' row sits on the grid step that brings the die nearest
    # the aspect ratio, but never so low that the strip loses its memories.
    least_y = snap_up(float(top["strip_height_min"]), Y_GRID)
    part_y = max(round((die_width / aspect - part["height"] - edge) / Y_GRID) * Y_GRID, least_y)
    die_height = part_y + part["height"] + edge
    strip_top = part_y
    placements = []

    # Partitions side by side, flush with the north margin
    x = edge
    for name in blocks:
        x = snap_up(x, X_GRID)
        placements.append((name, "sbu_part", x, part_y, "R0"))
        x += part["width"] + channel

    gap = float(top["macro_gap"])
    macros = {n: m for m, n in instances if cells.get(m, {}).get("class") == "BLOCK" and m != "sbu_part"}

    # Row and output-gradient memories at the west end, then one column with
    # the coordinate memory under the lse file
    x = edge
    for name in sorted(n for n, m in macros.items() if m == "fakeram_256x128"):
        size = cells[macros[name]]
        x = snap_up(x, MACRO_X_GRID)
        placements.append((name, macros[name], x, snap_up(edge, MACRO_Y_GRID), facing(size, "right")))
        x += size["width"] + gap
    column = sorted((n for n, m in macros.items() if m in ("fakeram_256x64", "fakeregfile_64x64")),
                    key=lambda n: -cells[macros[n]]["height"])
    x = snap_up(x, MACRO_X_GRID)
    y = edge
    for name in column:
        size = cells[macros[name]]
        y = snap_up(y, MACRO_Y_GRID)
        placements.append((name, macros[name], x, y, facing(size, "right")))
        y += size["height"] + gap

    # Query-gradient accumulators in one row at the east end
    east = sorted(n for n, m in macros.items() if m == "fakeram7_64x256")
    bank_gap = float(top["bank_gap"])
    x = die_width - edge
    for name in reversed(east):
        size = cells[macros[name]]
        x = snap_down(x - size["width"], MACRO_X_GRID)
        placements.append((name, macros[name], x, snap_up(edge, MACRO_Y_GRID), facing(size, "left")))
        x -= bank_gap

    placed = {n for n, *_ in placements}
    missing = [n for n in macros if n not in placed]
    if missing:
        sys.exit(f"floorplan.py: no place for macros {missing}")
    for name, master, x, y, _ in placements:
        if master != "sbu_part" and y + cells[master]["height"] > strip_top - float(top["macro_halo"]):
            sys.exit(f"floorplan.py: {name} does not fit the strip below the partitions")

    check_overlaps(placements, cells, float(top["macro_halo"]), (die_width, die_height))

    # The channels between partitions take no cells from global placement,
    # so that the logic of the strip stays below them and their tracks stay
    # free. The blockages are soft because the channels' rows hold taps.
    blocks = sorted((x, x + part["width"]) for _, m, x, _, _ in placements if m == "sbu_part")
    channels = [[left[1], strip_top, right[0], die_height - edge] for left, right in zip(blocks, blocks[1:])]

    # Below M6 the top routes only in the band along each partition's south
    # edge, where its pins are.
    keep = float(top["partition_pin_band"])
    obstructions = [[layer, [x, part_y + keep, x + part["width"], part_y + part["height"]]]
                    for _, m, x, _, _ in placements if m == "sbu_part"
                    for layer in top["partition_obstruction_layers"]]

    figures = {
        "level": "sbu",
        "die": [die_width, die_height],
        "core": [edge, edge, die_width - edge, die_height - edge],
        "strip_height": strip_top,
        "partition_channel": channel,
        "macro_halo": float(top["macro_halo"]),
        "placement_blockages": channels,
        "routing_obstructions": obstructions,
    }
    return figures, placements


def top_pins(ports, top, figures, placements, cells):
    sides = top["pin_sides"]
    rules = list(zip(sides[0::2], sides[1::2]))
    groups = {"left": [], "right": [], "bottom": [], "top": []}
    scan_widths = {}
    for name, _, width in ports:
        side = next((s for pattern, s in rules if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if side is None:
            sys.exit(f"floorplan.py: port {name} matches no pin side")
        if name == top["clock_pin"]:
            continue
        if name in ("scan_in", "scan_out"):
            scan_widths[name] = width
            continue
        groups[side].append(f"{name}[*]" if width > 1 else name)

    die_width, die_height = figures["die"]
    edge = figures["core"][0]
    strip = figures["strip_height"]
    lines = []
    # Stream pins stay beside the strip, where their logic and memories stand.
    regions = {"left": f"left:{edge:.3f}-{strip:.3f}",
               "right": f"right:{edge:.3f}-{strip:.3f}",
               "bottom": f"bottom:{edge + 4:.3f}-{die_width - edge:.3f}"}
    for side, names in groups.items():
        if names:
            lines.append(f"set_io_pin_constraint -region {regions[side]} -pin_names {{{' '.join(names)}}}")

    # Chain c enters partition c / 8 and leaves through the top's registers
    # below it, so both of its pins stand under that partition.
    segments = int(top["scan_partition_chains"])
    blocks = [(x, cells[m]["width"]) for _, m, x, _, _ in placements if m == "sbu_part"]
    for index, (x, width) in enumerate(blocks):
        names = [f"{port}[{chain}]" for port in sorted(scan_widths)
                 for chain in range(index * segments, (index + 1) * segments)
                 if chain < scan_widths[port]]
        lines.append(f"set_io_pin_constraint -region bottom:{x:.3f}-{x + width:.3f} "
                     f"-pin_names {{{' '.join(names)}}}")
    # place_pin takes the pin's middle, so the pin stands inside the die.
    layer = top["pin_layers_ver"][0]
    lines.append(f"place_pin -pin_name {top['clock_pin']} -layer {layer} "
                 f"-location {{{edge + 0.012:.3f} 0.096}} -pin_size {{0.024 0.192}}")
    lines.append(f"place_pins -hor_layers {{{' '.join(top['pin_layers_hor'])}}} "
                 f"-ver_layers {{{' '.join(top['pin_layers_ver'])}}}")
    return lines


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_pins(path, figures, pin_lines):
    rule = "# " + "=" * 76
    out = [rule, f"# {path.split('/')[-1]} : pins of {figures['level']}, generated by flow/floorplan.py", rule, ""]
    open(path, "w").write("\n".join(out + pin_lines) + "\n")


def write_tcl(path, figures, placements, settings):
    die_width, die_height = figures["die"]
    x0, y0, x1, y1 = figures["core"]
    out = []
    rule = "# " + "=" * 76
    out += [rule, f"# {path.split('/')[-1]} : floorplan of {figures['level']}, generated by flow/floorplan.py", rule, ""]
    out.append(f"initialize_floorplan -site {settings['site_name']} "
               f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
               f"-core_area {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")
    out.append("")
    out.append("set block [ord::get_db_block]")
    for name, master, x, y, orient in placements:
        out.append(f"set inst [$block findInst {{{name}}}]")
        out.append(f"$inst setOrient {orient}")
        out.append(f"$inst setLocation [ord::microns_to_dbu {x:.3f}] [ord::microns_to_dbu {y:.3f}]")
        out.append("$inst setPlacementStatus FIRM")
    for box in figures.get("placement_blockages", []):
        corners = " ".join(f"[ord::microns_to_dbu {value:.3f}]" for value in box)
        out.append(f"[odb::dbBlockage_create $block {corners}] setSoft")
    if figures.get("routing_obstructions"):
        out.append("set tech [[ord::get_db] getTech]")
    for layer, box in figures.get("routing_obstructions", []):
        corners = " ".join(f"[ord::microns_to_dbu {value:.3f}]" for value in box)
        out.append(f"odb::dbObstruction_create $block [$tech findLayer {layer}] {corners}")
    open(path, "w").write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan Tcl of one level.")
    parser.add_argument("--level", required=True, choices=["sbu_part", "sbu"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--part-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pins-tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = read_lef_macros(args.lef)
    instances, ports = read_netlist(args.netlist)
    part = read_settings(args.part_settings)
    top = read_settings(args.top_settings)
    unknown = sorted({m for m, _ in instances if m not in cells})
    if unknown:
        sys.exit(f"floorplan.py: no LEF for {unknown[:5]}")

    if args.level == "sbu_part":
        figures, placements = partition_plan(instances, cells, part, top)
        pin_lines = partition_pins(part, figures)
        settings = part
    else:
        figures, placements = top_plan(instances, cells, top)
        pin_lines = top_pins(ports, top, figures, placements, cells)
        settings = top
    figures["macros"] = [{"name": n, "master": m, "x": x, "y": y, "orient": o} for n, m, x, y, o in placements]
    write_tcl(args.tcl, figures, placements, settings)
    write_pins(args.pins_tcl, figures, pin_lines)
    json.dump(figures, open(args.json, "w"), indent=2)
    print(f"floorplan.py: {figures['level']} die {figures['die'][0]:.3f} x {figures['die'][1]:.3f} um")


if __name__ == "__main__":
    main()
