#!/usr/bin/env python3
import argparse
import bisect
import cmath
import math
import random
import sys
from dataclasses import dataclass, field

# FORMATS AND LIMITS

GROUPS_MAX = 512
STORE_ENTRIES = 512
CODEBOOKS = {0: (2, 4), 1: (4, 6), 2: (5, 7), 3: (7, 9)}  # codebook: (bpsi, bphi)

ANGLE_NAMES = ("phi11", "phi21", "phi31", "psi21", "psi31", "psi41",
               "phi22", "phi32", "psi32", "psi42",
               "phi33", "psi43")
ANGLE_COUNT = {1: 6, 2: 10, 3: 12, 4: 12}

ERR_NONE = 0
ERR_GROUPS = 1
ERR_RANGE = 2
ERR_NC = 3
ERR_CODEBOOK = 4
ERR_SHORT = 5
ERR_LONG = 6
ERR_HEADER = 7

USED_TONE_MAX = 1012
USED_TONE_MIN = 12

RU_START = (
    -1012, -985, -957, -931, -904, -877, -851, -823, -797, -770, -743, -715, -689, -662, -635, -609,
    -581, -555, -528, -495, -468, -440, -414, -387, -360, -334, -306, -280, -253, -226, -198, -172,
    -145, -118, -92, -64, -38, 12, 39, 67, 93, 120, 147, 173, 201, 227, 254, 281, 309, 335, 362, 389,
    415, 443, 469, 496, 529, 556, 584, 610, 637, 664, 690, 718, 744, 771, 798, 826, 852, 879, 906,
    932, 960, 986)
RU_COUNT = len(RU_START)


# INTEGER HELPERS

# signed saturation
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


