#!/usr/bin/env python3
"""SHA-256 of a GDS file with its modification and access times left out.

A GDS stream stamps its library and each structure with the time that it was
written, so two writes of one layout differ in those bytes alone. The digest
reads every record and hashes it with the times of BGNLIB and BGNSTR zeroed.
"""

import hashlib
import struct
import sys

STAMPED = (0x0102, 0x0502)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: truncated record")
            if kind in STAMPED:
                body = bytes(len(body))
            sha.update(header + body)
            if kind == 0x0400:
                break
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py FILE.gds...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
