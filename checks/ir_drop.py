#!/usr/bin/env python3
import argparse
import json
import sys

from layout import Verdicts

REPORT_ERRORS = (OSError, ValueError, KeyError, TypeError)


def level_drop(path):
    with open(path) as text:
        report = json.load(text)
    return report.get("name", path), float(report["figures"]["ir_drop_pct"]), report.get("verdict")


def level_power(path):
    with open(path) as text:
        report = json.load(text)
    return float(report["figures"]["power_mw"])


# A top whose run found no partition run on the partition's current GDS takes the partition's power
# from its timing view alone, which states none, and its drop then leaves the partitions out with no
# error (r12). The top's power must hold its partitions' at least.
PARTITION = "csx_part"
PARTITIONS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    # Static drop is linear in current, so the levels' drops at the workload's power add up and
    # scale with it. ir_drop_pct is the worse of a level's rails, which makes the sum an upper
    # bound for each rail.
    result = Verdicts()
    total = 0.0
    for path in args.reports:
        try:
            name, drop, verdict = level_drop(path)
        except REPORT_ERRORS as problem:
            result.fail(f"no ir_drop_pct from {path} ({problem.__class__.__name__}: {problem})")
            continue
        print(f"INFO ir_drop_pct {name} {drop:.3f} at the workload's power, run {path} ({verdict})")
        total += drop
    if result.failed:
        return 1
    names = {}
    for path in args.reports:
        names[level_drop(path)[0]] = path
    if PARTITION in names and len(names) > 1:
        try:
            part = level_power(names[PARTITION])
            for name, path in names.items():
                if name == PARTITION:
                    continue
                power = level_power(path)
                print(f"INFO power_mw {name} {power:.2f}, {PARTITIONS} x {PARTITION} {PARTITIONS * part:.2f}")
                if power < PARTITIONS * part:
                    result.fail(f"{name}'s run counts {power:.2f} mW, less than its {PARTITIONS} partitions' "
                                f"{PARTITIONS * part:.2f} mW, so its drop leaves them out")
        except REPORT_ERRORS as problem:
            result.fail(f"no power_mw to hold the levels together ({problem.__class__.__name__}: {problem})")
    if result.failed:
        return 1
    scaled = total * args.scale
    result.figure(scaled <= args.limit, "ir_drop_pct_sum", f"x{args.scale}", f"{scaled:.3f}", args.limit)
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
