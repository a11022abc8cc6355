#!/usr/bin/env python3
# =============================================================================
# slvt_share.py
# SLVT share of standard cells in a netlist or database
# =============================================================================

import argparse
import re
import sys
from collections import Counter

from audit_cells import AuditError, read_instances

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed a share of the standard cells.")
    parser.add_argument("--max-pct", type=float, default=32.0)
    parser.add_argument("designs", nargs="+", help=".v, .def or .odb files")
    args = parser.parse_args()

    failed = False
    for path in args.designs:
        try:
            instances = read_instances(path)
        except AuditError as error:
            print(f"slvt_share: FAIL {error}")
            sys.exit(1)

        # Taps, fillers, decaps and macros are not counted.
        flavours = Counter()
        for _, master in instances:
            match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
            if match and not PHYSICAL.match(master):
                flavours[match.group(1)] += 1
        total = sum(flavours.values())
        if total == 0:
            print(f"slvt_share: FAIL {path}: no standard cells found")
            sys.exit(1)

        share = 100.0 * flavours["SL"] / total
        verdict = "PASS" if share <= args.max_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"slvt_share: {verdict} {path}: SLVT {flavours['SL']} of {total} cells = {share:.1f}% "
              f"(limit {args.max_pct:g}%), LVT {flavours['L']}, RVT {flavours['R']}, SRAM {flavours['SRAM']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
