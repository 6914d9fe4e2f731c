"""Stack binary PPM pictures of equal width into one PNG, top to bottom."""
import struct
import sys
import zlib


def read_ppm(path):
    with open(path, "rb") as stream:
        data = stream.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or not all(field.isdigit() for field in fields[1:]):
        sys.exit(f"{path}: not a binary PPM")
    width, height, depth = (int(field) for field in fields[1:])
    if depth != 255:
        sys.exit(f"{path}: not an 8-bit binary PPM")
    pixels = data[position + 1:]
    if len(pixels) != 3 * width * height:
        sys.exit(f"{path}: {len(pixels)} bytes of pixels for {width} x {height}")
    return width, height, pixels


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    output, parts = sys.argv[1], sys.argv[2:]
    if not parts:
        sys.exit("no pictures to stack")
    width = None
    rows = []
    for path in parts:
        part_width, height, pixels = read_ppm(path)
        if width not in (None, part_width):
            sys.exit(f"{path}: width {part_width}, not {width}")
        width = part_width
        stride = 3 * width
        rows.extend(b"\0" + pixels[row * stride:(row + 1) * stride] for row in range(height))
    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    with open(output, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
