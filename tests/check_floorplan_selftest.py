#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import glob
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan


def mutate(design, settings, words):
    kind = words[0]
    if kind == "component":
        pattern, field, value = words[1], words[2], words[3]
        found = [name for name in design["components"] if fnmatch.fnmatch(name, pattern)]
        if len(found) != 1:
            raise ValueError("%s matches %d components" % (pattern, len(found)))
        design["components"][found[0]][field] = value
    elif kind == "pin":
        name, side = words[1], words[3]
        die = design["die"]
        x, y = design["pins"][name]["location"]
        places = {"north": (x, die[3]), "south": (x, die[1]), "west": (die[0], y), "east": (die[2], y)}
        design["pins"][name]["location"] = places[side]
    elif kind == "net_of_pin":
        name = words[1]
        for net, connections in list(design["nets"].items()):
            if ("PIN", name) in connections:
                del design["nets"][net]
    elif kind == "setting":
        settings[words[1]] = words[2]
    else:
        raise ValueError("unknown change %s" % kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--swap-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--pending", default=None)
    options = parser.parse_args()
    pending = check_floorplan.read_pending(options.pending)

    macro_dir = os.path.dirname(options.macros)
    lefs = check_floorplan.default_lefs() + glob.glob(os.path.join(macro_dir, "*.lef"))
    masters = check_floorplan.read_lef(lefs)
    with open(options.macros) as handle:
        macro_set = handle.read().splitlines()
    placed = check_floorplan.read_def(options.placed)
    swapped = check_floorplan.read_def(options.swap_def)
    settings = check_floorplan.read_settings(options.settings)

    passed = 0
    failed = 0
    baseline = check_floorplan.run_checks(placed, masters, settings, macro_set, swapped)
    unlisted = [result[0] for result in baseline if not result[1] and result[0] not in pending]
    if not unlisted:
        passed += 1
        print("selftest PASS baseline: the placed design passes every check that is not pending")
    else:
        failed += 1
        print("selftest FAIL baseline: %s" % unlisted)

    cases = sorted(glob.glob(os.path.join(options.cases, "*.case")))
    if not cases:
        print("selftest FAIL no case in %s" % options.cases)
        failed += 1
    for path in cases:
        design = copy.deepcopy(placed)
        case_settings = dict(settings)
        expected = None
        name = os.path.basename(path)
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if words[0] == "expect":
                        expected = words[1]
                    else:
                        mutate(design, case_settings, words)
            results = check_floorplan.run_checks(design, masters, case_settings, macro_set, swapped)
        except (ValueError, KeyError) as fault:
            failed += 1
            print("selftest FAIL %s: the case could not run (%s)" % (name, fault))
            continue
        failing = [result for result in results if not result[1]]
        if expected in [result[0] for result in failing]:
            passed += 1
            detail = [result[2] for result in failing if result[0] == expected][0]
            print("selftest PASS %s: %s failed as expected (%s)" % (name, expected, detail))
        else:
            failed += 1
            print("selftest FAIL %s: expected %s to fail, got %s" % (name, expected, [r[0] for r in failing]))

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
