#!/usr/bin/env python3
"""Content stamp of a stage's inputs: rewrites STAMP only when the inputs' contents change.

usage: stamp.py STAMP INPUT... [--value TEXT]...
"""
import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp, rest = argv[0], argv[1:]
    lines = []
    values = False
    for item in rest:
        if item == "--value":
            values = True
            continue
        if values:
            lines.append(f"value {item}")
            values = False
            continue
        digest = hashlib.sha256()
        with open(item, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {item}")
    text = "\n".join(lines) + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main(sys.argv[1:])
