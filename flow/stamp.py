#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = sys.argv[1], sys.argv[2:]

    # hash of each input's name and content
    lines = []
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}\n")
    text = "".join(lines)

    # Rewrite the stamp only when a hash changed, so that make sees a new date only then.
    old = open(stamp).read() if os.path.isfile(stamp) else None
    if text != old:
        with open(stamp + ".new", "w") as target:
            target.write(text)
        os.replace(stamp + ".new", stamp)
        print(f"stamp.py: inputs of {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
