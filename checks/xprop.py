#!/usr/bin/env python3
# ============================================================================
# xprop.py : control outputs after reset, from the four-state run
# ============================================================================

import argparse
import re
import sys

# Outputs that the interface defines in every cycle once reset has ended
JUDGED = [
    "row_ready", "tile_ready", "coord_ready", "res_valid",
    "axi_clk_out", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
    "axi_arready", "axi_rvalid", "axi_rresp",
    "tdo",
]

# Reported only, with the reason
REPORTED = {
    "scan_out": "follows the last register of each chain, which needs no reset in functional mode",
    "res_kind": "qualified by res_valid",
    "res_index": "qualified by res_valid",
    "res_word": "qualified by res_valid",
    "res_last": "qualified by res_valid",
    "res_data": "qualified by res_valid",
    "axi_rdata": "qualified by axi_rvalid",
}

PORT = re.compile(r"^XPROP_PORT (\S+) samples (\d+) unknown (\d+) first (.+)$")
IN_RESET = re.compile(r"^XPROP_IN_RESET samples (\d+) held (\d+) first (.+)$")
CLOCK = re.compile(r"^XPROP_AXI_CLOCK clk_cycles (\d+) rising_edges (\d+)$")


class CheckError(Exception):
    pass


def read_log(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    exits = [line for line in lines if line.startswith("simulation exit ")]
    if not exits or lines[-1] != exits[-1]:
        raise CheckError(f"{path}: the simulation exit status is not the last line")
    if exits[-1] != "simulation exit 0":
        raise CheckError(f"{path}: {exits[-1]}")
    if "XPROP_END" not in lines:
        raise CheckError(f"{path}: the run did not finish (XPROP_END missing)")
    ports = {}
    in_reset = None
    clock = None
    resets = None
    for line in lines:
        if PORT.match(line):
            name, samples, unknown, first = PORT.match(line).groups()
            ports[name] = (int(samples), int(unknown), first)
        elif IN_RESET.match(line):
            samples, held, first = IN_RESET.match(line).groups()
            in_reset = (int(samples), int(held), first)
        elif CLOCK.match(line):
            clock = tuple(int(value) for value in CLOCK.match(line).groups())
        elif line.startswith("XPROP_RESETS "):
            resets = line[len("XPROP_RESETS "):]
    if in_reset is None or clock is None or resets is None:
        raise CheckError(f"{path}: XPROP_RESETS, XPROP_IN_RESET or XPROP_AXI_CLOCK missing")
    return resets, in_reset, clock, ports


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state run after minimum-length resets.")
    parser.add_argument("--log", required=True, help="simulation log")
    arguments = parser.parse_args()

    problems = []
    try:
        resets, in_reset, clock, ports = read_log(arguments.log)
        print(f"resets: {resets}")

        samples, held, first = in_reset
        if samples == 0:
            problems.append("no sample was taken during the resets")
        elif held != samples:
            problems.append(f"during reset a port offered a transfer or was unknown in {samples - held} "
                            f"of {samples} samples, first {first}")
        else:
            print(f"PASS in reset: stream and AXI handshakes 0 in all {samples} samples")

        for name in JUDGED:
            if name not in ports:
                problems.append(f"{name}: no result in the log")
                continue
            count, unknown, first = ports[name]
            if count == 0:
                problems.append(f"{name}: never sampled")
            elif unknown:
                problems.append(f"{name}: unknown in {unknown} of {count} samples after reset, first {first}")
            else:
                print(f"PASS {name}: 0 or 1 in all {count} samples after reset")

        cycles, edges = clock
        if abs(edges - cycles // 2) > 1:
            problems.append(f"axi_clk_out rose {edges} times in {cycles} clk cycles, expected {cycles // 2}")
        else:
            print(f"PASS axi_clk_out: {edges} rising edges in {cycles} clk cycles")

        for name, reason in REPORTED.items():
            if name not in ports:
                problems.append(f"{name}: no result in the log")
                continue
            count, unknown, first = ports[name]
            state = "known" if unknown == 0 else f"unknown in {unknown} of {count} samples"
            print(f"INFO {name}: {state}, not judged ({reason})")
    except (CheckError, OSError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    print("XPROP " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
