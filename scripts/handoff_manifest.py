#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as chan:
        for block in iter(lambda: chan.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="manifest to write, beside the views")
    parser.add_argument("--layout", required=True, help="folder of the layout that the views come from")
    parser.add_argument("views", nargs="+",
                        help="FILE:TARGET:SOURCE:copy or FILE:TARGET:SOURCE:made, FILE in the manifest's folder")
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.out))
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    rows = []
    for view in args.views:
        try:
            name, target, source, kind = view.split(":")
        except ValueError:
            kind = None
        if kind not in ("copy", "made"):
            print(f"handoff_manifest: {view} is not FILE:TARGET:SOURCE:copy or :made")
            return 1
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"handoff_manifest: {path} is missing or empty")
            return 1
        if kind == "copy" and sha256(source) != sha256(path):
            print(f"handoff_manifest: {path} differs from {source}")
            return 1
        rows.append((name, target, source, os.path.getsize(path), sha256(path)))

    listed = {row[0] for row in rows} | {os.path.basename(args.out)}
    stray = sorted(set(os.listdir(folder)) - listed)
    if stray:
        print(f"handoff_manifest: {folder} holds files that are not views: {', '.join(stray)}")
        return 1

    widths = [max(len(str(row[column])) for row in rows + [("File", "Target", "Made from", "Bytes", "")])
              for column in range(4)]
    lines = ["Lyndon-IRE hand-off views", "", f"Commit {commit or 'unknown'}",
             f"Layout {os.path.abspath(args.layout)}", ""]
    header = ("File", "Target", "Made from", "Bytes", "SHA-256")
    lines.append("  ".join(f"{word:{width}}" for word, width in zip(header, widths + [64])).rstrip())
    for row in rows:
        lines.append("  ".join(f"{str(word):{width}}" for word, width in zip(row, widths + [64])).rstrip())
    with open(args.out, "w") as chan:
        chan.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {args.out} with {len(rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
