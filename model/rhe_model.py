import struct
from dataclasses import dataclass

# HASH CONSTANTS
LANE_INIT = (0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344)
MIX_1 = 0xCC9E2D51
MIX_2 = 0x1B873593
LANE_ADD = 0xE6546B64
COLUMN_MUL = 0x9E3779B97F4A7C15
FINAL_MUL_1 = 0xFF51AFD7ED558CCD
FINAL_MUL_2 = 0xC4CEB9FE1A85EC53
NULL_TOKEN = 0x4E554C4C4E554C4C

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# ROW AND BUS LIMITS
HEADER_BYTES = 10
MIN_ROW_BYTES = 10
MAX_ROW_BYTES = 65535
BEAT_BYTES = 64
FULL_KEEP = (1 << BEAT_BYTES) - 1
TABLE_ENTRIES = 64
CATALOG_WORDS = 4 * TABLE_ENTRIES
MAX_WIDTH = (1 << 14) - 1

# COLUMN KINDS
INT, UINT, FLOAT, CHAR, VARCHAR, BINARY, VARBINARY, RESERVED = range(8)
VARIABLE_KINDS = (VARCHAR, VARBINARY)
STRING_KINDS = (CHAR, VARCHAR)
INTEGER_WIDTHS = (1, 2, 4, 8)
FLOAT_WIDTHS = (4, 8)

LANE_COUNTS = (2, 3, 4)


# DESCRIPTORS

@dataclass(frozen=True)
class Descriptor:
    index: int
    kind: int
    width: int = 0
    key: bool = True
    ascii: bool = False
    latin1: bool = False
    strip: bool = False
    last: bool = False

    def encode(self):
        if not 0 <= self.index < TABLE_ENTRIES or not 0 <= self.kind < 8:
            raise ValueError(f"descriptor field out of range: {self}")
        if not 0 <= self.width <= MAX_WIDTH:
            raise ValueError(f"width out of range: {self}")
        return (self.index
                | self.kind << 6
                | self.ascii << 9
                | self.latin1 << 10
                | self.strip << 11
                | self.key << 12
                | self.last << 13
                | self.width << 14)

    @classmethod
    def decode(cls, word):
        return cls(index=word & 0x3F,
                   kind=word >> 6 & 0x7,
                   ascii=bool(word >> 9 & 1),
                   latin1=bool(word >> 10 & 1),
                   strip=bool(word >> 11 & 1),
                   key=bool(word >> 12 & 1),
                   last=bool(word >> 13 & 1),
                   width=word >> 14 & MAX_WIDTH)

    @property
    def variable(self):
        return self.kind in VARIABLE_KINDS

    @property
    def faulty(self):
        if self.kind in (INT, UINT):
            return self.width not in INTEGER_WIDTHS
        if self.kind == FLOAT:
            return self.width not in FLOAT_WIDTHS
        return self.kind == RESERVED


def table_descriptors(catalog, table):
    """Entries 0 up to the first with last set, or all 64 when none is."""
    if len(catalog) != CATALOG_WORDS:
        raise ValueError("a catalog copy holds 256 words")
    descriptors = []
    for word in catalog[TABLE_ENTRIES * table:TABLE_ENTRIES * (table + 1)]:
        descriptor = Descriptor.decode(word)
        descriptors.append(descriptor)
        if descriptor.last:
            break
    return descriptors


# NORMALIZER

def extend_integer(field, signed):
    value = int.from_bytes(field, "little", signed=signed)
    return (value & MASK64).to_bytes(8, "little")


def canonical_float(field):
    if len(field) == 4:
        bits = int.from_bytes(field, "little")
        if bits & 0x7FFFFFFF == 0:
            bits = 0
        elif bits & 0x7F800000 == 0x7F800000 and bits & 0x007FFFFF:
            bits = 0x7FC00000
        return bits.to_bytes(4, "little") + bytes(4)
    bits = int.from_bytes(field, "little")
    if bits & 0x7FFFFFFFFFFFFFFF == 0:
        bits = 0
    elif bits & 0x7FF0000000000000 == 0x7FF0000000000000 and bits & 0x000FFFFFFFFFFFFF:
        bits = 0x7FF8000000000000
    return bits.to_bytes(8, "little")


def fold_ascii(data):
    return bytes(b + 0x20 if 0x41 <= b <= 0x5A else b for b in data)


def fold_latin1(data):
    return bytes(b + 0x20 if 0xC0 <= b <= 0xDE and b != 0xD7 else b for b in data)


def strip_spaces(data):
    end = len(data)
    while end and data[end - 1] == 0x20:
        end -= 1
    return data[:end]


def normalize(descriptor, field):
    kind = descriptor.kind
    if kind == INT:
        return extend_integer(field, signed=True)
    if kind == UINT:
        return extend_integer(field, signed=False)
    if kind == FLOAT:
        return canonical_float(field)
    if kind in STRING_KINDS:
        text = bytes(field)
        if descriptor.ascii:
            text = fold_ascii(text)
        if descriptor.latin1:
            text = fold_latin1(text)
        if descriptor.strip:
            text = strip_spaces(text)
        return text
    return bytes(field)


