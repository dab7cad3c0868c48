#!/usr/bin/env python3
"""Content stamps for make: a stamp file changes only when the content of its inputs does."""
import argparse
import hashlib
import sys
from pathlib import Path


def write_if_changed(path, data):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_bytes() == data:
        return False
    path.write_bytes(data)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--concat", action="store_true", help="write the inputs joined, not their digest")
    parser.add_argument("--text", action="append", default=[], help="settings that count as input too")
    args = parser.parse_args()

    missing = [str(path) for path in args.inputs if not path.is_file()]
    if missing:
        sys.exit(f"stamp: missing inputs: {' '.join(missing)}")

    if args.concat:
        data = b"".join(path.read_bytes() for path in args.inputs)
    else:
        lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}" for path in args.inputs]
        lines += [f"setting  {text}" for text in args.text]
        data = ("\n".join(lines) + "\n").encode()
    if write_if_changed(args.output, data):
        print(f"stamp: {args.output} changed")


if __name__ == "__main__":
    main()
