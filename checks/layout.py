"""DEF and LEF reading for the project's own layout checks."""

import re
import sys


class CheckError(Exception):
    pass


def fail(name, reason):
    print(f"check {name}: FAIL ({reason})")
    sys.exit(1)


def run(name, body):
    """Run a check body; anything that stops it is a failure, never a pass."""
    try:
        body()
    except SystemExit:
        raise
    except CheckError as error:
        fail(name, error)
    except Exception as error:  # a crash of the check itself
        fail(name, f"{type(error).__name__}: {error}")


def statements(path, sections):
    """Yield (section, text) for every statement of the named DEF sections."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    section = None
    text = []
    declared = {}
    seen = {}
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                for name in sections:
                    match = re.match(rf"^{name}\s+(\d+)\s*;$", stripped)
                    if match:
                        section = name
                        declared[name] = int(match.group(1))
                        seen[name] = 0
                continue
            if stripped == f"END {section}":
                if text:
                    raise CheckError(f"{path}:{number}: statement not closed before END {section}")
                section = None
                continue
            if not stripped:
                continue
            if not text and not stripped.startswith("-"):
                raise CheckError(f"{path}:{number}: unparsed line in {section}: {stripped[:60]}")
            text.append(stripped)
            if stripped.endswith(";"):
                seen[section] += 1
                yield section, " ".join(text)
                text = []
    if section is not None:
        raise CheckError(f"{path}: {section} section has no END")
    for name in sections:
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
        if seen[name] != declared[name]:
            raise CheckError(f"{path}: {name} declares {declared[name]} items, holds {seen[name]}")


def header(path):
    """Design name, units and die box of a DEF."""
    result = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("DESIGN "):
                result["design"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                result["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                result["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("ROW "):
                words = line.split()
                result.setdefault("rows", []).append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    for key in ("design", "dbu", "die"):
        if key not in result:
            raise CheckError(f"{path}: no {key.upper()} line before COMPONENTS")
    rows = result.get("rows")
    if rows:
        heights = sorted({y for _, y, _ in rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        result["core"] = (min(x for x, _, _ in rows), heights[0],
                          max(x + width for x, _, width in rows), heights[-1] + pitch)
    return result


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")


def components(path):
    """Every component: name -> (master, status, x, y, orient)."""
    result = {}
    for _, text in statements(path, ["COMPONENTS"]):
        match = COMPONENT.match(text)
        if not match:
            raise CheckError(f"{path}: unparsed component: {text[:60]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place and place.group(1) != "UNPLACED":
            result[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            result[name] = (master, "UNPLACED", None, None, None)
    return result


CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def nets(path):
    """Every signal net: name -> list of (instance or PIN, pin)."""
    result = {}
    for _, text in statements(path, ["NETS"]):
        body = text[2:].split(" + ", 1)[0].rstrip(" ;")
        name, _, rest = body.partition(" ")
        result[name] = CONNECTION.findall(rest)
    return result


def lef_macros(paths):
    """Size, class and pin directions of every macro in the LEFs."""
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        raise CheckError("no macros in the LEFs")
    return macros


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.startswith("TAPCELL")


def box(component, macros, dbu):
    """Bounding box in database units of a placed component."""
    master, _, x, y, orient = component
    if master not in macros or macros[master]["size"] is None:
        raise CheckError(f"no LEF size for {master}")
    width, height = (round(value * dbu) for value in macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def census(path):
    """Counts of a DEF's components by kind, and its design name."""
    design = header(path)["design"]
    counts = {"design": design, "cells": 0, "taps": 0, "fill": 0, "slvt": 0, "spares": 0,
              "unplaced": 0, "blocks": {}}
    for name, (master, status, *_) in components(path).items():
        match = STANDARD_CELL.search(master)
        if not match:
            counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
            continue
        if status == "UNPLACED":
            counts["unplaced"] += 1
            continue
        if is_filler(master):
            counts["fill"] += 1
            continue
        counts["cells"] += 1
        if is_tap(master):
            counts["taps"] += 1
        elif match.group(1) == "SL":
            counts["slvt"] += 1
        if name.startswith("spare_"):
            counts["spares"] += 1
    return counts
