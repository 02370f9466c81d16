import zlib
from collections import namedtuple

# CORDIC
ANGLE_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
GAIN = 19898
VALUE_BITS = 18
ROT_LAT = 20


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed16(z):
    return wrap(z, 16)


def gain_correct(v):
    return saturate((v * GAIN + 16384) >> 15, VALUE_BITS)


def micro_rotations(x, y, z, vectoring):
    for i, step in enumerate(ANGLE_TABLE):
        if vectoring:
            d = 1 if y < 0 else -1
        else:
            d = 1 if signed16(z) >= 0 else -1
        x, y, z = (wrap(x - d * (y >> i), VALUE_BITS),
                   wrap(y + d * (x >> i), VALUE_BITS),
                   (z - d * step) & 0xFFFF)
    return x, y, z


def cordic_vec(x, y):
    z = 0
    if x < 0:
        x = wrap(-x, VALUE_BITS)
        y = wrap(-y, VALUE_BITS)
        z = 32768
    x, y, z = micro_rotations(x, y, z, True)
    # The angle of a zero vector is 0. Only a zero vector leaves x at 0.
    if x == 0:
        z = 0
    return gain_correct(x), z


def cordic_rot(x, y, z):
    zs = signed16(z)
    if zs >= 16384 or zs < -16384:
        x = wrap(-x, VALUE_BITS)
        y = wrap(-y, VALUE_BITS)
        z = (z - 32768) & 0xFFFF
    x, y, z = micro_rotations(x, y, z, False)
    return gain_correct(x), gain_correct(y)


# QUANTIZER
def quantize_phi(z):
    return (z & 0xFFFF) >> 7


def clamp_psi(z):
    """A psi is stored in [0, 16383], so the rotations use the angle that is sent."""
    zs = signed16(z)
    return 0 if zs < 0 else min(zs, 16383)


def quantize_psi(z):
    zs = signed16(z)
    if zs < 0:
        return 0
    if zs >= 16384:
        return 127
    return zs >> 7


def dequantize(code):
    return code * 128 + 64


# 802.11 order: phi11 phi21 phi31 psi21 psi31 psi41 phi22 phi32 psi32 psi42 phi33 psi43
ANGLE_NAMES = ["phi11", "phi21", "phi31", "psi21", "psi31", "psi41",
               "phi22", "phi32", "psi32", "psi42", "phi33", "psi43"]
ANGLE_IS_PSI = [name.startswith("psi") for name in ANGLE_NAMES]
ANGLE_BITS = [7 if psi else 9 for psi in ANGLE_IS_PSI]
ANGLE_LSB = [sum(ANGLE_BITS[:a]) for a in range(12)]


def phi_index(k, i):
    return ANGLE_NAMES.index("phi%d%d" % (k + 1, i + 1))


def psi_index(l, i):
    return ANGLE_NAMES.index("psi%d%d" % (l + 1, i + 1))


def pack_angles(codes):
    word = 0
    for a in range(12):
        word |= (codes[a] & ((1 << ANGLE_BITS[a]) - 1)) << ANGLE_LSB[a]
    return word


def unpack_angles(word):
    return [(word >> ANGLE_LSB[a]) & ((1 << ANGLE_BITS[a]) - 1) for a in range(12)]


# Z register of the last-row phase that phi(k, i) is taken relative to, for i = 0 to 2
def column_phase_index(i):
    return 12 + i


def phi_column(a):
    return int(ANGLE_NAMES[a][4]) - 1


def quantize_angles(z_list):
    codes = []
    for a in range(12):
        if ANGLE_IS_PSI[a]:
            codes.append(quantize_psi(z_list[a]))
        else:
            codes.append(quantize_phi(z_list[a] - z_list[column_phase_index(phi_column(a))]))
    return codes


# MATRIX WORDS
def pack_matrix(codes):
    """codes[r][c] = (re, im), 12-bit signed."""
    word = 0
    for r in range(4):
        for c in range(4):
            e = 4 * r + c
            re, im = codes[r][c]
            word |= (re & 0xFFF) << (24 * e)
            word |= (im & 0xFFF) << (24 * e + 12)
    return word


def unpack_matrix(word):
    codes = [[None] * 4 for _ in range(4)]
    for r in range(4):
        for c in range(4):
            e = 4 * r + c
            codes[r][c] = (wrap(word >> (24 * e), 12), wrap(word >> (24 * e + 12), 12))
    return codes


