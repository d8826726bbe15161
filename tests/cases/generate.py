#!/usr/bin/env python3
"""Writes the catalina-infl decoder cases (words, tokens, info) into tests/cases."""

import argparse
from fractions import Fraction
import os
import random
import struct
import sys
import time
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from deflate import (  # noqa: E402
    OK, BAD_BLOCK_TYPE, STORED_LENGTH, BAD_CODE_LENGTHS, BAD_SYMBOL,
    DISTANCE_TOO_FAR, TRUNCATED, BAD_WRAPPER, STATUS_NAMES, RAW, ZLIB, GZIP,
    END_OF_BLOCK, LENGTH_BASE, LENGTH_EXTRA, DIST_BASE, DIST_EXTRA,
    FIXED_LITLEN, FIXED_DIST, canonical_codes, kraft_left, literal_token,
    match_token, reverse_bits, tokens_to_bytes,
)
from encoder import (  # noqa: E402
    BitWriter, write_dynamic_block, write_dynamic_header, write_fixed_block,
    write_stored_block, write_tokens, zlib_wrap, gzip_wrap,
)
from inflate import decode_stream  # noqa: E402
from tables import Images, OFFSETS_REGISTER  # noqa: E402
from casefile import HEADER, MEASURED_MAX, values_text, write_case, zlib_inflate  # noqa: E402
import lane_model  # noqa: E402

# Data sources
WORDS = """
the of and to a in is that for it as with was on be by this are or at from
which an not have has but all were they their one can more will also its been
other when there than into only some these new time may used such first two
system data would most any each between over after then them made under where
many through number however both like well those during before water power
while three since part same high long work group case point value must make
line memory block stream lane table code length distance token buffer word
clock cycle input output signal state bit byte field header level order error
check fetch decode engine design model test bench report limit budget cell area
timing path delay small large simple early late common general local global
network service file record page index query server client request response
user account process thread queue channel packet frame layer address region
offset count size entry result about against along among around because below
behind beside beyond could down even every few found four give given great
half hand here himself home house however include known last least left less
life light little low main man might mile mind month morning mother much
near need never next night nothing now often once open own people place plan
present problem question quite rather really right road room say school second
seem several shall should show side since slow something sometimes soon sound
south still story street strong study sure take than thing think though thought
together too toward town tree true turn until upon very voice walk want watch
way week went west what whether white whole why wide within without woman
world write year yes yet young north east river city country paper letter
figure picture color children family friend party price market trade money
cost rate growth energy light heat force mass speed motion wave charge current
voltage circuit resistor capacitor transistor gate logic adder counter shifter
""".split()

RECORD_NAMES_SEED = 1951


def text_like(size, seed):
    """Sentences of words drawn with Zipf-like weights, some numbers."""
    rng = random.Random(seed)
    vocabulary = WORDS[:]
    rng.shuffle(vocabulary)
    weights = [1.0 / (rank + 1) for rank in range(len(vocabulary))]
    endings = [". ", ". ", ". ", ", ", "? ", ".\n", ".\n\n"]
    parts, total = [], 0
    while total < size:
        count = rng.randint(5, 18)
        words = rng.choices(vocabulary, weights, k=count)
        words[0] = words[0].capitalize()
        if rng.random() < 0.15:
            words.insert(rng.randint(1, count), str(rng.randint(0, 2000)))
        sentence = " ".join(words) + rng.choice(endings)
        parts.append(sentence)
        total += len(sentence)
    return "".join(parts).encode()[:size]


def binary_like(size, seed):
    """Fixed 32-byte records: counters, small integers and repeated names."""
    rng = random.Random(seed)
    names_rng = random.Random(RECORD_NAMES_SEED)
    letters = b"abcdefghijklmnopqrstuvwxyz_"
    names = [bytes(names_rng.choice(letters) for _ in range(names_rng.randint(4, 12)))
             for _ in range(40)]
    out = bytearray()
    ident = rng.randint(0, 1 << 20)
    stamp = rng.randint(0, 1 << 30)
    while len(out) < size:
        ident += 1
        stamp += rng.choice([1, 1, 2, 3, 5, 8, 13, 100])
        kind = rng.choices(range(8), [30, 20, 10, 8, 5, 3, 2, 1])[0]
        values = [min(255, int(rng.expovariate(0.15))) for _ in range(6)]
        name = rng.choice(names[:10] if rng.random() < 0.7 else names)
        out += struct.pack("<IIBB6BH", ident, stamp, kind, 0xA5, *values,
                           rng.randint(0, 999))
        out += name.ljust(12, b"\0")
    return bytes(out[:size])


# Token sources
def deflate_raw(data, level=6, strategy=zlib.Z_DEFAULT_STRATEGY, window_bits=15):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -window_bits, 8, strategy)
    return compressor.compress(data) + compressor.flush()


def zlib_tokens(data, level=6):
    tokens, status, _ = decode_stream(deflate_raw(data, level), RAW)
    assert status == OK
    return tokens[:-1]


def draw_tokens(rng, count, litlen_lengths, dist_lengths, long_share=0.0,
                produced=0, first_long=False):
    """Random tokens over the symbols that have codes.

    Short symbols are drawn with weight 2^-length, and a share of tokens is
    drawn uniformly from the codes of 11 bits or more.
    """
    symbols = [s for s, n in enumerate(litlen_lengths) if n and s != END_OF_BLOCK]
    short = [s for s in symbols if litlen_lengths[s] <= 10]
    long = [s for s in symbols if litlen_lengths[s] >= 11]
    weights = [2.0 ** -litlen_lengths[s] for s in short]
    literals = [s for s in symbols if s < 256]
    distances = [s for s, n in enumerate(dist_lengths) if n]
    tokens = []
    while len(tokens) < count:
        if (first_long and not tokens) or (long and rng.random() < long_share):
            pool = [s for s in long if s < 256] if not tokens else long
            symbol = rng.choice(pool)
        else:
            symbol = rng.choices(short, weights)[0]
        if symbol >= 257:
            usable = [d for d in distances if DIST_BASE[d] <= produced]
            if not usable:
                symbol = rng.choice(literals)
        if symbol < 256:
            tokens.append(literal_token(symbol))
            produced += 1
            continue
        index = symbol - 257
        length = LENGTH_BASE[index] + rng.randrange(1 << LENGTH_EXTRA[index])
        if symbol == 284 and length == 258:
            # Length 258 is coded by symbol 285, never by 284.
            length = 257
        code = rng.choice(usable)
        top = min(produced, DIST_BASE[code] + (1 << DIST_EXTRA[code]) - 1)
        distance = rng.randint(DIST_BASE[code], top)
        tokens.append(match_token(length, distance))
        produced += length
    return tokens, produced


