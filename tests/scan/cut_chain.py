import argparse
import re
import sys

from netlist import Netlist
from trace_chains import forward


def read_case(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                key, value = line.split(None, 1)
                settings[key] = value
    return int(settings["chain"]), int(settings["register"]), settings["scan_data"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chain, register, scan_data = read_case(options.case)
    members, _, fault = forward(Netlist(options.netlist), chain)
    if fault is not None or register >= len(members):
        print(f"cut: chain {chain} has no register {register} to cut")
        return 1
    name = members[register]

    with open(options.netlist) as handle:
        text = handle.read()
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name + " "
    start = text.find(" " + escaped)
    end = text.find(";", start)
    statement = text[start:end]
    edited, count = re.subn(r"\.SCD\([^()]*\)", f".SCD({scan_data})", statement)
    if start < 0 or count != 1:
        print(f"cut: no SCD connection found for {name}")
        return 1
    with open(options.out, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"cut: chain {chain} register {register} ({name}) takes its scan data from {scan_data}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
