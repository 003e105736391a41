import re

BUS = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
NAME = re.compile(r"^\w+$")


def expand(port):
    bus = BUS.match(port)
    if bus:
        name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    if not NAME.match(port):
        raise ValueError("'%s' is not a port or a bus" % port)
    return [port]


def section(lines, title, underline):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(re.escape(underline) + "+", lines[index + 1].strip()):
            start = index + 2
            break
    else:
        raise ValueError("no section %s" % title)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(re.escape(underline) + "+", lines[index + 1].strip()) \
                and len(lines[index + 1].strip()) == len(lines[index].strip()):
            return lines[start:index]
    return lines[start:]


def list_table_rows(lines):
    rows = []
    for line in lines:
        row = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and line.strip() and not line.lstrip().startswith(".."):
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    return rows


# (interface, bit, direction) of every port in the interface document's tables, in their order
def interface_ports(path):
    with open(path) as source:
        lines = source.read().splitlines()
    body = section(lines, "Ports", "-")
    ports = []
    interface = None
    table = []

    def finish():
        rows = list_table_rows(table)
        if not rows:
            return
        if rows[0][:3] != ["Port", "Dir", "Width"]:
            raise ValueError("the table of %s has the columns %s" % (interface, rows[0]))
        for row in rows[1:]:
            bits = expand(row[0])
            if row[2] and int(row[2]) != len(bits):
                raise ValueError("%s has width %s in the table" % (row[0], row[2]))
            if row[1] not in ("in", "out"):
                raise ValueError("%s has direction %s" % (row[0], row[1]))
            ports.extend((interface, bit, "input" if row[1] == "in" else "output") for bit in bits)

    for index, line in enumerate(body):
        if index + 1 < len(body) and re.fullmatch(r"~+", body[index + 1].strip()) and line.strip():
            finish()
            interface = line.strip()
            table = []
        elif interface is not None:
            table.append(line)
    finish()
    if not ports:
        raise ValueError("no port tables under Ports in %s" % path)
    names = [bit for _, bit, _ in ports]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise ValueError("listed twice: %s" % ", ".join(repeated))
    return ports


def simple_table_rows(lines):
    rulers = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line.strip())]
    if len(rulers) < 3:
        raise ValueError("no simple table")
    ruler = lines[rulers[0]]
    spans = [match.span() for match in re.finditer(r"=+", ruler)]
    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        cells = [line[start:end if number + 1 < len(spans) else None].strip()
                 for number, (start, end) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
    header = [lines[rulers[0] + 1][start:end if number + 1 < len(spans) else None].strip()
              for number, (start, end) in enumerate(spans)]
    return header, rows


# each edge of the floorplan document's pin table, with its pins in their order along the edge
def floorplan_edges(path):
    with open(path) as source:
        lines = source.read().splitlines()
    header, rows = simple_table_rows(section(lines, "Pins", "-"))
    if header != ["Edge", "Layer", "Order", "Pins"]:
        raise ValueError("the pin table has the columns %s" % header)
    edges = []
    for edge, layer, order, pins in rows:
        match = re.fullmatch(r"(north to south|south to north|west to east|east to west), (up to )?([\d.]+) um", order)
        if match is None:
            raise ValueError("order '%s' of the %s edge is not understood" % (order, edge))
        names = re.findall(r"``([^`]+)``", pins)
        edges.append({
            "edge": edge.lower(),
            "layer": layer,
            "order": match.group(1),
            "ceiling": match.group(2) is not None,
            "pitch": float(match.group(3)),
            "pins": [bit for name in names for bit in expand(name)],
        })
    return edges
