#!/usr/bin/env python3
"""Content stamp for a make step"""

import hashlib
import os
import sys


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit("usage: stamp.py STAMP FILE... [-- WORD...]")
    stamp, rest = args[0], args[1:]
    words = []
    if "--" in rest:
        at = rest.index("--")
        rest, words = rest[:at], rest[at + 1:]
    digest = hashlib.sha256()
    for path in rest:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for word in words:
        digest.update(b"\1" + word.encode())
    # Leave the stamp's date alone when the sum is unchanged, so that make reruns a step only
    # when the content of its inputs changes
    line = digest.hexdigest() + "\n"
    if os.path.isfile(stamp) and open(stamp).read() == line:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
