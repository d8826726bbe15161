"""Deflate constants, token packing and canonical codes shared by the model."""

# End-of-stream status codes
OK = 0
BAD_BLOCK_TYPE = 1
STORED_LENGTH = 2
BAD_CODE_LENGTHS = 3
BAD_SYMBOL = 4
DISTANCE_TOO_FAR = 5
TRUNCATED = 6
BAD_WRAPPER = 7
FABRIC_RESET = 8

STATUS_NAMES = {
    OK: "OK", BAD_BLOCK_TYPE: "BAD_BLOCK_TYPE", STORED_LENGTH: "STORED_LENGTH",
    BAD_CODE_LENGTHS: "BAD_CODE_LENGTHS", BAD_SYMBOL: "BAD_SYMBOL",
    DISTANCE_TOO_FAR: "DISTANCE_TOO_FAR", TRUNCATED: "TRUNCATED",
    BAD_WRAPPER: "BAD_WRAPPER", FABRIC_RESET: "FABRIC_RESET",
}

RAW, ZLIB, GZIP = 0, 1, 2
STORED, FIXED, DYNAMIC = 0, 1, 2

MAX_BITS = 15
WORD_BITS = 128
WORD_BYTES = 16
END_OF_BLOCK = 256

# Length symbols 257..285 and distance symbols 0..29
LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]

CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2,
                     14, 1, 15]

FIXED_LITLEN = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DIST = [5] * 32


def litlen_extra(symbol):
    return LENGTH_EXTRA[symbol - 257] if symbol > END_OF_BLOCK else 0


def length_symbol(length):
    for index in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[index]:
            return 257 + index
    raise ValueError(length)


def dist_symbol(distance):
    for index in range(len(DIST_BASE) - 1, -1, -1):
        if distance >= DIST_BASE[index]:
            return index
    raise ValueError(distance)


# Tokens
def literal_token(byte):
    return byte


def match_token(length, distance):
    return (1 << 30) | (length << 16) | (distance & 0xFFFF)


def end_token(status):
    return (2 << 30) | status


def token_fields(token):
    kind = token >> 30
    if kind == 0:
        return kind, token & 0xFF, 0
    if kind == 1:
        distance = token & 0xFFFF
        return kind, (token >> 16) & 0x1FF, distance if distance else 65536
    return kind, token & 0xF, 0


def tokens_to_bytes(tokens):
    out = bytearray()
    for token in tokens:
        kind, first, second = token_fields(token)
        if kind == 0:
            out.append(first)
        elif kind == 1:
            start = len(out) - second
            for index in range(first):
                out.append(out[start + index])
    return bytes(out)


# Canonical codes
def length_counts(lengths):
    counts = [0] * (MAX_BITS + 1)
    for length in lengths:
        counts[length] += 1
    counts[0] = 0
    return counts


def first_codes(lengths):
    """RFC 1951 next_code per length, for lengths 0..15 (index 0 unused)."""
    counts = length_counts(lengths)
    first = [0] * (MAX_BITS + 1)
    code = 0
    for length in range(1, MAX_BITS + 1):
        code = (code + counts[length - 1]) << 1
        first[length] = code
    return first


def canonical_codes(lengths):
    """Code value (MSB first) per symbol, None for unused symbols."""
    next_code = first_codes(lengths)[:]
    codes = [None] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def kraft_left(lengths):
    """Unused code space in units of 2^-15; negative when over-subscribed."""
    left = 1 << MAX_BITS
    for length in lengths:
        if length:
            left -= 1 << (MAX_BITS - length)
    return left


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result
