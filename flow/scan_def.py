#!/usr/bin/env python3
# ============================================================================
# scan_def.py : hand-off scan chain definitions from the netlists
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    sys.exit(f"scan_def.py: {message}")


# The flow's chain files name instances as the database does, with brackets
# escaped, and a partition's cells behind the partition instance and a slash.
def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_directions(paths):
    outputs = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                outputs.setdefault(master, set())
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                master = None
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.read(open(path).read())
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                fail(f"{path}: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs[master] and net:
                    self.drivers[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
        position = 0

        def net_at(index):
            name = tokens[index]
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                return f"{name}[{tokens[index + 2]}]", index + 4
            return name, index + 1

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                self.name = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                bits = None
                if words[:1] == ["["]:
                    high, low = int(words[1]), int(words[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    words = words[5:]
                if token != "wire":
                    for name in words:
                        if name == ",":
                            continue
                        for bit in ([None] if bits is None else bits):
                            self.ports[name if bit is None else f"{name}[{bit}]"] = token
                position = end + 1
            elif token == "assign":
                target, index = net_at(position + 1)
                source, index = net_at(index + 1)
                self.aliases[target] = source
                position = tokens.index(";", index) + 1
            elif token == "endmodule":
                position += 1
            else:
                master, name = token, tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail(f"{self.path}: cannot read the statement at '{master} {name}'")
                index = position + 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != ".":
                        fail(f"{self.path}: {name} connects by order, not by name")
                    pin = tokens[index + 1]
                    index += 3
                    net = None
                    if tokens[index] == "{":
                        bits = []
                        index += 1
                        while tokens[index] != "}":
                            if tokens[index] == ",":
                                index += 1
                                continue
                            bit, index = net_at(index)
                            bits.append(bit)
                        index += 1
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{offset}]"] = bit
                    elif tokens[index] != ")":
                        net, index = net_at(index)
                    pins[pin] = net
                    index += 1
                self.instances[name] = (master, pins)
                position = index + 2

    def driver(self, net):
        seen = 0
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                fail(f"{self.path}: assignments loop at {net}")
        return self.drivers.get(net)

    # Back from a net through buffers, inverters, clock gates and clock
    # muxes to an input port. Gives the port, the inversions and the clock
    # mux passed, or the cell where the trace stops.
    def trace(self, net, inversions=0, depth=0):
        while True:
            if depth > 200:
                return None, inversions, f"no port within 200 cells of {net}", ""
            found = self.driver(net)
            if found is None:
                return None, inversions, f"net {net} has no driver", ""
            name, pin = found
            if name == "port":
                return pin, inversions, "", ""
            master, pins = self.instances[name]
            depth += 1
            if re.match(r"(BUF|HB|CKBUF)", master) and "A" in pins:
                net = pins["A"]
            elif re.match(r"(INV|CKINV)", master) and "A" in pins:
                net = pins["A"]
                inversions += 1
            elif pin == "GCLK" and "CLK" in pins:
                net = pins["CLK"]
            elif master.startswith("AO22"):
                # A clock mux: the branch that reaches a port is the one that
                # passes the clock in test mode, the other ends at a divider.
                reached = [self.trace(pins[p], inversions, depth) for p in ("A1", "B1") if pins.get(p)]
                reached = [r for r in reached if r[0] is not None]
                if len(reached) != 1:
                    return None, inversions, f"clock mux {name} has {len(reached)} branches to a port", ""
                port, inversions, stop, _ = reached[0]
                return port, inversions, stop, name
            else:
                return None, inversions, f"{name} ({master}, pin {pin})", ""


# ----------------------------------------------------------------------------
# Flow chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    design = None
    for number, line in enumerate(open(path), 1):
        head = re.match(r"^chain (\d+) (\S+) (\S+) cells (\d+) inverting (\d)$", line)
        element = re.match(r"^\s+(\d+) (\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$", line)
        if line.startswith("design "):
            design = line.split()[1]
        elif head:
            chains.append({"number": int(head.group(1)), "scan_in": head.group(2), "scan_out": head.group(3),
                           "cells": int(head.group(4)), "inverting": int(head.group(5)), "elements": []})
        elif element and chains:
            position, name, master, pin_in, pin_out, offset = element.groups()
            if int(position) != len(chains[-1]["elements"]):
                fail(f"{path}:{number}: element {position} out of order")
            chains[-1]["elements"].append((plain(name), master, pin_in, pin_out, int(offset)))
        elif line.strip() not in ("", "end") and not re.match(r"^(#|chains )", line):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if design is None or not chains:
        fail(f"{path}: no design line or no chain")
    return design, chains


# ----------------------------------------------------------------------------
# Definitions
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain file of the layout flow")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="MASTER=NETLIST of a hardened block")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell, memory and block")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    top = Netlist(args.netlist, outputs)
    blocks = {}
    for entry in args.block:
        master, path = entry.split("=", 1)
        blocks[master] = Netlist(path, outputs)
    design, chains = read_chains(args.chains)
    if design != top.name:
        fail(f"{args.chains} is for {design}, the netlist for {top.name}")
    if len(chains) != args.chain_count:
        fail(f"{args.chains} has {len(chains)} chains, {args.chain_count} expected")

    # Traces end at a port of the level. A cell inside a block ends at the
    # block's port, which is traced on at the level.
    cache = {}

    def to_port(netlist, prefix, net):
        key = (prefix, net)
        if key not in cache:
            port, inversions, stop, mux = netlist.trace(net)
            if port is not None and netlist is not top:
                pin_net = top.instances[prefix][1].get(port)
                if pin_net is None:
                    port, stop = None, f"{prefix}/{port} is not connected"
                else:
                    port, inversions, stop, outer = top.trace(pin_net, inversions)
                    mux = mux or outer
            cache[key] = (port, inversions, stop, mux)
        return cache[key]

    errors = []
    lines = []
    for chain in chains:
        number = chain["number"]
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in top.ports:
                errors.append(f"chain {number}: {port} is not a port of {top.name}")
        flops = 0
        lockups = 0
        clocks = set()
        enables = set()
        rows = []
        for position, (name, master, pin_in, pin_out, offset) in enumerate(chain["elements"]):
            netlist, prefix, local = top, None, name
            if "/" in name:
                prefix, local = name.split("/", 1)
                block_master = top.instances.get(prefix, (None,))[0]
                if block_master not in blocks:
                    errors.append(f"chain {number}: {prefix} is no hardened block with a netlist")
                    continue
                netlist = blocks[block_master]
            if local not in netlist.instances:
                errors.append(f"chain {number}: {name} is not in {netlist.path}")
                continue
            found_master, pins = netlist.instances[local]
            if found_master != master:
                errors.append(f"chain {number}: {name} is {found_master} in the netlist, {master} in the chain file")
                continue
            for pin in (pin_in, pin_out, "CLK"):
                if not pins.get(pin):
                    errors.append(f"chain {number}: {name} has no net on {pin}")
            kind = "lockup" if pin_in == "D" else "scan"
            if kind == "scan":
                flops += 1
                port, inversions, stop, _ = to_port(netlist, prefix, pins.get("SE"))
                if port != args.scan_enable:
                    errors.append(f"chain {number}: SE of {name} reaches {port or stop}, not {args.scan_enable}")
                enables.add((port, inversions % 2))
            else:
                lockups += 1
            port, inversions, stop, mux = to_port(netlist, prefix, pins.get("CLK"))
            if port != args.clock:
                errors.append(f"chain {number}: CLK of {name} reaches {port or stop}, not {args.clock}")
            clocks.add(port)
            clock = args.clock if inversions % 2 == 0 else f"!{args.clock}"
            rows.append(f"{position:6d}  {kind:<6s}  {name:<68s}  {master:<22s}  {pin_in:<3s} {pin_out:<3s} "
                        f"{clock:<5s} {offset % 2}  {mux or '-'}")
        if flops != chain["cells"]:
            errors.append(f"chain {number}: {flops} scan cells, the chain file says {chain['cells']}")
        if len(enables) > 1:
            errors.append(f"chain {number}: SE pins reach {args.scan_enable} at both polarities")
        active = 1 - next(iter(enables))[1] if enables else 1
        lines.append("")
        lines.append(f"chain {number}")
        lines.append(f"  scan_in      {chain['scan_in']}")
        lines.append(f"  scan_out     {chain['scan_out']}")
        lines.append(f"  length       {flops}")
        lines.append(f"  lockups      {lockups}")
        lines.append(f"  scan_enable  {args.scan_enable} {active}")
        lines.append(f"  clock        {' '.join(sorted(c for c in clocks if c))}")
        lines.append(f"  inverting    {chain['inverting']}")
        lines.append("  cells")
        lines.extend(rows)
        lines.append("end")

    if errors:
        for error in errors[:20]:
            print(f"scan_def.py: {error}", file=sys.stderr)
        fail(f"{len(errors)} faults, no definitions written")

    lengths = [int(line.split()[1]) for line in lines if line.startswith("  length")]
    with open(args.out, "w") as channel:
        channel.write(f"# {args.out.rsplit('/', 1)[-1]} : scan chain definitions of {top.name}\n")
        channel.write(f"format       sbu-scan 1\n")
        channel.write(f"design       {top.name}\n")
        channel.write(f"chains       {len(chains)}\n")
        channel.write(f"scan_enable  {args.scan_enable}\n")
        channel.write(f"scan_clock   {args.clock}\n")
        channel.write("\n".join(lines) + "\n")
    print(f"scan_def.py: {top.name}, {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
