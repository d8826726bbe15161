Reference model
===============

The reference model describes the decoder in Python, from the catalina-infl
interface page. It decodes a stream bit-exactly into tokens, builds the
table images that the builder writes into a lane, writes the test cases in
``tests/cases`` and runs a cycle model of the lane's decode loop, which is
where the candidate placement policy was chosen. It needs Python 3.11 and
its standard library only (with ``zlib``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - contents
   * - ``model/inflate.py``
     - ``decode_stream``, the bit-exact decoder, with its error order
   * - ``model/tables.py``
     - ``build_tables`` and a decoder that reads nothing but the images
   * - ``model/encoder.py``
     - Deflate encoder that takes given code lengths and a token list
   * - ``model/placement.py``
     - link-length distribution and candidate offsets of the policies
   * - ``model/lane_model.py``
     - lane cycle model and the placement study
   * - ``model/selftest.py``
     - cross-checks against zlib and the case files
   * - ``tests/cases/generate.py``
     - writes every case file and ``manifest.txt``

Running it
----------

.. code-block:: sh

   python3 tests/cases/generate.py    # all cases, about 15 s
   python3 model/selftest.py          # about 30 s
   python3 model/lane_model.py        # the study below, about 21 s
   python3 model/lane_model.py --trace workload0 --policies c --rounds 40

The self-test regenerates the cases into a scratch folder under
``build/model`` and compares them byte for byte, decodes every case with the
plain decoder and through the table images, checks the info lines, checks
that zlib inflates every valid stream to the bytes the tokens rebuild, and
runs the lane model on every measured block. Any mismatch, or a check that
cannot run, makes it exit with status 1. The workload comes from zlib, so
the cases are tied to the zlib version named in ``manifest.txt``. Another
version fails the self-test rather than passing with different data.

Decoder and table images
------------------------

``decode_stream(data, fmt)`` returns the token list with its end token, the
status and one record per block (type, header and data start bits, end bit,
token range, and each token's bit span and literal/length code length).
Errors are taken in stream order, and the exact order within a header is in
the function's docstring. Where the interface page leaves the order open we
follow zlib, which checks the literal/length and distance codes only after
the last code length of the header.

The images follow the interface page (Table entries). Two things it leaves
open are fixed here. Every field that an entry type does not use is zero,
which includes the symbol field and bit 9 of an overflow slot for a code of
11 bits or more. The first canonical code of a length with no codes can be
2^15, and its register holds it modulo 2^15. The images are checked by
decoding every case through them alone and comparing with the plain
decoder.

Test cases
----------

The generator makes all of its data from seeds. Text-like data is sentences
of words from a fixed list of about 340 words drawn with weight 1/rank, with
some numbers. Binary-like data is 30-byte records of counters, small
integers and names from a short list. The workload was fixed before any
throughput was measured.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cases
     - contents
   * - ``workload0`` to ``3``
     - zlib level 6. Text-like for 0 and 2 (raw), binary-like for 1 (zlib) and
       3 (gzip), 3,077 to 3,833 words and 27,500 to 38,300 tokens each
   * - ``virus0`` to ``3``
     - one dynamic block of 32,000 literals with 2- to 5-bit codes, for the
       placement study
   * - ``power0`` to ``3``
     - the power virus, one dynamic block each of 36,288 down to 32,004
       literals with 8-bit codes, the bytes of each beat the complements of
       those before
   * - ``fmt_*``
     - stored (LEN 0, a block from mid-word), fixed, mixed, gzip with every
       header field, zlib with CINFO 2, format value 3
   * - ``long_*``, ``dist_*``
     - 270 near-equal symbols, codes of 11 to 15 bits, 281 long codes,
       distance codes up to 15 bits and distance 32768, match pairs with
       distance codes of 9 to 15 bits and split literal pairs, a single
       1-bit distance code, an empty distance code
   * - ``round_*``
     - one dynamic block of 300 repeated link groups whose cycles the lane
       model counts exactly (verification, Cycle checks), then a stored
       block
   * - ``err_*``
     - one stream per error status and cause, an invalid fixed code between
       literals and one where a match ends, and a 2,000-word stream with
       symbol 286 in word 100
   * - ``small_*``
     - streams of one to twelve words

Each case has three files, each opening with a comment line that names the
generator. ``NAME.words.hex`` holds one 33-digit line per fetch word, bit 128
being ``fetch_last``. ``NAME.tokens.hex`` holds the expected tokens,
end token included, and ``NAME.info.hex`` holds 32 values. The workload,
the two virus sets, ``long_flat`` and the ``round_*`` cases also get
``NAME.cycles.hex``, with the lane model's cycles under (d) for each
measured block in the order of info lines 6 to 21, and zero for the rest of
the eight. The testbench holds the lane to these counts in every case that
it runs, which leaves out ``virus0`` to ``3``, and to the exact count in the
``round_*`` cases.

.. list-table:: Info lines
   :header-rows: 1
   :widths: 12 88

   * - line
     - value
   * - 0 to 3
     - word count, token count, format, end status
   * - 4
     - blocks whose 3-bit header was read, the failing one included
   * - 5
     - number (at most 8) of dynamic blocks with over 500 tokens that end
       with their end code
   * - 6 to 21
     - first and last token index of each of those blocks
   * - 22, 23
     - the first word ``w`` such that the first token of a Huffman block
       that starts at or after bit 128 ``w`` - 48, and is not the block's
       first token, has a code of 8 bits or less, with ``w`` at least 21
       words past the block's first word so that the builder has taken its
       header, and that token's index (FFFFFFFF if none)
   * - 24, 25
     - the same for a code of 11 bits or more
   * - 26 to 31
     - zero

The lane starts a token only once the 48 bits from its start are in its
word FIFO, so with the words before ``w`` sent it stops at or before that
token, and with a code of 11 bits or more it stops exactly there, because
such a code always starts a round of its own. Stored bytes never qualify.

Lane cycle model
----------------

The model decodes each measured block from its data start through the table
images, as the lane does, and counts cycles. A link is what one
literal/length entry decodes: a pair, a literal, the end code, or a match
together with its distance code and extra bits. Each round reads one
literal/length copy per candidate, at candidate positions in the 64-bit
window from the round's base, and the chain builder joins links whose end
is another candidate. A distance entry is read one cycle after the literal/length
entry, by two copies, so a round holds at most two matches. Throughput is
tokens per cycle from the beat of a block's first token to the beat of its
last, inclusive, with tables loaded, credits returned at once and input
always ahead. The model's tokens are checked against the decoder on every
block. Stored blocks and waits for input are described under the chosen
policy but are not part of the study.

We compared four placement policies.

(a) A round issues every cycle. Candidate 0 sits at the registered exact
position and the others at the sum of the last two resolved chain lengths
and the most likely link boundaries two to six links ahead. A chain without
a match can be resolved two cycles after its address cycle and one with a
match three cycles after. No chain at the position is a miss.

(b) A round starts at the exact position, with the addresses formed in the
cycle that resolves the previous round. A round takes two cycles, or three
with a match. Candidates sit at the five most likely lengths of one link or
of two links, and a round carries one beat.

(c) As (b), but a round may carry up to 8 tokens in two beats, since a
two-cycle round has two output cycles, and the candidates are placed to
give the longest expected chain.

(d) As (c), but with one beat a round, and the offsets taken from long-code
register 16, which the builder fills by the cheap rule of the interface
page (Table entries) while it writes the images.

The bound row keeps the rounds of (c) but puts the candidates at the true
next link starts. No placement can beat it under this round timing.

.. list-table:: Tokens per cycle
   :header-rows: 1
   :widths: 18 28 10 10 10 10 10

   * - data class
     - cases
     - (a)
     - (b)
     - (c)
     - (d)
     - bound
   * - text-like
     - ``workload0``, ``workload2``
     - 0.265
     - 0.476
     - 0.480
     - 0.443
     - 0.826
   * - binary-like
     - ``workload1``, ``workload3``
     - 0.313
     - 0.676
     - 0.681
     - 0.620
     - 1.602
   * - short-code virus
     - ``virus0`` to ``3``
     - 0.666
     - 1.880
     - 2.367
     - 1.666
     - 3.990
   * - flat codes
     - ``long_flat``
     - 0.328
     - 1.340
     - 1.940
     - 1.521
     - 2.659
   * - long codes
     - ``long_litlen``, ``long_list``, ``long_dist``
     - 0.308
     - 0.396
     - 0.404
     - 0.393
     - 0.436

The lowest workload block under (c) is in ``workload2`` at 0.471, and the
lowest lane is ``workload2`` at 0.474. Under (d) the lowest block reads
0.434. All figures are model estimates.

The study above was made at the planned six candidates. The lane is built
with four (see the specification, Candidate count), and the same study at
four gives the figures below (``python3 model/lane_model.py`` with
``CANDIDATES = 4`` in ``model/placement.py``, which is the committed value).

.. list-table:: Tokens per cycle at four candidates against six
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - data class
     - (d) at 4
     - (d) at 6
     - bound at 4
     - bound at 6
   * - text-like
     - 0.441
     - 0.443
     - 0.817
     - 0.826
   * - binary-like
     - 0.590
     - 0.620
     - 1.320
     - 1.602
   * - short-code virus
     - 1.003
     - 1.666
     - 2.993
     - 3.990
   * - flat codes
     - 1.232
     - 1.521
     - 1.837
     - 2.659
   * - long codes
     - 0.383
     - 0.393
     - 0.425
     - 0.436

On the workload the lowest block under (d) reads 0.433 at four candidates
against 0.434 at six, because text-like chains end at the first match
whatever the count. Short codes lose most, since a beat then holds three
tokens.

Chosen policy
-------------

Policy (c) is the best or equal best in every class, and it never misses,
because every round starts at the exact position. Policy (a) misses 2.8
times per hit on text, since it must guess the sum of two chains it has
not yet seen. The lane implements (d), which keeps the exact rounds of (c)
with two changes. A round carries one beat, because a second output beat
per round did not fit the lane's output stage in time. The offsets come
from a rule that the builder can apply with two small histograms while it
writes the images, where the greedy search of (c) costs about 10,000
multiply-adds per block. Against (c), (d) gives up 8% on text-like data,
9% on binary-like data and 30% on the short-code virus.

The cycle table below is that of (c). The lane differs from it in a few
places that the model's round simulation showed to cost nothing on the
workload (0.475 to 0.478 on text). It has no ``R+1`` beat, so a chain
stops at one beat of ``SLOTS`` tokens, the first distance copy reads only
at candidate 0 or its successor, and after the first match the chain takes
at most one more link. A literal/length code of 11 bits or more takes 2 extra cycles
instead of 3, and a distance code over 8 bits also takes 2 extra cycles,
because the comparison beside the distance read did not fit the cycle. A
stored block is sent at 4 bytes every 2 cycles. When a pair would overfill
the beat, the lane takes its first literal and starts the next round at the
second, where the model ends the round before the pair. The model does not
count these long-code, stored-block and split-pair cycles of the lane.
The split pair matters at four candidates, where a beat has three slots. On
the short-code virus the lane then needs 23,973 cycles for ``virus0``
against the model's 31,917 (1.33 tokens per cycle rather than 1.00), and a
copy of the model that splits the pair gives the lane's count exactly. At
six candidates the difference is 0.2%.

A round has an address cycle ``A`` and a resolve cycle ``R``, and ``R`` of
one round is ``A`` of the next.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - action
   * - ``A``
     - The resolver sets the exact position ``P``. The ``CANDIDATES``
       addresses are the 8 window bits at ``P`` and at ``P`` plus the first
       ``CANDIDATES`` - 1 of the block's five offsets, and they are
       registered into the literal/length copies.
   * - ``A+1``
     - Each entry is decoded. The chain is built from candidate 0, and the
       two distance addresses are chosen and registered.
   * - ``A+2``
     - Used only when the chain reaches a match. The distance entries are
       decoded and the chain continues past each match whose distance code
       was read.
   * - ``R``
     - ``A+2`` without a match, ``A+3`` with one. ``P`` moves to the chain's
       end, and tokens 1 to 4 go to the output register.
   * - ``R+1``
     - Tokens 5 to 8, if any, go to the output register.

The chain starts with the link at ``P`` and takes the next link while that
link starts at a candidate. It stops before a link that would make more
than 8 tokens, before a link with a bit past ``P + 63`` (code, extra bits,
distance code and the 8-, 10- or 15-bit index alike), before a match whose
distance code is not read, before a code of 11 bits or more, after
``CANDIDATES`` links and after the end code. A pair counts as two tokens,
and a pair may be split across the two beats.

Copy 0 reads the distance code of the first match reached from ``P``
through literal and pair links. Copy 1 is chosen in the same cycle. From
where that distance code would end with the likely total, it follows
candidates through literal and pair links to the first match and reads its
distance code. The likely total is the total field of distance entry 0 (the
symbol whose code is all zeros), which the lane keeps as the entry is
filled. If that walk finds no match, copy 1 reads the lowest candidate above
the first distance code whose entry is a match with a code of 10 bits or
less. A chain never waits for a third distance read.

A literal/length code of 11 bits or more at ``P`` takes three more cycles in
the long-code unit (compare with the registers, read the list entry,
decode), then the distance read if it is a match. Such a round carries that
one link only, so ``R`` is ``A+5`` or ``A+6``. A distance code of 9 to 15
bits costs nothing extra. Its comparison with registers 8 to 14 needs only
the window and the registers, so it runs beside the distance read.

A stored block is sent from the ``START`` offset as literal tokens, four per
beat and one beat per cycle, as long as the beat's bytes are in the word
FIFO or the stream's last word has arrived.

The lane forms a round's addresses only when the 48 bits from ``P`` are in
its word FIFO or the stream's last word is there, and a link with a bit
beyond the words present ends the chain like the window edge. The first
round of a block waits for the word holding the ``START`` offset in the same
way. From a word leaving the input buffer, a first token takes 7 cycles as
a literal and 8 as a match, and 3 more with a code of 11 bits or more.

Offsets
~~~~~~~

Under (d) the offsets are those of register 16, computed by the builder
from the literal/length and distance images as the interface page gives.
A length symbol's link is taken to run on through distance entry 0, the
shortest distance code. For the first block of ``workload0`` this gives
17, 34, 18, 51 and 35, and for ``virus0`` 5, 10, 4, 15 and 9.

The offsets of (c) are chosen greedily. The link-length distribution
``p(t)`` is summed exactly in units of 2^-30 and truncated to units of
2^-16. Each entry of type 0 or 1 adds 2^-8 at its total length, each
overflow slot with a total adds 2^-10 at 8 plus its field, and each code of
11 bits or more adds 2^-L at L plus its extra bits. For a length symbol the
weight is spread over the distance codes, 2^-Ld at the total plus Ld plus
the distance extra bits. Then five offsets are chosen one at a time from 1
to 56. For a set ``S`` the reach of candidate 0 is 2^16, and the reach of
each ``s`` in ``S``, in increasing order, is the sum over the smaller
members ``u`` (and 0) of reach(u) x p(s - u), shifted right by 16. The
score of ``S`` is the sum of the reaches. Each step adds the offset with
the highest score, the smallest one on a tie.

Shortfall against 2.0
---------------------

The goal of 2.0 tokens per cycle is not met on the workload, and it stays
open with 0.474 for the lowest lane under (c) and 0.434 under (d) at six
candidates, and 0.433 under (d) at the four that the lane has. Placement
alone cannot close it, since even the bound reaches only 0.83 on text-like
and 1.60 on binary-like data.

On text-like data 78% of the tokens are matches, so 86% of the rounds wait
for a distance read and take three cycles. Chains average 1.4 tokens,
ending for lack of a candidate at the next link (67% of rounds) or for
lack of a distance copy (32%). With perfect placement the two distance
copies still end 79% of the rounds.

On binary-like data 34% of the tokens are matches and 61% of the rounds take
three cycles. Link lengths are spread from 5 to about 30 bits, so the chain
reaches a second link in 69% of the rounds but a third in only 10%, and
chains average 1.8 tokens.

The short-code virus reaches 2.37 with two-cycle rounds of 4.7 tokens. Flat
codes reach 1.94. The offsets fall on multiples of 8, so a 9-bit code ends
the chain, and 21% of the rounds wait for a distance read. Long codes reach
0.40, because half the rounds start with a code of 11 bits or more, which
takes five cycles and carries one token.
