import argparse
import hashlib
import json
import os
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--name", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--expect", type=int, required=True)
parser.add_argument("--record", required=True)
args = parser.parse_args()

with open(os.path.join(args.folder, "status")) as status_file:
    status = int(status_file.read().strip())

# A missing or unreadable report leaves the run without a verdict, which fails like any other.
verdict, wall, cpu, memory = "none", "-", "-", "-"
try:
    with open(os.path.join(args.folder, "report.json")) as report_file:
        report = json.load(report_file)
    verdict = report["verdict"]
    wall = f"{report['resources']['wall_s']:.1f}"
    cpu = f"{report['resources']['cpu_s']:.1f}"
    memory = str(report["resources"]["peak_rss_mb"])
except (OSError, ValueError, KeyError, TypeError):
    status = status if status != args.expect else -1

# The netlist is named by path, time and the content that was checked, because the flow rewrites
# it in place.
digest = hashlib.sha256()
with open(os.path.join(args.folder, "source.v"), "rb") as netlist:
    for block in iter(lambda: netlist.read(1 << 20), b""):
        digest.update(block)
stamp = time.strftime("%Y-%m-%dT%H:%M:%S", time.localtime(os.path.getmtime(args.netlist)))

line = "\t".join([args.name, args.netlist, stamp, digest.hexdigest()[:12], verdict, str(status), wall, cpu, memory])
print(line)
new_record = not os.path.exists(args.record)
with open(args.record, "a") as record:
    if new_record:
        record.write("target\tnetlist\tnetlist_time\tnetlist_sha256\tverdict\texit\twall_s\tcpu_s\tpeak_rss_mb\n")
    record.write(line + "\n")

if status != args.expect:
    print(f"{args.name}: exit {status}, expected {args.expect}", file=sys.stderr)
    sys.exit(1)
