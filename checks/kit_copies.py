#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def blob_id(data):
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def committed_blobs(repo, revision):
    listing = subprocess.run(["git", "-C", str(repo), "ls-tree", "-r", "-l", "-z", revision],
                             check=True, capture_output=True).stdout.decode()
    blobs = {}
    for entry in listing.split("\0"):
        if not entry:
            continue
        head, path = entry.split("\t", 1)
        mode, kind, blob, size = head.split()
        if kind == "blob" and int(size) > 0:
            blobs.setdefault(blob, []).append((path, int(size)))
    return blobs


# ISIZE, the last four bytes of a gzip file, is the unpacked length modulo 2**32
def unpacked_size(path):
    with open(path, "rb") as handle:
        handle.seek(-4, os.SEEK_END)
        return int.from_bytes(handle.read(4), "little")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repo", default=".")
    parser.add_argument("--revision", default="HEAD")
    parser.add_argument("--kit", action="append", required=True)
    args = parser.parse_args()

    blobs = committed_blobs(args.repo, args.revision)
    sizes = {size for entries in blobs.values() for path, size in entries}
    if not blobs:
        print(f"FAIL: no committed file found at {args.revision} in {args.repo}")
        return 1

    # a kit file is hashed only where its size, or its unpacked size, equals a committed file's
    kit_files = 0
    hashed = 0
    found = []
    for root in args.kit:
        files = [path for path in Path(root).rglob("*") if path.is_file()]
        if not files:
            print(f"FAIL: no kit file under {root}")
            return 1
        kit_files += len(files)
        for path in files:
            contents = []
            if path.stat().st_size in sizes:
                contents.append(("", path.read_bytes()))
            if path.suffix == ".gz" and unpacked_size(path) in sizes:
                contents.append((" unpacked", gzip.decompress(path.read_bytes())))
            for how, data in contents:
                hashed += 1
                for committed, size in blobs.get(blob_id(data), []):
                    found.append((committed, f"{path}{how}"))

    for committed, kit in sorted(found):
        print(f"FAIL: {committed} has the content of {kit}")
    committed_count = sum(len(entries) for entries in blobs.values())
    print(f"kit copies: {len(found)} among {committed_count} committed files, "
          f"against {kit_files} kit files ({hashed} of the same size hashed)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
