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
# Geometry
# ----------------------------------------------------------------------------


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

    out = ["", "  OBS"]
    layer = None
    for rect in sorted(kept, key=lambda r: r[0]):
        if rect[0] != layer:
            layer = rect[0]
            out.append(f"    LAYER {layer} ;")
        out.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*(v / NM for v in rect[1:])))
    open(args.out, "w").write(text[:start] + "\n".join(out) + text[end:])
    print(f"join_abstract.py: {len(pins)} pins on {pin_layer}, {len(kept)} obstructions, {dropped} inside pins "
          f"dropped, none in a pin's keep-out, {len(args.closed_layers)} layers closed over {args.band:g} um")


if __name__ == "__main__":
    main()
