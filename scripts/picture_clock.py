import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

CLASSES = [
    ("spine, pads and branches", re.compile(r"^clknet_clock_upper_"), (200, 30, 30)),
    ("taps", re.compile(r"^clknet_tap_"), (230, 140, 0)),
    ("gates and drivers to leaves", re.compile(r"^(clknet_clone_|clknet_driver_|_\d+_$)"), (40, 120, 220)),
    ("leaves", re.compile(r"^clknet_leaf_"), (40, 160, 60)),
    ("SRAM clock buffers", re.compile(r"^sram_clock_"), (150, 0, 170)),
    ("other tree nets", re.compile(r""), (90, 90, 90)),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# nets that the DEF marks USE CLOCK, but those of hclk
def clock_nets_of(path):
    nets = set()
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            elif inside and text.startswith("- "):
                name = text.split()[1]
            if inside and name and "+ USE CLOCK" in text and "hclk" not in name:
                nets.add(name.replace("\\", ""))
    return nets


def main():
    parser = argparse.ArgumentParser(description="dsp_clk wires over the floorplan, from the routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clock_nets = clock_nets_of(args.def_file)
    if not clock_nets:
        sys.exit("picture_clock: the DEF marks no net of dsp_clk USE CLOCK")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_cell_outlines = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    box = top.dbbox()
    scale = args.width / box.width()
    height = int(box.height() * scale) + 1
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def paint(rectangle, colour, grow=0):
        x0 = int((rectangle.left - box.left) * scale) - grow
        x1 = int((rectangle.right - box.left) * scale) + grow
        y0 = int((box.top - rectangle.top) * scale) - grow
        y1 = int((box.top - rectangle.bottom) * scale) + grow
        image[max(y0, 0):max(y1 + 1, 0), max(x0, 0):max(x1 + 1, 0)] = colour

    # macros as grey blocks
    macros = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("sky130_sram"):
            paint(instance.dbbox(), (205, 205, 205))
            macros += 1
    if macros == 0:
        sys.exit("picture_clock: no SRAM macro in the DEF")

    counts = {name: 0 for name, _, _ in CLASSES}
    seen = set()
    for layer_index in layout.layer_indexes():
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is None or net not in clock_nets:
                continue
            for name, pattern, colour in CLASSES:
                if pattern.search(net):
                    paint(shape.dbbox(), colour, grow=1 if name.startswith("spine") else 0)
                    if net not in seen:
                        counts[name] += 1
                        seen.add(net)
                    break
    if not seen:
        sys.exit("picture_clock: no wire of the listed clock nets in the DEF")
    write_png(args.out, image)
    for name, _, colour in CLASSES:
        print(f"picture_clock: {counts[name]} nets of {name} in rgb{colour}")
    unclassed = clock_nets - seen
    print(f"picture_clock: {len(seen)} of {len(clock_nets)} clock nets drawn, {len(unclassed)} without a class or wires")


if __name__ == "__main__":
    main()
