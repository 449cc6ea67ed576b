#!/usr/bin/env python3
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rhe_model import (BINARY, CHAR, FLOAT, INT, RESERVED, UINT, VARBINARY, VARCHAR, Beat,
                       Column, Descriptor, FULL_KEEP, NULL_TOKEN, Schema, avalanche, bus_beats,
                       catalog_copy, column_lanes, column_value, hash_beats, hash_bytes,
                       index_mix, lane_key, lane_start, lane_words, normalize, row_combine, row_start)

KNOWN_ANSWERS = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_known_answers.txt"
SEED = 0x5EED1234
failures = []


def check(condition, label):
    if not condition:
        failures.append(label)


def run(schema, row, lanes=4, seed=SEED, keys=None, table=0):
    catalog = catalog_copy({table: schema.descriptors(keys)})
    return hash_bytes(row, catalog, table, seed, lanes)


def one_column(column, lanes=4):
    schema = Schema([column])

    def hash_of(value, nulls=()):
        return run(schema, schema.row({} if value is None else {column.name: value}, nulls), lanes)
    return hash_of


# STRIP AND FOLDS

def test_strip():
    for lanes in (2, 3, 4):
        stripped = one_column(Column("s", VARCHAR, strip=True), lanes)
        kept = one_column(Column("s", VARCHAR), lanes)
        for spaces in (1, 7, 8, 12, 16, 33):
            check(stripped("ab") == stripped("ab" + " " * spaces), f"strip {spaces} at {lanes}")
            check(kept("ab") != kept("ab" + " " * spaces), f"no strip {spaces} at {lanes}")
        check(stripped("") == stripped(" " * 40), f"all spaces at {lanes}")
        check(stripped("a" + " " * 20 + "b") != stripped("ab"), f"inner spaces at {lanes}")
        check(stripped("ab\x00") != stripped("ab"), f"NUL is not a space at {lanes}")
        check(stripped("ab\xa0") != stripped("ab"), f"0xA0 is not a space at {lanes}")
    fixed = one_column(Column("c", CHAR, width=20, strip=True))
    check(fixed("xy") == one_column(Column("s", VARCHAR, strip=True))("xy"), "CHAR pads like VARCHAR")
    binary = one_column(Column("b", VARBINARY, strip=True, ascii=True, latin1=True))
    check(binary("ab") != binary("ab  "), "strip ignored on VARBINARY")
    check(binary("AB") != binary("ab"), "ascii ignored on VARBINARY")


def test_folds():
    ascii_fold = one_column(Column("a", VARCHAR, ascii=True))
    latin_fold = one_column(Column("l", CHAR, width=6, latin1=True))
    both = one_column(Column("t", VARCHAR, ascii=True, latin1=True, strip=True))
    plain = one_column(Column("p", VARCHAR))
    check(ascii_fold("HeLLo ZA") == ascii_fold("hello za"), "ascii fold")
    check(ascii_fold("@[") != ascii_fold("`{"), "ascii fold bounds")
    check(ascii_fold("\xc0") != ascii_fold("\xe0"), "ascii leaves Latin-1")
    check(latin_fold("\xc0\xc9\xde") == latin_fold("\xe0\xe9\xfe"), "latin1 fold")
    check(latin_fold("\xd7") != latin_fold("\xf7"), "latin1 skips 0xD7")
    check(latin_fold("\xbf") != latin_fold("\xdf"), "latin1 leaves 0xBF")
    check(latin_fold("\xdf") != latin_fold("\xff"), "latin1 leaves 0xDF")
    check(latin_fold("A") != latin_fold("a"), "latin1 leaves ASCII")
    check(both("ÀbC  ") == both("àBc"), "both folds then strip")
    check(plain("Ab") != plain("ab"), "no fold without flags")
    descriptor = Descriptor(index=0, kind=BINARY, width=2, ascii=True, latin1=True, strip=True)
    check(normalize(descriptor, b"A ") == b"A ", "flags ignored on BINARY")


# NUMERIC KINDS

def test_integers():
    hashes = set()
    for width in (1, 2, 4, 8):
        hashes.add(one_column(Column("i", INT, width=width))(-1))
    check(len(hashes) == 1, "INT -1 equal at all widths")
    check(one_column(Column("u", UINT, width=1))(0xFF) != one_column(Column("i", INT, width=1))(-1),
          "UINT zero-extends")
    check(normalize(Descriptor(0, INT, 2), b"\x00\x80") == bytes.fromhex("0080ffffffffffff"), "INT 2 sign")
    check(normalize(Descriptor(0, UINT, 4), b"\xff\xff\xff\xff") == bytes.fromhex("ffffffff00000000"),
          "UINT 4 zero-extension")
    check(one_column(Column("u", UINT, width=8))(5) == one_column(Column("u", UINT, width=2))(5),
          "UINT equal across widths")


