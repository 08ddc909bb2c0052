# Sets the creation and modification times in a GDS file's library and structure headers, which the stream
# writes from the clock, so that a rebuilt GDS can be compared byte for byte with a released one
import struct
import sys

path, stamp = sys.argv[1], sys.argv[2]
fields = [int(part) for part in stamp.replace("T", "-").replace(":", "-").split("-")]
if len(fields) != 6:
    sys.exit("time must be YYYY-MM-DDTHH:MM:SS, not %s" % stamp)
times = struct.pack(">6H", *fields) * 2

data = bytearray(open(path, "rb").read())
offset = 0
headers = 0
while offset < len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if length < 4:
        break
    # BGNLIB and BGNSTR each hold the modification and access times
    if kind in (0x0102, 0x0502):
        if length != 28:
            sys.exit("%s: header of %d bytes at offset %d" % (path, length, offset))
        data[offset + 4:offset + 28] = times
        headers += 1
    offset += length
if headers == 0:
    sys.exit("%s: no library or structure header" % path)
open(path, "wb").write(bytes(data))
print("%s: %d headers set to %s" % (path, headers, stamp))
