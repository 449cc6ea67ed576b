#!/usr/bin/env python3
import argparse
import random
from dataclasses import dataclass
from pathlib import Path

from rhe_model import (BEAT_BYTES, BINARY, CHAR, FLOAT, FULL_KEEP, HEADER_BYTES, INT, LANE_COUNTS,
                       MAX_ROW_BYTES, UINT, VARBINARY, VARCHAR, Beat, Column, Descriptor, Schema,
                       bus_beats, catalog_copy, chunk_bytes, hash_beats, keep_of)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CATALOG_COPIES = 2
LONG_ROW_BYTES = 4096


@dataclass(frozen=True)
class Settings:
    seed: int
    table: int
    copy: int


class Case:
    """Rows of one case, the two settings and the catalog both parse them with."""

    def __init__(self, name, lanes, words_a, words_b, tables, copies, seeds=None):
        self.name = name
        self.lanes = lanes
        self.size = chunk_bytes(lanes)
        self.rng = random.Random(f"rhe-{name}")
        seed_a, seed_b = seeds or (self.rng.getrandbits(32), self.rng.getrandbits(32))
        if seed_a == seed_b:
            raise ValueError("settings A and B differ in seed")
        self.a = Settings(seed_a, tables[0], copies[0])
        self.b = Settings(seed_b, tables[1], copies[1])
        per_copy = [{} for _ in range(CATALOG_COPIES)]
        per_copy[self.a.copy][self.a.table] = words_a
        per_copy[self.b.copy][self.b.table] = words_b
        self.catalog = [catalog_copy(tables_of_copy) for tables_of_copy in per_copy]
        self.rows = []

    def filler(self, count):
        return bytes(self.rng.randrange(1, 256) for _ in range(count))

    def add(self, row):
        self.rows.append(bus_beats(row, self.filler))

    def add_beats(self, beats):
        self.rows.append(beats)

    def results(self, settings):
        copy = self.catalog[settings.copy]
        return [hash_beats(beats, copy, settings.table, settings.seed, self.lanes) for beats in self.rows]

    def write(self, root):
        directory = root / self.name
        directory.mkdir(parents=True, exist_ok=True)

        beat_lines, row_lines = [], []
        for beats in self.rows:
            row_lines.append(f"{len(beats) << 16 | len(beat_lines):08x}")
            beat_lines += [f"{beat.word():0160x}" for beat in beats]
        if len(beat_lines) > 0xFFFF:
            raise ValueError(f"{self.name}: beat index past 16 bits")

        results_a, results_b = self.results(self.a), self.results(self.b)
        settings = [self.a.seed, self.a.table, self.a.copy, self.b.seed, self.b.table, self.b.copy,
                    len(beat_lines), len(self.rows)]
        files = {
            "beats.hex": beat_lines,
            "rows.hex": row_lines,
            "results_a.hex": [f"{error << 64 | value:017x}" for value, error in results_a],
            "results_b.hex": [f"{error << 64 | value:017x}" for value, error in results_b],
            "catalog.hex": [f"{word:08x}" for copy in self.catalog for word in copy],
            "settings.hex": [f"{value:08x}" for value in settings],
        }
        for file_name, lines in files.items():
            (directory / file_name).write_text("\n".join(lines) + "\n")

        differing = sum(first != second for first, second in zip(results_a, results_b))
        errors = [sum(error for _, error in results) for results in (results_a, results_b)]
        size = sum((directory / file_name).stat().st_size for file_name in files)
        print(f"{self.name:15} rows {len(self.rows):4}  beats {len(beat_lines):5}  "
              f"errors A {errors[0]:3} B {errors[1]:3}  A != B {differing:4}  {size / 1024:7.1f} KiB")


# VALUE SOURCES

def printable(rng, count):
    return bytes(rng.randrange(0x20, 0x7F) for _ in range(count))


def mixed_text(rng, count):
    """Letters of both cases, Latin-1 around the fold bounds and a few spaces."""
    alphabet = (b"AZaz@[`{09 " + bytes(range(0x41, 0x5B)) + bytes(range(0x61, 0x7B))
                + bytes([0xBF, 0xC0, 0xC9, 0xD6, 0xD7, 0xD8, 0xDE, 0xDF, 0xE0, 0xF7, 0xFE, 0xFF, 0x00, 0xA0]))
    return bytes(rng.choice(alphabet) for _ in range(count))