def test_floats():
    nans32 = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA5A5A5]
    nans64 = [0x7FF8000000000000, 0xFFF8000000000000, 0x7FF0000000000001, 0xFFFFFFFFFFFFFFFF]
    for width, nans in ((4, nans32), (8, nans64)):
        hash_of = one_column(Column("f", FLOAT, width=width))
        check(hash_of(-0.0) == hash_of(0.0), f"-0.0 at {width}")
        check(len({hash_of(bits) for bits in nans}) == 1, f"NaNs at {width}")
        check(hash_of(nans[0]) != hash_of(float("inf")), f"NaN is not infinity at {width}")
        check(hash_of(float("inf")) != hash_of(float("-inf")), f"infinities at {width}")
        check(hash_of(1.5) != hash_of(-1.5), f"sign kept at {width}")
    check(normalize(Descriptor(0, FLOAT, 4), struct.pack("<f", -0.0)) == bytes(8), "binary32 zero")
    check(normalize(Descriptor(0, FLOAT, 4), (0xFF800001).to_bytes(4, "little"))
          == bytes.fromhex("0000c07f00000000"), "binary32 NaN")
    check(normalize(Descriptor(0, FLOAT, 8), (0xFFF0000000000001).to_bytes(8, "little"))
          == bytes.fromhex("000000000000f87f"), "binary64 NaN")
    check(normalize(Descriptor(0, FLOAT, 4), (0x80000001).to_bytes(4, "little"))
          == bytes.fromhex("0100008000000000"), "binary32 denormal kept")


# NULLS AND KEYS

def test_nulls():
    for column in (Column("v", VARCHAR), Column("c", CHAR, width=0), Column("b", VARBINARY)):
        hash_of = one_column(column)
        check(hash_of(None, nulls={column.name}) != hash_of(""), f"null differs from empty {column.kind}")
    variable = one_column(Column("v", VARCHAR))
    check(variable("junk", nulls={"v"}) == variable(None, nulls={"v"}), "null bytes ignored")
    fixed = Schema([Column("i", INT, width=4), Column("s", VARCHAR)])
    first = fixed.row({"s": "x"}, nulls={"i"}, slot_filler=0x00)
    second = fixed.row({"s": "x"}, nulls={"i"}, slot_filler=0x77)
    check(run(fixed, first) == run(fixed, second), "null fixed slot ignored")
    check(run(fixed, first) != run(fixed, fixed.row({"i": 0, "s": "x"})), "null fixed differs from 0")
    unused = fixed.row({"i": 3, "s": "x"}, null_bits=1 << 40)
    check(run(fixed, unused) == run(fixed, fixed.row({"i": 3, "s": "x"})), "null bits of absent columns")
    permuted = Schema([Column("i", INT, width=4), Column("s", VARCHAR)], indexes=[9, 2])
    row = permuted.row({"i": 3, "s": "x"}, null_bits=1 << 1)
    check(run(permuted, row) == run(permuted, permuted.row({"i": 3, "s": "x"})), "null bit by index")
    check(run(permuted, permuted.row({"i": 3}, nulls={"s"}))
          != run(permuted, permuted.row({"i": 3, "s": "x"})), "null bit 2 selects s")


def test_keys():
    schema = Schema([Column("k", INT, width=8), Column("n", VARCHAR, key=False),
                     Column("m", BINARY, width=3, key=False)])
    base = run(schema, schema.row({"k": 7, "n": "one", "m": b"abc"}))
    check(base == run(schema, schema.row({"k": 7, "n": "another", "m": b"xyz"})), "non-key ignored")
    check(base == run(schema, schema.row({"k": 7}, nulls={"n", "m"})), "null non-key ignored")
    check(base != run(schema, schema.row({"k": 8, "n": "one", "m": b"abc"})), "key counts")
    no_key = run(schema, schema.row({"k": 7, "n": "x", "m": b"abc"}), keys=set())
    check(no_key == (avalanche(row_start(SEED)), 0), "no key column hashes the start value")


def test_order_and_index():
    numbers = Schema([Column("a", UINT, width=1), Column("b", UINT, width=1)])
    swapped = Schema([Column("a", UINT, width=1), Column("b", UINT, width=1)], indexes=[1, 0])
    row = numbers.row({"a": 1, "b": 2})
    check(run(numbers, row) != run(swapped, row), "combine index")
    check(run(numbers, row) != run(numbers, numbers.row({"a": 2, "b": 1})), "combine order")
    check(run(numbers, row, seed=1) != run(numbers, row, seed=2), "seed counts")
    check(run(numbers, row, lanes=2) != run(numbers, row, lanes=4), "lane count counts")


