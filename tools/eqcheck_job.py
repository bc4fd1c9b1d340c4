#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : job file of one equivalence proof
# ============================================================================

import argparse
import os
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the job file of one equivalence proof.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--golden-netlist", action="store_true",
                        help="the golden is a gate netlist, compared register by register")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--reset", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset"])
    parser.add_argument("--hints")
    parser.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    parser.add_argument("--several-clocks", action="store_true")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The checker refuses links and inputs beside its job, so every path is
    # resolved here and the inputs must lie one folder below the job.
    work = os.path.dirname(os.path.realpath(args.out))
    inputs = {}
    for name in ("golden", "candidate", "boxes"):
        path = os.path.realpath(getattr(args, name))
        if os.path.dirname(os.path.dirname(path)) != work:
            sys.exit(f"eqcheck_job.py: {path} is not one folder below {work}")
        if not os.path.isfile(path):
            sys.exit(f"eqcheck_job.py: no file {path}")
        inputs[name] = os.path.relpath(path, work)
    hints = None
    if args.hints:
        hints = os.path.realpath(args.hints)
        if not os.path.isfile(os.path.join(hints, "hints.lec")):
            sys.exit(f"eqcheck_job.py: no hints.lec in {hints}")
    for lib in args.libs:
        if not os.path.isfile(lib):
            sys.exit(f"eqcheck_job.py: no library {lib}")

    lines = [
        "input_paths:",
        f"  - {quoted([inputs['golden'], inputs['boxes']])}",
        f"  - {quoted([inputs['candidate'], inputs['boxes']])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libs)}",
    ]
    if args.golden_netlist:
        lines += ["mode: strict", "registers: paired", "coarse_cells: false"]
    else:
        lines += ["mode: replace", f"golden_x: {args.golden_x}", "coarse_cells: true"]
    lines.append(f"clock: {quoted(args.clocks)}")
    if args.several_clocks:
        lines.append("control_rule: off")
    if args.constants:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constants)
        lines.append(f"constants: {{{pairs}}}")
    if args.reset:
        pairs = ", ".join(item.replace("=", ": ") for item in args.reset)
        lines.append(f"reset: {{{pairs}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.unset_registers:
        lines.append(f"unset_registers: {args.unset_registers}")
    if hints:
        lines.append(f"hints: {quoted([hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(args.out, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
