#!/usr/bin/env python3
# SHA-256 of a GDS stream with the dates of its BGNLIB and BGNSTR records left out, so that two
# streams of the same layout written at different times compare equal. Prints the digest and the
# number of records whose dates were left out; exits 1 on a stream that does not parse.
import hashlib
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in DATED:
            sha.update(data[position:position + 4])
            dated += 1
        else:
            sha.update(data[position:position + length])
        position += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise ValueError("no ENDLIB record")
    return sha.hexdigest(), dated


if __name__ == "__main__":
    try:
        value, dated = digest(sys.argv[1])
    except (OSError, ValueError, IndexError) as error:
        print(f"gds_digest: FAIL, {error}")
        sys.exit(1)
    print(value, dated)
