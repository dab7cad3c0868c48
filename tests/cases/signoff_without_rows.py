#!/usr/bin/env python3
"""Link a copy of a sign-off output folder whose sta.tsv at some corners lacks the rows that match a pattern."""
import argparse
import re
import shutil
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--drop", required=True, help="regular expression of the rows to leave out")
    args = parser.parse_args()

    source = args.signoff_out.resolve()
    if args.copy.exists():
        shutil.rmtree(args.copy)
    args.copy.mkdir(parents=True)
    changed = {source / "timing" / args.mode / corner / "sta.tsv" for corner in args.corner}
    for path in changed:
        if not path.is_file():
            raise SystemExit(f"{path} is missing")

    # every file a link, except the changed tables and the folders above them
    keep = {parent for path in changed for parent in path.parents if source in parent.parents or parent == source}
    for path in sorted(source.iterdir()):
        link(path, args.copy / path.name, keep, changed, re.compile(args.drop))


def link(path, target, keep, changed, drop):
    if path in keep:
        target.mkdir()
        for inner in sorted(path.iterdir()):
            link(inner, target / inner.name, keep, changed, drop)
    elif path in changed:
        lines = path.read_text().splitlines(keepends=True)
        kept = [line for line in lines if not drop.search(line)]
        target.write_text("".join(kept))
        print(f"{target}: {len(lines) - len(kept)} of {len(lines)} rows left out")
    else:
        target.symlink_to(path)


if __name__ == "__main__":
    main()
