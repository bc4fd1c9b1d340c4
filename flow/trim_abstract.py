#!/usr/bin/env python3
# ============================================================================
# trim_abstract.py : join partition abstracts and clear their pins
# ============================================================================

import argparse
import re
import sys


def pin_shapes(text):
    shapes = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
    return shapes


# The partition's own wire to a pin runs down its track into the pin, and the
# abstract writes that wire as an obstruction over the pin. Such a rectangle
# starts from the pin's top instead, so the top can end its wire in the pin.
def trim(rect, pins):
    layer, x0, y0, x1, y1 = rect
    for pin_layer, px0, py0, px1, py1 in pins:
        if pin_layer != layer or x0 < px0 - 1e-6 or x1 > px1 + 1e-6:
            continue
        if y0 < py1 and y1 > py0 and y0 >= py0 - 1e-6:
            if y1 <= py1 + 1e-6:
                return None, True
            return (layer, x0, py1, x1, y1), True
    return rect, False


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
            rects.append((layer, *map(float, words[1:5])))
    return start, end, rects


def main():
    parser = argparse.ArgumentParser(description="Join two LEF abstracts of one block and clear its pins.")
    parser.add_argument("detail", help="abstract with the shapes at the edge, for the detail layers")
    parser.add_argument("--coarse", required=True, help="abstract with grown shapes, for the other layers")
    parser.add_argument("--detail-layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.detail).read()
    pins = pin_shapes(text)
    if not pins:
        sys.exit(f"trim_abstract.py: no signal pins in {args.detail}")
    start, end, detail = obstructions(text, args.detail)
    _, _, coarse = obstructions(open(args.coarse).read(), args.coarse)

    rects = [r for r in detail if r[0] in args.detail_layers]
    rects += [r for r in coarse if r[0] not in args.detail_layers]
    if not any(r[0] in args.detail_layers for r in rects):
        sys.exit(f"trim_abstract.py: {args.detail} has no obstruction on {args.detail_layers}")

    out = ["", "  OBS"]
    layer = None
    trimmed = 0
    for rect in rects:
        rect, changed = trim(rect, pins)
        trimmed += changed
        if rect is None:
            continue
        if rect[0] != layer:
            layer = rect[0]
            out.append(f"    LAYER {layer} ;")
        out.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*rect[1:]))

    open(args.out, "w").write(text[:start] + "\n".join(out) + text[end:])
    print(f"trim_abstract.py: {len(rects)} obstructions, {trimmed} trimmed at {len(pins)} pin shapes")


if __name__ == "__main__":
    main()
