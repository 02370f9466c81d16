#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout import Verdicts

# Cells that pass scan data on: buffers and inverters (A to Y) and lockup latches (D to Q).
PASSING = [(re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)"), "A", "Y"), (re.compile(r"^DLL"), "D", "Q")]
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")

# A flop's QN can feed the next SI through the repair's buffer tree of a wide functional net.
DEPTH = 64


class Netlist:
    def __init__(self, path, module):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.ports = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        found = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
        if not found:
            raise ValueError(f"no module {module} in {path}")
        for statement in found.group(1).split(";"):
            self.statement(statement.strip())

    @staticmethod
    def name(word):
        return word[1:] if word.startswith("\\") else word

    def statement(self, statement):
        words = statement.split()
        if not words or statement.startswith("("):
            return
        if words[0] in ("input", "output"):
            width = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not width:
                raise ValueError(f"unparsed port declaration: {statement[:80]}")
            self.ports[self.name(width.group(4))] = (width.group(1), width.group(2), width.group(3))
        elif words[0] == "assign":
            sides = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not sides:
                raise ValueError(f"unparsed assignment: {statement[:80]}")
            instance = f"assign:{self.name(sides.group(1))}"
            self.cells[instance] = "assign"
            self.pins[instance] = {"A": self.name(sides.group(2)), "Y": self.name(sides.group(1))}
            self.loads[self.name(sides.group(2))].append((instance, "A"))
        elif words[0] not in ("module", "wire", "inout", "endmodule") and len(words) >= 2:
            master, instance = words[0], self.name(words[1])
            if "(" not in statement:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            connections = []
            # A bus pin takes a concatenation, most significant bit first.
            for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)\s*\)", statement):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    connections += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    connections.append((pin, net))
            self.cells[instance] = master
            self.pins[instance] = {pin: self.name(net) for pin, net in connections}
            for pin, net in connections:
                self.loads[self.name(net)].append((instance, pin))

    def port_bits(self, port):
        if port not in self.ports or self.ports[port][1] is None:
            return []
        high, low = int(self.ports[port][1]), int(self.ports[port][2])
        return [f"{port}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]

    def passing(self, master):
        if master == "assign":
            return ("A", "Y")
        for pattern, into, out in PASSING:
            if pattern.match(master):
                return (into, out)
        return None

    # Scan inputs, scan-out ports and partition scan inputs that scan data reaches from a net
    def next_stops(self, net, scan_out_nets):
        stops = []
        lockups = []
        front = [net]
        seen = {net}
        for _ in range(DEPTH):
            following = []
            for current in front:
                if current in scan_out_nets:
                    stops.append(("port", scan_out_nets[current], None))
                for instance, pin in self.loads[current]:
                    master = self.cells[instance]
                    if SCAN_FLOP.match(master):
                        if pin == "SI":
                            stops.append(("flop", instance, master))
                        continue
                    passing = self.passing(master)
                    if passing and pin == passing[0]:
                        out = self.pins[instance].get(passing[1])
                        if LOCKUP.match(master):
                            lockups.append(instance)
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
                    elif master == "csx_part" and pin.startswith("scan_in"):
                        stops.append(("partition", instance, pin))
            front = following
            if not front:
                break
        return stops, lockups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.02)
    parser.add_argument("--partition-chains", type=int, default=24, help="chains of each partition, at the top")
    args = parser.parse_args()

    result = Verdicts()
    try:
        netlist = Netlist(args.netlist, args.level)
    except (OSError, ValueError) as problem:
        result.fail(f"netlist unreadable: {problem}")
        return 1
    scan_in = netlist.port_bits("scan_in")
    scan_out = netlist.port_bits("scan_out")
    if not scan_in or len(scan_in) != len(scan_out):
        result.fail(f"scan ports: {len(scan_in)} in, {len(scan_out)} out")
        return 1
    scan_out_nets = {net: net for net in scan_out}

    # TRACE
    lengths = {}
    chained = set()
    partition_links = []
    for index, start in enumerate(scan_in):
        net = start
        flops = 0
        lockups = 0
        end = None
        while end is None:
            stops, passed = netlist.next_stops(net, scan_out_nets)
            lockups += len(passed)
            if len(stops) != 1:
                result.fail(f"chain {index} at flop {flops}: {len(stops)} next stops from net {net} {stops[:3]}")
                break
            kind, where, _ = stops[0]
            if kind == "port":
                end = where
            elif kind == "partition":
                end = f"{where}/{stops[0][2]}"
            else:
                if where in chained:
                    result.fail(f"chain {index} reaches {where} a second time")
                    break
                chained.add(where)
                flops += 1
                net = netlist.pins[where].get("QN") or netlist.pins[where].get("Q")
        if end is None:
            continue
        if end.startswith("scan_out"):
            if end != scan_out[index]:
                result.fail(f"chain {index} from {start} ends at {end}")
            lengths[index] = flops
            print(f"INFO chain {index} {start} to {end} flops {flops} lockups {lockups}")
        else:
            partition_links.append((index, end, flops))

    # PARTITION CHAINS AT THE TOP
    # Partition p's chain k enters at scan_in[own + 24p + k] and leaves at scan_out of the same bit.
    if partition_links:
        own = len(lengths)
        for index, end, flops in partition_links:
            part, bit = divmod(index - own, args.partition_chains)
            wanted = f"u_part{part}/scan_in[{bit}]"
            if end != wanted or flops:
                result.fail(f"scan_in[{index}] reaches {end} after {flops} top flops, not {wanted}")
                continue
            stops, _ = netlist.next_stops(netlist.pins[f"u_part{part}"].get(f"scan_out[{bit}]"), scan_out_nets)
            if [s[:2] for s in stops] != [("port", scan_out[index])]:
                result.fail(f"u_part{part}/scan_out[{bit}] reaches {stops[:3]}, not {scan_out[index]}")
        print(f"INFO {len(partition_links)} partition chains pass the top")

    # BALANCE
    scan_flops = [name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)]
    loose = len(scan_flops) - len(chained)
    result.figure(loose == 0, "unchained_scan_flops", args.level, loose, 0)
    if not lengths or min(lengths.values()) == 0:
        result.fail(f"no chain of flops traced in {args.netlist}")
        return 1
    longest = max(lengths.values())
    shortest = min(lengths.values())
    balance = longest / shortest - 1
    print(f"INFO scan_chains {args.level} {len(lengths)} chains, {len(chained)} flops, {shortest} to {longest} flops")
    result.figure(balance <= args.limit, "scan_balance", args.level, f"{balance:.4f}", args.limit)
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
