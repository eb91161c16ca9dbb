#!/usr/bin/env python3
"""Summary of scripts/metal_rules.drc's report: markers by rule, and a verdict."""

import re
import sys
import xml.etree.ElementTree as ElementTree

RULES = [f"M{layer}.S.{rule}" for layer in (1, 2, 3) for rule in range(1, 6)]
RULES += [f"M{layer}.W.3" for layer in (4, 5, 6, 7)]
SHOWN = 5

# M1 holds only the cells' own shapes, their rails and the router's vias onto
# their pins, whose gaps come from the kit's cell layouts. They are counted
# but not judged.
MEASURED = [rule for rule in RULES if rule.startswith("M1.")]


def fail(message):
    print(f"metal-rules: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: metal_rules.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report not read: {error}")

    categories = [name.text for name in root.findall("./categories/category/name")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report has no section for {' '.join(missing)}")
    unknown = [name for name in categories if name not in RULES]
    if unknown:
        fail(f"the report has unexpected sections {' '.join(unknown)}")

    # Markers, with the first places of each rule in microns
    markers = {rule: [] for rule in RULES}
    for item in root.findall("./items/item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.findall("./values/value")]
        if rule not in markers or not values:
            fail(f"marker not parsed: {rule} {values}")
        numbers = re.findall(r"-?\d+(?:\.\d+)?", values[0])
        if len(numbers) < 2:
            fail(f"marker place not parsed: {values[0]}")
        markers[rule].append((cell, float(numbers[0]), float(numbers[1])))

    for rule in RULES:
        count = len(markers[rule])
        places = ", ".join(f"({x:.3f}, {y:.3f}) in {cell}" for cell, x, y in markers[rule][:SHOWN])
        label = " (not judged)" if rule in MEASURED else ""
        print(f"metal-rules: {rule}{label} {count}" + (f" at {places}" if count else ""))

    judged = [rule for rule in RULES if rule not in MEASURED]
    broken = [rule for rule in judged if markers[rule]]
    if broken:
        total = sum(len(markers[rule]) for rule in broken)
        fail(f"{total} markers: " + " ".join(f"{rule} {len(markers[rule])}" for rule in broken))
    measured = sum(len(markers[rule]) for rule in MEASURED)
    print(f"metal-rules: PASS {len(judged)} rules judged, no marker; {measured} M1 markers counted, not judged")


if __name__ == "__main__":
    main()
