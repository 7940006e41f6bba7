#!/usr/bin/env python3
"""Write a stage's input hash to STAMP, touching the file only when the hash changes.

Arguments after STAMP are files, @LIST for a file list and every file it names,
or =TEXT for settings. make then reruns a stage when its inputs' content changes.
"""
import hashlib
import sys
from pathlib import Path


def list_entries(path):
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield Path(line)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if item.startswith("="):
            digest.update(b"text\0" + item[1:].encode() + b"\0")
            continue
        # Sources in a list count by name too; stage files count by content alone,
        # so a build folder can be copied and continued elsewhere.
        paths = [(Path(item.lstrip("@")), False)]
        if item.startswith("@"):
            if not paths[0][0].is_file():
                sys.exit(f"stamp.py: file list {paths[0][0]} is missing")
            paths += [(path, True) for path in list_entries(paths[0][0])]
        for path, named in paths:
            if not path.is_file():
                sys.exit(f"stamp.py: input {path} is missing")
            if named:
                digest.update(str(path).encode() + b"\0")
            digest.update(hashlib.sha256(path.read_bytes()).digest())
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
