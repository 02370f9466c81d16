import argparse
import re
import sys

TOKEN = re.compile(r"""
   (?P<escaped>\\\S+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  |(?P<mark>[()\[\]{},;.:=\#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}       # declared bus name -> (msb, lsb)
        self.instances = []    # (master, name, {pin: [bit nets, msb first]})
        self.assigns = []      # (target net, source net)


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"<{(value >> index) & 1}>" for index in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    radix = {"b": 1, "o": 3, "h": 4}
    bits = []
    if base in radix:
        for digit in digits:
            if digit.lower() in "xz?":
                bits.extend([f"<{digit.lower()}>"] * radix[base])
            else:
                bits.extend(f"<{bit}>" for bit in format(int(digit, 16), f"0{radix[base]}b"))
    else:
        bits = [f"<{bit}>" for bit in format(int(digits), "b")]
    width = int(width) if width else len(bits)
    bits = ["<0>"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Parser:
    def __init__(self, text):
        text = COMMENT.sub(" ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, ranges):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(ranges))
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return bits_of(value, ranges)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while self.peek() != ";":
            self.take()
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bus = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if word in ("input", "output", "inout"):
                        module.ports[name] = (word, *(bus or (None, None)))
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module.ranges)
                self.take("=")
                source = self.expression(module.ranges)
                self.take(";")
                module.assigns.extend(zip(target, source[-len(target):]))
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module.ranges) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_module(path, top):
    with open(path) as handle:
        modules = Parser(handle.read()).modules()
    if top not in modules:
        sys.exit(f"FAIL {path} holds no module {top}")
    return modules[top]


class Netlist:
    def __init__(self, module, part_chains=None):
        self.module = module
        self.part_chains = part_chains or {}
        self.loads = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    self.loads.setdefault(net, []).append((index, pin, len(bits) - 1 - position))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target, 0))

    def pin_net(self, index, pin, bit=0):
        bits = self.module.instances[index][2].get(pin, [])
        return bits[len(bits) - 1 - bit] if bit < len(bits) else None

    def sinks(self, start):
        """Scan loads reached from a net through buffers and inverters."""
        found = []
        seen = {start}
        queue = [(start, 0, 0)]
        while queue:
            net, inverters, buffers = queue.pop()
            port = net.split("[")[0]
            if self.module.ports.get(port, ("",))[0] == "output" and port.startswith("scan_out"):
                found.append(("port", net, net, inverters, buffers, net))
            for index, pin, bit in self.loads.get(net, []):
                if index is None:
                    following = [(pin, inverters, buffers)]
                else:
                    master, name = self.module.instances[index][:2]
                    following = []
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", name, self.pin_net(index, "QN"), inverters, buffers, net))
                    elif LATCH.match(master) and pin == "D":
                        found.append(("latch", name, self.pin_net(index, "Q"), inverters, buffers, net))
                    elif master in self.part_chains and pin == "scan_in":
                        found.append(("part", (name, master, bit), self.pin_net(index, "scan_out", bit),
                                      inverters, buffers, net))
                    elif BUFFER.match(master) and pin == "A":
                        following = [(self.pin_net(index, "Y"), inverters, buffers + 1)]
                    elif INVERTER.match(master) and pin == "A":
                        following = [(self.pin_net(index, "Y"), inverters + 1, buffers)]
                for net_next, inverters_next, buffers_next in following:
                    if net_next is not None and net_next not in seen:
                        seen.add(net_next)
                        queue.append((net_next, inverters_next, buffers_next))
        return found

    def trace(self, port_in):
        chain = {"in": port_in, "out": None, "flops": 0, "lockups": 0, "inverters": 0, "buffers": 0,
                 "latched": False, "members": [], "inputs": [], "error": None}
        net = port_in
        visited = set()
        while True:
            found = self.sinks(net)
            if not found:
                chain["error"] = f"broken after {chain['members'][-1] if chain['members'] else port_in}"
                return chain
            if len(found) > 1:
                names = ", ".join(str(entry[1]) for entry in found)
                chain["error"] = f"forks at net {net} into {names}"
                return chain
            kind, name, net, inverters, buffers, input_net = found[0]
            chain["inverters"] += inverters
            chain["buffers"] += buffers
            if kind == "port":
                chain["out"] = name
                return chain
            key = name if kind != "part" else (name[0], name[2])
            if key in visited:
                chain["error"] = f"loops back to {name}"
                return chain
            visited.add(key)
            chain["latched"] = kind == "latch"
            if kind == "flop":
                chain["flops"] += 1
                chain["members"].append(name)
                chain["inputs"].append(input_net)
            elif kind == "latch":
                chain["lockups"] += 1
                chain["members"].append(name)
                chain["inputs"].append(input_net)
            else:
                instance, master, bit = name
                inner = self.part_chains[master][bit]
                chain["flops"] += inner["flops"]
                chain["lockups"] += inner["lockups"]
                chain["inverters"] += inner["inverters"]
                chain["buffers"] += inner["buffers"]
                chain["latched"] = inner["latched"]
                chain["members"].append(f"{instance}/scan_in[{bit}]")
                chain["inputs"].append(input_net)
            if net is None:
                chain["error"] = f"{chain['members'][-1]} has no output net"
                return chain


def read_report(path):
    chains = {}
    current = None
    pattern = re.compile(r"^chain (\d+) in (\S+) out (\S+) length (\d+) inversions (\d+)$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                current = {"in": match.group(2), "out": match.group(3), "flops": int(match.group(4)),
                           "members": []}
                chains[int(match.group(1))] = current
            elif line.startswith("  ") and current is not None:
                current["members"].append(line.strip().replace("\\", ""))
            elif line.startswith("flops ") or line.startswith("lockups_added "):
                current = None
            elif line.strip():
                sys.exit(f"FAIL {path}: unparsed line: {line}")
    if not chains:
        sys.exit(f"FAIL {path} lists no chain")
    return chains


def trace_level(netlist, count):
    return {index: netlist.trace(f"scan_in[{index}]") for index in range(count)}


def compare(label, traced, expected, failures):
    if traced["flops"] != expected["flops"]:
        failures.append(f"{label}: length {traced['flops']} in the netlist, {expected['flops']} in the report")
    if any("/" in name for name in traced["members"]) or traced["members"] == expected["members"]:
        return
    for position, (left, right) in enumerate(zip(traced["members"], expected["members"])):
        if left != right:
            failures.append(f"{label}: element {position} is {left} in the netlist, {right} in the report")
            return
    failures.append(f"{label}: {len(traced['members'])} elements in the netlist, "
                    f"{len(expected['members'])} in the report")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan ports of the level")
    parser.add_argument("--expect", help="the stitching report of the level")
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-expect")
    parser.add_argument("--part-chains", type=int, default=24)
    parser.add_argument("--report", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--inputs", help="chain, position, element and its scan input net, a line each")
    arguments = parser.parse_args()

    failures = []
    lines = []

    # PARTITION
    part_chains = {}
    if arguments.part_netlist:
        part = Netlist(read_module(arguments.part_netlist, "csx_part"))
        part_chains = trace_level(part, arguments.part_chains)
        part_expected = read_report(arguments.part_expect) if arguments.part_expect else {}
        for index, chain in part_chains.items():
            label = f"csx_part chain {index}"
            if chain["error"]:
                failures.append(f"{label}: {chain['error']}")
            elif chain["out"] != f"scan_out[{index}]":
                failures.append(f"{label}: ends at {chain['out']}")
            if index in part_expected:
                compare(label, chain, part_expected[index], failures)
        part_chains = {"csx_part": part_chains}

    # LEVEL
    netlist = Netlist(read_module(arguments.netlist, arguments.top), part_chains)
    chains = trace_level(netlist, arguments.chains)
    expected = read_report(arguments.expect) if arguments.expect else {}
    for index, chain in chains.items():
        label = f"{arguments.top} chain {index}"
        if chain["error"]:
            failures.append(f"{label}: {chain['error']}")
        elif chain["out"] != f"scan_out[{index}]":
            failures.append(f"{label}: ends at {chain['out']}")
        if index in expected:
            compare(label, chain, expected[index], failures)
        elif arguments.expect and not any("/" in name for name in chain["members"]):
            failures.append(f"{label}: missing from {arguments.expect}")
    if any(index >= arguments.chains for index in expected):
        failures.append(f"{arguments.expect} lists chains beyond scan_in[{arguments.chains - 1}]")

    # UNCHAINED SCAN FLOPS
    levels = [(arguments.top, netlist, chains)]
    if arguments.part_netlist:
        levels.append(("csx_part", part, part_chains["csx_part"]))
    for level, level_netlist, level_chains in levels:
        chained = set()
        for chain in level_chains.values():
            chained.update(chain["members"])
        loose = [name for master, name, pins in level_netlist.module.instances
                 if SCAN_FLOP.match(master) and name not in chained]
        flops = sum(1 for master, name, pins in level_netlist.module.instances if SCAN_FLOP.match(master))
        lines.append(f"{level}: {flops} scan flops, {len(loose)} on no chain")
        if loose:
            failures.append(f"{level}: {len(loose)} scan flops on no chain, first {loose[0]}")

    # REPORT
    lines.append("")
    lines.append(f"{'chain':>5} {'in':>13} {'out':>13} {'flops':>6} {'lockups':>7} {'inverters':>9} "
                 f"{'buffers':>7} {'inverts':>7}")
    for index, chain in chains.items():
        parity = (chain["flops"] + chain["inverters"]) % 2
        lines.append(f"{index:>5} {chain['in']:>13} {str(chain['out']):>13} {chain['flops']:>6} "
                     f"{chain['lockups']:>7} {chain['inverters']:>9} {chain['buffers']:>7} {parity:>7}")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"chains {len(chains)} traced, {len(failures)} failures")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # CHAIN TABLE
    lengths = ", ".join(str(chain["flops"]) for chain in chains.values())
    inverts = ", ".join(str((chain["flops"] + chain["inverters"]) % 2) for chain in chains.values())
    latched = ", ".join(str(int(chain["latched"])) for chain in chains.values())
    with open(arguments.package, "w") as handle:
        handle.write(f"// Generated by tests/scan/chains.py from {arguments.netlist}\n")
        handle.write("package scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LONGEST = {max(chain['flops'] for chain in chains.values())};\n")
        handle.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"  localparam bit CHAIN_LATCHED [CHAINS] = '{{{latched}}};\n")
        handle.write("endpackage\n")
    if arguments.inputs:
        with open(arguments.inputs, "w") as handle:
            for index, chain in chains.items():
                for position, (name, net) in enumerate(zip(chain["members"], chain["inputs"])):
                    handle.write(f"{index} {position} {name} {net}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
