#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : verdict on the flat clock reports
# ============================================================================

import argparse
import os
import re
import sys

# Core clock tree limits over both levels, at every corner
INSERTION_LIMIT_PS = 650.0
SKEW_LIMIT_PS = 120.0

# Planned shares of the insertion, reported beside the measured ones
PLAN_TOP_PS = 240.0
PLAN_PARTITION_PS = 370.0

HEADER = ("mode", "corner", "top_netlist", "top_spef", "part_netlist", "part_spef",
          "instances", "part_sdc", "clocks", "unannotated")
JUDGED_MODE = "func"
PREFIX = "clock_tree_"
SLEW_PREFIX = "clock_slew_"
# Each partition copy leaves a dozen constant nets without parasitics, while
# a top SPEF that misses the netlist's names leaves some 80,000.
UNANNOTATED_LIMIT = 1000
INPUTS_KEY = "clock_tree_inputs"

NUMBER = r"-?\d+(?:\.\d+)?"
SINGLE = ("clock", "sinks", "memory_sinks", "insertion_mean_ps", "insertion_max_ps",
          "insertion_min_ps", "skew_ps", "slew_pins", "slew_over_count")
LINE_PATTERNS = [
    ("header", re.compile(r"^(" + "|".join(HEADER) + r")\s+(\S.*)$")),
    ("clock", re.compile(r"^(clock)\s+(\S+)$")),
    ("count", re.compile(r"^(sinks|memory_sinks|slew_pins|slew_over_count)\s+(\d+)$")),
    ("value", re.compile(rf"^(insertion_mean_ps|insertion_max_ps|insertion_min_ps|skew_ps)\s+({NUMBER})$")),
    ("pin", re.compile(rf"^(earliest|latest|slew_max_ps)\s+({NUMBER})\s+(\S+)$")),
    ("level", re.compile(rf"^level\s+(\S+)\s+sinks\s+(\d+)\s+mean\s+({NUMBER})\s+max\s+({NUMBER})"
                         rf"\s+min\s+({NUMBER})(?:\s+port\s+({NUMBER}))?$")),
    ("limit", re.compile(rf"^slew_limit\s+(none|\S+\s+{NUMBER})$")),
    ("over", re.compile(rf"^slew_over\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")),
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


def constraint_limits(paths):
    """Files that set a clock-path slew limit, outside comments."""
    found = []
    for path in paths:
        with open(path) as channel:
            for line in channel:
                code = line.split("#", 1)[0]
                if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                    found.append(path)
                    break
    return found


class Report:
    """One session's clock summary, read strictly: every line must be known."""

    def __init__(self, path):
        self.header = {}
        self.values = {}
        self.pins = {}
        self.levels = {}
        self.limits = []
        self.no_limit = False
        self.over = []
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
        for key in SINGLE:
            if key not in self.values:
                self.errors.append(f"no {key} line")
        for key in ("earliest", "latest", "slew_max_ps"):
            if key not in self.pins:
                self.errors.append(f"no {key} line")
        if "top" not in self.levels:
            self.errors.append("no level line for the top")
        if not self.limits and not self.no_limit:
            self.errors.append("no slew_limit line")

    def parse(self, index, line):
        for kind, pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if not match:
                continue
            fields = match.groups()
            if kind == "header":
                self.store(index, self.header, fields[0], fields[1].strip())
            elif kind == "clock":
                self.store(index, self.values, "clock", fields[1])
            elif kind == "count":
                self.store(index, self.values, fields[0], int(fields[1]))
            elif kind == "value":
                self.store(index, self.values, fields[0], float(fields[1]))
            elif kind == "pin":
                self.store(index, self.pins, fields[0], (float(fields[1]), fields[2]))
            elif kind == "level":
                name, count, mean, high, low, port = fields
                self.store(index, self.levels, name, {
                    "sinks": int(count), "mean": float(mean), "max": float(high), "min": float(low),
                    "port": None if port is None else float(port)})
            elif kind == "limit":
                if fields[0] == "none":
                    self.no_limit = True
                else:
                    clock, value = fields[0].split()
                    self.limits.append((clock, float(value)))
            elif kind == "over":
                self.over.append((float(fields[0]), float(fields[1]), fields[2]))
            else:
                self.ended = True
            return
        self.errors.append(f"line {index} cannot be read: {line}")

    def store(self, index, table, key, value):
        if key in table:
            self.errors.append(f"line {index} repeats {key}")
        table[key] = value


def main():
    parser = argparse.ArgumentParser(description="Judge the flat clock reports.")
    parser.add_argument("--dir", required=True, help="folder with clock_MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", required=True, help="modes that were measured")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--all-modes", nargs="+", required=True,
                        help="every mode, each needed once a clock-path slew limit is set")
    parser.add_argument("--constraints", nargs="+", required=True, help="the top's SDC files of every mode")
    parser.add_argument("--part-constraints", nargs="*", default=[], help="the partition's SDC files")
    parser.add_argument("--pending", required=True, help="open items, one 'KEY reason' a line")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    results = []
    failed_keys = set()
    development = []
    bare = []
    reports = {}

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
            path = os.path.join(args.dir, f"clock_{name}.rpt")
            if not os.path.isfile(path):
                results.append(("FAIL", PREFIX + name, f"report missing: {path}"))
                continue
            report = Report(path)
            if report.header.get("mode", mode) != mode or report.header.get("corner", corner) != corner:
                report.errors.append(f"report is for {report.header.get('mode')} {report.header.get('corner')}")
            if report.header.get("clocks", "propagated") != "propagated":
                report.errors.append("clocks are not propagated")
            if report.values.get("sinks", 1) == 0 or report.values.get("memory_sinks", 1) == 0:
                report.errors.append("no register or no memory clock pin measured")
            if report.values.get("slew_pins", 1) == 0:
                report.errors.append("no clock pin measured for slew")
            if not report.errors:
                spread = report.values["insertion_max_ps"] - report.values["insertion_min_ps"]
                if abs(spread - report.values["skew_ps"]) > 0.15:
                    report.errors.append(f"skew {report.values['skew_ps']:.1f} ps disagrees with the insertion range")
                if report.values["slew_over_count"] < len(report.over):
                    report.errors.append("more slew_over lines than slew_over_count")
            for error in report.errors:
                results.append(("FAIL", PREFIX + name, error))
            if report.errors:
                continue
            reports[(mode, corner)] = report
            if report.header["top_spef"] == "none":
                development.append(name)
            elif int(report.header["unannotated"]) > UNANNOTATED_LIMIT:
                bare.append(f"{name} ({report.header['unannotated']})")

    # Insertion and skew
    print("corner  sinks  memories  mean_ps  max_ps  min_ps  skew_ps  top_mean  ports_mean  "
          "partition_mean  partition_max")
    for corner in args.corners:
        report = reports.get((JUDGED_MODE, corner))
        if report is None:
            if JUDGED_MODE not in args.modes:
                results.append(("FAIL", f"{PREFIX}{corner}", f"no {JUDGED_MODE} report to judge"))
            continue
        values = report.values
        partitions = [level for name, level in report.levels.items() if name != "top"]
        top = report.levels["top"]
        ports = [level["port"] for level in partitions if level["port"] is not None]
        port_mean = sum(ports) / len(ports) if ports else None
        part_mean = sum(level["mean"] for level in partitions) / len(partitions) if partitions else None
        part_max = max((level["max"] for level in partitions), default=None)

        def cell(value):
            return "-" if value is None else f"{value:.1f}"

        print(f"{corner:<7} {values['sinks']:>5} {values['memory_sinks']:>9} {values['insertion_mean_ps']:>8.1f} "
              f"{values['insertion_max_ps']:>7.1f} {values['insertion_min_ps']:>7.1f} {values['skew_ps']:>8.1f} "
              f"{top['mean']:>9.1f} {cell(port_mean):>11} {cell(part_mean):>15} {cell(part_max):>14}")

        latest = report.pins["latest"]
        earliest = report.pins["earliest"]
        judge(f"{PREFIX}{corner}_insertion", values["insertion_max_ps"] <= INSERTION_LIMIT_PS,
              f"insertion mean {values['insertion_mean_ps']:.1f} ps, max {latest[0]:.1f} ps at {latest[1]}, "
              f"limit {INSERTION_LIMIT_PS:.0f} ps")
        judge(f"{PREFIX}{corner}_skew", values["skew_ps"] <= SKEW_LIMIT_PS,
              f"skew {values['skew_ps']:.1f} ps from {earliest[1]} to {latest[1]}, limit {SKEW_LIMIT_PS:.0f} ps")
        results.append(("NOTE", f"{PREFIX}{corner}_shares",
                        f"top {cell(port_mean)} ps to the partition clock pins (plan {PLAN_TOP_PS:.0f}), "
                        f"partition {cell(part_mean)} ps mean and {cell(part_max)} ps max inside "
                        f"(plan {PLAN_PARTITION_PS:.0f}), top registers {top['mean']:.1f} ps mean"))

    # Clock-path slew
    limited = constraint_limits(args.constraints)
    part_limited = constraint_limits(args.part_constraints)
    measured = [key for key, report in reports.items() if report.limits]
    if limited or part_limited or measured:
        missing = [f"{mode}_{corner}" for mode in args.all_modes for corner in args.corners
                   if (mode, corner) not in reports]
        if missing:
            results.append(("FAIL", SLEW_PREFIX.rstrip("_"),
                            "a clock-path slew limit is set, but these sessions are missing: " + " ".join(missing)))
        if part_limited:
            results.append(("FAIL", SLEW_PREFIX.rstrip("_"),
                            "the partition's constraints set a clock-path slew limit, which the flat check "
                            "does not apply: " + " ".join(part_limited)))
        if limited and not measured:
            results.append(("FAIL", SLEW_PREFIX.rstrip("_"),
                            "the constraints set a clock-path slew limit that no report saw: " + " ".join(limited)))
        for (mode, corner), report in sorted(reports.items()):
            if not report.limits:
                continue
            limits = ", ".join(f"{clock} {value:.1f} ps" for clock, value in report.limits)
            worst = report.pins["slew_max_ps"]
            count = report.values["slew_over_count"]
            text = f"{report.values['slew_pins']} clock pins, limit {limits}, worst {worst[0]:.1f} ps at {worst[1]}"
            if count:
                slew, limit, pin = max(report.over)
                text = (f"{count} of {report.values['slew_pins']} clock pins over the limit, "
                        f"worst {slew:.1f} ps against {limit:.1f} ps at {pin}")
            judge(f"{SLEW_PREFIX}{mode}_{corner}", count == 0, text)
    else:
        for (mode, corner), report in sorted(reports.items()):
            worst = report.pins["slew_max_ps"]
            results.append(("NOTE", f"{SLEW_PREFIX}{mode}_{corner}",
                            f"no clock-path slew limit in the constraints, worst {worst[0]:.1f} ps at {worst[1]}"))

    if development or bare:
        text = []
        if development:
            text.append("top without parasitics in " + " ".join(development))
        if bare:
            text.append("drivers without parasitics beside the top's SPEF in " + " ".join(bare))
        judge(INPUTS_KEY, False, ", ".join(text))

    # A pending row of this check under which nothing fails must go.
    for key in sorted(pending):
        if (key.startswith(PREFIX) or key.startswith(SLEW_PREFIX)) and key not in failed_keys:
            results.append(("FAIL", key, "listed in pending, but nothing fails under it"))

    print()
    for verdict, key, text in results:
        print(f"{verdict} {key}: {text}")

    verdicts = {verdict for verdict, _, _ in results}
    if "FAIL" in verdicts:
        print("clock tree: FAIL")
        sys.exit(1)
    print("clock tree: OPEN" if "OPEN" in verdicts else "clock tree: PASS")


if __name__ == "__main__":
    main()
