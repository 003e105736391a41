import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
# bufinv is an inverter, and the buffer pattern must not take it by its prefix
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)_[0-9]+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|[().,;={}:]|\S")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


class Netlist:

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        self.parse(TOKEN.findall(text))
        self.index()

    def parse(self, tokens):
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []
        if statement and statement != ["endmodule"]:
            raise ValueError("netlist ends inside a statement")

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword == "module" or keyword == "wire":
            return
        if keyword in ("input", "output", "inout"):
            width = 1
            names = [token for token in tokens[1:] if token not in (",", ";")]
            if names and names[0] == "[":
                high = int(names[1])
                low = int(names[3])
                width = abs(high - low) + 1
                names = names[5:]
            for name in names:
                self.ports[net_name(name)] = (keyword, width)
            return
        if keyword == "assign":
            if len(tokens) != 5 or tokens[2] != "=":
                raise ValueError("unparsed assign: " + " ".join(tokens))
            self.aliases[net_name(tokens[1])] = net_name(tokens[3])
            return
        master = keyword
        name = net_name(tokens[1])
        if tokens[2] != "(":
            raise ValueError("unparsed statement: " + " ".join(tokens[:6]))
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError("unparsed pin of " + name)
            depth = 1
            position += 3
            value = []
            while depth > 0:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                if depth > 0:
                    value.append(token)
                position += 1
            if len(value) == 1:
                pins[pin] = net_name(value[0])
            elif value:
                pins[pin] = None
            if tokens[position] == ",":
                position += 1
        if tokens[position:] != [")", ";"]:
            raise ValueError("unparsed connection list of " + name)
        self.cells[name] = master
        self.pins[name] = pins

    def index(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port, source in self.aliases.items():
            self.port_of.setdefault(source, []).append(port)

    def direction(self, net):
        base = re.sub(r"\[[0-9]+\]$", "", net)
        if base in self.ports:
            return self.ports[base][0]
        return None

    def is_scan_flop(self, name):
        return bool(SCAN_FLOP.match(self.cells[name]))

    def scan_flops(self):
        return [name for name in self.cells if self.is_scan_flop(name)]

    # loads reached through buffers and inverters, with the inversion on the way
    def reach(self, net):
        found = []
        ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_of.get(current, []):
                ports.append((port, parity))
            if self.direction(current) == "output":
                ports.append((current, parity))
            for cell, pin in self.loads.get(current, []):
                master = self.cells[cell]
                # a buffer or inverter whose output is left open (an antenna load) leads nowhere
                if BUFFER.match(master) and pin == "A":
                    if "X" in self.pins[cell]:
                        pending.append((self.pins[cell]["X"], parity))
                elif INVERTER.match(master) and pin == "A":
                    if "Y" in self.pins[cell]:
                        pending.append((self.pins[cell]["Y"], parity ^ 1))
                else:
                    found.append((cell, pin, parity))
        return found, ports

    # the source of a net, seen back through buffers and inverters
    def source(self, net):
        parity = 0
        net = self.aliases.get(net, net)
        for _ in range(256):
            if net not in self.drivers:
                return None, None, net, parity
            cell, pin = self.drivers[net]
            master = self.cells[cell]
            if BUFFER.match(master):
                net = self.pins[cell]["A"]
            elif INVERTER.match(master):
                net = self.pins[cell]["A"]
                parity ^= 1
            else:
                return cell, pin, net, parity
        raise ValueError("buffer loop at " + net)

    # the clock port behind a register, through clock gates and buffers
    def clock_root(self, net):
        for _ in range(64):
            net = self.aliases.get(net, net)
            if self.direction(net) == "input":
                return net
            if net not in self.drivers:
                return None
            cell, pin = self.drivers[net]
            master = self.cells[cell]
            if CLOCK_GATE.match(master):
                net = self.pins[cell]["CLK"]
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[cell]["A"]
            else:
                return None
        return None
