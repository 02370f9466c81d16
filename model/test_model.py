#!/usr/bin/env python3
import filecmp
import math
import itertools
import os
import random
import subprocess
import sys
import tempfile
import zlib

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import csx_model as model
import gen_cases
import gen_schedule

STEP = math.pi / 256
ANGLE_LSB = 2 * math.pi / 65536
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL:", message)


def to_complex(word):
    codes = model.unpack_matrix(word)
    return numpy.array([[complex(*codes[r][c]) for c in range(4)] for r in range(4)]) / 1024


# FLOATING-POINT REFERENCE
def float_angles(v):
    v = v * numpy.exp(-1j * numpy.angle(v[3]))[None, :]
    angles = [0.0] * 12
    for i in range(3):
        for k in range(i, 3):
            phi = numpy.angle(v[k][i])
            angles[model.phi_index(k, i)] = phi % (2 * math.pi)
            v[k, :] *= numpy.exp(-1j * phi)
        for l in range(i + 1, 4):
            psi = math.atan2(v[l][i].real, v[i][i].real)
            angles[model.psi_index(l, i)] = psi
            row_i, row_l = v[i].copy(), v[l].copy()
            v[i] = math.cos(psi) * row_i + math.sin(psi) * row_l
            v[l] = -math.sin(psi) * row_i + math.cos(psi) * row_l
    return angles


def float_rebuild(codes):
    angles = [model.dequantize(code) * 2 * math.pi / 65536 for code in codes]
    v = numpy.eye(4, dtype=complex)
    for step in model.RECONSTRUCTION_STEPS:
        angle = angles[model.ANGLE_NAMES.index(step[1])]
        if step[0] == "G":
            i, l = step[2], step[3]
            row_i, row_l = v[i].copy(), v[l].copy()
            v[i] = math.cos(angle) * row_i - math.sin(angle) * row_l
            v[l] = math.sin(angle) * row_i + math.cos(angle) * row_l
        else:
            v[step[2]] *= numpy.exp(1j * angle)
    return v


