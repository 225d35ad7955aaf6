import re
import sys

import odb

# SPECIFICATION
SLVT_MAX_PCT = 32.0

PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def shares(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY or master.getName().startswith(("FILLER", "TAPCELL")):
            continue
        match = FLAVOUR.search(master.getName())
        if match:
            counts[match.group(1)] += 1
    return counts


# Arguments are LEVEL=DATABASE pairs.
failed = 0
if len(sys.argv) < 2:
    print("FAIL  no database given")
    sys.exit(1)
for argument in sys.argv[1:]:
    level, _, path = argument.partition("=")
    try:
        counts = shares(path)
    except Exception as error:
        print(f"FAIL  {level}: cannot read {path} ({error})")
        failed += 1
        continue
    total = sum(counts.values())
    if not total:
        print(f"FAIL  {level}: no standard cells in {path}")
        failed += 1
        continue
    share = 100.0 * counts["SL"] / total
    passed = share <= SLVT_MAX_PCT
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {level} SLVT share: {share:.1f}% ({counts['SL']} of {total} cells; "
          f"LVT {counts['L']}, RVT {counts['R']}; limit {SLVT_MAX_PCT:.0f}%)")
sys.exit(1 if failed else 0)