def random_unitary_word(rng):
    """Orthonormal columns from the QR of a complex Gaussian matrix, 1.0 = 1024."""
    import numpy
    gaussian = numpy.array([[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(4)])
    q, _ = numpy.linalg.qr(gaussian)
    return pack_matrix([[(int(round(q[r][c].real * 1024)), int(round(q[r][c].imag * 1024))) for c in range(4)]
                        for r in range(4)])


# CONTEXT AND OPS
def reg_re(r, c):
    return 2 * (4 * r + c)


def reg_im(r, c):
    return 2 * (4 * r + c) + 1


VEC = 1
ROT = 2

Op = namedtuple("Op", "kind src_x src_y src_z zneg dst_x dst_y dst_z")


def vec_op(x, y, dst_z):
    return Op(VEC, x, y, 0, 0, x, y, dst_z)


def rot_op(x, y, z, zneg):
    return Op(ROT, x, y, z, zneg, x, y, -1)


def op_reads(op):
    reads = [("R", op.src_x), ("R", op.src_y)]
    if op.kind == ROT:
        reads.append(("Z", op.src_z))
    return reads


def op_writes(op):
    writes = [("R", op.dst_x), ("R", op.dst_y)]
    if op.kind == VEC:
        writes.append(("Z", op.dst_z))
    return writes


def compression_ops():
    """Column 3 follows from columns 0 to 2 up to its phase, so no op touches it."""
    ops = []
    for i in range(3):
        # phase of the last row, kept for the quantizer and taken out of the rest of that row
        a = column_phase_index(i)
        ops.append(vec_op(reg_re(3, i), reg_im(3, i), a))
        for c in range(i + 1, 3):
            ops.append(rot_op(reg_re(3, c), reg_im(3, c), a, 1))

        # phases of column i
        for k in range(i, 3):
            ops.append(vec_op(reg_re(k, i), reg_im(k, i), phi_index(k, i)))
            for c in range(i + 1, 3):
                ops.append(rot_op(reg_re(k, c), reg_im(k, c), phi_index(k, i), 1))

        # Givens rotations below the diagonal
        for l in range(i + 1, 4):
            ops.append(vec_op(reg_re(i, i), reg_re(l, i), psi_index(l, i)))
            for c in range(i + 1, 3):
                ops.append(rot_op(reg_re(i, c), reg_re(l, c), psi_index(l, i), 1))
                ops.append(rot_op(reg_im(i, c), reg_im(l, c), psi_index(l, i), 1))
    return ops


RECONSTRUCTION_STEPS = [
    ("G", "psi43", 2, 3), ("D", "phi33", 2), ("G", "psi42", 1, 3), ("G", "psi32", 1, 2),
    ("D", "phi22", 1), ("D", "phi32", 2), ("G", "psi41", 0, 3), ("G", "psi31", 0, 2),
    ("G", "psi21", 0, 1), ("D", "phi11", 0), ("D", "phi21", 1), ("D", "phi31", 2),
]


def reconstruction_ops():
    ops = []
    for step in RECONSTRUCTION_STEPS:
        angle = ANGLE_NAMES.index(step[1])
        if step[0] == "G":
            i, l = step[2], step[3]
            for c in range(4):
                ops.append(rot_op(reg_re(i, c), reg_re(l, c), angle, 0))
                ops.append(rot_op(reg_im(i, c), reg_im(l, c), angle, 0))
        else:
            k = step[2]
            for c in range(4):
                ops.append(rot_op(reg_re(k, c), reg_im(k, c), angle, 0))
    return ops


def execute_op(op, regs, angles):
    """Returns the list of (space, index, value) writes of one op."""
    x = regs[op.src_x]
    y = regs[op.src_y]
    if op.kind == VEC:
        magnitude, angle = cordic_vec(x, y)
        if op.dst_z < 12 and ANGLE_IS_PSI[op.dst_z]:
            angle = clamp_psi(angle)
        return [("R", op.dst_x, magnitude), ("R", op.dst_y, 0), ("Z", op.dst_z, angle)]
    z = angles[op.src_z]
    if op.zneg:
        z = (-z) & 0xFFFF
    x, y = cordic_rot(x, y, z)
    return [("R", op.dst_x, x), ("R", op.dst_y, y)]


def apply_writes(writes, regs, angles):
    for space, index, value in writes:
        if space == "R":
            regs[index] = value
        else:
            angles[index] = value


def run_sequential(ops, regs, angles):
    regs = list(regs)
    angles = list(angles)
    for op in ops:
        apply_writes(execute_op(op, regs, angles), regs, angles)
    return regs, angles


# COMPRESSION AND RECONSTRUCTION
def compression_context(matrix_word):
    codes = unpack_matrix(matrix_word)
    regs = [0] * 32
    for r in range(4):
        for c in range(4):
            regs[reg_re(r, c)] = codes[r][c][0] << 5
            regs[reg_im(r, c)] = codes[r][c][1] << 5
    return regs, [0] * 16


def reconstruction_context(angle_word):
    regs = [0] * 32
    for d in range(4):
        regs[reg_re(d, d)] = 32768
    angles = [dequantize(code) for code in unpack_angles(angle_word)] + [0] * 4
    return regs, angles


def compression_result(regs, angles):
    return pack_angles(quantize_angles(angles))


def reconstruction_result(regs, angles):
    codes = [[(saturate((regs[reg_re(r, c)] + 16) >> 5, 12),
               saturate((regs[reg_im(r, c)] + 16) >> 5, 12)) for c in range(4)] for r in range(4)]
    return pack_matrix(codes)


def compress(matrix_word):
    regs, angles = run_sequential(compression_ops(), *compression_context(matrix_word))
    return compression_result(regs, angles)


def reconstruct(angle_word):
    regs, angles = run_sequential(reconstruction_ops(), *reconstruction_context(angle_word))
    return reconstruction_result(regs, angles)


# TONE GROUPING
def tone_kept(tone, ranges, extras, ng):
    """ranges: list of (first, last, enable); extras: list of (tone, enable)."""
    for first, last, enable in ranges:
        if enable and first <= tone <= last and (tone - first) % ng == 0:
            return True
    return any(enable and tone == extra for extra, enable in extras)


def group_tones(tones, ranges, extras, ng):
    return [t for t in tones if tone_kept(t, ranges, extras, ng)]


def partition_of(g):
    return g % 4


# REGISTER ENCODING
def range_register(first, last, enable):
    return (first & 0xFFF) | ((last & 0xFFF) << 16) | (int(bool(enable)) << 31)


def extra_register(tone, enable):
    return (tone & 0xFFF) | (int(bool(enable)) << 31)


# FRAMES
MAX_TONES = 256
MAX_FRAME_BEATS = 2 + (3 * MAX_TONES + 3) // 4
RX_BUFFER_BEATS = 256


def payload_beats(count):
    return (3 * count + 3) // 4


def frame_length(count):
    return 2 + payload_beats(count)


def frame_header(slot, first_g, count):
    return (slot & 0x3F) | ((first_g & 0x7FF) << 8) | ((count & 0x1FF) << 32)


def beats_crc(beats):
    data = b"".join(beat.to_bytes(16, "little") for beat in beats)
    return zlib.crc32(data) & 0xFFFFFFFF


def build_frame(slot, first_g, words):
    count = len(words)
    payload = 0
    for t, word in enumerate(words):
        payload |= word << (96 * t)
    beats = [frame_header(slot, first_g, count)]
    mask = (1 << 128) - 1
    for b in range(payload_beats(count)):
        beats.append((payload >> (128 * b)) & mask)
    beats.append(beats_crc(beats))
    return beats


def build_frames(slot, words):
    frames = []
    for first_g in range(0, len(words), MAX_TONES):
        frames.append(build_frame(slot, first_g, words[first_g:first_g + MAX_TONES]))
    return frames


# DIRECTORY
def directory_entry(valid, base, limit):
    return (int(bool(valid)) << 27) | ((base & 0x7FC) << 16) | (limit & 0xFFF)


def directory_fields(entry):
    return (entry >> 27) & 1, (entry >> 16) & 0x7FF, entry & 0xFFF


RX_ACCEPT = "accept"
RX_DROP_LEN = "len"
RX_DROP_CRC = "crc"
RX_DROP_DIR = "dir"


def parse_frame(beats, directory):
    """Returns (outcome, list of (partition, address, angle word))."""
    if not beats or len(beats) > RX_BUFFER_BEATS:
        return RX_DROP_LEN, []
    header = beats[0]
    slot = header & 0x3F
    first_g = (header >> 8) & 0x7FF
    count = (header >> 32) & 0x1FF
    if count == 0 or count > MAX_TONES or len(beats) != frame_length(count):
        return RX_DROP_LEN, []
    if (beats[-1] & 0xFFFFFFFF) != beats_crc(beats[:-1]):
        return RX_DROP_CRC, []
    valid, base, limit = directory_fields(directory[slot])
    if not valid or first_g + count > limit or base + first_g + count > 2048:
        return RX_DROP_DIR, []
    payload = 0
    for b, beat in enumerate(beats[1:-1]):
        payload |= beat << (128 * b)
    writes = []
    for t in range(count):
        g = first_g + t
        word = (payload >> (96 * t)) & ((1 << 96) - 1)
        writes.append((partition_of(g), ((base + g) >> 2) & 0x1FF, word))
    return RX_ACCEPT, writes


# STORE MAPPING
def store_location(index):
    """Matrix index (11 bits) -> (partition, address, bank, row)."""
    address = (index >> 2) & 0x1FF
    bank = bin(address).count("1") & 1
    return index & 3, address, bank, address >> 1
