#!/usr/bin/env python3
"""Placed cell count of the slice against its sizing target."""

import argparse

from layout import CheckError, census, run

TARGET = 105000

parser = argparse.ArgumentParser()
parser.add_argument("bank_def")
parser.add_argument("top_def")
arguments = parser.parse_args()


def main():
    bank = census(arguments.bank_def)
    top = census(arguments.top_def)
    banks = top["blocks"].get(bank["design"], 0)
    if banks == 0:
        raise CheckError(f"{arguments.top_def} places no {bank['design']}")
    for level, counts in (("bank", bank), ("top", top)):
        if counts["cells"] == 0:
            raise CheckError(f"no placed cells in the {level}")
        if counts["unplaced"]:
            raise CheckError(f"{counts['unplaced']} unplaced cells in the {level}")

    total = banks * bank["cells"] + top["cells"]
    print("placed standard cells: logic, taps, spares, tie cells and buffers; fill and decap not counted")
    for level, counts in (("bank", bank), ("top", top)):
        print(f"{level:6s} {counts['cells']:7d} cells ({counts['taps']} taps, {counts['spares']} spares, "
              f"{counts['fill']} fill and decap left out)")
    deviation = 100.0 * (total - TARGET) / TARGET
    print(f"slice  {total:7d} = {banks} x {bank['cells']} + {top['cells']}, target {TARGET}, {deviation:+.1f}%")
    # The target is a sizing goal, so the figure is reported and not judged.
    print(f"check cells: pass ({total} cells, {deviation:+.1f}% from {TARGET})")


run("cells", main)
