#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

from check_views import ARC_TOLERANCE_NS, read_lef, read_report, timing_ports
from pin_tables import floorplan_edges

SUPPLIES = ("vccd1", "vssd1")
SUPPLY_LAYER = "met5"
EDGE_TOLERANCE = 0.001


def paragraph(text):
    return textwrap.wrap(text, width=79) + [""]


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [ruler, line(header), ruler] + [line(row) for row in rows] + [ruler]


def corner_name(short, corners):
    return next((corner for corner in corners if corner.startswith(short + "_")), short)


def pins_region(lef, floorplan, source):
    width, height = lef["size"]
    rows = []
    for edge in floorplan_edges(floorplan):
        shapes = [(name, lef["pins"][name]["rects"][0]) for name in edge["pins"]]
        vertical = edge["edge"] in ("west", "east")
        centre = lambda rect: (rect[1] + rect[3]) / 2 if vertical else (rect[0] + rect[2]) / 2
        positions = [centre(rect) for _, (_, rect) in shapes]
        steps = sorted({round(abs(b - a), 3) for a, b in zip(positions, positions[1:])})
        layer, first = shapes[0][1]
        size = "%.2f x %.2f" % (first[2] - first[0], first[3] - first[1])
        rows.append([edge["edge"].capitalize(), layer, len(shapes),
                     "``%s`` at %.2f" % (shapes[0][0], positions[0]), "``%s`` at %.2f" % (shapes[-1][0], positions[-1]),
                     " or ".join("%.2f" % step for step in steps), size])
    text = paragraph("In %s the block is %.2f um wide and %.2f um tall. Positions are the pin centres, in um "
                     "from the lower left corner, along the edge (y on the west and east edges, x on the north "
                     "edge)." % (source, width, height))
    return text + simple_table(["Edge", "Layer", "Pins", "First", "Last", "Pitch (um)", "Pin (um)"], rows)


def straps_region(lef, source):
    width, height = lef["size"]
    full = {}
    partial = {}
    for net in SUPPLIES:
        rects = [rect for layer, rect in lef["pins"][net]["rects"] if layer == SUPPLY_LAYER]
        inside = [rect for rect in rects if not any(other != rect and other[0] <= rect[0] and other[1] <= rect[1]
                                                    and other[2] >= rect[2] and other[3] >= rect[3] for other in rects)]
        for rect in sorted(set(inside), key=lambda rect: (rect[1], rect[0])):
            if abs(rect[0]) < EDGE_TOLERANCE and abs(rect[2] - width) < EDGE_TOLERANCE:
                full.setdefault(net, []).append(rect)
            else:
                partial.setdefault(net, []).append(rect)
    rows = []
    for net in SUPPLIES:
        straps = full.get(net, [])
        if not straps:
            sys.exit("integration_tables: no %s strap spans the block" % net)
        centres = [(rect[1] + rect[3]) / 2 for rect in straps]
        widths = sorted({round(rect[3] - rect[1], 3) for rect in straps})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append([net, len(straps), " or ".join("%.2f" % value for value in widths),
                     " or ".join("%.2f" % value for value in pitches), "%.2f" % centres[0], "%.2f" % centres[-1]])
    text = paragraph("In %s these straps run from the west edge to the east edge. Centres are in um from the "
                     "south edge." % source)
    text += simple_table(["Net", "Straps", "Width (um)", "Pitch (um)", "First centre", "Last centre"], rows)
    pieces = [(net, rect) for net in SUPPLIES for rect in partial.get(net, [])]
    if pieces:
        text += [""] + paragraph("The straps below do not reach both edges, so the chip's straps cannot join them "
                                 "there.")
        text += simple_table(["Net", "Centre (um)", "From x (um)", "To x (um)"],
                             [[net, "%.2f" % ((rect[1] + rect[3]) / 2), "%.2f" % rect[0], "%.2f" % rect[2]]
                              for net, rect in pieces])
    return text


