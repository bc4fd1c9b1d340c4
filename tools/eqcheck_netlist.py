#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py : netlist copy for the equivalence proof
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")
STATEFUL = re.compile(r"^\s*(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def fail(message):
    sys.exit(f"eqcheck_netlist.py: {message}")


def split_module(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return start, end


def remove_port(text, top, port):
    start, _ = split_module(text, top)
    close = text.index(");", start.end())
    ports = [p.strip() for p in text[start.end():close].split(",")]
    if port not in ports:
        fail(f"{top} has no port {port}")
    ports.remove(port)
    text = text[:start.end()] + ",\n    ".join(ports) + text[close:]

    # The port stays as a wire, so the cells that drove it keep their nets.
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def box_ports(boxes_path):
    ports = {}
    module = None
    for line in open(boxes_path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            ports[module] = {}
            continue
        found = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if found and module:
            high, low = found.group(2), found.group(3)
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[module][found.group(4)] = (found.group(1), width)
    return ports


def instance_body_end(text, position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced instance")


def tie_box_pin(text, pattern, pin, boxes):
    tied = 0
    for match in reversed(list(INSTANCE.finditer(text))):
        master, name = match.group(2), match.group(3).lstrip("\\")
        if master not in boxes or not fnmatch.fnmatchcase(name, pattern):
            continue
        direction, width = boxes[master].get(pin, (None, None))
        if direction != "input":
            fail(f"box {master} of {name} has no input {pin}")
        end = instance_body_end(text, match.end() - 1)
        body = text[match.end():end]
        connection = re.search(rf"\.{re.escape(pin)}\s*\(", body)
        if not connection:
            fail(f"{name} has no connection on {pin}")
        close = instance_body_end(body, connection.end() - 1)
        body = body[:connection.start()] + f".{pin}({width}'b0)" + body[close + 1:]
        text = text[:match.end()] + body + text[end:]
        tied += 1
    if not tied:
        fail(f"no instance matches {pattern}")
    return text, tied


# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

def library_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for number, head in enumerate(heads):
            end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
            body = text[head.end():end]
            pins = {}
            plain = True
            groups = list(re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
            for index, group in enumerate(groups):
                stop = groups[index + 1].start() if index + 1 < len(groups) else len(body)
                part = body[group.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
                if not direction or direction.group(1) not in ("input", "output"):
                    continue
                pins[group.group(1)] = direction.group(1)
                if direction.group(1) == "output" and not re.search(r"\bfunction\s*:", part):
                    plain = False
            if STATEFUL.search(body):
                kind = "register"
            elif plain and not re.search(r"^\s*memory\s*\(", body, re.M):
                kind = "logic"
            else:
                kind = "macro"
            cells[head.group(1)] = (kind, pins)
    return cells


def net_bits(expression, vectors):
    bits = []
    for item in expression.strip().strip("{}").split(","):
        item = item.strip()
        if not item or CONSTANT.fullmatch(item):
            continue
        if item.startswith("\\"):
            bits.append(item.split()[0][1:])
            continue
        ranged = re.fullmatch(r"([\w$.]+)\[(\d+):(\d+)\]", item)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            bits += [f"{ranged.group(1)}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        elif item in vectors:
            high, low = vectors[item]
            bits += [f"{item}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(item)
    return bits


def read_graph(text, top, cells, boxes):
    start, end = split_module(text, top)
    body = text[start.end():end]
    vectors = {}
    outputs = set()
    for found in DECLARATION.finditer(body):
        names = [name.strip() for name in found.group(4).split(",")]
        for name in names:
            if found.group(2) is not None:
                vectors[name] = (int(found.group(2)), int(found.group(3)))
            if found.group(1) == "output":
                outputs.update(net_bits(name, vectors))

    # Registers, macros and boxes end a cone, and their inputs other than
    # those of registers are compare points of the proof.
    gates = {}
    driver = {}
    ports = {bit: bit for bit in outputs}
    pins = {}
    for match in INSTANCE.finditer(body):
        master, name = match.group(2), match.group(3)
        if master in cells:
            kind, directions = cells[master]
        elif master in boxes:
            kind, directions = "box", {pin: entry[0] for pin, entry in boxes[master].items()}
        else:
            continue
        close = instance_body_end(body, match.end() - 1)
        label = name.lstrip("\\")
        inputs, outputs_of = [], []
        for pin, expression in CONNECTION.findall(body[match.end():close]):
            bits = net_bits(expression, vectors)
            if directions.get(pin) == "input":
                inputs += bits
                if kind in ("macro", "box"):
                    pins.update((bit, f"{label}/{pin}") for bit in bits)
            elif directions.get(pin) == "output":
                outputs_of += bits
        for bit in outputs_of:
            driver[bit] = name
        if kind == "logic":
            gates[name] = (master, inputs)
    return gates, driver, ports, pins


def fan_in(bit, gates, driver, limit):
    seen = set()
    stack = [bit]
    while stack:
        name = driver.get(stack.pop())
        if name not in gates or name in seen:
            continue
        seen.add(name)
        if len(seen) > limit:
            return None
        stack += gates[name][1]
    return len(seen), seen


def pick_gate(text, top, old, cells, boxes):
    gates, driver, ports, pins = read_graph(text, top, cells, boxes)
    pattern = re.compile(re.escape(old) + r"_ASAP7_75t_\w+")
    candidates = {name for name, (master, _) in gates.items() if pattern.fullmatch(master)}
    if not candidates:
        fail(f"no instance of {old}")

    # The gate in the smallest cone of an output port is taken, ties by name.
    # Macro and box pins come second, because at the top a gate so picked on
    # a memory's data pin had no answer after 12 minutes, where a gate at an
    # output port was found in 145 s.
    for points in (ports, pins):
        best = None
        for point in sorted(points):
            found = fan_in(point, gates, driver, best[0] if best else len(gates))
            if not found:
                continue
            size, cone = found
            inside = sorted(cone & candidates)
            if inside and (best is None or (size, inside[0]) < best[:2]):
                best = (size, inside[0], points[point])
        if best:
            return best
    fail(f"no {old} gate lies in the cone of a compare point")


def change_gate(text, name, old, new):
    found = [m for m in INSTANCE.finditer(text) if m.group(3) == name]
    if len(found) != 1:
        fail(f"{len(found)} instances named {name}")
    match = found[0]
    suffix = re.fullmatch(re.escape(old) + r"(_ASAP7_75t_\w+)", match.group(2))
    if not suffix:
        fail(f"{name} is a {match.group(2)}, not {old}")
    print(f"eqcheck_netlist.py: {name} changed from {match.group(2)} to {new}{suffix.group(1)}")
    return text[:match.start(2)] + new + suffix.group(1) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Write the netlist copy that the equivalence proof reads.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--boxes", help="box file of the reference, for pin directions and widths")
    parser.add_argument("--tie-box-input", action="append", default=[], metavar="INSTANCE/PIN")
    parser.add_argument("--change-gate", metavar="OLD:NEW", help="turn one gate into another, as a bad input")
    parser.add_argument("--libs", nargs="+", default=[], help="cell libraries, to find the gate to change")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.remove_port:
        text = remove_port(text, args.top, port)

    boxes = box_ports(args.boxes) if args.boxes else {}
    if args.tie_box_input:
        if not args.boxes:
            fail("--tie-box-input needs --boxes")
        for item in args.tie_box_input:
            pattern, _, pin = item.rpartition("/")
            text, tied = tie_box_pin(text, pattern, pin, boxes)
            print(f"eqcheck_netlist.py: {pin} tied low on {tied} instances of {pattern}")

    # The gate is picked after the ports and ties are edited, so that it
    # never sits in a cone that the copy has cut off.
    if args.change_gate:
        if not args.libs:
            fail("--change-gate needs --libs")
        old, new = args.change_gate.split(":")
        size, name, point = pick_gate(text, args.top, old, library_cells(args.libs), boxes)
        print(f"eqcheck_netlist.py: {name} lies in the cone of {point}, {size} gates")
        text = change_gate(text, name, old, new)

    with open(args.out, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