# HASH

def rotl32(x, r):
    r %= 32
    return (x << r | x >> (32 - r)) & MASK32


def rotl64(x, r):
    r %= 64
    return (x << r | x >> (64 - r)) & MASK64


def chunk_bytes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError("HASH_LANES is 2, 3 or 4")
    return 4 * lanes


def chunk_count(n, lanes):
    size = chunk_bytes(lanes)
    return max(1, -(-n // size))


def lane_words(normalized, lanes):
    """The padded string as one list of lane words per chunk."""
    size = chunk_bytes(lanes)
    padded = bytes(normalized) + bytes(chunk_count(len(normalized), lanes) * size - len(normalized))
    chunks = []
    for start in range(0, len(padded), size):
        chunks.append([int.from_bytes(padded[start + 4 * i:start + 4 * i + 4], "little")
                       for i in range(lanes)])
    return chunks


def lane_start(seed, lanes):
    return [(seed ^ LANE_INIT[i]) & MASK32 for i in range(lanes)]


def lane_key(w):
    return rotl32(w * MIX_1 & MASK32, 15) * MIX_2 & MASK32


def lane_update(h, w):
    return (rotl32(h ^ lane_key(w), 13) * 5 + LANE_ADD) & MASK32


def column_lanes(normalized, seed, lanes):
    h = lane_start(seed, lanes)
    for words in lane_words(normalized, lanes):
        h = [lane_update(h[i], words[i]) for i in range(lanes)]
    return h


def column_fold(h, n):
    a = 0
    for i, lane in enumerate(h):
        a ^= rotl32(lane, 8 * i)
    b = (sum(h) & MASK32) ^ n
    return a << 32 | b


def column_value(normalized, seed, lanes):
    return column_fold(column_lanes(normalized, seed, lanes), len(normalized))


def index_mix(v, x):
    return (rotl64(v, x) + (x + 1) * COLUMN_MUL) & MASK64


def row_start(seed):
    return (seed << 32 | (seed ^ MASK32)) & MASK64


def row_combine(r, u):
    return (rotl64(r, 27) + u) & MASK64


def avalanche(r):
    f = r ^ r >> 33
    f = f * FINAL_MUL_1 & MASK64
    f ^= f >> 33
    f = f * FINAL_MUL_2 & MASK64
    return f ^ f >> 33


# ROW PARSER

def parse_row(row, descriptors):
    """Fields in row-layout order, or None when a column leaves the row."""
    length = len(row)
    pointer = HEADER_BYTES
    fields = []
    for descriptor in descriptors:
        if descriptor.variable:
            if pointer + 2 > length:
                return None
            size = row[pointer] | row[pointer + 1] << 8
            pointer += 2
        else:
            size = descriptor.width
        if pointer + size > length:
            return None
        fields.append(row[pointer:pointer + size])
        pointer += size
    if pointer != length:
        return None
    return fields


def hash_bytes(row, catalog, table, seed, lanes, bus_fault=False):
    """Hash of one row given as the bytes that the bus delivered.

    bus_fault stands for a TKEEP pattern outside the row format. The result
    is (hash64, error).
    """
    if lanes not in LANE_COUNTS:
        raise ValueError("HASH_LANES is 2, 3 or 4")
    seed &= MASK32
    bus_length = len(row)
    if bus_fault or not MIN_ROW_BYTES <= bus_length <= MAX_ROW_BYTES:
        return 0, 1
    length_field = row[0] | row[1] << 8
    if length_field != bus_length or length_field < MIN_ROW_BYTES:
        return 0, 1

    descriptors = table_descriptors(catalog, table)
    if any(descriptor.faulty for descriptor in descriptors):
        return 0, 1

    fields = parse_row(row, descriptors)
    if fields is None:
        return 0, 1

    nulls = int.from_bytes(row[2:10], "little")
    r = row_start(seed)
    for descriptor, field in zip(descriptors, fields):
        if not descriptor.key:
            continue
        if nulls >> descriptor.index & 1:
            v = NULL_TOKEN
        else:
            v = column_value(normalize(descriptor, field), seed, lanes)
        r = row_combine(r, index_mix(v, descriptor.index))
    return avalanche(r), 0


# BUS

@dataclass(frozen=True)
class Beat:
    data: bytes
    keep: int
    last: bool

    def word(self):
        """The 640-bit case-file word: TDATA, then TKEEP, then TLAST."""
        return int.from_bytes(self.data, "little") | self.keep << 512 | int(self.last) << 576


def keep_of(count):
    return (1 << count) - 1


def bus_beats(row, filler=None):
    """Beats of a well-framed row. Bytes past the row end come from filler."""
    if not row:
        raise ValueError("a row has at least one byte on the bus")
    beats = []
    for start in range(0, len(row), BEAT_BYTES):
        data = bytes(row[start:start + BEAT_BYTES])
        count = len(data)
        if count < BEAT_BYTES:
            pad = bytes(filler(BEAT_BYTES - count)) if filler else bytes(BEAT_BYTES - count)
            data += pad
        beats.append(Beat(data, keep_of(count), start + BEAT_BYTES >= len(row)))
    return beats


def keep_fault(beats):
    for beat in beats[:-1]:
        if beat.keep != FULL_KEEP:
            return True
    return beats[-1].keep not in [keep_of(count) for count in range(1, BEAT_BYTES + 1)]


def delivered_bytes(beats):
    """Row bytes of a beat list: whole beats, then the last beat's run from byte 0."""
    data = b"".join(beat.data for beat in beats[:-1])
    return data + beats[-1].data[:bin(beats[-1].keep).count("1")]


def hash_beats(beats, catalog, table, seed, lanes):
    if not beats or not beats[-1].last or any(beat.last for beat in beats[:-1]):
        raise ValueError("a row is a run of beats closed by its only TLAST")
    if keep_fault(beats):
        return 0, 1
    return hash_bytes(delivered_bytes(beats), catalog, table, seed, lanes)


# SCHEMA BUILDERS

@dataclass(frozen=True)
class Column:
    name: str
    kind: int
    width: int = 0
    key: bool = True
    ascii: bool = False
    latin1: bool = False
    strip: bool = False


def encode_value(column, value):
    """Row bytes of one column, length prefix included for variable kinds."""
    kind, width = column.kind, column.width
    if kind in (INT, UINT):
        return (value % (1 << 8 * width)).to_bytes(width, "little")
    if kind == FLOAT:
        if isinstance(value, float):
            return struct.pack("<f" if width == 4 else "<d", value)
        return value.to_bytes(width, "little")
    data = value.encode("latin-1") if isinstance(value, str) else bytes(value)
    if kind == CHAR:
        if len(data) > width:
            raise ValueError(f"{column.name}: {len(data)} bytes in CHAR {width}")
        return data + b" " * (width - len(data))
    if kind == BINARY:
        if len(data) != width:
            raise ValueError(f"{column.name}: {len(data)} bytes in BINARY {width}")
        return data
    if len(data) > MAX_ROW_BYTES:
        raise ValueError(f"{column.name}: field too long")
    return len(data).to_bytes(2, "little") + data


class Schema:
    """Columns in schema order; index i is the column's position unless given."""

    def __init__(self, columns, indexes=None):
        self.columns = list(columns)
        self.indexes = list(indexes) if indexes else list(range(len(self.columns)))
        if len(self.indexes) != len(self.columns) or len(set(self.indexes)) != len(self.indexes):
            raise ValueError("one distinct index per column")
        if len(self.columns) > TABLE_ENTRIES:
            raise ValueError("a table holds at most 64 columns")

    def layout(self):
        """(index, column) in row-layout order, fixed kinds first."""
        pairs = list(zip(self.indexes, self.columns))
        fixed = [pair for pair in pairs if pair[1].kind not in VARIABLE_KINDS]
        variable = [pair for pair in pairs if pair[1].kind in VARIABLE_KINDS]
        return fixed + variable

    def descriptors(self, keys=None, last=True):
        """Catalog words in row-layout order. keys, if given, names the key columns."""
        layout = self.layout()
        words = []
        for position, (index, column) in enumerate(layout):
            key = column.key if keys is None else column.name in keys
            words.append(Descriptor(index=index, kind=column.kind, width=column.width, key=key,
                                    ascii=column.ascii, latin1=column.latin1, strip=column.strip,
                                    last=last and position == len(layout) - 1).encode())
        return words

    def row(self, values, nulls=(), null_bits=0, slot_filler=0xA5):
        """Row bytes. A null column without a value gets a filled slot or length 0."""
        null_mask = null_bits
        body = b""
        for index, column in self.layout():
            null = column.name in nulls
            if null:
                null_mask |= 1 << index
            if column.name in values:
                body += encode_value(column, values[column.name])
            elif null and column.kind in VARIABLE_KINDS:
                body += bytes(2)
            elif null:
                body += bytes([slot_filler]) * column.width
            else:
                raise KeyError(f"no value for {column.name}")
        length = HEADER_BYTES + len(body)
        if length > MAX_ROW_BYTES:
            raise ValueError(f"row of {length} bytes")
        return length.to_bytes(2, "little") + (null_mask & MASK64).to_bytes(8, "little") + body


def catalog_copy(tables):
    """A 256-word copy from {table: words}; other words are 0."""
    words = [0] * CATALOG_WORDS
    for table, table_words in tables.items():
        if len(table_words) > TABLE_ENTRIES:
            raise ValueError("a table holds at most 64 descriptors")
        words[TABLE_ENTRIES * table:TABLE_ENTRIES * table + len(table_words)] = table_words
    return words
