#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesized RTL.

Both netlists are simulated on the same random values of their registers, ports and macro outputs.
A register whose next state differs, or which the routed netlist lacks, is changed. The fan-in cone
of each changed register is copied from the new netlist down to the nets whose values the routed
netlist already has, and the gates of the routed netlist that then drive nothing are removed. Where
a net whose loads move takes a new function that differs from its own only where a condition holds,
one patch gate of that net, the condition and the value under it stands in for the copied cone. The
result is a Tcl file of plain lists for the ECO stage, and a summary.
"""

import argparse
import difflib
import hashlib
import itertools
import re
import sys
from collections import defaultdict

WIDTH = 32768

# copied gates get a drive of 2 at least, and of 4 above this output span in um; gates farther
# from their loads than eco_far_um are placed at their sources
eco_near_um = 80.0
eco_far_um = 150.0
MASK = (1 << WIDTH) - 1


# leaves held at the values of an equivalence check's counterexamples, each in a block of its own
FORCED = {}
BLOCK = 256


def force_counterexamples(paths):
    import json
    examples = []
    for path in paths:
        report = json.load(open(path))
        for point in report.get('diagnosis', {}).get('failing', []):
            examples.append(point.get('leaves', {}))
    if len(examples) * BLOCK > WIDTH // 2:
        fail(f"{len(examples)} counterexamples do not fit half of the {WIDTH} simulated values")
    for index, leaves in enumerate(examples):
        block = ((1 << BLOCK) - 1) << (index * BLOCK)
        for name, bit in leaves.items():
            if name.endswith(':q'):
                key = 'register:\\' + name[:-2]
            else:
                key = 'port:' + name
            ones, zeros = FORCED.get(key, (0, 0))
            FORCED[key] = (ones | block, zeros) if bit else (ones, zeros | block)
    return len(examples)


def fail(message):
    print(f"eco-patch: FAIL {message}")
    sys.exit(1)


# cell library

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r'\n\s*(ff|latch|ff_bank|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth and pin_index < len(body):
                    if body[pin_index] == '{':
                        depth += 1
                    elif body[pin_index] == '}':
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            buses = {}
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                bus_start = bus.end()
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[bus_start:bus_start + 2000])
                width = re.search(r'bus_type\s*:\s*"?(\w+)"?', body[bus_start:bus_start + 2000])
                buses[bus.group(1)] = (direction.group(1) if direction else None, width.group(1) if width else None)
            cells[name] = {'sequential': sequential, 'pins': pins, 'buses': buses}
    return cells


def compile_function(expression, inputs):
    text = expression.replace('!', '~').replace('+', '|').replace('*', '&')
    if re.search(r"[^A-Za-z0-9_~&|^() ]", text):
        fail(f"function {expression} not understood")
    names = set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', text))
    if not names <= set(inputs):
        fail(f"function {expression} uses pins outside {inputs}")
    return eval(f"lambda {', '.join(inputs) if inputs else '_'}: ({text}) & MASK", {'MASK': MASK})


# structural Verilog of one flat module

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return [token.strip() if token.startswith('\\') else token for token in TOKEN.findall(text)]


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.parse(tokens(open(path).read()))

    def parse(self, items):
        position = 0
        count = len(items)
        while position < count and items[position] != 'module':
            position += 1
        while position < count and items[position] != ';':
            position += 1
        position += 1
        while position < count:
            word = items[position]
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'wire', 'inout'):
                position += 1
                low = high = None
                if items[position] == '[':
                    high = int(items[position + 1])
                    low = int(items[position + 3])
                    position += 5
                while items[position] != ';':
                    if items[position] != ',':
                        name = items[position]
                        if high is not None:
                            self.widths[name] = (high, low)
                        if word != 'wire':
                            self.ports[name] = word
                    position += 1
                position += 1
                continue
            if word == 'assign':
                fail("the netlist has an assign statement, which this script does not read")
            master = word
            name = items[position + 1]
            position += 2
            if items[position] != '(':
                fail(f"instance {name} of {master} not understood")
            position += 1
            connections = {}
            while items[position] != ')':
                if items[position] == ',':
                    position += 1
                    continue
                if items[position] != '.':
                    fail(f"connection of {name} not understood at {items[position]}")
                pin = items[position + 1]
                position += 3
                expression = []
                depth = 1
                while True:
                    item = items[position]
                    if item == '(':
                        depth += 1
                    elif item == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(item)
                    position += 1
                position += 1
                connections[pin] = self.bits(expression)
            position += 1
            if items[position] == ';':
                position += 1
            self.instances[name] = {'master': master, 'connections': connections}

    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == '{':
            result = []
            part = []
            for item in expression[1:-1]:
                if item == ',':
                    result += self.bits(part)
                    part = []
                else:
                    part.append(item)
            return result + self.bits(part)
        if re.match(r"\d+'b", expression[0]):
            return ['1\'b' + bit for bit in expression[0].split("'b")[1]]
        name = expression[0]
        if len(expression) == 4 and expression[1] == '[':
            return [f"{name}[{expression[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def pin_bits(netlist, instance):
    """(pin, direction, net) for every bit of every pin of an instance."""
    cell = netlist.library.get(instance['master'])
    result = []
    for pin, nets in instance['connections'].items():
        if cell is None:
            fail(f"no Liberty for {instance['master']}")
        if pin in cell['pins']:
            direction = cell['pins'][pin][0]
            names = [pin]
        elif pin in cell['buses']:
            direction = cell['buses'][pin][0]
            names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
        else:
            fail(f"{instance['master']} has no pin {pin}")
        for name, net in zip(names, nets):
            result.append((name, direction, net))
    return result


class Graph:
    """Drivers, loads and simulated values of a netlist's nets."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, instance in netlist.instances.items():
            if instance['master'] not in netlist.library and not instance['connections']:
                continue
            cell = netlist.library[instance['master']]
            for pin, direction, net in pin_bits(netlist, instance):
                if net.startswith("1'b"):
                    fail(f"constant on {name}/{pin}")
                if direction == 'output':
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
            if cell['sequential'] and 'D' in instance['connections']:
                self.registers[name] = instance
        for port, direction in netlist.ports.items():
            for net in netlist.bits([port]):
                if direction == 'input':
                    self.driver[net] = ('', net)
                else:
                    self.loads[net].append(('', net))

    def connection(self, instance, pin):
        nets = self.netlist.instances[instance]['connections'].get(pin)
        return nets[0] if nets else None

    def simulate(self):
        library = self.netlist.library
        self.value = {}
        functions = {}
        order = []
        state = {}

        def leaf(key):
            value = int.from_bytes(hashlib.shake_256(key.encode()).digest(WIDTH // 8), 'little')
            ones, zeros = FORCED.get(key, (0, 0))
            return (value | ones) & ~zeros & MASK

        for net, (name, pin) in self.driver.items():
            if name == '':
                self.value[net] = leaf('port:' + pin)
                continue
            master = self.netlist.instances[name]['master']
            cell = library[master]
            if master.startswith('sky130_fd_sc_hd__conb'):
                self.value[net] = MASK if pin == 'HI' else 0
            elif cell['sequential'] or not master.startswith('sky130_fd_sc_hd__'):
                if pin == 'Q_N':
                    self.value[net] = leaf('register:' + name) ^ MASK
                else:
                    self.value[net] = leaf(('register:' if pin == 'Q' else 'leaf:') + name + ('' if pin == 'Q' else '/' + pin))

        # gates in topological order, each once its inputs have values
        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.value:
                    stack.pop()
                    continue
                if current not in self.driver:
                    self.value[current] = leaf('undriven:' + current)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                instance = self.netlist.instances[name]
                cell = library[instance['master']]
                direction, function = cell['pins'][pin]
                if function is None:
                    fail(f"{instance['master']}/{pin} has no function")
                inputs = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function)))
                missing = []
                for input_pin in inputs:
                    input_net = self.connection(name, input_pin)
                    if input_net is None:
                        fail(f"{name}/{input_pin} is not connected")
                    if input_net not in self.value:
                        missing.append(input_net)
                if missing:
                    if state.get(current) == 'open':
                        fail(f"combinational loop through {current}")
                    state[current] = 'open'
                    stack.extend(missing)
                    continue
                key = (instance['master'], pin)
                if key not in functions:
                    functions[key] = (compile_function(function, inputs), inputs)
                compiled, names = functions[key]
                self.value[current] = compiled(*[self.value[self.connection(name, input_pin)] for input_pin in names])
                stack.pop()

        for net in list(self.driver):
            evaluate(net)
        for net in list(self.loads):
            evaluate(net)

    def next_state(self, name):
        instance = self.netlist.instances[name]
        data = self.value[instance['connections']['D'][0]]
        if 'DE' in instance['connections']:
            enable = self.value[instance['connections']['DE'][0]]
            data = (enable & data) | (~enable & MASK & self.value[instance['connections']['Q'][0]])
        return data

    def control(self, name, pin):
        nets = self.netlist.instances[name]['connections'].get(pin)
        return self.value[nets[0]] if nets else None


