# Port beat and file formats

import os

HEADER_FIELDS = (
    ("size", 0, 2),
    ("rate_class", 2, 3),
    ("step", 5, 12),
    ("scale", 17, 16),
    ("lambda", 33, 12),
    ("tag", 45, 16),
)

SUMMARY_FIELDS = (
    ("tag", 0, 16),
    ("last", 16, 10),
    ("empty", 26, 1),
    ("coded_groups", 27, 7),
    ("cost", 34, 24),
)

TABLE_WORDS = 256
IMAGE_WORDS = 2 * TABLE_WORDS
CLASS_ENTRIES = 128


def pack_fields(layout, fields):
    word = 0
    for name, low, width in layout:
        value = fields[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack_fields(layout, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in layout}


def block_width(size):
    return 4 << size


def to_u16(value):
    if not -32768 <= value <= 32767:
        raise ValueError(f"{value} is not a signed 16-bit value")
    return value & 0xFFFF


def from_u16(value):
    return value - 0x10000 if value & 0x8000 else value


# Coefficient port

def header_beat(header, ignored_bits=0):
    return pack_fields(HEADER_FIELDS, header) | (ignored_bits << 61)


def coefficient_beats(coefs):
    beats = []
    for j in range(len(coefs) // 8):
        data = 0
        for i in range(8):
            data |= to_u16(coefs[8 * j + i]) << (16 * i)
        beats.append(data)
    return beats


def parse_input_beats(beats):
    """Split (head, data) beats into blocks as the dispatch unit does."""
    blocks = []
    index = 0
    while index < len(beats):
        head, data = beats[index]
        index += 1
        if not head:
            continue
        header = unpack_fields(HEADER_FIELDS, data & ((1 << 61) - 1))
        count = block_width(header["size"]) ** 2
        coefs = []
        for head_ignored, word in beats[index:index + count // 8]:
            coefs.extend(from_u16((word >> (16 * i)) & 0xFFFF) for i in range(8))
        if len(coefs) != count:
            raise ValueError("input ends inside a block")
        index += count // 8
        blocks.append((header, coefs))
    return blocks


# Level port

def level_beats(levels):
    beats = []
    for j in range(len(levels) // 4):
        data = 0
        for i in range(4):
            data |= to_u16(levels[4 * j + i]) << (16 * i)
        beats.append((int(j == len(levels) // 4 - 1), data))
    return beats


def split_level_beats(beats):
    blocks, current = [], []
    for last, data in beats:
        current.extend(from_u16((data >> (16 * i)) & 0xFFFF) for i in range(4))
        if last:
            blocks.append(current)
            current = []
    if current:
        raise ValueError("level beats end without lvl_last")
    return blocks


# Rate tables

def rate_image(class_entries):
    """Place eight 128-entry classes (16-bit stored values) into two tables."""
    image = [0] * IMAGE_WORDS
    for rate_class, entries in enumerate(class_entries):
        base = (rate_class >> 2) * TABLE_WORDS + (rate_class & 3) * 64
        for entry, value in enumerate(entries):
            image[base + (entry >> 2)] |= (value & 0xFFFF) << (16 * (entry & 3))
    return image


def class_slice(image, rate_class):
    base = (rate_class >> 2) * TABLE_WORDS + (rate_class & 3) * 64
    return [(image[base + (entry >> 2)] >> (16 * (entry & 3))) & 0xFFF
            for entry in range(CLASS_ENTRIES)]


# Hex files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}X}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(case_dir):
    """Load one case directory into blocks, rate images and expected outputs."""
    def path(name):
        return os.path.join(case_dir, name)

    raw_input = read_hex(path("input.hex"))
    beats = [(value >> 128, value & ((1 << 128) - 1)) for value in raw_input]
    raw_levels = read_hex(path("levels.hex"))
    case = {
        "blocks": parse_input_beats(beats),
        "beats": beats,
        "rates_a": read_hex(path("rates_a.hex")),
        "rates_b": read_hex(path("rates_b.hex")) if os.path.exists(path("rates_b.hex")) else None,
        "levels": split_level_beats([(v >> 64, v & ((1 << 64) - 1)) for v in raw_levels]),
        "level_beats": len(raw_levels),
        "summaries": read_hex(path("summary.hex")),
        "counts": read_hex(path("counts.hex")),
    }
    return case


def rates_for_block(case, index):
    if case["rates_b"] is not None and index >= case["counts"][3]:
        return case["rates_b"]
    return case["rates_a"]
