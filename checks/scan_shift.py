#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain definitions against netlist and shift log
# ============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------------

def read_chains(path):
    header = re.compile(r"^chain (\d+) (\S+) (\S+) cells (\d+) inverting ([01])$")
    element = re.compile(r"^\s*(\d+) (\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$")
    design = None
    count = None
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            where = f"{path}:{number}"
            if text.startswith("#") or not text.strip():
                continue
            if current is None:
                if text.startswith("design "):
                    design = text.split()[1]
                elif text.startswith("chains "):
                    count = int(text.split()[1])
                elif header.match(text):
                    index, port_in, port_out, cells, inverting = header.match(text).groups()
                    current = {"index": int(index), "in": port_in, "out": port_out, "cells": int(cells),
                               "inverting": int(inverting), "elements": []}
                else:
                    raise CheckError(f"{where}: cannot read '{text}'")
            elif text == "end":
                chains.append(current)
                current = None
            elif element.match(text):
                position, name, master, pin_in, pin_out, _ = element.match(text).groups()
                if int(position) != len(current["elements"]):
                    raise CheckError(f"{where}: element {position} out of order")
                current["elements"].append({"name": plain(name), "master": master,
                                            "in": pin_in, "out": pin_out})
            else:
                raise CheckError(f"{where}: cannot read '{text}'")
    if current is not None:
        raise CheckError(f"{path}: chain {current['index']} has no end line")
    if design is None or count is None:
        raise CheckError(f"{path}: design or chains line missing")
    if [chain["index"] for chain in chains] != list(range(count)):
        raise CheckError(f"{path}: 'chains {count}' but chains {[c['index'] for c in chains]} are defined")
    for chain in chains:
        index = chain["index"]
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            raise CheckError(f"{path}: chain {index} runs from {chain['in']} to {chain['out']}")
    return design, chains


# ----------------------------------------------------------------------------
# Netlist instances
# ----------------------------------------------------------------------------

def read_instances(path, design):
    instances = {}
    module = None
    found = False
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                found = found or module == design
                continue
            if module != design:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances[plain(match.group(2))] = match.group(1)
    if not found:
        raise CheckError(f"{path}: no module {design}")
    return instances


def scan_flops(instances):
    return sorted(name for name, master in instances.items() if FLOP.match(master))


# ----------------------------------------------------------------------------
# Definitions against the netlists
# ----------------------------------------------------------------------------

def stages(chains, instances, partition, problems):
    """Scan flops of each chain, checked against the netlists, with the flops
    that every chain passes. A lockup latch adds no shift cycle. A partition
    appears either as one element (master = partition module, pins
    scan_in[k] and scan_out[k]) or as its cells under INSTANCE/NAME."""
    length = {}
    covered = {}
    segment_pins = re.compile(r"^scan_in\[(\d+)\]$")
    for chain in chains:
        flops = 0
        for position, element in enumerate(chain["elements"]):
            name = element["name"]
            master = element["master"]
            where = f"chain {chain['index']} element {position} ({name})"
            if partition and master == partition["design"]:
                match = segment_pins.match(element["in"])
                if instances.get(name) != master or not match:
                    problems.append(f"{where}: not a {master} instance with a scan_in pin")
                    continue
                segment = int(match.group(1))
                flops += partition["lengths"][segment]
                for cell in partition["cells"][segment]:
                    covered.setdefault(f"{name}/{cell}", []).append(chain["index"])
                continue
            owner = instances
            local = name
            if partition and "/" in name and name.split("/", 1)[0] in partition["instances"]:
                local = name.split("/", 1)[1]
                owner = partition["netlist"]
            if owner.get(local) != master:
                problems.append(f"{where}: netlist has {owner.get(local, 'no such cell')}, file lists {master}")
                continue
            if FLOP.match(master):
                flops += 1
                covered.setdefault(name, []).append(chain["index"])
            elif not LATCH.match(master):
                problems.append(f"{where}: {master} is neither a scan flop nor a lockup latch")
        if flops != chain["cells"]:
            problems.append(f"chain {chain['index']}: header lists {chain['cells']} cells, elements give {flops} scan flops")
        length[chain["index"]] = flops

    expected = set(scan_flops(instances))
    if partition:
        for instance in partition["instances"]:
            expected.update(f"{instance}/{cell}" for cell in partition["flops"])
    twice = sorted(name for name, owners in covered.items() if len(owners) > 1)
    missing = sorted(expected - set(covered))
    if twice:
        problems.append(f"{len(twice)} scan flops are in more than one chain, first {twice[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops of the netlist are in no chain, first {missing[0]}")
    return length, len(expected), sum(length.values())


# ----------------------------------------------------------------------------
# Shift log
# ----------------------------------------------------------------------------

def read_log(path):
    run = None
    streams = {"SCAN_IN": {}, "SCAN_OUT": {}}
    ended = False
    exit_line = None
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "SCAN_RUN" and len(parts) == 5:
            run = (int(parts[2]), int(parts[4]))
        elif parts[0] in streams and len(parts) == 4:
            chain, first, bits = int(parts[1]), int(parts[2]), parts[3].lower()
            stream = streams[parts[0]].setdefault(chain, [])
            if first != len(stream):
                raise CheckError(f"{path}: {parts[0]} {chain} resumes at {first}, expected {len(stream)}")
            stream.extend(bits)
        elif parts[0] == "SCAN_END":
            ended = True
        elif line.startswith("simulation exit "):
            exit_line = line
    if exit_line is None or lines[-1] != exit_line:
        raise CheckError(f"{path}: the simulation exit status is not the last line")
    if exit_line != "simulation exit 0":
        raise CheckError(f"{path}: {exit_line}")
    if run is None or not ended:
        raise CheckError(f"{path}: the shift run did not finish (SCAN_RUN or SCAN_END missing)")
    return run, streams