GATE_FUNCTIONS = {}


def gate_value(graph, name, pin, values):
    instance = graph.netlist.instances[name]
    key = (instance['master'], pin)
    if key not in GATE_FUNCTIONS:
        function = graph.netlist.library[instance['master']]['pins'][pin][1]
        inputs = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function)))
        GATE_FUNCTIONS[key] = (compile_function(function, inputs), inputs)
    compiled, inputs = GATE_FUNCTIONS[key]
    return compiled(*[values(graph.connection(name, input_pin)) for input_pin in inputs])


def is_gate(graph, name):
    master = graph.netlist.instances[name]['master']
    return master.startswith('sky130_fd_sc_hd__') and not graph.netlist.library[master]['sequential'] \
        and not master.startswith('sky130_fd_sc_hd__conb')


# a move of loads may put at most this many gates more in front of a register than the start has,
# whose paths met their clocks; registers that no such move mends get their cones copied
REWIRE_LEVELS = 1


def find_rewires(routed, synthesized, changed, by_value, library, largest_cone=4000):
    """Moves of the loads of one routed net to a net of another function, each mending changed registers."""
    changed_set = set(changed)

    # nets in the fan-in of the changed registers, driven by gates
    candidates = []
    seen = set()
    stack = []
    for name in changed:
        for pin in ('D', 'DE'):
            net = routed.connection(name, pin)
            if net:
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = routed.driver.get(net)
        if not driver or not driver[0] or not is_gate(routed, driver[0]):
            continue
        candidates.append(net)
        for pin, direction, input_net in pin_bits(routed.netlist, routed.netlist.instances[driver[0]]):
            if direction == 'input':
                stack.append(input_net)

    # levels of the routed gates, for evaluation in order
    level = {}

    def level_of(name):
        if name in level:
            return level[name]
        level[name] = 0
        deepest = 0
        for pin, direction, net in pin_bits(routed.netlist, routed.netlist.instances[name]):
            if direction == 'input':
                driver = routed.driver.get(net)
                if driver and driver[0] and is_gate(routed, driver[0]):
                    deepest = max(deepest, level_of(driver[0]) + 1)
        level[name] = deepest
        return deepest

    new_values = defaultdict(list)
    for net in synthesized.driver:
        new_values[synthesized.value[net]].append(net)

    # gates that a net of the new netlist needs copied, down to nets that the routed netlist has
    def copy_cost(target, blocked):
        count = 0
        seen = set()
        stack = [target]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            if synthesized.value[net] in by_value:
                if all(candidate in blocked for candidate in by_value[synthesized.value[net]]):
                    return None
                continue
            seen.add(net)
            driver = synthesized.driver.get(net)
            if not driver or not driver[0] or not is_gate(synthesized, driver[0]):
                continue
            count += 1
            for pin, direction, input_net in pin_bits(synthesized.netlist, synthesized.netlist.instances[driver[0]]):
                if direction == 'input':
                    stack.append(input_net)
        return count

    # logic depth of a net from registers, ports and macros, in either netlist
    depths = ({}, {})

    def depth(graph, net, table):
        if net in table:
            return table[net]
        table[net] = 0
        driver = graph.driver.get(net)
        if driver and driver[0] and is_gate(graph, driver[0]):
            table[net] = 1 + max([depth(graph, input_net, table)
                                  for pin, direction, input_net in pin_bits(graph.netlist, graph.netlist.instances[driver[0]])
                                  if direction == 'input'] or [0])
        return table[net]

    options = []
    for net in candidates:
        gates = []
        sinks = []
        feasible = True
        cone_seen = {net}
        stack = [net]
        while stack and feasible:
            current = stack.pop()
            for load, load_pin in routed.loads.get(current, []):
                if load == '':
                    if current == net:
                        feasible = False
                    sinks.append(('port', current))
                    continue
                if is_gate(routed, load):
                    for pin, direction, output in pin_bits(routed.netlist, routed.netlist.instances[load]):
                        if direction == 'output' and output not in cone_seen:
                            cone_seen.add(output)
                            stack.append(output)
                    gates.append(load)
                elif load in routed.registers and load_pin in ('D', 'DE'):
                    sinks.append(('register', load))
                elif load in routed.registers and load_pin == 'SCD':
                    continue
                else:
                    feasible = False
            if len(gates) > largest_cone:
                feasible = False
        if not feasible or not any(kind == 'register' and name in changed_set for kind, name in sinks):
            continue
        gates = sorted(set(gates), key=level_of)
        outcomes = []
        for forced in (0, MASK):
            values = {net: forced}

            def value(name):
                return values[name] if name in values else routed.value[name]

            for gate in gates:
                for pin, direction, output in pin_bits(routed.netlist, routed.netlist.instances[gate]):
                    if direction == 'output' and output != net:
                        values[output] = gate_value(routed, gate, pin, value)
            agree = MASK
            for kind, name in set(sinks):
                if kind == 'port':
                    expected = synthesized.value.get(name)
                    got = value(name)
                else:
                    instance = routed.netlist.instances[name]
                    expected = synthesized.next_state(name) if name in synthesized.registers else None
                    got = value(instance['connections']['D'][0])
                    if 'DE' in instance['connections']:
                        enable = value(instance['connections']['DE'][0])
                        got = (enable & got) | (~enable & MASK & routed.value[instance['connections']['Q'][0]])
                if expected is None:
                    agree = 0
                    break
                agree &= ~(expected ^ got) & MASK
            outcomes.append(agree)
        agree_low, agree_high = outcomes
        if (agree_low | agree_high) != MASK:
            continue
        must_high = agree_high & ~agree_low
        must_low = agree_low & ~agree_high
        if not must_high and not must_low:
            continue
        mended = sorted(name for kind, name in set(sinks) if kind == 'register' and name in changed_set)
        matches = [value for value in new_values if value & must_high == must_high and value & must_low == 0]
        for match in matches:
            target = min(new_values[match], key=lambda candidate: (depth(synthesized, candidate, depths[1]), candidate))

            # a move that puts more gates in front of a register than its copied cone would is not taken
            below = depth(synthesized, target, depths[1]) if match not in by_value else 0
            excess = -10 ** 6
            for name in mended:
                data = routed.connection(name, 'D')
                through = below + depth(routed, data, depths[0]) - depth(routed, net, depths[0])
                excess = max(excess, through - depth(routed, data, depths[0]))
            if excess > REWIRE_LEVELS:
                break
            # nets below the moved loads may not feed the new function, or the loads would close a loop
            cost = copy_cost(target, cone_seen)
            if cost is None:
                break
            options.append((-len(mended), excess, cost, net, target, mended, set(gates), frozenset(cone_seen)))
            break

    # the best moves whose fan-outs do not meet: most registers, fewest gates added in front of them,
    # then fewest gates to copy
    options.sort(key=lambda option: option[:5])
    rewired = []
    mended_all = set()
    used_gates = set()
    forbidden = set()
    for count, excess, cost, net, target, mended, gates, below in options:
        if mended_all & set(mended) or used_gates & gates or net in [old for old, new in rewired]:
            continue
        if any(net in other_gates for other_gates in [used_gates]):
            continue
        rewired.append((net, target))
        mended_all |= set(mended)
        used_gates |= gates | {routed.driver[net][0]}
        forbidden |= below
    return rewired, mended_all, forbidden