def lengths_from_counts(rng, counts, symbols):
    """Spread a length profile {length: count} over the given symbols."""
    order = list(symbols)
    rng.shuffle(order)
    lengths = [0] * (max(order) + 1)
    position = 0
    for length in sorted(counts):
        for symbol in order[position:position + counts[length]]:
            lengths[symbol] = length
        position += counts[length]
    assert position == len(order), "profile does not cover the symbols"
    assert kraft_left(lengths) == 0, "profile is not a complete code"
    return lengths


# Case records
class Case:
    def __init__(self, name, fmt, stream, data, status, description):
        self.name = name
        self.fmt = fmt
        self.stream = stream
        self.data = data
        self.status = status
        self.description = description


def wrap(fmt, body, data):
    if fmt == ZLIB:
        return zlib_wrap(body, data)
    if fmt == GZIP:
        return gzip_wrap(body, data)
    return body


# Workload
def workload_cases():
    plan = [
        ("workload0", RAW, "text-like", text_like(200000, 11)),
        ("workload1", ZLIB, "binary-like", binary_like(112000, 12)),
        ("workload2", RAW, "text-like", text_like(200000, 13)),
        ("workload3", GZIP, "binary-like", binary_like(112000, 14)),
    ]
    cases = []
    for name, fmt, kind, data in plan:
        stream = wrap(fmt, deflate_raw(data, 6), data)
        cases.append(Case(name, fmt, stream, data, OK,
                          "%s data, zlib level 6" % kind))
    return cases


# Short-code virus of the placement study
VIRUS_LENGTHS = [2, 2, 3, 3, 3, 4, 5]
VIRUS_BYTES = [0x00, 0xFF, 0x55, 0xAA, 0x0F, 0xF0, 0x33, 0xCC]
VIRUS_TOKENS = 32000


def virus_cases():
    cases = []
    formats = [RAW, ZLIB, GZIP, RAW]
    for lane in range(4):
        rng = random.Random(100 + lane)
        values = VIRUS_BYTES[lane:] + VIRUS_BYTES[:lane]
        litlen = [0] * 286
        for value, length in zip(values, VIRUS_LENGTHS):
            litlen[value] = length
        litlen[END_OF_BLOCK] = 5
        dist = [1, 1]
        tokens, _ = draw_tokens(rng, VIRUS_TOKENS, litlen, dist)
        writer = BitWriter()
        write_dynamic_block(writer, tokens, litlen, dist, final=True)
        data = tokens_to_bytes(tokens)
        cases.append(Case("virus%d" % lane, formats[lane],
                          wrap(formats[lane], writer.bytes(), data), data, OK,
                          "short-code literals (2 to 5 bits), one dynamic block"))
    return cases


# Power virus for IR sign-off. Bytes 0 to 253 have 8-bit codes, each equal to its byte, so a round
# takes three literals in 24 bits and a beat leaves every other cycle. Each beat carries the
# complements of the bytes before it, which inverts the token slots, the window views and the table
# entries read from one round to the next. A new triple every 64 pairs keeps the addresses moving.
POWER_TOKENS = 32000
POWER_HOLD_PAIRS = 64

# The builder serves the headers in lane order about 950 core cycles apart, so the lanes that start
# earlier get more literals and all four end together
POWER_STAGGER_TOKENS = 1428


def power_cases():
    litlen = [8] * 254 + [9] * 4
    assert kraft_left(litlen) == 0
    cases = []
    formats = [RAW, ZLIB, GZIP, RAW]
    for lane in range(4):
        rng = random.Random(500 + lane)
        count = POWER_TOKENS + (3 - lane) * POWER_STAGGER_TOKENS
        tokens = []
        while len(tokens) < count:
            if len(tokens) % (6 * POWER_HOLD_PAIRS) == 0:
                beat = [rng.randint(2, 253) for _ in range(3)]
            tokens += [literal_token(value) for value in beat]
            tokens += [literal_token(255 - value) for value in beat]
        writer = BitWriter()
        write_dynamic_block(writer, tokens, litlen, [1, 1], final=True)
        data = tokens_to_bytes(tokens)
        cases.append(Case("power%d" % lane, formats[lane],
                          wrap(formats[lane], writer.bytes(), data), data, OK,
                          "8-bit literal codes, each beat the complement of the one before"))
    return cases


# Formats
def format_cases():
    cases = []

    text = text_like(3000, 21)
    writer = BitWriter()
    write_stored_block(writer, b"")
    write_fixed_block(writer, zlib_tokens(text[:700]))
    write_stored_block(writer, text[700:1700])
    write_stored_block(writer, b"")
    write_stored_block(writer, text[1700:1737], final=True)
    cases.append(Case("fmt_stored", RAW, writer.bytes(), text[:1737], OK,
                      "stored blocks: LEN 0, 1000 bytes from mid-word, final 37 bytes"))

    text = text_like(40000, 22)
    body = deflate_raw(text, 6, zlib.Z_FIXED)
    cases.append(Case("fmt_fixed_zlib", ZLIB, zlib_wrap(body, text), text, OK,
                      "fixed-code blocks, zlib wrapper"))

    binary = binary_like(6000, 23)
    text = text_like(6000, 24)
    writer = BitWriter()
    write_dynamic_block(writer, zlib_tokens(text[:3000]))
    write_stored_block(writer, binary[:555])
    write_fixed_block(writer, zlib_tokens(binary[555:3000]))
    write_stored_block(writer, b"")
    write_dynamic_block(writer, zlib_tokens(text[3000:]))
    write_fixed_block(writer, zlib_tokens(binary[3000:]), final=True)
    data = text[:3000] + binary[:3000] + text[3000:] + binary[3000:]
    cases.append(Case("fmt_mixed", RAW, writer.bytes(), data, OK,
                      "dynamic, stored, fixed, stored LEN 0, dynamic and fixed blocks"))

    text = text_like(20000, 25)
    rng = random.Random(26)
    extra = bytes(rng.randrange(256) for _ in range(5000))
    name = bytes(rng.choice(b"abcdefghij.-_") for _ in range(400))
    stream = gzip_wrap(deflate_raw(text), text, extra=extra, name=name,
                       comment=b"catalina-infl header skip case", header_crc=True)
    cases.append(Case("fmt_gzip_all", GZIP, stream, text, OK,
                      "gzip with FEXTRA (5000 bytes), FNAME (400 bytes), FCOMMENT, FHCRC"))

    text = text_like(5000, 27)
    stream = gzip_wrap(deflate_raw(text, 1), text, name=b"notes.txt")
    cases.append(Case("fmt_gzip_name", GZIP, stream, text, OK,
                      "gzip with FNAME only, level 1 body"))

    text = text_like(8000, 28)
    stream = zlib_wrap(deflate_raw(text, 9, window_bits=10), text, level_bits=3,
                       window_bits=2)
    cases.append(Case("fmt_zlib_window", ZLIB, stream, text, OK,
                      "zlib header with CINFO 2 and FLEVEL 3, level 9 body"))

    text = text_like(2000, 29)
    cases.append(Case("fmt_raw3", 3, deflate_raw(text), text, OK,
                      "format value 3, decoded as raw Deflate"))
    return cases


