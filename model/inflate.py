"""Bit-exact reference decoder for one catalina-infl stream."""

from deflate import (
    OK, BAD_BLOCK_TYPE, STORED_LENGTH, BAD_CODE_LENGTHS, BAD_SYMBOL,
    DISTANCE_TOO_FAR, TRUNCATED, BAD_WRAPPER, ZLIB, GZIP,
    STORED, FIXED, MAX_BITS, WORD_BYTES, END_OF_BLOCK,
    LENGTH_BASE, LENGTH_EXTRA, DIST_BASE, DIST_EXTRA, CODE_LENGTH_ORDER,
    FIXED_LITLEN, FIXED_DIST, canonical_codes, kraft_left, reverse_bits,
    literal_token, match_token, end_token,
)


class StreamEnd(Exception):
    def __init__(self, status):
        super().__init__(status)
        self.status = status


def pad_to_words(data):
    data = bytes(data)
    if len(data) % WORD_BYTES or not data:
        data += bytes(WORD_BYTES - len(data) % WORD_BYTES)
    return data


class BitReader:
    """LSB-first reader over whole fetch words; bits past the end are zero."""

    def __init__(self, data):
        self.end = 8 * len(data)
        self.data = data + bytes(16)

    def peek(self, pos, count):
        start = pos >> 3
        chunk = int.from_bytes(self.data[start:start + 9], "little")
        return (chunk >> (pos & 7)) & ((1 << count) - 1)

    def field(self, pos, count):
        if pos + count > self.end:
            raise StreamEnd(TRUNCATED)
        return self.peek(pos, count)


class Huffman:
    """Canonical code decoded through a full 15-bit lookup."""

    def __init__(self, lengths, invalid_symbols=()):
        self.lengths = list(lengths)
        self.lookup = [None] * (1 << MAX_BITS)
        for symbol, code in enumerate(canonical_codes(self.lengths)):
            if code is None or symbol in invalid_symbols:
                continue
            length = self.lengths[symbol]
            reversed_code = reverse_bits(code, length)
            for high in range(1 << (MAX_BITS - length)):
                self.lookup[reversed_code | (high << length)] = (symbol, length)

    def decode(self, reader, pos):
        """Return (symbol, length). An invalid codeword is checked before truncation."""
        hit = self.lookup[reader.peek(pos, MAX_BITS)]
        if hit is None:
            raise StreamEnd(BAD_SYMBOL)
        if pos + hit[1] > reader.end:
            raise StreamEnd(TRUNCATED)
        return hit


def code_is_complete(lengths):
    return kraft_left(lengths) == 0 and any(lengths)


def code_is_acceptable(lengths, empty_allowed):
    """zlib rule: complete, or a single 1-bit code, or (distance only) empty."""
    left = kraft_left(lengths)
    if left < 0:
        return False
    if left == 0:
        return True
    used = [length for length in lengths if length]
    if not used:
        return empty_allowed
    return used == [1]


