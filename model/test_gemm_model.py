#!/usr/bin/env python3
import filecmp
import math
import pathlib
import random
import sys
import tempfile
import traceback
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gemm_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
TWO_1024 = Fraction(2) ** 1024


# exact reference

def exact_value(bits):
    operand = model.decode(bits)
    if operand.special:
        raise ValueError("no finite value")
    value = Fraction(operand.significand) * Fraction(2) ** (operand.effective_exponent - 1075)
    return -value if operand.sign else value


def magnitude_value(pattern):
    if pattern == model.POSITIVE_INFINITY:
        return TWO_1024
    return exact_value(pattern)


# infinity stands for 2^1024 in the search, which gives the overflow threshold of nearest-even rounding
def nearest_fp64(value, negative):
    magnitude = abs(value)
    low, high = 0, model.POSITIVE_INFINITY
    while low < high:
        middle = (low + high + 1) // 2
        if magnitude_value(middle) <= magnitude:
            low = middle
        else:
            high = middle - 1
    pattern = low
    tie = False
    if pattern != model.POSITIVE_INFINITY:
        below = magnitude - magnitude_value(pattern)
        above = magnitude_value(pattern + 1) - magnitude
        tie = below == above
        if above < below or (tie and pattern & 1):
            pattern += 1
    return (model.SIGN_BIT if negative else 0) | pattern, tie


def reference_round(total, scale):
    if total == 0:
        return 0, False
    return nearest_fp64(Fraction(total) * Fraction(2) ** scale, total < 0)


# random operands

