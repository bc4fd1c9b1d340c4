#!/usr/bin/env python3
# ============================================================================
# views_wrapper.py : one-instance chip netlist, ports checked across views
# ============================================================================

import argparse
import fnmatch
import re
import sys

NM = 1000


def fail(message):
    sys.exit(f"views_wrapper.py: {message}")


# Ports of a module as (name, direction, width or None)
def verilog_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        width = None if high is None else (int(high), int(low))
        for name in names.replace(",", " ").split():
            ports.append((name, direction, width))
    if not ports:
        fail(f"{path}: module {module} has no ports")
    return ports


def bits(ports):
    found = {}
    for name, direction, width in ports:
        if width is None:
            found[name] = direction
        else:
            for bit in range(min(width), max(width) + 1):
                found[f"{name}[{bit}]"] = direction
    return found


def lef_pins(path, macro):
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not block:
        fail(f"{path}: no MACRO {macro}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", block.group(1), re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        if not re.search(r"^\s*RECT ", body, re.M):
            fail(f"{path}: pin {match.group(1)} has no shape")
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and len(words) >= 6:
                rects.append((layer, *(round(float(value) * NM) for value in words[1:5])))
        pins[match.group(1)] = ((use.group(1) if use else "SIGNAL"), (direction.group(1) if direction else ""), rects)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", block.group(1), re.M)
    if not size:
        fail(f"{path}: no SIZE of {macro}")
    return pins, (round(float(size.group(1)) * NM), round(float(size.group(2)) * NM))


# Sides that a pin's shapes touch
def sides(rects, width, height):
    found = set()
    for _, x0, y0, x1, y1 in rects:
        if x0 <= 0:
            found.add("left")
        if x1 >= width:
            found.add("right")
        if y0 <= 0:
            found.add("bottom")
        if y1 >= height:
            found.add("top")
    return found


# Pin sides by port pattern from the layout settings, first match wins
def pin_sides(path):
    text = open(path).read()
    match = re.search(r"^set pin_sides\s+\{(.*?)\}", text, re.M | re.S)
    if not match:
        fail(f"{path}: no pin_sides")
    words = match.group(1).split()
    return list(zip(words[0::2], words[1::2]))


def liberty_pins(path, cell):
    text = open(path).read()
    start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not start:
        fail(f"{path}: no cell {cell}")
    pins = {}
    bus_types = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        high = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        low = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if high and low:
            bus_types[match.group(1)] = (int(high.group(1)), int(low.group(1)))
    body = text[start.end():]
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        tail = body[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", tail)
            if not bus_type or bus_type.group(1) not in bus_types:
                fail(f"{path}: bus {name} without a known bus_type")
            high, low = bus_types[bus_type.group(1)]
            for bit in range(min(high, low), max(high, low) + 1):
                pins[f"{name}[{bit}]"] = direction.group(1) if direction else ""
        elif not re.search(r"\[\d+\]$", name) or name not in pins:
            pins.setdefault(name, direction.group(1) if direction else "")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--settings", help="layout settings with the pin sides")
    parser.add_argument("--wrapper", required=True, help="name of the chip module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = verilog_ports(args.netlist, args.module)
    signals = bits(ports)

    # LEF against the netlist, signal pins by name and direction, and a
    # power and a ground pin
    errors = []
    pins, (width, height) = lef_pins(args.lef, args.module)
    lef_signals = {name: direction for name, (use, direction, _) in pins.items() if use not in ("POWER", "GROUND")}
    uses = {use for use, _, _ in pins.values()}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            errors.append(f"{args.lef}: no {use} pin")
    for name in sorted(set(signals) ^ set(lef_signals)):
        errors.append(f"{args.lef}: pin {name} is {'missing' if name in signals else 'not in the netlist'}")
    for name in sorted(set(signals) & set(lef_signals)):
        if lef_signals[name].lower() != signals[name]:
            errors.append(f"{args.lef}: pin {name} is {lef_signals[name]}, the netlist says {signals[name]}")

    # Each signal pin on the edge that the floorplan gives its port
    rules = pin_sides(args.settings) if args.settings else []
    placed = {}
    for name in sorted(lef_signals):
        touched = sides(pins[name][2], width, height)
        if not touched:
            errors.append(f"{args.lef}: pin {name} does not reach the edge of {args.module}")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(base, pattern)), None)
        if rules and wanted not in touched:
            errors.append(f"{args.lef}: pin {name} is on the {' '.join(sorted(touched))} edge, not {wanted}")
        for side in touched:
            layers = {rect[0] for rect in pins[name][2]}
            for layer in layers:
                placed[(side, layer)] = placed.get((side, layer), 0) + 1
    for (side, layer), count in sorted(placed.items()):
        print(f"views_wrapper.py: {count:4d} pins on the {side} edge, {layer}")

    # Each Liberty against the netlist
    for lib in args.lib:
        lib_pins = liberty_pins(lib, args.module)
        for name in sorted(set(signals) ^ set(lib_pins)):
            errors.append(f"{lib}: pin {name} is {'missing' if name in signals else 'not in the netlist'}")
        for name in sorted(set(signals) & set(lib_pins)):
            if lib_pins[name] != signals[name]:
                errors.append(f"{lib}: pin {name} is {lib_pins[name]}, the netlist says {signals[name]}")

    if errors:
        for error in errors[:20]:
            print(f"views_wrapper.py: {error}", file=sys.stderr)
        fail(f"{len(errors)} differences between the views, no wrapper written")

    lines = [f"module {args.wrapper} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {args.module} u_{args.module} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"views_wrapper.py: {len(signals)} signal pins agree in netlist, LEF and {len(args.lib)} Liberty views")


if __name__ == "__main__":
    main()
