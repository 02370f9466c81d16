#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csx_model as model

NSLOT = 72
ROT_LAT = model.ROT_LAT
LEGAL_L = (3, 4, 6, 8, 9)
DIRECTIONS = ("compression", "reconstruction")


# DEPENDENCIES
def dependency_edges(ops):
    """edges[b] = list of (a, latency): op b issues no earlier than op a + latency."""
    edges = [[] for _ in ops]
    for b, later in enumerate(ops):
        later_reads = set(model.op_reads(later))
        later_writes = set(model.op_writes(later))
        for a in range(b):
            earlier_reads = set(model.op_reads(ops[a]))
            earlier_writes = set(model.op_writes(ops[a]))
            latency = None
            if earlier_writes & later_reads:
                latency = ROT_LAT
            elif earlier_writes & later_writes:
                latency = 1
            elif earlier_reads & later_writes:
                latency = 1 - ROT_LAT
            if latency is not None:
                edges[b].append((a, latency))
    return edges


def heights(ops, edges):
    height = [ROT_LAT] * len(ops)
    for b in reversed(range(len(ops))):
        for a, latency in edges[b]:
            height[a] = max(height[a], latency + height[b])
    return height


# LIST SCHEDULER
def earliest_starts(ops, edges):
    start = [0] * len(ops)
    for b in range(len(ops)):
        for a, latency in edges[b]:
            start[b] = max(start[b], start[a] + latency)
    return start


def schedule_once(L, graphs, rng, early_idle, slack_limit):
    """Both directions are scheduled together: a slot opens only when each direction has
    an op ready for it, except that compression may leave its spare slots idle.
    Compression ops with little slack get their cells reserved at their earliest start,
    so that ops off the critical path cannot take the residues the chain will need."""
    period = NSLOT // L
    busy = [[False] * period for _ in range(L)]
    issue = [[None] * len(ops) for ops, _, _ in graphs]
    spare = NSLOT - len(graphs[0][0])

    comp_ops, comp_edges, comp_height = graphs[0]
    start = earliest_starts(comp_ops, comp_edges)
    bound = max(comp_height)
    reserved = [0] * period
    reserve_residue = {}
    for b in range(len(comp_ops)):
        if bound - comp_height[b] - start[b] <= slack_limit:
            reserve_residue[b] = start[b] % period
            reserved[start[b] % period] += 1

    slots = []
    t = 0
    while len(slots) < NSLOT:
        ready = []
        for d, (ops, edges, height) in enumerate(graphs):
            candidates = []
            for b in range(len(ops)):
                if issue[d][b] is not None:
                    continue
                if all(issue[d][a] is not None and t >= issue[d][a] + lat for a, lat in edges[b]):
                    candidates.append(b)
            candidates.sort(key=lambda b: (-height[b], rng.random()))
            ready.append(candidates)
        residue = t % period
        free = [r for r in range(L) if not busy[r][residue]]
        rng.shuffle(free)
        comp_ready, recon_ready = ready
        while free and recon_ready:
            comp_done = all(i is not None for i in issue[0])
            unreserved = len(free) - reserved[residue]
            comp_op = None
            for b in comp_ready:
                if b in reserve_residue or unreserved > 0:
                    comp_op = b
                    break
            if comp_op is not None:
                comp_ready.remove(comp_op)
            elif spare > 0 and (early_idle or comp_done) and unreserved > 0:
                spare -= 1
            else:
                break
            if comp_op in reserve_residue:
                reserved[reserve_residue.pop(comp_op)] -= 1
            recon_op = recon_ready.pop(0)
            rotator = free.pop()
            busy[rotator][residue] = True
            slots.append((rotator, t, comp_op, recon_op))
            if comp_op is not None:
                issue[0][comp_op] = t
            issue[1][recon_op] = t
        t += 1
        if t > 4000:
            return None
    return slots


def ready_ops(ops, edges, height, issue, t, rng):
    ready = [b for b in range(len(ops)) if issue[b] is None
             and all(issue[a] is not None and t >= issue[a] + lat for a, lat in edges[b])]
    ready.sort(key=lambda b: (-height[b], rng.random()))
    return ready


def place_compression(L, graphs, rng, limit):
    """Compression alone, each ready op on a free cell (rotator, residue) unless a random draw defers
    an op with slack. Returns the busy cells and the slots by issue cycle, or None past the limit."""
    period = NSLOT // L
    busy = [[False] * period for _ in range(L)]
    ops, edges, height = graphs[0]
    issue = [None] * len(ops)
    placed = {}
    t = 0
    while None in issue:
        free = [r for r in range(L) if not busy[r][t % period]]
        rng.shuffle(free)
        for b in ready_ops(ops, edges, height, issue, t, rng):
            if not free:
                break
            if rng.random() < 0.15 and t + height[b] < limit - 5:
                continue
            rotator = free.pop()
            busy[rotator][t % period] = True
            issue[b] = t
            placed.setdefault(t, []).append((rotator, b))
        t += 1
        if t > limit:
            return None
    return busy, placed


