import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--drop-port", action="append", default=[])
parser.add_argument("--fault", action="store_true")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"module {args.top} not found in {args.netlist}")
end = text.index(";", start.end())
ports = [port.strip() for port in text[start.end():text.rindex(")", 0, end)].split(",")]

# PORTS
# A dropped output stays behind as a wire, so that the cells driving it keep their connection.
for name in args.drop_port:
    if name not in ports:
        sys.exit(f"port {name} not found in module {args.top}")
    ports.remove(name)
header = text[:start.end()] + ",\n    ".join(ports) + ")"
body = text[end:]
for name in args.drop_port:
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(name) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", body, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {name}")
text = header + body

# FAULT
# The first two-input XOR cell becomes an XNOR of the same size, which inverts one internal net.
if args.fault:
    cell = re.search(r"^[ \t]*XOR2(x\w+)[ \t]+(\S+)", text[len(header):], re.M)
    if not cell:
        sys.exit("no XOR2 cell to change")
    position = len(header) + cell.start()
    text = text[:position] + text[position:].replace("XOR2", "XNOR2", 1)
    print(f"fault: {cell.group(2)} XOR2{cell.group(1)} changed to XNOR2{cell.group(1)}")

open(args.output, "w").write(text)
