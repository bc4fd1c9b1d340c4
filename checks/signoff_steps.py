#!/usr/bin/env python3
# ============================================================================
# signoff_steps.py : steps and summary of the whole sign-off
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import time

# Lines that make prints about itself, which say nothing of the step
MAKE_LINE = re.compile(r"^\S*make(\[\d+\])?: ")
# The flat checks exit 0 on items that signoff/pending lists
OPEN_LINE = re.compile(r"^[\w ]+: OPEN$")
RESULTS = ("PASS", "FAIL", "OPEN", "NOT-RUN")


def read_results(path):
    results = {}
    if not os.path.isfile(path):
        return results
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in RESULTS:
                sys.exit(f"signoff_steps.py: {path} has a line it cannot read: {line.strip()}")
            results[fields[0]] = fields[1:]
    return results


def record(path, name, result, status, seconds, detail):
    detail = detail.replace("\t", " ")
    with open(path, "a") as channel:
        channel.write(f"{name}\t{result}\t{status}\t{seconds:.0f}\t{detail}\n")


# ----------------------------------------------------------------------------
# One step
# ----------------------------------------------------------------------------

def run(args):
    if not args.command:
        sys.exit("signoff_steps.py: no command after --")
    os.makedirs(args.dir, exist_ok=True)
    results_path = os.path.join(args.dir, "results.txt")

    for earlier in args.after:
        if read_results(results_path).get(earlier, ["NOT-RUN"])[0] != "PASS":
            print(f"{args.name}: not run, {earlier} did not pass")
            record(results_path, args.name, "NOT-RUN", "-", 0, f"{earlier} did not pass")
            return

    print(f"{args.name}: {' '.join(args.command)}", flush=True)
    start = time.time()
    tail = collections.deque(maxlen=50)
    open_seen = False
    with open(os.path.join(args.dir, f"{args.name}.log"), "w") as log:
        try:
            process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, text=True, errors="replace")
        except OSError as error:
            record(results_path, args.name, "FAIL", "-", 0, f"cannot start: {error}")
            print(f"{args.name}: FAIL, cannot start: {error}")
            return
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            log.write(line)
            line = line.rstrip("\n")
            if line.strip():
                tail.append(line)
            open_seen = open_seen or bool(OPEN_LINE.match(line.strip()))
        status = process.wait()
    seconds = time.time() - start

    last = tail[-1].strip() if tail else ""
    detail = next((line.strip() for line in reversed(tail) if not MAKE_LINE.match(line)), last or "no output")
    if status != 0:
        result = "FAIL"
    elif args.verdict:
        # SIGNOFF OPEN and PARTIAL exit 0 as well, and only PASS signs off.
        detail = last or "no verdict line"
        result = "PASS" if last.startswith("SIGNOFF PASS") else "OPEN" if last.startswith("SIGNOFF OPEN") else "FAIL"
    else:
        result = "OPEN" if open_seen else "PASS"
    record(results_path, args.name, result, status, seconds, detail)
    print(f"{args.name}: {result} (exit {status}, {seconds / 60:.1f} min)")


# ----------------------------------------------------------------------------
# Summary table
# ----------------------------------------------------------------------------

def summary(args):
    results = read_results(args.results)
    rows = []
    for name in args.steps:
        result, status, seconds, detail = results.get(name, ["NOT-RUN", "-", "0", "no result recorded"])
        rows.append((name, result, status, f"{int(seconds) / 60:.1f}", detail))
    for name in sorted(set(results) - set(args.steps)):
        rows.append((name, "FAIL", "-", "0.0", "step not in the list of sign-off steps"))

    width = max(len(row[0]) for row in rows)
    lines = [f"{'Step':<{width}}  {'Result':<7}  {'Exit':>4}  {'Minutes':>7}  Detail",
             f"{'-' * width}  {'-' * 7}  {'-' * 4}  {'-' * 7}  {'-' * 6}"]
    for name, result, status, minutes, detail in rows:
        lines.append(f"{name:<{width}}  {result:<7}  {status:>4}  {minutes:>7}  {detail}")
    passed = sum(row[1] == "PASS" for row in rows)
    verdict = "PASS" if passed == len(rows) else "FAIL"
    lines += ["", f"make signoff: {verdict}, {passed} of {len(rows)} steps passed"]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as channel:
        channel.write(text)
    if verdict != "PASS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the steps of the whole sign-off and sum them up.")
    commands = parser.add_subparsers(dest="action", required=True)

    step = commands.add_parser("run", help="run one step and record its result")
    step.add_argument("--dir", required=True, help="folder of the logs and results.txt")
    step.add_argument("--name", required=True)
    step.add_argument("--after", nargs="*", default=[], help="steps that must have passed first")
    step.add_argument("--verdict", action="store_true", help="judge the sign-off command's last line")
    step.add_argument("command", nargs=argparse.REMAINDER)

    table = commands.add_parser("summary", help="print and write the table, exit 1 unless every step passed")
    table.add_argument("--results", required=True)
    table.add_argument("--steps", nargs="+", required=True)
    table.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.action == "run":
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        run(args)
    else:
        summary(args)


if __name__ == "__main__":
    main()
