"""Lane table images and a decoder that reads nothing but those images."""

from deflate import (
    BAD_SYMBOL, DISTANCE_TOO_FAR, TRUNCATED, STORED, MAX_BITS,
    END_OF_BLOCK, LENGTH_BASE, DIST_BASE, DIST_EXTRA,
    first_codes, length_counts, litlen_extra,
    reverse_bits, literal_token, match_token, end_token,
)
from inflate import BitReader, Huffman, pad_to_words, decode_stream

LITLEN_LONG_BASE = 0
DIST_LONG_BASE = 8
DIST_LIST_BASE = 32
INVALID_SLOT = 511



# Candidate offsets
OFFSETS_REGISTER = 16
MAX_OFFSET = 56

def code_lookup(lengths, invalid_symbols):
    """15-bit stream-order index -> (symbol, length), None when invalid."""
    return Huffman(lengths, invalid_symbols).lookup


def prefix_has_code(lookup, prefix, prefix_bits):
    step = 1 << prefix_bits
    return any(lookup[index] for index in range(prefix, 1 << MAX_BITS, step))


def long_symbol_list(lengths, shortest):
    ordered = sorted((length, symbol) for symbol, length in enumerate(lengths)
                     if length >= shortest)
    return [symbol for _, symbol in ordered]


# Literal/length entries
def litlen_entry(lookup, index):
    hit = lookup[index]
    if hit and hit[1] <= 8:
        symbol, length = hit
        if symbol < END_OF_BLOCK and length <= 7:
            second = lookup[index >> length]
            if second and second[0] < END_OF_BLOCK and length + second[1] <= 8:
                return (1 | (symbol << 2) | (second[0] << 10) | (length << 18)
                        | ((length + second[1]) << 21))
        total = length + litlen_extra(symbol)
        return symbol << 2 | length << 11 | total << 15

    if not prefix_has_code(lookup, index, 8):
        return 3

    entry = 2
    for slot in range(4):
        prefix = index | (slot << 8)
        hit = lookup[prefix]
        if hit and hit[1] <= 10:
            symbol, length = hit
            total = length + litlen_extra(symbol)
            value = symbol | (length == 10) << 9 | (total - 8) << 10
        elif prefix_has_code(lookup, prefix, 10):
            value = 0
        else:
            value = INVALID_SLOT
        entry |= value << (2 + 13 * slot)
    return entry


def litlen_long_registers(lengths, registers):
    counts = length_counts(lengths)
    first = first_codes(lengths)
    position = 0
    for length in range(11, MAX_BITS + 1):
        registers[LITLEN_LONG_BASE + length - 11] = (
            (first[length] & 0x7FFF) | counts[length] << 15 | position << 24)
        position += counts[length]


# Distance entries
def dist_entry(lookup, index):
    hit = lookup[index]
    if hit and hit[1] <= 8:
        symbol, length = hit
        total = length + DIST_EXTRA[symbol]
        return (symbol << 2 | length << 7 | total << 11
                | DIST_BASE[symbol] << 16)
    if prefix_has_code(lookup, index, 8):
        return 2
    return 3


def dist_long_registers(lengths, registers):
    counts = length_counts(lengths)
    first = first_codes(lengths)
    position = 0
    for length in range(9, MAX_BITS + 1):
        registers[DIST_LONG_BASE + length - 9] = (
            (first[length] & 0x7FFF) | counts[length] << 15 | position << 20)
        position += counts[length]
    symbols = long_symbol_list(lengths, 9)
    for position in range(30):
        symbol = symbols[position] if position < len(symbols) else 0
        registers[DIST_LIST_BASE + position] = symbol


def build_tables(litlen_lengths, dist_lengths):
    """Return (litlen[256], dist[256], long_regs) for one Huffman block.

    Symbols 286, 287 and distance symbols 30, 31 (fixed blocks only) are
    invalid codewords. Fields that an entry type leaves out are zero.
    """
    litlen_lengths = list(litlen_lengths) + [0] * (288 - len(litlen_lengths))
    dist_lengths = list(dist_lengths) + [0] * (32 - len(dist_lengths))

    lookup = code_lookup(litlen_lengths, (286, 287))
    litlen = [litlen_entry(lookup, index) for index in range(256)]
    long_list = long_symbol_list(litlen_lengths[:286], 11)
    for position, symbol in enumerate(long_list):
        if position < 256:
            litlen[position] |= symbol << 55
        else:
            # Entry 8k starts with three zero bits, which lie inside the
            # short codes when the list is this long, so bits 54:46 are free.
            assert litlen[8 * (position - 256)] & 3 in (0, 1)
            litlen[8 * (position - 256)] |= symbol << 46

    lookup = code_lookup(dist_lengths, (30, 31))
    dist = [dist_entry(lookup, index) for index in range(256)]

    registers = {}
    litlen_long_registers(litlen_lengths[:286], registers)
    dist_long_registers(dist_lengths[:30], registers)
    registers[OFFSETS_REGISTER] = offsets_register(candidate_offsets(litlen, dist))
    return litlen, dist, registers


