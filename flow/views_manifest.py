#!/usr/bin/env python3
# ============================================================================
# views_manifest.py : list of hand-off views with their digests
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typ": "TT"}


def fail(message):
    sys.exit(f"views_manifest.py: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no git checkout ({error})")
    return commit + (f"+{len(changed)}" if changed else "")


# View, corner or mode of a file in a level's folder
def classify(level, name):
    if name == f"{level}.gds":
        return "gds", "-"
    if name == f"{level}.lef":
        return "lef", "-"
    if name == f"{level}.v":
        return "netlist", "-"
    if name == f"{level}.spef":
        return "spef", "SS FF TT"
    if name == f"{level}_scan_chains.txt":
        return "scan", "shift"
    match = re.fullmatch(rf"{level}_(slow|fast|typ)\.lib", name)
    if match:
        return "liberty", CORNERS[match.group(1)]
    match = re.fullmatch(rf"constraints/{level}_(\w+)\.sdc", name)
    if match:
        return "sdc", match.group(1)
    if re.fullmatch(r"constraints/\w+/\w+\.sdc", name):
        return "sdc", "sourced"
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views, one folder a level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="views that every level must have")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = checkout()
    rows = []
    for level in args.levels:
        folder = os.path.join(args.views, level)
        if not os.path.isdir(folder):
            fail(f"no folder {folder}")
        kinds = set()
        for root, _, files in os.walk(folder):
            for file in sorted(files):
                path = os.path.join(root, file)
                name = os.path.relpath(path, folder)
                kind, scope = classify(level, name)
                if kind is None:
                    continue
                if os.path.getsize(path) == 0:
                    fail(f"{path} is empty")
                kinds.add(kind)
                built = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
                rows.append((level, kind, scope, os.path.join(level, name), os.path.getsize(path),
                             built.strftime("%Y-%m-%dT%H:%MZ"), sha256(path)))
        missing = [kind for kind in args.expect if kind not in kinds]
        if missing:
            fail(f"{level} has no {' '.join(missing)} view")

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%MZ")
    with open(args.out, "w") as channel:
        channel.write(f"# {os.path.basename(args.out)} : hand-off views of sbu and sbu_part\n")
        channel.write(f"commit   {commit}\n")
        channel.write(f"written  {written}\n\n")
        channel.write(f"{'level':<9s} {'view':<8s} {'scope':<9s} {'file':<42s} {'bytes':>11s} "
                      f"{'built':<17s} sha256\n")
        for level, kind, scope, name, size, built, digest in rows:
            channel.write(f"{level:<9s} {kind:<8s} {scope:<9s} {name:<42s} {size:>11d} {built:<17s} {digest}\n")
    print(f"views_manifest.py: {len(rows)} files of {len(args.levels)} levels, commit {commit}")


if __name__ == "__main__":
    main()
