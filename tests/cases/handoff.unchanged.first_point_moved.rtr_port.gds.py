# The first point of the first shape in the partition's GDS moved by one database unit, a change that
# the partition's other rules do not see, so that only the comparison with release 1.1's digests can.
# usage: python3 CASE INPUT OUTPUT
import sys

data = bytearray(open(sys.argv[1], "rb").read())
position = 0
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    if data[position + 2] == 0x10 and length >= 12:  # XY
        x = int.from_bytes(data[position + 4:position + 8], "big", signed=True)
        data[position + 4:position + 8] = (x + 1).to_bytes(4, "big", signed=True)
        break
    if length < 4:
        sys.exit(f"{sys.argv[1]}: bad record at byte {position}")
    position += length
else:
    sys.exit(f"{sys.argv[1]}: no XY record")
open(sys.argv[2], "wb").write(data)
