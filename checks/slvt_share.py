#!/usr/bin/env python3
import argparse
import sys

from layout import KIT_LEFS, PHYSICAL, Unreadable, Verdicts, lef_masters, read_def


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=0.35)
    args = parser.parse_args()

    result = Verdicts()
    try:
        masters = lef_masters(KIT_LEFS + args.lef)
        design = read_def(args.def_file)
    except Unreadable as problem:
        result.fail(str(problem))
        return 1
    unknown = sorted({c[1] for c in design["components"] if c[1] not in masters})
    if unknown or design["unplaced"]:
        result.fail(f"unknown masters {unknown[:5]} or unplaced components {design['unplaced'][:5]}")
        return 1

    # Logic cells only: taps, fill, decap and macros are left out.
    logic = [c for c in design["components"] if masters[c[1]][2] != "BLOCK" and not PHYSICAL.match(c[1])]
    slvt = [c for c in logic if c[1].endswith("_ASAP7_75t_SL")]
    if not logic:
        result.fail(f"no logic cells in {args.def_file}")
        return 1
    share = len(slvt) / len(logic)
    print(f"INFO slvt_cells {args.level} {len(slvt)} of {len(logic)} logic cells in {args.def_file}")
    result.figure(share <= args.limit, "slvt_share", args.level, f"{share:.4f}", args.limit)
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
