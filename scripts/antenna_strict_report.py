# Report of the stricter antenna reading
#
# python3 scripts/antenna_strict_report.py REPORT.lyrdb [TOLERANCE]
#
# Reads the marker database that the stricter copy of the kit's antenna deck
# writes (scripts/antenna_strict.sh). Each marker of a cumulative metal rule
# (Ant.b_LAYER) is a gate with its ratios; its figure is the cumulative ratio
# up to LAYER. Gates over the kit's limit of 200 are listed, and the check
# fails on any gate over TOLERANCE (220, the reading's tolerance), on a marker
# of any other antenna rule, on a marker whose figure it cannot read, and on a
# file that is not a finished marker database.

import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def report(text):
    print(f"antenna_strict: {text}", flush=True)


def fail(text):
    report(f"FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: antenna_strict_report.py REPORT.lyrdb [TOLERANCE]")
    path = sys.argv[1]
    tolerance = float(sys.argv[2]) if len(sys.argv) == 3 else 220.0
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = [node.findtext("name") for node in root.iter("category")]
    metal_rules = [name for name in categories if name and name.startswith("Ant.b_")]
    if len(metal_rules) != len(CUMULATIVE):
        fail(f"{path} has {len(metal_rules)} cumulative metal rules, expected {len(CUMULATIVE)}: "
             "the deck did not run to its end")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no item list")

    # Worst figure of each gate, by its polygon
    gates = {}
    others = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((text for text in values if text.startswith("polygon:")), None)
        figures = {}
        for text in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                figures[match.group(1)] = float(match.group(2))
        layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if layer is None:
            others.append((category, polygon))
            continue
        name = CUMULATIVE.get(layer)
        if polygon is None or name not in figures:
            fail(f"cannot read the figure of a {category} marker: {values[:2]}")
        ratio = figures[name]
        if polygon not in gates or ratio > gates[polygon][0]:
            gates[polygon] = (ratio, layer)

    over = sorted(((ratio, layer, polygon) for polygon, (ratio, layer) in gates.items() if ratio > LIMIT),
                  reverse=True)
    beyond = [entry for entry in over if entry[0] > tolerance]
    for ratio, layer, polygon in over:
        box = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon)
        x = min(float(point[0]) for point in box)
        y = min(float(point[1]) for point in box)
        report(f"gate at ({x:.2f} {y:.2f}) ratio {ratio:.2f} up to {layer}"
               f"{' over the tolerance' if ratio > tolerance else ''}")
    for category, polygon in others:
        report(f"{category} marker at {polygon}")
    worst = f"{over[0][0]:.2f}" if over else "none"
    report(f"{len(gates)} gates marked, {len(over)} over {LIMIT:.0f} (worst {worst}), "
           f"{len(beyond)} over the tolerance of {tolerance:.0f}, {len(others)} markers of other rules")
    if beyond or others:
        fail(f"{len(beyond)} gates over {tolerance:.0f} and {len(others)} markers of other rules")
    report("PASS every gate within the tolerance")


main()
