#!/usr/bin/env python3
# ============================================================================
# scan_shift_case.py : netlist copy with one scan cell bypassed
# ============================================================================

import argparse
import re
import sys

from scan_shift import CheckError, FLOP, read_chains


def instance_span(text, name):
    """Start and end of the instance statement called name."""
    spelled = re.escape("\\" + name) + r"\s" if re.search(r"[^\w$]", name) else re.escape(name) + r"\b"
    matches = [match for match in re.finditer(r"(?m)^\s*[A-Za-z_]\w*\s+" + spelled + r"\s*\(", text)]
    if len(matches) != 1:
        raise CheckError(f"{len(matches)} instances named {name} in the netlist")
    start = matches[0].start()
    end = text.index(");", start)
    return start, end


def scan_input(text, span):
    match = re.search(r"\.SI\s*\(\s*([^()\s]+)\s*\)", text[span[0]:span[1]])
    if not match:
        raise CheckError(f"no SI connection in '{text[span[0]:span[1]][:80]}'")
    return match, span[0]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist in which one scan cell drops out of its chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edit", required=True, help="file with one line 'bypass chain C position P'")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.edit) as handle:
            words = handle.read().split()
        if len(words) != 5 or words[:2] != ["bypass", "chain"] or words[3] != "position":
            raise CheckError(f"{arguments.edit}: expected 'bypass chain C position P'")
        chain_index, position = int(words[2]), int(words[4])

        _, chains = read_chains(arguments.chains)
        if chain_index >= len(chains):
            raise CheckError(f"there is no chain {chain_index}")
        elements = chains[chain_index]["elements"]
        if position + 1 >= len(elements):
            raise CheckError(f"chain {chain_index} has only {len(elements)} elements")
        skipped, following = elements[position], elements[position + 1]
        for element in (skipped, following):
            if not FLOP.match(element["master"]) or "/" in element["name"]:
                raise CheckError(f"{element['name']} is not a scan flop of this netlist")

        with open(arguments.netlist) as handle:
            text = handle.read()

        # The next cell takes the skipped cell's scan input, so the chain is one
        # cell shorter while the definitions still list it.
        source, _ = scan_input(text, instance_span(text, skipped["name"]))
        target, offset = scan_input(text, instance_span(text, following["name"]))
        start = offset + target.start(1)
        end = offset + target.end(1)
        text = text[:start] + source.group(1) + text[end:]

        with open(arguments.out, "w") as handle:
            handle.write(text)
    except (CheckError, OSError, ValueError) as error:
        print(f"scan_shift_case.py: {error}", file=sys.stderr)
        return 1

    print(f"chain {chain_index}: {following['name']} takes SI from {source.group(1)}, "
          f"bypassing {skipped['name']} at position {position}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
