#!/usr/bin/env python3
import argparse
import os
import re
import sys

from pin_tables import floorplan_edges, interface_ports

PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
SUPPLIES = ("vccd1", "vssd1")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
# met5 drawing and pin, and the via4 cuts that reach it
ABOVE_SIGNAL_LAYERS = ((72, 20), (72, 16), (71, 44))
# the models interpolate their tables between index points of slew and load, where flat timing takes
# the cells at the slews and loads that the wires give; 20 ps keeps that error under half of the
# specification's 50 ps hold uncertainty
ARC_TOLERANCE_NS = 0.020
EDGE_TOLERANCE = 0.001
PITCH_TOLERANCE = 0.005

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


def read_lef(path):
    lef = {"pins": {}, "order": [], "obstructions": [], "size": None}
    current = None
    layer = None
    in_obstructions = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and current is None:
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
            lef["pins"][current] = {"use": "SIGNAL", "direction": None, "rects": []}
            lef["order"].append(current)
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obstructions:
                lef["obstructions"].append((layer, rect))
            elif current is not None:
                lef["pins"][current]["rects"].append((layer, rect))
        elif current is not None and words[0] == "USE":
            lef["pins"][current]["use"] = words[1]
        elif current is not None and words[0] == "DIRECTION":
            lef["pins"][current]["direction"] = words[1]
    if lef["size"] is None:
        raise ValueError("no SIZE in %s" % path)
    return lef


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
    names = sorted(difference) if isinstance(difference, set) else list(difference)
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
        return None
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
    return layout, cell


# every shape above met4, in the block and in its macros, lies on the supply straps of the abstract
def check_above_signals(layout, cell, straps):
    import klayout.db as db

    allowed = db.Region()
    for _, (x1, y1, x2, y2) in straps:
        allowed.insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    allowed.merge()
    outside = []
    counted = 0
    for number, datatype in ABOVE_SIGNAL_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(cell.begin_shapes_rec(index))
        counted += region.count()
        stray = region - allowed
        if not stray.is_empty():
            box = stray.bbox().to_dtype(layout.dbu)
            outside.append("%d/%d %d shapes within (%.2f %.2f %.2f %.2f)"
                           % (number, datatype, stray.count(), box.left, box.bottom, box.right, box.top))
    verdict("gds_above_met4", bool(straps) and not outside,
            "%d shapes on met5 and via4, %s" % (counted, "all on the supply straps" if not outside
                                                 else "off the straps: %s" % "; ".join(outside)))


