#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a stage's inputs
# ============================================================================

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ..] [-- TEXT ..]")
    stamp = sys.argv[1]
    words = sys.argv[2:]
    files = words[:words.index("--")] if "--" in words else words
    texts = words[words.index("--") + 1:] if "--" in words else []

    lines = []
    for path in sorted(set(files)):
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        lines.append(f"{digest}  {path}")
    for text in texts:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  (settings)")
    content = "\n".join(lines) + "\n"

    # The stamp is written only when its content changes, so make reruns a
    # stage on changed inputs and never on dates alone.
    if os.path.isfile(stamp) and open(stamp).read() == content:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as out:
        out.write(content)


if __name__ == "__main__":
    main()
