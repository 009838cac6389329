#!/usr/bin/env python3
"""SLVT share of the instances"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_data  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a DEF against a limit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-pct", type=float, default=35.0)
    parser.add_argument("--cells", default="*_ASAP7_75t_*", help="pattern of the kit's standard cells")
    parser.add_argument("--slvt", default="*_ASAP7_75t_SL", help="pattern of the SLVT cells")
    parser.add_argument("--physical", nargs="*", default=["FILLER*", "DECAP*", "TAPCELL*"],
                        help="patterns of cells with no logic, left out of the count")
    args = parser.parse_args()

    try:
        masters = layout_data.components(args.def_file)
    except layout_data.InputError as error:
        print(f"slvt: cannot read the input: {error}", file=sys.stderr)
        return 1
    print(f"slvt: {len(masters)} instances in {args.def_file}")

    # Count the logic cells by flavour
    cells = [master for master in masters.values() if fnmatch.fnmatch(master, args.cells)
             and not any(fnmatch.fnmatch(master, pattern) for pattern in args.physical)]
    if not cells:
        print(f"slvt: no instance of a cell matching {args.cells}", file=sys.stderr)
        return 1
    slvt = sum(1 for master in cells if fnmatch.fnmatch(master, args.slvt))
    share = 100.0 * slvt / len(cells)
    print(f"slvt: {len(masters) - len(cells)} macros and cells without logic left out")
    verdict = "met" if share <= args.max_pct else "missed"
    print(f"slvt: {slvt} of {len(cells)} cells are SLVT, {share:.1f}%, at most {args.max_pct:g}%: {verdict}")
    return 0 if verdict == "met" else 1


if __name__ == "__main__":
    sys.exit(main())