def solid_text(rng, count):
    """Mixed text whose last byte is not a space."""
    if count == 0:
        return b""
    return mixed_text(rng, count - 1) + bytes([rng.choice(b"AbZ\xc0\xe9")])


def random_float(rng, width):
    specials32 = [0x80000000, 0x00000000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001,
                  0x7FFFFFFF, 0xFFFFFFFF, 0x7F800000, 0xFF800000, 0x00000001, 0x80000001]
    specials64 = [0x8000000000000000, 0x0000000000000000, 0x7FF8000000000000, 0xFFF8000000000000,
                  0x7FF0000000000001, 0xFFF0000000000001, 0x7FFFFFFFFFFFFFFF, 0xFFFFFFFFFFFFFFFF,
                  0x7FF0000000000000, 0xFFF0000000000000, 0x0000000000000001, 0x8000000000000001]
    if rng.random() < 0.3:
        return rng.choice(specials32 if width == 4 else specials64)
    return rng.getrandbits(8 * width)


def random_integer(rng, width):
    bits = 8 * width
    specials = [0, 1, (1 << bits) - 1, 1 << (bits - 1), (1 << (bits - 1)) - 1]
    if rng.random() < 0.3:
        return rng.choice(specials)
    return rng.getrandbits(bits)


def strip_lengths(size):
    return [0, 1, size - 1, size, size + 1, 2 * size - 1, 2 * size, 2 * size + 1, 3 * size]


def string_field(rng, size, limit):
    """A string field aimed at the strip and pad corners of a C-byte chunk."""
    choice = rng.randrange(6)
    if choice == 0:
        return solid_text(rng, rng.choice(strip_lengths(size)))
    if choice == 1:
        body = solid_text(rng, rng.choice(strip_lengths(size)))
        return body + b" " * rng.choice([1, size - 1, size, size + 1, 2 * size])
    if choice == 2:
        return b" " * rng.choice([1, size - 1, size, 2 * size, 3 * size + 1])
    if choice == 3:
        inner = b" " * (rng.randrange(1, 4) * size + rng.randrange(size))
        return b"x" + inner + b"Y" + b" " * rng.randrange(2 * size)
    if choice == 4:
        return b""
    return mixed_text(rng, rng.randrange(limit + 1))


# WORKLOAD CASES

def workload_long(lanes):
    columns_a = [Column("left", VARCHAR, ascii=True, strip=True), Column("right", VARCHAR)]
    columns_b = [Column("left", VARCHAR), Column("right", VARCHAR, ascii=True, latin1=True, strip=True)]
    schema = Schema(columns_a)
    case = Case("workload_long", lanes, schema.descriptors(), Schema(columns_b).descriptors(),
                tables=(0, 1), copies=(0, 1))
    field = (LONG_ROW_BYTES - HEADER_BYTES - 2 * 2) // 2
    for _ in range(64):
        case.add(schema.row({"left": printable(case.rng, field), "right": printable(case.rng, field)}))
    return case


SHORT_COLUMNS = [Column("first", INT, width=8), Column("second", UINT, width=8),
                 Column("third", FLOAT, width=8), Column("fourth", INT, width=8)]


def short_values(rng):
    return {"first": random_integer(rng, 8), "second": random_integer(rng, 8),
            "third": random_float(rng, 8), "fourth": random_integer(rng, 8)}


def workload_short(lanes):
    schema = Schema(SHORT_COLUMNS)
    case = Case("workload_short", lanes, schema.descriptors(), schema.descriptors(),
                tables=(1, 2), copies=(0, 1))
    for _ in range(512):
        case.add(schema.row(short_values(case.rng)))
    return case


def commit_long(lanes):
    columns_a = SHORT_COLUMNS + [Column("left", VARCHAR, ascii=True, strip=True), Column("right", VARCHAR)]
    columns_b = SHORT_COLUMNS + [Column("left", VARCHAR), Column("right", VARCHAR, ascii=True, strip=True)]
    schema = Schema(columns_a)
    case = Case("commit_long", lanes, schema.descriptors(), Schema(columns_b).descriptors(),
                tables=(1, 2), copies=(0, 1))
    field = (LONG_ROW_BYTES - HEADER_BYTES - 4 * 8 - 2 * 2) // 2
    long_values = dict(short_values(case.rng), left=printable(case.rng, field),
                       right=printable(case.rng, field))
    case.add(schema.row(long_values))
    for _ in range(64):
        values = dict(short_values(case.rng), left=printable(case.rng, case.rng.randrange(10)),
                      right=mixed_text(case.rng, case.rng.randrange(9)))
        case.add(schema.row(values))
    return case


