#!/usr/bin/env python3
"""Write a content key for a flow stage, touching the file only when the key changes."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py KEY_FILE INPUT...")
    target = sys.argv[1]
    digest = hashlib.sha256()
    for path in sys.argv[2:]:
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
    key = digest.hexdigest() + "\n"
    try:
        with open(target) as old:
            if old.read() == key:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as new:
        new.write(key)


if __name__ == "__main__":
    main()
