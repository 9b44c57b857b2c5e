import argparse
import sys

import odb

LIMIT_PCT = 32.0

parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a database")
parser.add_argument("odb")
parser.add_argument("--limit", type=float, default=LIMIT_PCT)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# COUNT
# Taps, fill and decap carry no logic, so they are left out of both counts.
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE":
        continue
    name = master.getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    flavour = name.rsplit("_", 1)[-1]
    counts[flavour] = counts.get(flavour, 0) + 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"vt_share: no standard cells in {args.odb}")
unknown = set(counts) - {"L", "SL", "R", "SRAM"}
if unknown:
    sys.exit(f"vt_share: cells of unknown flavour {sorted(unknown)} in {args.odb}")

share = 100.0 * counts.get("SL", 0) / total
for flavour in sorted(counts):
    print(f"{flavour:5s} {counts[flavour]:7d}")
print(f"SLVT share {share:.1f}% of {total} cells (limit {args.limit:.0f}%)")
if share > args.limit:
    sys.exit(f"vt_share: SLVT share {share:.1f}% is over {args.limit:.0f}%")
