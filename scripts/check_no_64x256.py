#!/usr/bin/env python3
"""Fail if any given netlist, LEF, DEF, Liberty or GDS file names the withdrawn 64x256 macro."""

import argparse
import gzip
import re
import struct
import sys

PATTERN = re.compile(rb"64x256", re.IGNORECASE)
TEXT_SUFFIXES = (".v", ".sv", ".vg", ".lef", ".def", ".lib", ".spef", ".sdc", ".cdl", ".sp")
GDS_SUFFIXES = (".gds", ".gds2", ".gdsii")

# GDSII records whose payload is an ASCII string: LIBNAME, STRNAME, SNAME,
# STRING, PROPVALUE and the rest all use data type 6.
ASCII = 6
STRNAME = 0x06
ENDLIB = 0x04


def open_binary(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rb")
    return open(path, "rb")


def scan_text(path):
    findings = []
    number = 0
    with open_binary(path) as handle:
        for number, line in enumerate(handle, start=1):
            if PATTERN.search(line):
                findings.append(f"line {number}: {line.decode(errors='replace').strip()[:120]}")
    if number == 0:
        raise ValueError("empty file")
    return findings, f"text, {number} lines"


def scan_gds(path):
    findings = []
    structures = 0
    with open_binary(path) as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, record, datatype = struct.unpack(">HBB", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"broken GDSII record at byte {offset}")
        if record == STRNAME:
            structures += 1
        if datatype == ASCII:
            text = data[offset + 4:offset + length].rstrip(b"\0")
            if PATTERN.search(text):
                findings.append(f"record 0x{record:02x} at byte {offset}: {text.decode(errors='replace')}")
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if structures == 0:
        raise ValueError("no structure")
    return findings, f"GDSII, {structures} structures"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        name = path[:-3] if path.endswith(".gz") else path
        try:
            if name.endswith(GDS_SUFFIXES):
                findings, kind = scan_gds(path)
            elif name.endswith(TEXT_SUFFIXES):
                findings, kind = scan_text(path)
            else:
                raise ValueError("unknown file type")
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: cannot be checked: {error}")
            failed = True
            continue
        for finding in findings:
            print(f"FAIL {path}: {finding}")
        if findings:
            failed = True
        else:
            print(f"ok   {path} ({kind})")

    print("64x256 check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
