#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or changes.returncode != 0:
        return None
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run that made the files, or local")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    made_by = commit()
    if made_by is None:
        print("FAIL manifest: the commit of this checkout cannot be read")
        return 1
    names = sorted(name for name in os.listdir(arguments.folder)
                   if name != MANIFEST and os.path.isfile(os.path.join(arguments.folder, name)))
    if not names:
        print(f"FAIL manifest: {arguments.folder} holds no files")
        return 1

    width = max(len(name) for name in names)
    run_width = max(3, len(arguments.run))
    lines = [f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  {'run':<{run_width}}  commit"]
    for name in names:
        path = os.path.join(arguments.folder, name)
        size = os.path.getsize(path)
        lines.append(f"{name:<{width}}  {size:>10}  {digest(path)}  {arguments.run:<{run_width}}  {made_by}")
    with open(os.path.join(arguments.folder, MANIFEST), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest: {len(names)} files, run {arguments.run}, commit {made_by}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
