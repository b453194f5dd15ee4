# ==============================================================================
# wds_model.py  Reference model of the weight decompression streamer
# ==============================================================================

from dataclasses import dataclass

# ------------------------------------------------------------------------------
# Format constants
# ------------------------------------------------------------------------------

DENSE    = 0
ZERO_RUN = 1
BITMAP   = 2
PALETTE  = 3

BLOCKS_PER_TILE   = 64
WEIGHTS_PER_BLOCK = 16
BEAT_BITS         = 256
HEADER_BEATS      = 3
DESCRIPTOR_BITS   = 10
PALETTE_OFFSET    = 640
MAX_BLOCK_BITS    = 128
MAX_PAIRS         = 10
MAX_SET_BITS      = 14
SLOTS_PER_HALF    = 16
WORDS_PER_TILE    = 16
WORD_BITS         = 512
CREDITS           = 128

ERR_RESERVED_CODE   = 1 << 0
ERR_LENGTH_MISMATCH = 1 << 1
ERR_RUN_OVERFLOW    = 1 << 2
ERR_EARLY_EOT       = 1 << 3
ERR_SOT_IN_TILE     = 1 << 4
ERR_MISSING_SOT     = 1 << 5
ERR_OVERRUN         = 1 << 6

ERROR_NAMES = {
    ERR_RESERVED_CODE:   "reserved_code",
    ERR_LENGTH_MISMATCH: "length_mismatch",
    ERR_RUN_OVERFLOW:    "run_overflow",
    ERR_EARLY_EOT:       "early_eot",
    ERR_SOT_IN_TILE:     "sot_in_tile",
    ERR_MISSING_SOT:     "missing_sot",
    ERR_OVERRUN:         "overrun",
}


def field_bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ------------------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------------------

@dataclass
class Block:
    code:   int
    length: int
    bits:   int

    def __post_init__(self):
        assert 0 <= self.code <= 7
        assert 1 <= self.length <= MAX_BLOCK_BITS
        assert 0 <= self.bits < (1 << self.length)


def dense_block(weights):
    assert len(weights) == WEIGHTS_PER_BLOCK
    bits = 0
    for w, value in enumerate(weights):
        bits |= (value & 0xFF) << (8 * w)
    return Block(DENSE, 128, bits)


def zero_run_block(pairs, count=None):
    # count overrides the pair count field, for malformed blocks
    count = len(pairs) if count is None else count
    bits = count & 0xF
    for p, (run, value) in enumerate(pairs):
        bits |= ((run & 0xF) | ((value & 0xFF) << 4)) << (4 + 12 * p)
    return Block(ZERO_RUN, 4 + 12 * len(pairs), bits)


def bitmap_block(weights):
    bitmap = 0
    values = []
    for w, value in enumerate(weights):
        if value != 0:
            bitmap |= 1 << w
            values.append(value)
    return bitmap_block_raw(bitmap, values)


def bitmap_block_raw(bitmap, values):
    bits = bitmap
    for i, value in enumerate(values):
        bits |= (value & 0xFF) << (16 + 8 * i)
    return Block(BITMAP, 16 + 8 * len(values), bits)


def palette_block(indices):
    assert len(indices) == WEIGHTS_PER_BLOCK
    bits = 0
    for w, index in enumerate(indices):
        bits |= (index & 0xF) << (4 * w)
    return Block(PALETTE, 64, bits)


def empty_block():
    return zero_run_block([])


def zero_run_pairs(weights):
    # Pairs for a block if the code can carry it, else None
    pairs = []
    run = 0
    for value in weights:
        if value == 0:
            run += 1
            continue
        if run > 15:
            return None
        pairs.append((run, value))
        run = 0
    if len(pairs) > MAX_PAIRS:
        return None
    return pairs


def code_size(code, bits):
    # Size in bits that a block's own code gives, None for a reserved code
    if code == DENSE:
        return 128
    if code == ZERO_RUN:
        return 4 + 12 * field_bits(bits, 0, 4)
    if code == BITMAP:
        return 16 + 8 * bin(field_bits(bits, 0, 16)).count("1")
    if code == PALETTE:
        return 64
    return None


def decode_block(code, length, bits, palette):
    # Weights and error flags of one block; bits may run past the stated length
    size = code_size(code, bits)
    if size is None:
        return [0] * WEIGHTS_PER_BLOCK, ERR_RESERVED_CODE
    if size != length:
        return [0] * WEIGHTS_PER_BLOCK, ERR_LENGTH_MISMATCH
    weights = [0] * WEIGHTS_PER_BLOCK
    if code == DENSE:
        for w in range(WEIGHTS_PER_BLOCK):
            weights[w] = field_bits(bits, 8 * w, 8)
    elif code == ZERO_RUN:
        position = 0
        for p in range(field_bits(bits, 0, 4)):
            pair = field_bits(bits, 4 + 12 * p, 12)
            position += pair & 0xF
            if position > 15:
                return [0] * WEIGHTS_PER_BLOCK, ERR_RUN_OVERFLOW
            weights[position] = pair >> 4
            position += 1
    elif code == BITMAP:
        bitmap = field_bits(bits, 0, 16)
        next_value = 16
        for w in range(WEIGHTS_PER_BLOCK):
            if bitmap >> w & 1:
                weights[w] = field_bits(bits, next_value, 8)
                next_value += 8
    else:
        for w in range(WEIGHTS_PER_BLOCK):
            weights[w] = palette[field_bits(bits, 4 * w, 4)]
    return weights, 0