def random_operand(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return model.pack(rng.getrandbits(1), 0, rng.getrandbits(52))
    if kind == 1:
        return model.pack(rng.getrandbits(1), rng.choice((1, 2, 2045, 2046)), rng.choice((0, model.FRACTION_MASK)))
    return model.pack(rng.getrandbits(1), rng.randint(1, 2046), rng.getrandbits(52))


def random_block(rng, count):
    center = rng.randint(1, 2046)
    spread = rng.choice((0, 1, 5, 60, 2000))
    values = []
    for _ in range(count):
        exponent = min(max(center + rng.randint(-spread, spread), 0), 2046)
        values.append(model.pack(rng.getrandbits(1), exponent, rng.getrandbits(52)))
    return values


def to_float(bits):
    return model.float_of_bits(bits)


# checks

def test_decode_matches_struct():
    rng = random.Random(1)
    patterns = [0, model.SIGN_BIT, 1, model.FRACTION_MASK, 1 << 52, model.MAX_FINITE, model.SIGN_BIT | 1]
    patterns += [random_operand(rng) for _ in range(2000)]
    for bits in patterns:
        assert exact_value(bits) == Fraction(to_float(bits)), hex(bits)
        assert model.bits_of_float(to_float(bits)) == bits
        assert model.pack(*vars(model.decode(bits)).values()) == bits
    for bits in (model.POSITIVE_INFINITY, model.DEFAULT_NAN, model.SIGN_BIT | model.POSITIVE_INFINITY, 0x7FF0000000000001):
        assert model.decode(bits).special and (math.isinf(to_float(bits)) or math.isnan(to_float(bits)))


def test_exponent_scans():
    rng = random.Random(2)
    a = [random_block(rng, 64) for _ in range(16)]
    b = [random_block(rng, 16) for _ in range(64)]
    a[4][7] = model.DEFAULT_NAN
    b[9][2] = model.SIGN_BIT | model.POSITIVE_INFINITY
    exponents_a, specials_a = model.row_exponents(a)
    exponents_b, specials_b = model.column_exponents(b)
    for i, row in enumerate(a):
        assert exponents_a[i] == max(max((bits >> 52) & 0x7FF, 1) for bits in row)
        assert specials_a[i] == (i == 4)
    for j in range(16):
        assert exponents_b[j] == max(max((b[k][j] >> 52) & 0x7FF, 1) for k in range(64))
        assert specials_b[j] == (j == 2)
    assert exponents_a[4] == 2047 and exponents_b[2] == 2047


def test_alignment_truncates():
    rng = random.Random(3)
    for _ in range(3000):
        bits = random_operand(rng)
        exponent = model.decode(bits).effective_exponent
        block = min(exponent + rng.choice((0, 0, 1, 2, 13, 53, 54, 55, 300)), 2047)
        aligned = model.align(bits, block)
        scaled = abs(exact_value(bits)) * Fraction(2) ** (1076 - block)
        assert abs(aligned) == math.floor(scaled), (hex(bits), block)
        assert aligned == 0 or (aligned < 0) == (bits >> 63 == 1)
        assert abs(aligned) < 1 << 54


def recoding_inputs(rng):
    limit = 1 << 54
    values = [0, 1, -1, limit - 1, -(limit - 1), limit // 2, -(limit // 2), 127, 128, -128, -129, 255, 256]
    values += [int.from_bytes(bytes([byte] * 7), "big") >> 2 for byte in (0x7F, 0x80, 0xFF, 0x81)]
    values += [-value for value in values]
    values += [rng.randint(-(limit - 1), limit - 1) for _ in range(5000)]
    values += [sum(rng.choice((0x7F, 0x80, 0xFF, 0x00, 0x01)) << (8 * s) for s in range(6)) * rng.choice((1, -1))
               for _ in range(2000)]
    for _ in range(2000):
        bits = random_operand(rng)
        values.append(model.align(bits, model.decode(bits).effective_exponent + rng.randrange(3)))
    return values


def check_recoding(values):
    for aligned in values:
        digits = model.recode(aligned)
        assert len(digits) == model.SLICES
        assert sum(digit << (8 * (6 - s)) for s, digit in enumerate(digits)) == aligned, aligned
        assert all(-128 <= digit <= 127 for digit in digits), (aligned, digits)
        assert abs(digits[0]) <= 64, (aligned, digits)


def test_recoding_round_trip():
    check_recoding(recoding_inputs(random.Random(4)))


def extreme_digits(rng):
    top = rng.choice((-64, 64, -63, 63))
    pattern = rng.choice(("same", "alternate", "random"))
    if pattern == "same":
        low = [rng.choice((-128, 127))] * 6
    elif pattern == "alternate":
        low = [(-128, 127)[s & 1] for s in range(6)]
    else:
        low = [rng.choice((-128, 127, -127)) for _ in range(6)]
    return [top] + low


def check_accumulator_bounds(weights, total):
    assert all(abs(value) < 1 << 23 for value in weights), weights
    assert all(-(1 << 31) <= value < 1 << 31 for value in weights), weights
    assert total == model.combine(weights)
    assert abs(total) < 1 << 70, total
    assert -(1 << 73) <= total < 1 << 73, total


def test_accumulator_bounds():
    rng = random.Random(5)
    largest = [0] * model.WEIGHTS

    for _ in range(300):
        row = [extreme_digits(rng) for _ in range(model.INNER)]
        if rng.getrandbits(1):
            column = [[digit * rng.choice((1, -1)) if digit != -128 else digit for digit in digits] for digits in row]
        else:
            column = [extreme_digits(rng) for _ in range(model.INNER)]
        worst = [[-64] + [-128] * 6] * model.INNER
        for digits_a, digits_b in ((row, column), (worst, worst), (row, row)):
            weights = model.weight_sums(digits_a, digits_b)
            check_accumulator_bounds(weights, model.combine(weights))
            largest = [max(old, abs(value)) for old, value in zip(largest, weights)]
    assert largest[6] > 1 << 22

    for seed in range(3):
        tile_rng = random.Random(50 + seed)
        fraction = (model.FRACTION_MASK, 0x8080808080808, 0x7F7F7F7F7F7F7)[seed]
        a = [[model.pack(tile_rng.getrandbits(1), 1500, fraction) for _ in range(64)] for _ in range(16)]
        b = [[model.pack(a[i % 16][k] >> 63, 1500, fraction) for i in range(16)] for k in range(64)]
        tile = model.compute_tile(a, b)
        for i in range(16):
            for j in range(16):
                check_accumulator_bounds(tile.weights[i][j], tile.sums[i][j])


def rounding_inputs(rng):
    inputs = [(0, 0), (0, -2000), (1, -1074), (1, -1075), (3, -1075), (-3, -1075), (1, -1076)]
    inputs += [((1 << 53) - 1, 971), ((1 << 54) - 1, 970), ((1 << 54) - 3, 970), (-((1 << 54) - 1), 970),
               ((1 << 53) - 1, -1075), (-((1 << 53) - 1), -1075), ((1 << 70) - 1, 953), (1 << 52, -1074)]
    for _ in range(1500):
        length = rng.randint(1, 72)
        total = rng.getrandbits(length) | 1 << (length - 1)
        region = rng.randrange(4)
        if region == 0:
            scale = rng.randint(-2102, 1990)
        elif region == 1:
            scale = rng.randint(-1000, 1000) - length
        elif region == 2:
            scale = rng.randint(-1080, -1018) - length
        else:
            scale = rng.randint(1020, 1028) - length
        inputs.append((total * rng.choice((1, -1)), scale))
    for _ in range(600):
        drop = rng.randint(1, 18)
        kept = rng.getrandbits(53) | 1 << 52 if rng.getrandbits(1) else rng.getrandbits(rng.randint(1, 52))
        total = (kept << drop) | 1 << (drop - 1)
        if kept >> 52:
            scale = rng.randint(-1000, 1000)
        else:
            scale = -1074 - drop
        inputs.append((total * rng.choice((1, -1)), scale))
    return inputs


def outcome_kinds(total, scale, got, tie):
    kinds = set()
    magnitude = got & ~model.SIGN_BIT
    negative = total < 0
    if magnitude == model.POSITIVE_INFINITY:
        kinds.add(("overflow", negative))
    elif magnitude == 0 and total:
        kinds.add(("zero", negative))
    elif magnitude >> 52 == 0 and total:
        kinds.add(("subnormal", negative))
    if tie:
        exact = abs(Fraction(total) * Fraction(2) ** scale)
        kinds.add(("tie_up" if magnitude_value(magnitude) > exact else "tie_down", magnitude >> 52 == 0))
    return kinds


def check_rounding(inputs):
    kinds = set()
    for total, scale in inputs:
        expected, tie = reference_round(total, scale)
        got = model.round_to_fp64(total, scale)
        assert got == expected, (total, scale, hex(got), hex(expected))
        kinds |= outcome_kinds(total, scale, got, tie)
    return kinds


def test_rounding_against_fractions():
    kinds = check_rounding(rounding_inputs(random.Random(6)))
    for kind in ("overflow", "zero", "subnormal"):
        assert (kind, False) in kinds and (kind, True) in kinds, kind
    for kind in ("tie_up", "tie_down"):
        assert (kind, False) in kinds and (kind, True) in kinds, kind


def check_float_product(a, b, tile, tolerance):
    for i, row in enumerate(a):
        for j in range(16):
            column = [b[k][j] for k in range(64)]
            expected = math.fsum(to_float(x) * to_float(y) for x, y in zip(row, column))
            scale = max(abs(to_float(x)) for x in row) * max(abs(to_float(y)) for y in column) * 64
            error = abs(to_float(tile.results[i][j]) - expected)
            assert error <= tolerance * scale, (i, j, hex(tile.results[i][j]), expected, error / scale)


def test_tile_against_float_product():
    rng = random.Random(7)
    for tile_rows, center_a, center_b, spread in ((8, 1023, 1023, 4), (8, 1100, 940, 2), (7, 1023, 1030, 6),
                                                  (6, 980, 1040, 3)):
        a, b = model.random_tile(rng, tile_rows, center_a, center_b, spread)
        check_float_product(a, b, model.compute_tile(a, b), 2.0 ** -50)


def test_specials_and_enables():
    rng = random.Random(8)
    a, b = model.random_tile(rng, 8, 1023, 1023, 4)
    plain = model.compute_tile(a, b)
    assert not plain.invalid and not plain.overflow

    a[3][10] = model.DEFAULT_NAN
    b[40][9] = model.SIGN_BIT | model.POSITIVE_INFINITY
    tile = model.compute_tile(a, b, 0xFD)
    assert tile.invalid and not tile.overflow
    for i in range(16):
        for j in range(16):
            if i == 3 or j == 9:
                assert tile.results[i][j] == model.DEFAULT_NAN
            elif i < 8 and 4 <= j < 8:
                assert tile.results[i][j] == 0 and tile.sums[i][j] == 0
            else:
                assert tile.results[i][j] == plain.results[i][j]

    huge = [row[:] for row in a]
    huge[12] = [model.pack(0, 2046, 0)] * 64
    assert model.compute_tile(huge, b).overflow
    assert not model.compute_tile(huge, b, 0x0F).overflow
    huge[12][0] = model.POSITIVE_INFINITY
    assert not model.compute_tile(huge, b).overflow


def test_framing():
    rng = random.Random(9)
    for tile_rows, beats in ((6, 448), (7, 512), (8, 512)):
        a, b = model.random_tile(rng, tile_rows)
        stream = model.operand_beats(a, b)
        assert len(stream) == beats == model.tile_beats(tile_rows)
        assert model.operands_from_beats(stream, tile_rows) == (a, b)
        per_k = model.a_beats_per_k(tile_rows)
        assert model.lanes_of(stream[per_k * 5 + 1]) == [a[4 + lane][5] for lane in range(4)]
        assert model.lanes_of(stream[per_k * 64 + 4 * 7 + 2]) == b[7][8:12]
        if tile_rows == 7:
            for k in range(64):
                lanes = model.lanes_of(stream[per_k * k + 3])
                assert lanes == [a[12][k], a[13][k], model.UNUSED_LANE, model.UNUSED_LANE]

        tile = model.compute_tile(a, b)
        results = model.result_beats(tile.results)
        assert len(results) == model.result_beat_count(tile_rows) == 2 * tile_rows * 4
        assert model.lanes_of(results[4 * 5 + 2]) == tile.results[5][8:12]
        assert f"{results[0]:064x}"[-16:] == f"{tile.results[0][0]:016x}"


def test_rounding_case_kinds():
    kinds = set()
    for case in model.rounding_case(8):
        tile = model.compute_tile(case.a, case.b)
        assert tile.overflow and not tile.invalid
        for i in range(16):
            for j in range(16):
                total = tile.sums[i][j]
                expected, tie = reference_round(total, tile.scale(i, j))
                got = tile.results[i][j]
                assert got == expected
                kinds |= outcome_kinds(total, tile.scale(i, j), got, tie)
    for kind in ("overflow", "zero", "subnormal"):
        assert (kind, False) in kinds and (kind, True) in kinds, kind
    for kind in ("tie_up", "tie_down"):
        assert (kind, False) in kinds and (kind, True) in kinds, kind


def test_case_files_current():
    assert (CASES / "README.rst").is_file(), "tests/cases/README.rst is missing"
    with tempfile.TemporaryDirectory() as scratch:
        written = model.write_cases(scratch)
        names = sorted(str(path.relative_to(scratch)) for path in written)
        committed = sorted(str(path.relative_to(CASES)) for path in CASES.rglob("*.hex"))
        assert names == committed, (names, committed)
        for name in names:
            assert filecmp.cmp(pathlib.Path(scratch) / name, CASES / name, shallow=False), f"{name} is stale"

    for tile_rows, subdirectory, case_set in model.CASE_SETS:
        for name in case_set:
            folder = CASES / subdirectory
            meta = (folder / f"{name}.meta.hex").read_text().splitlines()
            assert meta[0].startswith("//")
            tiles = int(meta[1], 16)
            assert len(meta) == 2 + tiles
            for suffix, beats in (("op", model.tile_beats(tile_rows)), ("res", model.result_beat_count(tile_rows))):
                lines = (folder / f"{name}.{suffix}.hex").read_text().splitlines()
                assert lines[0].startswith("//") and len(lines) == 1 + tiles * beats
                assert all(len(line) == 64 and int(line, 16) >= 0 for line in lines[1:])
    assert sum(path.stat().st_size for path in CASES.rglob("*.hex")) < 3_000_000


def main():
    failures = 0
    tests = [(name, check) for name, check in globals().items() if name.startswith("test_") and callable(check)]
    for name, check in tests:
        try:
            check()
            print(f"ok    {name}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
