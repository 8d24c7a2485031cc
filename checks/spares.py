#!/usr/bin/env python3
"""Spare coverage of the slice by type, spare flop clocks and chains, spare tie routing and spare pin access."""

import argparse
import re

import numpy

from layout import CheckError, box, components, header, lef_macros, nets, run, statements

RADIUS_UM = 20.0
STEP_UM = 1.0
TYPES = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22", "mux": "AO22", "buf": "BUF", "flop": "SDFH"}
PASSING = ("BUF", "HB", "INV", "CKINV")
CLOCKS = ("clk_core", "clk_ring")
TIES = ("TIELO", "TIEHI")
FLOP_FREE_PINS = ("CLK", "SE", "SI")

TIE_RULE = ("every spare input on a tie net meets the net's wiring through a V1 via on its pin (or through the "
            "pin's own M2 shape), and no M1 shape of the net joins it to another pin, so a change on V1 and above "
            "can cut it")
ACCESS_RULE = ("every tied or open spare pin on M1 has exactly one V1 via of its net on the pin, with an M2 wire of "
               "the net on the via's landing or a V2 of the net on it, and every open output is on a routed net of "
               "its own, so a metal-only respin reaches the pin through that via")


def spare_type(master):
    # AOI22 comes before AO22 in TYPES, so the mux never takes an AOI22.
    for kind, prefix in TYPES.items():
        if master.startswith(prefix):
            return kind
    return None


class Level:
    def __init__(self, path, macros):
        self.path = path
        self.head = header(path)
        self.dbu = self.head["dbu"]
        self.parts = components(path)
        self.nets = nets(path)
        self.macros = macros
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    def spares(self):
        kinds = {kind: [] for kind in TYPES}
        flops = []
        for name, part in self.parts.items():
            if not name.startswith("spare_"):
                continue
            kind = spare_type(part[0])
            if kind is None:
                continue
            if part[1] == "UNPLACED":
                raise CheckError(f"{name} is not placed")
            x0, y0, x1, y1 = box(part, self.macros, self.dbu)
            kinds[kind].append(((x0 + x1) / 2 / self.dbu, (y0 + y1) / 2 / self.dbu))
            if kind == "flop":
                flops.append(name)
        return kinds, flops

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        master = self.parts[instance][0]
        if master not in self.macros:
            raise CheckError(f"no LEF for {master}")
        return self.macros[master]["pins"].get(pin)

    def driver(self, net):
        ports = []
        for instance, pin in self.nets[net]:
            direction = self.direction(instance, pin)
            if direction == "OUTPUT":
                return instance, pin
            if direction == "PORT":
                ports.append((instance, pin))
        return ports[0] if ports else None

    def source(self, instance, pin):
        """Port or cell output behind an input pin, through buffers and inverters."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            if net is None:
                return None, f"{instance}/{pin} unconnected"
            found = self.driver(net)
            if found is None:
                return None, f"net {net} has no driver"
            instance, pin = found
            if instance == "PIN":
                return ("port", pin), None
            master = self.parts[instance][0]
            if not master.startswith(PASSING):
                return ("cell", instance, master, pin), None
            pin = "A"
        return None, f"more than 64 buffers behind {instance}"

    def loads(self, instance, pin):
        """Ports and cell inputs in front of an output pin, through buffers and inverters."""
        found = []
        pending = [self.net_of.get((instance, pin))]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for other, other_pin in self.nets[net]:
                if other == "PIN":
                    found.append(("port", other_pin))
                    continue
                if self.direction(other, other_pin) != "INPUT" or (other, other_pin) == (instance, pin):
                    continue
                master = self.parts[other][0]
                if master.startswith(PASSING):
                    pending.append(self.net_of.get((other, "Y")))
                else:
                    found.append(("cell", other, master, other_pin))
        return found

    def chains(self):
        """Flops of every base chain, walked from its scan_in port to its scan_out port. A chain
        that enters a partition is the partition's and is left to its own level."""
        members = {}
        faults = []
        starts = sorted({pin for pins in self.nets.values() for instance, pin in pins
                         if instance == "PIN" and re.fullmatch(r"scan_in\[\d+\]|scan_in", pin)})
        for start in starts:
            chain = []
            following = [load for load in self.loads("PIN", start)]
            while True:
                links = [load for load in following if load[0] == "cell" and load[2].startswith("SDFH") and load[3] == "SI"]
                ends = [load for load in following if load[0] == "port" and load[1].startswith("scan_out")]
                partitions = [load for load in following if load[0] == "cell" and load[3].startswith("scan_in")
                              and (self.macros[load[2]]["class"] or "").startswith("BLOCK")]
                if partitions and not links and not ends:
                    chain = None
                    break
                if len(links) + len(ends) != 1:
                    faults.append(f"chain from {start} forks or stops after {len(chain)} flops")
                    chain = None
                    break
                if ends:
                    break
                flop = links[0][1]
                if flop in members or flop in chain:
                    faults.append(f"chain from {start} meets {flop} twice")
                    chain = None
                    break
                chain.append(flop)
                following = self.loads(flop, "QN")
            for flop in chain or []:
                members[flop] = start
        return members, faults


