import argparse
import re
import struct
import sys
import zlib

import odb

# Flops take the colour of their unit. Cells that synthesis left unnamed are
# grey, cells that the resizer added are white.
LANE_COLOURS = [(230, 80, 80), (240, 160, 60), (220, 220, 70), (90, 200, 90), (80, 170, 230), (170, 110, 230)]
UNIT_COLOURS = {"dispatch": (255, 120, 200), "mapwr": (120, 230, 220), "pack": (150, 255, 150), "regs": (255, 200, 150)}
LOGIC = (105, 105, 105)
ADDED = (245, 245, 245)
TAP = (40, 60, 140)
MACRO = (70, 70, 90)
MACRO_EDGE = (190, 190, 210)
PIN_FACE = (255, 255, 0)
BLOCKAGE = (200, 30, 30)
PORT = (0, 255, 255)
CORE = (28, 28, 28)
BACKGROUND = (0, 0, 0)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * width * height)

    def fill(self, x0, y0, x1, y1, colour):
        x0 = max(0, min(self.width - 1, x0))
        x1 = max(x0 + 1, min(self.width, x1))
        y0 = max(0, min(self.height - 1, y0))
        y1 = max(y0 + 1, min(self.height, y1))
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = ((self.height - 1 - y) * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def outline(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def write(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            png.write(chunk(b"IEND", b""))


def colour_of(inst):
    master = inst.getMaster().getName()
    name = inst.getName().replace("\\", "")
    if master.startswith("TAPCELL"):
        return TAP
    if re.match(r"^(DFF|SDF|ICG)", master):
        lane = re.search(r"lane\D{0,3}(\d+)", name)
        if lane:
            return LANE_COLOURS[int(lane.group(1)) % len(LANE_COLOURS)]
        for unit, colour in UNIT_COLOURS.items():
            if unit in name:
                return colour
        return LOGIC
    if name.startswith("_"):
        return LOGIC
    return ADDED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    canvas = Canvas(args.width, max(1, round(die.dy() * scale)))

    def box(rect):
        return (int((rect.xMin() - die.xMin()) * scale), int((rect.yMin() - die.yMin()) * scale),
                int(round((rect.xMax() - die.xMin()) * scale)), int(round((rect.yMax() - die.yMin()) * scale)))

    canvas.fill(*box(block.getCoreArea()), CORE)

    macros = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if inst.getMaster().getType() == "BLOCK":
            macros.append(inst)
            continue
        canvas.fill(*box(inst.getBBox()), colour_of(inst))

    # Macro pins are all on the LEF's left edge, so the face follows the orientation
    for inst in macros:
        x0, y0, x1, y1 = box(inst.getBBox())
        canvas.fill(x0, y0, x1, y1, MACRO)
        canvas.outline(x0, y0, x1, y1, MACRO_EDGE)
        orient = inst.getOrient()
        if orient in ("R0", "MX"):
            canvas.fill(x0, y0, x0 + 2, y1, PIN_FACE)
        elif orient in ("MY", "R180"):
            canvas.fill(x1 - 2, y0, x1, y1, PIN_FACE)
        elif orient in ("R90", "MXR90"):
            canvas.fill(x0, y0, x1, y0 + 2, PIN_FACE)
        else:
            canvas.fill(x0, y1 - 2, x1, y1, PIN_FACE)

    for blockage in block.getBlockages():
        x0, y0, x1, y1 = box(blockage.getBBox())
        canvas.outline(x0, y0, x1, y1, BLOCKAGE)
        for offset in range(0, (x1 - x0) + (y1 - y0), 6):
            for step in range(max(0, offset - (y1 - y0)), min(offset, x1 - x0)):
                canvas.fill(x0 + step, y0 + offset - step, x0 + step + 1, y0 + offset - step + 1, BLOCKAGE)

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = box(shape)
                canvas.fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, PORT)

    canvas.write(args.png)
    print(f"wrote {args.png}: {canvas.width} x {canvas.height} pixels, {scale * 1000:.2f} pixels per um")
    print("colours: lanes 0 to 5 red, orange, yellow, green, blue, violet (flops); dispatcher pink, "
          "map write path cyan, packer light green, register port peach; unnamed logic grey, "
          "resizer cells white, taps dark blue; macros grey with the pin face yellow, keep-out red, ports cyan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