# CORDIC AND QUANTIZER
def test_cordic():
    magnitude, angle = model.cordic_vec(32768, 32768)
    check(abs(angle - 8192) <= 2, "VEC(1, 1) angle %d, expected about 8192" % angle)
    check(abs(magnitude - 46341) <= 8, "VEC(1, 1) magnitude %d, expected about 46341" % magnitude)
    magnitude, angle = model.cordic_vec(-32768, 0)
    check(abs(magnitude - 32768) <= 8 and abs(angle - 32768) <= 2, "VEC(-1, 0) gives %d, %d" % (magnitude, angle))
    x, y = model.cordic_rot(32768, 0, 16384)
    check(abs(x) <= 4 and abs(y - 32768) <= 8, "ROT(1, 0) by 90 degrees gives %d, %d" % (x, y))
    x, y = model.cordic_rot(0, 32768, 32768)
    check(abs(x) <= 4 and abs(y + 32768) <= 8, "ROT(0, 1) by 180 degrees gives %d, %d" % (x, y))

    rng = random.Random(11)
    worst = 0.0
    for _ in range(5000):
        radius = rng.uniform(4096, 32768)
        theta = rng.uniform(-math.pi, math.pi)
        x = int(radius * math.cos(theta))
        y = int(radius * math.sin(theta))
        magnitude, angle = model.cordic_vec(x, y)
        reference = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (angle - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
        check(abs(error) <= 10, "VEC(%d, %d) angle %d, reference %.1f" % (x, y, angle, reference))
        check(abs(magnitude - math.hypot(x, y)) <= 8, "VEC(%d, %d) magnitude %d" % (x, y, magnitude))
        if failures:
            return
    print("worst VEC angle error %.1f binary-angle units" % worst)


def test_quantizer():
    check(model.quantize_phi(0) == 0 and model.quantize_phi(65535) == 511, "phi code ends")
    check(model.quantize_psi(0xC000) == 0, "negative psi must give code 0")
    check(model.quantize_psi(16384) == 127 and model.quantize_psi(16383) == 127, "psi code top")
    check(model.quantize_psi(127) == 0 and model.quantize_psi(128) == 1, "psi code steps")
    check(model.dequantize(0) == 64 and model.dequantize(511) == 65472, "dequantized ends")
    codes = list(range(12))
    check(model.unpack_angles(model.pack_angles(codes)) == codes, "angle word packing")
    check(model.pack_angles([0] * 11 + [0x7F]) == 0x7F << 89, "psi43 sits in [95:89]")


# ALGORITHM
def test_algorithm():
    rng = random.Random(5)
    worst_angle = worst_rebuild = worst_round_trip = 0.0
    for _ in range(100):
        word = model.random_unitary_word(rng)
        v = to_complex(word)
        reference = float_angles(v.copy())
        angle_word = model.compress(word)
        codes = model.unpack_angles(angle_word)
        # A phi is sent relative to a last-row phase that the datapath measures after the earlier
        # columns, so only psi is held to its floating-point angle here. Both meet in test_rebuild.
        for a in range(12):
            if not model.ANGLE_IS_PSI[a]:
                continue
            value = model.dequantize(codes[a]) * 2 * math.pi / 65536
            error = (value - reference[a] + math.pi) % (2 * math.pi) - math.pi
            worst_angle = max(worst_angle, abs(error) / STEP)

        rebuilt = to_complex(model.reconstruct(angle_word))
        worst_rebuild = max(worst_rebuild, numpy.abs(rebuilt - float_rebuild(codes)).max() * 1024)
        normalized = v * numpy.exp(-1j * numpy.angle(v[3]))[None, :]
        worst_round_trip = max(worst_round_trip, numpy.abs(rebuilt - normalized).max() * 1024)

    for _ in range(100):
        angle_word = rng.getrandbits(96)
        rebuilt = to_complex(model.reconstruct(angle_word))
        worst_rebuild = max(worst_rebuild,
                            numpy.abs(rebuilt - float_rebuild(model.unpack_angles(angle_word))).max() * 1024)

    print("psi error %.2f steps, rebuild error %.2f codes, round trip %.1f codes"
          % (worst_angle, worst_rebuild, worst_round_trip))
    check(worst_angle <= 1.0, "psi off the floating-point angle by %.2f steps" % worst_angle)
    check(worst_rebuild <= 2.0, "rebuilt matrix off the floating-point rebuild by %.2f codes" % worst_rebuild)
    # Round trip error is set by the 9/7-bit angle steps, not by the datapath.
    check(worst_round_trip <= 24.0, "round trip off by %.1f codes" % worst_round_trip)


# REBUILD AGAINST THE EXACT DECOMPOSITION
# The yardstick is the 802.11 decomposition in floating point (last-row phase taken out of each
# column, psi in [0, pi/2]) quantized with the same codebook and rebuilt in floating point.
def exact_codes(v):
    v = v.copy()
    codes = [0] * 12
    for i in range(3):
        v[:, i] *= numpy.exp(-1j * numpy.angle(v[3, i]))
        for k in range(i, 3):
            phi = numpy.angle(v[k, i]) % (2 * math.pi)
            codes[model.phi_index(k, i)] = int(phi / STEP) % 512
            v[k, :] *= numpy.exp(-1j * phi)
        for l in range(i + 1, 4):
            psi = math.atan2(abs(v[l, i]), v[i, i].real)
            codes[model.psi_index(l, i)] = min(int(psi / STEP), 127)
            row_i, row_l = v[i].copy(), v[l].copy()
            v[i] = math.cos(psi) * row_i + math.sin(psi) * row_l
            v[l] = -math.sin(psi) * row_i + math.cos(psi) * row_l
    return codes


def rebuild_error(v, rebuilt):
    """Largest column 2-norm of rebuilt - V after the best phase of each column."""
    worst = 0.0
    for c in range(4):
        inner = numpy.vdot(v[:, c], rebuilt[:, c])
        phase = inner / abs(inner) if abs(inner) > 0 else 1.0
        worst = max(worst, numpy.linalg.norm(rebuilt[:, c] - phase * v[:, c]))
    return worst


def to_word(v):
    return model.pack_matrix([[(int(round(v[r][c].real * 1024)), int(round(v[r][c].imag * 1024)))
                               for c in range(4)] for r in range(4)])


def sparse_unitary(rng):
    """A unitary matrix from random 802.11 angles, many psi at or within 0.02 of 0 and pi/2 and many phi
    near a multiple of pi/2, with shuffled rows and columns and phased rows and columns."""
    angles = []
    for a in range(12):
        if model.ANGLE_IS_PSI[a]:
            pick = rng.random()
            if pick < 0.1:
                angles.append(rng.choice([0.0, math.pi / 2]))
            elif pick < 0.35:
                angles.append(rng.uniform(0, 0.02))
            elif pick < 0.6:
                angles.append(math.pi / 2 - rng.uniform(0, 0.02))
            else:
                angles.append(rng.uniform(0, math.pi / 2))
        elif rng.random() < 0.5:
            angles.append(rng.randrange(4) * math.pi / 2 + rng.uniform(-0.02, 0.02))
        else:
            angles.append(rng.uniform(-math.pi, math.pi))
    v = float_rebuild_angles(angles)
    rows = list(range(4))
    columns = list(range(4))
    rng.shuffle(rows)
    rng.shuffle(columns)
    v = v[rows][:, columns]
    for r in range(4):
        v[r] *= 1j ** rng.randrange(4)
    for c in range(4):
        spread = 0.01 if rng.random() < 0.5 else math.pi
        v[:, c] *= 1j ** rng.randrange(4) * numpy.exp(1j * rng.uniform(-spread, spread))
    return v


def float_rebuild_angles(angles):
    v = numpy.eye(4, dtype=complex)
    for step in model.RECONSTRUCTION_STEPS:
        angle = angles[model.ANGLE_NAMES.index(step[1])]
        if step[0] == "G":
            i, l = step[2], step[3]
            row_i, row_l = v[i].copy(), v[l].copy()
            v[i] = math.cos(angle) * row_i - math.sin(angle) * row_l
            v[l] = math.sin(angle) * row_i + math.cos(angle) * row_l
        else:
            v[step[2]] *= numpy.exp(1j * angle)
    return v


# Twelve angles, each allowed half a step of quantization and 32 LSB of datapath error. A change d of
# one angle moves a rebuilt column by at most d.
REBUILD_BOUND = 12 * (STEP / 2 + 32 * ANGLE_LSB)


def test_rebuild():
    rng = random.Random(20)
    permutations = [gen_cases.phased_permutation(order, phases)
                    for order in itertools.permutations(range(4))
                    for phases in itertools.product(range(4), repeat=4)]
    sets = [("anti-identity", [gen_cases.anti_identity()]),
            ("sparse example", [model.pack_matrix(gen_cases.SPARSE_EXAMPLE)]),
            ("phased permutations", permutations),
            ("sparse random", [to_word(sparse_unitary(rng)) for _ in range(3000)]),
            ("dense random", [model.random_unitary_word(rng) for _ in range(300)])]
    for name, words in sets:
        worst_exact = worst_model = 0.0
        over = 0
        for word in words:
            v = to_complex(word)
            exact = rebuild_error(v, float_rebuild(exact_codes(v)))
            error = rebuild_error(v, float_rebuild(model.unpack_angles(model.compress(word))))
            worst_exact = max(worst_exact, exact)
            worst_model = max(worst_model, error)
            over += error > REBUILD_BOUND
        print("%-20s %5d matrices, worst rebuild error %.4f, exact decomposition %.4f"
              % (name, len(words), worst_model, worst_exact))
        check(over == 0, "%s: %d of %d rebuilt beyond %.3f" % (name, over, len(words), REBUILD_BOUND))
        # One code step on top of the exact decomposition's own worst case allows for a datapath error
        # that moves one angle across a step boundary.
        check(worst_model <= worst_exact + STEP,
              "%s: worst rebuild error %.4f against %.4f for the exact decomposition"
              % (name, worst_model, worst_exact))


# SCHEDULE
def test_schedule():
    for L in gen_schedule.LEGAL_L:
        table = gen_schedule.build_schedule(L)
        errors = gen_schedule.check_table(table, trials=4)
        check(not errors, "L = %d schedule: %s" % (L, errors[:3]))
        check(table["TONE_LAT"] <= table["BOUND"] + 15, "L = %d TONE_LAT %d" % (L, table["TONE_LAT"]))
        print("L = %d: TONE_LAT %d, tones in flight %d" % (L, table["TONE_LAT"], gen_schedule.in_flight(table)))

    package = os.path.join(ROOT, "rtl", "gen", "csx_sched_pkg.sv")
    with open(package) as handle:
        text = handle.read()
    L = int(text.split("localparam int L = ")[1].split(";")[0])
    with tempfile.TemporaryDirectory() as scratch:
        fresh = os.path.join(scratch, "csx_sched_pkg.sv")
        gen_schedule.write_package(gen_schedule.build_schedule(L), fresh)
        check(filecmp.cmp(fresh, package, shallow=False), "rtl/gen/csx_sched_pkg.sv is stale")

    for command in (["verilator", "--lint-only", package], ["yosys", "-q", "-p", "read_slang " + package]):
        try:
            run = subprocess.run(command, capture_output=True, text=True)
            check(run.returncode == 0, "%s rejects the package: %s" % (command[0], run.stderr[-300:]))
        except FileNotFoundError:
            check(False, "%s not found, package not parsed" % command[0])


def test_injected_faults():
    script = os.path.join(HERE, "gen_schedule.py")
    for option, word in (("--inject-collision", "collision"), ("--inject-hazard", "issues at")):
        run = subprocess.run([sys.executable, script, "--trials", "2", option], capture_output=True, text=True)
        check(run.returncode == 1 and word in run.stdout,
              "%s was not caught (exit %d)" % (option, run.returncode))


# FRAMES AND DIRECTORY
def test_frames():
    check(zlib.crc32(b"123456789") == 0xCBF43926, "CRC-32 check value")
    check(model.MAX_FRAME_BEATS == 194, "largest frame is 194 beats")
    check(model.frame_length(1) == 3 and model.frame_length(4) == 5 and model.frame_length(5) == 6, "frame lengths")

    rng = random.Random(3)
    words = [rng.getrandbits(96) for _ in range(300)]
    frames = model.build_frames(2, words)
    check([len(f) for f in frames] == [194, 2 + 33], "frame split of 300 tones")
    directory = [0] * 64
    directory[2] = model.directory_entry(True, 100 | 3, 300)
    check(model.directory_fields(directory[2]) == (1, 100, 300), "base[1:0] forced to 0")

    rebuilt = []
    for frame in frames:
        outcome, writes = model.parse_frame(frame, directory)
        check(outcome == model.RX_ACCEPT, "good frame dropped (%s)" % outcome)
        rebuilt += [word for _, _, word in writes]
        first_g = (frame[0] >> 8) & 0x7FF
        for t, (partition, address, _) in enumerate(writes):
            check(partition == (first_g + t) % 4 and address == ((100 + first_g + t) >> 2),
                  "store address of tone %d" % (first_g + t))
    check(rebuilt == words, "payload does not survive a frame round trip")

    bad = list(frames[1])
    bad[2] ^= 1
    check(model.parse_frame(bad, directory)[0] == model.RX_DROP_CRC, "bad CRC not dropped")
    check(model.parse_frame(frames[1][:-2] + frames[1][-1:], directory)[0] == model.RX_DROP_LEN, "short frame")
    directory[2] = model.directory_entry(True, 100, 299)
    check(model.parse_frame(frames[1], directory)[0] == model.RX_DROP_DIR, "past-limit frame")
    directory[2] = model.directory_entry(True, 1800, 300)
    check(model.parse_frame(frames[1], directory)[0] == model.RX_DROP_DIR, "past-store frame")
    directory[2] = model.directory_entry(False, 100, 300)
    check(model.parse_frame(frames[1], directory)[0] == model.RX_DROP_DIR, "invalid slot")


def test_store_mapping():
    check(model.store_location(0) == (0, 0, 0, 0), "index 0")
    check(model.store_location(7) == (3, 1, 1, 0), "index 7")
    check(model.store_location(0x7FF) == (3, 511, 1, 255), "index 2047")
    check(model.store_location(12) == (0, 3, 0, 1), "index 12")


# TONE GROUPING
def test_tone_sets():
    sizes = {"he20_ng4": 64, "he20_ng16": 20, "he80_ng4": 250, "he80_ng16": 64}
    for name, setup in gen_cases.HE_TONE_SETS.items():
        kept = gen_cases.kept_tones(setup)
        check(kept == setup["expected"], "%s: kept tones differ from the feedback set" % name)
        check(len(kept) == sizes[name], "%s: %d tones kept" % (name, len(kept)))
    check(model.range_register(-4, 120, True) == 0x8078_0FFC, "RANGE register encoding")


def test_cases_current():
    with tempfile.TemporaryDirectory() as scratch:
        run = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", scratch],
                             capture_output=True, text=True)
        check(run.returncode == 0, "gen_cases.py failed")
        committed = os.path.join(ROOT, "tests", "cases")
        names = sorted(os.listdir(scratch))
        check(names == sorted(n for n in os.listdir(committed) if n.endswith(".hex")), "case file list differs")
        for name in names:
            check(filecmp.cmp(os.path.join(scratch, name), os.path.join(committed, name), shallow=False),
                  "tests/cases/%s is stale" % name)


def main():
    for test in (test_cordic, test_quantizer, test_algorithm, test_rebuild, test_schedule, test_injected_faults,
                 test_frames, test_store_mapping, test_tone_sets, test_cases_current):
        before = len(failures)
        test()
        print("%-22s %s" % (test.__name__, "ok" if len(failures) == before else "FAILED"))
    if failures:
        print("%d failures" % len(failures))
        return 1
    print("all model tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
