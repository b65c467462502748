#!/usr/bin/env python3
"""usage: check_nested_macros_drc.py REPORT_JSON VIOLATIONS TOP_DEF PARTITION_DEF PARTITION_LEF MACRO_LEF...

Fails on any marker of a failing rule outside the pin extent, on the rule's layer, of every memory
macro inside the partitions, placed at the top.
"""

import json
import re
import sys

TOLERANCE = 0.001


def fail(message):
    print(f"nested macro drc: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    """{macro: (width, height, {layer: [boxes]})} of the pins of every macro in a LEF."""
    macros = {}
    macro = pin = layer = None
    definitions = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = words[0] != "END"
            elif definitions:
                continue
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = [None, None, {}]
            elif macro and words[0] == "SIZE":
                macros[macro][0], macros[macro][1] = float(words[1]), float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and layer and words[0] == "RECT":
                try:
                    box = [float(value) for value in words[1:5]]
                except ValueError:
                    fail(f"{path}:{number}: unread RECT line")
                macros[macro][2].setdefault(layer, []).append(box)
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = layer = None
    for name, (width, height, _) in macros.items():
        if width is None:
            fail(f"{path}: macro {name} has no SIZE")
    return macros


def read_components(path, masters):
    """[(instance, master, x, y, orientation)] in um for the given masters, and the DEF's units."""
    units = None
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in masters:
                found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None:
        fail(f"{path}: no UNITS line")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in found]


def place(box, width, height, x, y, orientation):
    """A box of a master placed at (x, y) with a DEF orientation, as the placed bounding box."""
    def point(px, py):
        table = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
        if orientation not in table:
            fail(f"unknown orientation {orientation}")
        qx, qy = table[orientation]
        return qx + x, qy + y
    corners = [point(box[0], box[1]), point(box[2], box[3])]
    return [min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners), max(c[1] for c in corners)]


def main():
    if len(sys.argv) < 7:
        fail(__doc__.strip().splitlines()[0])
    report_path, violations_path, top_def, partition_def, partition_lef = sys.argv[1:6]
    macro_lefs = sys.argv[6:]

    # failing rules of the top's drc
    with open(report_path) as report_file:
        report = json.load(report_file)
    checks = report["checks"]
    drc = checks.get("drc") if isinstance(checks, dict) else next((c for c in checks if c.get("name") == "drc"), None)
    if drc is None:
        fail(f"{report_path} has no drc check")
    if not any(item["name"] == "deck" and item["status"] == "pass" for item in drc["items"]):
        fail("the deck did not run")
    rules = {item["name"][len("rule/"):] for item in drc["items"] if item["name"].startswith("rule/") and item["status"] != "pass"}

    # nested macros' pin extents at the top, by layer
    macros = {}
    for path in macro_lefs:
        macros.update(read_lef(path))
    partition = read_lef(partition_lef)
    if "ime_channel" not in partition:
        fail(f"{partition_lef} has no ime_channel")
    channel_width, channel_height, _ = partition["ime_channel"]
    inner = read_components(partition_def, set(macros))
    outer = read_components(top_def, {"ime_channel"})
    if len(inner) != 4 or len(outer) != 8:
        fail(f"expected 4 macros in a partition and 8 partitions, found {len(inner)} and {len(outer)}")
    extents = []
    for _, _, px, py, porient in outer:
        for _, master, mx, my, morient in inner:
            width, height, pins = macros[master]
            for layer, boxes in pins.items():
                placed = [place(place(box, width, height, mx, my, morient), channel_width, channel_height, px, py, porient)
                          for box in boxes]
                extents.append((layer, [min(b[0] for b in placed), min(b[1] for b in placed),
                                        max(b[2] for b in placed), max(b[3] for b in placed)]))

    # markers of the failing rules
    inside = outside = 0
    first = None
    with open(violations_path) as violations:
        for number, line in enumerate(violations, 1):
            words = line.split()
            if len(words) != 5:
                fail(f"{violations_path}:{number}: unread line")
            rule = words[0]
            if rule not in rules:
                continue
            box = [float(value) for value in words[1:]]
            if any(rule.startswith(layer + ".") and
                   box[0] >= extent[0] - TOLERANCE and box[1] >= extent[1] - TOLERANCE and
                   box[2] <= extent[2] + TOLERANCE and box[3] <= extent[3] + TOLERANCE
                   for layer, extent in extents):
                inside += 1
            else:
                outside += 1
                first = first or line.strip()
    print(f"failing rules: {' '.join(sorted(rules)) or 'none'}")
    print(f"markers within a nested memory macro's pins on their layer: {inside}")
    print(f"markers elsewhere: {outside}")
    if outside:
        fail(f"{outside} markers lie outside the nested macros' pins, first: {first}")
    print("nested macro drc: PASS")


main()
