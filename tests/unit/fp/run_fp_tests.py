#!/usr/bin/env python3
# ============================================================================
# run_fp_tests.py : builds and runs the FP library unit tests
# ============================================================================

import argparse
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))

import fp_vectors  # noqa: E402

SOURCES = [
    "rtl/common/sbu_pkg.sv",
    "rtl/common/sbu_exp_table_pkg.sv",
    "rtl/common/fp32_add.sv",
    "rtl/common/fp32_mul_core.sv",
    "rtl/common/fp32_mul.sv",
    "rtl/common/fp32_bf16_mul.sv",
    "rtl/common/bf16_prod.sv",
    "rtl/common/pexp.sv",
    "tests/unit/fp/fp_unit_tb.sv",
]

RESULT = re.compile(r"^RESULT (\w+) vectors (\d+) compared (\d+) mismatches (\d+)$", re.MULTILINE)


def build(work, threads):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wall", "-Wno-UNUSEDPARAM",
               "--timescale", "1ns/1ps", "--top-module", "fp_unit_tb", "-j", str(threads),
               "--Mdir", str(objects), "-o", "fp_unit_tb"]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, cwd=work, stdout=subprocess.DEVNULL)
    return objects / "fp_unit_tb"


def run(binary, operation, path):
    """Returns (exit code, vectors, compared, mismatches) or None if no result line."""
    process = subprocess.run([str(binary), f"+op={operation}", f"+vectors={path}"],
                             capture_output=True, text=True, timeout=1800)
    sys.stdout.write(process.stdout)
    sys.stderr.write(process.stderr)
    match = RESULT.search(process.stdout)
    if match is None or match.group(1) != operation:
        return None
    return (process.returncode,) + tuple(int(group) for group in match.groups()[1:])


def corrupt(rows, count, seed):
    rng = random.Random(seed)
    picked = rng.sample(range(len(rows)), count)
    damaged = list(rows)
    for index in picked:
        a, b, result = damaged[index]
        damaged[index] = (a, b, result ^ (1 << rng.randrange(32)))
    return damaged


def main():
    parser = argparse.ArgumentParser(description="Run the FP library unit tests in Verilator.")
    parser.add_argument("--count", type=int, default=200000, help="random vectors per operation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "fp" / "unit")
    parser.add_argument("--corrupt", type=int, default=0, metavar="N",
                        help="also damage N expected values per operation and require exactly N misses")
    parser.add_argument("operations", nargs="*", default=list(fp_vectors.OPERATIONS))
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    binary = build(args.work, args.threads)

    passed = 0
    failed = 0

    # Table package against its generator
    table = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_exp_table.py"), "--check"])
    print(f"exp table: {'pass' if table.returncode == 0 else 'FAIL'}")
    passed += table.returncode == 0
    failed += table.returncode != 0
    for operation in args.operations:
        rows = fp_vectors.vectors(operation, args.count, args.seed)
        path = args.work / f"{operation}.hex"
        fp_vectors.write_vectors(path, rows)

        outcome = run(binary, operation, path)
        clean = outcome is not None and outcome[0] == 0 and outcome[1:] == (len(rows), len(rows), 0)
        print(f"{operation}: {'pass' if clean else 'FAIL'}, {len(rows)} vectors written")
        passed += clean
        failed += not clean

        if args.corrupt:
            damaged_path = args.work / f"{operation}_damaged.hex"
            fp_vectors.write_vectors(damaged_path, corrupt(rows, args.corrupt, args.seed))
            outcome = run(binary, operation, damaged_path)
            caught = outcome is not None and outcome[0] != 0 and outcome[1:] == (len(rows), len(rows), args.corrupt)
            print(f"{operation} damaged: {'pass' if caught else 'FAIL'}, "
                  f"{args.corrupt} damaged, {outcome[3] if outcome else 'no'} reported")
            passed += caught
            failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
