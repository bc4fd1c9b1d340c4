#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py : scan chain count, balance and chain ends
# ============================================================================

import argparse
import fnmatch
import re
import sys

CHAIN = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+cells\s+(\d+)\s+inverting\s+([01])$")
ELEMENT = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$")
LATCH = re.compile(r"^(DLL|DHL)")


def fail(message):
    sys.exit(f"scan_lengths.py: {message}")


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------

def read_chains(path):
    design = None
    declared = None
    chains = {}
    current = None
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        if current is None:
            if line.startswith("design "):
                design = line.split()[1]
            elif line.startswith("chains "):
                declared = int(line.split()[1])
            elif CHAIN.match(line):
                found = CHAIN.match(line)
                index = int(found.group(1))
                if index in chains:
                    fail(f"{where}: chain {index} twice")
                current = {"index": index, "scan_in": found.group(2), "scan_out": found.group(3),
                           "cells": int(found.group(4)), "elements": []}
                chains[index] = current
            else:
                fail(f"{where}: unparsed line: {line[:80]}")
            continue
        if line.strip() == "end":
            flops = sum(1 for e in current["elements"] if not LATCH.match(e["master"]))
            if flops != current["cells"]:
                fail(f"{where}: chain {current['index']} lists {flops} flops for {current['cells']} cells")
            current = None
            continue
        found = ELEMENT.match(line)
        if not found or int(found.group(1)) != len(current["elements"]):
            fail(f"{where}: unparsed element: {line[:80]}")
        current["elements"].append({"name": found.group(2).replace("\\", ""), "master": found.group(3),
                                    "in": found.group(4), "out": found.group(5)})
    if current is not None:
        fail(f"{path}: chain {current['index']} has no end")
    if design is None or declared is None:
        fail(f"{path}: no design or chains line")
    if declared != len(chains):
        fail(f"{path}: declares {declared} chains and lists {len(chains)}")
    return design, chains


def read_sync_patterns(paths):
    patterns = []
    for path in paths:
        for line in open(path):
            found = re.match(r"^\s*set\s+sync_first_stages\s+\{(.*)\}", line)
            if found:
                patterns += found.group(1).split()
    if not patterns:
        fail("no sync_first_stages patterns in " + " ".join(paths))
    return patterns


# ----------------------------------------------------------------------------
# Lengths and partition segments
# ----------------------------------------------------------------------------

def owner_of(element):
    return element["name"].split("/", 1)[0] if "/" in element["name"] else ""


def check_segments(chain, partition_chains, report):
    index = chain["index"]
    elements = chain["elements"]
    per_partition = len(partition_chains)
    owners = {owner_of(e) for e in elements if not LATCH.match(e["master"])}
    partitions = sorted(owner for owner in owners if owner)
    own = sum(1 for e in elements if not owner_of(e) and not LATCH.match(e["master"]))
    wanted = f"u_part{index // per_partition}"
    report(partitions == [wanted] and own > 0,
           f"segments chain {index}: {own} top cells and segment(s) of {', '.join(partitions) or 'no partition'}, "
           f"planned {wanted}")

    # The partition segment must be that partition's own chain, cell by cell.
    inner = [e["name"].split("/", 1)[1] for e in elements
             if owner_of(e) == wanted and not LATCH.match(e["master"])]
    segment = partition_chains.get(index % per_partition)
    planned = [e["name"] for e in segment["elements"]] if segment else None
    report(inner == planned, f"segment chain {index}: {len(inner)} cells of {wanted}, "
           f"its chain {index % per_partition} has {len(planned) if planned else 0}")

    # A latch must stand at every step into or out of a partition.
    bare = 0
    for before, after in zip(elements, elements[1:]):
        if owner_of(before) != owner_of(after):
            if not (LATCH.match(before["master"]) or LATCH.match(after["master"])):
                bare += 1
    report(bare == 0, f"lockup chain {index}: {bare} boundary crossing(s) without a lockup latch")


def main():
    parser = argparse.ArgumentParser(description="Scan chain count, balance and chain ends.")
    parser.add_argument("chains", help="chain file of the level")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--max-spread-pct", type=float, required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings with sync_first_stages")
    parser.add_argument("--partition-chains", help="chain file of the partition that every top chain passes")
    args = parser.parse_args()

    design, chains = read_chains(args.chains)
    patterns = read_sync_patterns(args.settings)
    partition_chains = None
    if args.partition_chains:
        name, partition_chains = read_chains(args.partition_chains)
        if name != "sbu_part":
            fail(f"{args.partition_chains} is the chain file of {name}, not of sbu_part")

    failures = []

    def report(passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            failures.append(text)

    report(len(chains) == args.count, f"count {design}: {len(chains)} chains, planned {args.count}")

    lengths = {}
    for index in sorted(chains):
        chain = chains[index]
        # A lockup latch adds no shift cycle, so only flops count.
        lengths[index] = sum(1 for e in chain["elements"] if not LATCH.match(e["master"]))
        if partition_chains is not None:
            check_segments(chain, partition_chains, report)
        flops = [e["name"] for e in chain["elements"] if not LATCH.match(e["master"])]
        if not flops:
            report(False, f"end chain {index}: the chain is empty")
            continue
        last = flops[-1]
        stage = next((p for p in patterns if fnmatch.fnmatchcase(last, p)), None)
        report(stage is None, f"end chain {index}: {last}"
               + (f" is a synchronizer's first stage ({stage})" if stage else ""))

    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = 100.0 * (longest - shortest) / longest if longest else 100.0
        report(spread <= args.max_spread_pct,
               f"balance {design}: {shortest} to {longest} cells, spread {spread:.2f}%, "
               f"at most {args.max_spread_pct:g}%")

    if failures:
        fail(f"{len(failures)} check(s) fail")
    print(f"scan_lengths.py: {design} passes")


if __name__ == "__main__":
    main()
