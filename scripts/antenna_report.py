#!/usr/bin/env python3
"""Antenna ratios from the report of the kit's antenna deck, run with a diode or driver counted only from the metal that joins it."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's limits: cumulative metal over gate area 200 (Ant.b), cumulative via over gate area
# 20 (Ant.d). A metal ratio up to 220 may stand; every other finding fails.
METAL_LIMIT = 200.0
METAL_STANDING = 220.0
VIA_LIMIT = 20.0
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAYER_ORDER = list(METAL_RATIOS) + list(VIA_RATIOS)


def fail(text):
    print(f"ANTENNA FAIL: {text}")
    sys.exit(1)


def gate_place(polygon):
    points = [tuple(float(number) for number in point.split(",")) for point in polygon.split(";")]
    return (min(x for x, _ in points) + max(x for x, _ in points)) / 2, (min(y for _, y in points) + max(y for _, y in points)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("level")
    parser.add_argument("--log", help="the deck's log, which must show the run's end")
    args = parser.parse_args()

    if args.log:
        log = Path(args.log)
        if not log.is_file() or "Executing rule Ant.i" not in log.read_text(errors="replace"):
            fail(f"{args.log} does not show the deck's end")
    if not Path(args.report).is_file():
        fail(f"missing {args.report}")
    try:
        root = ElementTree.parse(args.report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{args.report} can't be read: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None:
        fail(f"{args.report} has no categories or items")

    # Findings of each gate, as (layer, kind, ratio)
    gates = {}
    other = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ("):
                polygon = text[len("polygon: ("):-1]
            else:
                fail(f"unparsed value in {category}: {text}")
        if polygon is None:
            fail(f"an item of {category} has no gate polygon")
        match = re.fullmatch(r"Ant\.([bd])_(\w+)", category)
        if not match or match.group(2) not in LAYER_ORDER:
            other.append((category, gate_place(polygon)))
            continue
        kind, layer = match.groups()
        name = (METAL_RATIOS if kind == "b" else VIA_RATIOS).get(layer)
        if name is None or name not in values:
            fail(f"an item of {category} has no value {name}")
        gates.setdefault(gate_place(polygon), []).append((layer, kind, values[name]))

    # Each gate by its worst ratio and the first layer over the limit
    summaries = {}
    for place, findings in gates.items():
        first = min(findings, key=lambda finding: LAYER_ORDER.index(finding[0]))[0]
        kinds = {finding[1] for finding in findings}
        summaries[place] = (first, kinds, max(finding[2] for finding in findings if finding[1] == "b") if "b" in kinds
                            else max(finding[2] for finding in findings))

    failed = []
    standing = []
    for place, (layer, kinds, ratio) in sorted(summaries.items(), key=lambda entry: -entry[1][2]):
        line = f"gate at ({place[0]:.1f}, {place[1]:.1f}) um: {ratio:.1f} from {layer} on"
        if kinds == {"b"} and ratio <= METAL_STANDING:
            standing.append(line)
        else:
            failed.append(line)
    for category, place in other:
        failed.append(f"{category} at ({place[0]:.1f}, {place[1]:.1f}) um")

    for line in standing:
        print(f"over {METAL_LIMIT:.0f}, within the {METAL_STANDING:.0f} that may stand: {line}")
    for line in failed:
        print(f"over the limit: {line}")
    worst = max((entry[2] for entry in summaries.values()), default=0.0)
    summary = (f"{args.level}: {len(gates)} gates over the metal or via limit, {len(failed)} over what may stand, "
               f"worst ratio {worst:.1f}")
    if failed:
        fail(summary)
    print(f"ANTENNA PASS {summary}")


if __name__ == "__main__":
    main()
