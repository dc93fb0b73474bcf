"""Reference model of the Dijon-FBC block, line and frame format."""

BLOCK_PIXELS = 64
SLOT_BYTES = 256
CHANNEL_BYTES = 64
BEAT_BYTES = 32
ENTRY_BYTES = 8
RAW_BITS = 512
ESCAPE_ONES = 8


# CHANNEL CODE

def residuals(values):
    previous = 0
    result = []
    for value in values:
        difference = (value - previous) & 0xFF
        result.append(difference - 256 if difference >= 128 else difference)
        previous = value
    return result


def mapped(residual):
    return 2 * residual if residual >= 0 else -2 * residual - 1


def unmapped(value):
    return value // 2 if value % 2 == 0 else -(value + 1) // 2


def codeword_bits(value, k):
    quotient = value >> k
    if quotient < ESCAPE_ONES:
        return quotient + 1 + k
    return ESCAPE_ONES + 8


def code_lengths(values):
    """Bits of the channel's 64 codewords for every k from 0 to 7."""
    symbols = [mapped(r) for r in residuals(values)]
    return [sum(codeword_bits(m, k) for m in symbols) for k in range(8)]


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, count):
        for position in range(count):
            self.bits.append((value >> position) & 1)

    def ones(self, count):
        self.bits.extend([1] * count)

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(sum(padded[8 * i + j] << j for j in range(8))
                     for i in range(len(padded) // 8))


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def get(self, count):
        value = 0
        for shift in range(count):
            index = self.position + shift
            byte = self.data[index // 8] if index // 8 < len(self.data) else 0
            value |= ((byte >> (index % 8)) & 1) << shift
        self.position += count
        return value


def encode_channel(values):
    """Returns the 16-bit header field and the substream bytes of one channel."""
    lengths = code_lengths(values)
    best = min(lengths)
    k = lengths.index(best)
    if best >= RAW_BITS:
        return (1 << 11) | CHANNEL_BYTES, bytes(values)
    writer = BitWriter()
    for residual in residuals(values):
        value = mapped(residual)
        quotient = value >> k
        if quotient < ESCAPE_ONES:
            writer.ones(quotient)
            writer.put(0, 1)
            writer.put(value, k)
        else:
            writer.ones(ESCAPE_ONES)
            writer.put(value, 8)
    data = writer.to_bytes()
    assert len(data) == (best + 7) // 8
    return (k << 8) | len(data), data


def channel_symbols(field, data):
    """Reads the 64 mapped values of a Rice channel and returns them with the bits they took."""
    k = (field >> 8) & 0x7
    clamped = min(max(field & 0xFF, 1), CHANNEL_BYTES)
    reader = BitReader(bytes(data[:clamped]) + bytes(CHANNEL_BYTES - clamped))
    symbols = []
    for _ in range(BLOCK_PIXELS):
        quotient = 0
        while quotient < ESCAPE_ONES and reader.get(1):
            quotient += 1
        if quotient == ESCAPE_ONES:
            symbols.append(reader.get(8))
        else:
            symbols.append((quotient << k) | reader.get(k))
    return symbols, reader.position


def decode_channel(field, data):
    """Returns the 64 channel bytes and whether the field sets HDR_ERROR."""
    length = field & 0xFF
    raw = (field >> 11) & 1
    clamped = min(max(length, 1), CHANNEL_BYTES)
    error = length < 1 or length > CHANNEL_BYTES
    if raw:
        return list(data[:clamped]) + [0] * (CHANNEL_BYTES - clamped), error or length != CHANNEL_BYTES
    symbols, bits = channel_symbols(field, data)
    values = []
    previous = 0
    for value in symbols:
        previous = (previous + unmapped(value)) & 0xFF
        values.append(previous)
    return values, error or bits > 8 * length


def decode_defined(entry, slot):
    """False where a damaged Rice channel reads a mapped value above 255, which the format leaves undefined."""
    for channel in range(4):
        field = (entry >> (16 * channel)) & 0xFFFF
        if not field & 0x800:
            symbols, _ = channel_symbols(field, slot[CHANNEL_BYTES * channel:CHANNEL_BYTES * (channel + 1)])
            if max(symbols) > 255:
                return False
    return True


# BLOCK

def channel_bytes(pixels, channel):
    return [(pixel >> (8 * channel)) & 0xFF for pixel in pixels]


def used_beats(field):
    """Slot beats of a channel that the encoder writes and the decoder reads."""
    clamped = min(max(field & 0xFF, 1), CHANNEL_BYTES)
    return 1 if clamped <= BEAT_BYTES else 2


def encode_block(pixels):
    """Returns the 64-bit header entry and the 256-byte slot of one block."""
    assert len(pixels) == BLOCK_PIXELS
    entry = 0
    slot = bytearray(SLOT_BYTES)
    for channel in range(4):
        field, data = encode_channel(channel_bytes(pixels, channel))
        entry |= field << (16 * channel)
        slot[CHANNEL_BYTES * channel:CHANNEL_BYTES * channel + len(data)] = data
    return entry, bytes(slot)


def decode_block(entry, slot):
    """Returns the 64 pixels of a block and whether it sets HDR_ERROR."""
    pixels = [0] * BLOCK_PIXELS
    error = False
    for channel in range(4):
        field = (entry >> (16 * channel)) & 0xFFFF
        start = CHANNEL_BYTES * channel
        values, channel_error = decode_channel(field, slot[start:start + CHANNEL_BYTES])
        error |= channel_error
        for i, value in enumerate(values):
            pixels[i] |= value << (8 * channel)
    return pixels, error


def written_beats(entry):
    """Indices of the slot's beats that the encoder writes (two per channel)."""
    beats = []
    for channel in range(4):
        field = (entry >> (16 * channel)) & 0xFFFF
        beats.extend(2 * channel + b for b in range(used_beats(field)))
    return beats


# LINE AND FRAME

def frame_blocks(pixels, width, height):
    """Cuts a frame, given line by line as pixel lists, into its blocks in order."""
    assert len(pixels) == height and all(len(line) == 64 * width for line in pixels)
    return [line[64 * b:64 * b + 64] for line in pixels for b in range(width)]


def encode_frame(pixels, width, height):
    """Returns the slot area and the header table of a frame."""
    slots = bytearray()
    table = bytearray()
    for block in frame_blocks(pixels, width, height):
        entry, slot = encode_block(block)
        slots += slot
        table += entry.to_bytes(ENTRY_BYTES, "little")
    return bytes(slots), bytes(table)


def decode_frame(slots, table, width, height):
    """Returns the decoded lines of a frame and the count of blocks that set HDR_ERROR."""
    lines = [[] for _ in range(height)]
    errors = 0
    for n in range(width * height):
        entry = int.from_bytes(table[ENTRY_BYTES * n:ENTRY_BYTES * n + ENTRY_BYTES], "little")
        block, error = decode_block(entry, slots[SLOT_BYTES * n:SLOT_BYTES * n + SLOT_BYTES])
        lines[n // width].extend(block)
        errors += error
    return lines, errors


def stream_beats(pixels):
    """The wb_ or so_ beats of a frame as 256-bit integers, pixel 0 in the low bits."""
    flat = [pixel for line in pixels for pixel in line]
    return [sum(flat[i + j] << (32 * j) for j in range(8)) for i in range(0, len(flat), 8)]


if __name__ == "__main__":
    import random
    generator = random.Random(1)
    for trial in range(200):
        scale = generator.choice([0, 1, 3, 8, 40, 256])
        block = []
        value = generator.getrandbits(32)
        for _ in range(BLOCK_PIXELS):
            value = sum(((((value >> (8 * c)) & 0xFF) + generator.randint(-scale, scale)) & 0xFF) << (8 * c)
                        for c in range(4))
            block.append(value)
        entry, slot = encode_block(block)
        decoded, error = decode_block(entry, slot)
        assert decoded == block and not error, trial
    print("fbc_model: 200 random blocks round-trip")
