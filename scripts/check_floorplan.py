#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import math
import os
import re
import sys

# targets of the floorplan and scan plan; the flow's settings are held to them too
UTILIZATION_TARGET = 0.48
UTILIZATION_TOLERANCE = 0.01
ASPECT_TARGET = 1.6
ASPECT_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = "met4"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_PIN_LAYER = "met5"
DSP_CHAINS = 7
HCLK_CHAINS = 1

SLOTS = [
    ("D", "west", "*profile_mem*bank1*", "N"),
    ("D", "east", "*coef_mem*bank1_word2*", "FS"),
    ("C", "west", "*profile_mem*bank0*", "FS"),
    ("C", "east", "*coef_mem*bank0_word2*", "FS"),
    ("B", "west", "*coef_mem*bank1_word0*", "FS"),
    ("B", "east", "*coef_mem*bank1_word1*", "FS"),
    ("A", "west", "*coef_mem*bank0_word0*", "N"),
    ("A", "east", "*coef_mem*bank0_word1*", "N"),
]
PIN_SIDES = [("fb_", "west"), ("eq_", "east"), ("err_", "east"), ("tm_", "east")]

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal)")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
TIE = re.compile(r"^sky130_fd_sc_hd__conb")
TAP = re.compile(r"^sky130_fd_sc_hd__tapvpwrvgnd")


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines):
    buffer = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield buffer
                buffer = []
            else:
                buffer.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000,
              "wired_layers": set()}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = numbers[:4]
                elif head == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                    body = []
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            entry = {"master": words[2], "location": None, "orient": None, "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["location"] = (int(words[index + 2]), int(words[index + 3]))
                    entry["orient"] = words[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layers": [], "location": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER") and entry["location"] is None:
                    entry["location"] = (int(words[index + 2]), int(words[index + 3]))
                elif word == "USE":
                    entry["use"] = words[index + 1]
            design["pins"][name] = entry
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for word_index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and word_index + 1 < len(words):
                    design["wired_layers"].add(words[word_index + 1])


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    x, y = component["location"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                master = design["components"].get(inst, {}).get("master")
                direction = self.masters.get(master, {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def ports_on(self, net):
        return [pin for inst, pin in self.design["nets"].get(net, []) if inst == "PIN"]

    def clock_root(self, net):
        for _ in range(64):
            ports = self.ports_on(net)
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            inst, _ = self.driver[net]
            master = self.master(inst)
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((inst, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((inst, "A"))
            else:
                return None
            if net is None:
                return None
        return None

    def source(self, net):
        for _ in range(64):
            if net not in self.driver:
                return None
            inst, _ = self.driver[net]
            if not BUFFER.match(self.master(inst)):
                return inst
            net = self.pin_net.get((inst, "A"))
        return None

    def next_in_chain(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.extend(("port", port) for port in self.ports_on(current))
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", inst))
                elif BUFFER.match(master) and pin == "A":
                    output = self.pin_net.get((inst, "X"))
                    if output:
                        pending.append(output)
        return found


def trace_chains(netlist):
    chains = {}
    problems = []
    for index in range(DSP_CHAINS + HCLK_CHAINS):
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        nets = [net for net, connections in netlist.design["nets"].items() if ("PIN", scan_in) in connections]
        if not nets:
            problems.append("%s drives nothing" % scan_in)
            continue
        members = []
        net = nets[0]
        while True:
            following = netlist.next_in_chain(net)
            flops = [item[1] for item in following if item[0] == "flop"]
            if ("port", scan_out) in following and not flops:
                break
            if len(flops) != 1:
                problems.append("chain %d breaks after %d registers (%s)" % (index, len(members), following[:3]))
                members = None
                break
            members.append(flops[0])
            net = netlist.pin_net.get((flops[0], "Q"))
            if net is None or len(members) > 1000000:
                problems.append("chain %d stops at %s" % (index, flops[0]))
                members = None
                break
        if members is not None:
            chains[index] = members
    return chains, problems


def run_checks(design, masters, settings, macro_set, swap_design):
    results = []

    def verdict(name, passed, detail):
        results.append((name, passed, detail))

    units = design["units"]
    die = [value / units for value in design["die"]]
    rows = design["rows"]
    row_height = 2.72
    core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, max(row[1] for row in rows) / units + row_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    allowed = [line.split()[1] for line in macro_set if line.startswith("master ")]

    # macro set: only the allowed SRAM, and eight of it
    macros = [name for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("block") or component["master"] not in masters]
    foreign = ["%s is %s" % (name, design["components"][name]["master"]) for name in macros
               if design["components"][name]["master"] not in allowed]
    verdict("macro_set", not foreign and len(macros) == 8,
            "; ".join(foreign) if foreign else "%d macros of %s" % (len(macros), ", ".join(allowed)))
    if foreign:
        return results

    # slots, unrotated orientation and read and write edges
    boxes = {name: box(design, masters, name) for name in macros}
    row_bottoms = sorted({round(boxes[name][1], 3) for name in macros})
    column_lefts = sorted({round(boxes[name][0], 3) for name in macros})
    slot_faults = []
    if len(row_bottoms) != 4 or len(column_lefts) != 2:
        slot_faults.append("macros stand in %d rows and %d columns" % (len(row_bottoms), len(column_lefts)))
    else:
        for row, column, pattern, orient in SLOTS:
            bottom = row_bottoms["ABCD".index(row)]
            left = column_lefts[0 if column == "west" else 1]
            found = [name for name in macros if fnmatch.fnmatch(name, pattern)]
            if len(found) != 1:
                slot_faults.append("%s matches %d macros" % (pattern, len(found)))
                continue
            name = found[0]
            if (round(boxes[name][1], 3), round(boxes[name][0], 3)) != (bottom, left):
                slot_faults.append("%s is not in row %s %s" % (name, row, column))
            if design["components"][name]["orient"] != orient:
                slot_faults.append("%s stands %s, its slot needs %s" % (name, design["components"][name]["orient"],
                                                                        orient))
    verdict("macro_slots", not slot_faults, "; ".join(slot_faults) or "every macro in its slot and orientation")
    if len(row_bottoms) != 4 or len(column_lefts) != 2:
        return results

    # keep-out around every macro
    halo = float(settings["macro_halo"])
    fences = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["location"] is None:
            continue
        cell = box(design, masters, name)
        if any(overlaps(cell, fence) for fence in fences):
            intruders.append(name)
    verdict("macro_keepout", not intruders,
            "%d cells within %.1f um of a macro, first %s" % (len(intruders), halo, intruders[:3]) if intruders
            else "no cell within %.1f um of a macro" % halo)

    # utilization: cells after the scan swap, before taps, tree and repair, over the core outside the macros
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    cell_area = 0.0
    unswapped = 0
    for name, component in swap_design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["block"] or TAP.match(component["master"]):
            continue
        if re.match(r"^sky130_fd_sc_hd__e?df", component["master"]):
            unswapped += 1
        cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / (core_width * core_height - macro_area)
    verdict("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE and unswapped == 0,
            "%.2f%% of %.0f um2 outside the macros (target %.0f%% within %.0f points), %d flip-flops not swapped"
            % (100 * utilization, core_width * core_height - macro_area, 100 * UTILIZATION_TARGET,
               100 * UTILIZATION_TOLERANCE, unswapped))
    aspect = core_height / core_width
    verdict("aspect_ratio", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET,
            "core %.2f x %.2f um, height over width %.3f" % (core_width, core_height, aspect))

    # pin sides by prefix, at the mouth of channel bc or above the band
    channel_bc = (boxes_in_row(boxes, row_bottoms[1])[3], row_bottoms[2])
    band = (column_lefts[0] + (boxes[macros[0]][2] - boxes[macros[0]][0]), column_lefts[1])
    pin_faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            pin_faults.append("%s unplaced" % name)
            continue
        x, y = (value / units for value in pin["location"])
        side = nearest_side(x, y, die)
        expected = "north"
        for prefix, wanted in PIN_SIDES:
            if name.startswith(prefix):
                expected = wanted
        if side != expected:
            pin_faults.append("%s on the %s edge, wanted %s" % (name, side, expected))
        elif side in ("west", "east") and not channel_bc[0] <= y <= channel_bc[1]:
            pin_faults.append("%s outside the mouth of channel bc" % name)
        elif side == "north" and not band[0] <= x <= band[1]:
            pin_faults.append("%s outside the band" % name)
    verdict("pin_sides", not pin_faults,
            "; ".join(pin_faults[:5]) if pin_faults else "fb_ west, eq_ err_ tm_ east at channel bc, the rest north above the band")

    # routing layers
    layer_faults = []
    if settings.get("max_routing_layer") != TOP_SIGNAL_LAYER:
        layer_faults.append("max_routing_layer is %s" % settings.get("max_routing_layer"))
    for name, pin in design["pins"].items():
        wanted = (SUPPLY_PIN_LAYER,) if pin["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        for layer in pin["layers"]:
            if layer not in wanted:
                layer_faults.append("%s pin on %s" % (name, layer))
    high = sorted(layer for layer in design["wired_layers"] if layer not in SIGNAL_LAYERS)
    if high:
        layer_faults.append("signal wires on %s" % ", ".join(high))
    verdict("routing_layers", not layer_faults,
            "; ".join(layer_faults[:5]) if layer_faults else "signals on met1 to met4, supply pins on met5")

    # the flow's own settings against the targets
    setting_faults = []
    if abs(float(settings["utilization"]) - UTILIZATION_TARGET) > 1e-9:
        setting_faults.append("utilization %s" % settings["utilization"])
    if abs(float(settings["aspect_ratio"]) - ASPECT_TARGET) > 1e-9:
        setting_faults.append("aspect_ratio %s" % settings["aspect_ratio"])
    if int(settings["dsp_chains"]) != DSP_CHAINS or int(settings["hclk_chains"]) != HCLK_CHAINS:
        setting_faults.append("chains %s and %s" % (settings["dsp_chains"], settings["hclk_chains"]))
    verdict("settings", not setting_faults, "; ".join(setting_faults) or "utilization, aspect ratio and chains as planned")

    # scan chains traced through the placed netlist
    netlist = Netlist(design, masters)
    chains, problems = trace_chains(netlist)
    flops = [name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])]
    stitched = [member for members in chains.values() for member in members]
    if len(stitched) != len(set(stitched)):
        problems.append("a register stands in two chains")
    missing = set(flops) - set(stitched)
    if missing:
        problems.append("%d scan registers in no chain, first %s" % (len(missing), sorted(missing)[:3]))
    roots = {}
    for name in flops:
        roots[name] = netlist.clock_root(netlist.pin_net.get((name, "CLK")))
    for index, members in chains.items():
        wanted = "dsp_clk" if index < DSP_CHAINS else "hclk"
        others = [member for member in members if roots.get(member) != wanted]
        if others:
            problems.append("chain %d holds %d registers not on %s, first %s" % (index, len(others), wanted, others[0]))
        last = members[-1] if members else None
        if last and is_first_stage(netlist, last, roots):
            problems.append("chain %d ends on %s, a synchronizer's first stage" % (index, last))
    lengths = ", ".join("%d" % len(chains[index]) for index in sorted(chains))
    verdict("scan_chains", not problems and len(chains) == DSP_CHAINS + HCLK_CHAINS,
            "; ".join(problems[:5]) if problems else
            "%d chains of %s registers, 0 to %d on dsp_clk and %d on hclk" % (len(chains), lengths, DSP_CHAINS - 1, DSP_CHAINS))
    return results


def boxes_in_row(boxes, bottom):
    for item in boxes.values():
        if round(item[1], 3) == bottom:
            return item
    raise ValueError("no macro in the row at %.3f" % bottom)


def nearest_side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def is_first_stage(netlist, inst, roots):
    data = netlist.pin_net.get((inst, "D"))
    if data is None:
        return False
    source = netlist.source(data)
    if source is None:
        return False
    master = netlist.master(source)
    if TIE.match(master):
        return True
    return bool(SCAN_FLOP.match(master)) and roots.get(source) != roots.get(inst)


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lef",
                       "sky130_fd_sc_hd.lef")
    return [kit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--swap-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default=None)
    options = parser.parse_args()

    macro_dir = os.path.dirname(options.macros)
    lefs = default_lefs() + [os.path.join(macro_dir, name) for name in os.listdir(macro_dir) if name.endswith(".lef")]
    masters = read_lef(lefs + options.lef)
    with open(options.macros) as handle:
        macro_set = handle.read().splitlines()
    results = run_checks(read_def(options.placed), masters, read_settings(options.settings), macro_set,
                         read_def(options.swap_def))
    failed = report(results, read_pending(options.pending))
    sys.exit(1 if failed else 0)


# a miss listed in the pending file as floorplan_NAME stays open instead of failing,
# and a listed row under which nothing fails is itself a failure
def read_pending(path):
    if path is None:
        return set()
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith("floorplan_"):
                keys.add(words[0][len("floorplan_"):])
    return keys


def report(results, pending=frozenset()):
    failed = 0
    opened = 0
    for name, passed, detail in results:
        if passed and name in pending:
            print("check FAIL %s: listed as pending but passes: %s" % (name, detail))
            failed += 1
        elif passed:
            print("check PASS %s: %s" % (name, detail))
        elif name in pending:
            print("check OPEN %s: %s" % (name, detail))
            opened += 1
        else:
            print("check FAIL %s: %s" % (name, detail))
            failed += 1
    for name in sorted(pending - {item[0] for item in results}):
        print("check FAIL %s: listed as pending but no such check" % name)
        failed += 1
    print("check %s %d failed, %d open" % ("FAIL" if failed else "PASS", failed, opened))
    return failed


if __name__ == "__main__":
    main()
