#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", required=True, help="figures to gather, as a regular expression")
    parser.add_argument("--expect", type=int, required=True, help="number of lines these files must hold")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    wanted = re.compile(rf"^(PASS|FAIL|INFO) ({args.names}) ")
    lines = []
    for path in args.files:
        if not os.path.exists(path):
            print(f"FAIL no figures file {path}")
            return 1
        with open(path) as text:
            for line in text:
                if line.startswith("INFO input "):
                    print(line.rstrip())
                elif wanted.match(line):
                    lines.append(line.rstrip())
    for line in lines:
        print(line)
    failed = sum(line.startswith("FAIL") for line in lines)
    if len(lines) != args.expect:
        print(f"FAIL {len(lines)} figures found where {args.expect} were expected")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
