# Patch and rule counts of the stored wires

import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
args = parser.parse_args()

# Read the database
tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
if block is None:
    print(f"wire_marks: FAIL no block in {args.db}")
    sys.exit(1)

# Decode every signal and clock wire
patches = 0
rules = 0
wired = 0
ruled_nets = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    wired += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation == odb.dbWireDecoder.RECT:
            patches += 1
        elif operation == odb.dbWireDecoder.RULE:
            rules += 1
        operation = decoder.next()
    if net.getNonDefaultRule() is not None:
        ruled_nets += 1

print(f"wire_marks: {wired} wired nets, {patches} patches, {rules} rule marks, "
      f"{ruled_nets} nets with a non-default rule")
