import collections
import os
import sys

import odb

LIMIT = 35.0  # percent of standard cells

if len(sys.argv) != 2:
    sys.exit("usage: openroad -no_init -exit -python scripts/check_slvt.py DATABASE")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"FAIL {sys.argv[1]} does not exist")
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if db is None:
    sys.exit(f"FAIL cannot read {sys.argv[1]}")

# physical-only cells (taps, fill) and macros are not counted
flavours = collections.Counter()
for inst in db.getChip().getBlock().getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    flavour = master.getName().rpartition("_")[2]
    if flavour not in ("L", "R", "SL"):
        sys.exit(f"FAIL {master.getName()} has no threshold flavour in its name")
    flavours[flavour] += 1
total = sum(flavours.values())
if total == 0:
    sys.exit("FAIL no standard cells found")
for flavour, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
    print(f"{label}: {flavours[flavour]} cells, {100 * flavours[flavour] / total:.1f}%")
share = 100 * flavours["SL"] / total
if share > LIMIT:
    sys.exit(f"FAIL SLVT is {share:.1f}% of {total} cells, over {LIMIT:g}%")
print(f"check-slvt: pass ({share:.1f}% SLVT of {total} cells)")
