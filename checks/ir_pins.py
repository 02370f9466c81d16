#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

from ir_drop import REPORT_ERRORS, level_drop, level_power
from layout import Unreadable, Verdicts, read_def

MASTER = "csx_part"
PIN_LAYER = "M6"
VIA_LAYER = "M7"
SAME = 0.0005  # um, the files' last decimal
MERGE = 0.032  # um, the M7 grid: the solver joins a midpoint to a via node this near
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


def pin_shapes(path, nets):
    if not os.path.exists(path):
        raise Unreadable(f"no LEF {path}")
    size = None
    shapes = {net: [] for net in nets}
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = len(words) > 1 and words[1] == MASTER
            elif not inside:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin, layer = words[1], None
            elif words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "RECT" and pin in shapes and layer == PIN_LAYER:
                try:
                    shapes[pin].append(tuple(float(word) for word in words[1:5]))
                except ValueError:
                    raise Unreadable(f"unparsed RECT in {path}: {line.strip()}")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == MASTER:
                    break
    missing = [net for net in nets if not shapes[net]]
    if size is None or missing:
        raise Unreadable(f"{path} gives {MASTER} no size or no {PIN_LAYER} shapes for {' '.join(missing)}")
    return size, shapes


def placed(rect, origin, orient, size):
    if orient not in FLIPS:
        raise Unreadable(f"{MASTER} placed {orient}, which this check does not turn")
    x0, y0, x1, y1 = rect
    flip_x, flip_y = FLIPS[orient]
    if flip_x:
        x0, x1 = size[0] - x1, size[0] - x0
    if flip_y:
        y0, y1 = size[1] - y1, size[1] - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def supply_volts(folder, net):
    path = os.path.join(folder, f"{net}.log")
    with open(path) as log:
        for line in log:
            found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V\b", line)
            if found:
                return float(found.group(1))
    raise Unreadable(f"no supply voltage in {path}")


# The sheet resistance is the one that the sign-off run gave the solver, from its own script.
def sheet_ohms(folder, net):
    path = os.path.join(folder, f"{net}.tcl")
    with open(path) as script:
        for line in script:
            if line.startswith("set ::so::ohms "):
                values = re.findall(r'"([^"]*)"', line)
                table = dict(zip(values[0::2], values[1::2]))
                if PIN_LAYER in table:
                    return float(table[PIN_LAYER])
    raise Unreadable(f"no {PIN_LAYER} sheet resistance in {path}")


# The power that the sign-off run gave the solver for each partition, from its own script (W).
def solver_watts(folder, net, names):
    path = os.path.join(folder, f"{net}.tcl")
    with open(path) as script:
        for line in script:
            if line.startswith("set ::so::watts "):
                values = re.findall(r'"([^"]*)"', line)
                table = dict(zip(values[0::2], values[1::2]))
                missing = [name for name in names if name not in table]
                if missing:
                    raise Unreadable(f"{path} gives no power for {' '.join(missing)}")
                return {name: float(table[name]) for name in names}
    raise Unreadable(f"no power list in {path}")


