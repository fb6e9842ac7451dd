#!/usr/bin/env python3
# Die outline and pin shapes of a layout

import argparse
import sys

import odb


def fail(message):
    print(f"pin_table: error: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--output", help="write the table here")
parser.add_argument("--against", help="compare with this table and fail on any difference")
arguments = parser.parse_args()
if not arguments.output and not arguments.against:
    fail("give --output or --against")

# Read the layout
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{arguments.odb} holds no block")

# List the outline, then every pin shape in database units
die = block.getDieArea()
rows = [f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}"]
for term in block.getBTerms():
    pins = term.getBPins()
    if not pins:
        fail(f"pin {term.getName()} has no shape")
    for pin in pins:
        for box in pin.getBoxes():
            rows.append(f"pin {term.getName()} {term.getIoType()} {box.getTechLayer().getName()} "
                        f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
rows = [rows[0]] + sorted(rows[1:])
print(f"pin_table: {len(rows) - 1} pin shapes in {arguments.odb}", flush=True)

# Write the table
if arguments.output:
    with open(arguments.output, "w") as table:
        table.write("# Outline and pin shapes, written by scripts/pin_table.py\n")
        table.write("\n".join(rows) + "\n")
    print(f"pin_table: wrote {arguments.output}", flush=True)

# Compare with a table
if arguments.against:
    with open(arguments.against) as table:
        expected = [line.strip() for line in table if line.strip() and not line.startswith("#")]
    if not expected or not expected[0].startswith("die "):
        fail(f"{arguments.against} has no outline line")
    missing = sorted(set(expected) - set(rows))
    extra = sorted(set(rows) - set(expected))
    for line in missing[:10]:
        print(f"pin_table: only in {arguments.against}: {line}", flush=True)
    for line in extra[:10]:
        print(f"pin_table: only in {arguments.odb}: {line}", flush=True)
    if missing or extra:
        fail(f"{len(missing)} lines differ from {arguments.against}, {len(extra)} from the layout")
    print(f"pin_table: outline and all {len(rows) - 1} pin shapes equal {arguments.against}", flush=True)
