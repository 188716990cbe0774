#!/usr/bin/env python3
# Patched copy of the sources
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "tb", "sim", "design.json"]


def fail(text):
    print(f"eco source: {text}")
    sys.exit(1)


def sync(source, target):
    """Copy the tree at source over target, writing only files whose content differs."""
    changed = 0
    wanted = set()
    for root, _, files in os.walk(source):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, source)
            wanted.add(relative)
            destination = os.path.join(target, relative)
            if os.path.exists(destination) and filecmp.cmp(path, destination, shallow=False):
                continue
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copyfile(path, destination)
            changed += 1
    for root, _, files in os.walk(target):
        for name in files:
            path = os.path.join(root, name)
            if os.path.relpath(path, target) not in wanted:
                os.remove(path)
                changed += 1
    return changed


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design description of the copy, paths from the root")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    # apply the patches to a fresh copy
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    scratch = tempfile.mkdtemp(prefix="eco_source_", dir=os.path.dirname(os.path.abspath(args.out)))
    try:
        for item in COPIED:
            if os.path.isdir(item):
                shutil.copytree(item, os.path.join(scratch, item))
            elif os.path.isfile(item):
                shutil.copyfile(item, os.path.join(scratch, item))
            else:
                fail(f"{item} is missing")
        for patch in args.patches:
            if not os.path.isfile(patch):
                fail(f"patch {patch} is missing")
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", scratch,
                                     "-i", os.path.abspath(patch)], capture_output=True, text=True)
            if result.returncode != 0:
                print(result.stdout + result.stderr)
                fail(f"patch {patch} does not apply")
            print(f"eco source: applied {patch}")
        os.makedirs(args.out, exist_ok=True)
        changed = sync(scratch, args.out)
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    # point the design description at the copy
    design = json.load(open(os.path.join(args.out, "design.json")))
    prefix = args.out.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc") or []]
    design["model"] = prefix + design["model"]
    written = write_if_changed(args.design, json.dumps(design, indent=2) + "\n")
    print(f"eco source: {changed} files changed in {args.out}, {args.design} {'written' if written else 'unchanged'}")


if __name__ == "__main__":
    main()
