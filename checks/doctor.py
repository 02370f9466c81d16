#!/usr/bin/env python3
import argparse
import json
import re
import sys

from scan_balance import Netlist


def scale_spef(args):
    nets = re.compile(args.nets)
    names = {}
    scaling = False
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif words and words[0] == "*NAME_MAP":
                section = words[0]
            elif words and words[0] == "*D_NET":
                scaling = bool(nets.search(names.get(words[1], words[1])))
                if scaling:
                    line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}\n"
                section = None
            elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif scaling and section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * args.factor:g}"
                line = " ".join(words) + "\n"
            target.write(line)


def components(args, change):
    with open(args.source) as source, open(args.target, "w") as target:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            if inside and line.lstrip().startswith("- "):
                for changed in change(line):
                    target.write(changed)
            else:
                target.write(line)


def slvt(args):
    # Every logic cell moves to its SLVT twin; taps, fill and decap stay.
    def change(line):
        if re.match(r"^\s*-\s+\S+\s+(TAPCELL|FILLER|DECAP)", line):
            return [line]
        return [re.sub(r"^(\s*-\s+\S+\s+\S+_ASAP7_75t)_R\b", r"\1_SL", line)]
    components(args, change)


def hold(args):
    # Each hold buffer gets copies under new hold names, which swells their area.
    def change(line):
        found = re.match(r"^(\s*-\s+)hold(\d+)(\s.*)$", line, re.S)
        if not found:
            return [line]
        number = int(found.group(2))
        return [line] + [f"{found.group(1)}hold{copy * 1000000 + number}{found.group(3)}" for copy in range(1, args.copies + 1)]
    components(args, change)


def crowd(args):
    # Each standard cell is doubled in place, which doubles the cell area.
    def change(line):
        found = re.match(r"^(\s*-\s+)(\S+)(\s+(\S+)\s.*)$", line, re.S)
        if not found or found.group(4).startswith("fakeram"):
            return [line]
        return [line, f"{found.group(1)}{found.group(2)}_copy{found.group(3)}"]
    components(args, change)


def thin(args):
    # Every second standard cell is dropped, which halves the cell area.
    count = 0
    def change(line):
        nonlocal count
        found = re.match(r"^(\s*-\s+)(\S+)(\s+(\S+)\s.*)$", line, re.S)
        if not found or found.group(4).startswith("fakeram"):
            return [line]
        count += 1
        return [line] if count % 2 else []
    components(args, change)


def move(args):
    def change(line):
        found = re.match(rf"^(\s*-\s+{re.escape(args.instance)}\s+.*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", line, re.S)
        if not found:
            return [line]
        return [f"{found.group(1)}{int(found.group(2)) + args.shift}{found.group(3)}"]
    components(args, change)


def shorten(args):
    # Chain 0 skips its first flops: the SI of flop 'skip + 1' takes the chain's first net, and
    # the skipped flops close into a ring of their own.
    netlist = Netlist(args.source, args.module)
    net = "scan_in[0]"
    order = []
    while len(order) <= args.skip:
        stops, _ = netlist.next_stops(net, {})
        flops = [s[1] for s in stops if s[0] == "flop"]
        if len(flops) != 1:
            sys.exit(f"chain 0 branches after {len(order)} flops")
        order.append(flops[0])
        net = netlist.pins[flops[0]].get("QN")
    first, resumed = order[0], order[args.skip]
    swap = {first: netlist.pins[resumed]["SI"], resumed: netlist.pins[first]["SI"]}
    text = open(args.source).read()
    statements = text.split(";")
    for index, statement in enumerate(statements):
        words = statement.split()
        if len(words) >= 2 and Netlist.name(words[1]) in swap:
            net = swap[Netlist.name(words[1])]
            if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
                net = f"\\{net} "
            statements[index] = re.sub(r"\.SI\(\s*\S+\s*\)", lambda _: f".SI({net})", statement)
    with open(args.target, "w") as target:
        target.write(";".join(statements))


def voltage(args):
    # The instance's supply node moves by the shift, as if the grid above it were weaker.
    moved = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.rstrip("\n").rsplit(",", 5)
            if fields[0] == args.instance:
                fields[5] = f"{float(fields[5]) + args.shift:.6f}"
                line = ",".join(fields) + "\n"
                moved += 1
            target.write(line)
    if not moved:
        sys.exit(f"no node of {args.instance} in {args.source}")


def report(args):
    # A report made here, so that the fault does not wait on a sign-off run.
    figures = {} if args.value is None else {"ir_drop_pct": args.value}
    if args.power is not None:
        figures["power_mw"] = args.power
    with open(args.target, "w") as target:
        json.dump({"name": args.source, "verdict": "PASS", "figures": figures}, target, indent=1)


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    for name, work in (("spef", scale_spef), ("slvt", slvt), ("hold", hold), ("crowd", crowd), ("thin", thin),
                       ("move", move), ("shorten", shorten), ("voltage", voltage), ("report", report)):
        kind = kinds.add_parser(name)
        kind.set_defaults(work=work)
        kind.add_argument("source", help="level name, for a report")
        kind.add_argument("target")
        if name == "spef":
            kind.add_argument("--factor", type=float, default=20.0)
            kind.add_argument("--nets", default=".")
        elif name == "hold":
            kind.add_argument("--copies", type=int, default=30)
        elif name == "move":
            kind.add_argument("--instance", required=True)
            kind.add_argument("--shift", type=int, required=True, help="database units east")
        elif name == "shorten":
            kind.add_argument("--module", required=True)
            kind.add_argument("--skip", type=int, default=100)
        elif name == "voltage":
            kind.add_argument("--instance", required=True)
            kind.add_argument("--shift", type=float, required=True, help="volts")
        elif name == "report":
            kind.add_argument("--value", type=float, help="ir_drop_pct; none leaves the figure out")
            kind.add_argument("--power", type=float, help="power_mw; none leaves the figure out")
    args = parser.parse_args()
    args.work(args)


if __name__ == "__main__":
    main()