# a patch gate serves where the cones it needs copied hold at most this many gates, and its condition
# and the difference it covers are wide enough in the simulated values that no net matches by chance
PATCH_LARGEST_CONE = 24
PATCH_FEWEST_VALUES = 32
PATCH_CONDITIONS = 40
START = ('start',)


def popcount(value):
    return bin(value).count('1')


def find_patches(routed, synthesized, rewired, by_value, forbidden, new_register_set, library):
    """A gate for each net whose loads move, which keeps the start's net where a condition is low.

    The new function differs from the start's net only where some net of either netlist is high, and
    there it equals another net or a constant. One gate of the start's net, that condition and that
    net then gives the new function, and only the cones of the condition and of the value are copied,
    not the whole cone of the new function. The gate stands where the start's net is driven.
    """
    def reusable(value):
        return any(candidate not in forbidden for candidate in by_value.get(value, []))

    cones = {}

    def cone(net):
        if net in cones:
            return cones[net]
        gates = set()
        seen = set()
        stack = [net]
        result = gates
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = synthesized.driver.get(current)
            if driver and driver[0] in new_register_set:
                continue
            if reusable(synthesized.value[current]):
                continue
            if driver is None or driver[0] == '' or driver[0] in synthesized.registers \
                    or not is_gate(synthesized, driver[0]):
                result = None
                break
            gates.add(driver[0])
            if len(gates) > PATCH_LARGEST_CONE:
                result = None
                break
            for pin, direction, input_net in pin_bits(synthesized.netlist, synthesized.netlist.instances[driver[0]]):
                if direction == 'input':
                    stack.append(input_net)
        cones[net] = result
        return result

    # the cheapest source of each value: a net of the start (free), else a new register's output or a
    # small cone of the new netlist
    sources = {}
    for net in sorted(routed.driver):
        if net in forbidden:
            continue
        value = routed.value[net]
        if value not in sources:
            sources[value] = (0, ('routed', net), frozenset())
    for net in sorted(synthesized.driver):
        value = synthesized.value[net]
        if value in sources:
            continue
        gates = cone(net)
        if gates is None:
            continue
        sources[value] = (len(gates), net, frozenset(gates))
    by_cost = sorted(((cost, key if isinstance(key, str) else key[1], value, key, gates)
                      for value, (cost, key, gates) in sources.items()), key=lambda item: item[:2])

    patches = {}
    for old_net, target in rewired:
        start = routed.value[old_net]
        wanted = synthesized.value[target]
        difference = start ^ wanted
        whole = cone(target)
        whole_cost = len(whole) if whole is not None else None
        if popcount(difference) < PATCH_FEWEST_VALUES:
            continue
        conditions = [item for item in by_cost if item[2] & difference == difference and item[2] != MASK
                      and popcount(item[2]) >= PATCH_FEWEST_VALUES]
        conditions.sort(key=lambda item: (item[0], popcount(item[2]), item[1]))
        best = None

        # where the new function only adds ones to the start's net, or only takes ones away, the
        # condition may be the AND of up to three nets that each hold wherever the two differ
        if start & difference == 0 or wanted & difference == 0:
            adds = start & difference == 0
            shortlist = conditions[:PATCH_CONDITIONS]
            # a net of the start with the inverse of the start's net lets three nets take ones away
            inverse = [net for net in by_value.get(start ^ MASK, []) if net not in forbidden]
            for count in (1, 2, 3):
                if not adds and count == 3 and not inverse:
                    break
                for group in itertools.combinations(shortlist, count):
                    product = MASK
                    for item in group:
                        product &= item[2]
                    if product & (~wanted if adds else wanted) & MASK:
                        continue
                    gates = set()
                    for item in group:
                        gates |= item[4]
                    keys = [item[3] for item in group]
                    if adds:
                        master, names, start_pin = {1: ('sky130_fd_sc_hd__or2', ['B'], 'A'),
                                                    2: ('sky130_fd_sc_hd__a21o', ['A1', 'A2'], 'B1'),
                                                    3: ('sky130_fd_sc_hd__a31o', ['A1', 'A2', 'A3'], 'B1')}[count]
                    elif count < 3:
                        master, names, start_pin = {1: ('sky130_fd_sc_hd__and2b', ['A_N'], 'B'),
                                                    2: ('sky130_fd_sc_hd__a21boi', ['A1', 'A2'], 'B1_N')}[count]
                    else:
                        master, names, start_pin = ('sky130_fd_sc_hd__a31oi', ['A1', 'A2', 'A3'], None)
                    pins = dict(zip(names, keys))
                    if start_pin:
                        pins[start_pin] = START
                    else:
                        pins['B1'] = ('routed', min(inverse))
                    total = len(gates) + 1
                    if best is None or total < best[0]:
                        best = (total, (master, pins), gates)

        for cost, order, condition, condition_key, condition_gates in conditions[:PATCH_CONDITIONS]:
            under = wanted & condition
            if under == 0:
                form = ('sky130_fd_sc_hd__and2b', {'A_N': condition_key, 'B': START})
                gates = set(condition_gates)
            elif under == condition:
                form = ('sky130_fd_sc_hd__or2', {'A': START, 'B': condition_key})
                gates = set(condition_gates)
            else:
                for value_cost, value_order, value, value_key, value_gates in by_cost:
                    if (value ^ wanted) & condition == 0:
                        break
                else:
                    continue
                if start & condition == 0:
                    form = ('sky130_fd_sc_hd__a21o', {'A1': condition_key, 'A2': value_key, 'B1': START})
                else:
                    form = ('sky130_fd_sc_hd__mux2', {'S': condition_key, 'A1': value_key, 'A0': START})
                gates = set(condition_gates) | set(value_gates)
            total = len(gates) + 1
            if best is None or total < best[0]:
                best = (total, form, gates)
        if best is None or (whole_cost is not None and whole_cost <= best[0]):
            continue
        total, (master, pins), gates = best
        patches[old_net] = {'master': master, 'inputs': {pin: key for pin, key in pins.items() if key != START},
                            'start_pin': ([pin for pin, key in pins.items() if key == START] or [None])[0],
                            'gates': gates, 'whole': whole_cost, 'target': target}
    return patches