# MIXED KINDS

MIXED_COLUMNS = [
    Column("id", INT, width=2),
    Column("note", VARCHAR, ascii=True, strip=True),
    Column("quantity", UINT, width=1),
    Column("code", CHAR, width=18, ascii=True, latin1=True, strip=True),
    Column("blob", VARBINARY, width=77, ascii=True, latin1=True, strip=True),
    Column("price", FLOAT, width=4),
    Column("tag", CHAR, width=2),
    Column("comment", VARCHAR, latin1=True, key=False),
    Column("total", FLOAT, width=8),
    Column("raw", BINARY, width=3, ascii=True, strip=True),
    Column("name", VARCHAR, latin1=True, strip=True),
    Column("delta", INT, width=1, ascii=True, key=False),
    Column("payload", VARBINARY),
]
MIXED_KEYS_B = {"id", "note", "code", "blob", "price", "tag", "comment", "total", "raw", "name", "delta"}


def mixed_values(case, limit):
    rng, size = case.rng, case.size
    return {
        "id": random_integer(rng, 2),
        "note": string_field(rng, size, limit),
        "quantity": random_integer(rng, 1),
        "code": string_field(rng, size, 18)[:18],
        "blob": rng.choice([b"", bytes(size), b"AB  ", rng.randbytes(rng.choice(strip_lengths(size)))]),
        "price": random_float(rng, 4),
        "tag": rng.choice([b"  ", b"A ", b"zz", b"\xc0\xe0", b" a"]),
        "comment": mixed_text(rng, rng.randrange(limit + 1)),
        "total": random_float(rng, 8),
        "raw": rng.randbytes(3),
        "name": string_field(rng, size, limit),
        "delta": random_integer(rng, 1),
        "payload": rng.randbytes(rng.randrange(limit + 1)),
    }


def mixed_nulls(rng, schema):
    names = {column.name for column in schema.columns if rng.random() < 0.12}
    spare = 0
    if rng.random() < 0.2:
        spare = rng.getrandbits(64) & ~((1 << len(schema.columns)) - 1)
    return names, spare


def mixed(lanes):
    schema = Schema(MIXED_COLUMNS)
    case = Case("mixed", lanes, schema.descriptors(), schema.descriptors(MIXED_KEYS_B),
                tables=(2, 3), copies=(1, 0))
    rng = case.rng

    def add(values, nulls=(), spare=0):
        for name in sorted(nulls):
            if rng.random() < 0.5:
                values.pop(name, None)
        case.add(schema.row(values, nulls, spare, slot_filler=rng.randrange(256)))

    # every beat count from 1 to 20
    for beats in range(1, 21):
        values = mixed_values(case, 0)
        for name in ("note", "blob", "comment", "name", "payload"):
            values[name] = b""
        base = len(schema.row(values))
        target = max(base, BEAT_BYTES * (beats - 1) + rng.randrange(1, BEAT_BYTES + 1))
        values["payload"] = rng.randbytes(target - base)
        add(values)

    # each string column at the chunk corners
    for length in strip_lengths(case.size):
        for spaces in (0, 1, case.size - 1, case.size, case.size + 1, 2 * case.size):
            values = mixed_values(case, 8)
            text = solid_text(rng, length) + b" " * spaces
            values["note"] = values["name"] = text
            values["code"] = text[:18]
            add(values)

    # random rows
    while len(case.rows) < 300:
        limit = rng.choice([4, 16, 40, 120, 250])
        nulls, spare = mixed_nulls(rng, schema)
        add(mixed_values(case, limit), nulls, spare)
    return case


# MALFORMED ROWS

MALFORMED_COLUMNS = [
    Column("id", INT, width=4),
    Column("label", CHAR, width=8, ascii=True, strip=True),
    Column("text", VARCHAR, strip=True),
    Column("pad", BINARY, width=3, key=False),
    Column("data", VARBINARY),
]


def with_length(row, length):
    return (length & 0xFFFF).to_bytes(2, "little") + bytes(row[2:])