# LANE MAPPING

def test_lane_mapping():
    data = bytes(range(16))
    expected = {
        4: [[0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C]],
        3: [[0x03020100, 0x07060504, 0x0B0A0908], [0x0F0E0D0C, 0, 0]],
        2: [[0x03020100, 0x07060504], [0x0B0A0908, 0x0F0E0D0C]],
    }
    for lanes, words in expected.items():
        check(lane_words(data, lanes) == words, f"lane words at {lanes}")
    check(lane_words(b"", 3) == [[0, 0, 0]], "empty string is one zero chunk")
    check(lane_words(bytes([0xAA] * 9), 2) == [[0xAAAAAAAA, 0xAAAAAAAA], [0xAA, 0]], "pad at 2")
    check(lane_words(b"\x11\x22\x33\x44\x55", 4) == [[0x44332211, 0x55, 0, 0]], "little-endian")
    check(len(lane_words(bytes(24), 3)) == 2 and len(lane_words(bytes(25), 3)) == 3, "chunk count")


# ERRORS

def test_errors():
    schema = Schema([Column("i", INT, width=4), Column("s", VARCHAR), Column("b", VARBINARY, key=False)])
    catalog = catalog_copy({1: schema.descriptors()})
    good = schema.row({"i": 1, "s": "abc", "b": b"xy"})
    check(hash_bytes(good, catalog, 1, SEED, 4)[1] == 0, "good row")
    error = (0, 1)

    def with_length(row, length):
        return length.to_bytes(2, "little") + row[2:]

    cases = {
        "length field above bus": with_length(good, len(good) + 1),
        "length field below bus": with_length(good, len(good) - 1),
        "length field below 10": with_length(good[:10], 9),
        "length field 0": with_length(good[:10], 0),
        "bus below 10": with_length(good[:9], 9),
        "one byte": good[:1],
        "past row end": with_length(good[:-1], len(good) - 1),
        "prefix past row end": with_length(good[:10 + 4 + 2 + 3 + 1], 20),
        "ends before row end": with_length(good + b"\x00", len(good) + 1),
    }
    for label, row in cases.items():
        check(hash_bytes(row, catalog, 1, SEED, 4) == error, label)
    long_row = schema.row({"i": 1, "s": "a" * 100, "b": b""})
    over = with_length(long_row + bytes(65536), len(long_row))
    check(hash_bytes(over, catalog, 1, SEED, 4) == error, "bus above 65,535 with a wrapped length")
    check(hash_bytes(good, catalog, 1, SEED, 4, bus_fault=True) == error, "bus fault flag")

    two_beats = Schema([Column("s", VARCHAR)])
    two_catalog = catalog_copy({0: two_beats.descriptors()})
    row = two_beats.row({"s": "q" * 80})
    beats = bus_beats(row)
    check(hash_beats(beats, two_catalog, 0, SEED, 4)[1] == 0, "two-beat row")
    first, last = beats
    bad_keeps = {
        "hole in last": [first, Beat(last.data, last.keep & ~0b100, True)],
        "last not from byte 0": [first, Beat(last.data, last.keep << 1, True)],
        "partial non-last": [Beat(first.data, FULL_KEEP >> 1, False), last],
        "zero last": [first, Beat(last.data, 0, True)],
        "zero non-last": [Beat(first.data, 0, False), last],
    }
    for label, bad in bad_keeps.items():
        check(hash_beats(bad, two_catalog, 0, SEED, 4) == error, label)

    faults = [Descriptor(0, INT, 3), Descriptor(0, UINT, 16), Descriptor(0, INT, 0),
              Descriptor(0, FLOAT, 2), Descriptor(0, FLOAT, 1), Descriptor(0, RESERVED, 4)]
    for fault in faults:
        words = [Descriptor(1, VARCHAR).encode(), fault.encode() | 1 << 13]
        faulty = catalog_copy({2: words})
        row = Schema([Column("s", VARCHAR)]).row({"s": "ab"}) + bytes(fault.width)
        row = with_length(row, len(row))
        check(hash_bytes(row, faulty, 2, SEED, 4) == error, f"descriptor error {fault}")
    non_key = catalog_copy({2: [Descriptor(0, FLOAT, 2, key=False, last=True).encode()]})
    check(hash_bytes(with_length(bytes(12), 12), non_key, 2, SEED, 4) == error, "non-key descriptor error")


