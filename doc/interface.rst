catalina-infl interface
=======================

catalina-infl takes compressed Deflate streams from the fetch unit and
returns literal and match tokens to four copy engines. This page gives
everything that can be seen at the block's ports, and the configuration
state behind them, in enough detail to verify the block from. The lane
partition's ports are given too, because the lane is hardened on its own
and the top drives it over fixed buses.

The design parameter ``CANDIDATES`` (4, accepted 4 to 8) sets the number
of token slots per beat, ``SLOTS = min(CANDIDATES - 1, 4)``. At 4 a beat
carries up to three tokens, and slot 3 (bits 127:96) is always zero.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``fabric_clk``
     - in
     -
     - fetch interface clock, 800 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - async
     - fabric domain reset, active low
   * - ``fetch_valid``
     - in
     - fabric
     - a word is offered
   * - ``fetch_ready``
     - out
     - fabric
     - the block takes the word at this edge when ``fetch_valid`` is high
   * - ``fetch_data[127:0]``
     - in
     - fabric
     - data or configuration word
   * - ``fetch_stream[1:0]``
     - in
     - fabric
     - stream ID, which is also the lane number
   * - ``fetch_config``
     - in
     - fabric
     - the word is a configuration word
   * - ``fetch_last``
     - in
     - fabric
     - the data word is the last word of its stream
   * - ``tokN_valid``
     - out
     - core
     - a token beat for copy engine N (N = 0 to 3)
   * - ``tokN_count[2:0]``
     - out
     - core
     - number of tokens in the beat, 1 to ``SLOTS``
   * - ``tokN_data[127:0]``
     - out
     - core
     - tokens, token 0 in bits 31:0, token 1 in bits 63:32 and so on
   * - ``tokN_credit``
     - in
     - core
     - returns one beat credit to lane N, one per cycle at most
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     -
     - scan test mode
   * - ``scan_in[19:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[19:0]``
     - out
     -
     - scan chain outputs

A transfer on the fetch port happens at a rising ``fabric_clk`` edge where
``fetch_valid`` and ``fetch_ready`` are both high. ``fetch_ready`` does not
depend on ``fetch_valid`` combinationally. The fetch unit must hold a word
stable until it is taken. Once it has risen after the resets,
``fetch_ready`` is low only while the fetch register holds a word and the
crossing FIFO is full.

Scan chains 0 to 15 belong to the lanes (chains 4N to 4N+3 run through
lane N), chains 16 to 18 are the top's core-domain chains and chain 19 is
the top's fabric-domain chain. In function mode ``scan_en`` and
``scan_mode`` are held low and ``scan_out`` carries no meaning.

Fetch words
-----------

A data word (``fetch_config`` low) carries 16 bytes of the stream named by
``fetch_stream``. Byte k of the word is in bits 8k+7:8k and comes before
byte k+1 in the stream, so stream bit b lies in word b / 128 at bit
b mod 128, which is Deflate's least-significant-bit-first order. The word
with ``fetch_last`` high ends the stream. Bytes after the end of the
compressed data in that word are padding and are ignored, so the fetch unit
needs no byte count.

A configuration word (``fetch_config`` high) sets the stream's registers.
``fetch_last`` is ignored on a configuration word.

.. list-table:: Configuration word
   :header-rows: 1
   :widths: 15 15 15 55

   * - bits
     - field
     - reset value
     - meaning
   * - 0
     - ``enable``
     - 0
     - 1 decodes the stream. A disabled stream's data words are discarded
       through its last word and produce no tokens.
   * - 2:1
     - ``format``
     - 0
     - 0 raw Deflate, 1 zlib, 2 gzip. Value 3 is taken as raw Deflate.
   * - 7:3
     - reserved
     - 0
     - written as zero, ignored
   * - 11:8
     - ``credit_limit``
     - 0
     - beats that copy engine N can hold, 0 to 15. With 0 the lane sends
       nothing, so the stream never ends and its later words eventually
       hold the fetch port. The fetch unit must give an enabled stream a
       limit of 1 or more.
   * - 127:12
     - reserved
     - 0
     - written as zero, ignored

Every configuration word writes all three fields. The values take effect
in stream order, never on arrival. A configuration word applies to the
next stream on its ID that has received no data word when the word
arrives: if the current stream on that ID has not yet received a data word,
the word applies to it, and otherwise to the stream after it. Settings
then stay in force for every later stream until another configuration word
takes effect. Several configuration words for the same stream merge, and
the last one wins.

Example. Stream A on ID 2 is zlib, 40 words ending with ``fetch_last``. A
configuration word for raw format and a credit limit of 4 follows on ID 2,
and then stream B. A is still decoded as zlib with its old credit limit,
even if B's configuration arrives while A's words wait in the input buffer,
and B is decoded as raw Deflate with a credit limit of 4.

A configuration word waits at the head of the crossing FIFO (and
``fetch_ready`` may fall) only while the same ID holds an earlier
configuration for a different, later stream that has not taken effect yet.
It takes effect when the decoding of the stream before its target ends, so
the wait never depends on words behind it. That decoding ends when its end
token has left, which waits for credit like any beat.

Stream decoding
---------------

A stream is decoded in this order:

1. The wrapper header, when ``format`` is zlib or gzip (below).
2. Deflate blocks (RFC 1951, section 3.2), each with its 3-bit header, up
   to the block with BFINAL set.
3. The trailer. After the final block, every remaining word of the stream
   through its ``fetch_last`` word is discarded. The zlib Adler-32 and the
   gzip CRC-32 and ISIZE are not checked.

Then the stream's end token is sent, and the next data word on the ID
starts the next stream.

The zlib header is accepted when CM is 8, CINFO is at most 7, FDICT is 0
and CMF x 256 + FLG is a multiple of 31. The gzip header is accepted when
ID1 is 0x1f, ID2 is 0x8b, CM is 8 and the reserved FLG bits 7:5 are zero.
Its MTIME, XFL and OS fields are skipped, and so are FEXTRA (XLEN bytes),
FNAME and FCOMMENT (zero-terminated) and FHCRC (two bytes), when their
flags are set. Header fields of any length are skipped, and the words that
the skip passes are freed from the input buffer as it goes. A header that
is still arriving holds no shared resource while it waits.

Huffman codes follow RFC 1951 and zlib's ``inflate``. Length symbol 284
with extra bits 31 is a match of length 258, as in zlib's ``inflate``. A
literal/length code must be complete, except that a code with a single
symbol of length 1 is accepted. A distance code may have no symbols at all
(every length zero, for a block of literals only) or a single symbol of
length 1. The unused codewords of such an incomplete code are invalid, and
only their use is an error. The code-length code must be complete. HLIT
above 286 and HDIST above 30 are errors, as are a repeat code 16 with no
previous length, a repeat past HLIT + HDIST lengths and a literal/length
code without symbol 256. In a fixed-code block, literal/length symbols 286
and 287 and distance symbols 30 and 31 are invalid.

Bits past the end of a stream's last word read as zero. A header field,
code or extra-bits field that ends past the end of the last word ends the
stream with status ``TRUNCATED``. An invalid codeword gives ``BAD_SYMBOL``
even when part of it lies past the end. A stored block whose bytes run past
the end sends the bytes that lie in the last word, then ends with
``TRUNCATED``. Where a rule is broken and a field also ends past the end,
the status is that of the first field, in stream order, that breaks a rule
or ends past the end. A rule on a value with extra bits (a repeat run, a
match distance) is judged at those bits. An extra-bits field that ends past
the end gives ``TRUNCATED``, even where the run or distance that it
completes breaks a rule. A repeat code 16 with no previous length breaks its
rule at the code itself.

Tokens
------

Each token is 32 bits. Bits that the table leaves out are zero.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - kind (31:30)
     - name
     - fields
   * - 0
     - literal
     - byte in bits 7:0
   * - 1
     - match
     - length 3 to 258 in bits 24:16, distance 1 to 32768 in bits 15:0
   * - 2
     - end of stream
     - status in bits 3:0
   * - 3
     - (not used)
     -

Tokens leave in stream order. A beat carries 1 to ``SLOTS`` tokens in its
low slots, and the unused slots are zero. While ``tokN_valid`` is low,
``tokN_count`` and ``tokN_data`` are zero. The end-of-stream token always
travels alone in a beat (``tokN_count`` = 1). Every stream that is decoded,
whatever its outcome, ends with exactly one end-of-stream token. A disabled
stream produces none. Stored-block bytes come out as literal tokens.

.. list-table:: End-of-stream status
   :header-rows: 1
   :widths: 10 25 65

   * - code
     - name
     - cause
   * - 0
     - ``OK``
     - the final block was decoded
   * - 1
     - ``BAD_BLOCK_TYPE``
     - BTYPE is 3
   * - 2
     - ``STORED_LENGTH``
     - a stored block's LEN is not the complement of NLEN
   * - 3
     - ``BAD_CODE_LENGTHS``
     - a dynamic header breaks a rule under Stream decoding
   * - 4
     - ``BAD_SYMBOL``
     - an invalid literal/length or distance codeword
   * - 5
     - ``DISTANCE_TOO_FAR``
     - a match reaches before the first byte of the stream
   * - 6
     - ``TRUNCATED``
     - the stream's data ended inside the wrapper header or the Deflate
       data
   * - 7
     - ``BAD_WRAPPER``
     - the zlib or gzip header is not accepted
   * - 8
     - ``FABRIC_RESET``
     - a fabric reset cut the stream

After an error, the stream's end token carries the status, no token of the
erroring code or of anything after it is sent, and the rest of the stream
through its ``fetch_last`` word is discarded as it arrives. Other streams
are not held up by this.

Credits
-------

Each lane counts its outstanding beats. It sends a beat only while the
count is below the stream's credit limit, adds one per beat sent and takes
one off per ``tokN_credit`` pulse. A pulse with no beat outstanding is
ignored. The credit limit is taken from the configuration at the start of
each stream and may differ between streams, since the count carries over.
A beat is sent in the cycle after the lane's output register is loaded
only when credit allows, and ``tokN_valid`` stays low otherwise.

The copy engines must be reset by ``core_rst_n`` with the block: on core
reset an engine drops the beats it holds and returns no credit for them.
``tokN_credit`` is ignored while the core domain is in reset, and the
count restarts at zero.

Resets
------

Each reset may be asserted alone, at any time, asynchronously. Both
resets are synchronized into both domains. While either is in effect, the
fetch register, both sides of the crossing FIFO and their synchronizers
are cleared, and ``fetch_ready`` is low. The FIFO is released only after
both domains have seen both resets end.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``fabric_rst_n``
     - ``fetch_ready`` falls with ``fabric_rst_n`` through a gate on the
       port, so no word is taken at the first edge of the reset. Words in
       the crossing FIFO are lost. In the core domain every stream that is
       open (one being decoded, or with words in its input buffer, or one
       that has received some of its words) is ended: its decoding stops,
       the tokens it still sends before its ``FABRIC_RESET`` token are its
       next tokens in order, and how many is free while a block runs, its
       input buffer is emptied and it gets one end token with status
       ``FABRIC_RESET``. Configuration registers, including configuration
       that has not taken effect yet, are kept. The next data word on each
       ID starts a new stream.
   * - ``core_rst_n``
     - Before the core domain enters reset, the fabric domain drops
       ``fetch_ready`` from a register and acknowledges, so no word is taken
       once the reset has begun to act. The internal core reset is
       asserted when that acknowledgement returns or, while the fabric reset
       is asserted, by the 4th core edge after that one fell. Everything in the core domain returns to
       its reset value: configuration, input buffers, streams, lanes and
       credit counts. Token outputs are low from the first core edge of the
       internal reset until it ends. Words taken
       before the reset are lost, and the fetch unit restarts every stream.

Bounds of the handshakes above: ``fetch_ready`` falls within 3
``fabric_clk`` edges after ``core_rst_n`` falls, and token beats may still
leave for up to 12 ``core_clk`` edges after it, until the internal reset
acts. A fabric reset loses at most the words in the fetch register and the
8-entry FIFO. A stream that has already sent its end token and is still
discarding its words gets no second token. A disabled stream gets no
token, also when a fabric reset cuts it. Where a fabric reset cuts a stream
whose only words were still in the crossing FIFO, the outcome is free: no
token or one ``FABRIC_RESET`` token.

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles and 8
``fabric_clk`` cycles, and ``fabric_rst_n`` for at least 8 ``fabric_clk``
cycles and 16 ``core_clk`` cycles. Both clocks must run during either
reset. After the last reset ends, ``fetch_ready`` rises within 16
``core_clk`` cycles, and a word offered at the first edge where it is high
is taken.

Latency
-------

With tables loaded and no other stream contending, a word leaves the input
buffer onto the lane's data link in the core cycle after it has been
written into the buffer, when the lane is waiting for it. The first token
that needs that word then appears at ``tokN_valid`` at most 12 core cycles
after the word leaves the buffer: 8 for a short first code, 2 more when its
literal/length code is 11 bits or more, and 2 more when its beat holds a
match whose distance code is over 8 bits.

A lane starts decoding at a bit position only once the 48 bits from it
are in its word FIFO, or the stream's last word is, because no token is
longer than 48 bits. A lane that has run out of input therefore waits at
the first position within 48 bits of the end of its words.

Seen from the ports, the fetch handshake edge of a word is followed by
the first core edge after it, then 2 core edges of pointer
synchronization, then the FIFO read, the buffer write and the buffer read,
so the word leaves the buffer at the 4th or 5th core edge after the first
core edge that follows its handshake, depending on the phase of the two
clocks. Latency is measured from the 4th, which can only overstate it, to
the first token beat that follows, with the lane waiting for the word.

Lane partition ports
--------------------

The lane is one hardened partition, placed four times. It sees no fabric
clock and no raw reset.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronized core reset, active low, taken as synchronous
   * - ``lane_id[1:0]``
     - in
     - the lane's number, tied by the top
   * - ``link_in_valid``, ``link_in_lane[1:0]``, ``link_in_ctrl``,
       ``link_in_last``, ``link_in_data[127:0]``
     - in
     - data link from the west
   * - ``link_out_*``
     - out
     - the same five signals, buffered through to the east edge
   * - ``fill_in_valid``, ``fill_in_lane[1:0]``, ``fill_in_table[1:0]``,
       ``fill_in_addr[7:0]``, ``fill_in_data[63:0]``
     - in
     - fill bus from the west
   * - ``fill_out_*``
     - out
     - the same five signals, buffered through to the east edge
   * - ``stat_retire``
     - out
     - pulse: the lane has passed every bit of its oldest word
   * - ``stat_done``
     - out
     - pulse: the current command has finished
   * - ``stat_error[3:0]``
     - out
     - with ``stat_done``: 0, or the status of a decode error
   * - ``stat_offset[6:0]``
     - out
     - with ``stat_done`` after a block: the bit offset of the next bit in
       the oldest unretired word
   * - ``tok_valid``, ``tok_count[2:0]``, ``tok_data[127:0]``
     - out
     - token beat to the copy engine
   * - ``tok_credit``
     - in
     - credit return from the copy engine
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

``link_out_*`` and ``fill_out_*`` are the ``link_in_*`` and ``fill_in_*``
signals passed through buffers with no register, so a beat reaches all four
lanes in the cycle it is launched. Each lane registers only the beats whose
``*_lane`` equals its ``lane_id``.

Data link beats
~~~~~~~~~~~~~~~

A beat with ``link_in_ctrl`` low is a data word of the lane's stream, with
``link_in_last`` set on the stream's last word. The lane keeps a word FIFO
of 4 entries. The top sends a data word only when the lane has room, by
counting words sent against ``stat_retire`` pulses. A lane that is not
running a block drops data words.

A beat with ``link_in_ctrl`` high is a command in ``link_in_data``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - command (2:0)
     - fields and action
   * - 1 ``START``
     - bits 9:3 bit offset in the first word, bit 10 stored block, bit 11
       first block of the stream, bits 27:12 stored LEN. The lane empties
       its word FIFO and decodes one block from the offset in the next data
       word it receives. A Huffman block ends after symbol 256, a stored
       block after LEN literals. At the end the lane drops its remaining
       words and raises ``stat_done`` with ``stat_error`` 0 and
       ``stat_offset``. On a decode error it raises ``stat_done`` with the
       status instead and sends no token of the failing code.
   * - 2 ``FINISH``
     - bits 6:3 status. The lane stops any block it is running, drops its
       words, sends every token it has already decoded, then one
       end-of-stream token with the status, and raises ``stat_done``.
   * - 3 ``CREDIT``
     - bits 6:3 credit limit. Takes effect at once.

The top sends ``START`` and ``FINISH`` only when the lane has raised
``stat_done`` for the command before, with one exception: after a fabric
reset the top sends ``FINISH`` while a block runs. The lane then raises
``stat_done`` after the end token, and a block's ``stat_done`` raised
before it is ignored. The lane counts the bytes of its
stream (up to 32768) to check distances, and bit 11 of ``START`` clears the
count.

Fill bus beats
~~~~~~~~~~~~~~

Every copy of the addressed table in the addressed lane writes the beat at
once. The builder writes all 256 literal/length entries, all 256 distance
entries and the long-code registers before it starts a Huffman block, and
never while the lane runs a block.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``fill_in_table``
     - target
   * - 0
     - literal/length table, 64-bit entry at ``fill_in_addr``
   * - 1
     - distance table, 32-bit entry at ``fill_in_addr`` (bits 31:0)
   * - 2
     - long-code registers at ``fill_in_addr`` (below)

Table entries
~~~~~~~~~~~~~

A literal/length entry is read at the stream's next 8 bits, taken in
stream order as an index (the first bit is index bit 0). Code lengths are
Huffman code bits, and a total length adds the length extra bits, so that
the lane needs no adder after the table.

.. list-table:: Literal/length entry, by type (bits 1:0)
   :header-rows: 1
   :widths: 20 80

   * - type
     - fields
   * - 0 single
     - bits 10:2 symbol (0 to 285), bits 14:11 code length (1 to 8), bits
       18:15 total length (1 to 13)
   * - 1 pair
     - two literals whose codes fit in the 8 bits: bits 9:2 first literal,
       bits 17:10 second literal, bits 20:18 first code length (1 to 7),
       bits 24:21 total length of both (2 to 8)
   * - 2 overflow
     - the code is longer than 8 bits. Four 13-bit slots at bits
       2+13s+12:2+13s (s = 0 to 3) are chosen by index bits 9:8 (the 9th
       and 10th bits, s = bit 8 + 2 x bit 9). Slot bits 8:0 symbol, or 511
       for an invalid codeword, bit 9 code length is 10 (else 9), bits 12:10
       total length minus 8 (1 to 7), or 0 for a code of 11 bits or more,
       which the long-code unit resolves
   * - 3 invalid
     - the index starts an invalid codeword

Bits 63:55 of entry k hold position k of the long-code symbol list, and
bits 54:46 of entry 8k hold position 256 + k (k below 32). The list holds
the symbols of all codes of 11 bits or more in canonical order. An entry
whose index bits 2:0 are zero starts with three zero code bits, which is
the first eighth of the code space. When the list is longer than 256, at
most 29 other codes remain and those of 8 bits or less cover more than
that eighth, so such an entry is always of type 0 or 1 and its bits 54:46
are free.

.. list-table:: Distance entry, by type (bits 1:0)
   :header-rows: 1
   :widths: 20 80

   * - type
     - fields
   * - 0 single
     - bits 6:2 symbol (0 to 29), bits 10:7 code length (1 to 8), bits
       15:11 total length with extra bits (1 to 21), bits 30:16 base
       distance (1 to 24577)
   * - 2 long
     - the code is longer than 8 bits, resolved by the long-code registers
   * - 3 invalid
     - the index starts an invalid codeword

.. list-table:: Long-code registers (``fill_in_table`` = 2)
   :header-rows: 1
   :widths: 20 80

   * - address
     - fields
   * - 0 to 4
     - literal/length code length L = 11 to 15: bits 14:0 first canonical
       code of length L, bits 23:15 number of codes of length L, bits 32:24
       position of the first of them in the long-code symbol list
   * - 8 to 14
     - distance code length L = 9 to 15: bits 14:0 first canonical code,
       bits 19:15 number of codes, bits 24:20 position in the distance
       symbol list
   * - 16
     - candidate offsets: bits 6k+5:6k hold the offset of candidate k+1
       (k = 0 to 4), 1 to 56, or 0 to leave the candidate out
   * - 32 to 61
     - distance symbol list, position 0 to 29: bits 4:0 symbol

The builder derives the candidate offsets from the images it has just
written, as an estimate of where the next tokens start. Let D be the total
length of distance entry 0 when that entry is of type 0, and 0 otherwise.
For each total t, h(t) counts the type-1 entries of total t, the type-0
entries of a literal or symbol 256 with total t, and the type-0 entries of
a length symbol with total t - D. T1 is the t with the largest h(t), and T2
the next, both among t with h(t) above zero and the smaller t first on a
tie. The offsets are the first five distinct values of 56 or less in the
list T1, 2 T1, T2, 3 T1, T1 + T2, 2 T2, in that order, with the terms that
use a missing T2 left out, and zero for any offset the list does not
fill. Images without entries of type 0 or 1 get five zeros.

The registers of a fixed-code block are computed over the symbols that
can appear, 0 to 285 and 0 to 29, so they count no code for symbols 286,
287, 30 and 31. A length with no codes still gets its first code, which
is never compared because its count is zero, and a first code of 2^15 is
stored as 0.

Canonical codes are read most-significant bit first from the stream, as
RFC 1951 packs them. A code c of length L is valid when c minus the first
code of length L is below the count of length L.

Requests that meet
------------------

Some requests can meet on one resource of the block, either in the same
cycle or with one arriving while the other is still in progress. The table
gives the outcome of each, or says where it is free. The run column names
the bench runs that drive the case and check its outcome at the ports. In
the last three rows the order shows at the ports only as latency, so there
the runs check that every word and beat still arrives intact.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - requests
     - outcome
     - run
   * - a table fill and a block on the same lane
     - They never meet. The builder writes a lane's tables only while the
       lane runs no block, after its last ``stat_done`` and before the next
       ``START``. The last beat of the block before may still wait for
       credit while the fill runs, or when the next block starts, and it
       leaves unchanged ahead of the next block's tokens. Fills for the
       other lanes pass a running block, since a lane registers only its
       own fill beats.
     - ``collisions``, ``fill_overlap``
   * - a configuration word and data words on its ID
     - The word takes effect in stream order, as under Fetch words, also
       when it is taken in the cycle in which the stream before its target
       ends. It goes to the next stream that has received no data word when
       the word is taken.
     - ``config_order``, ``collisions``
   * - headers of several streams waiting for the builder
     - The builder builds one header at a time and holds one more in a
       request register. The register takes a stream as soon as its header
       is admitted while the register is empty. Streams still waiting when
       it empties are taken in turn, starting with the stream after the one
       it took last. A header that is not admitted holds neither the builder
       nor the register.
     - ``collisions``, ``admission``
   * - a ``tokN_credit`` pulse at the edge of a beat
     - A beat leaves only while the count before its edge is below the
       limit, and the pulse at that edge is counted as well, so the count
       stays as it was. A credit at the limit therefore frees the lane from
       the next edge on. A pulse that finds no beat outstanding is ignored,
       also when the stream's first beat leaves at the same edge.
     - ``collisions``, ``credits``
   * - the discard after an error and the first word of the next stream
     - The discard ends with the ``fetch_last`` word of the stream that
       failed. The next stream's first word starts the next stream whether
       it arrives while the discard runs, in the cycle in which it ends or
       later, or was already in the input buffer when the error was found.
       None of its words is discarded.
     - ``collisions``, ``errors``
   * - ``fabric_rst_n`` during a table fill
     - The builder finishes the header and its fill, but the block does not
       start, and the stream ends with ``FABRIC_RESET`` after the tokens of
       its earlier blocks. Streams waiting for the builder end the same way,
       and a header already held in the request register is still built and
       written first. The next stream on each lane gets a fill of its own.
     - ``collisions``
   * - ``core_rst_n`` during a table fill
     - The fill stops with the rest of the core domain. What it has written
       is never read, because every Huffman block writes all its table
       entries before it starts.
     - ``collisions``, ``random``
   * - ``fabric_rst_n`` during the discard after an error
     - No second end token, as under Resets.
     - ``reset_fabric``, ``collisions``
   * - ``fabric_rst_n`` during the trailer
     - Every token of the Deflate data has left, and the end token carries
       ``FABRIC_RESET`` in place of ``OK``.
     - ``collisions``
   * - ``fabric_rst_n`` after the trailer or an error, while the stream's
       end token is still to leave
     - The stream sends one end token, with its own status (``OK`` or the
       error) or with ``FABRIC_RESET``. Which one is free.
     - ``collisions``
   * - ``core_rst_n`` during a discard
     - The stream is dropped with the rest of the core domain and sends
       nothing more. The next stream on the lane is decoded as usual.
     - ``collisions``, ``random``
   * - the last word of a stream, written in the cycle in which the stream
       two ahead of it on the ID ends
     - Both take effect, and the stream keeps its end.
     - ``admission``
   * - a word written into an input buffer and a read of that buffer, in
       one cycle
     - The buffer has one port. The read goes first, and the word waits at
       the head of the crossing FIFO until the port is free, holding up the
       words behind it. After a header or wrapper read, that reader leaves
       the next cycle to the write. No word is lost or reordered.
     - ``admission``, ``formats``, ``workload``, ``virus``
   * - a header read and a wrapper read, in one cycle
     - They share one read port. The header read goes first, and the wrapper
       read follows in a later cycle.
     - ``admission``, ``reset_core``, ``reset_fabric``
   * - a ``START``, a ``CREDIT`` or ``FINISH`` and data words due on the data
       link in one cycle
     - ``START`` goes first, then ``CREDIT`` or ``FINISH`` from the lowest
       lane, then the data words, one lane after another in turn. Only the
       latency of the later beats changes.
     - ``errors``, ``formats``, ``fill_overlap``
