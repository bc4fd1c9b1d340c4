#!/usr/bin/env python3
# ============================================================================
# eqcheck_verdict.py : judge one equivalence run by exit code and report
# ============================================================================

import argparse
import json
import os
import sys

EXIT_MEANING = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
                4: "job, library or golden refused", 5: "the checker could not run", 124: "timed out"}


def main():
    parser = argparse.ArgumentParser(description="Judge one equivalence run.")
    parser.add_argument("work", help="folder of the job, with exit_code and report.json")
    parser.add_argument("--expect", required=True, choices=["equivalent", "different"])
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        code = int(open(os.path.join(args.work, "exit_code")).read().split()[0])
    except (OSError, ValueError, IndexError):
        sys.exit(f"{args.label}: FAIL, no exit code in {args.work}")
    meaning = EXIT_MEANING.get(code, "unknown exit")
    try:
        report = json.load(open(os.path.join(args.work, "report.json")))
    except (OSError, ValueError) as error:
        sys.exit(f"{args.label}: FAIL, exit {code} ({meaning}), report unreadable: {error}")

    verdict = report.get("verdict", "none")
    comparison = report.get("comparison", {})
    compared = comparison.get("compare_points_compared", 0)
    differences = comparison.get("differences_found", 0)
    stores = report.get("counted", {}).get("stores", [0, 0])
    print(f"{args.label}: exit {code} ({meaning}), verdict {verdict}, {compared} compare points, "
          f"{stores[0]} and {stores[1]} registers, {differences} differences, "
          f"{report.get('resources', {}).get('wall_s', 0):.0f} s")
    if report.get("claim"):
        print(f"{args.label}: claim: {report['claim']}")
    for difference in comparison.get("differences", [])[:5]:
        print(f"{args.label}: difference: {json.dumps(difference)[:300]}")

    # A pass must rest on compared points and registers, so that a design
    # that was read as empty never counts as proved.
    if args.expect == "equivalent":
        passed = code == 0 and verdict == "EQUIVALENT" and compared > 0 and min(stores) > 0
    else:
        passed = code == 1 and verdict == "NOT-EQUIVALENT" and differences > 0
    if not passed:
        sys.exit(f"{args.label}: FAIL, expected {args.expect}")
    print(f"{args.label}: PASS, {args.expect} as expected")


if __name__ == "__main__":
    main()
