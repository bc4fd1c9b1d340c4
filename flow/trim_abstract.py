#!/usr/bin/env python3
# ============================================================================
# trim_abstract.py : join partition abstracts and clear their pins
# ============================================================================

import argparse
import re
import sys


# Each signal pin's rectangles, with the place of each RECT line in the text
def pin_shapes(text):
    shapes = []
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
                shapes.append(((layer, *map(float, words[1:5])), offset, offset + len(line)))
            offset += len(line)
    return shapes


def size(text, path):
    match = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not match:
        sys.exit(f"trim_abstract.py: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


# The partition's own wire to a pin runs down its track into the pin, and the
# abstract writes pin and wire as one obstruction. That metal is the pin's
# net, so it becomes the pin's shape: the top then ends its wire inside one
# piece of its own net, never at a line end facing an obstruction that the
# view gives no net. Returns the pin that takes the rectangle, or None.
def owner(rect, pins):
    layer, x0, y0, x1, y1 = rect
    for index, (pin_layer, px0, py0, px1, py1) in enumerate(pins):
        if pin_layer != layer or abs(x0 - px0) > 1e-6 or abs(x1 - px1) > 1e-6:
            continue
        if y0 < py1 and y1 > py0 and y0 >= py0 - 1e-6:
            return index
    return None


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
    parser.add_argument("--closed-layers", nargs="*", default=[],
                        help="detail layers closed over the whole edge band")
    parser.add_argument("--band", type=float, required=True,
                        help="depth of the edge band with exact shapes, um")
    parser.add_argument("--end-keepout", nargs=2, type=float, metavar=("FORWARD", "SIDE"), required=True,
                        help="line-end keep-out of the pins' layer, along the wire and beside it, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.detail).read()
    found = pin_shapes(text)
    if not found:
        sys.exit(f"trim_abstract.py: no signal pins in {args.detail}")
    pins = [shape for shape, _, _ in found]
    width, _ = size(text, args.detail)
    start, end, detail = obstructions(text, args.detail)
    _, _, coarse = obstructions(open(args.coarse).read(), args.coarse)
    if any(layer not in args.detail_layers for layer in args.closed_layers):
        sys.exit("trim_abstract.py: a closed layer must be a detail layer")

    # The top reaches the pins from outside the block, so it needs no gap
    # between the partition's shapes in the band on the closed layers: one
    # rectangle over the band keeps its wires out of there.
    rects = []
    for rect in detail:
        if rect[0] not in args.detail_layers:
            continue
        if rect[0] in args.closed_layers and rect[4] <= args.band + 1e-6:
            continue
        rects.append(rect)
    rects += [(layer, 0.0, 0.0, width, args.band) for layer in args.closed_layers]
    rects += [r for r in coarse if r[0] not in args.detail_layers]
    if not any(r[0] in args.detail_layers for r in rects):
        sys.exit(f"trim_abstract.py: {args.detail} has no obstruction on {args.detail_layers}")

    # Wires that start in a pin become part of it.
    grown = list(pins)
    kept = []
    for rect in rects:
        index = owner(rect, pins)
        if index is None:
            kept.append(rect)
            continue
        layer, x0, y0, x1, y1 = grown[index]
        grown[index] = (layer, x0, y0, x1, max(y1, rect[4]))
    joined = len(rects) - len(kept)

    # Where a pin now ends, its net's metal either ends too, at a line end
    # that the partition's own layout keeps clear of other metal for the
    # layer's line-end keep-out, or runs on under an obstruction that merges
    # it with its neighbours, with no other net nearer than the spacing. In
    # both cases the keep-out box around the pin's end holds no metal of
    # another net, and what the abstract closes there is a filled gap or the
    # pin's own wire. It is taken out, or the top's wire, which joins the
    # pin's net, would seem to end against it.
    forward, side = args.end_keepout
    opened = 0
    for layer, x0, y0, x1, y1 in grown:
        for box in ((x0 - side, y1 - forward, x1 + side, y1 + forward),):
            cut = []
            for rect in kept:
                parts = subtract(rect, box) if rect[0] == layer else [rect]
                opened += parts != [rect]
                cut += parts
            kept = cut

    out = ["", "  OBS"]
    layer = None
    for rect in sorted(kept, key=lambda r: r[0]):
        if rect[0] != layer:
            layer = rect[0]
            out.append(f"    LAYER {layer} ;")
        out.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*rect[1:]))

    # The pins' lines are rewritten from the end, so earlier places hold.
    head = text[:start]
    for (shape, first, last), new in reversed(list(zip(found, grown))):
        if new != shape:
            indent = head[first:last][:len(head[first:last]) - len(head[first:last].lstrip())]
            head = head[:first] + indent + "RECT  {:g} {:g} {:g} {:g} ;\n".format(*new[1:]) + head[last:]
    open(args.out, "w").write(head + "\n".join(out) + text[end:])
    longer = sum(new != shape for shape, new in zip(pins, grown))
    print(f"trim_abstract.py: {len(kept)} obstructions, {joined} joined to {longer} of {len(pins)} pin shapes, "
          f"{len(args.closed_layers)} layers closed over {args.band:g} um, {opened} cut clear of pin ends")


if __name__ == "__main__":
    main()