def with_keep(beats, position, keep):
    beats = list(beats)
    beat = beats[position]
    beats[position] = Beat(beat.data, keep, beat.last)
    return beats


def malformed(lanes):
    schema = Schema(MALFORMED_COLUMNS)
    faulty = [Descriptor.decode(word) for word in schema.descriptors()]
    pad = [i for i, descriptor in enumerate(faulty) if descriptor.kind == BINARY][0]
    faulty[pad] = Descriptor(faulty[pad].index, INT, width=3, key=False)
    case = Case("malformed", lanes, schema.descriptors(), [d.encode() for d in faulty],
                tables=(3, 0), copies=(0, 1))
    rng = case.rng

    def good(text_length=None, data_length=None):
        text = mixed_text(rng, rng.randrange(30) if text_length is None else text_length)
        data = rng.randbytes(rng.randrange(30) if data_length is None else data_length)
        return schema.row({"id": rng.getrandbits(32), "label": mixed_text(rng, rng.randrange(9)),
                           "text": text, "pad": rng.randbytes(3), "data": data})

    def framed(row):
        return bus_beats(row, case.filler)

    base = good(20, 10)
    data_prefix = len(base) - 10 - 2
    long_base = good(1, 300)
    null_text = schema.row({"id": 1, "label": "x", "pad": b"ppp", "data": b"d", "text": b"t" * 200},
                           nulls={"text"})
    two_beats, four_beats = good(60, 20), good(150, 20)
    errors = [
        # length field against bus length
        framed(with_length(base, len(base) + 1)),
        framed(with_length(base, len(base) - 1)),
        framed(with_length(base, len(base) + BEAT_BYTES)),
        framed(with_length(base, 5)),
        framed(with_length(base[:10], 0)),
        framed(with_length(base[:9], 9)),
        framed(base[:1]),
        framed(with_length(base[:9], len(base))),

        # columns against the row end
        framed(with_length(base[:20], 20)),
        framed(with_length(base[:data_prefix + 1], data_prefix + 1)),
        framed(with_length(base[:data_prefix], data_prefix)),
        framed(with_length(base[:-1], len(base) - 1)),
        framed(with_length(long_base[:-5], len(long_base) - 5)),
        framed(with_length(base[:-4], len(base))),
        framed(with_length(base, len(base) - 15)),
        framed(with_length(base + b"\x00", len(base) + 1)),
        framed(with_length(base + rng.randbytes(BEAT_BYTES), len(base) + BEAT_BYTES)),
        framed(with_length(null_text[:120], 120)),

        # TKEEP patterns
        with_keep(framed(two_beats), -1, keep_of(len(two_beats) - BEAT_BYTES) & ~(1 << 7)),
        with_keep(framed(two_beats), 0, FULL_KEEP >> 1),
        with_keep(framed(two_beats), 0, 0),
        with_keep(framed(two_beats), -1, 0),
        with_keep(framed(base), 0, 0),
        with_keep(framed(base), 0, keep_of(len(base)) << 1),
        with_keep(framed(base), 0, 1 << 63),
        with_keep(framed(four_beats), 1, FULL_KEEP & ~(1 << 40)),
        with_keep(framed(four_beats), 1, FULL_KEEP >> 8 << 8),

        # bus length above 65,535 whose low 16 bits match the length field
        framed(with_length(base + rng.randbytes(MAX_ROW_BYTES + 1), len(base))),
    ]

    shortest = len(good(0, 0))
    for text_length in (BEAT_BYTES - shortest, BEAT_BYTES - shortest + 1, 0):
        case.add(good(text_length, 0))
    for beats in errors:
        case.add_beats(beats)
        case.add(good())
    while len(case.rows) < 60:
        case.add(good())
    return case


# STRIP OVERRUN
# Faulty rows whose key CHAR or VARCHAR with strip set runs past the row end,
# each followed by a good row. The strip holds a chunk of such a column when
# the record that ends the row arrives, with no bytes and no column of its own.

OVERRUN_COLUMNS = [
    Column("id", BINARY, width=20),
    Column("name", CHAR, width=60, strip=True),
    Column("note", VARCHAR, strip=True),
]
OVERRUN_KEYS_B = {"name", "note"}