class Inflater:
    def __init__(self, data):
        self.reader = BitReader(pad_to_words(data))
        self.pos = 0
        self.tokens = []
        self.blocks = []
        self.produced = 0

    def field(self, count):
        value = self.reader.field(self.pos, count)
        self.pos += count
        return value

    def byte_field(self):
        return self.field(8)

    # Wrappers
    def zlib_header(self):
        cmf = self.byte_field()
        flg = self.byte_field()
        if (cmf & 0xF) != 8 or (cmf >> 4) > 7 or flg & 0x20 or (cmf * 256 + flg) % 31:
            raise StreamEnd(BAD_WRAPPER)

    def gzip_header(self):
        for expected in (0x1F, 0x8B, 0x08):
            if self.byte_field() != expected:
                raise StreamEnd(BAD_WRAPPER)
        flags = self.byte_field()
        if flags & 0xE0:
            raise StreamEnd(BAD_WRAPPER)

        for _ in range(6):
            self.byte_field()
        if flags & 0x04:
            extra_length = self.field(16)
            if self.pos + 8 * extra_length > self.reader.end:
                raise StreamEnd(TRUNCATED)
            self.pos += 8 * extra_length
        for flag in (0x08, 0x10):
            if flags & flag:
                while self.byte_field():
                    pass
        if flags & 0x02:
            self.field(16)

    # Blocks
    def new_block(self, kind, final, start):
        block = {
            "type": kind, "final": final, "start": start, "data_start": None,
            "end": None, "first": len(self.tokens), "last": len(self.tokens) - 1,
            "spans": [], "code_lengths": [], "dist_code_lengths": [], "litlen_lengths": None,
            "dist_lengths": None, "stored_length": None, "status": OK,
        }
        self.blocks.append(block)
        return block

    def emit(self, block, token, start, code_length, dist_code_length=0):
        self.tokens.append(token)
        block["spans"].append((start, self.pos))
        block["code_lengths"].append(code_length)
        block["dist_code_lengths"].append(dist_code_length)
        block["last"] = len(self.tokens) - 1

    def stored_block(self, block):
        self.pos = (self.pos + 7) & ~7
        length = self.field(16)
        complement = self.field(16)
        if length != complement ^ 0xFFFF:
            raise StreamEnd(STORED_LENGTH)
        block["stored_length"] = length
        block["data_start"] = self.pos
        for _ in range(length):
            start = self.pos
            byte = self.byte_field()
            self.produced += 1
            self.emit(block, literal_token(byte), start, 0)

    def dynamic_header(self):
        litlen_count = self.field(5) + 257
        if litlen_count > 286:
            raise StreamEnd(BAD_CODE_LENGTHS)
        dist_count = self.field(5) + 1
        if dist_count > 30:
            raise StreamEnd(BAD_CODE_LENGTHS)
        code_count = self.field(4) + 4

        code_lengths = [0] * 19
        for index in range(code_count):
            code_lengths[CODE_LENGTH_ORDER[index]] = self.field(3)
        if not code_is_complete(code_lengths):
            raise StreamEnd(BAD_CODE_LENGTHS)
        length_code = Huffman(code_lengths)

        total = litlen_count + dist_count
        lengths = []
        while len(lengths) < total:
            symbol, size = length_code.decode(self.reader, self.pos)
            self.pos += size
            if symbol < 16:
                lengths.append(symbol)
                continue
            if symbol == 16:
                if not lengths:
                    raise StreamEnd(BAD_CODE_LENGTHS)
                value, repeat = lengths[-1], 3 + self.field(2)
            elif symbol == 17:
                value, repeat = 0, 3 + self.field(3)
            else:
                value, repeat = 0, 11 + self.field(7)
            if len(lengths) + repeat > total:
                raise StreamEnd(BAD_CODE_LENGTHS)
            lengths.extend([value] * repeat)

        litlen = lengths[:litlen_count] + [0] * (288 - litlen_count)
        dist = lengths[litlen_count:] + [0] * (32 - dist_count)
        if litlen[END_OF_BLOCK] == 0:
            raise StreamEnd(BAD_CODE_LENGTHS)
        if not code_is_acceptable(litlen, False):
            raise StreamEnd(BAD_CODE_LENGTHS)
        if not code_is_acceptable(dist, True):
            raise StreamEnd(BAD_CODE_LENGTHS)
        return litlen, dist

    def huffman_block(self, block, litlen_lengths, dist_lengths):
        block["litlen_lengths"] = litlen_lengths
        block["dist_lengths"] = dist_lengths
        block["data_start"] = self.pos
        litlen = Huffman(litlen_lengths, invalid_symbols=(286, 287))
        dist = Huffman(dist_lengths, invalid_symbols=(30, 31))
        reader = self.reader
        while True:
            start = self.pos
            symbol, code_length = litlen.decode(reader, start)
            self.pos += code_length
            if symbol < END_OF_BLOCK:
                self.produced += 1
                self.emit(block, literal_token(symbol), start, code_length)
                continue
            if symbol == END_OF_BLOCK:
                return

            index = symbol - 257
            length = LENGTH_BASE[index] + self.field(LENGTH_EXTRA[index])
            dist_symbol, dist_length = dist.decode(reader, self.pos)
            self.pos += dist_length
            distance = DIST_BASE[dist_symbol] + self.field(DIST_EXTRA[dist_symbol])
            if distance > self.produced:
                raise StreamEnd(DISTANCE_TOO_FAR)
            self.produced += length
            self.emit(block, match_token(length, distance), start, code_length, dist_length)

    def deflate_blocks(self):
        while True:
            start = self.pos
            final = self.field(1)
            kind = self.field(2)
            if kind == 3:
                self.new_block(kind, final, start)
                raise StreamEnd(BAD_BLOCK_TYPE)
            block = self.new_block(kind, final, start)
            if kind == STORED:
                self.stored_block(block)
            elif kind == FIXED:
                self.huffman_block(block, list(FIXED_LITLEN), list(FIXED_DIST))
            else:
                self.huffman_block(block, *self.dynamic_header())
            block["end"] = self.pos
            if final:
                return

    def run(self, fmt):
        try:
            if fmt == ZLIB:
                self.zlib_header()
            elif fmt == GZIP:
                self.gzip_header()
            self.deflate_blocks()
            status = OK
        except StreamEnd as stop:
            status = stop.status
            if self.blocks and self.blocks[-1]["end"] is None:
                self.blocks[-1]["end"] = self.pos
                self.blocks[-1]["status"] = status
        self.tokens.append(end_token(status))
        return self.tokens, status, self.blocks


def decode_stream(data, fmt):
    """Decode one stream and return (tokens, status, blocks).

    The data is padded with zero bytes to whole 16-byte fetch words, and
    the end of the last word is the end of the stream. Format 1 is zlib,
    2 is gzip and 0 or 3 is raw Deflate.

    Errors are reported in stream order, so the first field, code or check
    that fails sets the status and nothing after it is decoded. Within one
    step the order is:

    * A field (wrapper byte, block header bit, stored LEN and NLEN, HLIT,
      HDIST, HCLEN, a code-length length, any extra-bits field) that ends
      past the end of the last word gives TRUNCATED before its value is
      checked. Header checks follow their own field: HLIT above 286 right
      after HLIT, HDIST above 30 right after HDIST.
    * A Huffman codeword is looked up with zeros past the end. An invalid
      codeword gives BAD_SYMBOL (fixed literal/length 286 and 287 and
      distance 30 and 31 included), and only a valid codeword that ends
      past the end gives TRUNCATED.
    * The code-length code is checked for completeness after its last
      3-bit length. A repeat code 16 with no previous length fails right
      after its codeword, before its extra bits. A repeat past HLIT + HDIST
      lengths fails after its extra bits.
    * After the last code length, as in zlib: missing symbol 256, then the
      literal/length code, then the distance code.
    * A match is checked against the bytes produced so far in the stream
      after its distance extra bits.

    blocks holds one dict per block whose 3-bit header was read: type,
    final, start (header bit), data_start (first bit after the header),
    end, first and last token index (last < first when it has no token),
    spans (start bit, end bit after every extra and distance bit) and
    code_lengths (literal/length code bits, 0 for stored bytes) per token,
    the code lengths of a Huffman block, the stored LEN and the status
    when the stream ended inside it.
    """
    return Inflater(data).run(fmt)