def clocks_region(paths, corners, source):
    rows = []
    macros = {}
    for path in paths:
        with open(path) as report:
            for line in report:
                match = re.match(r"latency (\S+) (\S+) mean ([\d.]+) min ([\d.]+) max ([\d.]+) skew ([\d.]+) ns", line)
                if match:
                    clock, corner, mean, low, high, spread = match.groups()
                    rows.append([clock, corner_name(corner, corners), mean, low, high, spread])
                match = re.match(r"clock \S+ (\S+) sram_clock_pins: \d+ SRAM clock pins, worst ([\d.]+) ns from the register mean",
                                 line)
                if match:
                    macros[corner_name(match.group(1), corners)] = match.group(2)
    if not rows:
        sys.exit("integration_tables: no latency line in %s" % ", ".join(paths))
    rows.sort(key=lambda row: (row[0], corners.index(row[1]) if row[1] in corners else len(corners)))
    for row in rows:
        row.append(macros.get(row[1], "") if row[0] == "dsp_clk" else "")
    text = paragraph("Insertion delay from the clock port to the register clock pins in %s, on the router's "
                     "extraction and without derates, in ns. The last column gives the SRAM clock pin farthest "
                     "from the register mean." % source)
    return text + simple_table(["Clock", "Corner", "Mean", "Min", "Max", "Skew", "SRAM pins"], rows)


def scan_region(path, source):
    rows = []
    with open(path) as chains:
        for line in chains:
            match = re.match(r"chain (\d+) (\S+) (\d+)$", line.strip())
            if match:
                index, clock, length = match.groups()
                rows.append([index, clock, length, "``scan_in[%s]``" % index, "``scan_out[%s]``" % index])
    if not rows:
        sys.exit("integration_tables: no chain in %s" % path)
    text = paragraph("The chains of %s." % source)
    return text + simple_table(["Chain", "Clock", "Registers", "Input", "Output"], rows)


def timing_regions(reports, modes, corners, source):
    model_rows = []
    reset_rows = []
    for mode in modes:
        for corner in corners:
            view = "%s_%s" % (mode, corner)
            flat = timing_ports(read_report(os.path.join(reports, "flat_%s.txt" % view)))
            model = timing_ports(read_report(os.path.join(reports, "model_%s.txt" % view)))
            compared = 0
            worst = (0.0, "")
            for port, entry in sorted(flat.items()):
                for side in ("max", "min"):
                    if side not in entry or side not in model.get(port, {}):
                        continue
                    if entry[side]["kind"] == "delay":
                        reset_rows.append([port, mode, corner, "%.3f" % entry[side]["arrival"],
                                           "%.3f" % entry[side]["required"], "%.3f" % entry[side]["slack"],
                                           "%+.3f" % (model[port][side]["slack"] - entry[side]["slack"])])
                        continue
                    compared += 1
                    difference = model[port][side]["slack"] - entry[side]["slack"]
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, "``%s`` %s" % (port, "setup" if side == "max" else "hold"))
            model_rows.append([mode, corner, compared, "%+.4f" % worst[0], worst[1]])
    model_text = paragraph("In %s the models agree with flat timing of the routed netlist as follows, against a "
                           "tolerance of %.3f ns." % (source, ARC_TOLERANCE_NS))
    model_text += simple_table(["Mode", "Corner", "Arcs compared", "Largest difference (ns)", "On"], model_rows)
    reset_text = paragraph("In %s the ports below reach their first register at the arrival given, from a "
                           "driver at the pin. The required time is the bound of their path delay with the "
                           "register's recovery time applied, and the slack is what is left to the top. The last "
                           "column gives how much more the models allow (ns)." % source)
    reset_text += simple_table(["Port", "Mode", "Corner", "Arrival", "Required", "Left to the top", "Model looser by"],
                               reset_rows)
    return model_text, reset_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan", default="doc/floorplan.rst")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--clock-reports", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    options = parser.parse_args()

    source = "run %s (commit %s)" % (options.run, options.commit)
    try:
        lef = read_lef(options.lef)
        model, reset = timing_regions(options.reports, options.modes, options.corners, source)
        regions = {
            "pins": pins_region(lef, options.floorplan, source),
            "straps": straps_region(lef, source),
            "clocks": clocks_region(options.clock_reports, options.corners, source),
            "scan": scan_region(options.scan_chains, source),
            "models": model,
            "reset": reset,
        }
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit("integration_tables: %s" % error)

    with open(options.doc) as document:
        lines = document.read().splitlines()
    for name, body in regions.items():
        begin = [index for index, line in enumerate(lines) if line.startswith(".. begin generated %s," % name)]
        end = [index for index, line in enumerate(lines) if line == ".. end generated %s" % name]
        if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
            sys.exit("integration_tables: %s has no single region %s" % (options.doc, name))
        lines[begin[0] + 1:end[0]] = [""] + body + [""]
    with open(options.doc, "w") as document:
        document.write("\n".join(lines) + "\n")
    print("integration_tables: %d tables of %s written into %s" % (len(regions), source, options.doc))


if __name__ == "__main__":
    main()
