#!/usr/bin/env python3
import argparse
import sys

from layout import KIT_LEFS, Unreadable, Verdicts, box, lef_masters, overlap, read_def, row_boxes

SITE_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, default=12.0)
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
    units = design["units"]

    parts = sorted((c for c in design["components"] if c[1] == "csx_part"), key=lambda c: c[2])
    if len(parts) != 4:
        result.fail(f"four csx_part instances expected, {len(parts)} found")
        return 1
    boxes = [box(c, masters, units) for c in parts]
    rows = row_boxes(design, SITE_HEIGHT)
    others = [c for c in design["components"] if c[1] != "csx_part"]

    # CHANNELS
    # A channel spans the gap between two neighbours over the height that both cover.
    for left, right, west, east in zip(parts, parts[1:], boxes, boxes[1:]):
        where = f"{left[0]}-{right[0]}"
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        width = channel[2] - channel[0]
        if channel[3] <= channel[1]:
            result.fail(f"{where}: the partitions do not face each other")
            continue
        result.figure(0 <= width <= args.limit, "channel_width_um", where, f"{width:.2f}", args.limit)
        if width <= 0:
            continue
        in_rows = sum(overlap(r, channel) for r in rows)
        in_cells = [c[0] for c in others if overlap(box(c, masters, units), channel)]
        result.figure(in_rows == 0, "channel_rows", where, in_rows, 0)
        result.figure(not in_cells, "channel_cells", where, len(in_cells), 0)
        if in_cells:
            print(f"INFO channel {where} holds {', '.join(in_cells[:5])}")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
