import argparse
import sys

from netlist import Netlist


def forward(netlist, chain):
    members = []
    parity = 0
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    while True:
        loads, ports = netlist.reach(net)
        scan_loads = [(cell, step) for cell, pin, step in loads if pin == "SCD" and netlist.is_scan_flop(cell)]
        ends = [step for port, step in ports if port == target]
        if ends and not scan_loads:
            return members, parity ^ ends[0], None
        if len(scan_loads) != 1:
            return members, parity, f"{len(scan_loads)} scan inputs after {len(members)} registers"
        cell, step = scan_loads[0]
        if cell in members:
            return members, parity, f"loop at {cell}"
        members.append(cell)
        parity ^= step
        net = netlist.pins[cell].get("Q")
        if net is None:
            return members, parity, f"{cell} has no Q"


def backward(netlist, chain):
    count = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        cell, pin, root, _ = netlist.source(net)
        if cell is None:
            return count, root
        if not netlist.is_scan_flop(cell) or pin != "Q" or cell in seen:
            return count, cell
        seen.add(cell)
        count += 1
        net = netlist.pins[cell].get("SCD")
        if net is None:
            return count, "an open SCD"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        print("scan FAIL the netlist has no scan_in or scan_out port")
        return 1
    chains = netlist.ports["scan_in"][1]
    flops = netlist.scan_flops()
    by_clock = {}
    for flop in flops:
        root = netlist.clock_root(netlist.pins[flop].get("CLK", ""))
        by_clock.setdefault(root, set()).add(flop)
    print(f"scan registers {len(flops)}: " + ", ".join(f"{clock} {len(members)}" for clock, members in sorted(by_clock.items(), key=str)))

    failed = False
    on_chain = {}
    lines = []
    for chain in range(chains):
        members, parity, fault = forward(netlist, chain)
        if fault is None:
            length = len(members)
            clocks = {netlist.clock_root(netlist.pins[flop].get("CLK", "")) for flop in members}
            print(f"scan chain {chain} traced: {length} registers on {', '.join(sorted(map(str, clocks)))}, inversion {parity}")
            if len(clocks) != 1:
                print(f"scan FAIL chain {chain} crosses clocks")
                failed = True
            for flop in members:
                on_chain.setdefault(flop, []).append(chain)
        else:
            # the simulation still runs on what reaches scan_out, so that it shows the break itself
            length, start = backward(netlist, chain)
            parity = 0
            print(f"scan FAIL chain {chain} not closed from scan_in: {fault}; {length} registers lead back from scan_out to {start}")
            failed = True
        lines.append(f"+chain_length_{chain}={length}")
        lines.append(f"+chain_inversion_{chain}={parity}")

    # every scan register of the netlist lies on exactly one chain
    missing = [flop for flop in flops if flop not in on_chain]
    repeated = [flop for flop, chains in on_chain.items() if len(chains) > 1]
    if missing:
        print(f"scan FAIL {len(missing)} scan registers on no closed chain, first {missing[0]}")
        failed = True
    if repeated:
        print(f"scan FAIL {len(repeated)} scan registers on more than one chain")
        failed = True
    for clock, members in sorted(by_clock.items(), key=str):
        traced = len(members & set(on_chain))
        print(f"scan clock {clock}: {len(members)} registers in the netlist, {traced} on closed chains")
    if None in by_clock:
        print(f"scan FAIL {len(by_clock[None])} scan registers without a clock port")
        failed = True

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