def first_match(driven, seen, inverting, low, high):
    flip = {"0": "1", "1": "0"}
    for delay in range(low, high):
        good = True
        for cycle in range(delay, len(seen)):
            bit = driven[cycle - delay]
            if seen[cycle] != (flip[bit] if inverting else bit):
                good = False
                break
        if good:
            return delay
    return None


def compare(chain, length, driven, seen, problems):
    index = chain["index"]
    inverting = chain["inverting"]
    if any(bit not in "01" for bit in driven):
        problems.append(f"chain {index}: scan_in was driven with an unknown value")
        return None
    ones = [cycle for cycle, bit in enumerate(driven) if bit == "1"]
    lone = [cycle for cycle in ones if "1" not in (driven[cycle - 1:cycle] + driven[cycle + 1:cycle + 2])]
    run = longest_run = 1
    for cycle in range(1, len(driven)):
        run = run + 1 if driven[cycle] != driven[cycle - 1] else 1
        longest_run = max(longest_run, run)
    if not lone or longest_run <= length:
        problems.append(f"chain {index}: the pattern needs a lone one and an alternating run longer than {length} bits")
        return None
    if not ones or ones[-1] >= len(driven) - length:
        problems.append(f"chain {index}: the run ends before the last one of the pattern reaches scan_out")
        return None

    flip = {"0": "1", "1": "0"}
    wrong = []
    for cycle in range(length, len(seen)):
        bit = driven[cycle - length]
        wanted = flip[bit] if inverting else bit
        if seen[cycle] != wanted:
            wrong.append((cycle, wanted, seen[cycle]))
    compared = len(seen) - length
    if not wrong:
        return compared
    cycle, wanted, got = wrong[0]
    # A lost or added cell also flips the polarity, since every cell inverts
    seen_as = "no shift of the pattern matches"
    for flipped in (inverting, 1 - inverting):
        delay = first_match(driven, seen, flipped, max(0, length - 64), length + 65)
        if delay is not None:
            polarity = "inverted " if flipped != inverting else ""
            seen_as = f"the pattern leaves {polarity}after {delay} cycles"
            break
    problems.append(f"chain {index}: {len(wrong)} of {compared} bits differ, first at cycle {cycle} "
                    f"(expected {wanted}, seen {got}); {length} cells listed, {seen_as}")
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check scan chains against the netlist and a shift simulation.")
    parser.add_argument("--chains", required=True, help="chain definitions of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--part-chains", help="chain definitions of the partition (top only)")
    parser.add_argument("--part-netlist", help="final netlist of the partition (top only)")
    parser.add_argument("--log", help="shift simulation log")
    parser.add_argument("--plusargs", action="store_true",
                        help="print the simulation's plusarg with the longest chain and stop")
    arguments = parser.parse_args()

    problems = []
    try:
        design, chains = read_chains(arguments.chains)
        instances = read_instances(arguments.netlist, design)
        partition = None
        if arguments.part_chains or arguments.part_netlist:
            if not (arguments.part_chains and arguments.part_netlist):
                raise CheckError("--part-chains and --part-netlist go together")
            part_design, part_chains = read_chains(arguments.part_chains)
            part_instances = read_instances(arguments.part_netlist, part_design)
            part_problems = []
            part_length, _, _ = stages(part_chains, part_instances, None, part_problems)
            if part_problems:
                raise CheckError(f"partition chains: {part_problems[0]}")
            partition = {
                "design": part_design,
                "netlist": part_instances,
                "flops": scan_flops(part_instances),
                "lengths": part_length,
                "cells": {chain["index"]: [e["name"] for e in chain["elements"]] for chain in part_chains},
                "instances": sorted(name for name, master in instances.items() if master == part_design),
            }
            if not partition["instances"]:
                raise CheckError(f"{arguments.netlist}: no instance of {part_design}")
        length, in_netlist, in_file = stages(chains, instances, partition, problems)
        if arguments.plusargs:
            if problems:
                raise CheckError(problems[0])
            print(f"+longest={max(length.values())}")
            return 0
        print(f"{design}: {len(chains)} chains, {in_file} scan flops listed, {in_netlist} in the netlist")

        if arguments.log is None:
            raise CheckError("--log is required")
        (run_chains, cycles), streams = read_log(arguments.log)
        if run_chains != len(chains):
            problems.append(f"the simulation drove {run_chains} chains, the file defines {len(chains)}")
        for chain in chains:
            index = chain["index"]
            driven = streams["SCAN_IN"].get(index, [])
            seen = streams["SCAN_OUT"].get(index, [])
            if len(driven) != cycles or len(seen) != cycles:
                problems.append(f"chain {index}: log holds {len(driven)} and {len(seen)} of {cycles} cycles")
                continue
            compared = compare(chain, length[index], driven, seen, problems)
            if compared is not None:
                print(f"PASS chain {index}: {length[index]} cells, pattern leaves scan_out[{index}] "
                      f"after {length[index]} cycles, {compared} bits compared")
    except (CheckError, OSError, ValueError) as error:
        if arguments.plusargs:
            print(f"scan_shift.py: {error}", file=sys.stderr)
            return 1
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    print("SCAN SHIFT " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