# divide by 2**shift, round half to even
def rne(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# TRIG TABLES

def _rounded_sine_table(steps, last):
    table = []
    for index in range(last + 1):
        exact = 4096 * math.sin(math.pi * index / steps)
        # A value this close to a rounding tie would make the table depend on the libm.
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise ArithmeticError(f"sine table entry {index} is too close to a tie")
        table.append(math.floor(exact + 0.5))
    return tuple(table)


TRIG_TABLE = _rounded_sine_table(512, 256)   # decoder T[w], w = 0..256
CSD_TABLE = _rounded_sine_table(1024, 512)   # CSD S[w], w = 0..512


# psi = w*pi/512, Q1.12
def psi_cos_sin(w):
    return TRIG_TABLE[256 - w], TRIG_TABLE[w]


# phi = u*pi/512, Q1.12
def phi_cos_sin(u):
    quadrant = (u >> 8) & 3
    r = u & 0xFF
    if quadrant == 0:
        return TRIG_TABLE[256 - r], TRIG_TABLE[r]
    if quadrant == 1:
        return -TRIG_TABLE[r], TRIG_TABLE[256 - r]
    if quadrant == 2:
        return -TRIG_TABLE[256 - r], -TRIG_TABLE[r]
    return TRIG_TABLE[r], -TRIG_TABLE[256 - r]


# CSD angle pi*p/1024, Q1.12
def csd_cos_sin(p):
    quadrant = (p >> 9) & 3
    r = p & 0x1FF
    if quadrant == 0:
        return CSD_TABLE[512 - r], CSD_TABLE[r]
    if quadrant == 1:
        return -CSD_TABLE[r], CSD_TABLE[512 - r]
    if quadrant == 2:
        return -CSD_TABLE[512 - r], -CSD_TABLE[r]
    return CSD_TABLE[r], -CSD_TABLE[512 - r]


# REPORT FORMAT

@dataclass(frozen=True)
class Header:
    groups: int
    base: int
    nc: int
    codebook: int
    tag: int


# angle kinds in report order
def angle_kinds(nc):
    return [name[:3] for name in ANGLE_NAMES[:ANGLE_COUNT[nc]]]


# field widths in report order
def field_widths(nc, codebook):
    bpsi, bphi = CODEBOOKS[codebook]
    return [bphi if kind == "phi" else bpsi for kind in angle_kinds(nc)]


# bits per group Bg
def group_bits(nc, codebook):
    return sum(field_widths(nc, codebook))


# data beats D
def data_beat_count(groups, nc, codebook):
    return -(-groups * group_bits(nc, codebook) // 64)


# Fields are masked to their widths and not checked, so that the bench can build bad headers.
def pack_header(groups, base, nc, codebook, tag=0):
    word = to_unsigned(groups, 10)
    word |= to_unsigned(base, 9) << 16
    word |= to_unsigned(nc, 3) << 32
    word |= to_unsigned(codebook, 3) << 36
    word |= to_unsigned(tag, 16) << 48
    return word


# header fields
def parse_header(word):
    return Header(groups=word & 0x3FF,
                  base=(word >> 16) & 0x1FF,
                  nc=(word >> 32) & 0x7,
                  codebook=(word >> 36) & 0x7,
                  tag=(word >> 48) & 0xFFFF)


# Header error code 0 to 4. With several bad fields the lowest code is returned.
def check_header(word):
    header = parse_header(word)
    if header.groups < 1 or header.groups > GROUPS_MAX:
        return ERR_GROUPS
    if header.base + header.groups > STORE_ENTRIES:
        return ERR_RANGE
    if header.nc < 1 or header.nc > 4:
        return ERR_NC
    if header.codebook not in CODEBOOKS:
        return ERR_CODEBOOK
    return ERR_NONE


# header and data beats from the field values q of each group
def pack_report(groups, base, nc, codebook, tag, angles):
    if len(angles) != groups:
        raise ValueError("need one angle list per group")
    widths = field_widths(nc, codebook)
    stream = 0
    position = 0
    for group in angles:
        if len(group) != len(widths):
            raise ValueError(f"need {len(widths)} angle fields per group")
        for value, width in zip(group, widths):
            if not 0 <= value < (1 << width):
                raise ValueError(f"angle field {value} does not fit in {width} bits")
            stream |= value << position
            position += width
    beats = [pack_header(groups, base, nc, codebook, tag)]
    for index in range(data_beat_count(groups, nc, codebook)):
        beats.append((stream >> (64 * index)) & ((1 << 64) - 1))
    return beats


# beats with fb_first and fb_last
def frame_report(beats):
    return [(data, index == 0, index == len(beats) - 1) for index, data in enumerate(beats)]


# field values q per group
def unpack_angles(header, data_beats):
    widths = field_widths(header.nc, header.codebook)
    stream = 0
    for index, beat in enumerate(data_beats):
        stream |= (beat & ((1 << 64) - 1)) << (64 * index)
    angles = []
    position = 0
    for _ in range(header.groups):
        group = []
        for width in widths:
            group.append((stream >> position) & ((1 << width) - 1))
            position += width
        angles.append(group)
    return angles


# STAGING RECORD

# phi field to u
def phi_code(q, bphi):
    return (2 * q + 1) << (9 - bphi)


# psi field to w
def psi_code(q, bpsi):
    return (2 * q + 1) << (7 - bpsi)


# u or w per field
def angle_codes(angles_q, nc, codebook):
    bpsi, bphi = CODEBOOKS[codebook]
    codes = []
    for q, kind in zip(angles_q, angle_kinds(nc)):
        codes.append(phi_code(q, bphi) if kind == "phi" else psi_code(q, bpsi))
    return codes


# staging record of one group
def make_record(angles_q, nc, codebook):
    record = 0
    for slot, code in enumerate(angle_codes(angles_q, nc, codebook)):
        record |= code << (10 * slot)
    return record


# record slots
def record_slots(record):
    return [(record >> (10 * slot)) & 0x3FF for slot in range(12)]


# staging bank and word
def staging_address(group):
    return group >> 8, group & 0xFF


# INGEST FRAMING

@dataclass
class Report:
    header: Header
    records: list


@dataclass
class Drop:
    error: int
    header: Header


# feedback framing
@dataclass
class Ingest:
    state: str = "hunt"
    header: Header = None
    expected: int = 0
    beats: list = field(default_factory=list)

    def reset(self):
        self.state = "hunt"
        self.header = None
        self.beats = []

    # A beat with fb_first inside a report can give two outcomes, the dropped report and the
    # new header's own verdict.
    def beat(self, data, first, last):
        outcomes = []
        if self.state == "report":
            if first:
                outcomes.append(Drop(ERR_HEADER, self.header))
                self.reset()
            else:
                self.beats.append(data)
                count = len(self.beats)
                if last and count < self.expected:
                    outcomes.append(Drop(ERR_SHORT, self.header))
                    self.reset()
                elif count == self.expected and not last:
                    outcomes.append(Drop(ERR_LONG, self.header))
                    self.reset()
                elif count == self.expected:
                    angles = unpack_angles(self.header, self.beats)
                    records = [make_record(group, self.header.nc, self.header.codebook)
                               for group in angles]
                    outcomes.append(Report(self.header, records))
                    self.reset()
                return outcomes

        # Outside a report, including right after a good one, only a beat with fb_first is a header.
        if not first:
            return outcomes

        header = parse_header(data)
        error = check_header(data)
        if error:
            outcomes.append(Drop(error, header))
        elif last:
            outcomes.append(Drop(ERR_SHORT, header))
        else:
            self.state = "report"
            self.header = header
            self.expected = data_beat_count(header.groups, header.nc, header.codebook)
            self.beats = []
        return outcomes


# whole stream from HUNT
def ingest_stream(beats):
    ingest = Ingest()
    outcomes = []
    for data, first, last in beats:
        outcomes.extend(ingest.beat(data, bool(first), bool(last)))
    return outcomes


# ANGLE DECODER

def _round_q12(value):
    return sat((value + 2048) >> 12, 14)


# rotation with R and sat14
def rotate(x, y, cosine, sine):
    return _round_q12(cosine * x - sine * y), _round_q12(sine * x + cosine * y)


# Rows count from 0 here (row 0 = chain 0). A G step rotates its two rows, a D step turns each
# listed row by its own phi.
DECODER_STEPS = (
    ("G43", ("psi43",), (2, 3)),
    ("D3", ("phi33",), (2,)),
    ("G42", ("psi42",), (1, 3)),
    ("G32", ("psi32",), (1, 2)),
    ("D2", ("phi22", "phi32"), (1, 2)),
    ("G41", ("psi41",), (0, 3)),
    ("G31", ("psi31",), (0, 2)),
    ("G21", ("psi21",), (0, 1)),
    ("D1", ("phi11", "phi21", "phi31"), (0, 1, 2)),
)


# steps with their cos/sin pairs
def decoder_steps(record):
    slots = dict(zip(ANGLE_NAMES, record_slots(record)))
    steps = []
    for name, angles, rows in DECODER_STEPS:
        if name[0] == "G":
            rotations = [psi_cos_sin(slots[angles[0]] & 0xFF)]
        else:
            rotations = [phi_cos_sin(slots[angle]) for angle in angles]
        steps.append((name, rows, rotations))
    return steps


# column after each step, Q1.12
def decode_column_trace(record, column):
    real = [0, 0, 0, 0]
    imag = [0, 0, 0, 0]
    real[column] = 4096
    trace = []
    for name, rows, rotations in decoder_steps(record):
        if name[0] == "G":
            i, l = rows
            cosine, sine = rotations[0]
            real[i], real[l] = rotate(real[i], real[l], cosine, sine)
            imag[i], imag[l] = rotate(imag[i], imag[l], cosine, sine)
        else:
            for row, (cosine, sine) in zip(rows, rotations):
                real[row], imag[row] = rotate(real[row], imag[row], cosine, sine)
        trace.append((name, list(zip(real, imag))))
    return trace


# V in Q1.10
def decode_record(record, nc):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for column in range(nc):
        final = decode_column_trace(record, column)[-1][1]
        for row, (real, imag) in enumerate(final):
            matrix[row][column] = (sat((real + 2) >> 2, 12), sat((imag + 2) >> 2, 12))
    return matrix


# STORE ENTRY

# store word, coefficient 4s + c
def pack_entry(matrix):
    word = 0
    for chain in range(4):
        for stream in range(4):
            index = 4 * stream + chain
            real, imag = matrix[chain][stream]
            word |= to_unsigned(real, 12) << (24 * index)
            word |= to_unsigned(imag, 12) << (24 * index + 12)
    return word


# store word to V
def unpack_entry(word):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for chain in range(4):
        for stream in range(4):
            index = 4 * stream + chain
            matrix[chain][stream] = (to_signed(word >> (24 * index), 12),
                                     to_signed(word >> (24 * index + 12), 12))
    return matrix


# slice words
def entry_slices(word):
    return [(word >> (128 * index)) & ((1 << 128) - 1) for index in range(3)]


# store writes of a report
def decode_report(report):
    writes = []
    for group, record in enumerate(report.records):
        matrix = decode_record(record, report.header.nc)
        writes.append((report.header.base + group, pack_entry(matrix)))
    return writes


# FLOATING-POINT REFERENCE

def _givens_transposed(i, l, angle):
    matrix = [[complex(row == col) for col in range(4)] for row in range(4)]
    matrix[i][i] = math.cos(angle)
    matrix[i][l] = -math.sin(angle)
    matrix[l][i] = math.sin(angle)
    matrix[l][l] = math.cos(angle)
    return matrix


def _matmul(left, right):
    return [[sum(left[row][k] * right[k][col] for k in range(4)) for col in range(4)]
            for row in range(4)]


# V = prod_i (D_i prod_l G_li^T) I~
def decode_float(record, nc):
    slots = record_slots(record)
    angle = {name: slots[index] * math.pi / 512 for index, name in enumerate(ANGLE_NAMES)}
    product = [[complex(row == col) for col in range(4)] for row in range(4)]
    for i in range(1, min(nc, 3) + 1):
        diagonal = [[0j] * 4 for _ in range(4)]
        for row in range(4):
            if i <= row + 1 <= 3:
                diagonal[row][row] = cmath.exp(1j * angle[f"phi{row + 1}{i}"])
            else:
                diagonal[row][row] = 1 + 0j
        product = _matmul(product, diagonal)
        for l in range(i + 1, 5):
            product = _matmul(product, _givens_transposed(i - 1, l - 1, angle[f"psi{l}{i}"]))
    return [[product[row][col] if col < nc else 0j for col in range(4)] for row in range(4)]


FLOAT_BOUND_LSB = 4


# worst error in Q1.10 LSB
def float_error(record, nc):
    fixed = decode_record(record, nc)
    reference = decode_float(record, nc)
    worst = 0.0
    for row in range(4):
        for col in range(4):
            real, imag = fixed[row][col]
            value = reference[row][col] * 1024
            worst = max(worst, abs(real - value.real), abs(imag - value.imag))
    return worst


# A test can pass the uncorrupted record as reference_record to show that a bad angle is caught.
def check_float(record, nc, reference_record=None):
    fixed = decode_record(record, nc)
    reference = decode_float(record if reference_record is None else reference_record, nc)
    for row in range(4):
        for col in range(4):
            real, imag = fixed[row][col]
            value = reference[row][col] * 1024
            error = max(abs(real - value.real), abs(imag - value.imag))
            if error > FLOAT_BOUND_LSB:
                raise AssertionError(f"V[{row}][{col}] = {fixed[row][col]} is {error:.2f} LSB from "
                                     f"({value.real:.2f}, {value.imag:.2f})")


# random field values
def random_angles(rng, nc, codebook):
    return [rng.randrange(1 << width) for width in field_widths(nc, codebook)]


# worst error per codebook and Nc
def float_survey(groups_per_case, seed=1):
    rng = random.Random(seed)
    result = {}
    for codebook in CODEBOOKS:
        for nc in (1, 2, 3, 4):
            widths = field_widths(nc, codebook)
            cases = [[0] * len(widths), [(1 << width) - 1 for width in widths]]
            cases += [random_angles(rng, nc, codebook) for _ in range(groups_per_case)]
            worst = 0.0
            for angles in cases:
                record = make_record(angles, nc, codebook)
                worst = max(worst, float_error(record, nc))
                check_float(record, nc)
            result[(codebook, nc)] = worst
    return result


# SEQUENCER

# Values 1024 to 2047 are taken as the 11-bit port pattern of a negative tone.
def signed_index(tone_index):
    if not -1024 <= tone_index <= 2047:
        raise ValueError("tone index out of range")
    return tone_index - 2048 if tone_index >= 1024 else tone_index


def is_used_tone(k):
    return USED_TONE_MIN <= abs(k) <= USED_TONE_MAX


# four-tone group G(k): the place of the tone's group on the subcarrier list of an HE160 report at Ng = 4,
# -1012:4:-516, -508:4:-12, 12:4:508 and 516:4:1012 (specification, section Entry rule)
def tone_group(k):
    if not is_used_tone(k):
        raise ValueError(f"tone {k} is unused")
    if k < -512:
        return (k + 1012) >> 2
    if k < 0:
        return ((k + 1012) >> 2) - 1
    if k < 512:
        return 250 + ((k - 12) >> 2)
    return 249 + ((k - 12) >> 2)


# RU lookup
def ru_of_tone(k):
    if not is_used_tone(k):
        raise ValueError(f"tone {k} is unused")
    return bisect.bisect_right(RU_START, k) - 1


# entry and Nss, None if unused
def tone_entry(k, ru_map):
    k = signed_index(k)
    if not is_used_tone(k):
        return None
    r = ru_of_tone(k)
    base, nss = ru_map[r]
    entry = (base + tone_group(k) - tone_group(RU_START[r])) % STORE_ENTRIES
    return entry, nss


# full-band map at base 0
def full_band_ru_map(nss):
    return [(tone_group(start), nss) for start in RU_START]


# MAPPER

# spatial mapping
def map_tone(matrix, samples, nss):
    outputs = []
    for chain in range(4):
        acc_real = 0
        acc_imag = 0
        for stream in range(min(nss, 4)):
            v_real, v_imag = matrix[chain][stream]
            x_real, x_imag = samples[stream]
            acc_real += v_real * x_real - v_imag * x_imag
            acc_imag += v_real * x_imag + v_imag * x_real
        outputs.append((sat(rne(acc_real, 10), 14), sat(rne(acc_imag, 10), 14)))
    return outputs


# CSD ROTATOR

# CSD phase
def csd_phase(k, shift):
    return (signed_index(k) * (shift & 0x7FF)) % 2048


# rotation by exp(-j*pi*p/1024)
def csd_rotate(sample, phase):
    real, imag = sample
    cosine, sine = csd_cos_sin(phase)
    out_real = real * cosine + imag * sine
    out_imag = imag * cosine - real * sine
    return sat(rne(out_real, 12), 14), sat(rne(out_imag, 12), 14)


# PORT WORDS

# tone_data
def pack_tone(samples):
    word = 0
    for stream, (real, imag) in enumerate(samples):
        word |= to_unsigned(real, 12) << (24 * stream)
        word |= to_unsigned(imag, 12) << (24 * stream + 12)
    return word


def unpack_tone(word):
    return [(to_signed(word >> (24 * stream), 12), to_signed(word >> (24 * stream + 12), 12))
            for stream in range(4)]


# chain_data
def pack_chain(samples):
    word = 0
    for chain, (real, imag) in enumerate(samples):
        word |= to_unsigned(real, 14) << (28 * chain)
        word |= to_unsigned(imag, 14) << (28 * chain + 14)
    return word


def unpack_chain(word):
    return [(to_signed(word >> (28 * chain), 14), to_signed(word >> (28 * chain + 14), 14))
            for chain in range(4)]


# WHOLE TONE

# The store is not read for an unused tone or Nss = 0, so its entry may be left unset.
def process_tone(tone_data, tone_index, ru_map, csd_shifts, store):
    k = signed_index(tone_index)
    located = tone_entry(k, ru_map)
    if located is None:
        return 0
    entry, nss = located
    if not 0 <= nss <= 4:
        raise ValueError(f"Nss {nss} is not allowed")
    if nss == 0:
        return 0
    matrix = unpack_entry(store[entry])
    mapped = map_tone(matrix, unpack_tone(tone_data), nss)
    rotated = [csd_rotate(mapped[chain], csd_phase(k, csd_shifts[chain])) for chain in range(4)]
    return pack_chain(rotated)


# COMMAND LINE

def _format_matrix(matrix):
    return "\n".join("  " + "  ".join(f"({real:5d},{imag:5d})" for real, imag in row)
                     for row in matrix)


def show_examples():
    print(f"T[0], T[1], T[128], T[255], T[256] = {TRIG_TABLE[0]}, {TRIG_TABLE[1]}, "
          f"{TRIG_TABLE[128]}, {TRIG_TABLE[255]}, {TRIG_TABLE[256]}")
    print(f"S[0], S[1], S[256], S[511], S[512] = {CSD_TABLE[0]}, {CSD_TABLE[1]}, "
          f"{CSD_TABLE[256]}, {CSD_TABLE[511]}, {CSD_TABLE[512]}")

    angles = [[5, 100, 300, 17, 90, 127, 11, 400, 64, 3, 255, 77]]
    beats = pack_report(1, 7, 4, 3, 0xBEEF, angles)
    print("\nreport (7,9) Nc=4, 1 group at base 7, tag 0xBEEF:")
    for index, beat in enumerate(beats):
        print(f"  beat {index}: {beat:016x}")
    report = ingest_stream(frame_report(beats))[0]
    record = report.records[0]
    print(f"record: {record:032x}")
    print(f"slots:  {record_slots(record)}")
    matrix = decode_record(record, 4)
    print("V (I, Q) in Q1.10, rows = chains, columns = streams:")
    print(_format_matrix(matrix))
    entry, word = decode_report(report)[0]
    print(f"store entry {entry}: {word:096x}")
    print(f"float error: {float_error(record, 4):.3f} LSB")

    store = {entry: word}
    ru_map = [(0, 0)] * RU_COUNT
    ru_map[ru_of_tone(-100)] = (entry - tone_group(-100) + tone_group(RU_START[ru_of_tone(-100)]), 4)
    samples = [(1000, -200), (-512, 300), (64, 64), (-2048, 2047)]
    tone_data = pack_tone(samples)
    shifts = [0, 2016, 8, 100]
    chain = process_tone(tone_data, -100, ru_map, shifts, store)
    print(f"\ntone -100, RU {ru_of_tone(-100)}, entry {tone_entry(-100, ru_map)[0]}, "
          f"CSD shifts {shifts}")
    print(f"tone_data  {tone_data:024x}")
    print(f"chain_data {chain:028x}")
    print(f"chains     {unpack_chain(chain)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Coelacanth-TXBF reference model")
    commands = parser.add_subparsers(dest="command")
    commands.add_parser("examples", help="print example values")
    survey = commands.add_parser("float-check", help="fixed-point decoder against floating point")
    survey.add_argument("--groups", type=int, default=2000, help="random groups per codebook and Nc")
    survey.add_argument("--seed", type=int, default=1)
    decode = commands.add_parser("decode", help="decode one staging record")
    decode.add_argument("record", help="128-bit record in hex")
    decode.add_argument("nc", type=int)
    tone = commands.add_parser("tone", help="one tone through a full-band entry map")
    tone.add_argument("tone_data", help="96-bit tone word in hex")
    tone.add_argument("tone_index", type=int)
    tone.add_argument("entry_word", help="384-bit store word in hex, used for every entry")
    tone.add_argument("--nss", type=int, default=4)
    tone.add_argument("--csd", type=int, nargs=4, default=[0, 0, 0, 0])
    args = parser.parse_args(argv)

    if args.command in (None, "examples"):
        show_examples()
    elif args.command == "float-check":
        result = float_survey(args.groups, args.seed)
        print("codebook (bpsi,bphi)  Nc  worst |fixed - float| (LSB)")
        for (codebook, nc), worst in result.items():
            print(f"{codebook} {str(CODEBOOKS[codebook]):12s}  {nc}   {worst:.3f}")
        print(f"all within {FLOAT_BOUND_LSB} LSB over {args.groups} random groups per case")
    elif args.command == "decode":
        record = int(args.record, 16)
        matrix = decode_record(record, args.nc)
        print(_format_matrix(matrix))
        print(f"entry word {pack_entry(matrix):096x}")
    elif args.command == "tone":
        store = [int(args.entry_word, 16)] * STORE_ENTRIES
        ru_map = full_band_ru_map(args.nss)
        chain = process_tone(int(args.tone_data, 16), args.tone_index, ru_map, args.csd, store)
        print(f"{chain:028x}")
        print(unpack_chain(chain))
    return 0


if __name__ == "__main__":
    sys.exit(main())
