#!/usr/bin/env python3
import argparse
import collections
import sys

KINDS = {
    "buffer": "buffer",
    "gate": "clock gate",
    "clone": "gate clone",
    "sram_buffer": "SRAM clock buffer",
}
CELL_FIELDS = 17


class LevelsError(Exception):
    pass


Cell = collections.namedtuple(
    "Cell",
    "level name master kind parent fanout wire delay_in stage slew arrival "
    "registers register_arrival macro_pins macro_arrival x y",
)


def optional_float(text):
    return None if text == "-" else float(text)


def read_levels(path):
    source = None
    port = None
    end = None
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise LevelsError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                raise LevelsError(f"{where}: empty line")
            if end is not None:
                raise LevelsError(f"{where}: line after the end line")
            try:
                if fields[0] == "#":
                    if source is None:
                        source = line[1:].strip()
                elif fields[0] == "port" and len(fields) == 8:
                    port = {
                        "fanout": int(fields[2]),
                        "wire": float(fields[3]),
                        "registers": int(fields[4]),
                        "macro_pins": int(fields[5]),
                    }
                elif fields[0] == "end" and len(fields) == 11 and fields[1::2] == [
                    "cells", "registers", "macro_pins", "mean_register_arrival_ns", "mean_with_macro_pins_ns",
                ]:
                    end = {
                        "cells": int(fields[2]),
                        "registers": int(fields[4]),
                        "macro_pins": int(fields[6]),
                        "mean_register_arrival": float(fields[8]),
                    }
                elif len(fields) == CELL_FIELDS and fields[3] in KINDS:
                    cell = Cell(
                        int(fields[0]), fields[1].replace("\\", ""), fields[2], fields[3],
                        fields[4].replace("\\", ""), int(fields[5]), float(fields[6]), float(fields[7]),
                        float(fields[8]), float(fields[9]), float(fields[10]), int(fields[11]),
                        optional_float(fields[12]), int(fields[13]), optional_float(fields[14]),
                        float(fields[15]), float(fields[16]),
                    )
                    if cell.name in cells:
                        raise LevelsError(f"{where}: {cell.name} listed twice")
                    if (cell.registers > 0) != (cell.register_arrival is not None) or \
                            (cell.macro_pins > 0) != (cell.macro_arrival is not None):
                        raise LevelsError(f"{where}: clock pin counts and arrivals disagree")
                    cells[cell.name] = cell
                else:
                    raise LevelsError(f"{where}: unparsed line: {line.strip()}")
            except ValueError:
                raise LevelsError(f"{where}: unparsed line: {line.strip()}")

    if port is None:
        raise LevelsError(f"{path}: no port line")
    if end is None:
        raise LevelsError(f"{path}: no end line, so the file is truncated")
    if not cells or end["registers"] == 0:
        raise LevelsError(f"{path}: no tree cells or no registers")
    if end["cells"] != len(cells):
        raise LevelsError(f"{path}: the end line counts {end['cells']} cells, the file lists {len(cells)}")
    registers = port["registers"] + sum(cell.registers for cell in cells.values())
    macro_pins = port["macro_pins"] + sum(cell.macro_pins for cell in cells.values())
    if (registers, macro_pins) != (end["registers"], end["macro_pins"]):
        raise LevelsError(f"{path}: {registers} registers and {macro_pins} SRAM pins listed, the end line counts "
                          f"{end['registers']} and {end['macro_pins']}")
    for cell in cells.values():
        expected = 1 if cell.parent == "dsp_clk" else None
        if expected is None:
            if cell.parent not in cells:
                raise LevelsError(f"{path}: {cell.name} has an unknown parent {cell.parent}")
            expected = cells[cell.parent].level + 1
        if cell.level != expected:
            raise LevelsError(f"{path}: {cell.name} is at level {cell.level}, its parent puts it at {expected}")
    return source, port, end, cells


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise LevelsError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise LevelsError(f"{path}: no instance and total_w columns in the header")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[name_column]] = float(fields[total_column])
            except (IndexError, ValueError):
                raise LevelsError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not power:
        raise LevelsError(f"{path}: no instances")
    return power


def microwatts(power, names):
    if power is None:
        return f"{'-':>8}"
    return f"{sum(power[name] for name in names) * 1e6:>8.1f}"


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def registers_below(cells):
    children = collections.defaultdict(list)
    for cell in cells.values():
        children[cell.parent].append(cell.name)
    counts = {}
    for cell in sorted(cells.values(), key=lambda item: -item.level):
        counts[cell.name] = cell.registers + sum(counts[child] for child in children[cell.name])
    return counts, children


def gate_above(cells, name):
    while name in cells:
        if cells[name].kind in ("gate", "clone"):
            return cells[name]
        name = cells[name].parent
    return None


