#!/usr/bin/env python3
# ============================================================================
# trim_abstract.py : join partition abstracts and clear their pins
# ============================================================================
#
# The partition's view for the top joins two abstracts of the routed
# partition: the detailed one, with exact shapes in the band along the pin
# edge, for the layers that the top meets there, and the grown one for the
# rest. It then
#   - closes the given layers over the whole band, since the top reaches the
#     pins from outside the partition and needs no gap between its shapes;
#   - makes each pin as long as the partition's own wire that runs on from it
#     along its track, read from the partition's DEF, because the abstract
#     writes that wire as an obstruction with no net, against which the top's
#     wire, joined to the pin, would seem to end;
#   - clears the obstructions beside each pin and around its end, within the
#     layer's line-end keep-out, except where the DEF has metal of another
#     net there. The abstract merges neighbouring wires and the gaps between
#     them into one obstruction, so without this the pin would abut a filled
#     gap.

import argparse
import re
import sys

NM = 1000  # nanometres per micrometre; every length below is in nm


def um(value):
    return int(round(float(value) * NM))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Each signal pin's name and rectangles, with the place of each RECT line
def pin_shapes(text):
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        offset = match.start(2)
        for line in body.splitlines(keepends=True):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) < 6 or layer is None:
                    sys.exit(f"trim_abstract.py: cannot read pin line '{line.strip()}'")
                rect = (layer, *(um(w) for w in words[1:5]))
                pins.append((match.group(1), rect, offset, offset + len(line)))
            offset += len(line)
    return pins


def size(text, path):
    match = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not match:
        sys.exit(f"trim_abstract.py: no SIZE in {path}")
    return um(match.group(1)), um(match.group(2))


def obstructions(text, path):
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit(f"trim_abstract.py: no OBS in {path}")
    end = text.index("\n  END\n", start)
    rects = []
    layer = None
    for line in text[start:end].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if len(words) < 6 or layer is None:
                sys.exit(f"trim_abstract.py: cannot read '{line.strip()}' in {path}")
            rects.append((layer, *(um(w) for w in words[1:5])))
    return start, end, rects


# Width of each routing layer and the shapes of each via, from the technology
# LEF
def technology(path):
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH (\S+) ;", match.group(2), re.M)
        if width and re.search(r"TYPE ROUTING", match.group(2)):
            widths[match.group(1)] = um(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        vias[match.group(1)] = via_rects(match.group(2))
    return widths, vias


def via_rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(um(w) for w in words[1:5])))
    return shapes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        sys.exit(f"trim_abstract.py: no {section} in the DEF")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