def strip_overrun(lanes):
    schema = Schema(OVERRUN_COLUMNS)
    case = Case("strip_overrun", lanes, schema.descriptors(), schema.descriptors(OVERRUN_KEYS_B),
                tables=(2, 1), copies=(0, 1))
    rng, size = case.rng, case.size

    def good():
        name = string_field(rng, size, 60)[:60]
        note = string_field(rng, size, 80)
        return schema.row({"id": rng.randbytes(20), "name": name, "note": note})

    def cut(row, length):
        return with_length(row[:length], length)

    def framed(row):
        return bus_beats(row, case.filler)

    letters = bytes(HEADER_BYTES) + b"A" * 35
    faulty = [framed(with_length(letters, 45))]

    # CHAR cut short
    for length in (31, 33, 40, 46, 47, 50, 55, 60, 64):
        for text in (b"B" * 60, b"x" + b" " * 59, b" " * 60, mixed_text(rng, 30)):
            row = schema.row({"id": rng.randbytes(20), "name": text, "note": b""})
            faulty.append(framed(cut(row, length)))

    # VARCHAR cut short, within the first beats and past them
    fixed = HEADER_BYTES + 20 + 60
    for present in (0, 1, 5, size, size + 3, 2 * size + 1, 40, 100, 150):
        for text in (printable(rng, 300), b"q" + b" " * 299, b" " * 300):
            row = schema.row({"id": rng.randbytes(20), "name": mixed_text(rng, 20), "note": text})
            faulty.append(framed(cut(row, fixed + 2 + present)))

    # null columns cut short, and rows that the bus marks faulty as well
    null_name = schema.row({"id": rng.randbytes(20), "note": b"n" * 50}, {"name"})
    faulty.append(framed(cut(null_name, 45)))
    null_note = schema.row({"id": rng.randbytes(20), "name": b"N", "note": b"z" * 90}, {"note"})
    faulty.append(framed(cut(null_note, fixed + 20)))
    faulty.append(with_keep(framed(with_length(letters, 45)), 0, keep_of(45) & ~(1 << 7)))
    long_row = cut(schema.row({"id": rng.randbytes(20), "name": b"L", "note": printable(rng, 300)}),
                   fixed + 2 + 100)
    faulty.append(with_keep(framed(long_row), 0, FULL_KEEP >> 1))

    for beats in faulty:
        case.add_beats(beats)
        case.add(good())
    for _ in range(8):
        case.add(good())
    return case


# LIMITS

def limits(lanes):
    fixed = []
    for i in range(62):
        kind = CHAR if i % 2 == 0 else BINARY
        fixed.append(Column(f"zero{i}", kind, width=0, key=i % 5 != 4,
                            ascii=i % 3 == 0, latin1=i % 4 == 0, strip=i % 6 == 0))
    text = Column("text", VARCHAR, ascii=True, strip=True)
    bulk = Column("bulk", VARBINARY, key=False)
    indexes = [i for i in range(64) if i not in (31, 63)] + [31, 63]
    schema = Schema(fixed + [bulk, text], indexes=indexes)
    keys_b = {column.name for i, column in enumerate(fixed) if i % 7 != 3} | {"bulk", "text"}
    words_a = schema.descriptors(last=False)
    words_b = schema.descriptors(keys_b, last=False)
    case = Case("limits", lanes, words_a, words_b, tables=(0, 3), copies=(1, 0),
                seeds=(0xFFFFFFFF, 0x00000000))
    rng = case.rng
    empty = {column.name: b"" for column in schema.columns}
    room = MAX_ROW_BYTES - len(schema.row(empty))

    def short():
        values = dict(empty, text=mixed_text(rng, rng.randrange(40)), bulk=rng.randbytes(rng.randrange(20)))
        nulls = {column.name for column in schema.columns if rng.random() < 0.1}
        case.add(schema.row(values, nulls))

    large = [
        schema.row(empty),
        schema.row(empty, nulls={column.name for column in schema.columns}),
        schema.row(dict(empty, text=printable(rng, room))),
        schema.row(dict(empty, text=b" " * room)),
        schema.row(dict(empty, text=b"short", bulk=rng.randbytes(60 * 1024))),
        schema.row(dict(empty, text=b"Q" + b" " * 2000 + b"r" + b" " * 1000)),
        schema.row(dict(empty, text=printable(rng, room)), nulls={"text"}),
    ]
    for row in large:
        short()
        case.add(row)
    short()
    return case


# SMALL