def read_voltages(path):
    nodes = []
    with open(path) as text:
        if not text.readline().startswith("Instance,Terminal,"):
            raise Unreadable(f"{path} lacks its header")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6:
                    raise ValueError
                nodes.append((fields[0].replace("\\", ""), fields[1], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise Unreadable(f"unparsed line {number} of {path}: {line.strip()}")
    if not nodes:
        raise Unreadable(f"no nodes in {path}")
    return nodes


def pin_segments(path, partitions):
    found = {name: [] for name in partitions}
    direct = {name: [] for name in partitions}
    with open(path) as text:
        if not text.readline().startswith("Node0 Layer,"):
            raise Unreadable(f"{path} lacks its header")
        for number, line in enumerate(text, 2):
            fields = line.split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                x0, y0, x1, y1, amps = (float(fields[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise Unreadable(f"unparsed line {number} of {path}: {line.strip()}")
            # A via on the midpoint itself: its node is the midpoint's, with no pin metal between.
            if fields[0] == PIN_LAYER and fields[3] == VIA_LAYER and abs(x0 - x1) <= MERGE and abs(y0 - y1) <= SAME:
                for name, (centre, rects) in partitions.items():
                    if abs(x0 - centre) <= MERGE and any(rect[1] <= y0 <= rect[3] for rect in rects):
                        direct[name].append((x0, y0))
                continue
            if fields[0] != PIN_LAYER or fields[3] != PIN_LAYER or abs(y0 - y1) > SAME:
                continue
            for name, (centre, rects) in partitions.items():
                if abs(x0 - centre) > MERGE and abs(x1 - centre) > MERGE:
                    continue
                for rect in rects:
                    if rect[1] <= y0 <= rect[3] and rect[0] - SAME <= min(x0, x1) and max(x0, x1) <= rect[2] + SAME:
                        found[name].append((x0, x1, y0, abs(amps), rect[3] - rect[1]))
                        break
    return found, direct


def judge_net(args, net, instances, size, shapes, nominal, result):
    ohms = sheet_ohms(args.ir, net)
    ideal = supply_volts(args.ir, net)
    # A top run that found no partition run on the partition's current GDS gives each partition 0 W
    # with no error (r12); its drop at the pins would then mean nothing.
    watts = solver_watts(args.ir, net, [name for name, _, _ in instances])
    short = [name for name, value in watts.items() if value * 1e3 < 0.99 * args.part_power]
    if short:
        result.fail(f"the {net} solver gave {', '.join(f'{name} {watts[name] * 1e3:.2f} mW' for name in short)} "
                    f"against the partition's {args.part_power:.2f} mW, so the drop leaves them out")
        return None
    nodes = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))

    # Partition nodes
    partitions = {}
    node_drops = {}
    for name, origin, orient in instances:
        own = [node for node in nodes if node[0] == name and node[1] == net]
        if len(own) != 1:
            result.fail(f"{len(own)} {net} nodes for {name} in {net}.voltage.csv, one expected")
            continue
        partitions[name] = (own[0][2], [placed(rect, origin, orient, size) for rect in shapes[net]])
        node_drops[name] = abs(ideal - own[0][4])
    names = set(name for name, _, _ in instances)
    other = max((node for node in nodes if node[0] not in names),
                key=lambda node: abs(ideal - node[4]), default=None)
    if other is None:
        result.fail(f"no {net} node outside the partitions")
        return None
    found, direct = pin_segments(os.path.join(args.ir, f"{net}.current.csv"), partitions)

    # Worst via of each partition
    complete = len(partitions) == len(instances)
    worst = (abs(ideal - other[4]), f"{other[0]} ({other[2]:.3f}, {other[3]:.3f})")
    print(f"INFO {net} worst node outside the partitions {worst[0] * 1e3:.2f} mV at {worst[1]}")
    for name in partitions:
        segments = found[name]
        if not segments and not direct[name]:
            result.fail(f"no {PIN_LAYER} pin segments for {name} on {net}")
            complete = False
            continue
        # Each pin centre sits at the partition's node, so a via reads the node's drop less its segment's.
        vias = [(node_drops[name], 0.0, x, y) for x, y in direct[name]]
        for x0, x1, y, amps, width in segments:
            via_x = x1 if abs(x0 - partitions[name][0]) <= MERGE else x0
            pin_drop = amps * ohms * abs(x1 - x0) / width
            vias.append((node_drops[name] - pin_drop, pin_drop, via_x, y))
        if min(via[0] for via in vias) < 0:
            result.fail(f"{name} {net} pin segment drop over the node's own drop, so the current runs another way")
            complete = False
            continue
        drop, pin_drop, via_x, via_y = max(vias)
        pins = len(set(round(segment[2], 3) for segment in segments) | set(round(via[1], 3) for via in direct[name]))
        print(f"INFO {net} {name} node {node_drops[name] * 1e3:.2f} mV, {len(segments)} segments on {pins} of {len(shapes[net])} pins, "
              f"worst via {drop * 1e3:.2f} mV ({drop / nominal * 100:.3f}%) at ({via_x:.3f}, {via_y:.3f}) after {pin_drop * 1e3:.2f} mV in the pin")
        if drop > worst[0]:
            worst = (drop, f"{name} via ({via_x:.3f}, {via_y:.3f})")
    return worst if complete else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", nargs="?", default="build/signoff/csx_top/ir", help="ir folder of the top's sign-off run")
    parser.add_argument("--def", dest="layout", help="layout that run read; default: its layout/final.def")
    parser.add_argument("--lef", default=f"build/{MASTER}/{MASTER}.lef")
    parser.add_argument("--part-report", default=f"build/signoff/{MASTER}/report.json")
    parser.add_argument("--limits", default="signoff/csx_top.limits.toml")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--total", type=float, default=3.0, help="limit of both levels together")
    args = parser.parse_args()
    layout = args.layout or os.path.join(os.path.dirname(os.path.abspath(args.ir)), "layout", "final.def")

    result = Verdicts()
    try:
        with open(args.limits, "rb") as text:
            limit = float(tomllib.load(text)["limits"]["ir_drop_pct"])
        name, part_drop, verdict = level_drop(args.part_report)
        args.part_power = level_power(args.part_report)
        size, shapes = pin_shapes(args.lef, args.nets)
        design = read_def(layout)
        instances = [(component[0].replace("\\", ""), (component[2] / design["units"], component[3] / design["units"]), component[4])
                     for component in design["components"] if component[1] == MASTER]
        if not instances:
            raise Unreadable(f"no {MASTER} instance in {layout}")
        nominal = max(supply_volts(args.ir, net) for net in args.nets)
        if nominal <= 0:
            raise Unreadable(f"no supply above 0 V in the logs of {args.ir}")
    except (*REPORT_ERRORS, tomllib.TOMLDecodeError, Unreadable) as problem:
        result.fail(f"can't judge ({problem.__class__.__name__}: {problem})")
        return 1
    print(f"INFO {len(instances)} partitions, supply {nominal:.3f} V, {PIN_LAYER} sheet resistance from {args.ir}, "
          f"ir_drop_pct {name} {part_drop:.3f} from {args.part_report} ({verdict})")
    print("NOTE left out: each partition's current reaches its pins as the solver spreads it (towards their centres), "
          "not by the partition's own load; the M6 strap's own drop between vias under a spread load; dynamic drop")

    for net in args.nets:
        try:
            worst = judge_net(args, net, instances, size, shapes, nominal, result)
        except (OSError, ValueError, Unreadable) as problem:
            result.fail(f"can't judge {net} ({problem.__class__.__name__}: {problem})")
            continue
        if worst is None:
            continue
        top = worst[0] / nominal * 100
        print(f"INFO {net} top {worst[0] * 1e3:.2f} mV at {worst[1]}")
        result.figure(top <= limit, "ir_pins_drop_pct", net, f"{top:.3f}", limit)
        both = (top + part_drop) * args.scale
        result.figure(both <= args.total, "ir_pins_drop_pct_sum", f"{net} x{args.scale}", f"{both:.3f}", args.total)
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