# Long and unusual codes
DIST_LONG_PAIRS = 480
DIST_LONG_GROUPS = [([26], 1), ([1], 2), ([29], 3), ([27], 4), ([25], 5), ([28], 6),
                    ([10, 11, 12, 13], 9), ([8, 9, 14, 15], 10), ([6, 7, 24], 11),
                    ([4, 5, 16, 17, 18, 19, 20, 21, 22], 12), ([0], 13), ([2], 14), ([3, 23], 15)]


def long_code_cases():
    cases = []

    rng = random.Random(31)
    symbols = list(range(270))
    litlen = lengths_from_counts(rng, {8: 242, 9: 28}, symbols)
    dist = [3] * 8
    tokens, _ = draw_tokens(rng, 20000, [1 if n else 0 for n in litlen], dist)
    writer = BitWriter()
    write_dynamic_block(writer, tokens, litlen, dist, final=True)
    data = tokens_to_bytes(tokens)
    cases.append(Case("long_flat", RAW, writer.bytes(), data, OK,
                      "270 near-equally used symbols: 242 codes of 8 bits, 28 of 9"))

    rng = random.Random(32)
    profile = {4: 8, 5: 8, 6: 8, 7: 8, 8: 8, 9: 8, 10: 8, 11: 8, 12: 8, 13: 8,
               14: 8, 15: 16}
    symbols = rng.sample(range(256), 90) + [END_OF_BLOCK] + list(range(257, 270))
    writer = BitWriter()
    all_tokens, produced = [], 0
    for final in (False, True):
        litlen = lengths_from_counts(rng, profile, symbols)
        dist = [4] * 16
        tokens, produced = draw_tokens(rng, 8000, litlen, dist, long_share=0.5,
                                       produced=produced, first_long=True)
        write_dynamic_block(writer, tokens, litlen, dist, final=final)
        all_tokens += tokens
    data = tokens_to_bytes(all_tokens)
    cases.append(Case("long_litlen", RAW, writer.bytes(), data, OK,
                      "literal/length codes of 4 to 15 bits, half the tokens 11 bits or more"))

    rng = random.Random(33)
    profile = {1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 11: 20, 12: 30, 13: 50, 14: 83, 15: 98}
    litlen = lengths_from_counts(rng, profile, range(286))
    dist = [4] * 16
    tokens, _ = draw_tokens(rng, 12000, litlen, dist, long_share=0.6, first_long=True)
    writer = BitWriter()
    write_dynamic_block(writer, tokens, litlen, dist, final=True)
    data = tokens_to_bytes(tokens)
    cases.append(Case("long_list", ZLIB, zlib_wrap(writer.bytes(), data), data, OK,
                      "281 codes of 11 to 15 bits, list positions past 255 in use"))

    rng = random.Random(34)
    profile = {1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1, 9: 4, 10: 4, 11: 3, 12: 9,
               13: 1, 14: 1, 15: 2}
    dist = lengths_from_counts(rng, profile, range(30))
    tokens, produced = draw_tokens(rng, 16000, [1] * 286, [1] * 30)
    assert produced >= 32768
    tokens.append(match_token(258, 32768))
    tokens.append(match_token(3, 32768))
    writer = BitWriter()
    write_dynamic_block(writer, tokens, None, dist, final=True)
    data = tokens_to_bytes(tokens)
    cases.append(Case("long_dist", RAW, writer.bytes(), data, OK,
                      "distance codes of 1 to 15 bits, distances up to 32768"))

    # Latency point for a literal/length code of 11 bits or more with a distance code over 8 bits:
    # most symbols have codes of 11 to 15 bits, and most distance codes are 9 to 15 bits long
    rng = random.Random(36)
    profile = {1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 11: 20, 12: 30, 13: 50, 14: 83, 15: 98}
    litlen = lengths_from_counts(rng, profile, range(286))
    dist = with_lengths(DIST_LONG_GROUPS, 30)
    tokens, _ = draw_tokens(rng, 3000, litlen, dist, long_share=0.6, first_long=True)
    writer = BitWriter()
    write_dynamic_block(writer, tokens, litlen, dist, final=True)
    data = tokens_to_bytes(tokens)
    cases.append(Case("long_pair", RAW, writer.bytes(), data, OK,
                      "literal/length codes of 11 to 15 bits with distance codes of 9 to 15 bits"))

    # Literal and match pairs with distance codes of 9 to 15 bits. Most literals have 6-bit
    # codes and the length symbols 281 to 284 and 277 to 280 total 10 bits, so register 16 holds
    # offsets 6, 12, 23, 18 and 29. The first match (symbol 257, 4 bits) follows a literal, and
    # its distance code and extra bits total 13, the likely total (symbol 26 has the 1-bit code
    # and 12 extra bits). The second match then starts at offset 23, where the second distance
    # copy looks for it. The candidate at offset 12 reads the leading ones of the first distance
    # code as a length symbol, so a copy that misses the likely total reads there instead. The
    # second match takes each long distance code in turn.
    rng = random.Random(35)
    dist = with_lengths(DIST_LONG_GROUPS, 30)
    assert kraft_left(dist) == 0
    first_symbols = [symbol for symbol in range(30) if dist[symbol] >= 9
                     and dist[symbol] + DIST_EXTRA[symbol] == 13]
    long_symbols = sorted((symbol for symbol in range(30) if dist[symbol] >= 9),
                          key=lambda symbol: (dist[symbol], symbol))
    literals = rng.sample(range(256), 40)
    short_literals = literals[38:]
    litlen = with_lengths([(short_literals + [257], 4), (range(281, 285), 5),
                           (literals[:38] + [256, 277, 278, 279, 280, 285], 6)], 286)
    assert kraft_left(litlen) == 0
    tokens = [literal_token(literals[0])] + [match_token(258, 1)] * 24
    produced = 1 + 24 * 258

    def literal():
        return literal_token(rng.choice(literals[:38]))

    def short_match(symbol):
        top = min(produced, DIST_BASE[symbol] + (1 << DIST_EXTRA[symbol]) - 1)
        return match_token(3, rng.randint(DIST_BASE[symbol], top))

    for index in range(DIST_LONG_PAIRS):
        first = short_match(rng.choice(first_symbols))
        second = short_match(long_symbols[index % len(long_symbols)])
        tokens += [literal(), first, second]
        produced += 7

        # A literal, a match whose distance (symbol 1, 2 bits) ends at offset 12, and a pair of
        # 4-bit literals there: three slots hold only the pair's first literal, so it is split
        if index % 5 == 2:
            tokens += [literal(), short_match(1), literal_token(rng.choice(short_literals)),
                       literal_token(rng.choice(short_literals))]
            produced += 6
    writer = BitWriter()
    write_dynamic_block(writer, tokens, litlen, dist, final=True)
    data = tokens_to_bytes(tokens)
    cases.append(Case("dist_long", RAW, writer.bytes(), data, OK,
                      "match pairs with distance codes of 9 to 15 bits, each one second in turn, "
                      "and split literal pairs"))

    rng = random.Random(36)
    text = text_like(3000, 37)
    tokens = [literal_token(byte) for byte in text[:10]]
    for index in range(400):
        if rng.random() < 0.4:
            tokens.append(match_token(rng.randint(3, 40), rng.randint(5, 6)))
        else:
            tokens.append(literal_token(text[10 + index]))
    dist = [0] * 30
    dist[4] = 1
    writer = BitWriter()
    write_dynamic_block(writer, tokens, None, dist, final=True)
    data = tokens_to_bytes(tokens)
    cases.append(Case("dist_single", RAW, writer.bytes(), data, OK,
                      "distance code of one 1-bit symbol (distances 5 and 6)"))

    text = text_like(3000, 38)
    tokens = [literal_token(byte) for byte in text]
    writer = BitWriter()
    write_dynamic_block(writer, tokens, None, [0] * 30, final=True)
    cases.append(Case("dist_empty", GZIP, gzip_wrap(writer.bytes(), text), text, OK,
                      "empty distance code, literals only"))
    return cases


