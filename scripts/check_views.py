#!/usr/bin/env python3
import argparse
import os
import re
import sys

PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
SUPPLIES = ("vccd1", "vssd1")

failures = 0


def verdict(name, passed, detail):
    global failures
    print("views %s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures += 1


def read_text(path):
    with open(path) as source:
        return source.read()


def netlist_ports(path, top):
    text = read_text(path)
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        raise ValueError("no module %s" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    bits = set()
    for name in names:
        declaration = re.search(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*%s\s*;" % re.escape(name), text, re.M)
        if declaration is None:
            raise ValueError("port %s has no direction" % name)
        if declaration.group(2):
            high, low = int(declaration.group(3)), int(declaration.group(4))
            for index in range(min(high, low), max(high, low) + 1):
                bits.add("%s[%d]" % (name, index))
        else:
            bits.add(name)
    return bits


def lef_pins(path):
    pins = {}
    current = None
    layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1]
            pins[current] = {"use": "SIGNAL", "rects": []}
        elif current is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "USE":
            pins[current]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[current]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
    return pins


# (x, y) of a DEF pin's local point under each orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    units = None
    pins = {}
    text = []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("PINS"):
                break
        for line in source:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None:
        raise ValueError("no UNITS line")
    for entry in " ".join(text).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if name is None or "USE SIGNAL" not in entry:
            continue
        if layer is None or place is None:
            raise ValueError("pin %s has no placed shape" % name.group(1))
        turn = ORIENTATIONS[place.group(3)]
        corners = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        xs = [(origin_x + x) / units for x, _ in corners]
        ys = [(origin_y + y) / units for _, y in corners]
        pins[name.group(1)] = (layer.group(1), (min(xs), min(ys), max(xs), max(ys)))
    return pins


def liberty_pins(path):
    text = read_text(path)
    signals = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))
    supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))
    return signals, supplies


def describe(difference):
    names = sorted(difference)
    return ", ".join(names[:6]) + (" and %d more" % (len(names) - 6) if len(names) > 6 else "")


def compare(name, found, expected, what):
    missing = expected - found
    extra = found - expected
    detail = "%d %s" % (len(found), what)
    if missing:
        detail += ", missing %s" % describe(missing)
    if extra:
        detail += ", not in the netlist %s" % describe(extra)
    verdict(name, not missing and not extra, detail)


def check_gds(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        verdict("gds_pins", False, "no cell %s" % top)
        return
    shapes = 0
    uncovered = []
    for number in PIN_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        pins = db.Region(cell.shapes(source))
        shapes += pins.count()
        target = layout.find_layer(number, DRAWING_DATATYPE)
        drawn = db.Region(cell.shapes(target)) if target is not None else db.Region()
        if not (pins - drawn).is_empty():
            uncovered.append("%d/%d" % (number, PIN_DATATYPE))
    verdict("gds_pins", shapes > 0 and not uncovered,
            "%d pin shapes of %s, %s" % (shapes, top, "all drawn on datatype %d" % DRAWING_DATATYPE if not uncovered
                                         else "not drawn on datatype %d: %s" % (DRAWING_DATATYPE, ", ".join(uncovered))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="nlc")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()

    top = options.top
    files = {
        "gds": "%s.gds" % top,
        "lef": "%s.lef" % top,
        "netlist": "%s.v" % top,
        "netlist_power": "%s_power.v" % top,
    }
    for corner in options.corners:
        files["liberty_" + corner] = "%s_%s.lib" % (top, corner)
        files["spef_" + corner] = "%s_%s.spef" % (top, corner)
    for mode in options.modes:
        files["sdc_" + mode] = "%s_%s.sdc" % (top, mode)

    present = {}
    for kind, name in files.items():
        path = os.path.join(options.views, name)
        size = os.path.getsize(path) if os.path.isfile(path) else -1
        verdict("file_" + kind, size > 0, "%s, %s" % (name, "%d bytes" % size if size >= 0 else "missing"))
        if size > 0:
            present[kind] = path

    def guarded(name, check):
        try:
            check()
        except (OSError, ValueError, KeyError, ImportError) as error:
            verdict(name, False, "could not be read: %s" % error)

    ports = set()
    power_ports = set()

    def read_netlists():
        ports.update(netlist_ports(present["netlist"], top))
        power_ports.update(netlist_ports(present["netlist_power"], top))
        compare("netlist_supplies", power_ports, ports | set(SUPPLIES), "ports in the netlist with supplies")

    guarded("netlist_ports", read_netlists)
    if not ports:
        verdict("netlist_ports", False, "no ports read")

    def check_lef():
        pins = lef_pins(present["lef"])
        signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        compare("lef_ports", signals, ports, "signal pins in the LEF")
        verdict("lef_supplies", supplies == set(SUPPLIES), "supply pins %s" % (", ".join(sorted(supplies)) or "none"))
        off_met5 = [name for name in supplies if any(layer != "met5" for layer, _ in pins[name]["rects"])]
        verdict("lef_supply_layer", bool(supplies) and not off_met5,
                "supply shapes on met5 only" if not off_met5 else "supply shapes off met5 on %s" % ", ".join(off_met5))

        placed = def_pins(options.def_file)
        moved = []
        for name, (layer, rect) in placed.items():
            shapes = pins.get(name, {"rects": []})["rects"]
            if not any(shape_layer == layer and all(abs(a - b) < 0.001 for a, b in zip(shape, rect))
                       for shape_layer, shape in shapes):
                moved.append(name)
        verdict("lef_placement", bool(placed) and not moved,
                "%d signal pins compared with the routed DEF%s" % (len(placed), ", moved or missing %s" % describe(moved)
                                                                  if moved else ", all as placed"))

    if "lef" in present:
        guarded("lef_ports", check_lef)

    for corner in options.corners:
        if "liberty_" + corner not in present:
            continue

        def check_liberty(corner=corner):
            signals, supplies = liberty_pins(present["liberty_" + corner])
            compare("liberty_ports_" + corner, signals, ports, "pins in the Liberty cell")

        guarded("liberty_ports_" + corner, check_liberty)

    for corner in options.corners:
        if "spef_" + corner not in present:
            continue

        def check_spef(corner=corner):
            with open(present["spef_" + corner]) as source:
                head = source.read(4096)
            design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
            verdict("spef_design_" + corner, design is not None and design.group(1) == top,
                    "design %s" % (design.group(1) if design else "not named"))

        guarded("spef_design_" + corner, check_spef)

    for mode in options.modes:
        if "sdc_" + mode not in present:
            continue
        clocks = set(re.findall(r"create_clock\s.*-name\s+(\S+)", read_text(present["sdc_" + mode])))
        verdict("sdc_clocks_" + mode, {"dsp_clk", "hclk"} <= clocks, "clocks %s" % (", ".join(sorted(clocks)) or "none"))

    if "gds" in present:
        guarded("gds_pins", lambda: check_gds(present["gds"], top))

    print("views %s: %d checks failed" % ("FAIL" if failures else "PASS", failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
