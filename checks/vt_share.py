# Threshold voltage share

import argparse
import re
import sys
from collections import Counter

import odb

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("databases", nargs="*", help="a database of each level")
parser.add_argument("--def", dest="def_file", help="DEF in place of a database")
parser.add_argument("--lef", action="append", default=[], help="LEF read before the DEF, technology first")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
args = parser.parse_args()
if not args.databases and not args.def_file:
    parser.error("give a database or a DEF")


def read_block(source):
    db = odb.dbDatabase.create()
    if source.endswith(".odb"):
        odb.read_db(db, source)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        if db.getTech() is None or not list(db.getLibs()):
            raise RuntimeError(f"no technology or cells in {args.lef}")
        if odb.read_def(db.getTech(), source) is None:
            raise RuntimeError(f"cannot read {source}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no block in {source}")
    return chip.getBlock()


failures = 0
for source in args.databases + ([args.def_file] if args.def_file else []):
    print(f"vt: reading {source}", flush=True)
    try:
        block = read_block(source)
    except Exception as error:
        print(f"vt: FAIL {source}: {error}")
        failures += 1
        continue

    # Count logic cells by flavour
    counts = Counter()
    skipped = Counter()
    unknown = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            skipped["macro"] += 1
        elif PHYSICAL.match(name):
            skipped["tap, fill, decap"] += 1
        else:
            match = re.search(r"_(SL|L|R)$", name)
            if match:
                counts[FLAVOURS[match.group(1)]] += 1
            else:
                unknown[name] += 1

    total = sum(counts.values())
    if unknown:
        print(f"vt: FAIL {block.getName()}: cells of no known flavour: {dict(unknown)}")
        failures += 1
        continue
    if total == 0:
        print(f"vt: FAIL {block.getName()}: no logic cells")
        failures += 1
        continue

    # Print the shares
    print(f"vt: {block.getName()}, left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"{flavour:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>7.1f}%")
    print(f"{'all':<8} {total:>8}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt: {verdict} {block.getName()}: SLVT {share:.1f}% of {total} cells, limit {args.limit:g}%")
    failures += verdict == "FAIL"

sys.exit(1 if failures else 0)