# A DEF via's shapes: given as rectangles, or by a via rule
def def_via(words):
    shapes = []
    if "VIARULE" in words:
        need = ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")
        if any(key not in words for key in need) or "OFFSET" in words or "ORIGIN" in words:
            sys.exit(f"trim_abstract.py: cannot read via {words[1]}")
        cut_x, cut_y = map(int, words[words.index("CUTSIZE") + 1:][:2])
        bottom, _, top = words[words.index("LAYERS") + 1:][:3]
        space_x, space_y = map(int, words[words.index("CUTSPACING") + 1:][:2])
        ex0, ey0, ex1, ey1 = map(int, words[words.index("ENCLOSURE") + 1:][:4])
        rows, cols = (1, 1)
        if "ROWCOL" in words:
            rows, cols = map(int, words[words.index("ROWCOL") + 1:][:2])
        half_x = (cols * cut_x + (cols - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        shapes.append((bottom, -half_x - ex0, -half_y - ey0, half_x + ex0, half_y + ey0))
        shapes.append((top, -half_x - ex1, -half_y - ey1, half_x + ex1, half_y + ey1))
        return shapes
    for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
        x0, y0, x1, y1 = map(int, match.groups()[1:])
        shapes.append((match.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


# Every rectangle of one layer below a height, by net, from the routed DEF.
# Routed wires are read with their layer's width and half-width line ends,
# or the extension that a point gives; special wires with their own width.
def def_shapes(text, layer, below, widths, tech_vias):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != NM:
        sys.exit(f"trim_abstract.py: the DEF must count {NM} units to the micrometre")
    vias = dict(tech_vias)
    for statement in statements(text, "VIAS"):
        words = statement.split()
        vias[words[1]] = def_via(words)

    pin_nets = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        if "NET" in words:
            pin_nets[words[1]] = words[words.index("NET") + 1]

    shapes = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in statements(text, section):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            net = words[1]
            found = shapes.setdefault(net, [])
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", " ".join(words))[1:]:
                wire(part.split(), layer, below, widths, vias, special, found)
    return pin_nets, shapes


def wire(words, layer, below, widths, vias, special, found):
    if not words:
        return
    wire_layer = words[0]
    index = 1
    width = widths.get(wire_layer, 0)
    if special:
        if index >= len(words) or not words[index].lstrip("-").isdigit():
            sys.exit(f"trim_abstract.py: special wire without width: {' '.join(words[:8])}")
        width = int(words[index])
        index += 1
    points = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            last = (x, y)
            points.append((x, y, extension))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            values = [int(v) for v in words[index + 1:close] if v != "("]
            if len(values) != 4:
                sys.exit(f"trim_abstract.py: cannot read RECT in {' '.join(words[:12])}")
            if wire_layer == layer and last:
                x0, y0, x1, y1 = values
                add(found, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1), below)
            index = close + 1
        elif word in ("+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "MASK", "VIRTUAL"):
            index += 2 if word in ("SHAPE", "STYLE", "TAPERRULE", "MASK") else 1
        elif word in vias:
            for via_layer, x0, y0, x1, y1 in vias[word]:
                if via_layer == layer and last:
                    add(found, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1), below)
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]$\\/-]*", word) and word.upper() not in ("NEW",):
            sys.exit(f"trim_abstract.py: unknown via or keyword {word} in the DEF")
        else:
            index += 1
    if wire_layer != layer:
        return
    half = width // 2
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        ea = half if ea is None or special else ea
        eb = half if eb is None or special else eb
        if xa == xb:
            low, high = sorted((ya, yb))
            e_low, e_high = (ea, eb) if ya <= yb else (eb, ea)
            add(found, (xa - half, low - e_low, xa + half, high + e_high), below)
        else:
            low, high = sorted((xa, xb))
            e_low, e_high = (ea, eb) if xa <= xb else (eb, ea)
            add(found, (low - e_low, ya - half, high + e_high, ya + half), below)


def add(found, rect, below):
    if rect[1] < below:
        found.append(rect)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# The rectangle less a box, as up to four rectangles
def subtract(rect, box):
    layer, x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx0 >= x1 or bx1 <= x0 or by0 >= y1 or by1 <= y0:
        return [rect]
    parts = []
    if y0 < by0:
        parts.append((layer, x0, y0, x1, by0))
    if y1 > by1:
        parts.append((layer, x0, by1, x1, y1))
    low, high = max(y0, by0), min(y1, by1)
    if x0 < bx0:
        parts.append((layer, x0, low, bx0, high))
    if x1 > bx1:
        parts.append((layer, bx1, low, x1, high))
    return parts


# How far the net's own metal runs on from the pin along the pin's track
def stub_top(pin, own):
    _, x0, y0, x1, y1 = pin
    top = y1
    grown = True
    while grown:
        grown = False
        for sx0, sy0, sx1, sy1 in own:
            if sx0 < x1 and x0 < sx1 and sy0 <= top and sy1 > top and sx0 <= x0 and sx1 >= x1:
                top = sy1
                grown = True
    return top


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Join two LEF abstracts of one block and clear its pins.")
    parser.add_argument("detail", help="abstract with the shapes at the edge, for the detail layers")
    parser.add_argument("--coarse", required=True, help="abstract with grown shapes, for the other layers")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--detail-layers", nargs="+", required=True)
    parser.add_argument("--closed-layers", nargs="*", default=[],
                        help="detail layers closed over the whole edge band")
    parser.add_argument("--band", type=float, required=True,
                        help="depth of the edge band with exact shapes, um")
    parser.add_argument("--end-keepout", nargs=2, type=float, metavar=("ALONG", "BESIDE"), required=True,
                        help="line-end keep-out of the pins' layer, along the wire and beside it, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.detail).read()
    pins = pin_shapes(text)
    if not pins:
        sys.exit(f"trim_abstract.py: no signal pins in {args.detail}")
    layers = {rect[0] for _, rect, _, _ in pins}
    if len(layers) != 1:
        sys.exit(f"trim_abstract.py: pins on {sorted(layers)}, expected one layer")
    pin_layer = layers.pop()
    width, _ = size(text, args.detail)
    band = um(args.band)
    along, beside = (um(v) for v in args.end_keepout)
    start, end, detail = obstructions(text, args.detail)
    _, _, coarse = obstructions(open(args.coarse).read(), args.coarse)
    if any(layer not in args.detail_layers for layer in args.closed_layers):
        sys.exit("trim_abstract.py: a closed layer must be a detail layer")
    if pin_layer in args.closed_layers:
        sys.exit("trim_abstract.py: the pins' layer cannot be closed")

    widths, tech_vias = technology(args.tech_lef)
    pin_nets, metal = def_shapes(open(args.def_file).read(), pin_layer, band + along, widths, tech_vias)

    # Detailed shapes on the detail layers, one closed rectangle over the band
    # on the closed layers, grown shapes on the rest
    rects = []
    for rect in detail:
        if rect[0] not in args.detail_layers:
            continue
        if rect[0] in args.closed_layers and rect[4] <= band:
            continue
        rects.append(rect)
    rects += [(layer, 0, 0, width, band) for layer in args.closed_layers]
    rects += [r for r in coarse if r[0] not in args.detail_layers]

    # Each pin runs on along its net's own wire, up to the band
    grown = []
    for name, pin, _, _ in pins:
        net = pin_nets.get(name)
        if net is None or net not in metal:
            sys.exit(f"trim_abstract.py: pin {name} has no net in the DEF")
        top = min(stub_top(pin, metal[net]), band)
        grown.append((pin[0], pin[1], pin[2], pin[3], max(pin[4], top), net))

    # Obstructions on the pins' layer are cleared over each pin and beside it,
    # and around its end, except where another net's metal lies
    others = [(net, rect) for net, shapes in metal.items() for rect in shapes]
    opened = 0
    for layer, x0, y0, x1, y1, net in grown:
        box = (x0 - beside, y0, x1 + beside, y1 + along)
        kept = []
        for rect in rects:
            if rect[0] != pin_layer or not overlaps(rect[1:], box):
                kept.append(rect)
                continue
            opened += 1
            kept += subtract(rect, box)
            for other, shape in others:
                if other != net and overlaps(shape, box) and overlaps(shape, rect[1:]):
                    kept.append((layer, max(shape[0], rect[1], box[0]), max(shape[1], rect[2], box[1]),
                                 min(shape[2], rect[3], box[2]), min(shape[3], rect[4], box[3])))
        rects = kept

    out = ["", "  OBS"]
    layer = None
    for rect in sorted(rects, key=lambda r: r[0]):
        if rect[0] != layer:
            layer = rect[0]
            out.append(f"    LAYER {layer} ;")
        out.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*(v / NM for v in rect[1:])))

    # The pins' lines are rewritten from the end, so earlier places hold.
    head = text[:start]
    longer = 0
    for (_, pin, first, last), new in reversed(list(zip(pins, grown))):
        if new[:5] != pin:
            longer += 1
            line = head[first:last]
            indent = line[:len(line) - len(line.lstrip())]
            head = head[:first] + indent + "RECT  {:g} {:g} {:g} {:g} ;\n".format(
                *(v / NM for v in new[1:5])) + head[last:]
    open(args.out, "w").write(head + "\n".join(out) + text[end:])
    print(f"trim_abstract.py: {len(rects)} obstructions, {longer} of {len(pins)} pins run on along their "
          f"wires, {opened} obstructions cleared around pins, {len(args.closed_layers)} layers closed "
          f"over {args.band:g} um")


if __name__ == "__main__":
    main()
