#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py
# Content stamps for make and design file lists
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import sys
from pathlib import Path


def files_of(design):
    try:
        data = json.loads(Path(design).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"stamp: cannot read {design}: {error}")
    files = data.get("files")
    if not files:
        sys.exit(f"stamp: {design} lists no files")
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"stamp: {design} names missing files: {' '.join(missing)}")
    return files


def update(stamp, inputs, texts):
    """Rewrite the stamp only when the inputs' content has changed."""
    lines = []
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}\n")
    lines.extend(f"text  {text}\n" for text in texts)
    content = "".join(lines)
    target = Path(stamp)
    if target.is_file() and target.read_text() == content:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(content)
    print(f"stamp: {stamp} changed")


def main():
    parser = argparse.ArgumentParser(description="Content stamps for make")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("files", help="print the RTL files of a design JSON")
    listing.add_argument("design")
    stamping = commands.add_parser("update", help="rewrite a stamp if its inputs changed")
    stamping.add_argument("stamp")
    stamping.add_argument("inputs", nargs="*")
    stamping.add_argument("--text", action="append", default=[])
    args = parser.parse_args()
    if args.command == "files":
        print(" ".join(files_of(args.design)))
    else:
        update(args.stamp, args.inputs, args.text)


if __name__ == "__main__":
    main()
