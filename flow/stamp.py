#!/usr/bin/env python3
"""usage: stamp.py STAMP FILE... [-- SETTING...]"""

import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2

    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]
    else:
        files, settings = rest, []

    digest = hashlib.sha256()
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"\1" + setting.encode())

    # the stamp is rewritten only when the hash moves, so make sees a new date only then
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
