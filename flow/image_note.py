import argparse
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("image")
parser.add_argument("note")
arguments = parser.parse_args()

data = open(arguments.image, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
    sys.exit(f"{arguments.image} is not a PNG file")

# a text chunk right behind the header, where every reader looks for it
header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
body = b"Comment\0" + arguments.note.encode("latin-1")
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
open(arguments.image, "wb").write(data[:header_end] + chunk + data[header_end:])
