#!/usr/bin/env python3
"""Routing demand of a global-routed layout by net class and by region, against track supply."""

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
CLOCK_MASTERS = re.compile(r"__(clkbuf|clkinv|s?dlclkp)_")
REGISTER_MASTERS = re.compile(r"__s?e?df")


def read_shapes(path):
    shapes = {"macro": [], "obstruction": [], "supply": [], "layer": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind == "units":
                shapes["units"] = int(fields[1])
            elif kind in ("die", "core"):
                shapes[kind] = [int(value) for value in fields[1:5]]
            elif kind == "macro":
                shapes["macro"].append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
            elif kind in ("obstruction", "supply"):
                shapes[kind].append((fields[1], [int(value) for value in fields[2:6]]))
            elif kind == "layer":
                shapes["layer"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif kind in ("gcell_x", "gcell_y"):
                shapes[kind] = [int(value) for value in fields[1:]]
            else:
                sys.exit(f"route measure: unknown line in {path}: {line.strip()}")
    for key in ("units", "die", "core", "gcell_x", "gcell_y"):
        if key not in shapes:
            sys.exit(f"route measure: {path} has no {key}")
    if len(shapes["macro"]) == 0:
        sys.exit(f"route measure: {path} has no macros")
    return shapes


def read_nets(path):
    nets = []
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "net":
                current = {"name": fields[1], "type": fields[2], "pins": [], "ports": [], "guides": []}
                nets.append(current)
            elif fields[0] == "pin":
                current["pins"].append((fields[1], fields[2], fields[3], fields[4]))
            elif fields[0] == "port":
                current["ports"].append(fields[1])
            elif fields[0] == "guide":
                current["guides"].append((fields[1], [int(value) for value in fields[2:6]]))
            else:
                sys.exit(f"route measure: unknown line in {path}: {line.strip()}")
    return nets


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        for layer in LAYERS:
            if f"{layer}_wl" not in columns:
                sys.exit(f"route measure: {path} has no column {layer}_wl")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "grt:":
                sys.exit(f"route measure: unparsed line in {path}: {line.strip()}")
            lengths[fields[1]] = {layer: float(fields[columns[f"{layer}_wl"]]) for layer in LAYERS}
    return lengths


def unit_of(instance):
    match = re.match(r"(u_[a-z_]+)", instance.replace("\\", ""))
    return match.group(1) if match else None


def macro_group(instance, pin):
    short = re.sub(r"\.u_macro.*", "", instance.replace("\\", ""))
    short = short.replace("u_coef_mem.u_", "coef_").replace("u_profile_mem.u_", "profile_")
    base = re.sub(r"\[\d+\]", "", pin)
    if base in ("dout1",):
        kind = "read"
    elif base in ("din0", "dout0", "wmask0"):
        kind = "port0_data"
    else:
        kind = "address_control"
    return f"macro {short} {kind}"


def classify(nets):
    """Give every net a class: clock, scan chain, scan enable, reset, macro bus or unit logic."""
    instance_unit = {}
    instance_nets = collections.defaultdict(list)
    for index, net in enumerate(nets):
        for instance, master, pin, direction in net["pins"]:
            instance_nets[instance].append(index)
            unit = unit_of(instance)
            if unit:
                instance_unit[instance] = unit

    # unnamed cells take the unit of the named cells they share small nets with
    for _ in range(6):
        added = {}
        for net in nets:
            if len(net["pins"]) > 24:
                continue
            votes = collections.Counter(instance_unit[pin[0]] for pin in net["pins"] if pin[0] in instance_unit)
            if not votes:
                continue
            unit = votes.most_common(1)[0][0]
            for pin in net["pins"]:
                if pin[0] not in instance_unit and pin[0] not in added:
                    added[pin[0]] = unit
        if not added:
            break
        instance_unit.update(added)

    # clock nets are those reached from the clock ports through tree buffers and clock gates
    driver_net = {}
    for index, net in enumerate(nets):
        for instance, master, pin, direction in net["pins"]:
            if direction == "out":
                driver_net[instance] = index
    clock = set(index for index, net in enumerate(nets) if any(port in ("dsp_clk", "hclk") for port in net["ports"]))
    frontier = list(clock)
    while frontier:
        index = frontier.pop()
        for instance, master, pin, direction in nets[index]["pins"]:
            if direction != "in" or instance not in driver_net:
                continue
            passes = (CLOCK_MASTERS.search(master) and pin in ("A", "CLK")) or (re.search(r"__(buf|inv)_", master) and pin == "A")
            if passes and driver_net[instance] not in clock:
                clock.add(driver_net[instance])
                frontier.append(driver_net[instance])

    classes = []
    for index, net in enumerate(nets):
        loads = [pin for pin in net["pins"] if pin[3] == "in"]
        load_pins = collections.Counter(pin[2] for pin in loads)
        macro_pins = [pin for pin in net["pins"] if "u_macro" in pin[0]]
        if index in clock:
            name = "clock"
        elif macro_pins:
            name = macro_group(macro_pins[0][0], macro_pins[0][2])
        elif loads and load_pins["SCE"] >= 0.5 * len(loads) or "scan_en" in net["ports"]:
            name = "scan enable"
        elif loads and load_pins["RESET_B"] + load_pins["SET_B"] >= 0.5 * len(loads) \
                or any(port in ("dsp_rst_n", "hresetn") for port in net["ports"]):
            name = "reset"
        elif loads and all(pin[2] == "SCD" for pin in loads) \
                or any(port.startswith("scan_") for port in net["ports"]):
            name = "scan chain"
        else:
            votes = collections.Counter(instance_unit[pin[0]] for pin in net["pins"] if pin[0] in instance_unit)
            name = "logic " + (votes.most_common(1)[0][0] if votes else "ports")
        classes.append(name)
    return classes


class Regions:
    """Band, side strips, edge strips, channels and macro areas of the two-column floorplan."""

    def __init__(self, shapes):
        self.core = shapes["core"]
        boxes = [box for _, _, box in shapes["macro"]]
        lefts = sorted({box[0] for box in boxes})
        rights = sorted({box[2] for box in boxes})
        bottoms = sorted({box[1] for box in boxes})
        tops = sorted({box[3] for box in boxes})
        if len(lefts) != 2 or len(bottoms) != 4:
            sys.exit("route measure: the macros do not stand in two columns of four rows")
        self.columns = list(zip(lefts, rights))
        self.rows = list(zip(bottoms, tops))
        x0, y0, x1, y1 = self.core
        (west_left, west_right), (east_left, east_right) = self.columns
        self.boxes = {
            "west strip": (x0, y0, west_left, y1),
            "band": (west_right, y0, east_left, y1),
            "east strip": (east_right, y0, x1, y1),
        }
        names = ["south edge", "channel ab", "channel bc", "channel cd", "north edge"]
        edges = [y0] + [edge for row in self.rows for edge in row] + [y1]
        for index, name in enumerate(names):
            bottom, top = edges[2 * index], edges[2 * index + 1]
            self.boxes[name + " west"] = (west_left, bottom, west_right, top)
            self.boxes[name + " east"] = (east_left, bottom, east_right, top)
        for index, row in enumerate("ABCD"):
            bottom, top = self.rows[index]
            self.boxes[f"macros {row}"] = (west_left, bottom, east_right, top)

    def clip(self, name, box):
        region = self.boxes[name]
        if name.startswith("macros"):
            # the two macro slots of a row, without the band between them
            total = 0
            for left, right in self.columns:
                part = (max(left, box[0]), max(region[1], box[1]), min(right, box[2]), min(region[3], box[3]))
                if part[0] < part[2] and part[1] < part[3]:
                    total += (part[2] - part[0]) * (part[3] - part[1])
            return total
        part = (max(region[0], box[0]), max(region[1], box[1]), min(region[2], box[2]), min(region[3], box[3]))
        if part[0] < part[2] and part[1] < part[3]:
            return (part[2] - part[0]) * (part[3] - part[1])
        return 0


def blocked_grid(shapes, layer, step):
    """Area on a grid of step dbu where the layer's tracks are taken by macros or supply shapes."""
    x0, y0, x1, y1 = shapes["die"]
    width = (x1 - x0) // step + 1
    height = (y1 - y0) // step + 1
    grid = numpy.zeros((height, width), dtype=bool)
    direction, pitch, wire = shapes["layer"][layer]
    for kind in ("obstruction", "supply"):
        for shape_layer, box in shapes[kind]:
            if shape_layer != layer:
                continue
            left, bottom, right, top = box
            # a shape takes every track it touches, with a wire's spacing on either side
            if direction == "HORIZONTAL":
                bottom -= pitch // 2
                top += pitch // 2
            else:
                left -= pitch // 2
                right += pitch // 2
            grid[max(0, bottom // step):max(0, top // step) + 1, max(0, left // step):max(0, right // step) + 1] = True
    return grid


def supply_by_region(shapes, regions, step):
    """Track length free for signals in each region and layer, in um."""
    supply = {}
    units = shapes["units"]
    for layer in LAYERS:
        direction, pitch, wire = shapes["layer"][layer]
        grid = blocked_grid(shapes, layer, step)
        for name, box in regions.boxes.items():
            if name.startswith("macros"):
                free = 0
                for left, right in regions.columns:
                    window = grid[box[1] // step:box[3] // step, left // step:right // step]
                    free += window.size - int(window.sum())
            else:
                window = grid[box[1] // step:box[3] // step, box[0] // step:box[2] // step]
                free = window.size - int(window.sum())
            area = free * step * step
            supply[(name, layer)] = area / pitch / units
    return supply


def demand_by_region(nets, regions, shapes, lengths):
    """The router's length of each net and layer, shared out over the regions that its guides cross."""
    demand = collections.Counter()
    for net in nets:
        share = collections.defaultdict(collections.Counter)
        for layer, box in net["guides"]:
            if layer not in LAYERS:
                continue
            direction = shapes["layer"][layer][0]
            across = (box[3] - box[1]) if direction == "HORIZONTAL" else (box[2] - box[0])
            for name in regions.boxes:
                area = regions.clip(name, box)
                if area:
                    share[layer][name] += area / across
        for layer, parts in share.items():
            total = sum(parts.values())
            length = lengths.get(net["name"], {}).get(layer, 0.0)
            for name, part in parts.items():
                demand[(name, layer)] += length * part / total
    return demand


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_congestion(path):
    cells = []
    if path is None:
        return cells
    if not os.path.exists(path):
        # the router writes the report only when some gcell overflows
        print(f"route measure: no congestion report at {path}, so no gcell overflows")
        return cells
    entry = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                entry = {"direction": line.split(":", 1)[1].strip().split()[0]}
            elif line.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not match:
                    sys.exit(f"route measure: unparsed congestion line: {line}")
                entry["overflow"] = int(match.group(3))
            elif line.startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not match or "overflow" not in entry:
                    sys.exit(f"route measure: unparsed congestion line: {line}")
                entry["box"] = [float(value) for value in match.groups()]
                cells.append(entry)
    return cells


def picture(path, shapes, regions, congestion, scale):
    """Macros in grey, regions outlined, overflowing gcells in red (horizontal) and blue (vertical)."""
    units = shapes["units"]
    x0, y0, x1, y1 = shapes["die"]
    width = int((x1 - x0) / units * scale) + 1
    height = int((y1 - y0) / units * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(box_um, colour, blend=None):
        left = int(box_um[0] * scale)
        right = max(left + 1, int(box_um[2] * scale))
        bottom = int(box_um[1] * scale)
        top = max(bottom + 1, int(box_um[3] * scale))
        rows = slice(height - top, height - bottom)
        columns = slice(left, right)
        if blend is None:
            image[rows, columns] = colour
        else:
            image[rows, columns] = numpy.minimum(image[rows, columns], colour)

    for _, _, box in shapes["macro"]:
        fill([value / units for value in box], (200, 200, 200))
    for name, box in regions.boxes.items():
        if name.startswith("macros"):
            continue
        left, bottom, right, top = [value / units for value in box]
        for edge in ([left, bottom, right, bottom + 1 / scale], [left, top - 1 / scale, right, top],
                     [left, bottom, left + 1 / scale, top], [right - 1 / scale, bottom, right, top]):
            fill(edge, (120, 120, 120))
    for cell in congestion:
        strength = min(1.0, cell["overflow"] / 10.0)
        shade = int(230 * (1 - strength))
        colour = (255, shade, shade) if cell["direction"] == "Horizontal" else (shade, shade, 255)
        fill(cell["box"], colour, blend=True)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with nets.txt, shapes.txt and wire_length.txt")
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--picture", help="PNG of the overflow over the floorplan")
    parser.add_argument("--step", type=int, default=230, help="grid step for blockages, in dbu")
    args = parser.parse_args()

    shapes = read_shapes(f"{args.dir}/shapes.txt")
    nets = read_nets(f"{args.dir}/nets.txt")
    lengths = read_lengths(f"{args.dir}/wire_length.txt")
    classes = classify(nets)
    regions = Regions(shapes)

    missing = [net["name"] for net in nets if net["guides"] and net["name"] not in lengths]
    if missing:
        sys.exit(f"route measure: {len(missing)} routed nets have no length, for example {missing[0]}")

    by_class = collections.defaultdict(lambda: collections.Counter())
    count = collections.Counter()
    for net, name in zip(nets, classes):
        count[name] += 1
        for layer, value in lengths.get(net["name"], {}).items():
            by_class[name][layer] += value
    total = sum(sum(layers.values()) for layers in by_class.values())

    print("wire by net class (global route, mm)")
    print(f"{'class':44s} {'nets':>6s} {'total':>8s} {'share':>6s} " + " ".join(f"{layer:>7s}" for layer in LAYERS))
    for name in sorted(by_class, key=lambda key: -sum(by_class[key].values())):
        layers = by_class[name]
        length = sum(layers.values())
        print(f"{name:44s} {count[name]:6d} {length / 1000:8.1f} {100 * length / total:5.1f}% "
              + " ".join(f"{layers[layer] / 1000:7.1f}" for layer in LAYERS))
    print(f"{'all':44s} {len(nets):6d} {total / 1000:8.1f}")
    print()

    supply = supply_by_region(shapes, regions, args.step)
    demand = demand_by_region(nets, regions, shapes, lengths)
    print("global-route length against free track length by region and layer (mm, percent of supply)")
    print(f"{'region':22s} " + " ".join(f"{layer:>17s}" for layer in LAYERS) + f" {'all':>17s}")
    for name in regions.boxes:
        cells = []
        for layer in LAYERS:
            have = supply[(name, layer)]
            need = demand[(name, layer)]
            cells.append(f"{need / 1000:6.1f}/{have / 1000:6.1f} {100 * need / have if have else 0:3.0f}%")
        need = sum(demand[(name, layer)] for layer in LAYERS)
        have = sum(supply[(name, layer)] for layer in LAYERS)
        cells.append(f"{need / 1000:6.1f}/{have / 1000:6.1f} {100 * need / have if have else 0:3.0f}%")
        print(f"{name:22s} " + " ".join(f"{cell:>17s}" for cell in cells))
    print()

    congestion = read_congestion(args.congestion)
    if args.congestion:
        by_region = collections.Counter()
        units = shapes["units"]
        for cell in congestion:
            centre = [(cell["box"][0] + cell["box"][2]) / 2 * units, (cell["box"][1] + cell["box"][3]) / 2 * units]
            place = "outside"
            for name, box in regions.boxes.items():
                if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                    place = name
                    if not name.startswith("macros"):
                        break
            by_region[(place, cell["direction"])] += cell["overflow"]
        print("global-route overflow by region and direction")
        for name in list(regions.boxes) + ["outside"]:
            horizontal = by_region[(name, "Horizontal")]
            vertical = by_region[(name, "Vertical")]
            if horizontal or vertical:
                print(f"{name:22s} horizontal {horizontal:6d} vertical {vertical:6d}")
        print(f"{'all':22s} {sum(by_region.values()):6d} on {len(congestion)} gcells")
    if args.picture:
        picture(args.picture, shapes, regions, congestion, scale=0.5)


if __name__ == "__main__":
    main()
