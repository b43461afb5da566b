"""Sets the dates of a GDS file's library and structure headers to zero, in place.

KLayout writes the time of writing into each BGNLIB and BGNSTR record, so two
builds of the same layout would otherwise differ in their checksums.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502

path = sys.argv[1]
with open(path, "rb") as stream:
    data = bytearray(stream.read())

position = 0
headers = 0
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"{path}: record header cut short at byte {position}")
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4 or position + length > len(data):
        sys.exit(f"{path}: bad record length {length} at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"{path}: date record of {length} bytes at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        headers += 1
    position += length
    if kind == 0x0400:
        break

if headers == 0:
    sys.exit(f"{path}: no library or structure header")
with open(path, "wb") as stream:
    stream.write(data)
print(f"{path}: dates cleared in {headers} headers")
