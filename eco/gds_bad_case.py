#!/usr/bin/env python3
import struct
import sys

XY = 0x1003

# Copy a GDS stream with one coordinate of the first boundary or path past the
# middle of the file moved by one database unit.
source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
position = 0
while position < len(data):
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if kind == XY and position > len(data) // 2:
        value = struct.unpack(">i", data[position + 4:position + 8])[0]
        data[position + 4:position + 8] = struct.pack(">i", value + 1)
        open(target, "wb").write(data)
        print(f"{target}: x of the XY record at byte {position} moved from {value} to {value + 1}")
        sys.exit(0)
    position += length
sys.exit(f"{source}: no XY record past the middle")
