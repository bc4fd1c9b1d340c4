#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : verdict on the flat setup and hold reports
# ============================================================================

import argparse
import os
import re
import sys

HEADER = ("mode", "corner", "top_netlist", "top_spef", "part_netlist", "part_spef",
          "instances", "part_sdc", "clocks", "unannotated")
CHECKS = ("setup", "hold")
CLASSES = ("top", "partition", "across")
PREFIX = "flat_timing_"
# Each partition copy leaves a dozen constant nets without parasitics, while
# a top SPEF that misses the netlist's names leaves some 80,000.
UNANNOTATED_LIMIT = 1000
INPUTS_KEY = "flat_timing_inputs"

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"(?:{NUMBER}|none)"
CHECK = "(?:setup|hold)"
LINE_PATTERNS = [
    ("header", re.compile(r"^(" + "|".join(HEADER) + r")\s+(\S.*)$")),
    ("wns", re.compile(rf"^({CHECK})_wns_ps\s+({SLACK})$")),
    ("tns", re.compile(rf"^({CHECK})_tns_ps\s+({NUMBER})$")),
    ("endpoints", re.compile(rf"^({CHECK})_endpoints\s+(\d+)$")),
    ("failing", re.compile(rf"^({CHECK})_failing\s+(\d+)$")),
    ("worst", re.compile(rf"^({CHECK})_worst_(top|partition|across)\s+(?:none|({NUMBER})\s+(\S+)\s+(\S+))$")),
    ("path", re.compile(rf"^path\s+({CHECK})\s+({NUMBER})\s+(top|partition|across)\s+(\S+)\s+(\S+)$")),
    ("end", re.compile(r"^end$")),
]


def read_pending(path):
    pending = {}
    with open(path) as channel:
        for line in channel:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            pending[key] = reason.strip()
    return pending


def number(text):
    return None if text == "none" else float(text)


