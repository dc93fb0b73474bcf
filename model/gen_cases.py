"""Writes the testbench's cases to tests/cases as hex files for $readmemh.

Each case is a frame of P blocks on one line. The testbench builds larger
frames by repeating the case from its block 0, so block n of a frame is block
n mod P of its case.
"""

import os
import random
import sys

# Keep the model's bytecode out of the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fbc_model as fbc

COMMAND = "python3 model/gen_cases.py"
SEED = 7001

# Case order is the testbench's case index.
CASES = [
    ("near_raw", 128),
    ("random", 24),
    ("flat", 16),
    ("opaque", 32),
    ("one_bit", 32),
    ("escape", 32),
    ("damaged", 40),
    ("ties", 19),
    ("beat_edges", 13),
    ("overrun", 16),
    ("one_error", 8),
    ("padded", 16),
    ("long_prefix", 8),
]


# CONTENT

def pixels_from_channels(channels):
    return [sum(channels[c][i] << (8 * c) for c in range(4)) for i in range(fbc.BLOCK_PIXELS)]


def values_from_residuals(residual_list):
    values = []
    previous = 0
    for residual in residual_list:
        previous = (previous + residual) & 0xFF
        values.append(previous)
    return values


def near_raw_channel(rng):
    """A channel whose best Rice code takes 496 to 511 bits."""
    residual_list = [int(rng.gauss(0, 24)) for _ in range(fbc.BLOCK_PIXELS)]
    residual_list = [max(-128, min(127, r)) for r in residual_list]
    while True:
        values = values_from_residuals(residual_list)
        best = min(fbc.code_lengths(values))
        if 496 <= best < fbc.RAW_BITS:
            return values
        i = rng.randrange(fbc.BLOCK_PIXELS)
        if best >= fbc.RAW_BITS:
            residual_list[i] = int(residual_list[i] / 2)
        else:
            residual_list[i] = max(-128, min(127, residual_list[i] * 2 + rng.choice([-9, 9])))


def escape_channel(rng):
    """A channel coded with k = 0 in which 12 to 24 codewords are escapes."""
    while True:
        residual_list = [0] * fbc.BLOCK_PIXELS
        for i in rng.sample(range(fbc.BLOCK_PIXELS), rng.randint(12, 24)):
            residual_list[i] = rng.choice([-1, 1]) * rng.randint(5, 127)
        values = values_from_residuals(residual_list)
        lengths = fbc.code_lengths(values)
        if lengths.index(min(lengths)) == 0 and min(lengths) < fbc.RAW_BITS:
            return values


def one_bit_channel(rng):
    start = rng.choice([0, 0xFF])
    residual_list = [start - 256 if start else 0]
    residual_list += [-1 if rng.random() < 0.2 else 0 for _ in range(fbc.BLOCK_PIXELS - 1)]
    return values_from_residuals(residual_list)


def make_near_raw(rng, count):
    return [pixels_from_channels([near_raw_channel(rng) for _ in range(4)]) for _ in range(count)]


def make_random(rng, count):
    return [[rng.getrandbits(32) for _ in range(fbc.BLOCK_PIXELS)] for _ in range(count)]


def make_flat(rng, count):
    colours = [0, 0xFFFFFFFF, 0xFF000000] + [rng.getrandbits(32) for _ in range(count - 3)]
    return [[colour] * fbc.BLOCK_PIXELS for colour in colours]


