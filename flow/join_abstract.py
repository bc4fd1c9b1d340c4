#!/usr/bin/env python3
# ============================================================================
# join_abstract.py : join the partition's two abstracts into its view
# ============================================================================
#
# The detailed abstract gives the exact shapes in the band along the pin
# edge, for the layers that the top meets there, and the grown one gives the
# rest. The given layers are closed over the whole band, since the top
# reaches the pins from outside the partition and needs no gap there.
#
# The routing obstructions of the block keep the design-rule width that its
# database gives them, which the abstract writer leaves out.
#
# A pin's own wires and vias lie on the pin, and the abstract writes them as
# obstructions. Such an obstruction inside a pin is dropped, as the pin holds
# its metal already. Any other obstruction on the pins' layer within the
# line-end keep-out beside a pin, or touching it, stops the script: the
# floorplan keeps other nets out of that space, and the top's wire, which
# ends on the pin, would meet it there.

import argparse
import re
import sys

NM = 1000  # nanometres per micrometre; every length below is in nm


def um(value):
    return int(round(float(value) * NM))


def fail(message):
    sys.exit(f"join_abstract.py: {message}")


def rects_of(body, where):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if len(words) < 6 or layer is None:
                fail(f"cannot read '{line.strip()}' in {where}")
            rects.append((layer, *(um(w) for w in words[1:5])))
    return rects


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def signal_pins(text, path):
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for rect in rects_of(body, path):
            pins.append((match.group(1), rect))
    if not pins:
        fail(f"no signal pins in {path}")
    return pins


def size(text, path):
    match = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not match:
        fail(f"no SIZE in {path}")
    return um(match.group(1)), um(match.group(2))


def obstructions(text, path):
    start = text.find("\n  OBS\n")
    if start < 0:
        fail(f"no OBS in {path}")
    end = text.index("\n  END\n", start)
    return start, end, rects_of(text[start:end], path)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# Routing obstructions with a design-rule width, by layer and width, in nm
def rule_width_blockages(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not section:
        fail(f"no UNITS or BLOCKAGES in {path}")
    scale = NM / int(units.group(1))
    blockages = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or "DESIGNRULEWIDTH" not in words:
            continue
        match = re.fullmatch(r"- LAYER (\S+) \+ DESIGNRULEWIDTH (\d+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             " ".join(words))
        if not match:
            fail(f"cannot read blockage '{' '.join(words)}' in {path}")
        layer, width, *box = match.groups()
        blockages.append((layer, round(int(width) * scale), *(round(int(v) * scale) for v in box)))
    return blockages


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def common(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def meets(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# The two strips beside a pin where the layer's line-end keep-out looks for
# other metal, from one keep-out length below the pin's end to one past it
def keepout_strips(pin, along, beside):
    x0, y0, x1, y1 = pin
    return [(x0 - beside, y0 - along, x0, y1 + along), (x1, y0 - along, x1 + beside, y1 + along)]


def main():
    parser = argparse.ArgumentParser(description="Join two LEF abstracts of one block into its view.")
    parser.add_argument("detail", help="abstract with the exact shapes at the edge, for the detail layers")
    parser.add_argument("--coarse", required=True, help="abstract with grown shapes, for the other layers")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the block's DEF, for the design-rule width of its obstructions")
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
    pins = signal_pins(text, args.detail)
    layers = {rect[0] for _, rect in pins}
    if len(layers) != 1:
        fail(f"pins on {sorted(layers)}, expected one layer")
    pin_layer = layers.pop()
    if any(layer not in args.detail_layers for layer in args.closed_layers):
        fail("a closed layer must be a detail layer")
    if pin_layer in args.closed_layers:
        fail("the pins' layer cannot be closed")
    width, _ = size(text, args.detail)
    band = um(args.band)
    along, beside = (um(v) for v in args.end_keepout)
    start, end, detail = obstructions(text, args.detail)
    _, _, coarse = obstructions(open(args.coarse).read(), args.coarse)

    # Exact shapes on the detail layers, one closed rectangle over the band on
    # the closed layers, grown shapes on the rest
    rects = []
    for rect in detail:
        if rect[0] not in args.detail_layers:
            continue
        if rect[0] in args.closed_layers and rect[4] <= band:
            continue
        rects.append(rect)
    rects += [(layer, 0, 0, width, band) for layer in args.closed_layers]
    rects += [r for r in coarse if r[0] not in args.detail_layers]

    # Each pin's own metal goes; anything else near a pin stops the join.
    pin_boxes = [rect[1:] for _, rect in pins]
    kept = []
    dropped = 0
    for rect in rects:
        if rect[0] == pin_layer and any(inside(rect[1:], pin) for pin in pin_boxes):
            dropped += 1
        else:
            kept.append(rect)
    near = []
    for name, (_, *pin) in pins:
        strips = keepout_strips(pin, along, beside)
        for rect in kept:
            if rect[0] != pin_layer:
                continue
            if meets(rect[1:], pin) or any(overlaps(rect[1:], strip) for strip in strips):
                near.append(f"{name} at {pin[0] / NM:g} {pin[1] / NM:g}: "
                            f"{' '.join(f'{v / NM:g}' for v in rect[1:])}")
    if near:
        fail(f"{len(near)} obstructions on {pin_layer} touch a pin or lie in its line-end keep-out, "
             f"first: " + "; ".join(near[:5]))

    # An obstruction that the block's rule-width obstructions cover takes
    # their width. They never overlap, so their areas add.
    blockages = rule_width_blockages(args.def_file)
    ruled = {}
    for rect in kept:
        widths = set()
        covered = 0
        for layer, rule_width, *box in blockages:
            if layer == rect[0] and overlaps(box, rect[1:]):
                widths.add(rule_width)
                covered += area(common(box, rect[1:]))
        if widths and covered == area(rect[1:]) and len(widths) == 1:
            ruled[rect] = widths.pop()
    out = ["", "  OBS"]
    group = None
    for rect in sorted(kept, key=lambda r: (r[0], ruled.get(r, 0))):
        if (rect[0], ruled.get(rect)) != group:
            group = (rect[0], ruled.get(rect))
            width = f" DESIGNRULEWIDTH {group[1] / NM:g}" if group[1] else ""
            out.append(f"    LAYER {rect[0]}{width} ;")
        out.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*(v / NM for v in rect[1:])))
    open(args.out, "w").write(text[:start] + "\n".join(out) + text[end:])
    print(f"join_abstract.py: {len(pins)} pins on {pin_layer}, {len(kept)} obstructions, {dropped} inside pins "
          f"dropped, none in a pin's keep-out, {len(ruled)} of {len(blockages)} rule-width obstructions "
          f"kept as such, {len(args.closed_layers)} layers closed over {args.band:g} um")


if __name__ == "__main__":
    main()
