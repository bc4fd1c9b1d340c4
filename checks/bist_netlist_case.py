#!/usr/bin/env python3
# ============================================================================
# bist_netlist_case.py : netlist copy with one output port tied
# ============================================================================

import argparse
import re
import sys

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser(description="Write a netlist whose output port is cut from its driver and tied.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edit", required=True, help="file with one line 'tie PORT VALUE'")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.edit) as handle:
            words = handle.read().split()
        if len(words) != 3 or words[0] != "tie" or words[2] not in ("0", "1"):
            raise ValueError(f"{arguments.edit}: expected 'tie PORT 0' or 'tie PORT 1'")
        port, value = words[1], words[2]

        with open(arguments.netlist) as handle:
            text = handle.read()
        declaration = re.search(r"(?m)^\s*output\s+" + re.escape(port) + r"\s*;\n", text)
        if not declaration:
            raise ValueError(f"{port} is not a one-bit output of the netlist")
        drivers = [match for match in re.finditer(r"\.(\w+)\s*\(\s*" + re.escape(port) + r"\s*\)", text)
                   if match.group(1) in OUTPUT_PINS]
        if len(drivers) != 1:
            raise ValueError(f"{len(drivers)} cell outputs drive {port}")

        # The old driver keeps a dangling net of its own
        driver = drivers[0]
        cut = f"{port}_cut"
        text = text[:driver.start()] + f".{driver.group(1)}({cut})" + text[driver.end():]
        end = text.rindex("endmodule")
        text = text[:end] + f" assign {port} = 1'b{value};\n" + text[end:]
        text = text[:declaration.end()] + f" wire {cut};\n" + text[declaration.end():]

        with open(arguments.out, "w") as handle:
            handle.write(text)
    except (OSError, ValueError) as error:
        print(f"bist_netlist_case.py: {error}", file=sys.stderr)
        return 1

    print(f"{port} tied to {value}, its driver's {driver.group(1)} pin now drives {cut}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
