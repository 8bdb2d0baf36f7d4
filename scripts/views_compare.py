#!/usr/bin/env python3
# ---------------------------------------------------------------
# views_compare.py : hand-off views against a release's
# ---------------------------------------------------------------
"""Writes or compares a table of the hand-off views' contents. Each
file is hashed whole, but for the parasitics, whose *DATE line is the
time of extraction and is left out, and the GDS, whose library and
structure records carry the time of writing, which is hashed as zeros.
The manifest and the work folder are no views."""

import argparse
import hashlib
import os
import sys

SKIP = {"MANIFEST.tsv", "work"}


# GDS records BGNLIB and BGNSTR: two dates of six 16-bit words each
GDS_DATED = {0x01, 0x05}


def gds_hash(handle, digest):
    while True:
        header = handle.read(4)
        if not header:
            return
        if len(header) < 4:
            sys.exit("views_compare: GDS ends inside a record header")
        length = int.from_bytes(header[:2], "big")
        if length < 4:
            sys.exit("views_compare: GDS record shorter than its header")
        body = handle.read(length - 4)
        if len(body) != length - 4:
            sys.exit("views_compare: GDS ends inside a record")
        if header[2] in GDS_DATED and len(body) == 24:
            body = bytes(24)
        digest.update(header + body)


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".gds"):
            gds_hash(handle, digest)
        elif path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def view_files(folder):
    if not os.path.isdir(folder):
        sys.exit(f"views_compare: no folder {folder}")
    names = sorted(name for name in os.listdir(folder) if name not in SKIP)
    if not names:
        sys.exit(f"views_compare: no views in {folder}")
    return {name: content_hash(os.path.join(folder, name)) for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="table to write")
    group.add_argument("--against", help="table to compare with")
    parser.add_argument("--source", default="", help="what the written table was made from")
    args = parser.parse_args()

    found = view_files(args.views)
    if args.write:
        with open(args.write, "w") as handle:
            handle.write(f"# Hand-off views' contents, written by scripts/views_compare.py from {args.source}\n")
            handle.write("file\tsha256\n")
            for name, digest in found.items():
                handle.write(f"{name}\t{digest}\n")
        print(f"views_compare: {len(found)} files written to {args.write}")
        return

    reference = {}
    source = ""
    with open(args.against) as handle:
        for line in handle:
            if line.startswith("#"):
                source = line.split(" from ", 1)[-1].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if fields == ["file", "sha256"]:
                continue
            if len(fields) != 2:
                sys.exit(f"views_compare: unreadable line in {args.against}: {line.strip()}")
            reference[fields[0]] = fields[1]
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    differ = sorted(name for name in set(found) & set(reference) if found[name] != reference[name])
    for name in missing:
        print(f"views_compare: missing {name}")
    for name in extra:
        print(f"views_compare: not in {source}: {name}")
    for name in differ:
        print(f"views_compare: differs from {source}: {name}")
    if missing or extra or differ:
        print(f"views_compare: FAIL, {len(missing) + len(extra) + len(differ)} of {len(reference)} files")
        sys.exit(1)
    print(f"views_compare: {len(found)} of {len(reference)} files equal to {source}")


if __name__ == "__main__":
    main()
