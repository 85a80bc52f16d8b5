#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import sys


def log(message):
    print(f"handoff_manifest: {message}", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists each hand-off view with its size, checksum and source.")
    parser.add_argument("output", help="the manifest, in the views' folder")
    parser.add_argument("views", nargs="+", metavar="VIEW=SOURCE")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    # Check every view, and take its size and checksum
    folder = os.path.dirname(args.output) or "."
    rows = []
    for entry in args.views:
        view, separator, source = entry.partition("=")
        if not separator:
            sys.exit(f"handoff_manifest: '{entry}' is not VIEW=SOURCE")
        path = os.path.join(folder, view)
        if not os.path.isfile(path) or not os.path.getsize(path):
            log(f"FAIL: {path} is missing or empty")
            sys.exit(1)
        rows.append((view, str(os.path.getsize(path)), digest(path), source))

    # Write the table
    header = ("view", "bytes", "sha256", "source")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    lines = [f"# {args.title}", ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[3])
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {args.output} with {len(rows)} views")


if __name__ == "__main__":
    main()
