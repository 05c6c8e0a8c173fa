#!/usr/bin/env python3
# ==============================================================================
# check_digests.py : released layouts against their committed digests
# ==============================================================================
import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--list", default="views/release_digests.sha256")
parser.add_argument("--root", default=".", help="folder that the listed paths count from")
args = parser.parse_args()

# Listed files
entries = []
for number, line in enumerate(pathlib.Path(args.list).read_text().splitlines(), 1):
    fields = line.split()
    if len(fields) != 2 or len(fields[0]) != 64:
        sys.exit(f"check_digests: {args.list} line {number} is not 'DIGEST  PATH': {line!r}")
    entries.append(fields)
if not entries:
    sys.exit(f"check_digests: {args.list} lists no file")

# Digests
failed = 0
for expected, name in entries:
    path = pathlib.Path(args.root) / name
    if not path.is_file():
        print(f"FAIL {name}: missing")
        failed += 1
        continue
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() == expected:
        print(f"PASS {name}: {expected}")
    else:
        print(f"FAIL {name}: {digest.hexdigest()}, released {expected}")
        failed += 1

print(f"check_digests: {len(entries) - failed} of {len(entries)} files equal their releases")
sys.exit(1 if failed else 0)
