#!/usr/bin/env python3
# ============================================================================
# bist_netlist_case.py : bad netlist and log copies for BIST cases
# ============================================================================

import argparse
import os
import re
import sys

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


# ----------------------------------------------------------------------------
# Netlist with one output port tied
# ----------------------------------------------------------------------------

def tie_port(netlist, edit, out):
    with open(edit) as handle:
        words = handle.read().split()
    if len(words) != 3 or words[0] != "tie" or words[2] not in ("0", "1"):
        raise ValueError(f"{edit}: expected 'tie PORT 0' or 'tie PORT 1'")
    port, value = words[1], words[2]

    with open(netlist) as handle:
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

    with open(out, "w") as handle:
        handle.write(text)
    return f"{port} tied to {value}, its driver's {driver.group(1)} pin now drives {cut}"


# ----------------------------------------------------------------------------
# Run list and logs with edited copies
# ----------------------------------------------------------------------------

# Edit lines:
#   drop RUN
#   copy NAME RUN log|run PATTERN => REPLACEMENT
# A copy takes RUN's plusargs and log and replaces the first match of PATTERN
# in the log or in the plusargs.
def edit_logs(runs_file, logs, edit, out):
    runs = {}
    order = []
    with open(runs_file) as handle:
        for line in handle:
            name, _, plusargs = line.strip().partition(" ")
            if name:
                runs[name] = plusargs
                order.append(name)

    copies = []
    dropped = set()
    with open(edit) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split(None, 4)
            if words[0] == "drop" and len(words) == 2 and words[1] in runs:
                dropped.add(words[1])
            elif (words[0] == "copy" and len(words) == 5 and words[2] in runs and words[3] in ("log", "run")
                  and " => " in words[4]):
                pattern, replacement = words[4].split(" => ", 1)
                copies.append((words[1], words[2], words[3], pattern, replacement))
            else:
                raise ValueError(f"{edit}:{number}: cannot read '{text}'")

    os.makedirs(out, exist_ok=True)
    listed = [(name, runs[name]) for name in order if name not in dropped]
    for name in order:
        with open(os.path.join(logs, f"{name}.log"), errors="replace") as handle:
            log = handle.read()
        with open(os.path.join(out, f"{name}.log"), "w") as handle:
            handle.write(log)
    for name, source, kind, pattern, replacement in copies:
        with open(os.path.join(logs, f"{source}.log"), errors="replace") as handle:
            log = handle.read()
        plusargs = runs[source]
        if kind == "log":
            log, count = re.subn(pattern, replacement, log, count=1, flags=re.M)
        else:
            plusargs, count = re.subn(pattern, replacement, plusargs, count=1)
        if count != 1:
            raise ValueError(f"{name}: '{pattern}' not found in the {kind} of {source}")
        with open(os.path.join(out, f"{name}.log"), "w") as handle:
            handle.write(log)
        listed.append((name, plusargs))

    with open(os.path.join(out, "runs.txt"), "w") as handle:
        for name, plusargs in listed:
            handle.write(f"{name} {plusargs}\n")
    return f"{len(listed)} runs, {len(copies)} edited copies, {len(dropped)} dropped"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write a netlist with an output port tied, or a run list "
                                     "and logs with edited copies.")
    parser.add_argument("--netlist", help="netlist whose output port is cut from its driver and tied")
    parser.add_argument("--runs", help="run list whose logs are copied")
    parser.add_argument("--logs", help="folder with NAME.log for every run of --runs")
    parser.add_argument("--edit", required=True, help="'tie PORT VALUE' for a netlist, drop and copy lines for logs")
    parser.add_argument("--out", required=True, help="netlist file, or folder for the run list and logs")
    arguments = parser.parse_args()

    try:
        if arguments.netlist and not arguments.runs and not arguments.logs:
            message = tie_port(arguments.netlist, arguments.edit, arguments.out)
        elif arguments.runs and arguments.logs and not arguments.netlist:
            message = edit_logs(arguments.runs, arguments.logs, arguments.edit, arguments.out)
        else:
            raise ValueError("give either --netlist, or --runs with --logs")
    except (OSError, ValueError, re.error) as error:
        print(f"bist_netlist_case.py: {error}", file=sys.stderr)
        return 1

    print(message)
    return 0


if __name__ == "__main__":
    sys.exit(main())
