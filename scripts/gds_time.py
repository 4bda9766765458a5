#!/usr/bin/env python3
"""Set every library and structure time stamp of a GDS file to one fixed date.

The stream writer stamps the time of writing into BGNLIB and BGNSTR, so two
layouts written from the same inputs differ. With fixed stamps a rebuild gives
the same file, which the sign-off run of a level can then be matched against.
"""
import argparse
import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
# 2026-01-01 00:00:00, as modification and access time
FIXED = struct.pack(">12h", 2026, 1, 1, 0, 0, 0, 2026, 1, 1, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        with open(path, "r+b") as stream:
            data = mmap.mmap(stream.fileno(), 0)
            offset = 0
            stamped = 0
            while offset + 4 <= len(data):
                length, record = struct.unpack_from(">HB", data, offset)
                if length < 4 or offset + length > len(data):
                    sys.exit(f"gds_time: {path}: bad record of {length} bytes at offset {offset}")
                if record in (BGNLIB, BGNSTR):
                    if length != 4 + len(FIXED):
                        sys.exit(f"gds_time: {path}: time record of {length} bytes at offset {offset}")
                    data[offset + 4:offset + length] = FIXED
                    stamped += 1
                offset += length
                if record == 0x04:  # ENDLIB
                    break
            data.flush()
            data.close()
        if stamped == 0:
            sys.exit(f"gds_time: {path}: no time stamp found")
        print(f"gds_time: {path}: {stamped} time stamps set")


if __name__ == "__main__":
    main()