def total_length_counts(litlen, dist):
    """Entries of type 0 and 1 by the total length of their link.

    A length symbol's link runs on through the distance code, which is
    estimated by distance entry 0, the shortest distance code.
    """
    distance = (dist[0] >> 11) & 0x1F if dist[0] & 3 == 0 else 0
    counts = [0] * 64
    for entry in litlen:
        if entry & 3 == 0:
            symbol, total = (entry >> 2) & 0x1FF, (entry >> 15) & 0xF
            counts[total + (distance if symbol > END_OF_BLOCK else 0)] += 1
        elif entry & 3 == 1:
            counts[(entry >> 21) & 0xF] += 1
    return counts


def candidate_offsets(litlen, dist):
    """The five candidate offsets that the builder writes to register 16."""
    counts = total_length_counts(litlen, dist)
    ranked = sorted((length for length in range(64) if counts[length]),
                    key=lambda length: (-counts[length], length))
    if not ranked:
        return [0] * 5
    first = ranked[0]
    terms = [first, 2 * first]
    if len(ranked) > 1:
        second = ranked[1]
        terms += [second, 3 * first, first + second, 2 * second]
    else:
        terms += [3 * first]
    offsets = []
    for term in terms:
        if term <= MAX_OFFSET and term not in offsets and len(offsets) < 5:
            offsets.append(term)
    return offsets + [0] * (5 - len(offsets))


def offsets_register(offsets):
    value = 0
    for index, offset in enumerate(offsets):
        value |= offset << (6 * index)
    return value


# Table-driven decode
class Images:
    def __init__(self, litlen_lengths, dist_lengths):
        self.litlen, self.dist, self.registers = build_tables(
            litlen_lengths, dist_lengths)

    def long_litlen(self, reader, pos):
        code15 = reverse_bits(reader.peek(pos, MAX_BITS), MAX_BITS)
        for length in range(11, MAX_BITS + 1):
            register = self.registers[LITLEN_LONG_BASE + length - 11]
            first, count = register & 0x7FFF, (register >> 15) & 0x1FF
            offset = (code15 >> (MAX_BITS - length)) - first
            if 0 <= offset < count:
                position = (register >> 24) + offset
                if position < 256:
                    return (self.litlen[position] >> 55) & 0x1FF, length
                return (self.litlen[8 * (position - 256)] >> 46) & 0x1FF, length
        return None, None

    def long_dist(self, reader, pos):
        code15 = reverse_bits(reader.peek(pos, MAX_BITS), MAX_BITS)
        for length in range(9, MAX_BITS + 1):
            register = self.registers[DIST_LONG_BASE + length - 9]
            first, count = register & 0x7FFF, (register >> 15) & 0x1F
            offset = (code15 >> (MAX_BITS - length)) - first
            if 0 <= offset < count:
                position = ((register >> 20) & 0x1F) + offset
                return self.registers[DIST_LIST_BASE + position] & 0x1F, length
        return None, None


def litlen_link(images, reader, pos):
    """Decode the literal/length entry at pos.

    Returns (kind, values, code_length, total, long) where kind is
    'pair', 'literal', 'end', 'match' or 'invalid'. values holds the
    literals of a pair or the symbol, code_length the first code's bits and
    total every bit up to the distance code. long is set for a code of 11
    bits or more.
    """
    entry = images.litlen[reader.peek(pos, 8)]
    kind = entry & 3
    if kind == 3:
        return "invalid", (), 0, 0, False
    if kind == 1:
        first_length = (entry >> 18) & 7
        return ("pair", ((entry >> 2) & 0xFF, (entry >> 10) & 0xFF),
                first_length, (entry >> 21) & 0xF, False)
    if kind == 0:
        symbol = (entry >> 2) & 0x1FF
        length, total = (entry >> 11) & 0xF, (entry >> 15) & 0xF
        long = False
    else:
        slot = (entry >> (2 + 13 * reader.peek(pos + 8, 2))) & 0x1FFF
        symbol = slot & 0x1FF
        if symbol == INVALID_SLOT:
            return "invalid", (), 0, 0, False
        if slot >> 10:
            length, total = 9 + ((slot >> 9) & 1), 8 + (slot >> 10)
            long = False
        else:
            symbol, length = images.long_litlen(reader, pos)
            if symbol is None:
                return "invalid", (), 0, 0, True
            total = length + litlen_extra(symbol)
            long = True
    if symbol < END_OF_BLOCK:
        return "literal", (symbol,), length, total, long
    if symbol == END_OF_BLOCK:
        return "end", (symbol,), length, total, long
    return "match", (symbol,), length, total, long


