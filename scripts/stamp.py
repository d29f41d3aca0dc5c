#!/usr/bin/env python3
"""Content stamp of a build stage's inputs."""

import argparse
import hashlib
import pathlib
import sys


def list_entries(path):
    """Files named by a Verilog file list, resolved as the synthesis reads them."""
    entries = []
    folder = path.parent
    for line in path.read_text().splitlines():
        for marker in ("//", "#"):
            line = line.split(marker, 1)[0]
        for word in line.split():
            if word.startswith(("+", "-")):
                continue
            candidate = pathlib.Path(word)
            if not candidate.exists():
                candidate = folder / word
            entries.append(candidate)
    return entries


def digest(path):
    if not path.is_file():
        sys.exit(f"stamp: {path} does not exist")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--list", action="append", default=[], type=pathlib.Path,
                        help="a file list whose entries count as inputs too")
    parser.add_argument("--text", action="append", default=[],
                        help="a command line or setting that counts as an input")
    args = parser.parse_intermixed_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()} {text}" for text in args.text]
    files = list(args.files)
    for file_list in args.list:
        files.append(file_list)
        files.extend(list_entries(file_list))
    lines += [f"file {digest(path)} {path}" for path in files]
    content = "\n".join(lines) + "\n"

    # Touch the stamp only when the content moved, so make sees a change of content
    if args.stamp.exists() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