class Report:
    """One session's summary, read strictly: every line must be known."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.values = {}
        self.paths = {check: [] for check in CHECKS}
        self.ends = {}
        self.errors = []
        self.ended = False
        with open(path) as channel:
            lines = channel.read().splitlines()
        for index, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if self.ended:
                self.errors.append(f"line {index} follows the end line")
                continue
            self.parse(index, line.strip())
        if not self.ended:
            self.errors.append("no end line, the report is cut short")
        for key in HEADER:
            if key not in self.header:
                self.errors.append(f"no {key} line")
        if not self.header.get("unannotated", "0").isdigit():
            self.errors.append(f"unannotated is no count: {self.header['unannotated']}")
        for check in CHECKS:
            for item in ("wns", "tns", "endpoints", "failing") + tuple(f"worst_{c}" for c in CLASSES):
                if (check, item) not in self.values:
                    self.errors.append(f"no {check}_{item} line")

    def parse(self, index, line):
        for kind, pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if not match:
                continue
            fields = match.groups()
            if kind == "header":
                self.store(index, self.header, fields[0], fields[1].strip())
            elif kind == "worst":
                slack = None if fields[2] is None else float(fields[2])
                self.store(index, self.values, (fields[0], f"worst_{fields[1]}"), slack)
                self.ends[(fields[0], fields[1])] = fields[3:]
            elif kind in ("wns", "tns"):
                self.store(index, self.values, (fields[0], kind), number(fields[1]))
            elif kind in ("endpoints", "failing"):
                self.store(index, self.values, (fields[0], kind), int(fields[1]))
            elif kind == "path":
                self.paths[fields[0]].append((float(fields[1]), fields[2], fields[3], fields[4]))
            else:
                self.ended = True
            return
        self.errors.append(f"line {index} cannot be read: {line}")

    def store(self, index, table, key, value):
        if key in table:
            self.errors.append(f"line {index} repeats {key if isinstance(key, str) else '_'.join(key)}")
        table[key] = value


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing reports.")
    parser.add_argument("--dir", required=True, help="folder with flat_MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", required=True, help="open items, one 'KEY reason' a line")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    results = []
    failed_keys = set()
    development = []
    bare = []
    table = []

    def judge(key, ok, text):
        if ok:
            results.append(("PASS", key, text))
        elif key in pending:
            failed_keys.add(key)
            results.append(("OPEN", key, f"{text} (listed: {pending[key]})"))
        else:
            failed_keys.add(key)
            results.append(("FAIL", key, text))

    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            path = os.path.join(args.dir, f"flat_{name}.rpt")
            if not os.path.isfile(path):
                results.append(("FAIL", PREFIX + name, f"report missing: {path}"))
                continue
            report = Report(path)
            if report.header.get("mode", mode) != mode or report.header.get("corner", corner) != corner:
                report.errors.append(f"report is for {report.header.get('mode')} "
                                     f"{report.header.get('corner')}")
            for error in report.errors:
                results.append(("FAIL", PREFIX + name, error))
            if report.errors:
                continue

            if report.header["top_spef"] == "none" or report.header["clocks"] != "propagated":
                development.append(name)
            elif int(report.header["unannotated"]) > UNANNOTATED_LIMIT:
                bare.append(f"{name} ({report.header['unannotated']})")

            row = [mode, corner]
            for check in CHECKS:
                key = f"{PREFIX}{name}_{check}"
                wns = report.values[(check, "wns")]
                endpoints = report.values[(check, "endpoints")]
                failing = report.values[(check, "failing")]
                worst_path = min((entry[0] for entry in report.paths[check]), default=None)
                row += [wns, report.values[(check, "tns")], failing]
                row += [report.values[(check, f"worst_{c}")] for c in CLASSES]

                if endpoints == 0 or wns is None:
                    results.append(("FAIL", key, "no constrained endpoint"))
                    continue
                # The summary and the path list come from separate queries, so
                # they must agree to the last printed digit.
                if (wns < -0.01 and failing == 0) or (failing > 0 and worst_path is None):
                    results.append(("FAIL", key, f"WNS {wns:.2f} ps disagrees with {failing} failing endpoints"))
                    continue
                if worst_path is not None and abs(worst_path - wns) > 0.015:
                    results.append(("FAIL", key, f"WNS {wns:.2f} ps disagrees with worst path {worst_path:.2f} ps"))
                    continue

                text = f"WNS {wns:.1f} ps, TNS {report.values[(check, 'tns')]:.1f} ps, {failing} failing"
                for klass in CLASSES:
                    slack = report.values[(check, f"worst_{klass}")]
                    if slack is not None and slack < 0:
                        start, end = report.ends[(check, klass)]
                        text += f", {klass} {slack:.1f} ps {start} -> {end}"
                judge(key, wns >= 0 and failing == 0, text)
            table.append(row)

    if development or bare:
        text = []
        if development:
            text.append("top without parasitics or with ideal clocks in " + " ".join(development))
        if bare:
            text.append("drivers without parasitics beside the top's SPEF in " + " ".join(bare))
        judge(INPUTS_KEY, False, ", ".join(text))

    # A pending row of this check under which nothing fails must go.
    for key in sorted(pending):
        if (key.startswith(PREFIX) or key == INPUTS_KEY) and key not in failed_keys:
            results.append(("FAIL", key, "listed in pending, but nothing fails under it"))

    # Figures by mode and corner
    def cell(value):
        return "-" if value is None else f"{value:.1f}"

    print("mode     corner  setup_wns  setup_tns  fail  top  partition  across  "
          "| hold_wns  hold_tns  fail  top  partition  across")
    for row in table:
        setup, hold = row[2:8], row[8:14]
        print(f"{row[0]:<8} {row[1]:<6} {cell(setup[0]):>9} {cell(setup[1]):>10} {setup[2]:>5} "
              f"{cell(setup[3]):>6} {cell(setup[4]):>9} {cell(setup[5]):>7}  | "
              f"{cell(hold[0]):>8} {cell(hold[1]):>9} {hold[2]:>5} "
              f"{cell(hold[3]):>6} {cell(hold[4]):>9} {cell(hold[5]):>7}")
    print()
    for verdict, key, text in results:
        print(f"{verdict} {key}: {text}")

    verdicts = {verdict for verdict, _, _ in results}
    if "FAIL" in verdicts:
        print("flat timing: FAIL")
        sys.exit(1)
    print("flat timing: OPEN" if "OPEN" in verdicts else "flat timing: PASS")


if __name__ == "__main__":
    main()