def make_opaque(rng, count):
    start = [rng.randrange(256) for _ in range(3)]
    slope = [rng.choice([1, 2, 3]) for _ in range(3)]
    blocks = []
    for n in range(count):
        block = []
        for i in range(fbc.BLOCK_PIXELS):
            position = fbc.BLOCK_PIXELS * n + i
            colour = [(start[c] + (slope[c] * position) // 4) & 0xFF for c in range(3)]
            block.append(0xFF000000 | (colour[2] << 16) | (colour[1] << 8) | colour[0])
        blocks.append(block)
    return blocks


def make_one_bit(rng, count):
    return [pixels_from_channels([one_bit_channel(rng) for _ in range(4)]) for _ in range(count)]


def make_escape(rng, count):
    return [pixels_from_channels([escape_channel(rng) for _ in range(4)]) for _ in range(count)]


# Neighbouring k that tie. The encoder meets (1, 2) and (5, 6) as the best of
# two pairs, and (3, 4) as the best of two groups of four. The code length is
# convex in k, so ties are between neighbours; k = 7 never codes below raw.
TIE_PAIRS = [(0, 1), (1, 2), (2, 3), (3, 4), (4, 5), (5, 6)]


def tie_cost(lengths, low, high, bit):
    best = min(lengths[low], lengths[high])
    wrong_bit = 0 if (best >> bit) & 1 else 1
    inside = sum(max(0, best - lengths[k]) for k in range(low + 1, high))
    outside = sum(max(0, best - lengths[k] + 1) for k in range(8) if k < low or k > high)
    return abs(lengths[low] - lengths[high]) + inside + outside + max(0, best - fbc.RAW_BITS + 1) + wrong_bit


def tie_channel(rng, low, high, bit):
    """A Rice channel whose fewest bits are reached by both k = low and k = high, a total with the given bit set."""
    while True:
        top = 1 << (high + 1)
        symbols = [rng.randrange(min(top, 256)) for _ in range(fbc.BLOCK_PIXELS)]
        for _ in range(4000):
            values = values_from_residuals([fbc.unmapped(m) for m in symbols])
            lengths = fbc.code_lengths(values)
            cost = tie_cost(lengths, low, high, bit)
            if cost == 0:
                return values
            i = rng.randrange(fbc.BLOCK_PIXELS)
            old = symbols[i]
            symbols[i] = rng.randrange(min(top, 256))
            trial = fbc.code_lengths(values_from_residuals([fbc.unmapped(m) for m in symbols]))
            if tie_cost(trial, low, high, bit) > cost:
                symbols[i] = old


def make_ties(rng, count):
    """Every channel meets every pair several times, with bit 2, 3, 4 or 5 set in the tied total,
    so that the compares see ties of differing values."""
    blocks = []
    for n in range(count):
        pairs = [TIE_PAIRS[(n + c) % len(TIE_PAIRS)] for c in range(4)]
        bit = 2 + n // len(TIE_PAIRS)
        blocks.append(pixels_from_channels([tie_channel(rng, *pair, bit) for pair in pairs]))
    return blocks


# Code lengths in bits around the end of the first beat (256) and below raw
# (512). From 257 to 287 bits the second beat holds fewer than 32 bits.
EDGE_BITS = [248, 255, 256, 257, 260, 263, 264, 271, 280, 287, 288, 289, 300, 504, 511]


def edge_channel(rng, target):
    """A Rice channel whose best code takes exactly target bits."""
    while True:
        top = 1 << max(1, (target // 64) - 1)
        symbols = [rng.randrange(min(top, 256)) for _ in range(fbc.BLOCK_PIXELS)]
        for _ in range(4000):
            lengths = fbc.code_lengths(values_from_residuals([fbc.unmapped(m) for m in symbols]))
            cost = abs(min(lengths) - target)
            if cost == 0:
                return values_from_residuals([fbc.unmapped(m) for m in symbols])
            i = rng.randrange(fbc.BLOCK_PIXELS)
            old = symbols[i]
            symbols[i] = rng.randrange(256) if rng.random() < 0.1 else rng.randrange(min(2 * top, 256))
            trial = fbc.code_lengths(values_from_residuals([fbc.unmapped(m) for m in symbols]))
            if abs(min(trial) - target) > cost:
                symbols[i] = old


def make_beat_edges(rng, count):
    blocks = []
    for n in range(count):
        targets = [EDGE_BITS[(n + 4 * c) % len(EDGE_BITS)] for c in range(4)]
        blocks.append(pixels_from_channels([edge_channel(rng, target) for target in targets]))
    return blocks


# DAMAGED SLOTS

def set_field(entry, channel, field):
    return (entry & ~(0xFFFF << (16 * channel))) | (field << (16 * channel))


def get_field(entry, channel):
    return (entry >> (16 * channel)) & 0xFFFF


def damage(rng, kind, entry, slot):
    """Returns a damaged header entry and slot for one of the damage kinds."""
    slot = bytearray(slot)
    channel = rng.randrange(4)
    field = get_field(entry, channel)
    length = field & 0xFF
    raw = field & 0x800
    for c in range(4):
        end = fbc.CHANNEL_BYTES * c + (get_field(entry, c) & 0xFF)
        for i in range(end, fbc.CHANNEL_BYTES * (c + 1)):
            slot[i] = rng.randrange(256)
    if kind == "padding":
        pass
    elif kind == "zero_length":
        field &= ~0xFF
    elif kind == "long_length":
        field = (field & ~0xFF) | rng.randint(65, 255)
    elif kind == "short_raw":
        field = 0x800 | rng.choice([1, 17, 32, 33, 40, 63])
    elif kind == "short_rice" and not raw:
        field = (field & ~0xFF) | max(1, length - rng.randint(1, 6))
    elif kind == "longer_rice" and not raw:
        field = (field & ~0xFF) | min(64, length + rng.randint(1, 30))
    elif kind == "other_k" and not raw:
        field = (field & ~0x700) | (((field >> 8) + rng.randint(1, 7)) % 8) << 8
    elif kind == "rice_as_raw":
        field = 0x800 | 64
    elif kind == "raw_as_rice":
        field = (rng.randrange(8) << 8) | 64
    elif kind == "widest_k":
        # Rice codes with k = 7 only fit as 64 one-byte codewords, which no encoder writes
        writer = fbc.BitWriter()
        for _ in range(fbc.BLOCK_PIXELS):
            writer.put(0, 1)
            writer.put(rng.randrange(128), 7)
        slot[fbc.CHANNEL_BYTES * channel:fbc.CHANNEL_BYTES * (channel + 1)] = writer.to_bytes()
        field = (7 << 8) | 64
    else:
        field = (rng.randrange(8) << 8) | rng.randrange(256)
    return set_field(entry, channel, field), bytes(slot)


def codeword_spans(field, data):
    """Start and end bit of each of the 64 codewords that a decoder reads from a Rice channel."""
    k = (field >> 8) & 0x7
    clamped = min(max(field & 0xFF, 1), fbc.CHANNEL_BYTES)
    reader = fbc.BitReader(bytes(data[:clamped]) + bytes(fbc.CHANNEL_BYTES - clamped))
    spans = []
    for _ in range(fbc.BLOCK_PIXELS):
        start = reader.position
        quotient = 0
        while quotient < fbc.ESCAPE_ONES and reader.get(1):
            quotient += 1
        reader.get(8 if quotient == fbc.ESCAPE_ONES else k)
        spans.append((start, reader.position))
    return spans


def overrun_channel(rng):
    """A Rice field and channel bytes whose codewords run past the length, one of them
    across the end of the channel's last 8-byte word, with garbage after the length."""
    while True:
        k = rng.randint(1, 5)
        length = rng.randint(1, 40)
        data = bytes(rng.randrange(256) for _ in range(fbc.CHANNEL_BYTES))
        field = (k << 8) | length
        spans = codeword_spans(field, data)
        word_end = 64 * ((length + 7) // 8)
        if spans[-1][1] > 8 * length and any(start < word_end < end for start, end in spans):
            return field, data


def make_overrun(rng, count):
    blocks = []
    for _ in range(count):
        entry = 0
        slot = bytearray(fbc.SLOT_BYTES)
        for c in range(4):
            field, data = overrun_channel(rng)
            entry |= field << (16 * c)
            slot[fbc.CHANNEL_BYTES * c:fbc.CHANNEL_BYTES * (c + 1)] = data
        decoded, error = fbc.decode_block(entry, bytes(slot))
        assert error
        blocks.append((entry, bytes(slot), decoded, error))
    return blocks


def make_one_error(rng, count, sources):
    """Block 0 has a header length above 64 bytes, and the other blocks are clean."""
    blocks = []
    for n in range(count):
        entry, slot = fbc.encode_block(sources[n % len(sources)])
        if n == 0:
            entry, slot = damage(rng, "long_length", entry, slot)
        decoded, error = fbc.decode_block(entry, slot)
        assert error == (n == 0)
        blocks.append((entry, slot, decoded, error))
    return blocks


def make_padded(rng, count, sources):
    """Short Rice codes whose headers give 64 bytes, with garbage after the code: no HDR_ERROR, and the
    decoder meets the next block with slots full of words that no symbol reads."""
    blocks = []
    for n in range(count):
        entry, slot = fbc.encode_block(sources[n % len(sources)])
        slot = bytearray(slot)
        for c in range(4):
            field = get_field(entry, c)
            if not field & 0x800:
                for i in range(fbc.CHANNEL_BYTES * c + (field & 0xFF), fbc.CHANNEL_BYTES * (c + 1)):
                    slot[i] = rng.randrange(256)
                entry = set_field(entry, c, (field & ~0xFF) | fbc.CHANNEL_BYTES)
        decoded, error = fbc.decode_block(entry, bytes(slot))
        assert decoded == sources[n % len(sources)] and not error
        blocks.append((entry, bytes(slot), decoded, error))
    return blocks


def long_prefix_channel(rng):
    """A Rice field and channel bytes whose 64 codewords pass the length by 1 to 8 bits, where the
    codewords with a quotient of 4 to 7 hold more than those bits in their quotient's bit 2, so a
    bit count that drops that bit misses the overrun."""
    while True:
        k = rng.randint(1, 3)
        data = bytes(rng.randrange(256) for _ in range(fbc.CHANNEL_BYTES))
        for length in range(1, fbc.CHANNEL_BYTES + 1):
            field = (k << 8) | length
            spans = codeword_spans(field, data)
            bits = spans[-1][1]
            clamped = bytes(data[:length]) + bytes(fbc.CHANNEL_BYTES - length)
            reader = fbc.BitReader(clamped)
            long_prefixes = 0
            for start, end in spans:
                reader.position = start
                quotient = 0
                while quotient < fbc.ESCAPE_ONES and reader.get(1):
                    quotient += 1
                long_prefixes += int(4 <= quotient < fbc.ESCAPE_ONES)
            if 8 * length < bits <= 8 * length + 4 * long_prefixes and bits - 8 * length <= 8:
                return field, data


def make_long_prefix(rng, count, sources):
    """Clean blocks whose channel 2 is replaced by a long_prefix_channel: each sets HDR_ERROR through
    channel 2 alone."""
    blocks = []
    for n in range(count):
        entry, slot = fbc.encode_block(sources[n % len(sources)])
        slot = bytearray(slot)
        field, data = long_prefix_channel(rng)
        entry = set_field(entry, 2, field)
        slot[2 * fbc.CHANNEL_BYTES:3 * fbc.CHANNEL_BYTES] = data
        assert fbc.decode_defined(entry, bytes(slot))
        decoded, error = fbc.decode_block(entry, bytes(slot))
        assert error
        for c in (0, 1, 3):
            _, channel_error = fbc.decode_channel(get_field(entry, c), slot[fbc.CHANNEL_BYTES * c:fbc.CHANNEL_BYTES * (c + 1)])
            assert not channel_error
        blocks.append((entry, bytes(slot), decoded, error))
    return blocks


def make_damaged(rng, count, sources):
    kinds = ["padding", "zero_length", "long_length", "short_raw", "short_rice",
             "longer_rice", "other_k", "rice_as_raw", "raw_as_rice", "widest_k", "random"]
    clean = []
    broken = []
    for n in range(count):
        pixels = sources[n % len(sources)]
        while True:
            entry, slot = damage(rng, kinds[n % len(kinds)], *fbc.encode_block(pixels))
            if fbc.decode_defined(entry, slot):
                break
        decoded, error = fbc.decode_block(entry, slot)
        (broken if error else clean).append((entry, slot, decoded, error))
    # Blocks that set no HDR_ERROR come first, so a short frame can check that it stays clear.
    return clean + broken


# FILES

def write_hex(path, what, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// {what}, generated by {COMMAND}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def slot_beats(slot):
    return [int.from_bytes(slot[fbc.BEAT_BYTES * b:fbc.BEAT_BYTES * (b + 1)], "little") for b in range(8)]


def write_case(directory, name, entries, slots, pixels, errors):
    beats = [beat for slot in slots for beat in slot_beats(slot)]
    write_hex(os.path.join(directory, f"{name}.headers.hex"), f"{name}: header table", entries, 16)
    write_hex(os.path.join(directory, f"{name}.slots.hex"), f"{name}: slot area", beats, 64)
    write_hex(os.path.join(directory, f"{name}.pixels.hex"), f"{name}: pixel beats",
              fbc.stream_beats([pixels]), 64)
    if any(errors):
        write_hex(os.path.join(directory, f"{name}.errors.hex"), f"{name}: HDR_ERROR per block", errors, 1)


def check_lossless(name, blocks, width):
    slots, table = fbc.encode_frame([sum(blocks, [])], width, 1)
    lines, errors = fbc.decode_frame(slots, table, width, 1)
    assert lines == [sum(blocks, [])] and errors == 0, f"{name}: decode(encode(x)) != x"
    entries = [int.from_bytes(table[8 * n:8 * n + 8], "little") for n in range(width)]
    slot_list = [slots[256 * n:256 * n + 256] for n in range(width)]
    for entry, slot in zip(entries, slot_list):
        for beat in set(range(8)) - set(fbc.written_beats(entry)):
            assert not any(slot[fbc.BEAT_BYTES * beat:fbc.BEAT_BYTES * (beat + 1)]), f"{name}: unwritten beat not zero"
    return entries, slot_list


def summary(name, entries):
    fields = [get_field(e, c) for e in entries for c in range(4)]
    raw = sum(1 for f in fields if f & 0x800)
    lengths = [f & 0xFF for f in fields]
    parameters = sorted({(f >> 8) & 7 for f in fields if not f & 0x800})
    return f"{name}: {len(entries)} blocks, raw channels {raw}/{len(fields)}, " \
           f"lengths {min(lengths)} to {max(lengths)}, k {parameters}"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = os.path.join(root, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(SEED)
    makers = {"near_raw": make_near_raw, "random": make_random, "flat": make_flat,
              "opaque": make_opaque, "one_bit": make_one_bit, "escape": make_escape, "ties": make_ties,
              "beat_edges": make_beat_edges}
    made = {}
    for name, count in CASES:
        if name in ("damaged", "overrun", "one_error", "padded", "long_prefix"):
            sources = [made[kind][i] for i in range(8) for kind in ("near_raw", "opaque", "escape", "random")]
            if name == "damaged":
                blocks = make_damaged(rng, count, sources)
            elif name == "overrun":
                blocks = make_overrun(rng, count)
            elif name == "long_prefix":
                blocks = make_long_prefix(rng, count, sources)
            elif name == "padded":
                blocks = make_padded(rng, count, [made[kind][i] for i in range(4)
                                                  for kind in ("opaque", "one_bit", "flat", "escape")])
            else:
                blocks = make_one_error(rng, count, sources)
            entries = [b[0] for b in blocks]
            slots = [b[1] for b in blocks]
            pixels = [p for b in blocks for p in b[2]]
            errors = [int(b[3]) for b in blocks]
            if name == "damaged":
                clean = errors.index(1) if 1 in errors else count
                print(summary(name, entries) + f", {clean} clean blocks first, {sum(errors)} set HDR_ERROR")
            else:
                print(summary(name, entries) + f", {sum(errors)} set HDR_ERROR")
        else:
            blocks = makers[name](rng, count)
            made[name] = blocks
            entries, slots = check_lossless(name, blocks, count)
            pixels = sum(blocks, [])
            errors = [0] * count
            print(summary(name, entries))
        write_case(directory, name, entries, slots, pixels, errors)
    write_hex(os.path.join(directory, "index.hex"), "blocks per case: " + " ".join(n for n, _ in CASES),
              [count for _, count in CASES], 4)


if __name__ == "__main__":
    main()