# Rounds whose cycles the lane model counts exactly. A measured block here uses only codes of 10
# bits or less and distance codes of 8 bits or less, never splits a pair, takes its first match at
# candidate 0 or its successor and ends each chain at most one link after it, so the bench holds
# the lane to the model's count itself. A stored block follows, so that the last round still finds
# the words of every candidate.
ROUND_GROUPS = 300
ROUND_TAIL = bytes(range(48))


def round_block(tokens, litlen, dist):
    writer = BitWriter()
    write_dynamic_block(writer, tokens, litlen, dist)
    write_stored_block(writer, ROUND_TAIL, final=True)
    return writer.bytes(), tokens_to_bytes(tokens) + ROUND_TAIL


def complete_code(lengths, symbols):
    """Gives symbols codes of 9 to 15 bits, shortest first, so that the code is complete."""
    spare = Fraction(1) - sum(Fraction(1, 1 << length) for length in lengths if length)
    spare = spare * (1 << 15) - len(symbols)
    assert spare.denominator == 1 and spare >= 0
    spare = int(spare)
    for symbol in symbols:
        length = 9
        while (1 << (15 - length)) - 1 > spare:
            length += 1
        lengths[symbol] = length
        spare -= (1 << (15 - length)) - 1
    assert spare == 0 and kraft_left(lengths) == 0


def index_is_match(images, bits):
    """Whether the entry at these stream bits (8 index bits, then 2 slot bits) reads a match."""
    entry = images.litlen[bits & 0xFF]
    if entry & 3 == 0:
        return (entry >> 2) & 0x1FF > END_OF_BLOCK
    if entry & 3 == 2:
        slot = (entry >> (2 + 13 * ((bits >> 8) & 3))) & 0x1FFF
        return slot >> 10 != 0 and END_OF_BLOCK < slot & 0x1FF < 511
    return False


def round_cases():
    cases = []

    # A match link of 32 bits at candidate 0 ends at candidate 2, 32 bits on, and the second copy
    # reads the match there only through the far-link flag. Length symbols 265 and 257 (3 and 4
    # bits, 48 entries) total 16 with distance symbol 20, whose code is all zeros, so the offsets
    # are 16, 32 and 5 (literals of 5 bits come next). The first match is symbol 281 (8 bits and 5
    # extra) with distance symbol 24 (8 bits and 11 extra). Its likely end, 25, is no candidate,
    # and its distance bits are drawn so that candidate 1 reads no match. The second match (symbol
    # 257 or 265 with distance 1) ends at 40, where no candidate lies.
    rng = random.Random(61)
    litlen = [0] * 286
    for symbol, length in ((265, 3), (257, 4), (END_OF_BLOCK, 7), (281, 8), (285, 8)):
        litlen[symbol] = length
    literals = list(range(256))
    rng.shuffle(literals)
    for length, count in ((5, 5), (6, 7), (7, 14), (8, 30)):
        for _ in range(count):
            litlen[literals.pop()] = length
    complete_code(litlen, literals)
    dist = with_lengths([([20], 3), (range(12), 4), ([12, 13], 5), ([14, 15], 6), ([16, 17], 7),
                         ([18, 24, 25, 26], 8)], 30)
    images = Images(litlen, dist)
    assert images.registers[OFFSETS_REGISTER] & 0x3FFFF == 16 | 32 << 6 | 5 << 12
    code = reverse_bits(canonical_codes(dist)[24], 8)

    tokens = [literal_token(rng.choice(range(256)))] + [match_token(258, 1)] * 16
    produced = 1 + 16 * 258
    for _ in range(ROUND_GROUPS):
        while True:
            distance = rng.randint(DIST_BASE[24], min(produced, DIST_BASE[25] - 1))
            if not index_is_match(images, (code | (distance - DIST_BASE[24]) << 8) >> 3):
                break
        first = rng.randint(131, 162)
        second = rng.choice([3, 11, 12])
        tokens += [match_token(first, distance), match_token(second, 1)]
        produced += first + second
    stream, data = round_block(tokens, litlen, dist)
    cases.append(Case("round_far", RAW, stream, data, OK,
                      "match links of 32 bits whose second match only the far-link flag finds"))

    # A match at candidate 0 ends at candidate 1, where a pair of 4-bit literals fits the beat
    # whole: symbol 257 (4 bits) with distance 2 (symbol 1, 2 bits) ends at offset 6 in the code of
    # dist_long, whose offsets are 6, 12 and 23, and the pair ends at 14, where no candidate lies
    rng = random.Random(62)
    literals = rng.sample(range(256), 40)
    short_literals = literals[38:]
    litlen = with_lengths([(short_literals + [257], 4), (range(281, 285), 5),
                           (literals[:38] + [256, 277, 278, 279, 280, 285], 6)], 286)
    dist = with_lengths(DIST_LONG_GROUPS, 30)
    tokens = [literal_token(symbol) for symbol in short_literals]
    for _ in range(ROUND_GROUPS):
        pair = [literal_token(rng.choice(short_literals)) for _ in range(2)]
        tokens += [match_token(3, 2)] + pair
    stream, data = round_block(tokens, litlen, dist)
    cases.append(Case("round_pair", RAW, stream, data, OK,
                      "a match at candidate 0, then a whole pair of literals where it ends"))

    # Chains of three literals whose third link is candidate 3, reached from candidate 0 through
    # candidate 1 alone. With 220 literals of 8 bits and the length symbols 277 to 284 totalling 13
    # with the 1-bit distance code, the offsets are 8, 16 and 13, and each group is a literal of 8
    # bits, the 5-bit literal and a 7-bit literal, which ends at 20, where no candidate lies.
    rng = random.Random(63)
    litlen = [0] * 286
    for symbol in range(277, 285):
        litlen[symbol] = 7 if symbol >= 281 else 8
    litlen[END_OF_BLOCK] = 8
    literals = list(range(256))
    rng.shuffle(literals)
    five = literals.pop()
    sevens = [literals.pop() for _ in range(2)]
    eights = [literals.pop() for _ in range(220)]
    litlen[five] = 5
    for symbol in sevens:
        litlen[symbol] = 7
    for symbol in eights:
        litlen[symbol] = 8
    complete_code(litlen, literals)
    dist = [1, 1]
    assert Images(litlen, dist).registers[OFFSETS_REGISTER] & 0x3FFFF == 8 | 16 << 6 | 13 << 12
    tokens = []
    for _ in range(ROUND_GROUPS):
        tokens += [literal_token(rng.choice(eights)), literal_token(five),
                   literal_token(rng.choice(sevens))]
    stream, data = round_block(tokens, litlen, dist)
    cases.append(Case("round_chain", RAW, stream, data, OK,
                      "three-literal chains from candidate 0 through candidate 1 to candidate 3"))

    # The first match at candidate 2 has a 9-bit length code, and the second copy finds the match
    # at candidate 3 from that code's total. Seventeen literals of 5 bits and the length symbols
    # 281 to 284 (8 bits and 5 extra) with the 1-bit distance code (symbol 16, 7 extra) give the
    # offsets 5, 10 and 21. Each group is a 10-bit literal, symbol 257 (9 bits) with distance 1
    # (symbol 0, 2 bits), which ends at 21, and a match there. The 9-bit code that shares its first
    # 8 bits with that of symbol 257 belongs to symbol 267, so no other field of their entry holds
    # the total 9 that leads from candidate 2 to candidate 3.
    rng = random.Random(64)
    litlen = [0] * 286
    literals = list(range(256))
    rng.shuffle(literals)
    for _ in range(17):
        litlen[literals.pop()] = 5
    for symbol in range(281, 285):
        litlen[symbol] = 8
    litlen[257] = 9
    litlen[267] = 9
    litlen[END_OF_BLOCK] = 10
    for symbol in [symbol for symbol in range(258, 281) if symbol != 267] + [285]:
        litlen[symbol] = 15
    complete_code(litlen, literals)
    codes = canonical_codes(litlen)
    assert codes[267] == codes[257] + 1 and codes[257] % 2 == 0
    dist = with_lengths([([16], 1), ([0, 1], 2)], 30)
    assert Images(litlen, dist).registers[OFFSETS_REGISTER] & 0x3FFFF == 5 | 10 << 6 | 21 << 12
    tens = [symbol for symbol in range(256) if litlen[symbol] == 10]
    tokens = []
    for _ in range(ROUND_GROUPS):
        tokens += [literal_token(rng.choice(tens)), match_token(3, 1),
                   match_token(rng.randint(131, 162), 1)]
    stream, data = round_block(tokens, litlen, dist)
    cases.append(Case("round_second", RAW, stream, data, OK,
                      "a literal, a match with a 9-bit length code at candidate 2, a second match"))
    return cases


