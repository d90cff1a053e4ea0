#!/usr/bin/env python3
import argparse
import math
import random
import struct
import sys
from pathlib import Path

QUAD = 0
TRI = 1
ISOLINE = 2
RESERVED = 3

INTEGER = 0
POW2 = 1
FRACTIONAL_ODD = 2
FRACTIONAL_EVEN = 3

DOMAIN_NAMES = ("quad", "tri", "isoline", "reserved")
PARTITIONING_NAMES = ("integer", "pow2", "fractional_odd", "fractional_even")

# factor index 0..5 is F0..F5
OUTER = {QUAD: (0, 1, 2, 3), TRI: (0, 1, 2), ISOLINE: (0, 1), RESERVED: ()}
INNER = {QUAD: (4, 5), TRI: (3,), ISOLINE: (), RESERVED: ()}

LIMITS = {
    INTEGER: (1.0, 64.0),
    POW2: (1.0, 64.0),
    FRACTIONAL_ODD: (1.0, 63.0),
    FRACTIONAL_EVEN: (2.0, 64.0),
}

BEAT_MASK = (1 << 128) - 1
DWORD_MASK = 0xFFFFFFFF
TAG_MODULUS = 1 << 16

# slice ERRORS bits set at the acceptance of a patch
TAG_ERROR = 1 << 0
DOMAIN_ERROR = 1 << 3


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & DWORD_MASK))[0]