def fill_reconstruction(L, graphs, rng, busy, placed, lookahead):
    """Reconstruction takes every compression slot and fills the remaining cells. A remaining cell is
    filled only while more ops are ready than compression slots follow within the lookahead, so that
    the compression slots find a ready op. Returns None where one does not."""
    period = NSLOT // L
    busy = [row[:] for row in busy]
    ops, edges, height = graphs[1]
    issue = [None] * len(ops)
    slots = []
    t = 0
    while None in issue:
        ready = ready_ops(ops, edges, height, issue, t, rng)
        for rotator, comp_op in placed.get(t, []):
            if not ready:
                return None
            recon_op = ready.pop(0)
            issue[recon_op] = t
            slots.append((rotator, t, comp_op, recon_op))
        free = [r for r in range(L) if not busy[r][t % period]]
        rng.shuffle(free)
        upcoming = sum(len(placed.get(u, [])) for u in range(t + 1, t + 1 + lookahead))
        for rotator in free:
            if len(ready) <= upcoming:
                break
            if rng.random() < 0.1:
                continue
            recon_op = ready.pop(0)
            busy[rotator][t % period] = True
            issue[recon_op] = t
            slots.append((rotator, t, None, recon_op))
        t += 1
        if t > 4000:
            return None
    return slots if len(slots) == NSLOT else None