def dist_link(images, reader, pos):
    """Return (symbol, code_length, total, long) or None for an invalid code."""
    entry = images.dist[reader.peek(pos, 8)]
    kind = entry & 3
    if kind == 3:
        return None
    if kind == 0:
        return ((entry >> 2) & 0x1F, (entry >> 7) & 0xF, (entry >> 11) & 0x1F,
                False)
    symbol, length = images.long_dist(reader, pos)
    if symbol is None:
        return None
    return symbol, length, length + DIST_EXTRA[symbol], True


class TableDecodeError(Exception):
    def __init__(self, status, tokens):
        super().__init__(status)
        self.status = status
        self.tokens = tokens


def decode_huffman_data(images, reader, pos, produced):
    """Decode one block's data from pos; return (tokens, end, produced)."""
    tokens = []
    while True:
        kind, values, length, total, _ = litlen_link(images, reader, pos)
        if kind == "invalid":
            raise TableDecodeError(BAD_SYMBOL, tokens)
        if pos + length > reader.end:
            raise TableDecodeError(TRUNCATED, tokens)
        if kind == "pair":
            tokens.append(literal_token(values[0]))
            produced += 1
            if pos + total > reader.end:
                raise TableDecodeError(TRUNCATED, tokens)
            tokens.append(literal_token(values[1]))
            produced += 1
            pos += total
            continue
        if kind == "literal":
            tokens.append(literal_token(values[0]))
            produced += 1
            pos += total
            continue
        if kind == "end":
            return tokens, pos + total, produced

        if pos + total > reader.end:
            raise TableDecodeError(TRUNCATED, tokens)
        symbol = values[0]
        length = LENGTH_BASE[symbol - 257] + reader.peek(pos + length, total - length)
        pos += total
        found = dist_link(images, reader, pos)
        if found is None:
            raise TableDecodeError(BAD_SYMBOL, tokens)
        dist_symbol, dist_length, dist_total, _ = found
        if pos + dist_total > reader.end:
            raise TableDecodeError(TRUNCATED, tokens)
        distance = DIST_BASE[dist_symbol] + reader.peek(
            pos + dist_length, dist_total - dist_length)
        pos += dist_total
        if distance > produced:
            raise TableDecodeError(DISTANCE_TOO_FAR, tokens)
        produced += length
        tokens.append(match_token(length, distance))


def decode_stream_tables(data, fmt):
    """Decode every block's data through the table images.

    Block boundaries, stored data and header errors come from the plain
    decoder, since the images cover only Huffman data. Returns (tokens,
    status) in the same form as decode_stream.
    """
    _, plain_status, blocks = decode_stream(data, fmt)
    reader = BitReader(pad_to_words(data))
    tokens, produced = [], 0
    for block in blocks:
        start = block["data_start"]
        if start is None:
            return tokens + [end_token(plain_status)], plain_status
        if block["type"] == STORED:
            for index in range(block["stored_length"]):
                if start + 8 * index + 8 > reader.end:
                    return tokens + [end_token(TRUNCATED)], TRUNCATED
                tokens.append(literal_token(reader.peek(start + 8 * index, 8)))
                produced += 1
            continue
        images = Images(block["litlen_lengths"], block["dist_lengths"])
        try:
            block_tokens, end, produced = decode_huffman_data(
                images, reader, start, produced)
        except TableDecodeError as error:
            return tokens + error.tokens + [end_token(error.status)], error.status
        tokens.extend(block_tokens)
        if end != block["end"]:
            raise AssertionError("block end %d differs from %d" % (end, block["end"]))
    return tokens + [end_token(plain_status)], plain_status
