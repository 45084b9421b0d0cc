#!/usr/bin/env python3
"""Writes MANIFEST.txt of a hand-off folder: every file with its size and sha256."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--source", required=True, help="folder of the final database")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder)
                   if name != "MANIFEST.txt" and os.path.isfile(os.path.join(args.folder, name)))
    if not names:
        print(f"no views in {args.folder}")
        return 1
    width = max(len(name) for name in names)
    lines = [f"{args.level}, revision {args.revision}, from {args.source}", ""]
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {sha256(path)}")
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