def flop_faults(level, flops, routed):
    faults = []
    clocks = {}
    members, chain_faults = level.chains()
    for flop in flops:
        clock, error = level.source(flop, "CLK")
        leaf = level.driver(level.net_of[(flop, "CLK")]) if (flop, "CLK") in level.net_of else None
        if error:
            faults.append(f"{flop} clock: {error}")
        elif clock[0] == "cell" and clock[2].startswith("ICG"):
            faults.append(f"{flop} on a gated clock ({clock[1]})")
        elif not (clock[0] == "port" and clock[1] in CLOCKS):
            faults.append(f"{flop} clock from {clock[1:]}")
        elif routed and (leaf is None or leaf[0] == "PIN"):
            faults.append(f"{flop} not on a clock tree leaf (CLK net driven by the port)")
        else:
            clocks[clock[1]] = clocks.get(clock[1], 0) + 1

        enable, error = level.source(flop, "SE")
        if error or enable != ("port", "scan_en"):
            faults.append(f"{flop} SE not on scan_en")
        if flop not in members:
            faults.append(f"{flop} outside a base chain")
    return faults, clocks, len(members), chain_faults


# tie routing

def lef_geometry(paths):
    """Routing layers with their widths, via shapes, and the pin shapes of every macro."""
    routing = []
    widths = {}
    vias = {}
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)
        block = None
        name = None
        layer = None
        pin = None
        in_port = False
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and not line.rstrip().endswith(";"):
                    block, name = "layer", words[1]
                elif words[0] == "VIA":
                    block, name, layer = "via", words[1], None
                    vias[name] = {}
                elif words[0] == "MACRO":
                    block, name, pin = "macro", words[1], None
                    pins[name] = {}
                elif words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                    block, name = "other", words[1]
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = "other", words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue
            if block == "layer":
                if words[:2] == ["TYPE", "ROUTING"]:
                    routing.append(name)
                elif words[0] == "WIDTH" and name not in widths:
                    widths[name] = float(words[1])
            elif block == "via":
                if words[0] == "LAYER":
                    layer = words[1]
                    vias[name].setdefault(layer, [])
                elif words[0] == "RECT" and layer:
                    vias[name][layer].append(tuple(float(value) for value in words[1:5]))
            elif block == "macro":
                if words[0] == "PIN":
                    pin = words[1]
                    pins[name][pin] = []
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and in_port:
                    numbers = [float(value) for value in words[1:] if value not in ("MASK", ";")][-4:]
                    pins[name][pin].append((layer, tuple(numbers)))
                elif words[0] == "POLYGON" and pin and in_port:
                    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    pins[name][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not routing:
        raise CheckError("no routing layers in the LEFs")
    return {"routing": routing, "widths": widths, "vias": vias, "pins": pins}


def def_vias(path, dbu):
    """Vias that a DEF defines itself, as shapes per layer in microns around their origin."""
    has_section = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"^VIAS\s+\d+\s*;", line.strip()):
                has_section = True
                break
            if line.startswith(("COMPONENTS", "NETS")):
                break
    result = {}
    if not has_section:
        return result
    for _, text in statements(path, ["VIAS"]):
        name = text.split()[1]
        shapes = {}
        for layer, low, high in re.findall(r"\+ RECT (\S+) \( (-?\d+ -?\d+) \) \( (-?\d+ -?\d+) \)", text):
            x0, y0 = (int(value) / dbu for value in low.split())
            x1, y1 = (int(value) / dbu for value in high.split())
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if rule:
            def numbers(pattern, count):
                found = re.search(pattern, text)
                return [int(value) for value in found.groups()] if found else [0] * count

            cut = numbers(r"\+ CUTSIZE (\d+) (\d+)", 2)
            spacing = numbers(r"\+ CUTSPACING (\d+) (\d+)", 2)
            enclosure = numbers(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", 4)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
            ox, oy = (int(value) for value in origin.groups()) if origin else (0, 0)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            offsets = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
            bottom, _, top = rule.groups()
            for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                                          (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
                shapes.setdefault(layer, []).append(tuple(value / dbu for value in (
                    ox + dx - half_x - ex, oy + dy - half_y - ey, ox + dx + half_x + ex, oy + dy + half_y + ey)))
        if not shapes:
            raise CheckError(f"{path}: via {name} has no shapes that the check reads")
        result[name] = shapes
    return result


def transform(rect, orient, x, y, width, height):
    x0, y0, x1, y1 = rect
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise CheckError(f"orientation {orient} of a spare is not handled")
    return (x + corners[0], y + corners[1], x + corners[2], y + corners[3])


def wiring(text, dbu, via_shapes, routing):
    """Shapes of a net's routed wiring in microns: wires and patches by layer, and vias with
    their points."""
    wires = []
    vias = []
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    routed = False
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routed = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2 if routed else 1
            if routed:
                layer, last = tokens[index], None
                index += 1
            continue
        if not routed:
            index += 1
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token in ("TAPER", ";"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                wires.append((layer, last, (x, y)))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
            wires.append((layer, (last[0] + dx0, last[1] + dy0), (last[0] + dx1, last[1] + dy1), "rect"))
            index += 7
        elif token == "VIRTUAL":
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
        elif re.fullmatch(r"[NSEW]|F[NSEW]", token):
            index += 1
        else:
            if token not in via_shapes:
                raise CheckError(f"via {token} is not defined")
            vias.append((token, last))
            ends = [name for name in via_shapes[token] if name in routing]
            if layer in ends and len(ends) == 2:
                layer = ends[1 - ends.index(layer)]
            index += 1
    shapes = []
    for wire in wires:
        layer, start, end = wire[:3]
        if len(wire) == 4:
            rect = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            shapes.append((layer, tuple(value / dbu for value in rect)))
        else:
            shapes.append((layer, "wire", tuple(value / dbu for value in start), tuple(value / dbu for value in end)))
    return shapes, [(name, (point[0] / dbu, point[1] / dbu)) for name, point in vias]


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def net_wiring(level, geometry, wanted):
    """Every via's shapes, and the routed shapes and vias of the wanted nets."""
    via_shapes = dict(geometry["vias"])
    via_shapes.update(def_vias(level.path, level.dbu))
    found = {}
    for _, text in statements(level.path, ["NETS"]):
        net = text[2:].split(" ", 1)[0]
        if net not in wanted:
            continue
        try:
            found[net] = wiring(text, level.dbu, via_shapes, geometry["routing"])
        except (IndexError, ValueError, TypeError) as error:
            raise CheckError(f"{level.path}: unparsed wiring of net {net} ({type(error).__name__})")
        except CheckError as error:
            raise CheckError(f"{level.path}: net {net}: {error}")
    return via_shapes, found


def tie_faults(level, geometry, routed):
    """Spare gate inputs that are not tied, or tied to their tie cell on M1 alone."""
    ties = {name for name, part in level.parts.items() if part[0].startswith(TIES)}

    faults = []
    checked = 0
    tie_nets = set()
    for name, part in level.parts.items():
        if not name.startswith("spare_") or part[0].startswith(TIES) or spare_type(part[0]) is None:
            continue
        for pin, direction in level.macros[part[0]]["pins"].items():
            if direction != "INPUT" or (spare_type(part[0]) == "flop" and pin in FLOP_FREE_PINS):
                continue
            net = level.net_of.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} not tied (unconnected or on a rail)")
                continue
            drivers = [instance for instance, _ in level.nets[net] if instance in ties]
            if not drivers:
                faults.append(f"{name}/{pin} not tied (net {net} has no tie cell)")
                continue
            tie_nets.add(net)
            checked += 1
    if not routed:
        return faults, checked, len(tie_nets)

    dbu = level.dbu
    bottom = geometry["routing"][0]
    via_shapes, routed_nets = net_wiring(level, geometry, tie_nets)

    for net, (shapes, vias) in routed_nets.items():
        if not shapes and not vias:
            faults.append(f"tie net {net} has no routed wiring")
            continue

        # M1 shapes of the net: wires, patches, via bottoms and pins
        items = []
        for shape in shapes:
            if shape[0] != bottom:
                continue
            if shape[1] == "wire":
                half = geometry["widths"].get(bottom, 0.0) / 2
                (x0, y0), (x1, y1) = shape[2], shape[3]
                items.append(("wire", None, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
            else:
                items.append(("wire", None, shape[1]))
        for via, point in vias:
            layers = via_shapes[via]
            if bottom not in layers:
                continue
            for x0, y0, x1, y1 in layers[bottom] or [(0, 0, 0, 0)]:
                items.append(("via", None, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)))
        for instance, pin in level.nets[net]:
            if instance == "PIN":
                continue
            master, _, x, y, orient = level.parts[instance]
            width, height = level.macros[master]["size"]
            shapes = geometry["pins"].get(master, {}).get(pin, [])
            # A pin with shapes of its own above M1 (the SDFH's D) is reached there.
            kind = "pin up" if any(layer != bottom for layer, _ in shapes) else "pin"
            for layer, rect in shapes:
                if layer == bottom:
                    items.append((kind, (instance, pin), transform(rect, orient, x / dbu, y / dbu, width, height)))

        # M1 islands by touch
        parent = list(range(len(items)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for i in range(len(items)):
            for j in range(i + 1, len(items)):
                if touching(items[i][2], items[j][2]):
                    parent[find(i)] = find(j)
        islands = {}
        for index, item in enumerate(items):
            islands.setdefault(find(index), []).append(item)
        for members in islands.values():
            terminals = sorted({item[1] for item in members if item[0].startswith("pin")})
            spares = [terminal for terminal in terminals if terminal[0] not in ties]
            if not spares:
                continue
            if len(terminals) > 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin in terminals)
                faults.append(f"tied on M1 alone: {names}")
            elif not any(item[0] in ("via", "pin up") for item in members):
                faults.append(f"{spares[0][0]}/{spares[0][1]} has no via to M2 on its pin")
    return faults, checked, len(tie_nets)


# pin access

def access_faults(level, geometry):
    """Tied and open spare pins that do not leave through exactly one V1 via on their M1 shape, and
    open outputs without a routed net of their own."""
    ties = {name for name, part in level.parts.items() if part[0].startswith(TIES)}
    bottom, second, third = geometry["routing"][:3]
    dbu = level.dbu
    faults = []
    pins = []
    counts = {"pins": 0, "outputs": 0, "up": 0, "on M2": 0}
    for name, part in level.parts.items():
        if not name.startswith("spare_") or part[0].startswith(TIES) or spare_type(part[0]) is None:
            continue
        master, _, x, y, orient = part
        width, height = level.macros[master]["size"]
        for pin, direction in level.macros[master]["pins"].items():
            if direction not in ("INPUT", "OUTPUT") or (spare_type(master) == "flop" and pin in FLOP_FREE_PINS):
                continue
            net = level.net_of.get((name, pin))
            others = [] if net is None else [member for member in level.nets[net] if member != (name, pin)]
            if direction == "INPUT" and not any(instance in ties for instance, _ in others):
                continue
            # An output that drives anything is in use.
            if direction == "OUTPUT" and any(instance == "PIN" or level.direction(instance, other) != "OUTPUT"
                                             for instance, other in others):
                continue
            # The scan flop's D is drawn on M2 in the cell and has no via of its own.
            shapes = geometry["pins"].get(master, {}).get(pin, [])
            if any(layer != bottom for layer, _ in shapes):
                counts["on M2"] += 1
                continue
            counts["pins"] += 1
            if direction == "OUTPUT":
                counts["outputs"] += 1
                if net is None or others:
                    faults.append(f"{name}/{pin} open but not on a net of its own")
                    continue
            rects = [transform(rect, orient, x / dbu, y / dbu, width, height)
                     for layer, rect in shapes if layer == bottom]
            pins.append((name, pin, net, rects))

    via_shapes, routed_nets = net_wiring(level, geometry, {net for _, _, net, _ in pins})
    half = geometry["widths"].get(second, 0.0) / 2
    for name, pin, net, rects in pins:
        shapes, vias = routed_nets[net]
        if not shapes and not vias:
            faults.append(f"{name}/{pin} on net {net} with no routed wiring")
            continue
        on_pin = [(via, point) for via, point in vias
                  if bottom in via_shapes[via] and second in via_shapes[via]
                  and any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in rects)]
        if len(on_pin) != 1:
            faults.append(f"{name}/{pin} has {len(on_pin)} V1 vias of net {net} on its M1, not one")
            continue

        # M2 of the net leaving the via: a wire, or a V2 that the router stacked on the landing
        via, (px, py) = on_pin[0]
        landing = [(px + x0, py + y0, px + x1, py + y1) for x0, y0, x1, y1 in via_shapes[via][second]]
        wires = []
        for shape in shapes:
            if shape[0] == second and shape[1] == "wire":
                (x0, y0), (x1, y1) = shape[2], shape[3]
                wires.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        ups = [(point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)
               for other, point in vias if second in via_shapes[other] and third in via_shapes[other]
               for x0, y0, x1, y1 in via_shapes[other][second]]
        if any(touching(wire, rect) for wire in wires for rect in landing):
            continue
        if any(touching(up, rect) for up in ups for rect in landing):
            counts["up"] += 1
            continue
        faults.append(f"{name}/{pin} via at ({px:.3f}, {py:.3f}) has no M2 wire or V2 of net {net} on its landing")
    return faults, counts


# coverage

def grid(x0, y0, x1, y1):
    xs = numpy.arange(x0, x1 + 1e-9, STEP_UM)
    ys = numpy.arange(y0, y1 + 1e-9, STEP_UM)
    if xs[-1] < x1:
        xs = numpy.append(xs, x1)
    if ys[-1] < y1:
        ys = numpy.append(ys, y1)
    gx, gy = numpy.meshgrid(xs, ys)
    return numpy.column_stack([gx.ravel(), gy.ravel()])


def worst(points, places):
    """Farthest point from its nearest place, and that distance."""
    if not len(points):
        return None, 0.0
    if not places:
        return None, float("inf")
    places = numpy.array(places)
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = numpy.hypot(chunk[:, None, 0] - places[None, :, 0], chunk[:, None, 1] - places[None, :, 1])
        nearest[start:start + 20000] = distance.min(axis=1)
    index = int(nearest.argmax())
    return points[index], float(nearest[index])


def level_coverage(points, kinds, origin):
    """Per type: count, worst point relative to the die origin, and its distance."""
    result = {}
    for kind in TYPES:
        point, distance = worst(points, kinds[kind])
        where = None if point is None else (point[0] - origin[0], point[1] - origin[1])
        result[kind] = (len(kinds[kind]), where, distance)
    return result


def coverage(bank, top, macros):
    """Coverage of both levels as the spare rule measures it, and the figures of what is left out."""
    for level in (bank, top):
        if "core" not in level.head:
            raise CheckError(f"{level.head['design']} DEF has no rows to give its core")
    outside = {}

    # bank: every point of its core
    core = [value / bank.dbu for value in bank.head["core"]]
    die = [value / bank.dbu for value in bank.head["die"]]
    kinds, _ = bank.spares()
    bank_result = level_coverage(grid(*core), kinds, die[:2])
    outside["margin"] = core[0] - die[0]
    outside["margin_worst"] = max(worst(grid(*die), kinds[kind])[1] for kind in TYPES)

    # top: its core less the banks and the plain channels between them
    dbu = top.dbu
    core = [value / dbu for value in top.head["core"]]
    banks = [[value / dbu for value in box(part, macros, dbu)]
             for part in top.parts.values() if part[0] == bank.head["design"]]
    if not banks:
        raise CheckError(f"the top places no {bank.head['design']}")
    points = grid(*core)
    over_bank = numpy.zeros(len(points), bool)
    in_channel = numpy.zeros(len(points), bool)
    for x0, y0, x1, y1 in banks:
        over_bank |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    for west in banks:
        for east in banks:
            low, high = max(west[1], east[1]), min(west[3], east[3])
            if east[0] >= west[2] and high > low:
                in_channel |= ((points[:, 0] >= west[2]) & (points[:, 0] <= east[0])
                               & (points[:, 1] >= low) & (points[:, 1] <= high))
    kinds, _ = top.spares()
    origin = [value / dbu for value in top.head["die"][:2]]
    top_result = level_coverage(points[~over_bank & ~in_channel], kinds, origin)
    outside["banks"] = len(banks)
    outside["channel_points"] = int((in_channel & ~over_bank).sum())
    outside["channel_worst"] = max((worst(points[in_channel & ~over_bank], kinds[kind])[1] for kind in TYPES),
                                   default=0.0)
    return {"bank": bank_result, "top": top_result}, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true", help="judge the tie routing and the clock leaves")
    parser.add_argument("bank_def")
    parser.add_argument("top_def")
    arguments = parser.parse_args()

    macros = lef_macros(arguments.lef)
    bank = Level(arguments.bank_def, macros)
    top = Level(arguments.top_def, macros)
    misses = []

    # coverage by type
    result, outside = coverage(bank, top, macros)
    for name, figures in result.items():
        for kind, (count, where, distance) in figures.items():
            if where is None:
                print(f"{name:5s} {kind:6s} none placed")
                misses.append(f"{name} has no {kind}")
                continue
            print(f"{name:5s} {kind:6s} {count:4d} placed, worst point ({where[0]:7.2f}, {where[1]:7.2f}) "
                  f"at {distance:5.2f} um")
            if distance > RADIUS_UM:
                misses.append(f"{name} {kind} {distance:.1f} um")
    print(f"bank: margin of {outside['margin']:.2f} um around the core left out (no rows; "
          f"farthest {outside['margin_worst']:.1f} um)")
    print(f"top: {outside['banks']} banks, {outside['channel_points']} channel points left out (no rows; "
          f"farthest {outside['channel_worst']:.1f} um from a top spare)")

    # spare flops: ungated clock leaf, scan enable and chain
    flop_list = []
    for name, level in (("bank", bank), ("top", top)):
        _, flops = level.spares()
        level_faults, clocks, chained, chain_faults = flop_faults(level, flops, arguments.routed)
        flop_list += level_faults
        leaf = " leaf" if arguments.routed else ""
        plain = ", ".join(f"{count} on {clock}{leaf}" for clock, count in sorted(clocks.items())) or "none on a plain clock"
        print(f"{name:5s} {len(flops)} spare flops: {plain}, {len(level_faults)} faults; "
              f"{chained} flops in base chains")
        for fault in chain_faults[:4]:
            print(f"  {fault}")
    for fault in flop_list[:8]:
        print(f"  {fault}")

    # spare inputs tied, and cut above M1 in the routed databases
    geometry = lef_geometry(arguments.lef) if arguments.routed else None
    tie_list = []
    print(f"tie rule: {TIE_RULE}" if arguments.routed
          else "tie rule: routing not judged, the placed databases have none (only that every input is tied)")
    for name, level in (("bank", bank), ("top", top)):
        level_faults, checked, tie_nets = tie_faults(level, geometry, arguments.routed)
        tie_list += level_faults
        print(f"{name:5s} {checked} spare inputs on {tie_nets} tie nets (flop CLK, SE and SI are on the clock "
              f"and chain), {len(level_faults)} faults")
    for fault in tie_list[:8]:
        print(f"  {fault}")

    # tied and open spare pins on their own via and stub
    access_list = []
    if arguments.routed:
        print(f"access rule: {ACCESS_RULE}")
        for name, level in (("bank", bank), ("top", top)):
            level_faults, counts = access_faults(level, geometry)
            access_list += level_faults
            print(f"{name:5s} {counts['pins']} tied or open spare pins on M1 ({counts['outputs']} open outputs, "
                  f"{counts['up']} left by a V2 on the via), {counts['on M2']} on M2 in the cell, "
                  f"{len(level_faults)} faults")
        for fault in access_list[:8]:
            print(f"  {fault}")

    reasons = misses[:4]
    gated = sum("on a gated clock" in fault for fault in flop_list)
    outside = sum("outside a base chain" in fault for fault in flop_list)
    other = len(flop_list) - gated - outside
    if gated:
        reasons.append(f"{gated} spare flops on a gated clock")
    if outside:
        reasons.append(f"{outside} spare flops outside a base chain")
    if other:
        reasons.append(f"{other} other spare flop faults")
    on_m1 = sum(fault.startswith("tied on M1") or "no via to M2" in fault for fault in tie_list)
    if on_m1:
        reasons.append(f"{on_m1} spare ties not cut above M1")
    untied = sum("not tied" in fault for fault in tie_list)
    if untied:
        reasons.append(f"{untied} spare inputs not tied")
    if len(tie_list) > on_m1 + untied:
        reasons.append(f"{len(tie_list) - on_m1 - untied} tie nets not routed")
    if access_list:
        reasons.append(f"{len(access_list)} spare pins without their own via and stub")
    if reasons:
        print(f"check spares: FAIL ({', '.join(reasons)})")
        raise SystemExit(1)
    routing = ", ties cut above M1, every tied or open pin on its own via" if arguments.routed else ""
    print(f"check spares: pass (every type within {RADIUS_UM:.0f} um, spare flops on ungated clocks and in "
          f"base chains, every input tied{routing})")


if __name__ == "__main__":
    run("spares", main)
