#!/usr/bin/env python3
# ============================================================================
# bist_netlist.py : BIST runs on the netlist and their verdicts
# ============================================================================

import argparse
import os
import re
import sys

# Global macro number: (words, bits)
SHAPES = {}
for part in range(4):
    SHAPES[10 * part + 0] = (256, 128)
    SHAPES[10 * part + 1] = (256, 128)
    for bank in range(4):
        SHAPES[10 * part + 2 + bank] = (64, 256)
        SHAPES[10 * part + 6 + bank] = (64, 64)
SHAPES.update({40: (256, 128), 41: (256, 128), 42: (64, 64), 43: (256, 64),
               44: (64, 256), 45: (64, 256), 46: (64, 256), 47: (64, 256)})

FAULT_ARG = re.compile(r"^\+fault=(\d+),(\d+),(\d+)(?:,([01]))?$")
FAULT_SEEN = re.compile(r": macro (\d+) address (\d+) bit (\d+) stuck at ([01])$")
STATUS = re.compile(r"^BIST_STATUS (axi|tap) 0x([0-9a-fA-F]{8})$")
UNIT = re.compile(r"^UNIT_STATUS 0x([0-9a-fA-F]{8})$")
CYCLES = re.compile(r"^BIST_CYCLES (\d+)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------

def standard_runs():
    """Both memories clean through each interface, then one stuck bit in
    every macro, with first, last and inner addresses, both stuck values and
    alternating start interfaces."""
    runs = [("clean_axi", "+source=axi"), ("clean_tap", "+source=tap")]
    for macro in sorted(SHAPES):
        words, bits = SHAPES[macro]
        address = {1: words - 1, 2: 0}.get(macro % 4, (37 * macro + 11) % words)
        bit = (53 * macro + 7) % bits
        value = (macro // 2) % 2
        source = "axi" if macro % 2 == 0 else "tap"
        runs.append((f"macro_{macro:02d}", f"+source={source} +fault={macro},{address},{bit},{value}"))
    return runs


def read_runs(path):
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            name, _, plusargs = text.partition(" ")
            if not re.fullmatch(r"[\w.-]+", name):
                raise CheckError(f"{path}:{number}: bad run name '{name}'")
            runs.append((name, plusargs.strip()))
    if not runs:
        raise CheckError(f"{path}: no runs")
    return runs


def expectation(plusargs):
    faults = [FAULT_ARG.match(word) for word in plusargs.split() if word.startswith("+fault=")]
    if not faults:
        return None
    if len(faults) > 1 or faults[0] is None:
        raise CheckError(f"cannot read the fault in '{plusargs}'")
    macro, address, bit = (int(value) for value in faults[0].groups()[:3])
    if macro not in SHAPES or address >= SHAPES[macro][0] or bit >= SHAPES[macro][1]:
        raise CheckError(f"fault {macro},{address},{bit} lies outside every macro")
    return macro, address


# ----------------------------------------------------------------------------
# Verdict of one run
# ----------------------------------------------------------------------------

def fields(word):
    return {
        "done": word & 1,
        "fail": (word >> 1) & 1,
        "macro": (word >> 8) & 0x3F,
        "address": (word >> 16) & 0xFF,
        "reserved": word & 0xFF00C0FC,
    }


def judge(name, plusargs, log):
    wanted = expectation(plusargs)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    exits = [line for line in lines if line.startswith("simulation exit ")]
    if not exits or lines[-1] != exits[-1]:
        raise CheckError("the simulation exit status is not the last line")
    errors = [line for line in lines if line.startswith("BIST_ERROR ")]
    if errors:
        raise CheckError(errors[0])
    if exits[-1] != "simulation exit 0":
        raise CheckError(exits[-1])
    if "BIST_END" not in lines:
        raise CheckError("the run did not finish (BIST_END missing)")

    words = {}
    unit = None
    cycles = None
    injected = []
    for line in lines:
        if STATUS.match(line):
            kind, text = STATUS.match(line).groups()
            words[kind] = int(text, 16)
        elif UNIT.match(line):
            unit = int(UNIT.match(line).group(1), 16)
        elif CYCLES.match(line):
            cycles = int(CYCLES.match(line).group(1))
        elif FAULT_SEEN.search(line):
            injected.append(tuple(int(value) for value in FAULT_SEEN.search(line).groups()))
    if set(words) != {"axi", "tap"} or unit is None or cycles is None:
        raise CheckError("BIST_STATUS over AXI and TAP, UNIT_STATUS or BIST_CYCLES missing")
    if words["axi"] != words["tap"]:
        raise CheckError(f"BIST_STATUS reads 0x{words['axi']:08x} over AXI and 0x{words['tap']:08x} over the TAP")
    word = words["axi"]
    status = fields(word)
    if unit & 0x4:
        raise CheckError(f"STATUS 0x{unit:08x} still shows BIST running")
    if not status["done"] or status["reserved"]:
        raise CheckError(f"BIST_STATUS 0x{word:08x} is not a finished result")

    if wanted is None:
        if injected:
            raise CheckError(f"a clean run, but a model reports a fault {injected[0]}")
        if status["fail"] or status["macro"] or status["address"]:
            raise CheckError(f"clean memories, but BIST_STATUS 0x{word:08x} reports macro "
                             f"{status['macro']} address {status['address']}")
        return f"BIST_STATUS 0x{word:08x}, clean memories pass, done within {cycles} cycles"

    macro, address = wanted
    if [fault[:2] for fault in injected] != [wanted]:
        raise CheckError(f"the models report faults {injected}, expected one in macro {macro} at address {address}")
    if not status["fail"]:
        raise CheckError(f"expected macro {macro} address {address}, BIST_STATUS 0x{word:08x} reports no failure")
    if (status["macro"], status["address"]) != wanted:
        raise CheckError(f"expected macro {macro} address {address}, BIST_STATUS 0x{word:08x} reports macro "
                         f"{status['macro']} address {status['address']}")
    return f"BIST_STATUS 0x{word:08x} names macro {macro} address {address}, done within {cycles} cycles"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="BIST runs on the netlist: list them, or judge their logs.")
    parser.add_argument("--list", action="store_true", help="print the standard run list and stop")
    parser.add_argument("--runs", help="run list, one 'NAME PLUSARGS' a line")
    parser.add_argument("--logs", help="folder with NAME.log for every run")
    arguments = parser.parse_args()

    if arguments.list:
        for name, plusargs in standard_runs():
            print(f"{name} {plusargs}")
        return 0

    problems = []
    passed = 0
    try:
        if not arguments.runs or not arguments.logs:
            raise CheckError("--runs and --logs are required")
        runs = read_runs(arguments.runs)
        for name, plusargs in runs:
            try:
                verdict = judge(name, plusargs, os.path.join(arguments.logs, f"{name}.log"))
                print(f"PASS {name}: {verdict}")
                passed += 1
            except (CheckError, OSError) as error:
                problems.append(f"{name}: {error}")
    except (CheckError, OSError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"BIST NETLIST {'FAIL' if problems else 'PASS'}: {passed} of {passed + len(problems)} runs pass")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
