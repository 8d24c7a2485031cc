#!/usr/bin/env python3
"""Spare coverage of the slice by type, and the spare flops' clocks and chains."""

import argparse

import numpy

from layout import CheckError, box, components, header, lef_macros, nets, run

RADIUS_UM = 20.0
STEP_UM = 1.0
TYPES = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22", "mux": "AO22", "buf": "BUF", "flop": "SDFH"}
PASSING = ("BUF", "HB", "INV", "CKINV")
CLOCKS = ("clk_core", "clk_ring")

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("bank_def")
parser.add_argument("top_def")
arguments = parser.parse_args()


def spare_type(master):
    # AOI22 comes before AO22 in TYPES, so the mux never takes an AOI22.
    for kind, prefix in TYPES.items():
        if master.startswith(prefix):
            return kind
    return None


class Level:
    def __init__(self, path, macros):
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


def flop_faults(level, flops):
    faults = []
    clocks = {}
    for flop in flops:
        clock, error = level.source(flop, "CLK")
        if error:
            faults.append(f"{flop} clock: {error}")
        elif clock[0] == "port" and clock[1] in CLOCKS:
            clocks[clock[1]] = clocks.get(clock[1], 0) + 1
        elif clock[0] == "cell" and clock[2].startswith("ICG"):
            faults.append(f"{flop} on a gated clock ({clock[1]})")
        else:
            faults.append(f"{flop} clock from {clock[1:]}")

        enable, error = level.source(flop, "SE")
        if error or enable != ("port", "scan_en"):
            faults.append(f"{flop} SE not on scan_en")
        scan_input, error = level.source(flop, "SI")
        if error or not (scan_input[0] == "port" and scan_input[1].startswith("scan_in")
                         or scan_input[0] == "cell" and scan_input[2].startswith("SDFH") and scan_input[3] == "QN"):
            faults.append(f"{flop} SI not fed by a chain")
        following = level.loads(flop, "QN")
        if not any(load[0] == "port" and load[1].startswith("scan_out")
                   or load[0] == "cell" and load[2].startswith("SDFH") and load[3] == "SI" for load in following):
            faults.append(f"{flop} QN feeds no chain")
    return faults, clocks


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


def report(level_name, points, kinds, origin):
    misses = []
    for kind in TYPES:
        point, distance = worst(points, kinds[kind])
        if point is None:
            print(f"{level_name:5s} {kind:6s} none placed")
            misses.append(f"{level_name} has no {kind}")
            continue
        print(f"{level_name:5s} {kind:6s} {len(kinds[kind]):4d} placed, worst point "
              f"({point[0] - origin[0]:7.2f}, {point[1] - origin[1]:7.2f}) at {distance:5.2f} um")
        if distance > RADIUS_UM:
            misses.append(f"{level_name} {kind} {distance:.1f} um")
    return misses


def main():
    macros = lef_macros(arguments.lef)
    bank = Level(arguments.bank_def, macros)
    top = Level(arguments.top_def, macros)
    misses = []

    for level in (bank, top):
        if "core" not in level.head:
            raise CheckError(f"{level.head['design']} DEF has no rows to give its core")

    # bank: every point of its core
    core = [value / bank.dbu for value in bank.head["core"]]
    die = [value / bank.dbu for value in bank.head["die"]]
    kinds, bank_flops = bank.spares()
    misses += report("bank", grid(*core), kinds, die[:2])
    margin = max(worst(grid(*die), kinds[kind])[1] for kind in TYPES)
    print(f"bank: margin of {core[0] - die[0]:.2f} um around the core left out (no rows; farthest {margin:.1f} um)")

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
    kinds, top_flops = top.spares()
    origin = [value / dbu for value in top.head["die"][:2]]
    misses += report("top", points[~over_bank & ~in_channel], kinds, origin)
    channel_worst = max((worst(points[in_channel & ~over_bank], kinds[kind])[1] for kind in TYPES), default=0.0)
    print(f"top: {len(banks)} banks, {int(in_channel.sum())} channel points left out (no rows; "
          f"farthest {channel_worst:.1f} um from a top spare)")

    # spare flops: ungated clock leaf, scan enable and chain
    faults = []
    for name, level, flops in (("bank", bank, bank_flops), ("top", top, top_flops)):
        level_faults, clocks = flop_faults(level, flops)
        faults += level_faults
        plain = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())) or "none on a plain clock"
        print(f"{name:5s} {len(flops)} spare flops: {plain}, {len(level_faults)} faults")
    for fault in faults[:8]:
        print(f"  {fault}")

    if misses or faults:
        reasons = misses[:4] + ([f"{len(faults)} spare flop faults"] if faults else [])
        print(f"check spares: FAIL ({', '.join(reasons)})")
        raise SystemExit(1)
    print(f"check spares: pass (every type within {RADIUS_UM:.0f} um, spare flops on ungated clocks and in chains)")


run("spares", main)