# ------------------------------------------------------------------------------
# Tiles and beats
# ------------------------------------------------------------------------------

@dataclass
class Beat:
    data: int
    sot:  bool = False
    eot:  bool = False
    last: bool = False


@dataclass
class Tile:
    blocks:  list
    palette: list

    def __post_init__(self):
        assert len(self.blocks) == BLOCKS_PER_TILE
        assert len(self.palette) == 16

    def payload_bits(self):
        return sum(block.length for block in self.blocks)

    def payload_beats(self):
        return -(-self.payload_bits() // BEAT_BITS)

    def header(self):
        value = 0
        for b, block in enumerate(self.blocks):
            descriptor = block.code | ((block.length - 1) << 3)
            value |= descriptor << (DESCRIPTOR_BITS * b)
        for i, entry in enumerate(self.palette):
            value |= (entry & 0xFF) << (PALETTE_OFFSET + 8 * i)
        return value

    def payload(self):
        value = 0
        offset = 0
        for block in self.blocks:
            value |= block.bits << offset
            offset += block.length
        return value

    def beats(self, last=False):
        header = self.header()
        payload = self.payload()
        mask = (1 << BEAT_BITS) - 1
        result = [Beat((header >> (BEAT_BITS * k)) & mask) for k in range(HEADER_BEATS)]
        result += [Beat((payload >> (BEAT_BITS * k)) & mask) for k in range(self.payload_beats())]
        result[0].sot = True
        result[-1].eot = True
        result[-1].last = last
        return result

    def weights(self):
        # Expected weights of a well-formed tile, straight from its blocks
        result = []
        for block in self.blocks:
            weights, error = decode_block(block.code, block.length, block.bits, self.palette)
            assert error == 0
            result.append(weights)
        return result


# ------------------------------------------------------------------------------
# Stream decoder
# ------------------------------------------------------------------------------

@dataclass
class DecodedTile:
    weights:  list
    errors:   int
    set_end:  bool
    half:     int = 0
    slot:     int = 0
    handover: bool = False
    segment:  int = 0
    closing:  int = 0
    tail:     int = 0

    def words(self):
        # 16 buffer words of 512 bits; byte 16*(b%4)+w of word b//4 is weight w of block b
        result = []
        for word in range(WORDS_PER_TILE):
            value = 0
            for column in range(4):
                for w, weight in enumerate(self.weights[4 * word + column]):
                    value |= weight << (8 * (16 * column + w))
            result.append(value)
        return result


def decode_tile(header_beats, payload_beats, complete):
    # Blocks of one tile; with complete False, blocks not wholly received are zeros
    zero = [[0] * WEIGHTS_PER_BLOCK for _ in range(BLOCKS_PER_TILE)]
    if len(header_beats) < HEADER_BEATS:
        return zero, 0
    header = 0
    for k, data in enumerate(header_beats):
        header |= data << (BEAT_BITS * k)
    palette = [field_bits(header, PALETTE_OFFSET + 8 * i, 8) for i in range(16)]
    payload = 0
    for k, data in enumerate(payload_beats):
        payload |= data << (BEAT_BITS * k)
    received = BEAT_BITS * len(payload_beats)
    weights = zero
    errors = 0
    offset = 0
    bad = False
    for b in range(BLOCKS_PER_TILE):
        descriptor = field_bits(header, DESCRIPTOR_BITS * b, DESCRIPTOR_BITS)
        code = descriptor & 0x7
        length = (descriptor >> 3) + 1
        if not complete and offset + length > received:
            break
        if not bad:
            block_weights, error = decode_block(code, length, payload >> offset, palette)
            errors |= error
            bad = error != 0
            weights[b] = block_weights
        offset += length
    return weights, errors


def summed_beats(header_beats):
    header = 0
    for k, data in enumerate(header_beats):
        header |= data << (BEAT_BITS * k)
    total = sum(field_bits(header, DESCRIPTOR_BITS * b + 3, 7) + 1 for b in range(BLOCKS_PER_TILE))
    return -(-total // BEAT_BITS)


def last_beat_blocks(header_beats):
    # Blocks whose last bit lies in the tile's final payload beat
    header = 0
    for k, data in enumerate(header_beats):
        header |= data << (BEAT_BITS * k)
    lengths = [field_bits(header, DESCRIPTOR_BITS * b + 3, 7) + 1 for b in range(BLOCKS_PER_TILE)]
    final = (sum(lengths) - 1) // BEAT_BITS
    count = 0
    offset = 0
    for length in lengths:
        offset += length
        count += (offset - 1) // BEAT_BITS == final
    return count


def decode_stream(beats):
    # Decoded tiles of a beat stream that starts after a reset
    tiles = []
    state = "idle"
    header = []
    payload = []
    expected = 0
    errors = 0

    def close(complete, set_end, extra_errors=0):
        weights, block_errors = decode_tile(header, payload, complete)
        tail = last_beat_blocks(header) if len(header) == HEADER_BEATS else 0
        tiles.append(DecodedTile(weights, errors | block_errors | extra_errors, set_end, closing=index, tail=tail))

    for index, beat in enumerate(beats):
        if state in ("header", "payload", "drop") and beat.sot:
            close(state == "drop", False, ERR_SOT_IN_TILE)
            state = "idle"
        if state == "idle":
            header = [beat.data]
            payload = []
            errors = 0 if beat.sot else ERR_MISSING_SOT
            state = "header"
            if beat.eot:
                close(False, beat.last, ERR_EARLY_EOT)
                state = "idle"
            continue
        if state == "header":
            header.append(beat.data)
            if beat.eot:
                close(False, beat.last, ERR_EARLY_EOT)
                state = "idle"
            elif len(header) == HEADER_BEATS:
                expected = summed_beats(header)
                state = "payload"
            continue
        if state == "payload":
            payload.append(beat.data)
            if len(payload) < expected:
                if beat.eot:
                    close(False, beat.last, ERR_EARLY_EOT)
                    state = "idle"
            elif beat.eot:
                close(True, beat.last)
                state = "idle"
            else:
                state = "drop"
            continue
        errors |= ERR_OVERRUN
        if beat.eot:
            close(True, beat.last)
            state = "idle"
    assert state == "idle", "stream ends inside a tile"
    return tiles


def place_tiles(tiles, half=0, slot=0, segment=0):
    # Half, slot and handover of each decoded tile; returns the next half and slot
    for tile in tiles:
        tile.half = half
        tile.slot = slot
        tile.segment = segment
        tile.handover = tile.set_end or slot == SLOTS_PER_HALF - 1
        if tile.handover:
            half ^= 1
            slot = 0
        else:
            slot += 1
    return half, slot


# ------------------------------------------------------------------------------
# Random tiles
# ------------------------------------------------------------------------------

def random_weights(rng, nonzero):
    weights = [0] * WEIGHTS_PER_BLOCK
    for w in rng.sample(range(WEIGHTS_PER_BLOCK), nonzero):
        weights[w] = rng.randrange(1, 256)
    return weights


def random_block(rng, code, nonzero=None):
    if code == DENSE:
        return dense_block([rng.randrange(256) for _ in range(WEIGHTS_PER_BLOCK)])
    if code == ZERO_RUN:
        while True:
            count = rng.randrange(0, MAX_PAIRS + 1) if nonzero is None else nonzero
            pairs = zero_run_pairs(random_weights(rng, count))
            if pairs is not None:
                return zero_run_block(pairs)
    if code == BITMAP:
        count = rng.randrange(0, MAX_SET_BITS + 1) if nonzero is None else nonzero
        return bitmap_block(random_weights(rng, count))
    return palette_block([rng.randrange(16) for _ in range(WEIGHTS_PER_BLOCK)])


def random_palette(rng):
    return [rng.randrange(256) for _ in range(16)]


def random_tile(rng, mix=(1, 4, 4, 1), max_payload_beats=13, min_payload_beats=1, density=(0, 8)):
    # Mixed-mode tile; mix weights the codes dense, zero-run, bitmap, palette, density caps the
    # nonzero weights of the sparse codes
    for _ in range(10000):
        limit = rng.randint(*density)
        blocks = []
        for code in rng.choices(range(4), weights=mix, k=BLOCKS_PER_TILE):
            nonzero = None
            if code == ZERO_RUN:
                nonzero = rng.randint(0, min(limit, MAX_PAIRS))
            elif code == BITMAP:
                nonzero = rng.randint(0, min(limit, MAX_SET_BITS))
            blocks.append(random_block(rng, code, nonzero))
        tile = Tile(blocks, random_palette(rng))
        if min_payload_beats <= tile.payload_beats() <= max_payload_beats:
            return tile
    raise ValueError("no tile within %d to %d payload beats" % (min_payload_beats, max_payload_beats))


def run_then_dense_tile(rng):
    return Tile([empty_block() for _ in range(40)] + [random_block(rng, DENSE) for _ in range(24)],
                random_palette(rng))


def dense_then_run_tile(rng):
    return Tile([random_block(rng, DENSE) for _ in range(24)] + [empty_block() for _ in range(40)],
                random_palette(rng))
