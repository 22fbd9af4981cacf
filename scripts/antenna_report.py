#!/usr/bin/env python3
"""Judge the findings of the stricter antenna deck.

usage: antenna_report.py REPORT.lyrdb LIMIT

A finding of a ratio rule (Ant.b to Ant.f) stands if its largest ratio is at
most LIMIT. Every other finding fails.
"""
import re
import sys
import xml.etree.ElementTree as tree


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        raise SystemExit(f"antenna_report: FAIL, can't read {path}: {error}")
    items = root.find("items")
    if items is None:
        raise SystemExit(f"antenna_report: FAIL, {path} has no items section")
    standing, failing = [], []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        ratios, where = [], ""
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                where = text.split(":", 1)[1].strip()
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match and (match.group(1).startswith("sum_") or match.group(1).endswith("_ratio")):
                ratios.append(float(match.group(2)))
        worst = max(ratios) if ratios else None
        line = f"{category} at {where}: ratio {worst if worst is None else round(worst, 1)}"
        if re.match(r"Ant\.[b-f]_", category) and worst is not None and worst <= limit:
            standing.append(line)
        else:
            failing.append(line)
    for line in standing:
        print(f"antenna_report: stands (at most {limit:g}) {line}")
    for line in failing:
        print(f"antenna_report: finding {line}")
    if failing:
        print(f"antenna_report: FAIL, {len(failing)} findings over {limit:g} or outside the ratio rules")
        sys.exit(1)
    print(f"antenna_report: PASS, {len(standing)} findings, none over {limit:g}")


main()
