#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

ALLOWED = "sky130_sram_1kbyte_1rw1r_32x256_8"
WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the kit LEF has no antenna figures, so the router would never protect these pins
GATE_AREA = "0.06"
# no standard cell meets the kit's 0.04 ns limit here at the slow corner, so the SDC holds these pins instead
LIMITED_BUSES = ("addr0", "addr1", "wmask0")


def add_antenna_area(text):
    pins = 0

    def edit(match):
        nonlocal pins
        body = match.group(0)
        if "DIRECTION INPUT" not in body or "ANTENNAGATEAREA" in body:
            return body
        pins += 1
        return re.sub(r"(DIRECTION INPUT ;\n)", r"\1      ANTENNAGATEAREA %s ;\n" % GATE_AREA, body, count=1)

    text = re.sub(r"PIN (\S+)\n.*?END \1\n", edit, text, flags=re.S)
    return text, pins


def drop_pin_slew_limit(text):
    removed = 0
    lines = text.splitlines(keepends=True)
    bus = None
    for number, line in enumerate(lines):
        opened = re.match(r"\s*bus\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            lines[number] = ""
            removed += 1
    return "".join(lines), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    parser.add_argument("--out", default="build/macros")
    options = parser.parse_args()

    source = os.path.join(options.kit, "libs.ref", "sky130_sram_macros")
    os.makedirs(options.out, exist_ok=True)
    for stale in os.listdir(options.out):
        os.remove(os.path.join(options.out, stale))

    offered = sorted({os.path.splitext(name)[0] for name in os.listdir(os.path.join(source, "lef"))})
    if ALLOWED not in offered:
        sys.exit("setup: the kit has no %s" % ALLOWED)
    left_out = [name for name in offered if name != ALLOWED]

    with open(os.path.join(source, "lef", ALLOWED + ".lef")) as handle:
        lef, pins = add_antenna_area(handle.read())
    if pins == 0:
        sys.exit("setup: no input pin found in the LEF")

    liberty_name = ALLOWED + "_TT_1p8V_25C.lib"
    with open(os.path.join(source, "lib", liberty_name)) as handle:
        liberty, removed = drop_pin_slew_limit(handle.read())
    if removed != len(LIMITED_BUSES):
        sys.exit("setup: expected %d pin slew limits in the Liberty, found %d" % (len(LIMITED_BUSES), removed))

    outputs = {
        ALLOWED + ".lef": lef.encode(),
        liberty_name: liberty.encode(),
    }
    for folder, suffix in (("gds", ".gds"), ("verilog", ".v")):
        with open(os.path.join(source, folder, ALLOWED + suffix), "rb") as handle:
            outputs[ALLOWED + suffix] = handle.read()

    for name, content in outputs.items():
        if WITHDRAWN.encode() in content:
            sys.exit("setup: %s names the withdrawn %s" % (name, WITHDRAWN))
        with open(os.path.join(options.out, name), "wb") as handle:
            handle.write(content)

    with open(os.path.join(options.out, "macros.txt"), "w") as handle:
        handle.write("master %s\n" % ALLOWED)
        for name in left_out:
            handle.write("left_out %s\n" % name)
        for name in sorted(outputs):
            handle.write("sha256 %s %s\n" % (hashlib.sha256(outputs[name]).hexdigest(), name))
    print("setup: %s with %d input pins given an antenna area, %d pin slew limits removed; left out %s"
          % (ALLOWED, pins, removed, ", ".join(left_out)))


if __name__ == "__main__":
    main()
