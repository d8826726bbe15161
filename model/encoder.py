"""Deflate encoder with caller-chosen code lengths, for test streams."""

import struct
import zlib

from deflate import (
    END_OF_BLOCK, LENGTH_BASE, LENGTH_EXTRA, DIST_BASE, DIST_EXTRA,
    CODE_LENGTH_ORDER, FIXED_LITLEN, FIXED_DIST, canonical_codes,
    kraft_left, length_symbol, dist_symbol, token_fields, reverse_bits,
)


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.pending = 0
        self.fill = 0

    @property
    def count(self):
        return 8 * len(self.out) + self.fill

    def bits(self, value, count):
        assert 0 <= value < (1 << count) or value == 0
        self.pending |= value << self.fill
        self.fill += count
        while self.fill >= 8:
            self.out.append(self.pending & 0xFF)
            self.pending >>= 8
            self.fill -= 8

    def code(self, code, length):
        self.bits(reverse_bits(code, length), length)

    def align(self):
        if self.fill:
            self.bits(0, 8 - self.fill)

    def bytes(self):
        tail = bytes([self.pending]) if self.fill else b""
        return bytes(self.out) + tail


def huffman_lengths(freqs, limit):
    """Length-limited Huffman code lengths by package-merge."""
    lengths = [0] * len(freqs)
    leaves = sorted((freq, [symbol]) for symbol, freq in enumerate(freqs) if freq)
    if not leaves:
        return lengths
    if len(leaves) == 1:
        lengths[leaves[0][1][0]] = 1
        return lengths
    assert len(leaves) <= 1 << limit
    current = list(leaves)
    for _ in range(limit - 1):
        packages = [(current[i][0] + current[i + 1][0], current[i][1] + current[i + 1][1])
                    for i in range(0, len(current) - 1, 2)]
        current = sorted(leaves + packages, key=lambda item: item[0])
    for _, symbols in current[:2 * len(leaves) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


# Token symbols
def token_symbols(tokens):
    """Yield (litlen symbol, length extra, dist symbol, dist extra)."""
    for token in tokens:
        kind, first, second = token_fields(token)
        if kind == 0:
            yield first, None, None, None
        elif kind == 1:
            symbol = length_symbol(first)
            code = dist_symbol(second)
            yield (symbol, first - LENGTH_BASE[symbol - 257], code,
                   second - DIST_BASE[code])


def symbol_frequencies(tokens):
    litlen, dist = [0] * 286, [0] * 30
    for symbol, _, code, _ in token_symbols(tokens):
        litlen[symbol] += 1
        if code is not None:
            dist[code] += 1
    litlen[END_OF_BLOCK] += 1
    return litlen, dist


def write_tokens(writer, tokens, litlen_lengths, dist_lengths):
    litlen_codes = canonical_codes(litlen_lengths)
    dist_codes = canonical_codes(dist_lengths)
    for symbol, extra, code, dist_extra in token_symbols(tokens):
        writer.code(litlen_codes[symbol], litlen_lengths[symbol])
        if code is None:
            continue
        writer.bits(extra, LENGTH_EXTRA[symbol - 257])
        writer.code(dist_codes[code], dist_lengths[code])
        writer.bits(dist_extra, DIST_EXTRA[code])


def write_symbols(writer, tokens, litlen_lengths, dist_lengths):
    write_tokens(writer, tokens, litlen_lengths, dist_lengths)
    end_code = canonical_codes(litlen_lengths)[END_OF_BLOCK]
    writer.code(end_code, litlen_lengths[END_OF_BLOCK])


# Dynamic header
def run_length_items(lengths):
    """Code-length alphabet items (symbol, extra value) for a length list."""
    items = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if value == 0:
            while run >= 11:
                take = min(run, 138)
                items.append((18, take - 11))
                run -= take
            if run >= 3:
                items.append((17, run - 3))
                run = 0
            items.extend([(0, None)] * run)
            continue
        items.append((value, None))
        run -= 1
        while run >= 3:
            take = min(run, 6)
            items.append((16, take - 3))
            run -= take
        items.extend([(value, None)] * run)
    return items


REPEAT_BITS = {16: 2, 17: 3, 18: 7}


def code_length_code(items):
    freqs = [0] * 19
    for symbol, _ in items:
        freqs[symbol] += 1
    lengths = huffman_lengths(freqs, 7)
    used = [symbol for symbol in range(19) if lengths[symbol]]
    if len(used) == 1:
        spare = 1 if used[0] == 0 else 0
        lengths[spare] = 1
    return lengths


def write_dynamic_header(writer, litlen_lengths, dist_lengths):
    litlen_count = max(257, max(s for s, n in enumerate(litlen_lengths) if n) + 1)
    used_dist = [s for s, n in enumerate(dist_lengths) if n]
    dist_count = max(used_dist) + 1 if used_dist else 1
    items = run_length_items(list(litlen_lengths[:litlen_count])
                             + list(dist_lengths[:dist_count]))
    lengths = code_length_code(items)
    order = [lengths[symbol] for symbol in CODE_LENGTH_ORDER]
    code_count = 19
    while code_count > 4 and order[code_count - 1] == 0:
        code_count -= 1

    writer.bits(litlen_count - 257, 5)
    writer.bits(dist_count - 1, 5)
    writer.bits(code_count - 4, 4)
    for length in order[:code_count]:
        writer.bits(length, 3)
    codes = canonical_codes(lengths)
    for symbol, extra in items:
        writer.code(codes[symbol], lengths[symbol])
        if extra is not None:
            writer.bits(extra, REPEAT_BITS[symbol])


# Blocks
def write_dynamic_block(writer, tokens, litlen_lengths=None, dist_lengths=None,
                        final=False):
    """One dynamic block with the given code lengths (zlib-style if None)."""
    litlen_freqs, dist_freqs = symbol_frequencies(tokens)
    if litlen_lengths is None:
        litlen_lengths = huffman_lengths(litlen_freqs, 15)
    if dist_lengths is None:
        dist_lengths = huffman_lengths(dist_freqs, 15)
    litlen_lengths = list(litlen_lengths) + [0] * (286 - len(litlen_lengths))
    dist_lengths = list(dist_lengths) + [0] * (30 - len(dist_lengths))
    for symbol, freq in enumerate(litlen_freqs):
        assert not freq or litlen_lengths[symbol], "litlen symbol %d has no code" % symbol
    for symbol, freq in enumerate(dist_freqs):
        assert not freq or dist_lengths[symbol], "distance symbol %d has no code" % symbol
    assert kraft_left(litlen_lengths) >= 0 and kraft_left(dist_lengths) >= 0

    writer.bits(final, 1)
    writer.bits(2, 2)
    write_dynamic_header(writer, litlen_lengths, dist_lengths)
    write_symbols(writer, tokens, litlen_lengths, dist_lengths)
    return litlen_lengths, dist_lengths


def write_fixed_block(writer, tokens, final=False):
    writer.bits(final, 1)
    writer.bits(1, 2)
    write_symbols(writer, tokens, FIXED_LITLEN, FIXED_DIST)


def write_stored_block(writer, data, final=False):
    writer.bits(final, 1)
    writer.bits(0, 2)
    writer.align()
    writer.bits(len(data), 16)
    writer.bits(len(data) ^ 0xFFFF, 16)
    for byte in data:
        writer.bits(byte, 8)


# Wrappers
def zlib_wrap(body, data, level_bits=2, window_bits=7):
    cmf = 8 | window_bits << 4
    flg = level_bits << 6
    flg |= 31 - (cmf * 256 + flg) % 31
    return bytes([cmf, flg]) + body + struct.pack(">I", zlib.adler32(data))


def gzip_wrap(body, data, extra=None, name=None, comment=None, header_crc=False,
              mtime=0):
    flags = ((extra is not None) << 2 | (name is not None) << 3
             | (comment is not None) << 4 | header_crc << 1)
    header = bytearray([0x1F, 0x8B, 8, flags]) + struct.pack("<I", mtime) + bytes([0, 255])
    if extra is not None:
        header += struct.pack("<H", len(extra)) + extra
    if name is not None:
        header += name + b"\0"
    if comment is not None:
        header += comment + b"\0"
    if header_crc:
        header += struct.pack("<H", zlib.crc32(header) & 0xFFFF)
    trailer = struct.pack("<II", zlib.crc32(data), len(data) & 0xFFFFFFFF)
    return bytes(header) + body + trailer
