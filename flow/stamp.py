#!/usr/bin/env python3
# Content stamp for make

import argparse
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("--settings", default="")
parser.add_argument("files", nargs="*")
args = parser.parse_intermixed_args()

# Hash names and contents, so dates never matter
digest = hashlib.sha256()
digest.update(args.settings.encode())
for name in args.files:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    digest.update(b"\0" + name.encode() + b"\0")
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
text = digest.hexdigest() + "\n"

# Rewrite the stamp only when the hash moved
stamp = Path(args.stamp)
if stamp.is_file() and stamp.read_text() == text:
    sys.exit(0)
stamp.parent.mkdir(parents=True, exist_ok=True)
stamp.write_text(text)
print(f"stamp: {stamp.stem} inputs changed")
