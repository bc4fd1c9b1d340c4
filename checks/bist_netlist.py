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

CELLS = {(256, 128): "fakeram_256x128", (64, 256): "fakeram7_64x256",
         (64, 64): "fakeregfile_64x64", (256, 64): "fakeram_256x64"}
LEVEL_CELLS = {"in a partition": ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"),
               "at the top": ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64", "fakeram_256x64")}

# Run window on tile_ready, in clk cycles
START_LIMIT = 12
LENGTH_RANGE = (21760, 22400)
AXI_CLOCK = 32

FAULT_ARG = re.compile(r"^\+fault=(\d+),(\d+),(\d+)(?:,([01]))?$")
FAULT_SEEN = re.compile(r": macro (\d+) address (\d+) bit (\d+) stuck at ([01])$")
STATUS = re.compile(r"^BIST_STATUS (axi|tap) 0x([0-9a-fA-F]{8})$")
UNIT = re.compile(r"^UNIT_STATUS 0x([0-9a-fA-F]{8})$")
CYCLES = re.compile(r"^BIST_CYCLES (\d+)$")
SOURCE = re.compile(r"^BIST_SOURCE (\w+)$")
AXI_PERIODS = re.compile(r"^AXI_CLOCK (\d+) clk cycles in 16 periods$")
BEFORE = re.compile(r"^BIST_BEFORE axi 0x([0-9a-fA-F]{8}) tap 0x([0-9a-fA-F]{8}) tile_ready ([01xzXZ])$")
POLL = re.compile(r"^BIST_POLL ready ([01xzXZ]{3}) unit 0x([0-9a-fA-F]{8}) status 0x([0-9a-fA-F]{8})$")
WINDOW = re.compile(r"^BIST_WINDOW (?:start (-?\d+) length (\d+)|none)$")


class CheckError(Exception):
    pass


def macro_name(macro):
    level = f"partition {macro // 10}" if macro < 40 else "top"
    return f"{CELLS[SHAPES[macro]]}, {level}"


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


def source_of(plusargs):
    sources = [word.split("=", 1)[1] for word in plusargs.split() if word.startswith("+source=")]
    if len(sources) > 1 or (sources and sources[0] not in ("axi", "tap")):
        raise CheckError(f"cannot read the start interface in '{plusargs}'")
    return sources[0] if sources else "axi"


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
    source = None
    periods = None
    before = None
    window = None
    polls = []
    injected = []
    for line in lines:
        if SOURCE.match(line):
            source = SOURCE.match(line).group(1)
        elif AXI_PERIODS.match(line):
            periods = int(AXI_PERIODS.match(line).group(1))
        elif BEFORE.match(line):
            before = BEFORE.match(line).groups()
        elif POLL.match(line):
            polls.append(POLL.match(line).groups())
        elif WINDOW.match(line):
            window = WINDOW.match(line).groups()
        elif STATUS.match(line):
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
    if None in (source, periods, before, window) or not polls:
        raise CheckError("BIST_SOURCE, AXI_CLOCK, BIST_BEFORE, BIST_POLL or BIST_WINDOW missing")

    # Start path and clock
    if source != source_of(plusargs):
        raise CheckError(f"started over {source}, the run asks for {source_of(plusargs)}")
    if periods != AXI_CLOCK:
        raise CheckError(f"axi_clk_out has {periods} clk cycles in 16 periods, expected {AXI_CLOCK}")
    if int(before[0], 16) or int(before[1], 16) or before[2] != "1":
        raise CheckError(f"before the start BIST_STATUS reads 0x{before[0]} over AXI and 0x{before[1]} over the "
                         f"TAP with tile_ready {before[2]}, expected 0, 0 and 1")

    # Run in progress
    if int(polls[0][2], 16) & 1:
        raise CheckError("the first poll already finds BIST done")
    running = [poll for poll in polls if not int(poll[2], 16) & 1]
    for ready, unit_text, word_text in running:
        if ready != "000" or not int(unit_text, 16) & 0x4 or int(word_text, 16):
            raise CheckError(f"a poll during the run finds readies {ready}, STATUS 0x{unit_text} and BIST_STATUS "
                             f"0x{word_text}, expected 000, bit 2 set and 0")
    if window[0] is None:
        raise CheckError("tile_ready did not fall and rise again around the run")
    start, length = int(window[0]), int(window[1])
    if not 0 <= start <= START_LIMIT:
        raise CheckError(f"BIST started {start} clk cycles after the {source} request, expected 0 to {START_LIMIT}")
    if not LENGTH_RANGE[0] <= length <= LENGTH_RANGE[1]:
        raise CheckError(f"tile_ready low for {length} clk cycles, expected {LENGTH_RANGE[0]} to {LENGTH_RANGE[1]}")
    timing = f"started over {source} after {start} cycles, {length} cycles long"

    # Result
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
        return f"BIST_STATUS 0x{word:08x}, clean memories pass, {timing}"

    macro, address = wanted
    if [fault[:2] for fault in injected] != [wanted]:
        raise CheckError(f"the models report faults {injected}, expected one in macro {macro} at address {address}")
    if not status["fail"]:
        raise CheckError(f"expected macro {macro} address {address}, BIST_STATUS 0x{word:08x} reports no failure")
    if (status["macro"], status["address"]) != wanted:
        raise CheckError(f"expected macro {macro} address {address}, BIST_STATUS 0x{word:08x} reports macro "
                         f"{status['macro']} address {status['address']}")
    return f"BIST_STATUS 0x{word:08x} names macro {macro} ({macro_name(macro)}) address {address}, {timing}"


# ----------------------------------------------------------------------------
# Coverage of the passing runs
# ----------------------------------------------------------------------------

def coverage(passed):
    """Report lines and problems: a clean run through each start interface,
    and a corrupted macro of each cell type at each level."""
    report = []
    problems = []
    for source in ("axi", "tap"):
        names = [name for name, plusargs in passed
                 if expectation(plusargs) is None and source_of(plusargs) == source]
        if names:
            report.append(f"COVER clean start over {source}: {' '.join(names)}")
        else:
            problems.append(f"coverage: no passing run starts BIST over {source} on clean memories")
    corrupted = [expectation(plusargs)[0] for _, plusargs in passed if expectation(plusargs) is not None]
    for level, cells in LEVEL_CELLS.items():
        for cell in cells:
            macros = sorted({macro for macro in corrupted
                             if CELLS[SHAPES[macro]] == cell and (macro >= 40) == (level == "at the top")})
            if macros:
                report.append(f"COVER corrupted {cell} {level}: macros {' '.join(map(str, macros))}")
            else:
                problems.append(f"coverage: no passing run corrupts a {cell} {level}")
    return report, problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="BIST runs on the netlist: list them, or judge their logs.")
    parser.add_argument("--list", action="store_true", help="print the standard run list and stop")
    parser.add_argument("--runs", help="run list, one 'NAME PLUSARGS' a line")
    parser.add_argument("--logs", help="folder with NAME.log for every run")
    parser.add_argument("--coverage", action="store_true",
                        help="also require both start interfaces and every cell type at each level")
    arguments = parser.parse_args()

    if arguments.list:
        for name, plusargs in standard_runs():
            print(f"{name} {plusargs}")
        return 0

    problems = []
    passed = []
    try:
        if not arguments.runs or not arguments.logs:
            raise CheckError("--runs and --logs are required")
        runs = read_runs(arguments.runs)
        for name, plusargs in runs:
            try:
                verdict = judge(name, plusargs, os.path.join(arguments.logs, f"{name}.log"))
                print(f"PASS {name}: {verdict}")
                passed.append((name, plusargs))
            except (CheckError, OSError) as error:
                problems.append(f"{name}: {error}")
        failed = len(problems)
        if arguments.coverage:
            report, gaps = coverage(passed)
            for line in report:
                print(line)
            problems += gaps
    except (CheckError, OSError) as error:
        failed = len(problems) + 1
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"BIST NETLIST {'FAIL' if problems else 'PASS'}: {len(passed)} of {len(passed) + failed} runs pass")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
