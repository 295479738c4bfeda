#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed database, against the specification's limit.

  check_vt_share.py [DATABASE.odb] [--limit 32]
Counts every standard cell by its threshold suffix (_R, _L, _SL), leaving out taps,
fill and decap, and fails when the SLVT share is over the limit or nothing was counted.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

DEFAULT = "build/flow/results/asap7/northing_ecc/base/3_place.odb"

COUNT = r'''
read_db {DATABASE}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  puts "CELL [$master getName]"
}
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?", default=DEFAULT)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        sys.exit(f"check_vt_share: no database {args.database}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(COUNT.replace("{DATABASE}", os.path.abspath(args.database)))
    done = subprocess.run(["openroad", "-no_init", "-exit", handle.name], capture_output=True, text=True)
    os.unlink(handle.name)
    if done.returncode:
        sys.exit(f"check_vt_share: openroad failed\n{done.stdout[-1500:]}{done.stderr[-1500:]}")
    counts = {"R": 0, "L": 0, "SL": 0}
    for line in done.stdout.splitlines():
        if not line.startswith("CELL "):
            continue
        name = line.split()[1]
        if re.match(r"(TAPCELL|FILLER|DECAP)", name):
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if not flavour:
            sys.exit(f"check_vt_share: no threshold in cell name {name}")
        counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("check_vt_share: no standard cell counted")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%), limit {args.limit:.1f}%")
    if share > args.limit:
        print(f"MISS SLVT share {share:.1f}% is over {args.limit:.1f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
