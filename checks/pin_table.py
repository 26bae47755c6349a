#!/usr/bin/env python3
# ==============================================================================
#  pin_table.py                    outline and pin table of a block's DEF
# ==============================================================================

"""Writes the outline and every pin of a DEF (name, direction, use, and each
shape's layer, rectangle and placement, in the DEF's own order) as CSV, or
compares a DEF with a committed table and fails on any difference."""

import argparse
import csv
import io
import re
import sys

FIELDS = ["index", "pin", "direction", "use", "layer", "rect", "placement"]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot run: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        sys.exit(f"FAIL  cannot run: {path} lacks UNITS, DIEAREA or PINS")
    rows = [["outline", "units", units.group(1), "", "", die.group(1).strip(), ""]]
    statements = [item.strip() for item in pins.group(2).split(";") if item.strip()]
    if len(statements) != int(pins.group(1)):
        sys.exit(f"FAIL  cannot run: {path} declares {pins.group(1)} pins and holds {len(statements)}")
    for index, statement in enumerate(statements):
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            sys.exit(f"FAIL  cannot run: unread pin statement in {path}: {statement[:80]}")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        placement = re.search(r"\+ (PLACED|FIXED|COVER) (\( [-\d]+ [-\d]+ \) \S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) (\( [-\d]+ [-\d]+ \) \( [-\d]+ [-\d]+ \))", statement)
        if not shapes:
            sys.exit(f"FAIL  cannot run: pin {name.group(1)} has no shape in {path}")
        for layer, rect in shapes:
            rows.append([str(index), name.group(1), direction.group(1) if direction else "",
                         use.group(1) if use else "", layer, rect,
                         " ".join(placement.groups()) if placement else ""])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--write", help="write the table to this CSV file")
    parser.add_argument("--against", help="compare with this committed CSV table")
    args = parser.parse_args()
    rows = read_def(args.def_file)

    if args.write:
        with open(args.write, "w", newline="") as stream:
            stream.write(f"# Outline and pins of {args.def_file}, written by checks/pin_table.py\n")
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(FIELDS)
            writer.writerows(rows)
        print(f"{len(rows) - 1} pin shapes written to {args.write}")
        return
    if not args.against:
        sys.exit("FAIL  cannot run: give --write or --against")

    try:
        lines = [line for line in open(args.against) if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"FAIL  cannot run: {error}")
    table = list(csv.reader(io.StringIO("".join(lines))))
    if not table or table[0] != FIELDS:
        sys.exit(f"FAIL  cannot run: {args.against} is not a pin table")
    table = table[1:]
    differences = []
    for number in range(max(len(rows), len(table))):
        have = rows[number] if number < len(rows) else None
        want = table[number] if number < len(table) else None
        if have != want:
            differences.append((want, have))
    pins = len({row[1] for row in table[1:]})
    print(f"FIGURE pin_table_differences {len(differences)}")
    for want, have in differences[:10]:
        print(f"  table  {','.join(want) if want else '(none)'}")
        print(f"  layout {','.join(have) if have else '(none)'}")
    if differences:
        print(f"FAIL  {len(differences)} rows of the outline and pins differ from {args.against}")
        sys.exit(1)
    print(f"PASS  outline and {pins} pins, their shapes, positions, layers and order equal {args.against}")


if __name__ == "__main__":
    main()