SMALL_COLUMNS = [
    Column("count", INT, width=4),
    Column("code", UINT, width=2),
    Column("word", VARCHAR, latin1=True, strip=True),
    Column("flags", UINT, width=4, key=False),
    Column("ratio", FLOAT, width=4),
    Column("label", CHAR, width=6, ascii=True, strip=True),
    Column("bytes", VARBINARY),
]


def small(lanes):
    schema = Schema(SMALL_COLUMNS)
    keys_b = {column.name for column in SMALL_COLUMNS}
    case = Case("small", lanes, schema.descriptors(), schema.descriptors(keys_b),
                tables=(3, 2), copies=(1, 0))
    rng = case.rng
    for i in range(16):
        values = {"count": random_integer(rng, 4), "code": random_integer(rng, 2),
                  "word": string_field(rng, case.size, 30)[:30], "flags": rng.getrandbits(32),
                  "ratio": random_float(rng, 4), "label": mixed_text(rng, rng.randrange(7)),
                  "bytes": rng.randbytes(rng.randrange(60))}
        nulls = {rng.choice(SMALL_COLUMNS).name} if i % 4 == 3 else set()
        case.add(schema.row(values, nulls))
    return case


# LAST COLUMNS
# Settings B drops the row's last column from the key, so the last hashed
# column is then the one before it.

LAST_FIXED_COLUMNS = [
    Column("id", INT, width=8),
    Column("code", UINT, width=2),
    Column("name", CHAR, width=48, ascii=True, latin1=True, strip=True),
    Column("amount", FLOAT, width=8),
]
LAST_FIXED_NULLS = [set(), {"amount"}, {"name"}, {"name", "amount"}, {"id", "code"},
                    {"id", "code", "name", "amount"}, {"code"}]


def last_fixed(lanes):
    schema = Schema(LAST_FIXED_COLUMNS)
    keys_b = {"id", "code", "name"}
    case = Case("last_fixed", lanes, schema.descriptors(), schema.descriptors(keys_b),
                tables=(1, 3), copies=(0, 1))
    rng = case.rng
    names = [b"", b"A", b"  ", b"Q" * case.size, b"x" + b" " * 46 + b"Z", b"\xc0" * 48]
    names += [b"T" * length for length in strip_lengths(case.size) if length <= 48]
    for i in range(21):
        if i < len(names):
            name = names[i]
        else:
            name = string_field(rng, case.size, 48)[:48]
        values = {"id": random_integer(rng, 8), "code": random_integer(rng, 2), "name": name,
                  "amount": random_float(rng, 8)}
        nulls = LAST_FIXED_NULLS[i % len(LAST_FIXED_NULLS)]
        for column in nulls:
            del values[column]
        case.add(schema.row(values, nulls, slot_filler=rng.randrange(256)))
    return case


LAST_VARIABLE_COLUMNS = [
    Column("id", INT, width=4),
    Column("label", CHAR, width=6, ascii=True, strip=True),
    Column("note", VARCHAR, latin1=True, strip=True),
    Column("data", VARBINARY),
]


def last_variable(lanes):
    schema = Schema(LAST_VARIABLE_COLUMNS)
    keys_b = {"id", "label", "note"}
    case = Case("last_variable", lanes, schema.descriptors(), schema.descriptors(keys_b),
                tables=(2, 0), copies=(1, 0))
    rng, size = case.rng, case.size

    def add(note, data, nulls=()):
        values = {"id": random_integer(rng, 4), "label": mixed_text(rng, rng.randrange(7)),
                  "note": note}
        if data is not None:
            values["data"] = data
        case.add(schema.row(values, nulls))

    # the last field at the chunk corners and across beats
    for length in strip_lengths(size) + [40, 100, 200, 400]:
        add(string_field(rng, size, 20)[:20], rng.randbytes(length))

    # rows that end exactly on a beat and one byte past it
    base = len(schema.row({"id": 0, "label": b"", "note": b"", "data": b""}))
    for total in (BEAT_BYTES, BEAT_BYTES + 1, 2 * BEAT_BYTES):
        add(b"", rng.randbytes(total - base))

    # null last fields, with length 0 and with a length that is honoured
    add(b"note", None, {"data"})
    add(b"", rng.randbytes(30), {"data"})
    add(solid_text(rng, 2 * size), rng.randbytes(3), {"note"})
    add(b"", rng.randbytes(70), {"id", "label", "note", "data"})
    add(b" " * (size + 3), b"")
    return case