def def_name(name):
    """The DEF's spelling of a Verilog net or instance name."""
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    match = re.match(r'^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$', name)
    if match and '.' not in name:
        return name
    return name.replace('[', '\\[').replace(']', '\\]')


def read_def_locations(path):
    locations = {}
    in_components = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            in_components = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if in_components:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def tcl(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--synthesized', required=True, help='netlist of the changed RTL')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--counterexamples', nargs='*', default=[],
                        help='reports of equivalence checks between the old and the new netlist')
    parser.add_argument('--prefix', default='eco13')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    examples = force_counterexamples(arguments.counterexamples)
    library = read_liberty(arguments.liberty)
    routed = Graph(Netlist(arguments.routed, library))
    synthesized = Graph(Netlist(arguments.synthesized, library))
    routed.simulate()
    synthesized.simulate()
    locations = read_def_locations(arguments.def_path)

    # nets of the routed netlist by value, driven ones only
    by_value = defaultdict(list)
    for net in routed.driver:
        by_value[routed.value[net]].append(net)

    # registers that are new or whose next state, reset or set differ
    changed = []
    new_registers = []
    for name in sorted(synthesized.registers):
        if name not in routed.registers:
            new_registers.append(name)
            continue
        if synthesized.next_state(name) != routed.next_state(name):
            changed.append(name)
            continue
        for pin in ('RESET_B', 'SET_B'):
            if synthesized.control(name, pin) != routed.control(name, pin):
                fail(f"{name}/{pin} differs, which this ECO does not patch")
    missing = sorted(set(routed.registers) - set(synthesized.registers))
    if missing:
        fail(f"{len(missing)} registers of the routed netlist are gone, first {missing[0]}")

    # Where one net of the routed netlist, given another function, makes a group of changed registers
    # right and leaves every other sink of its fan-out as it is, its loads move to a net of that
    # function and those registers keep their cones
    all_changed = list(changed)
    rewired, rewired_registers, forbidden = find_rewires(routed, synthesized, changed, by_value, library)
    changed = [name for name in changed if name not in rewired_registers]
    new_register_set = set(new_registers)
    patches = find_patches(routed, synthesized, rewired, by_value, forbidden, new_register_set, library)

    # the cones: a net whose value the routed netlist has is taken from there, else its gate is copied
    copied = {}
    reused = {}
    cone_cells = set()
    stack = []
    for name in changed:
        stack.append(synthesized.connection(name, 'D'))
        if 'DE' in synthesized.netlist.instances[name]['connections']:
            stack.append(synthesized.connection(name, 'DE'))
    for name in new_registers:
        for pin in ('D', 'DE'):
            net = synthesized.connection(name, pin)
            if net:
                stack.append(net)
    for old_net, new_net in rewired:
        if old_net in patches:
            for key in patches[old_net]['inputs'].values():
                if isinstance(key, tuple):
                    reused[key] = [key[1]]
                else:
                    stack.append(key)
        else:
            stack.append(new_net)
    while stack:
        net = stack.pop()
        if net in copied or net in reused:
            continue
        driver = synthesized.driver.get(net)
        if driver and driver[0] in new_register_set:
            copied[net] = None
            continue
        candidates = [candidate for candidate in by_value.get(synthesized.value[net], []) if candidate not in forbidden]
        if candidates:
            reused[net] = sorted(candidates)
            continue
        if driver is None or driver[0] == '' or driver[0] in synthesized.registers:
            fail(f"net {net} has no equal in the routed netlist and no gate to copy")
        master = synthesized.netlist.instances[driver[0]]['master']
        if not master.startswith('sky130_fd_sc_hd__') or library[master]['sequential']:
            fail(f"net {net} is driven by {master}, which this ECO does not copy")
        copied[net] = driver[0]
        cone_cells.add(driver[0])
        for pin, direction, input_net in pin_bits(synthesized.netlist, synthesized.netlist.instances[driver[0]]):
            if direction == 'input':
                stack.append(input_net)

    for name in new_registers:
        copied[synthesized.connection(name, 'Q')] = None

    # size of the full cones in the new netlist, down to registers, ports and macros
    full_cone = set()
    stack = [synthesized.connection(name, 'D') for name in all_changed + new_registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = synthesized.driver.get(net)
        if not driver or driver[0] == '' or driver[0] in synthesized.registers:
            continue
        master = synthesized.netlist.instances[driver[0]]['master']
        if library[master]['sequential'] or not master.startswith('sky130_fd_sc_hd__'):
            continue
        full_cone.add(driver[0])
        for pin, direction, input_net in pin_bits(synthesized.netlist, synthesized.netlist.instances[driver[0]]):
            if direction == 'input':
                stack.append(input_net)

    # each new register takes clock, scan enable and reset from a register of the same clock and
    # reset with the most similar name, and follows it in its scan chain
    clock_root = {}
    for name, instance in synthesized.registers.items():
        clock_root[name] = instance['connections']['CLK'][0]
    references = {}
    taken = set()
    for name in new_registers:
        pool = [other for other in routed.registers
                if other in synthesized.registers and clock_root[other] == clock_root[name]
                and synthesized.control(other, 'RESET_B') == synthesized.control(name, 'RESET_B')
                and synthesized.control(other, 'SET_B') == synthesized.control(name, 'SET_B')
                and 'SCD' in routed.netlist.instances[other]['connections'] and other not in taken]
        if not pool:
            fail(f"no register of the routed netlist shares the clock and reset of {name}")
        index = re.search(r'\[(\d+)\]', name)
        def score(other):
            other_index = re.search(r'\[(\d+)\]', other)
            same_index = bool(index and other_index and index.group(1) == other_index.group(1))
            return (difflib.SequenceMatcher(None, name, other).ratio() + (0.5 if same_index else 0.0), other)
        reference = max(pool, key=score)
        taken.add(reference)
        # the chain may pass hold buffers on its way to the next scan input
        successors = []
        nets = [routed.connection(reference, 'Q')]
        while nets:
            net = nets.pop()
            for load, load_pin in routed.loads[net]:
                master = routed.netlist.instances[load]['master'] if load else ''
                if load_pin == 'SCD':
                    successors.append((load, net))
                elif re.match(r'sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf)', master):
                    nets.append(routed.connection(load, 'X'))
        if len(successors) != 1:
            fail(f"{reference} feeds {len(successors)} scan inputs, not one")
        references[name] = (reference,) + successors[0]

    # names in the database: copied gates and their nets get the prefix, new registers keep theirs
    new_net_name = {}
    counter = 0
    for net in sorted(copied):
        counter += 1
        new_net_name[net] = net if copied[net] is None else f"{arguments.prefix}_net_{counter}"
    cell_name = {name: f"{arguments.prefix}_{name.strip('_')}" for name in cone_cells}

    def location_of(name):
        return locations.get(def_name(name))

    # Each copied gate is placed among its drivers and the loads near them, so that a net to far loads
    # starts at its source and is driven hard from there. A gate that feeds only registers lying close
    # together stands beside them
    position = {}
    for name in new_registers:
        position[name] = location_of(references[name][0])
    fixed = {name: location_of(name) for name in changed}
    for name, place in list(fixed.items()) + list(position.items()):
        if place is None:
            fail(f"no place in the DEF for {name}")
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name in cone_cells:
        for pin, direction, net in pin_bits(synthesized.netlist, synthesized.netlist.instances[name]):
            if direction == 'input':
                if net in reused:
                    driver = routed.driver.get(reused[net][0])
                    if driver and driver[0] and location_of(driver[0]):
                        inputs[name].append(('fixed', location_of(driver[0])))
                elif net in copied:
                    source = copied[net] if copied[net] is not None else synthesized.driver[net][0]
                    inputs[name].append(('cell', source))
                continue
            for load, load_pin in synthesized.loads.get(net, []):
                if load in cone_cells or load in new_register_set:
                    outputs[name].append(('cell', load))
                elif load in fixed:
                    outputs[name].append(('fixed', fixed[load]))

    def places_of(items):
        return [item if kind == 'fixed' else position[item] for kind, item in items
                if kind == 'fixed' or item in position]

    def mean(places):
        return (sum(place[0] for place in places) // len(places), sum(place[1] for place in places) // len(places))

    def distance(one, other):
        return (abs(one[0] - other[0]) + abs(one[1] - other[1])) / 1000.0

    # a patch gate stands where the start's net is driven, and the copied gates that feed it near it
    patch_place = {}
    for old_net in patches:
        driver = routed.driver.get(old_net)
        place = location_of(driver[0]) if driver and driver[0] else None
        if place is None:
            fail(f"no place in the DEF for the driver of {old_net}")
        patch_place[old_net] = place
        for key in patches[old_net]['inputs'].values():
            if not isinstance(key, tuple) and copied.get(key):
                outputs[copied[key]].append(('fixed', place))

    anchors = list(fixed.values()) + [position[name] for name in new_registers]
    for name in cone_cells:
        position[name] = mean(anchors)
    for round_index in range(40):
        for name in sorted(cone_cells):
            sources = places_of(inputs[name])
            loads = places_of(outputs[name])
            registers_only = all(kind == 'fixed' or item in new_register_set for kind, item in outputs[name])
            if loads and registers_only and max(distance(one, other) for one in loads for other in loads) <= eco_far_um:
                position[name] = mean(loads)
            elif sources:
                centre = mean(sources)
                near = [place for place in loads if distance(place, centre) <= eco_far_um]
                position[name] = mean(sources + near)
            elif loads:
                position[name] = mean(loads)

    # synthesis sized the copied gates for its own wire estimate, without the detours of a finished
    # layout, so each gets at least the next drive of the same function, and a gate whose output runs
    # far or to many pins a stronger one
    def load_places(name):
        places = []
        for pin, direction, net in pin_bits(synthesized.netlist, synthesized.netlist.instances[name]):
            if direction != 'output':
                continue
            for load, load_pin in synthesized.loads.get(net, []):
                if load in position:
                    places.append(position[load])
                elif load in fixed:
                    places.append(fixed[load])
        return places

    masters = {}
    for name in cone_cells:
        master = synthesized.netlist.instances[name]['master']
        match = re.match(r'^(.*)_(\d+)$', master)
        places = load_places(name) + [position[name]]
        span = (max(p[0] for p in places) - min(p[0] for p in places)) + (max(p[1] for p in places) - min(p[1] for p in places))
        span_um = span / 1000.0
        fanout = len(places) - 1
        wanted = 4 if span_um > eco_near_um or fanout >= 6 else 2
        if match and int(match.group(2)) < wanted:
            sizes = sorted(int(cell.rsplit('_', 1)[1]) for cell in library
                           if cell.rsplit('_', 1)[0] == match.group(1) and cell.rsplit('_', 1)[1].isdigit())
            larger = [size for size in sizes if size >= wanted]
            if larger:
                master = f"{match.group(1)}_{larger[0]}"
        masters[name] = master

    # of several equal nets, the one whose driver is nearest
    def nearest(net, place):
        best = None
        for candidate in reused[net]:
            driver = routed.driver.get(candidate)
            where = location_of(driver[0]) if driver and driver[0] else None
            distance = abs(where[0] - place[0]) + abs(where[1] - place[1]) if where else 10 ** 12
            if best is None or distance < best[0]:
                best = (distance, candidate)
        distance, candidate = best
        driver = routed.driver.get(candidate)
        if distance / 1000.0 <= eco_far_um or not driver or not driver[0]:
            return def_name(candidate)

        # a net of the start that a copied gate reads from afar gets a buffer of its own beside its
        # driver, so that the driver, often small, keeps its load
        if candidate not in buffers:
            buffers[candidate] = (f"{arguments.prefix}_buffer_{len(buffers) + 1}",
                                  f"{arguments.prefix}_buffer_net_{len(buffers) + 1}", location_of(driver[0]))
        return buffers[candidate][1]

    buffers = {}

    def net_for(net, place):
        if net in reused:
            return nearest(net, place)
        return def_name(new_net_name[net])

    # copied gates from their sources on, so that the stage places each after the gates it reads
    level = {}

    def level_of(name):
        if name in level:
            return level[name]
        level[name] = 0
        deepest = 0
        for kind, item in inputs[name]:
            if kind == 'cell' and item in cone_cells:
                deepest = max(deepest, level_of(item) + 1)
        level[name] = deepest
        return deepest

    sys.setrecursionlimit(100000)
    cell_lines = []
    for name in sorted(cone_cells, key=lambda name: (level_of(name), name)):
        instance = synthesized.netlist.instances[name]
        pins = []
        for pin, direction, net in pin_bits(synthesized.netlist, instance):
            pins += [pin, tcl(net_for(net, position[name]))]
        cell_lines.append(f"    {{{cell_name[name]} {masters[name]} {position[name][0]} {position[name][1]} {{{' '.join(pins)}}}}}")
    # a new register whose output runs far, to a patch gate at the start's net or a copied gate, gets
    # the drive of 4
    def register_master(name):
        master = synthesized.netlist.instances[name]['master']
        output = synthesized.connection(name, 'Q')
        places = [position[load] for load, load_pin in synthesized.loads.get(output, []) if load in cone_cells]
        places += [patch_place[old_net] for old_net, patch in patches.items() if output in patch['inputs'].values()]
        match = re.match(r'^(.*)_(\d+)$', master)
        if match and places and max(distance(place, position[name]) for place in places) > eco_near_um \
                and f"{match.group(1)}_4" in library and int(match.group(2)) < 4:
            return f"{match.group(1)}_4"
        return master

    register_lines = []
    for name in new_registers:
        instance = synthesized.netlist.instances[name]
        reference, successor, scan_net = references[name]
        pins = []
        for pin, direction, net in pin_bits(synthesized.netlist, instance):
            if pin in ('CLK', 'RESET_B', 'SET_B'):
                continue
            pins += [pin, tcl(net_for(net, position[name]))]
        register_lines.append(f"    {{{tcl(def_name(name))} {register_master(name)} {tcl(def_name(reference))} "
                              f"{tcl(def_name(successor))} {tcl(def_name(scan_net))} {{{' '.join(pins)}}}}}")
    def fixed_of_net(old_net):
        driver = routed.driver.get(old_net)
        place = location_of(driver[0]) if driver and driver[0] else None
        return place if place else mean(anchors)

    changed_lines = []
    for name in changed:
        pins = ['D', tcl(net_for(synthesized.connection(name, 'D'), fixed[name]))]
        if 'DE' in synthesized.netlist.instances[name]['connections']:
            pins += ['DE', tcl(net_for(synthesized.connection(name, 'DE'), fixed[name]))]
        changed_lines.append(f"    {{{tcl(def_name(name))} {{{' '.join(pins)}}}}}")

    # each patch gate takes the start's net on one input and drives the net that its loads move to;
    # it gets the drive of the start's driver, 2 at least
    patch_lines = []
    patch_nets = {}
    for index, old_net in enumerate(sorted(patches), 1):
        patch = patches[old_net]
        place = patch_place[old_net]
        patch_nets[old_net] = f"{arguments.prefix}_patch_net_{index}"
        size = re.search(r'_(\d+)$', routed.netlist.instances[routed.driver[old_net][0]]['master'])
        strength = 4 if size and int(size.group(1)) >= 4 else 2
        pins = [patch['start_pin'], tcl(def_name(old_net))] if patch['start_pin'] else []
        for pin, key in sorted(patch['inputs'].items()):
            pins += [pin, tcl(net_for(key, place))]
        master = f"{patch['master']}_{strength}"
        if master not in library:
            fail(f"no cell {master} for a patch gate")
        output = [pin for pin, (direction, function) in library[master]['pins'].items() if direction == 'output']
        pins += [output[0], tcl(patch_nets[old_net])]
        patch_lines.append(f"    {{{arguments.prefix}_patch_{index} {master} {place[0]} {place[1]} "
                           f"{{{' '.join(pins)}}}}}")

    rewired_lines = [f"    {{{tcl(def_name(old_net))} {tcl(patch_nets[old_net])}}}" if old_net in patches else
                     f"    {{{tcl(def_name(old_net))} {tcl(net_for(new_net, fixed_of_net(old_net)))}}}"
                     for old_net, new_net in rewired]

    lines = ['# generated by scripts/eco_patch.py from the routed and the resynthesized netlist', '']
    lines.append('set eco_new_nets {')
    for net in sorted(copied):
        lines.append('    ' + tcl(def_name(new_net_name[net])))
    for candidate, (buffer_name, buffer_net, place) in buffers.items():
        lines.append('    ' + tcl(buffer_net))
    for old_net in sorted(patches):
        lines.append('    ' + tcl(patch_nets[old_net]))
    lines.append('}')
    lines.append('')
    lines.append('set eco_cells {')
    for candidate, (buffer_name, buffer_net, place) in buffers.items():
        lines.append(f"    {{{buffer_name} sky130_fd_sc_hd__buf_8 {place[0]} {place[1]} "
                     f"{{A {tcl(def_name(candidate))} X {tcl(buffer_net)}}}}}")
    lines += cell_lines
    lines += patch_lines
    lines.append('}')
    lines.append('')
    lines.append('set eco_registers {')
    lines += register_lines
    lines.append('}')
    lines.append('')
    lines.append('set eco_changed {')
    lines += changed_lines
    lines.append('}')
    lines.append('')
    lines.append('set eco_rewired {')
    lines += rewired_lines
    lines.append('}')
    lines.append('')
    open(arguments.tcl, 'w').write('\n'.join(lines))

    summary = [
        f"counterexamples {examples}",
        f"registers new {len(new_registers)}",
        f"registers changed {len(all_changed)}",
        f"registers mended by moving the loads of a net {len(rewired_registers)}",
        f"nets whose loads move {len(rewired)}",
        f"cone cells {len(full_cone)}",
        f"copied cells {len(cone_cells)}",
        f"copied cells given a stronger drive {sum(1 for name in cone_cells if masters[name] != synthesized.netlist.instances[name]['master'])}",
        f"reused nets {len(reused)}",
        f"buffers on far nets of the start {len(buffers)}",
        f"nets whose new function is a patch gate on the start's net {len(patches)}",
    ]
    for name in new_registers:
        summary.append(f"new {name} after {references[name][0]}")
    for name in all_changed:
        summary.append(f"changed {name}" + (" (loads moved)" if name in rewired_registers else ""))
    for old_net, new_net in rewired:
        if old_net in patches:
            patch = patches[old_net]
            inputs = ', '.join(f"{pin} {key[1] if isinstance(key, tuple) else key}"
                               for pin, key in sorted(patch['inputs'].items()))
            start = f"{patch['start_pin']} {old_net}, " if patch['start_pin'] else ''
            summary.append(f"loads of {old_net} move to a patch gate {patch['master']} ({start}"
                           f"{inputs}; {len(patch['gates'])} gates copied for it, {patch['whole']} for {new_net})")
        else:
            summary.append(f"loads of {old_net} move to {new_net}")
    open(arguments.summary, 'w').write('\n'.join(summary) + '\n')
    print('\n'.join(summary[:5]))


if __name__ == '__main__':
    main()
