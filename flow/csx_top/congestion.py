#!/usr/bin/env python3
"""Summarise a global route of the top: where the edges over adjusted capacity lie.

Reads a trial folder of flow/lib/groute_trial.tcl (or the groute stage's files with --log and
--report): the router's log for its closing overflow line, the congestion report for each edge
over capacity, and the guides for the demand of each horizontal layer on those edges. Prints
the overflow, the columns that hold it (by strip: S below the partitions, N above them) and the
mean demand of M2, M4 and M6 on the listed edges. With --def (the database's DEF), it also sorts
the nets that the report names on those edges: how many reach a partition's pin, and the median
span in x of their cells' and ports' places. Any line or section that it cannot read makes it
exit 1.
"""
import argparse
import collections
import re
import sys

GCELL = 570             # database units, from the router's grid (0.57 um)
STRIP_S = 38.88         # partitions' bottom edge, um
STRIP_N = 273.24        # partitions' top edge, um
EDGE = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
                  r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                  r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+")


def fail(message):
    print(f"congestion: {message}", file=sys.stderr)
    sys.exit(1)


def overflow(log):
    text = open(log).read()
    found = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    if found:
        return int(found[-1][1]), int(found[-1][0])
    if re.search(r"GRT-9038\] Overflow: 0 tracks", text):
        return 0, 0
    fail(f"no closing overflow line in {log}")


def edges(report):
    text = open(report).read()
    items = EDGE.findall(text)
    if text.count("violation type:") != len(items):
        fail(f"{report}: {text.count('violation type:')} entries, {len(items)} read")
    return [(d, int(cap), int(use), int(over), float(x0), float(y0)) for d, cap, use, over, x0, y0, _, _ in items]


def demand(guide):
    dem = collections.Counter()
    lines = 0
    for line in open(guide):
        part = line.split()
        if len(part) != 5 or part[4] not in ("M2", "M4", "M6"):
            continue
        x0, y0, x1, _ = map(int, part[:4])
        for i in range(x0 // GCELL, x1 // GCELL - 1):
            dem[(part[4], i, y0 // GCELL)] += 1
        lines += 1
    if not lines:
        fail(f"no horizontal guide in {guide}")
    return dem


def nets(report, def_file):
    text = open(def_file).read()
    try:
        comp = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        pins = text[text.index("\nPINS"):text.index("END PINS")]
        body = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        fail(f"{def_file}: COMPONENTS, PINS or NETS missing")
    place = {m.group(1): (int(m.group(2)), int(m.group(3)))
             for m in re.finditer(r"- (\S+) \S+ [^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", comp)}
    port = {m.group(1): (int(m.group(2)), int(m.group(3)))
            for m in re.finditer(r"- (\S+) \+ NET [^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins)}
    conn = {m.group(1): re.findall(r"\( (\S+) (\S+) \)", m.group(2))
            for m in re.finditer(r"- (\S+)((?:\s+\( \S+ \S+ \))+)", body)}
    names = set(re.findall(r"net:(\S+)", open(report).read()))
    spans = []
    partition = 0
    for name in names:
        if name not in conn:
            fail(f"net {name} of the report is not in {def_file}")
        points = [port[pin] if inst == "PIN" else place[inst] for inst, pin in conn[name]
                  if (inst == "PIN" and pin in port) or inst in place]
        if any(re.fullmatch(r"u_part\d", inst) for inst, _ in conn[name]):
            partition += 1
        if len(points) > 1:
            xs = [p[0] for p in points]
            spans.append((max(xs) - min(xs)) / 1000)
    spans.sort()
    print(f"nets on those edges: {len(names)}, {partition} reaching a partition's pin; median span in x"
          f" {spans[len(spans) // 2]:.1f} um, {sum(1 for x in spans if x > 50)} over 50 um")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("folder", nargs="?")
    ap.add_argument("--log")
    ap.add_argument("--report")
    ap.add_argument("--guide")
    ap.add_argument("--def", dest="def_file")
    a = ap.parse_args()
    log = a.log or f"{a.folder}/log"
    report = a.report or f"{a.folder}/congestion.rpt"
    guide = a.guide or (f"{a.folder}/route.guide" if a.folder else None)
    tracks, count = overflow(log)
    items = edges(report)
    print(f"overflow {tracks} tracks on {count} edges (router's closing line); report lists {len(items)} edges,"
          f" {sum(i[3] for i in items)} tracks")
    columns = collections.Counter()
    for d, cap, use, over, x, y in items:
        strip = "S" if y < STRIP_S else "N" if y > STRIP_N else "between"
        columns[(d, x, strip)] += over
    print("columns (direction, x um, strip: tracks over):")
    for (d, x, strip), over in columns.most_common(12):
        print(f"  {d:10s} {x:8.2f} {strip:7s} {over}")
    if guide:
        dem = demand(guide)
        sums = collections.Counter()
        hot = [i for i in items if i[0] == "Horizontal"]
        for d, cap, use, over, x, y in hot:
            i = round(x * 1000) // GCELL
            r = round(y * 1000) // GCELL
            for layer in ("M2", "M4", "M6"):
                sums[layer] += max(dem[(layer, i, r)], dem[(layer, i - 1, r)])
        if hot:
            print("mean guides on the horizontal edges over capacity: "
                  + ", ".join(f"{layer} {sums[layer] / len(hot):.1f}" for layer in ("M2", "M4", "M6"))
                  + f"; mean capacity {sum(i[1] for i in hot) / len(hot):.1f}")
    if a.def_file:
        nets(report, a.def_file)


if __name__ == "__main__":
    main()