def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def is_denormal(bits):
    return (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0


def is_negative(bits):
    return bits >> 31 == 1


def clamp_factor(bits, partitioning):
    lo, hi = LIMITS[partitioning]

    # every value that is not a positive normal number or +inf goes to lo
    if is_nan(bits) or is_zero(bits) or is_denormal(bits) or is_negative(bits):
        return lo

    value = bits_to_float(bits)
    if value < lo:
        return lo
    if value > hi:
        return hi
    return value


def round_factor(value, partitioning):
    if partitioning == INTEGER:
        return float(math.ceil(value))

    if partitioning == POW2:
        mantissa, exponent = math.frexp(value)
        if mantissa == 0.5:
            return value
        return math.ldexp(1.0, exponent)

    # python rounds halves to even, and value * 256 is exact in a double
    return round(value * 256) / 256


def process_factor(bits, partitioning):
    return float_to_bits(round_factor(clamp_factor(bits, partitioning), partitioning))


def is_culled(domain, factor_bits):
    if domain == RESERVED:
        return True
    return any(is_zero(factor_bits[i]) or is_nan(factor_bits[i]) for i in OUTER[domain])


def work_estimate(domain, processed_bits):
    def whole(index):
        return math.ceil(bits_to_float(processed_bits[index]))

    if domain == QUAD:
        return whole(4) * whole(5)
    if domain == TRI:
        return whole(3) * whole(3)
    if domain == ISOLINE:
        return whole(0) * whole(1)
    return 0


def process_factors(id0, factor_bits):
    domain = id0 & 0x3
    partitioning = (id0 >> 2) & 0x3

    if is_culled(domain, factor_bits):
        return list(factor_bits), True, 0

    processed = list(factor_bits)
    for index in OUTER[domain] + INNER[domain]:
        processed[index] = process_factor(factor_bits[index], partitioning)
    return processed, False, work_estimate(domain, processed)


def beat_dwords(beat):
    return [(beat >> (32 * i)) & DWORD_MASK for i in range(4)]


def dwords_beat(dwords):
    beat = 0
    for i, dword in enumerate(dwords):
        beat |= (dword & DWORD_MASK) << (32 * i)
    return beat


def split_record(beats):
    dwords = []
    for beat in beats:
        dwords.extend(beat_dwords(beat))
    return dwords


def join_record(dwords):
    return [dwords_beat(dwords[4 * b:4 * b + 4]) for b in range(4)]


def process_record(beats):
    """Return (output beats, cull, work) for a four-beat patch record.

    A culled patch has no record, and its output beats are returned as None.
    """
    dwords = split_record(beats)
    id0 = dwords[0]
    factors, cull, work = process_factors(id0, dwords[2:8])
    if cull:
        return None, True, 0
    return join_record(dwords[0:2] + factors + dwords[8:16]), False, work


def retirement_order(streams, next_seq=0, limit=None):
    """Retire patches in global sequence order.

    streams[e] is engine e's list of tags in arrival order, or of (tag, cull) pairs.
    Returns the retired (sequence number, engine, index) triples in order, and each
    engine's index of the first patch left behind (a stall or a tag that was passed).
    """
    heads = [0] * len(streams)
    order = []
    while limit is None or len(order) < limit:
        matching = [
            e for e, stream in enumerate(streams)
            if heads[e] < len(stream) and _tag(stream[heads[e]]) == next_seq
        ]
        if not matching:
            break

        # lowest engine first, so a repeated tag is taken once and the other head is passed
        engine = matching[0]
        order.append((next_seq, engine, heads[engine]))
        heads[engine] += 1
        next_seq = (next_seq + 1) % TAG_MODULUS
    return order, heads


def _tag(entry):
    return entry[0] if isinstance(entry, tuple) else entry


def tag_rising(previous, tag):
    return 1 <= (tag - previous) % TAG_MODULUS <= 32767


def acceptance_errors(beats, tag, previous_tag=None):
    """Return the slice ERRORS bits that the acceptance of a patch sets.

    previous_tag is the tag of the slice's last patch since the core reset, or None for its first patch.
    """
    errors = 0
    if previous_tag is not None and not tag_rising(previous_tag, tag):
        errors |= TAG_ERROR
    if split_record(beats)[0] & 0x3 == RESERVED:
        errors |= DOMAIN_ERROR
    return errors


def corner_values():
    named = [
        0x00000000, 0x80000000,
        0x7F800000, 0xFF800000,
        0x7FC00000, 0x7F800001, 0xFFC00000, 0x7FFFFFFF,
        0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF,
        0x00800000, 0x80800000,
        0x7F7FFFFF, 0xFF7FFFFF,
    ]
    values = [
        -1.0, -64.5, -0.5,
        0.25, 0.5, 0.999, 1.0, 1.0 + 2.0 ** -23, 1.3, 1.5, 1.99, 2.0, 2.5, 3.0, 4.0,
        4.0 + 2.0 ** -21, 7.77, 31.5, 33.333, 62.5, 63.0, 63.001, 63.5, 63.99,
        64.0 - 2.0 ** -18, 64.0, 64.5, 65.0, 1000.0,
        1.0 + 1.0 / 512, 1.0 + 3.0 / 512, 2.0 + 1.0 / 512, 2.5 + 1.0 / 512,
        17.0 + 5.0 / 512, 62.0 + 511.0 / 512, 63.0 + 511.0 / 512,
        1.0 + 1.0 / 512 + 2.0 ** -20, 3.0 + 3.0 / 512 - 2.0 ** -20,
    ]
    return named + [float_to_bits(value) for value in values]


def nominal_factors():
    return [float_to_bits(value) for value in (3.0, 5.5, 7.25, 2.0, 9.75, 4.5)]


def random_factor(generator):
    choice = generator.randrange(8)
    if choice == 0:
        return generator.getrandbits(32)
    if choice == 1:
        return generator.choice(corner_values())
    if choice == 2:
        return float_to_bits(generator.randrange(0, 70 * 512) / 512)
    if choice == 3:
        return float_to_bits(-generator.uniform(0.0, 100.0))
    return float_to_bits(generator.uniform(0.0, 70.0))


def make_vectors(seed=1, random_count=512):
    generator = random.Random(seed)
    cases = []

    for domain in range(4):
        for partitioning in range(4):
            for index in range(6):
                for corner in corner_values():
                    factors = nominal_factors()
                    factors[index] = corner
                    cases.append((domain, partitioning, factors))

    for _ in range(random_count):
        domain = generator.randrange(4)
        partitioning = generator.randrange(4)
        factors = [random_factor(generator) for _ in range(6)]
        cases.append((domain, partitioning, factors))

    vectors = []
    for domain, partitioning, factors in cases:
        id0 = (generator.getrandbits(28) << 4) | (partitioning << 2) | domain
        id1 = generator.getrandbits(32)
        constants = [generator.getrandbits(32) for _ in range(8)]
        beats = join_record([id0, id1] + factors + constants)
        output, cull, work = process_record(beats)
        if cull:
            output = [0, 0, 0, 0]
        vectors.append((beats, output, cull, work))
    return vectors


def write_vectors(path, seed, random_count):
    vectors = make_vectors(seed, random_count)
    lines = [
        "// generated by: python3 model/pcx_model.py vectors --seed %d --random %d (do not edit)"
        % (seed, random_count),
        "// %d vectors, six 128-bit words each: input beat 0, input beat 1, output beat 0, "
        "output beat 1, cull, work" % len(vectors),
    ]
    for beats, output, cull, work in vectors:
        words = [beats[0], beats[1], output[0], output[1]]
        fields = ["%032x" % word for word in words] + ["%x" % int(cull), "%04x" % work]
        lines.append(" ".join(fields))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return len(vectors)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="pcx_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write tests/cases/factor_vectors.hex")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--random", type=int, default=512)
    vectors.add_argument("--out", type=Path,
                         default=Path(__file__).resolve().parent.parent / "tests" / "cases"
                         / "factor_vectors.hex")

    factor = commands.add_parser("factor", help="process one factor")
    factor.add_argument("bits", help="FP32 bit pattern in hex")
    factor.add_argument("partitioning", choices=PARTITIONING_NAMES)

    arguments = parser.parse_args(argv)

    if arguments.command == "vectors":
        count = write_vectors(arguments.out, arguments.seed, arguments.random)
        print("%s: %d vectors" % (arguments.out, count))
        return 0

    bits = int(arguments.bits, 16)
    result = process_factor(bits, PARTITIONING_NAMES.index(arguments.partitioning))
    print("%08x %r" % (result, bits_to_float(result)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
