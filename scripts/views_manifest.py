#!/usr/bin/env python3
"""Manifest of the hand-off views: each file with its size and SHA-256, and the commit and run."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    return f"{head} dirty" if changes.strip() else head


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", default="manifest.txt", help="name inside the folder")
    parser.add_argument("files", nargs="+", help="paths inside the folder")
    args = parser.parse_args()

    missing = [name for name in args.files if not (args.folder / name).is_file()]
    if missing:
        sys.exit(f"views manifest: missing {', '.join(missing)}")

    # Anything else in the folder would be handed off without a line in the manifest
    listed = set(args.files) | {args.output}
    stray = sorted(str(path.relative_to(args.folder)) for path in args.folder.rglob("*")
                   if path.is_file() and str(path.relative_to(args.folder)) not in listed)
    if stray:
        sys.exit(f"views manifest: files not in the hand-off list: {', '.join(stray)}")

    lines = [
        "# SURCOAT-TDI hand-off views, written by scripts/views_manifest.py",
        f"commit {commit()}",
        f"run {args.run}",
        "",
        f"{'file':<40} {'bytes':>12}  sha256",
    ]
    for name in sorted(args.files):
        path = args.folder / name
        lines.append(f"{name:<40} {path.stat().st_size:>12}  {sha256(path)}")
    (args.folder / args.output).write_text("\n".join(lines) + "\n")
    print(f"views manifest: {len(args.files)} files in {args.folder / args.output}")


if __name__ == "__main__":
    main()
