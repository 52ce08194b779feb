#!/usr/bin/env python3
# Content stamps for build stages
import hashlib
import sys
from pathlib import Path


def digest(names):
    total = hashlib.sha256()
    for name in names:
        path = Path(name)
        if not path.is_file():
            return None
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write") or "--" not in sys.argv:
        print("usage: content_stamp.py check|write STAMP [OUTPUTS...] -- INPUTS...")
        sys.exit(2)
    split = sys.argv.index("--")
    stamp = Path(sys.argv[2])
    outputs = sys.argv[3:split]
    inputs = sys.argv[split + 1:]
    value = digest(inputs)
    if value is None:
        print(f"content_stamp: an input of {stamp} is missing")
        sys.exit(2)

    # check: the stage is current when every output exists and the stamp matches
    if sys.argv[1] == "check":
        current = stamp.is_file() and stamp.read_text().strip() == value and all(Path(o).exists() for o in outputs)
        sys.exit(0 if current else 1)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")


if __name__ == "__main__":
    main()