# Errors
def put(writer, lengths, symbol):
    writer.code(canonical_codes(lengths)[symbol], lengths[symbol])


def put_fixed(writer, symbol):
    put(writer, FIXED_LITLEN, symbol)


def dynamic_fields(writer, litlen_count, dist_count, code_lengths):
    writer.bits(1, 1)
    writer.bits(2, 2)
    writer.bits(litlen_count - 257, 5)
    writer.bits(dist_count - 1, 5)
    writer.bits(len(code_lengths) - 4, 4)
    for length in code_lengths:
        writer.bits(length, 3)


def with_lengths(pairs, size):
    lengths = [0] * size
    for symbols, length in pairs:
        for symbol in symbols:
            lengths[symbol] = length
    return lengths


def header_error(litlen, dist):
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(2, 2)
    write_dynamic_header(writer, litlen, dist)

    # data that is never read
    writer.bits(0x5A5, 11)
    return writer.bytes()


def fixed_prefix(text):
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(1, 2)
    for byte in text:
        put_fixed(writer, byte)
    return writer


def late_error_stream(words, error_word):
    tokens = zlib_tokens(text_like(200000, 41))
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(1, 2)
    injected = False
    for token in tokens:
        if not injected and writer.count >= 128 * error_word:
            put_fixed(writer, 286)
            injected = True
        write_tokens(writer, [token], FIXED_LITLEN, FIXED_DIST)
        if writer.count >= 128 * words:
            break
    assert writer.count >= 128 * words
    return writer.bytes()[:16 * words]