# WORD ENDS

WORD_END_PAIRS = 31


def word_end(lanes):
    columns_a = [Column("lead", BINARY, width=5)]
    columns_b = [Column("lead", BINARY, width=5)]
    for pair in range(WORD_END_PAIRS):
        columns_a += [Column(f"first{pair}", VARBINARY), Column(f"second{pair}", VARCHAR, ascii=True, strip=True)]
        columns_b += [Column(f"first{pair}", VARCHAR, latin1=True, strip=True), Column(f"second{pair}", VARBINARY)]
    schema = Schema(columns_a)
    case = Case("word_end", lanes, schema.descriptors(), Schema(columns_b).descriptors(),
                tables=(3, 1), copies=(1, 0))
    # The header and the 5-byte column put the first length prefix at byte 15. Each pair of fields
    # fills 16 or 32 bytes, so every first field's prefix stays at byte 15 of a link word.
    for _ in range(64):
        values = {"lead": case.filler(5)}
        wide = set(case.rng.sample(range(WORD_END_PAIRS), 3))
        for pair in range(WORD_END_PAIRS):
            first = case.rng.randrange(13, 16) if pair in wide else case.rng.randrange(13)
            second = (28 if pair in wide else 12) - first
            values[f"first{pair}"] = mixed_text(case.rng, first)
            values[f"second{pair}"] = mixed_text(case.rng, second)
        case.add(schema.row(values))
    return case


# WORD CORNERS
# Both settings share one layout. The tag fills bytes 12 and 13 of the first
# link word and the left field's length prefix bytes 14 and 15. The left
# lengths put the middle prefix at byte 0, 1 or 2 of the word two on, and the
# middle lengths end that field up to two bytes before the word's end or one
# byte past it. Each pair of lengths fills four consecutive rows, so every
# partition meets every pair.

CORNER_COLUMNS = [
    Column("code", UINT, width=2),
    Column("tag", CHAR, width=2, ascii=True),
    Column("left", VARCHAR, strip=True),
    Column("middle", VARBINARY),
    Column("right", VARCHAR, latin1=True, strip=True),
]
CORNER_KEYS_B = {"tag", "left", "middle", "right"}
CORNER_NULLS = [set(), {"tag"}, set(), {"middle"}]


def word_corners(lanes):
    schema = Schema(CORNER_COLUMNS)
    case = Case("word_corners", lanes, schema.descriptors(), schema.descriptors(CORNER_KEYS_B),
                tables=(1, 0), copies=(0, 1))
    rng = case.rng
    for left in (16, 17, 18):
        for middle in (11, 12, 13):
            for nulls in CORNER_NULLS:
                values = {"code": random_integer(rng, 2), "tag": rng.choice([b"Ab", b"z ", b"  ", b"Q\xc0"]),
                          "left": solid_text(rng, left), "middle": rng.randbytes(middle),
                          "right": mixed_text(rng, rng.randrange(100))}
                case.add(schema.row(values, nulls))
    return case


# SINGLE WORDS
# Every row is one 14-byte link word with one column, so a partition finishes a
# row a cycle once rows wait in its staging buffer. Settings B reads the same
# four bytes as a FLOAT.

def single_word(lanes):
    schema = Schema([Column("value", INT, width=4)])
    case = Case("single_word", lanes, schema.descriptors(),
                Schema([Column("value", FLOAT, width=4)]).descriptors(), tables=(2, 1), copies=(1, 0))
    rng = case.rng
    for _ in range(512):
        nulls = {"value"} if rng.random() < 0.05 else set()
        case.add(schema.row({"value": random_float(rng, 4)}, nulls))
    return case


BUILDERS = {
    "workload_long": workload_long,
    "workload_short": workload_short,
    "mixed": mixed,
    "malformed": malformed,
    "strip_overrun": strip_overrun,
    "limits": limits,
    "commit_long": commit_long,
    "small": small,
    "last_fixed": last_fixed,
    "last_variable": last_variable,
    "word_end": word_end,
    "word_corners": word_corners,
    "single_word": single_word,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, default=4, help="HASH_LANES")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="directory of the case folders")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=f"cases to write: {', '.join(BUILDERS)}")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(BUILDERS)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    for name in arguments.cases or BUILDERS:
        BUILDERS[name](arguments.lanes).write(arguments.out)


if __name__ == "__main__":
    main()