def report(source, port, end, cells, power, power_path, short_wire):
    total_registers = end["registers"]
    below, children = registers_below(cells)

    # share of the mean register insertion: each cell's input wire and stage delay, weighted by the
    # registers below it, plus the last wire from each leaf to its registers
    share = {name: (cell.delay_in + cell.stage) * below[name] / total_registers for name, cell in cells.items()}
    leaf_wire = sum(cell.registers * (cell.register_arrival - cell.arrival)
                    for cell in cells.values() if cell.registers) / total_registers
    mean = sum(share.values()) + leaf_wire
    if abs(mean - end["mean_register_arrival"]) > 0.005:
        raise LevelsError(f"the stage delays add up to {mean:.3f} ns, the registers' mean arrival is "
                          f"{end['mean_register_arrival']:.3f} ns")
    if power is not None:
        missing = [name for name in cells if name not in power]
        if missing:
            raise LevelsError(f"{len(missing)} tree cells not in the power table, first {missing[0]}")

    print(f"dsp_clk tree at ss: {source}")
    if power is not None:
        print(f"power: total instance power from {power_path}")
    else:
        print("power: no table given")
    print()

    by_level = collections.defaultdict(list)
    for cell in cells.values():
        by_level[cell.level].append(cell)
    masters = {}
    for level, group in by_level.items():
        counts = collections.Counter(short(cell.master) for cell in group)
        masters[level] = " ".join(f"{master} {count}" for master, count in sorted(counts.items()))
    width = max(len(text) for text in masters.values())
    print(f"{'level':>5} {'cells':>5}  {'masters':<{width}} {'fanout':>6} {'regs':>5} {'wire um':>8} "
          f"{'mean ns':>7} {'max ns':>6} {'share ns':>8} {'power uW':>8}")
    print(f"{'port':>5} {'':>5}  {'dsp_clk pin':<{width}} {port['fanout']:>6} {port['registers']:>5} "
          f"{port['wire']:>8.0f}")
    for level in sorted(by_level):
        group = by_level[level]
        stages = [cell.stage for cell in group]
        print(f"{level:>5} {len(group):>5}  {masters[level]:<{width}} "
              f"{sum(cell.fanout for cell in group) / len(group):>6.1f} "
              f"{sum(cell.registers for cell in group):>5} {sum(cell.wire for cell in group):>8.0f} "
              f"{sum(stages) / len(stages):>7.3f} {max(stages):>6.3f} "
              f"{sum(share[cell.name] for cell in group):>8.3f} {microwatts(power, [cell.name for cell in group])}")
    all_cells = list(cells.values())
    stages = [cell.stage for cell in all_cells]
    print(f"{'leaf':>5} {'':>5}  {'wires from leaf cells to registers':<{width}} {'':>6} {'':>5} {'':>8} "
          f"{'':>7} {'':>6} {leaf_wire:>8.3f}")
    print(f"{'total':>5} {len(all_cells):>5}  {'':<{width}} "
          f"{sum(cell.fanout for cell in all_cells) / len(all_cells):>6.1f} "
          f"{total_registers:>5} {port['wire'] + sum(cell.wire for cell in all_cells):>8.0f} "
          f"{sum(stages) / len(stages):>7.3f} {max(stages):>6.3f} {mean:>8.3f} {microwatts(power, cells)}")
    print()
    print(f"registers {total_registers}, SRAM clock pins {end['macro_pins']}, "
          f"mean register insertion {end['mean_register_arrival']:.3f} ns, deepest level {max(by_level)}")
    print("fanout: loads a cell drives; regs: registers driven at that level; share ns: the level's input wire and "
          "stage delays, weighted by the registers below each cell, over all registers")
    print()

    print(f"{'kind':<18} {'cells':>5} {'wire um':>8} {'mean ns':>7} {'share ns':>8} {'power uW':>8}")
    for kind, label in KINDS.items():
        group = [cell for cell in all_cells if cell.kind == kind]
        if not group:
            continue
        print(f"{label:<18} {len(group):>5} {sum(cell.wire for cell in group):>8.0f} "
              f"{sum(cell.stage for cell in group) / len(group):>7.3f} {sum(share[cell.name] for cell in group):>8.3f} "
              f"{microwatts(power, [cell.name for cell in group])}")
    print()

    # trunk: from the pin to the first cell with more than one load
    trunk = []
    name = "dsp_clk"
    while len(children[name]) == 1:
        name = children[name][0]
        trunk.append(cells[name])
        if cells[name].fanout != 1:
            break
    if trunk:
        last = trunk[-1]
        print(f"trunk: {len(trunk)} cells ({', '.join(short(cell.master) for cell in trunk)}), "
              f"{port['wire'] + sum(cell.wire for cell in trunk[:-1]):.0f} um of wire, first branching at "
              f"{last.name} level {last.level} ({last.x:.0f}, {last.y:.0f}) um, its output at {last.arrival:.3f} ns")

    # buffers with one load over a short wire neither split the load nor carry a long wire, so they
    # are there to delay
    trunk_names = {cell.name for cell in trunk}
    single = {cell.name for cell in all_cells
              if cell.kind == "buffer" and cell.fanout == 1 and cell.name not in trunk_names}
    padding = {name for name in single if cells[name].wire < short_wire}
    print(f"single-load buffers outside the trunk: {len(single)}, of which {len(padding)} drive less than "
          f"{short_wire:.0f} um of wire ({sum(share[name] for name in padding):.3f} ns of the mean insertion, "
          f"{microwatts(power, padding).strip()} uW)")
    print()

    # each register's path from the pin, by the gate it stands behind
    groups = collections.OrderedDict((label, [0, 0.0, 0.0, 0.0, 0.0, 0.0]) for label in
                                     ("behind no gate", "behind a clock gate", "behind a gate clone"))
    for cell in all_cells:
        if not cell.registers:
            continue
        path = []
        name = cell.name
        while name in cells:
            path.append(cells[name])
            name = cells[name].parent
        gate = gate_above(cells, cell.name)
        label = "behind no gate" if gate is None else f"behind a {KINDS[gate.kind]}"
        total = groups[label]
        count = cell.registers
        total[0] += count
        total[1] += len(path) * count
        total[2] += sum(1 for item in path if item.name in single) * count
        total[3] += sum(1 for item in path if item.name in padding) * count
        total[4] += sum(item.delay_in + item.stage for item in path if item.name in padding) * count
        total[5] += cell.register_arrival * count
    print(f"{'registers':<20} {'count':>5} {'levels':>6} {'single':>6} {'short':>6} {'short ns':>8} {'arrival ns':>10}")
    for label, total in groups.items():
        count = total[0]
        if count:
            print(f"{label:<20} {count:>5} {total[1] / count:>6.1f} {total[2] / count:>6.1f} {total[3] / count:>6.1f} "
                  f"{total[4] / count:>8.3f} {total[5] / count:>10.3f}")
    print(f"per register path: tree levels, single-load buffers, those of them on less than {short_wire:.0f} um "
          "and their delay, and the mean arrival")
    print()

    # registers behind gates and clones, each counted at its nearest gate
    for kind in ("gate", "clone"):
        gates = [cell for cell in all_cells if cell.kind == kind]
        if not gates:
            continue
        behind = 0
        direct = 0
        depth = 0
        deepest = 0
        gate_arrival = 0.0
        gate_level = 0
        delay = 0.0
        for cell in all_cells:
            if not cell.registers:
                continue
            gate = gate_above(cells, cell.name)
            if gate is None or gate.kind != kind:
                continue
            levels = cell.level - gate.level
            behind += cell.registers
            direct += cell.registers if levels == 0 else 0
            depth += levels * cell.registers
            deepest = max(deepest, levels)
            gate_arrival += gate.arrival * cell.registers
            gate_level += gate.level * cell.registers
            delay += (cell.register_arrival - gate.arrival) * cell.registers
        if behind == 0:
            raise LevelsError(f"no register behind any {KINDS[kind]}")
        print(f"{KINDS[kind]}s: {len(gates)} at levels {min(g.level for g in gates)} to {max(g.level for g in gates)}, "
              f"{behind} registers behind them ({direct} on their outputs); per register: gate at level "
              f"{gate_level / behind:.1f}, its output at {gate_arrival / behind:.3f} ns, then "
              f"{depth / behind:.1f} tree levels (at most {deepest}) and {delay / behind:.3f} ns to the register")

    sram = [cell for cell in all_cells if cell.kind == "sram_buffer"]
    if sram:
        arrivals = [cell.macro_arrival for cell in sram if cell.macro_arrival is not None]
        print(f"SRAM clock buffers: {len(sram)} ({', '.join(sorted(set(short(c.master) for c in sram)))}) at levels "
              f"{min(c.level for c in sram)} to {max(c.level for c in sram)}, stage "
              f"{sum(c.stage for c in sram) / len(sram):.3f} ns mean, SRAM pins at {min(arrivals):.3f} to "
              f"{max(arrivals):.3f} ns against the register mean {end['mean_register_arrival']:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description="dsp_clk tree by level from scripts/clock_levels.tcl")
    parser.add_argument("levels", help="levels file written by scripts/clock_levels.tcl")
    parser.add_argument("--power", help="instance power table (instance and total_w columns, tab-separated)")
    parser.add_argument("--short-wire", type=float, default=50.0,
                        help="wire length in um below which a single-load buffer counts as delay only")
    arguments = parser.parse_args()
    try:
        source, port, end, cells = read_levels(arguments.levels)
        power = read_power(arguments.power) if arguments.power else None
        report(source, port, end, cells, power, arguments.power, arguments.short_wire)
    except LevelsError as error:
        print(f"clock_levels: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
