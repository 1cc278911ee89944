#!/usr/bin/env python3
"""Reference model of the Brachiopod-TBL interface, in exact arithmetic."""

import argparse
import os
import random
import sys
from fractions import Fraction

ADDRESS_BITS = 45
SECTOR_BITS = 40
ENTRIES = 64
LANES = 32

UNORM = 0
SNORM = 1
UINT = 2
SINT = 3
FLOAT = 4
TYPE_NAMES = ["UNORM", "SNORM", "UINT", "SINT", "FLOAT"]

# code: (name, bytes, [(lsb, width) for x, y, z, w present])
LAYOUTS = {
    0: ("R8", 1, [(0, 8)]),
    1: ("RG8", 2, [(0, 8), (8, 8)]),
    2: ("RGBA8", 4, [(0, 8), (8, 8), (16, 8), (24, 8)]),
    3: ("R16", 2, [(0, 16)]),
    4: ("RG16", 4, [(0, 16), (16, 16)]),
    5: ("RGBA16", 8, [(0, 16), (16, 16), (32, 16), (48, 16)]),
    6: ("R32", 4, [(0, 32)]),
    7: ("RG32", 8, [(0, 32), (32, 32)]),
    8: ("RGB32", 12, [(0, 32), (32, 32), (64, 32)]),
    9: ("RGBA32", 16, [(0, 32), (32, 32), (64, 32), (96, 32)]),
    10: ("RGB10A2", 4, [(0, 10), (10, 10), (20, 10), (30, 2)]),
    11: ("RG11B10", 4, [(0, 11), (11, 11), (22, 10)]),
}

ONE_F32 = 0x3F800000


# formats

def split_format(value):
    return value & 0xF, (value >> 4) & 0x7


def format_valid(value):
    layout, ntype = split_format(value)
    if layout not in LAYOUTS or ntype > FLOAT:
        return False
    if layout == 10:
        return ntype != FLOAT
    if layout == 11:
        return ntype == FLOAT
    return True


def element_size(value):
    return LAYOUTS[split_format(value)[0]][1]


# binary32

def f32_from_fraction(q):
    """Round an exact rational to binary32, to nearest even."""
    if q == 0:
        return 0
    sign = 0
    if q < 0:
        sign = 1
        q = -q
    exponent = q.numerator.bit_length() - q.denominator.bit_length()
    if Fraction(2) ** exponent > q:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= q:
        exponent += 1
    if exponent < -126:
        exponent = -126
        scaled = q * Fraction(2) ** (149)
        subnormal = True
    else:
        scaled = q * Fraction(2) ** (23 - exponent)
        subnormal = False
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if subnormal:
        # a carry into bit 23 is the smallest normal number
        return (sign << 31) | mantissa
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        exponent += 1
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (mantissa - (1 << 23))


