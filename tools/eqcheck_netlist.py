#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py : netlist copy for the equivalence proof
# ============================================================================

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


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


def box_pin_widths(boxes_path):
    widths = {}
    module = None
    boxes = set()
    for line in open(boxes_path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            boxes.add(module)
            continue
        found = re.match(r"\s*input\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if found and module:
            high, low = found.group(1), found.group(2)
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            widths[(module, found.group(3))] = width
    return boxes, widths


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


def tie_box_pin(text, pattern, pin, boxes, widths):
    tied = 0
    for match in reversed(list(INSTANCE.finditer(text))):
        master, name = match.group(2), match.group(3).lstrip("\\")
        if master not in boxes or not fnmatch.fnmatchcase(name, pattern):
            continue
        width = widths.get((master, pin))
        if width is None:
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


def change_gate(text, old, new, index):
    found = [m for m in INSTANCE.finditer(text) if re.fullmatch(old + r"(_ASAP7_75t_\w+)", m.group(2))]
    if index >= len(found):
        fail(f"only {len(found)} instances of {old}")
    match = found[index]
    suffix = re.fullmatch(old + r"(_ASAP7_75t_\w+)", match.group(2)).group(1)
    print(f"eqcheck_netlist.py: {match.group(3)} changed from {match.group(2)} to {new}{suffix}")
    return text[:match.start(2)] + new + suffix + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Write the netlist copy that the equivalence proof reads.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--boxes", help="box file of the reference, for pin widths")
    parser.add_argument("--tie-box-input", action="append", default=[], metavar="INSTANCE/PIN")
    parser.add_argument("--change-gate", metavar="OLD:NEW", help="turn one gate into another, as a bad input")
    parser.add_argument("--index", type=int, default=0)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.remove_port:
        text = remove_port(text, args.top, port)

    if args.tie_box_input:
        if not args.boxes:
            fail("--tie-box-input needs --boxes")
        boxes, widths = box_pin_widths(args.boxes)
        for item in args.tie_box_input:
            pattern, _, pin = item.rpartition("/")
            text, tied = tie_box_pin(text, pattern, pin, boxes, widths)
            print(f"eqcheck_netlist.py: {pin} tied low on {tied} instances of {pattern}")

    if args.change_gate:
        old, new = args.change_gate.split(":")
        text = change_gate(text, old, new, args.index)

    with open(args.out, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
