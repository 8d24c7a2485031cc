#!/usr/bin/env python3
"""Placed and routed cell counts of the slice, and its SRAM count."""

import argparse
import re

from layout import STANDARD_CELL, CheckError, components, header, lef_macros, run

TARGET = 105000
BANKS = 4
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--package", required=True, help="RTL package that sets WAYS")
parser.add_argument("--placed", nargs=2, required=True, metavar=("BANK_DEF", "TOP_DEF"))
parser.add_argument("--routed", nargs=2, metavar=("BANK_DEF", "TOP_DEF"))
arguments = parser.parse_args()


def ways(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    found = re.findall(r"localparam\s+int\s+WAYS\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise CheckError(f"{path} sets WAYS {len(found)} times")
    return int(found[0])


def physical_only(master, macros):
    """A cell with no logic function: a tap, end cap, fill or decap, or no output at all."""
    macro = macros[master]
    if macro["class"] and macro["class"].startswith(PHYSICAL_CLASSES):
        return True
    return "OUTPUT" not in macro["pins"].values()


def count(path, macros, bank_design=None):
    design = header(path)["design"]
    result = {"design": design, "cells": 0, "physical": 0, "srams": 0, "banks": 0}
    for name, (master, status, *_) in components(path).items():
        if bank_design is not None and master == bank_design:
            result["banks"] += 1
            continue
        if master not in macros:
            raise CheckError(f"{path}: no LEF for {master} ({name})")
        if status == "UNPLACED":
            raise CheckError(f"{path}: {name} is not placed")
        if macros[master]["class"] and macros[master]["class"].startswith("BLOCK"):
            result["srams"] += 1
        elif not STANDARD_CELL.search(master):
            raise CheckError(f"{path}: {master} is neither a standard cell nor a macro")
        elif physical_only(master, macros):
            result["physical"] += 1
        else:
            result["cells"] += 1
    if result["cells"] == 0:
        raise CheckError(f"{path}: no standard cells with a logic function")
    return result


def level_pair(paths, macros):
    bank = count(paths[0], macros)
    top = count(paths[1], macros, bank["design"])
    if top["banks"] == 0:
        raise CheckError(f"{paths[1]} places no {bank['design']}")
    return bank, top


def main():
    macros = lef_macros(arguments.lef)
    way_count = ways(arguments.package)
    placed = level_pair(arguments.placed, macros)
    routed = level_pair(arguments.routed, macros) if arguments.routed else None

    print("placed count: standard cells with a logic function at the end of placement (logic, scan flops,")
    print("  clock gates, spares, tie cells, placement repair); routed count: the same in the routed database,")
    print("  clock tree and hold cells included; physical-only cells (taps, end caps, fill, decap, cells")
    print("  without an output) are counted beside each and never in it")
    print(f"{'level':22s} {'placed':>8s} {'physical':>9s} {'routed':>8s} {'physical':>9s} {'SRAMs':>6s}")
    for label, index in (("sf_bank", 0), ("sf_slice own", 1)):
        place = placed[index]
        route = routed[index] if routed else None
        print(f"{label:22s} {place['cells']:8,d} {place['physical']:9,d} "
              + (f"{route['cells']:8,d} {route['physical']:9,d}" if route else f"{'-':>8s} {'-':>9s}")
              + f" {place['srams']:6d}")

    banks = placed[1]["banks"]

    def slice_total(pair, key):
        return banks * pair[0][key] + pair[1][key]

    srams = slice_total(placed, "srams")
    total = slice_total(placed, "cells")
    label = f"slice ({banks} x bank + own)"
    print(f"{label:22s} {total:8,d} {slice_total(placed, 'physical'):9,d} "
          + (f"{slice_total(routed, 'cells'):8,d} {slice_total(routed, 'physical'):9,d}" if routed
             else f"{'-':>8s} {'-':>9s}")
          + f" {srams:6d}")
    if routed is None:
        print("routed count: not taken, no routed databases given (placed stage)")
    elif routed[1]["banks"] != banks:
        raise CheckError(f"the routed top places {routed[1]['banks']} banks, the placed top {banks}")

    # The sizing rule picks WAYS nearest the target and states no tolerance,
    # so the count is reported against it and not judged.
    deviation = 100.0 * (total - TARGET) / TARGET
    print(f"slice placed count {total:,d} against the target of about {TARGET:,d}: {deviation:+.1f}% "
          f"(reported, not judged)")
    expected = BANKS * way_count + 2
    print(f"SRAMs {srams} (WAYS {way_count}, {BANKS} x WAYS + 2 = {expected})")
    if srams != expected:
        print(f"check cells: FAIL ({srams} SRAMs placed, {BANKS} x WAYS + 2 = {expected})")
        raise SystemExit(1)
    print(f"check cells: pass ({total:,d} placed, {deviation:+.1f}% from {TARGET:,d}; {srams} SRAMs)")


run("cells", main)