def f32_value(bits):
    """Exact value of a finite binary32, for checks."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(mantissa, 1 << 149)
    return sign * Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)


def small_float_to_f32(sign, exponent, mantissa, mantissa_bits):
    """A float with a 5-bit exponent (bias 15), exactly to binary32."""
    shift = 23 - mantissa_bits
    if exponent == 31:
        return (sign << 31) | (0xFF << 23) | (mantissa << shift)
    if exponent == 0:
        if mantissa == 0:
            return sign << 31
        value = Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (-14)
        result = f32_from_fraction(value)
        return (sign << 31) | result
    return (sign << 31) | ((exponent - 15 + 127) << 23) | (mantissa << shift)


# conversion

def to_signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def convert_field(ntype, value, width):
    if ntype == UNORM:
        return f32_from_fraction(Fraction(value, (1 << width) - 1))
    if ntype == SNORM:
        signed = to_signed(value, width)
        if signed == 0:
            return 0
        q = Fraction(signed, (1 << (width - 1)) - 1)
        return f32_from_fraction(max(q, Fraction(-1)))
    if ntype == UINT:
        return value
    if ntype == SINT:
        return to_signed(value, width) & 0xFFFFFFFF
    if width == 32:
        return value
    if width == 16:
        return small_float_to_f32(value >> 15, (value >> 10) & 0x1F, value & 0x3FF, 10)
    if width == 8:
        return small_float_to_f32(value >> 7, (value >> 2) & 0x1F, value & 0x3, 2)
    if width == 11:
        return small_float_to_f32(0, value >> 6, value & 0x3F, 6)
    if width == 10:
        return small_float_to_f32(0, value >> 5, value & 0x1F, 5)
    raise ValueError("no float of width %d" % width)


def convert(fmt_value, element, comp):
    """Component comp (0 to 3) of a little-endian element given as an int."""
    layout, ntype = split_format(fmt_value)
    fields = LAYOUTS[layout][2]
    if comp >= len(fields):
        if comp < 3:
            return 0
        return 1 if ntype in (UINT, SINT) else ONE_F32
    lsb, width = fields[comp]
    value = (element >> lsb) & ((1 << width) - 1)
    return convert_field(ntype, value, width)


# sector memory

MASK64 = (1 << 64) - 1

EDGE_WORDS = [
    0x00000000, 0xFFFFFFFF, 0x7F800000, 0x7FC00001,
    0x80000000, 0x7FFFFFFF, 0x7C00FC00, 0x7E017D00,
    0x00010203, 0x83FF8001, 0x7F807F80, 0x80018000,
    0x7BFF0400, 0xFBFF3C00, 0x7C07C07F, 0x3E0F83C0,
]


def mix64(x):
    x = (x * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & MASK64
    x ^= x >> 29
    x = (x * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 32
    return x


def mem_word(word_address):
    h = mix64(word_address)
    if (h >> 60) < 5:
        return EDGE_WORDS[(h >> 40) & 0xF]
    return h & 0xFFFFFFFF


def mem_byte(address):
    address &= (1 << ADDRESS_BITS) - 1
    return (mem_word(address >> 2) >> (8 * (address & 3))) & 0xFF


def sector_data(sector):
    data = 0
    for i in range(32):
        data |= mem_byte(sector * 32 + i) << (8 * i)
    return data


def element_at(address, size):
    value = 0
    for j in range(size):
        value |= mem_byte(address + j) << (8 * j)
    return value


# addresses and coalescing

def lane_address(base, index, stride, offset):
    return (base + index * stride + offset) % (1 << ADDRESS_BITS)


def straddles(address, size):
    return (address & 31) + size > 32


def tag_of(allocation):
    """Tag {wrap, entry} of the allocation with sequence number g."""
    return allocation % (4 * ENTRIES)


class Wave:
    def __init__(self, base, stride, offset, exec_mask, fmt_value, count, dest, indices):
        self.base = base
        self.stride = stride
        self.offset = offset
        self.exec_mask = exec_mask
        self.fmt_value = fmt_value
        self.count = count
        self.dest = dest
        self.indices = list(indices)

    def active(self, lane):
        return format_valid(self.fmt_value) and (self.exec_mask >> lane) & 1 == 1

    def header(self, fmt_index):
        return (self.base
                | self.stride << 45
                | self.offset << 61
                | self.exec_mask << 73
                | fmt_index << 105
                | (self.count - 1) << 109
                | self.dest << 111)


def coalesce(wave, first_allocation):
    """Tracker entries of one wave.

    Returns the requests as (allocation, sector), one row per lane as
    (active, address, straddle, low allocation) and the next allocation.
    """
    requests = []
    lanes = []
    allocation = first_allocation
    last_sector = None
    last_allocation = None
    size = element_size(wave.fmt_value) if format_valid(wave.fmt_value) else 0
    for lane in range(LANES):
        if not wave.active(lane):
            lanes.append((False, 0, False, 0))
            continue
        address = lane_address(wave.base, wave.indices[lane], wave.stride, wave.offset)
        sector = address >> 5
        if sector != last_sector:
            requests.append((allocation, sector))
            last_sector = sector
            last_allocation = allocation
            allocation += 1
        low = last_allocation
        straddle = straddles(address, size)
        if straddle:
            high_sector = (sector + 1) % (1 << SECTOR_BITS)
            requests.append((allocation, high_sector))
            last_sector = high_sector
            last_allocation = allocation
            allocation += 1
        lanes.append((True, address, straddle, low))
    return requests, lanes, allocation


def writeback(wave):
    """Expected components of every active lane, from sector memory."""
    result = {}
    if not format_valid(wave.fmt_value):
        return result
    size = element_size(wave.fmt_value)
    for lane in range(LANES):
        if not wave.active(lane):
            continue
        address = lane_address(wave.base, wave.indices[lane], wave.stride, wave.offset)
        element = element_at(address, size)
        result[lane] = [convert(wave.fmt_value, element, c) for c in range(wave.count)]
    return result


# vectors

def edge_values(ntype, width):
    top = (1 << width) - 1
    values = {0, 1, 2, top, top - 1, 1 << (width - 1), (1 << (width - 1)) - 1,
              (1 << (width - 1)) + 1, 3, top >> 1}
    if ntype == FLOAT:
        if width == 16:
            values |= {0x8000, 0x0001, 0x03FF, 0x8001, 0x0200, 0x0400, 0x7BFF, 0x7C00,
                       0xFC00, 0x7C01, 0x7E00, 0xFE3F, 0x3C00, 0xBC00}
        elif width == 8:
            values |= {0x80, 0x01, 0x02, 0x03, 0x83, 0x04, 0x7B, 0x7C, 0xFC, 0x7D,
                       0x7E, 0x7F, 0x3C}
        elif width == 11:
            values |= {0x001, 0x020, 0x03F, 0x040, 0x7BF, 0x7C0, 0x7C1, 0x7E0, 0x3C0}
        elif width == 10:
            values |= {0x001, 0x010, 0x01F, 0x020, 0x3DF, 0x3E0, 0x3E1, 0x3F0, 0x1E0}
        else:
            values |= {0x7F800000, 0xFF800000, 0x7FC00001, 0xFF800001, 0x00000001,
                       0x80000000, 0x007FFFFF, 0x3F800000}
    if ntype == UNORM and width == 32:
        # quotients just off a rounding boundary of the 24-bit mantissa
        values |= {0xFFFFFF7F, 0xFFFFFF80, 0xFFFFFF81, 0x80000000, 0x80000080,
                   0x00FFFFFF, 0x01000001, 0x7FFFFFC0}
    if ntype == SNORM and width == 32:
        values |= {0x7FFFFFC0, 0x80000001, 0x80000002, 0xC0000000, 0x00000040}
    return sorted(v & top for v in values)


def unpack_vectors(rng):
    rows = []
    for fmt_value in range(128):
        if not format_valid(fmt_value):
            continue
        layout, ntype = split_format(fmt_value)
        size = LAYOUTS[layout][1]
        fields = LAYOUTS[layout][2]
        for comp in range(4):
            if comp >= len(fields):
                samples = [rng.getrandbits(8 * size) for _ in range(3)]
            else:
                lsb, width = fields[comp]
                samples = []
                for value in edge_values(ntype, width) + [rng.getrandbits(width) for _ in range(12)]:
                    element = rng.getrandbits(8 * size)
                    element &= ~(((1 << width) - 1) << lsb)
                    element |= value << lsb
                    samples.append(element)
            for element in samples:
                rows.append((fmt_value, comp, element, convert(fmt_value, element, comp)))
    return rows


def random_wave(rng, fmt_value, kind):
    size = element_size(fmt_value) if format_valid(fmt_value) else 4
    base = rng.getrandbits(ADDRESS_BITS)
    stride = size
    offset = rng.getrandbits(12)
    exec_mask = (1 << 32) - 1
    indices = list(range(LANES))
    if kind == "aligned":
        base &= ~31
        offset = 0
    elif kind == "straddle":
        base = (base & ~31) + 24
        stride = 64
        offset = 0
    elif kind == "zero":
        stride = 0
        indices = [rng.getrandbits(32) for _ in range(LANES)]
    elif kind == "large":
        stride = rng.getrandbits(16)
        indices = [rng.getrandbits(32) for _ in range(LANES)]
    elif kind == "wrap":
        base = (1 << ADDRESS_BITS) - 40
        offset = 0
    elif kind == "sparse":
        exec_mask = rng.getrandbits(32)
        stride = rng.choice([size, size + 1, 3, 20, 31, 33])
        indices = [rng.getrandbits(4) for _ in range(LANES)]
    elif kind == "one":
        exec_mask = 1 << rng.randrange(32)
    elif kind == "none":
        exec_mask = 0
    count = rng.randrange(1, 5)
    dest = rng.getrandbits(16)
    return Wave(base, stride, offset, exec_mask, fmt_value, count, dest, indices)


COALESCE_KINDS = ["aligned", "straddle", "zero", "large", "wrap", "sparse", "one", "none", "random"]


def coalesce_cases(rng):
    cases = []
    allocation = 0
    valid = [v for v in range(128) if format_valid(v)]
    for n in range(48):
        kind = COALESCE_KINDS[n % len(COALESCE_KINDS)]
        fmt_value = rng.choice(valid)
        if n % 16 == 15:
            fmt_value = 0x0C
        wave = random_wave(rng, fmt_value, kind)
        requests, lanes, following = coalesce(wave, allocation)
        cases.append((allocation, wave, requests, lanes))
        allocation = following
    return cases


def write_hex(path, width_digits, rows, comment):
    with open(path, "w") as out:
        out.write("// %s\n" % comment)
        for row in rows:
            out.write("%0*x\n" % (width_digits, row))


def write_vectors(directory, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)

    validity = [1 if format_valid(v) else 0 for v in range(128)]
    write_hex(os.path.join(directory, "fmt_valid.hex"), 1, validity,
              "format validity for {type, layout} 0 to 127")

    rows = unpack_vectors(rng)
    packed = [(f << 168) | (c << 160) | (e << 32) | r for f, c, e, r in rows]
    write_hex(os.path.join(directory, "unpack.hex"), 44, packed,
              "{format[7:0], comp[7:0], element[127:0], result[31:0]}")

    sectors = [rng.getrandbits(SECTOR_BITS) for _ in range(60)] + [0, 1, (1 << SECTOR_BITS) - 1, 12345]
    packed = [(s << 256) | sector_data(s) for s in sectors]
    write_hex(os.path.join(directory, "mem.hex"), 76, packed,
              "{sector[47:0], data[255:0]}")

    cases = coalesce_cases(rng)
    with open(os.path.join(directory, "coalesce.txt"), "w") as out:
        out.write("%x\n" % len(cases))
        for allocation, wave, requests, lanes in cases:
            out.write("%x %x %x %x %x %x %x\n" % (allocation, wave.base, wave.stride, wave.offset,
                                                   wave.exec_mask, wave.fmt_value, len(requests)))
            out.write(" ".join("%x" % i for i in wave.indices) + "\n")
            for active, address, straddle, low in lanes:
                out.write("%x %x %x %x\n" % (int(active), address, int(straddle), low))
            for g, sector in requests:
                out.write("%x %x\n" % (tag_of(g), sector))

    valid = [v for v in range(128) if format_valid(v)]
    waves = []
    for n in range(24):
        fmt_value = valid[(n * 7) % len(valid)]
        kind = ["aligned", "random", "straddle", "sparse", "wrap", "zero"][n % 6]
        waves.append(random_wave(rng, fmt_value, kind))
    waves.append(random_wave(rng, 0x7A, "random"))
    with open(os.path.join(directory, "waves.txt"), "w") as out:
        out.write("%x\n" % len(waves))
        for wave in waves:
            out.write("%x %x %x %x %x %x %x\n" % (wave.fmt_value, wave.count, wave.base, wave.stride,
                                                   wave.offset, wave.exec_mask, wave.dest))
            out.write(" ".join("%x" % i for i in wave.indices) + "\n")
            expected = writeback(wave)
            for lane in range(LANES):
                values = expected.get(lane, [0] * wave.count) + [0] * (4 - wave.count)
                out.write("%x %s\n" % (int(lane in expected), " ".join("%x" % v for v in values)))
    return len(rows), len(cases), len(waves)


# self-checks of the model against direct arithmetic

def self_check():
    assert f32_from_fraction(Fraction(1)) == ONE_F32
    assert f32_from_fraction(Fraction(-1)) == 0xBF800000
    assert f32_from_fraction(Fraction(1, 3)) == 0x3EAAAAAB
    assert f32_from_fraction(Fraction(1, 255)) == 0x3B808081
    assert convert(0x00, 0xFF, 0) == ONE_F32
    assert convert(0x10, 0x80, 0) == 0xBF800000
    assert convert(0x10, 0x81, 0) == 0xBF800000
    assert convert(0x10, 0x00, 0) == 0
    assert convert(0x30, 0x80, 0) == 0xFFFFFF80
    assert convert(0x43, 0x3C00, 0) == ONE_F32
    assert convert(0x43, 0x0001, 0) == 0x33800000
    assert convert(0x43, 0x7C00, 0) == 0x7F800000
    assert convert(0x43, 0xFE01, 0) == 0xFFC02000
    assert convert(0x40, 0x3C, 0) == ONE_F32
    assert convert(0x4B, 0x3C0, 0) == ONE_F32
    assert convert(0x4B, 0x1E0 << 22, 2) == ONE_F32
    assert convert(0x20, 0, 3) == 1
    assert convert(0x00, 0, 3) == ONE_F32
    assert convert(0x00, 0xFF, 1) == 0
    assert convert(0x1A, 2 << 30, 3) == 0xBF800000
    for v in range(1, 65536, 7):
        bits = convert(0x03, v, 0)
        error = abs(f32_value(bits) - Fraction(v, 65535))
        assert error <= abs(f32_value(bits + 1) - Fraction(v, 65535))
        assert error <= abs(f32_value(bits - 1) - Fraction(v, 65535))
    wave = Wave(64, 64, 24, (1 << 32) - 1, 0x49, 4, 0, range(32))
    requests, lanes, following = coalesce(wave, 0)
    assert following == 64 and all(l[2] and l[3] == 2 * n for n, l in enumerate(lanes))
    wave = Wave(0, 16, 8, (1 << 32) - 1, 0x49, 4, 0, range(32))
    requests, lanes, following = coalesce(wave, 0)
    assert [g for g, _ in requests] == list(range(following)) and following == 17
    assert [l[3] for l in lanes[:4]] == [0, 0, 1, 1]
    assert [l[2] for l in lanes[:4]] == [False, True, False, True]


def main(argv):
    parser = argparse.ArgumentParser(description="Brachiopod-TBL reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    vectors = sub.add_parser("vectors", help="write the testbench vector files")
    vectors.add_argument("directory")
    vectors.add_argument("--seed", type=int, default=1)
    one = sub.add_parser("convert", help="convert one component")
    one.add_argument("format", type=lambda s: int(s, 0))
    one.add_argument("comp", type=int)
    one.add_argument("element", type=lambda s: int(s, 0))
    sub.add_parser("check", help="run the model's own checks")
    args = parser.parse_args(argv)

    if args.command == "vectors":
        self_check()
        unpack, cases, waves = write_vectors(args.directory, args.seed)
        print("%d unpack vectors, %d coalescing cases, %d waves" % (unpack, cases, waves))
    elif args.command == "convert":
        if not format_valid(args.format):
            print("invalid format")
            return 1
        print("%08x" % convert(args.format, args.element, args.comp))
    else:
        self_check()
        print("model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