def error_cases():
    cases = []

    def add(name, fmt, stream, status, description):
        cases.append(Case(name, fmt, stream, None, status, description))

    writer = BitWriter()
    write_stored_block(writer, b"abc")
    writer.bits(1, 1)
    writer.bits(3, 2)
    add("err_block_type", RAW, writer.bytes(), BAD_BLOCK_TYPE,
        "stored block, then a block with BTYPE 3")

    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(0, 2)
    writer.align()
    writer.bits(5, 16)
    writer.bits(5 ^ 0xFFFF ^ 0x0100, 16)
    for byte in b"hello":
        writer.bits(byte, 8)
    add("err_stored_length", RAW, writer.bytes(), STORED_LENGTH,
        "stored LEN 5 with NLEN not its complement")

    writer = BitWriter()
    dynamic_fields(writer, 287, 1, [0, 0, 0, 0])
    add("err_hlit", RAW, writer.bytes(), BAD_CODE_LENGTHS, "HLIT gives 287 codes")

    writer = BitWriter()
    dynamic_fields(writer, 257, 31, [0, 0, 0, 0])
    add("err_hdist", RAW, writer.bytes(), BAD_CODE_LENGTHS, "HDIST gives 31 codes")

    writer = BitWriter()
    dynamic_fields(writer, 257, 1, [0, 0, 1, 0])
    add("err_clen_incomplete", RAW, writer.bytes(), BAD_CODE_LENGTHS,
        "code-length code with a single 1-bit code")

    writer = BitWriter()
    dynamic_fields(writer, 257, 1, [1, 1, 1, 0])
    add("err_clen_oversubscribed", ZLIB, zlib_wrap(writer.bytes(), b""),
        BAD_CODE_LENGTHS, "code-length code with three 1-bit codes")

    writer = BitWriter()
    dynamic_fields(writer, 257, 1, [1, 0, 0, 0, 1])
    writer.bits(1, 1)
    writer.bits(3, 2)
    add("err_repeat_first", RAW, writer.bytes(), BAD_CODE_LENGTHS,
        "repeat code 16 as the first code length")

    writer = BitWriter()
    dynamic_fields(writer, 257, 1, [0, 0, 1, 0, 1])
    writer.bits(1, 1)
    writer.bits(127, 7)
    writer.bits(1, 1)
    writer.bits(127, 7)
    add("err_repeat_past", RAW, writer.bytes(), BAD_CODE_LENGTHS,
        "repeat code 18 runs past HLIT + HDIST lengths")

    add("err_no_end_code", RAW, header_error(with_lengths([(range(256), 8)], 286), [1, 1]),
        BAD_CODE_LENGTHS, "literal/length code without symbol 256")
    add("err_litlen_oversubscribed", RAW,
        header_error(with_lengths([(range(257), 8)], 286), [1, 1]),
        BAD_CODE_LENGTHS, "literal/length code over-subscribed (257 codes of 8 bits)")
    add("err_litlen_incomplete", RAW,
        header_error(with_lengths([(range(200), 8), ([256], 8)], 286), [1, 1]),
        BAD_CODE_LENGTHS, "literal/length code incomplete (201 codes of 8 bits)")
    complete = with_lengths([(range(256), 9), ([256], 1)], 286)
    add("err_dist_oversubscribed", RAW, header_error(complete, [1, 1, 1]),
        BAD_CODE_LENGTHS, "distance code over-subscribed (three 1-bit codes)")
    add("err_dist_incomplete", RAW, header_error(complete, [2, 2]),
        BAD_CODE_LENGTHS, "distance code incomplete (two 2-bit codes)")

    writer = fixed_prefix(b"abc")
    put_fixed(writer, 286)
    writer.bits(0, 8)
    add("err_symbol_fixed", RAW, writer.bytes(), BAD_SYMBOL,
        "fixed block literal/length symbol 286")

    # Six 9-bit and eight 8-bit literals end at bit 121, so seven code bits
    # fill the word and the eighth, a zero, lies past the end.
    writer = fixed_prefix(b"\xf0" * 6 + b"abcdefgh")
    assert writer.count == 121
    writer.code(0b1100011, 7)
    add("err_symbol_fixed_end", RAW, writer.bytes(), BAD_SYMBOL,
        "symbol 286 whose last code bit lies past the end of the stream")

    # The invalid code ends the first link, where the first candidate of the round lies
    writer = fixed_prefix(b"a")
    put_fixed(writer, 287)
    for byte in b"bcdefgh":
        put_fixed(writer, byte)
    add("err_symbol_fixed_next", RAW, writer.bytes(), BAD_SYMBOL,
        "fixed block literal/length symbol 287 after one literal, literals after it")

    # The fixed offsets are 8, 16 and 12, so the match (7 + 5 bits) at the start of the second
    # round ends at candidate 3, where the invalid code lies
    writer = fixed_prefix(b"abc")
    put_fixed(writer, 257)
    writer.code(2, 5)
    put_fixed(writer, 286)
    writer.bits(0, 8)
    add("err_symbol_after_match", RAW, writer.bytes(), BAD_SYMBOL,
        "fixed block symbol 286 where a match at the start of a round ends")

    litlen = with_lengths([([256], 1)], 286)
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(2, 2)
    write_dynamic_header(writer, litlen, [0] * 30)
    writer.bits(1, 1)
    add("err_symbol_single", RAW, writer.bytes(), BAD_SYMBOL,
        "unused codeword of a single 1-bit literal/length code")

    writer = fixed_prefix(b"aaa")
    put_fixed(writer, 257)
    writer.code(30, 5)
    add("err_dist_fixed", RAW, writer.bytes(), BAD_SYMBOL,
        "fixed block distance symbol 30")

    litlen = with_lengths([(b"ab", 2), ([256, 257], 2)], 286)
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(2, 2)
    write_dynamic_header(writer, litlen, [0] * 30)
    for symbol in (97, 98, 97, 257):
        put(writer, litlen, symbol)
    add("err_dist_empty", RAW, writer.bytes(), BAD_SYMBOL,
        "match in a block whose distance code is empty")

    dist = [1]
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(2, 2)
    write_dynamic_header(writer, litlen, dist)
    for symbol in (97, 98, 97, 257):
        put(writer, litlen, symbol)
    writer.bits(1, 1)
    add("err_dist_single", GZIP, gzip_wrap(writer.bytes(), b""), BAD_SYMBOL,
        "unused codeword of a single 1-bit distance code")

    writer = fixed_prefix(b"ab")
    put_fixed(writer, 257)
    writer.code(2, 5)
    put_fixed(writer, END_OF_BLOCK)
    add("err_distance_far", RAW, writer.bytes(), DISTANCE_TOO_FAR,
        "distance 3 after 2 bytes")

    writer = BitWriter()
    write_stored_block(writer, b"0123456789abcd")
    write_dynamic_block(writer, zlib_tokens(text_like(3000, 42)), final=True)
    assert writer.count > 256 + 64
    add("err_trunc_header", RAW, writer.bytes()[:32], TRUNCATED,
        "stream ends inside a dynamic block header")

    text = text_like(30000, 43)
    stream = deflate_raw(text)
    add("err_trunc_data", RAW, stream[:16 * (len(stream) // 32)], TRUNCATED,
        "dynamic-block stream cut after half its words")

    writer = BitWriter()
    write_stored_block(writer, bytes(range(100)), final=True)
    add("err_trunc_stored", RAW, writer.bytes()[:48], TRUNCATED,
        "stored block of 100 bytes cut after 43")

    header = bytes([0x1F, 0x8B, 8, 0x08, 0, 0, 0, 0, 0, 3]) + b"name.."
    add("err_trunc_gzip", GZIP, header, TRUNCATED,
        "gzip FNAME without its terminating zero before the end")

    text = text_like(1000, 44)
    body = deflate_raw(text)
    add("err_wrapper_zlib", ZLIB, bytes([0x78, 0x9D]) + body, BAD_WRAPPER,
        "zlib header check bits wrong")
    flags = 0x20 | 0x80
    flags |= 31 - (0x78 * 256 + flags) % 31
    add("err_wrapper_zlib_dict", ZLIB, bytes([0x78, flags]) + bytes(4) + body,
        BAD_WRAPPER, "zlib header with FDICT set")
    stream = gzip_wrap(body, text)
    add("err_wrapper_gzip", GZIP, stream[:1] + b"\x8c" + stream[2:], BAD_WRAPPER,
        "gzip ID2 wrong")
    add("err_wrapper_gzip_flags", GZIP, stream[:3] + b"\x20" + stream[4:],
        BAD_WRAPPER, "gzip reserved flag bit 5 set")

    add("err_late", RAW, late_error_stream(2000, 100), BAD_SYMBOL,
        "2000 words of fixed-code data, symbol 286 in word 100")
    return cases


# gzip header fields that run past the end of the stream's last word. The bench queues a good
# stream right behind each of them, so the skip must stop at the stream's own end. That stream has
# no zero byte in its first word, so a search for the end of FNAME or FCOMMENT that runs on into
# it does not stop there.
def header_end_cases():
    rng = random.Random(71)
    cases = []

    text = text_like(300, 76)
    header = bytes([0x1F, 0x8B, 8, 0x08]) + struct.pack("<I", 0x5F3E2D1C) + bytes([2, 3])
    header += b"catalina-infl-notes.txt\0"
    stream = header + deflate_raw(text) + struct.pack("<II", zlib.crc32(text), len(text))
    assert 0 not in stream[:16]
    cases.append(Case("small_gzip_nonzero", GZIP, stream, text, OK,
                      "short gzip stream with MTIME, XFL and FNAME, no zero byte in its first word"))

    def add(name, stream, description):
        assert len(stream) % 16 == 0
        cases.append(Case(name, GZIP, stream, None, TRUNCATED, description))

    def start(flags):
        return bytes([0x1F, 0x8B, 8, flags, 1, 2, 3, 4, 0, 3])

    def filler(count):
        return bytes(rng.randint(1, 255) for _ in range(count))

    add("err_trunc_extra", start(0x04) + struct.pack("<H", 128) + filler(4),
        "gzip FEXTRA of 128 bytes, 4 of them in the one word")
    add("err_trunc_extra_words", start(0x04) + struct.pack("<H", 5000) + filler(36),
        "gzip FEXTRA of 5000 bytes, 36 of them in three words")
    add("err_trunc_extra_comment", bytes.fromhex("1f8b08149226f5e5b2fdcd649c290c89"),
        "gzip FEXTRA of 25805 bytes and FCOMMENT, one word")
    add("err_trunc_name", start(0x08) + filler(6),
        "gzip FNAME with no zero byte before the end of its one word")
    add("err_trunc_comment", start(0x10) + filler(6),
        "gzip FCOMMENT with no zero byte before the end of its one word")
    add("err_trunc_comment_words", start(0x10) + filler(38),
        "gzip FCOMMENT with no zero byte before the end of three words")
    return cases


# A match that reaches too far, followed by literals in the same block. Every literal/length code
# is 2 bits, so beats of three literals come out quickly and the beat behind the match is decoded
# while the one before it waits for credit. The lane takes three literals a beat here, so the match
# lies in slot 1 or 2 of its beat.
FAR_BEFORE = [7, 8, 10, 11]
FAR_EXCESS = [1, 20]


def far_match_cases():
    cases = []
    litlen = with_lengths([(b"ab", 2), ([END_OF_BLOCK, 257], 2)], 286)
    dist = [4] * 16
    for before in FAR_BEFORE:
        for excess in FAR_EXCESS:
            tokens = [literal_token(b"ab"[index % 2]) for index in range(before)]
            tokens.append(match_token(3, before + excess))
            tokens += [literal_token(b"ba"[index % 2]) for index in range(8)]
            writer = BitWriter()
            write_dynamic_block(writer, tokens, litlen, dist, final=True)
            cases.append(Case("err_far_%d_by_%d" % (before, excess), RAW, writer.bytes(), None,
                              DISTANCE_TOO_FAR,
                              "%d literals, a match whose distance is %d over the bytes before it, "
                              "8 literals (2-bit codes)" % (before, excess)))

    # Token 23 reaches one byte too far and shares its beat with the literal before it
    rng = random.Random(72)
    text = b"People have"
    tokens = [literal_token(byte) for byte in text]
    produced = len(text)
    for length in [18, 29, 33, 20, 37, 7, 37, 29, 35, 23, 23]:
        tokens.append(match_token(length, rng.randint(1, produced)))
        produced += length
    tokens.append(literal_token(60))
    produced += 1
    assert len(tokens) == 23 and produced == 303
    tokens += [match_token(246, 304), literal_token(59), match_token(54, 11)]
    tokens += [literal_token(byte) for byte in text]
    writer = BitWriter()
    write_dynamic_block(writer, tokens, final=True)
    cases.append(Case("err_far_zlib", ZLIB, zlib_wrap(writer.bytes(), b""), None,
                      DISTANCE_TOO_FAR, "match 246 at distance 304 after 303 bytes, as token 23"))
    return cases


# Streams whose input buffer holds exactly 256 words, the stream's last word among them, when a
# block header in the oldest of them is read. Junk words follow the final block up to the length.
# In full_first_* the first block starts at bit 0 of word 0, or right after a long gzip header,
# and the bench holds the lane until the port has taken every word. In full_last_* 40-token
# dynamic blocks fill the first 12 words, and the final block's header follows in word N - 256 of
# N words, or one word to either side.
FULL_PREFIX_WORDS = 12


def with_junk(rng, stream, words):
    assert len(stream) <= 16 * words
    return stream + bytes(rng.randrange(256) for _ in range(16 * words - len(stream)))


def full_buffer_cases():
    rng = random.Random(81)
    cases = []

    tokens = zlib_tokens(text_like(300, 74))[:30]
    writer = BitWriter()
    write_fixed_block(writer, tokens, final=True)
    for words in (255, 256, 257):
        cases.append(Case("full_first_%d" % words, RAW, with_junk(rng, writer.bytes(), words),
                          tokens_to_bytes(tokens), OK,
                          "fixed final block of 30 tokens at bit 0, junk to %d words" % words))
    writer = BitWriter()
    writer.bits(1, 1)
    writer.bits(3, 2)
    cases.append(Case("full_first_type", RAW, with_junk(rng, writer.bytes(), 256), None,
                      BAD_BLOCK_TYPE, "BTYPE 3 at bit 0, junk to 256 words"))

    tokens = zlib_tokens(text_like(40000, 75))
    plan = [
        ("dynamic", 256, "dynamic", OK),
        ("stored", 256, "stored", OK),
        ("fixed", 256, "empty fixed", OK),
        ("type", 256, "BTYPE 3", BAD_BLOCK_TYPE),
        ("before", 257, "dynamic", OK),
        ("after", 255, "dynamic", OK),
    ]
    for name, distance, kind, status in plan:
        writer = BitWriter()
        used = 0
        while writer.count < 128 * FULL_PREFIX_WORDS:
            write_dynamic_block(writer, tokens[used:used + 40])
            used += 40
        header_word = writer.count // 128
        data = tokens_to_bytes(tokens[:used])
        if kind == "dynamic":
            write_dynamic_block(writer, tokens[used:used + 200], final=True)
            data = tokens_to_bytes(tokens[:used + 200])
        elif kind == "stored":
            write_stored_block(writer, b"stored final block", final=True)
            data += b"stored final block"
        elif kind == "empty fixed":
            write_fixed_block(writer, [], final=True)
        else:
            writer.bits(1, 1)
            writer.bits(3, 2)
        words = header_word + distance
        cases.append(Case("full_last_%s" % name, RAW, with_junk(rng, writer.bytes(), words),
                          data if status == OK else None, status,
                          "40-token blocks, then a final %s block whose header lies in word "
                          "N - %d of N = %d" % (kind, distance, words)))

    # The gzip header's FNAME ends with the last byte of word 7, so the first block header lies in
    # word 8 of 264, and the lane reaches it while the wrapper's reads keep the buffer full
    tokens = zlib_tokens(text_like(300, 74))[:30]
    data = tokens_to_bytes(tokens)
    header = bytes([0x1F, 0x8B, 8, 0x08, 1, 2, 3, 4, 0, 3])
    header += bytes(rng.randint(1, 255) for _ in range(16 * 8 - 11)) + b"\0"
    writer = BitWriter()
    write_fixed_block(writer, tokens, final=True)
    stream = header + writer.bytes() + struct.pack("<II", zlib.crc32(data), len(data))
    cases.append(Case("full_first_gzip", GZIP, with_junk(rng, stream, 264), data, OK,
                      "gzip FNAME to the end of word 7, then a fixed final block of 30 tokens, "
                      "junk to 264 words"))
    return cases


# Small streams
def small_cases():
    cases = []
    text = b"hello, world\n"
    writer = BitWriter()
    write_stored_block(writer, text, final=True)
    cases.append(Case("small_stored", RAW, writer.bytes(), text, OK,
                      "one final stored block"))

    text = b"hello hello hello hello"
    body = deflate_raw(text, 6, zlib.Z_FIXED)
    cases.append(Case("small_fixed", ZLIB, zlib_wrap(body, text), text, OK,
                      "one fixed block"))

    text = text_like(160, 51)
    writer = BitWriter()
    write_dynamic_block(writer, zlib_tokens(text), final=True)
    cases.append(Case("small_dynamic", RAW, writer.bytes(), text, OK,
                      "one short dynamic block"))

    cases.append(Case("small_empty", ZLIB, zlib.compress(b""), b"", OK,
                      "no data: one fixed block with only its end code"))

    text = text_like(300, 52)
    cases.append(Case("small_gzip", GZIP, gzip_wrap(deflate_raw(text), text), text, OK,
                      "short gzip stream"))

    writer = BitWriter()
    write_stored_block(writer, b"hello world ")
    write_fixed_block(writer, [match_token(11, 12), literal_token(33)], final=True)
    text = b"hello world hello world!"
    cases.append(Case("small_crossblock", RAW, writer.bytes(), text, OK,
                      "fixed-block match into the previous stored block"))

    litlen = with_lengths([([256], 1)], 286)
    writer = BitWriter()
    writer.bits(0, 1)
    writer.bits(2, 2)
    write_dynamic_header(writer, litlen, [0] * 30)
    writer.bits(0, 1)
    write_fixed_block(writer, [literal_token(byte) for byte in b"ok"], final=True)
    cases.append(Case("small_single_end", RAW, writer.bytes(), b"ok", OK,
                      "dynamic block whose only code is symbol 256 (1 bit), then fixed"))

    # The match starts a round and its end code ends on the word's last bit, so the room left
    # after the match's distance code is exactly the 5 bits of that code and the 7 of the end code
    text = b"ab\xe0\xf1cdefghijk"
    writer = fixed_prefix(text)
    put_fixed(writer, 257)
    writer.code(3, 5)
    put_fixed(writer, END_OF_BLOCK)
    assert writer.count == 128
    text += text[-4:-1]
    cases.append(Case("small_end_match", RAW, writer.bytes(), text, OK,
                      "fixed block whose last match and end code end on the last bit"))
    return cases


# Checks and output
def check_case(case):
    tokens, status, blocks = decode_stream(case.stream, case.fmt)
    if status != case.status:
        raise AssertionError("%s: status %s, expected %s" % (
            case.name, STATUS_NAMES[status], STATUS_NAMES[case.status]))
    if case.data is not None:
        if tokens_to_bytes(tokens) != case.data:
            raise AssertionError("%s: tokens do not rebuild the data" % case.name)
        if zlib_inflate(case.stream, case.fmt) != case.data:
            raise AssertionError("%s: zlib output differs from the data" % case.name)
    return tokens, status, blocks


# Lane cycles of the measured blocks under policy d, which the bench holds the lanes to
BUDGET_CASES = ["workload0", "workload1", "workload2", "workload3", "virus0", "virus1", "virus2",
                "virus3", "power0", "power1", "power2", "power3", "long_flat", "round_far",
                "round_pair", "round_chain", "round_second"]


def write_cycles(directory, name):
    cycles = []
    for block, reader, expected in lane_model.measured_blocks(directory, name):
        result, _ = lane_model.simulate_block(block, reader, expected, "d")
        cycles.append(result.cycles())
    assert 0 < len(cycles) <= MEASURED_MAX, "%s: no measured block for the lane model" % name
    cycles += [0] * (MEASURED_MAX - len(cycles))
    with open(os.path.join(directory, name + ".cycles.hex"), "w") as handle:
        handle.write(values_text(cycles))


def all_cases():
    return (workload_cases() + virus_cases() + power_cases() + format_cases() + long_code_cases()
            + round_cases() + error_cases() + header_end_cases() + far_match_cases()
            + full_buffer_cases() + small_cases())


def write_all(directory):
    started = time.time()
    cases = all_cases()
    names = [case.name for case in cases]
    assert len(set(names)) == len(names)

    lines = [HEADER.replace("//", "#"),
             "# zlib %s; columns: name, format, status, words, tokens, description\n"
             % zlib.ZLIB_VERSION]
    written = set()
    for case in cases:
        tokens, status, blocks = check_case(case)
        info = write_case(directory, case.name, case.stream, case.fmt, tokens,
                          status, blocks)
        written.update(case.name + suffix
                       for suffix in (".words.hex", ".tokens.hex", ".info.hex"))
        fmt_name = {RAW: "raw", ZLIB: "zlib", GZIP: "gzip"}.get(case.fmt, "raw(3)")
        lines.append("%-26s %-6s %-17s %5d %6d  %s\n" % (
            case.name, fmt_name, STATUS_NAMES[status], info[0], info[1],
            case.description))
    with open(os.path.join(directory, "manifest.txt"), "w") as handle:
        handle.write("".join(lines))

    for name in BUDGET_CASES:
        write_cycles(directory, name)
        written.add(name + ".cycles.hex")

    for name in os.listdir(directory):
        if name.endswith(".hex") and name not in written:
            os.remove(os.path.join(directory, name))
    return cases, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases, seconds = write_all(args.out)
    size = sum(os.path.getsize(os.path.join(args.out, name))
               for name in os.listdir(args.out))
    print("%d cases, %.2f MB in %s, %.1f s" % (len(cases), size / 1e6, args.out, seconds))


if __name__ == "__main__":
    main()
