#!/usr/bin/env python3
"""SLVT share of the cells of the bank, the top and the whole slice."""

import argparse

from layout import CheckError, census, run

LIMIT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("bank_def")
parser.add_argument("top_def")
arguments = parser.parse_args()


def share(slvt, cells):
    if cells == 0:
        raise CheckError("no cells to count")
    return 100.0 * slvt / cells


def main():
    bank = census(arguments.bank_def)
    top = census(arguments.top_def)
    banks = top["blocks"].get(bank["design"], 0)
    if banks == 0:
        raise CheckError(f"{arguments.top_def} places no {bank['design']}")

    # Taps hold no logic, so they are left out of the share; fill and decap too.
    rows = []
    for level, counts, copies in (("bank", bank, 1), ("top", top, 1)):
        cells = counts["cells"] - counts["taps"]
        rows.append((level, counts["slvt"] * copies, cells * copies))
    rows.append(("slice", banks * rows[0][1] + rows[1][1], banks * rows[0][2] + rows[1][2]))

    worst = None
    for level, slvt, cells in rows:
        figure = share(slvt, cells)
        print(f"{level:6s} {slvt:7d} SLVT of {cells:7d} cells  {figure:5.1f}%")
        if worst is None or figure > worst[1]:
            worst = (level, figure)
    print(f"slice = {banks} banks and the top; taps, fill and decap not counted; limit {LIMIT:.0f}%")
    if worst[1] > LIMIT:
        print(f"check slvt: FAIL ({worst[0]} at {worst[1]:.1f}%, over {LIMIT:.0f}%)")
        raise SystemExit(1)
    print(f"check slvt: pass (worst {worst[0]} {worst[1]:.1f}%)")


run("slvt", main)