def build_schedule(L, attempts=200, seed=1):
    """The better of two list schedulers: both directions together, and compression first."""
    graphs = []
    for ops in (model.compression_ops(), model.reconstruction_ops()):
        edges = dependency_edges(ops)
        graphs.append((ops, edges, heights(ops, edges)))
    rng = random.Random(seed)
    best = None
    for attempt in range(attempts):
        slack_limit = (-1, 0, 20, 40)[attempt % 4]
        slots = schedule_once(L, graphs, rng, attempt % 8 >= 4, slack_limit)
        if slots is None:
            continue
        latency = max(t for _, t, _, _ in slots) + ROT_LAT
        if best is None or latency < best[0]:
            best = (latency, slots)
    # compression first, then reconstruction around it
    limit = 4000
    for attempt in range(attempts // 2):
        placement = place_compression(L, graphs, rng, limit)
        if placement is None:
            continue
        for retry in range(20):
            slots = fill_reconstruction(L, graphs, rng, *placement, rng.choice((10, 20, 30)))
            if slots is not None:
                latency = max(t for _, t, _, _ in slots) + ROT_LAT
                limit = min(limit, latency - ROT_LAT)
                if latency < best[0]:
                    best = (latency, slots)
                break
    latency, slots = best
    slots.sort(key=lambda slot: (slot[1], slot[0]))
    table = {"L": L, "P": NSLOT // L, "TONE_LAT": latency,
             "SLOT_ROT": [s[0] for s in slots], "SLOT_OFS": [s[1] for s in slots], "OPS": []}
    for d in range(2):
        ops = graphs[d][0]
        table["OPS"].append([ops[s[2 + d]] if s[2 + d] is not None else None for s in slots])
    table["BOUND"] = max(max(g[2]) for g in graphs)
    return table


# CHECKS
def check_slots(table):
    errors = []
    period = table["P"]
    cells = set()
    for s in range(NSLOT):
        rotator, offset = table["SLOT_ROT"][s], table["SLOT_OFS"][s]
        if not 0 <= rotator < table["L"] or offset < 0:
            errors.append("slot %d: rotator %d offset %d out of range" % (s, rotator, offset))
        if (rotator, offset % period) in cells:
            errors.append("slot %d: rotator %d residue %d used twice" % (s, rotator, offset % period))
        cells.add((rotator, offset % period))
    return errors


def rotator_use(table, direction, admission):
    use = []
    for s, op in enumerate(table["OPS"][direction]):
        if op is not None:
            use.append((admission + table["SLOT_OFS"][s], table["SLOT_ROT"][s]))
    return use


def check_collisions(table):
    """Admits a tone of each direction at 0 and another at k*P, for every direction pair."""
    errors = []
    period = table["P"]
    last = math.ceil(table["TONE_LAT"] / period)
    for first in range(2):
        own = rotator_use(table, first, 0)
        if len(set(own)) != len(own):
            errors.append("%s tone uses a rotator twice in one cycle" % DIRECTIONS[first])
        for second in range(2):
            for k in range(1, last + 1):
                clash = set(own) & set(rotator_use(table, second, k * period))
                for cycle, rotator in sorted(clash)[:1]:
                    errors.append("collision: %s at 0 and %s at %d meet on rotator %d in cycle %d"
                                  % (DIRECTIONS[first], DIRECTIONS[second], k * period, rotator, cycle))
    return errors


def check_program_order(table):
    """Every op of each direction appears once, and its issue cycle keeps the dependencies."""
    errors = []
    for d, ops in enumerate((model.compression_ops(), model.reconstruction_ops())):
        position = {op: i for i, op in enumerate(ops)}
        issue = [None] * len(ops)
        for s, op in enumerate(table["OPS"][d]):
            if op is None:
                continue
            if op not in position or issue[position[op]] is not None:
                errors.append("%s slot %d holds an unknown or repeated op" % (DIRECTIONS[d], s))
                continue
            issue[position[op]] = table["SLOT_OFS"][s]
        if None in issue:
            errors.append("%s: %d ops not scheduled" % (DIRECTIONS[d], issue.count(None)))
            continue
        for b, edges in enumerate(dependency_edges(ops)):
            for a, latency in edges:
                if issue[b] < issue[a] + latency:
                    errors.append("%s: op %d issues at %d, needs op %d at %d + %d"
                                  % (DIRECTIONS[d], b, issue[b], a, issue[a], latency))
    return errors


def execute_table(table, direction, regs, angles):
    """Reads operands in the issue cycle; results land ROT_LAT cycles later."""
    regs = list(regs)
    angles = list(angles)
    pending = {}
    by_cycle = {}
    for s, op in enumerate(table["OPS"][direction]):
        if op is not None:
            by_cycle.setdefault(table["SLOT_OFS"][s], []).append(op)
    end = max(table["SLOT_OFS"]) + ROT_LAT
    for t in range(end + 1):
        landing = pending.pop(t, [])
        targets = [(space, index) for space, index, _ in landing]
        if len(set(targets)) != len(targets):
            raise ValueError("two results land on one register in cycle %d" % t)
        model.apply_writes(landing, regs, angles)
        for op in by_cycle.get(t, []):
            pending.setdefault(t + ROT_LAT, []).extend(model.execute_op(op, regs, angles))
    return regs, angles


def check_execution(table, trials, seed):
    errors = []
    rng = random.Random(seed)
    programs = (model.compression_ops(), model.reconstruction_ops())
    for trial in range(trials):
        contexts = (model.compression_context(model.random_unitary_word(rng)),
                    model.reconstruction_context(rng.getrandbits(96)))
        for d in range(2):
            expected = model.run_sequential(programs[d], *contexts[d])
            try:
                scheduled = execute_table(table, d, *contexts[d])
            except ValueError as error:
                errors.append("%s: %s" % (DIRECTIONS[d], error))
                continue
            if scheduled != expected:
                errors.append("%s trial %d: scheduled run differs from the sequential run"
                              % (DIRECTIONS[d], trial))
    return errors


def check_table(table, trials=20, seed=7):
    errors = check_slots(table) + check_collisions(table) + check_program_order(table)
    errors += check_execution(table, trials, seed)
    return errors


# FAULT INJECTION
def inject_collision(table):
    """Moves the last slot onto a residue its rotator already uses."""
    s = NSLOT - 1
    rotator = table["SLOT_ROT"][s]
    other = next(i for i in range(NSLOT) if i != s and table["SLOT_ROT"][i] == rotator)
    period = table["P"]
    table["SLOT_OFS"][s] += (table["SLOT_OFS"][other] - table["SLOT_OFS"][s]) % period


def inject_hazard(table):
    """Swaps the compression ops of the first and last occupied slots."""
    occupied = [s for s, op in enumerate(table["OPS"][0]) if op is not None]
    ops = table["OPS"][0]
    ops[occupied[0]], ops[occupied[-1]] = ops[occupied[-1]], ops[occupied[0]]


# OUTPUT
def sv_list(values, per_line=18, indent="    "):
    lines = []
    for i in range(0, len(values), per_line):
        lines.append(indent + ", ".join(str(v) for v in values[i:i + per_line]))
    return ",\n".join(lines)


def op_fields(op):
    if op is None:
        return {"OP_KIND": 0, "OP_SRC_X": 0, "OP_SRC_Y": 0, "OP_SRC_Z": 0, "OP_ZNEG": 0,
                "OP_DST_X": 0, "OP_DST_Y": 0, "OP_DST_Z": -1}
    return {"OP_KIND": op.kind, "OP_SRC_X": op.src_x, "OP_SRC_Y": op.src_y,
            "OP_SRC_Z": op.src_z if op.kind == model.ROT else 0,
            "OP_ZNEG": op.zneg if op.kind == model.ROT else 0,
            "OP_DST_X": op.dst_x, "OP_DST_Y": op.dst_y,
            "OP_DST_Z": op.dst_z if op.kind == model.VEC else -1}


FIELD_NOTES = {
    "OP_KIND": "0 = idle, 1 = VEC, 2 = ROT",
    "OP_SRC_X": "R index of x operand",
    "OP_SRC_Y": "R index of y operand",
    "OP_SRC_Z": "Z index of the rotation angle (ROT), else 0",
    "OP_ZNEG": "1: rotate by -Z (compression), 0: +Z",
    "OP_DST_X": "R index written with x result (VEC: magnitude)",
    "OP_DST_Y": "R index written with y result (VEC: written with 0)",
    "OP_DST_Z": "Z index written with the VEC angle, else -1",
}


def write_package(table, path):
    lines = ["// Generated by model/gen_schedule.py --L %d; do not edit, run the generator again." % table["L"],
             "package csx_sched_pkg;",
             "  localparam int L = %d;            // rotators" % table["L"],
             "  localparam int P = %d;            // admission interval" % table["P"],
             "  localparam int ROT_LAT = %d;" % ROT_LAT,
             "  localparam int TONE_LAT = %d;   // offset (from admission) at which the last result is visible"
             % table["TONE_LAT"],
             "  localparam int NSLOT = %d;" % NSLOT,
             "",
             "  // rotator of slot s",
             "  localparam int SLOT_ROT [NSLOT] = '{",
             sv_list(table["SLOT_ROT"]),
             "  };",
             "",
             "  // issue offset of slot s (cycles after admission)",
             "  localparam int SLOT_OFS [NSLOT] = '{",
             sv_list(table["SLOT_OFS"]),
             "  };",
             "",
             "  // per direction d (0 = compression, 1 = reconstruction) and slot s"]
    for field, note in FIELD_NOTES.items():
        rows = []
        for d in range(2):
            values = [op_fields(op)[field] for op in table["OPS"][d]]
            rows.append("    '{\n" + sv_list(values, indent="      ") + "\n    }")
        lines += ["", "  // %s" % note,
                  "  localparam int %s [2][NSLOT] = '{" % field,
                  ",\n".join(rows),
                  "  };"]
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def op_text(op):
    if op is None:
        return "idle"
    if op.kind == model.VEC:
        return "VEC R%d,R%d -> Z%d" % (op.src_x, op.src_y, op.dst_z)
    return "ROT R%d,R%d by %sZ%d" % (op.src_x, op.src_y, "-" if op.zneg else "+", op.src_z)


def utilization(table):
    lines = []
    for rotator in range(table["L"]):
        counts = [sum(1 for s in range(NSLOT) if table["SLOT_ROT"][s] == rotator
                      and table["OPS"][d][s] is not None) for d in range(2)]
        lines.append("rotator %d: compression %d/%d (%.0f%%), reconstruction %d/%d (%.0f%%)"
                     % (rotator, counts[0], table["P"], 100.0 * counts[0] / table["P"],
                        counts[1], table["P"], 100.0 * counts[1] / table["P"]))
    return lines


def in_flight(table):
    return math.ceil(table["TONE_LAT"] / table["P"])


def write_text(table, path):
    lines = ["Modulo schedule for L = %d, P = %d, ROT_LAT = %d, TONE_LAT = %d, tones in flight = %d"
             % (table["L"], table["P"], ROT_LAT, table["TONE_LAT"], in_flight(table)),
             "",
             "%4s %4s %6s %7s  %-28s %s" % ("slot", "rot", "offset", "residue", "compression", "reconstruction")]
    for s in range(NSLOT):
        lines.append("%4d %4d %6d %7d  %-28s %s"
                     % (s, table["SLOT_ROT"][s], table["SLOT_OFS"][s], table["SLOT_OFS"][s] % table["P"],
                        op_text(table["OPS"][0][s]), op_text(table["OPS"][1][s])))
    lines += [""] + utilization(table)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--L", type=int, default=3, choices=LEGAL_L)
    parser.add_argument("--out", help="schedule package to write")
    parser.add_argument("--table", help="readable table to write")
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--inject-collision", action="store_true")
    parser.add_argument("--inject-hazard", action="store_true")
    args = parser.parse_args()

    table = build_schedule(args.L)
    if args.inject_collision:
        inject_collision(table)
    if args.inject_hazard:
        inject_hazard(table)

    errors = check_table(table, trials=args.trials)
    for error in errors[:20]:
        print("ERROR:", error)
    print("L = %d, P = %d, TONE_LAT = %d (dependency bound %d), tones in flight = %d"
          % (table["L"], table["P"], table["TONE_LAT"], table["BOUND"], in_flight(table)))
    if errors:
        print("schedule check FAILED (%d errors)" % len(errors))
        return 1
    for line in utilization(table):
        print(line)
    print("schedule check passed")

    if args.out:
        write_package(table, args.out)
    if args.table:
        os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
        write_text(table, args.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