def test_table_end():
    schema = Schema([Column("s", VARCHAR)])
    row = schema.row({"s": "ab"})
    after_last = catalog_copy({3: schema.descriptors() + [Descriptor(5, RESERVED).encode()]})
    check(hash_bytes(row, after_last, 3, SEED, 4)[1] == 0, "entries after last ignored")
    full = [Descriptor(i, CHAR, 0).encode() for i in range(63)] + [Descriptor(63, VARCHAR).encode()]
    check(hash_bytes(row, catalog_copy({3: full}), 3, SEED, 4)[1] == 0, "table of 64 without last")
    header = (10).to_bytes(2, "little") + bytes(8)
    check(hash_bytes(header, catalog_copy({3: full[:63] + [Descriptor(63, CHAR, 0).encode()]}),
                     3, SEED, 4)[1] == 0, "header-only row")
    check(hash_bytes(header, catalog_copy({3: full[:63]}), 3, SEED, 4) == (0, 1), "zero word is an INT 0")
    check(hash_bytes(row, catalog_copy({2: schema.descriptors()}), 3, SEED, 4) == (0, 1),
          "other table not read")


# KNOWN ANSWERS

def test_known_answers():
    table = {}
    for line in KNOWN_ANSWERS.read_text().splitlines()[1:]:
        lanes, step, value = line.split()
        table[lanes, step] = int(value, 16)
    seed = table["-", "seed"]
    row = bytes.fromhex(f"{table['-', 'row']:028x}")
    words = [table["-", "descriptor0"], table["-", "descriptor1"]]
    integer = Descriptor(index=0, kind=INT, width=1)
    text = Descriptor(index=1, kind=CHAR, width=3, ascii=True, strip=True, last=True)
    check(words == [integer.encode(), text.encode()], "known-answer descriptors")
    catalog = catalog_copy({0: words})

    for lanes in (2, 3, 4):
        def expect(step, value):
            if (str(lanes), step) in table:
                check(table[str(lanes), step] == value, f"known answer {step} at {lanes} lanes")

        first = normalize(integer, row[10:11])
        second = normalize(text, row[11:14])
        start = lane_start(seed, lanes)
        for i, lane in enumerate(start):
            expect(f"start.h{i}", lane)
        r0 = row_start(seed)
        expect("R0", r0)
        for column, normalized in ((0, first), (1, second)):
            for i, word in enumerate(lane_words(normalized, lanes)[0]):
                expect(f"c{column}.w{i}", word)
            for i, lane in enumerate(column_lanes(normalized, seed, lanes)):
                expect(f"c{column}.h{i}", lane)
        expect("c0.k0", lane_key(lane_words(first, lanes)[0][0]))
        expect("c1.k0", lane_key(lane_words(second, lanes)[0][0]))
        v0 = column_value(first, seed, lanes)
        v1 = column_value(second, seed, lanes)
        u0, u1 = index_mix(v0, 0), index_mix(v1, 1)
        r1 = row_combine(r0, u0)
        r2 = row_combine(r1, u1)
        for step, value in (("c0.v", v0), ("c0.u", u0), ("c1.v", v1), ("c1.u", u1),
                            ("R1", r1), ("R2", r2), ("F", avalanche(r2))):
            expect(step, value)
        expect("null1.u", index_mix(NULL_TOKEN, 1))
        expect("null1.F", avalanche(row_combine(r1, index_mix(NULL_TOKEN, 1))))
        expect("nokey.F", avalanche(r0))

        check(hash_bytes(row, catalog, 0, seed, lanes) == (table[str(lanes), "F"], 0),
              f"known-answer row at {lanes} lanes")
        null_row = row[:2] + (1 << 1).to_bytes(8, "little") + row[10:]
        if (str(lanes), "null1.F") in table:
            check(hash_bytes(null_row, catalog, 0, seed, lanes) == (table[str(lanes), "null1.F"], 0),
                  f"known-answer null row at {lanes} lanes")
    check(len(table) > 40, "known-answer table read")


def main():
    tests = [test_strip, test_folds, test_integers, test_floats, test_nulls, test_keys,
             test_order_and_index, test_lane_mapping, test_errors, test_table_end, test_known_answers]
    for test in tests:
        before = len(failures)
        try:
            test()
        except Exception as error:
            failures.append(f"{test.__name__} raised {error!r}")
        status = "ok" if len(failures) == before else "FAIL"
        print(f"{status:4} {test.__name__}")
    for failure in failures:
        print(f"failed: {failure}")
    print(f"{len(tests)} tests, {len(failures)} failed checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
