# Largest currents in the supply grid over the PHY, read from sign-off's static drop analysis.
# Sign-off writes each grid segment and via with its current (ir/NET.current.csv, in amperes) and does not judge
# current density. ASAP7's technology LEF gives no current limit either, so the figures are reported, not judged.
# The report fails when a file is missing, a line cannot be read, or no segment lies over the PHY.
import argparse
import csv
import sys
from pathlib import Path

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="the routed database, for the PHY's outline")
parser.add_argument("--ir", required=True, help="sign-off's ir folder, with VDD.current.csv and VSS.current.csv")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--instance", default="u_phy")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
phy = block.findInst(args.instance)
if phy is None:
    print(f"FAIL: no instance {args.instance} in {args.odb}")
    sys.exit(1)
box = phy.getBBox()
west, south, east, north = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
print(f"{args.instance} outline ({west:.3f}, {south:.3f}) to ({east:.3f}, {north:.3f}) um")

failed = False
for net in args.nets.split(","):
    path = Path(args.ir) / f"{net}.current.csv"
    if not path.is_file():
        print(f"FAIL: {net}: no file {path}")
        failed = True
        continue
    largest = {}
    segments = 0
    unread = False
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            print(f"FAIL: {net}: {path} has the header {header}, not {HEADER}")
            failed = True
            continue
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), float(current)
            except ValueError:
                print(f"FAIL: {net}: line {number} of {path} cannot be read: {','.join(row)}")
                failed = unread = True
                break
            segments += 1
            if min(x0, x1) < west or max(x0, x1) > east or min(y0, y1) < south or max(y0, y1) > north:
                continue
            key = layer0 if layer0 == layer1 else f"{layer0}-{layer1}"
            milliamps = abs(current) * 1000.0
            if key not in largest or milliamps > largest[key][0]:
                largest[key] = (milliamps, x0, y0, x1, y1)
    if unread:
        continue
    if segments == 0:
        print(f"FAIL: {net}: no segments in {path}")
        failed = True
        continue
    if not largest:
        print(f"FAIL: {net}: none of the {segments} segments in {path} lies over {args.instance}")
        failed = True
        continue
    print(f"{net}: {segments} segments and vias, {len(largest)} layers and via levels over {args.instance}")
    for key in sorted(largest, key=lambda name: (len(name), name)):
        milliamps, x0, y0, x1, y1 = largest[key]
        print(f"{net} largest over {args.instance}: {key} {milliamps:.2f} mA from ({x0}, {y0}) to ({x1}, {y1}) um")

print("no current limit: ASAP7's technology LEF gives none, and sign-off does not judge current density")
sys.exit(1 if failed else 0)