def pin_side(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = []
    if abs(x1) < EDGE_TOLERANCE:
        sides.append("west")
    if abs(x2 - width) < EDGE_TOLERANCE:
        sides.append("east")
    if abs(y1) < EDGE_TOLERANCE:
        sides.append("south")
    if abs(y2 - height) < EDGE_TOLERANCE:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def check_lef(lef, ports, options):
    pins = lef["pins"]
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    compare("lef_ports", signals, ports, "signal pins in the LEF")
    verdict("lef_supplies", supplies == set(SUPPLIES), "supply pins %s" % (", ".join(sorted(supplies)) or "none"))
    off_layer = [name for name in supplies if any(layer != SUPPLY_LAYER for layer, _ in pins[name]["rects"])]
    verdict("lef_supply_layer", bool(supplies) and not off_layer,
            "supply shapes on %s only" % SUPPLY_LAYER if not off_layer
            else "supply shapes off %s on %s" % (SUPPLY_LAYER, ", ".join(off_layer)))

    # pins in the order of the interface tables, then the supplies
    listed = interface_ports(options.interface)
    expected = [bit for _, bit, _ in listed]
    found = [name for name in lef["order"] if name not in supplies]
    if found == expected:
        detail = "%d signal pins in the order of %s" % (len(found), options.interface)
    else:
        first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
        detail = "pin %d is %s where %s lists %s (%s)" % (
            first + 1, found[first] if first < len(found) else "missing", options.interface,
            expected[first] if first < len(expected) else "nothing", listed[first][0] if first < len(listed) else "")
    last_signal = max((lef["order"].index(name) for name in found), default=-1)
    first_supply = min((lef["order"].index(name) for name in supplies), default=len(lef["order"]))
    if last_signal > first_supply:
        detail += ", supply pins stand among the signal pins"
    verdict("lef_order", found == expected and last_signal < first_supply, detail)

    directions = {bit: direction.upper() for _, bit, direction in listed}
    wrong = [name for name in found if name in directions and pins[name]["direction"] != directions[name]]
    verdict("lef_directions", not wrong, "%d pins as the interface tables give them%s"
            % (len(found) - len(wrong), ", wrong direction on %s" % describe(wrong) if wrong else ""))

    # sides, layers, order along the edge and pitch of the floorplan's pin table
    width, height = lef["size"]
    problems = []
    counted = 0
    for edge in floorplan_edges(options.floorplan):
        centres = []
        for name in edge["pins"]:
            shapes = pins.get(name, {"rects": []})["rects"]
            if len(shapes) != 1:
                problems.append("%s has %d shapes" % (name, len(shapes)))
                continue
            layer, rect = shapes[0]
            side = pin_side(rect, width, height)
            if side != edge["edge"]:
                problems.append("%s on the %s edge, not %s" % (name, side or "no single", edge["edge"]))
            if layer != edge["layer"]:
                problems.append("%s on %s, not %s" % (name, layer, edge["layer"]))
            centres.append((name, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
            counted += 1
        along = {"north to south": lambda c: -c[2], "south to north": lambda c: c[2],
                 "west to east": lambda c: c[1], "east to west": lambda c: -c[1]}[edge["order"]]
        placed = [name for name, _, _ in sorted(centres, key=along)]
        if placed != [name for name, _, _ in centres]:
            first = next(index for index, (a, b) in enumerate(zip(placed, [c[0] for c in centres])) if a != b)
            problems.append("%s edge: %s stands where the table lists %s" % (edge["edge"], placed[first], centres[first][0]))
        steps = [abs(along(b) - along(a)) for a, b in zip(centres, centres[1:])]
        if steps:
            low, high = min(steps), max(steps)
            if high - low > PITCH_TOLERANCE:
                problems.append("%s edge pitch varies from %.3f to %.3f um" % (edge["edge"], low, high))
            elif edge["ceiling"] and high > edge["pitch"] + PITCH_TOLERANCE:
                problems.append("%s edge pitch %.3f um over %.2f um" % (edge["edge"], high, edge["pitch"]))
            elif not edge["ceiling"] and abs(high - edge["pitch"]) > PITCH_TOLERANCE:
                problems.append("%s edge pitch %.3f um, not %.2f um" % (edge["edge"], high, edge["pitch"]))
    unlisted = signals - {name for edge in floorplan_edges(options.floorplan) for name in edge["pins"]}
    if unlisted:
        problems.append("not in the floorplan's pin table: %s" % describe(unlisted))
    verdict("lef_edges", counted > 0 and not problems,
            "%d pins on the edges, layers, order and pitch of %s%s"
            % (counted, options.floorplan, "" if not problems else ", " + "; ".join(problems[:4])
               + (" and %d more" % (len(problems) - 4) if len(problems) > 4 else "")))

    # the top's wires are kept off met1 to met4 over the whole block, and met5 is left to the straps
    whole = (0.0, 0.0, width, height)
    covered = {layer for layer, rect in lef["obstructions"]
               if all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(rect, whole))}
    open_layers = [layer for layer in SIGNAL_LAYERS if layer not in covered]
    on_supply = [rect for layer, rect in lef["obstructions"] if layer == SUPPLY_LAYER]
    verdict("lef_obstructions", not open_layers and not on_supply,
            "%s obstructed over %.2f x %.2f um%s%s" % (", ".join(SIGNAL_LAYERS), width, height,
                                                     ", open on %s" % ", ".join(open_layers) if open_layers else "",
                                                     ", %d obstructions on %s" % (len(on_supply), SUPPLY_LAYER)
                                                     if on_supply else ", none on %s" % SUPPLY_LAYER))

    placed = def_pins(options.def_file)
    moved = []
    for name, (layer, rect) in placed.items():
        shapes = pins.get(name, {"rects": []})["rects"]
        if not any(shape_layer == layer and all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(shape, rect))
                   for shape_layer, shape in shapes):
            moved.append(name)
    verdict("lef_placement", bool(placed) and not moved,
            "%d signal pins compared with the routed DEF%s" % (len(placed), ", moved or missing %s" % describe(moved)
                                                              if moved else ", all as placed"))


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError("no report %s" % path)
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("%s ends early, so its session stopped" % path)
    return lines[:-1]


# the abstract and the netlist as the router read them
def check_router(path, lef, ports, top):
    lines = read_report(path)
    master = next((line.split() for line in lines if line.startswith("master ")), None)
    read_pins = []
    shapes = {}
    obstructions = []
    read_ports = set()
    netlist = None
    for line in lines:
        words = line.split()
        if words[0] == "pin":
            if not read_pins or read_pins[-1] != words[1]:
                read_pins.append(words[1])
            shapes.setdefault(words[1], []).append((words[4], tuple(float(value) for value in words[5:9])))
        elif words[0] == "obstruction":
            obstructions.append((words[1], tuple(float(value) for value in words[2:6])))
        elif words[0] == "port":
            read_ports.add(words[1])
        elif words[0] == "netlist":
            netlist = words
    problems = []
    if master is None or master[2] != "BLOCK" or \
            any(abs(float(a) - b) > EDGE_TOLERANCE for a, b in zip(master[3:5], lef["size"])):
        problems.append("master %s" % (" ".join(master[1:]) if master else "not read"))
    if read_pins != lef["order"]:
        problems.append("pins read in another order or number (%d against %d)" % (len(read_pins), len(lef["order"])))

    def same(first, second):
        return sorted(first) == sorted(second) or \
            len(first) == len(second) and all(a[0] == b[0] and all(abs(x - y) < EDGE_TOLERANCE for x, y in zip(a[1], b[1]))
                                              for a, b in zip(sorted(first), sorted(second)))

    changed = [name for name in lef["order"] if not same(shapes.get(name, []), lef["pins"][name]["rects"])]
    if changed:
        problems.append("shapes read differently on %s" % describe(changed))
    if not same(obstructions, lef["obstructions"]):
        problems.append("obstructions read differently")
    verdict("router_lef", not problems, "%d pins and %d obstructions read back as written%s"
            % (len(read_pins), len(obstructions), "" if not problems else ", " + "; ".join(problems)))

    if netlist is None:
        verdict("router_netlist", False, "not linked")
        return
    verdict("router_netlist", netlist[1] == top and int(netlist[5]) == 0 and read_ports == ports,
            "%s linked with %s instances, %s unbound, %d ports%s" % (
                netlist[1], netlist[3], netlist[5], len(read_ports),
                "" if read_ports == ports else ", ports differ from the netlist text"))


def timing_ports(lines):
    ports = {}
    for line in lines:
        words = line.split()
        if words[0] != "port":
            continue
        entry = ports.setdefault(words[1], {"direction": words[2]})
        if words[3] != "none":
            entry[words[3]] = {"slack": float(words[4]), "arrival": float(words[5]), "required": float(words[6]),
                               "kind": words[7], "master": words[8], "far": words[9]}
    return ports


def warnings(lines):
    return [line for line in lines if line.startswith(("warning ", "setup "))]


def check_constraints(path, mode):
    lines = read_report(path)
    found = warnings(lines)
    worst = next((line for line in lines if line.startswith("worst ")), None)
    verdict("sdc_read_%s" % mode, worst is not None and not found,
            "the SDC on the netlist and the slow extraction, %s%s" % (
                worst + " ns" if worst else "no slack",
                ", %d warnings, first: %s" % (len(found), found[0]) if found else ", no warning"))


# the model in a wrapper against the flat routed netlist, port by port, under the same constraints
def check_model(flat_path, model_path, view, macro):
    flat_lines = read_report(flat_path)
    model_lines = read_report(model_path)
    for name, lines in (("flat", flat_lines), ("model", model_lines)):
        found = warnings(lines)
        verdict("%s_read_%s" % (name, view), not found, "constraints and timing setup %s" % (
            "with %d warnings, first: %s" % (len(found), found[0]) if found else "without a warning"))
    flat = timing_ports(flat_lines)
    model = timing_ports(model_lines)
    problems = []
    worst = (0.0, None)
    untimed = []
    bounded = []
    through_macro = []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problems.append("%s only in the %s timing" % (port, "flat" if port in flat else "model"))
            continue
        for side in ("max", "min"):
            here, there = flat[port].get(side), model[port].get(side)
            if here is None and there is None:
                continue
            if here is None or there is None:
                problems.append("%s %s only in the %s timing" % (port, side, "flat" if here else "model"))
                continue
            if macro in (here["master"], there["master"]):
                through_macro.append(port)
            if here["kind"] == "delay":
                bounded.append("%s (flat %+.3f, model %+.3f ns)" % (port, here["slack"], there["slack"]))
                continue
            difference = there["slack"] - here["slack"]
            if abs(difference) > abs(worst[0]):
                worst = (difference, "%s %s" % (port, "setup" if side == "max" else "hold"))
            if abs(difference) > ARC_TOLERANCE_NS:
                problems.append("%s %s %+.3f ns" % (port, "setup" if side == "max" else "hold", difference))
        if "max" not in flat[port] and "min" not in flat[port]:
            untimed.append(port)
    compared = len(flat) - len(untimed) - len(bounded)
    detail = "%d ports within %.3f ns of flat timing, largest difference %+.4f ns (%s)" % (
        compared, ARC_TOLERANCE_NS, worst[0], worst[1] or "none")
    if problems:
        detail = "%d differences over %.3f ns or missing arcs: %s" % (len(problems), ARC_TOLERANCE_NS, describe(problems))
    detail += "; untimed in both: %s" % (", ".join(untimed) or "none")
    detail += "; bounded by a path delay, not compared: %s" % (", ".join(bounded) or "none")
    detail += "; worst paths at an SRAM pin: %s" % (", ".join(sorted(set(through_macro))) or "none")
    verdict("model_timing_%s" % view, compared > 0 and not problems, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--reports", help="readback and timing reports, by default the views' check folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--top", default="nlc")
    parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()
    reports = options.reports or os.path.join(options.views, "check")

    top = options.top
    files = {
        "gds": "%s.gds" % top,
        "lef": "%s.lef" % top,
        "netlist": "%s.v" % top,
        "netlist_power": "%s_power.v" % top,
    }
    views = ["%s_%s" % (mode, corner) for mode in options.modes for corner in options.corners]
    for view in views:
        files["liberty_" + view] = "%s_%s.lib" % (top, view)
    for corner in options.corners:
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
        except (OSError, ValueError, KeyError, IndexError, ImportError) as error:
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

    lef = {}
    if "lef" in present:
        guarded("lef_read", lambda: lef.update(read_lef(present["lef"])))
    if lef:
        guarded("lef_ports", lambda: check_lef(lef, ports, options))
        guarded("router_lef", lambda: check_router(os.path.join(reports, "router.txt"), lef, ports, top))

    for view in views:
        if "liberty_" + view not in present:
            continue

        def check_liberty(view=view):
            signals, supplies = liberty_pins(present["liberty_" + view])
            compare("liberty_ports_" + view, signals, ports, "pins in the Liberty cell")

        guarded("liberty_ports_" + view, check_liberty)
        guarded("model_timing_" + view, lambda view=view: check_model(
            os.path.join(reports, "flat_%s.txt" % view), os.path.join(reports, "model_%s.txt" % view),
            view, options.macro))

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
        guarded("sdc_read_" + mode, lambda mode=mode: check_constraints(os.path.join(reports, "sdc_%s.txt" % mode), mode))

    if "gds" in present:
        def gds_checks():
            opened = check_gds(present["gds"], top)
            if opened is None:
                return
            straps = [shape for name in SUPPLIES for shape in lef.get("pins", {}).get(name, {"rects": []})["rects"]
                      if shape[0] == SUPPLY_LAYER]
            check_above_signals(opened[0], opened[1], straps)

        guarded("gds_pins", gds_checks)

    print("views %s: %d checks failed" % ("FAIL" if failures else "PASS", failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
