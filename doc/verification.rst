catalina-infl verification
==========================

The top-level testbench ``catalina_infl_tb`` checks the block at its ports
against the catalina-infl interface specification. It drives the fetch port
on ``fabric_clk``, models the four copy engines on ``core_clk``, and compares
every token of every beat with the token file of its case in
``tests/cases``, which the reference model writes. The block is
instantiated once, as ``dut``, with its default parameters, so a beat
carries up to three tokens at the design's four candidates. The bench looks
at ports only, reads the case files with ``$readmemh`` and writes nothing.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - fetch driver
     - Keeps one queue of words per stream ID and picks the next word in
       push order, round robin, at random, or by keeping each lane's input
       buffer about 160 words ahead (estimated from the tokens that have
       left). It can leave idle cycles between words and holds a word until
       it is taken. Inputs change a quarter period after the ``fabric_clk``
       edge.
   * - configuration model
     - Gives each stream the configuration in force when its first data word
       is queued on its ID, which is the stream-order rule of the
       specification. A core reset returns it to the reset values.
   * - lane checker
     - One per lane. Holds the expected streams of the lane in order and
       takes every token of every beat against them. It also notes the
       cycles of the first and last token of each measured dynamic block.
   * - copy engine model
     - One per lane. Holds each beat for a fixed or random number of cycles,
       then returns its credit, one per cycle at most and oldest first. It
       can also hold every beat, or keep exactly the stream's limit. On core
       reset it drops its beats and returns nothing.
   * - port monitors
     - Check the fetch port at every ``fabric_clk`` edge and the token ports
       at every ``core_clk`` edge once the power-on reset has acted.

The power-on reset holds both resets for 24 core cycles and releases the
core reset about three cycles after the fabric reset. Outputs are judged from
its 16th core cycle on, because a gate-level run starts with random register
and memory contents.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - check
     - specification section
   * - Every token equals the next token of its stream's case, and every
       decoded stream ends with exactly one end token
     - Tokens, Stream decoding
   * - A beat carries 1 to ``SLOTS`` tokens of one stream, and the end token
       travels alone
     - Tokens
   * - ``tokN_count`` is at most 4, and the slots at and above it are zero
     - Tokens
   * - While ``tokN_valid`` is low, ``tokN_count`` and ``tokN_data`` are
       zero and known. This is checked at every judged core edge, in the
       resets too, and so also in the edges after ``core_rst_n`` falls in
       which a beat may still leave.
     - Tokens, Resets
   * - A beat arrives only while the copy engine holds fewer beats than the
       stream's credit limit
     - Credits
   * - No token output unknown. After ``core_rst_n`` falls, beats of the
       streams that the lane held may still leave until the internal reset
       acts, and they are checked as their continuation. From the 13th core
       edge until ``core_rst_n`` rises no beat may leave.
     - Resets
   * - ``fetch_ready`` is low at every ``fabric_clk`` edge while
       ``fabric_rst_n`` is low, and from the fourth edge after
       ``core_rst_n`` falls until it rises
     - Resets
   * - ``fetch_ready`` rises within 16 core cycles after the last reset ends
     - Resets
   * - ``fetch_ready`` changes only at a ``fabric_clk`` edge or with a reset,
       and the token outputs only at a ``core_clk`` edge or with a reset
     - Top-level ports
   * - Each case file is whole. The last-word flag is set only on the last
       word, and the end token comes only at the end with the status of the
       info file
     - (test data)

A run stops at the first error with ``BENCH FAIL`` and the reason, and
``+errors=N`` lets it go on to the Nth. Two watchdogs end a run: no beat and
no transfer for 30,000 core cycles while work is outstanding, and a limit of
300,000 core cycles for the whole run (600,000 for ``workload``).

Runs
----

Every run is one plusargs entry of the bench. A ``+test`` entry can name
several tests with commas, which then run one after the other in the same
simulation (sign-off takes at most twelve runs). The core clock period comes
from ``+period_ns`` and ``fabric_clk`` runs at 1.25 times it, with its edges
at least a tenth of a core period away from every core edge.

.. list-table::
   :header-rows: 1
   :widths: 14 56 18 12

   * - run
     - stimulus and checks of its own
     - specification
     - review
   * - ``workload``
     - The four workload streams, one per ID, at credit limit 15 with
       credits returned in the next cycle. Each stream starts once the one
       before it has sent 1,000 tokens. The four lanes then take about a
       quarter of the 100 bits per core cycle that the port carries, and a
       lane whose input falls below 32 words ahead (estimated from its
       tokens) fails the run. Prints tokens per cycle over each measured
       dynamic block, from its first to its last token, for each lane, and
       ``FIGURE tokens_per_cycle`` for the lowest lane. Every measured block
       is held to the lane model (below).
     - Stream decoding, Credits, Lane
     - DR-01
   * - ``virus``
     - The four power cases at once, credits returned in the next cycle.
       Words are offered in turn at full port rate, and a lane takes at most
       200 before its first beat. Every lane decodes 8-bit literal codes at
       three tokens every two cycles, its full rate, which is the activity
       for IR sign-off (below), and each lane's block is held to the lane
       model.
     - Tokens
     -
   * - ``latency``
     - Seven points, at least one of each kind of first token, on lanes 0
       to 3 (below). Prints the worst of each kind and
       ``FIGURE first_token_latency_cycles``, the worst of all.
     - Latency
     - DR-04
   * - ``collisions``
     - Runs after ``latency`` in the same simulation. The builder's order
       with several headers waiting, credit pulses at the edge of a beat
       and with nothing outstanding, a beat held across the next block's
       fill and past its ``START``, configuration words and discards swept
       across the end of a stream, and each reset cutting a fill, a
       trailer, a waiting end token and a discard (interface, Requests
       that meet).
     - Requests that meet
     -
   * - ``reset_core``, ``reset_fabric``
     - The reset alone in mid-traffic, twice: with 3 and with 8 entries
       queued in the crossing FIFO, held for the minimum length and for
       40 core cycles (below). The first fabric reset also finds lane 3's
       stream ended on an error while the top still discards its words.
     - Resets, Credits
     - DR-06, DR-09
   * - ``config_order``
     - The example of the specification, merged configuration words,
       reserved bits set with ``fetch_last`` high, format 3, a word after a
       stream's first data word, back-to-back streams on one ID that change
       format, credit limit and enable, and a configuration word that waits
       at the FIFO head (below).
     - Fetch words
     - DR-08
   * - ``admission``
     - A dynamic header with 2 of its words and a gzip header inside its
       5,000-byte FEXTRA wait on IDs 1 and 3, while a slow lane 2 fills its
       buffer with a six-block stream of 390 words and short streams run on
       ID 0. All but the two waiting streams must end before the rest of
       their words is sent, and the port must have stalled on the full
       buffer. Then buffer 1 holds four complete streams, the first stopped
       at its credit limit, and the first word of a fifth must hold up a
       stream on ID 2 behind it. Then the end-pointer sweep on ID 3, and
       last the streams that fill buffer 3 exactly (below).
     - Stream decoding, Data flow
     - DR-07
   * - ``fill_overlap``
     - Lane 0 decodes the flat-code case with its input ahead while lanes 1
       to 3 run multi-block streams back to back. Prints lane 0's tokens per
       cycle and the blocks that ended on the other lanes meanwhile (at
       least 10), and holds lane 0's block to the lane model.
     - Lane partition ports
     - DR-03, DR-13
   * - ``credits``
     - Each lane filled to limits 1, 2, 15 and 8, beats left outstanding by
       one stream against the next stream's lower limit, credit pulses with
       no beat outstanding, random limits and delays, and a limit of 0 that
       only a core reset clears, with credit pulses during that reset.
     - Credits
     - DR-09
   * - ``errors``
     - Every error case, each followed by a good stream on its ID, and the
       2,000-word stream with an invalid code in word 100, while the other
       IDs run. Lane 1 also takes an invalid code at the first candidate of
       a round with valid codes after it (``err_symbol_fixed_next``), and
       the distance that reaches too far. Then gzip header fields that run
       past the end of their stream with the next stream already buffered,
       and matches that reach too far while the output waits for credit
       (below).
     - Stream decoding, Tokens
     -
   * - ``formats``
     - ``dist_long`` on the four lanes at once, which must take the same
       cycles on every lane, and then the ``round_*`` cases, which must also
       take the model's count (below). Then every format, long-code and short
       case, one long-code case on each lane and the others spread over the
       lanes, with raw streams configured as format 0 or 3 and each lane's
       input kept ahead. In a good zlib or gzip stream the zero bytes at the
       end of the last word are padding or an unchecked trailer, so the
       bench fills them with other values.
     - Stream decoding, Levels and names
     - DR-01, DR-05, DR-13
   * - ``random``
     - ``+seed=1``: random cases, IDs, configuration (some disabled, some
       words in mid-stream), padding, fetch gaps and pauses, credit delays
       and limits, and a core reset (with the fabric reset half the time) in
       mid-traffic. The fabric clock runs 0.37% slow so that the two clocks
       drift.
     - all
     -

Two decoding cases from the design review (R2-1) run in ``formats``. One
block has a distance code of a single 1-bit symbol (``dist_single``), and
one has an empty distance code (``dist_empty``).

Two short streams reach corners of the lane that the longer cases miss.
``small_end_match`` (in ``formats``) ends with a match at the start of a
round whose end code ends on the stream's last bit, so the room after the
match's distance code is exactly that code's 5 bits and the end code's 7.
``err_symbol_after_match`` (in ``errors``) has an invalid code where a
match at the start of a round ends, which must end the stream with
``BAD_SYMBOL``.

Stream ends and full buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``err_trunc_*`` gzip stream in ``errors`` has an FEXTRA, FNAME or
FCOMMENT field that runs past the end of its one or three words. Lane 2 is
held on ``small_stored`` at credit limit 1 until that stream and a good gzip
stream behind it (``small_gzip_nonzero``) are both in the buffer. The field
must end its stream with a single ``TRUNCATED`` token, and the good stream
must then decode whole. The good stream has no zero byte in its first word,
so a search for the end of FNAME or FCOMMENT that ran on into it would not
stop there.

Each ``err_far_*`` stream in ``errors`` has a match that reaches before the
stream's first byte, with literals behind it in the same block. The streams
run at credit limit 1 with every credit returned 10 cycles after its beat,
so the beat decoded behind the match is still waiting for the output
register when the stream's ``FINISH`` arrives. Only the tokens before the
match and the end token may leave. The match lies in slot 1 or 2 of its
beat, and in ``err_far_zlib`` it is token 23, with a literal and a match
behind it. ``err_far_7_by_1`` runs once more with credits returned at once
and once at limit 3.

In ``admission``, ``full_first_256`` and ``full_first_type`` have their only
block header at bit 0 of the first of 256 words. Lane 3 is held on
``small_single_end`` until the port has taken every word, so the buffer
holds the whole stream when the header is read. ``full_first_gzip`` is held
the same way, and its first block header follows an FNAME that ends with
the last byte of word 7 of 264. The wrapper reads the FNAME a word at a
time and each word it frees is refilled, so the buffer holds words 8 to 263
when that header is read. ``full_first_255`` and ``full_first_257`` are the
same as ``full_first_256`` with one word less and one word more. The
``full_last_*`` streams start with 40-token dynamic blocks, which keep the
lane behind the port so that its buffer fills, and then have a final
dynamic, stored, empty fixed or BTYPE 3 block whose header lies in word
N - 256 of N words. Two more have that header one word earlier and one word
later. A ``full_last_*`` stream fails the run as a bench error if the port
never stalled while it was sent.

Credit limit checks
~~~~~~~~~~~~~~~~~~~

The check at each beat is against the count that the lane had before that
edge, which is the beats received less the credit pulses sampled at earlier
edges. Where a
run says that a lane is filled to its limit, its copy engine returns credits
only for beats beyond the limit, and the lane must end up holding exactly
that many beats, all of the stream under test. This catches a lane that
stops one beat short as well as one that sends one beat too many.

Latency
~~~~~~~

The info file of a case names a word ``w`` and the token that first needs
it, for each of four kinds of first token: a code of 8 bits or less; a
literal/length code of 11 bits or more with no distance code over 8 bits; a
match with a literal/length code of 8 bits or less and a distance code over
8 bits; and a literal/length code of 11 bits or more with a distance code
over 8 bits. The run measures the first three kinds in ``workload0`` and
the last three in ``long_pair``. It sends the words before ``w`` on one ID with no other
traffic, waits until every token before the measured one has left and 100
more cycles, then sends ``w``. The point must lie where its block already
runs with its tables loaded. If the tokens before it never come out, the run
fails and says so.

The word leaves the buffer at the 4th or 5th core edge after the first core
edge that follows its handshake, depending on the phase of the two clocks,
and the latency is the number of core edges from the 4th to the edge at
which the token's beat appears at ``tokN_valid``, one before the copy engine
samples it. It must be at most 8 for a short first code, 2 more when its
literal/length code is 11 bits or more, and 2 more when its beat holds a
match whose distance code is over 8 bits.
A core reset ends the stream after each measurement, which keeps the run
short.

Cycle checks
~~~~~~~~~~~~

Where a run measures a lane with its tables loaded, credits returned in the
next cycle and its input ahead (``workload``, ``virus`` and lane 0 in
``fill_overlap``), each measured dynamic block is held to the lane cycle
model under policy (d). The count runs from the beat of the block's first
token to the beat of its last, as in the model, and the generator writes the
model's count for each block into ``NAME.cycles.hex`` beside the case.

The model is not exact, because it leaves out what the lane does
differently. The model page lists it: a chain takes one link at most after
its first match, the first distance copy reads only at candidate 0 or its
successor, a distance code of over 8 bits costs two cycles, and a pair that
would overfill the beat is split. In a run of the bench at 6ba306c with the
working tree's bench, at four candidates, the lane took these cycles
against the model:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - over the model, by block
   * - ``workload0``, text-like
     - 3.6%, 3.7%
   * - ``workload2``, text-like
     - 2.1%, 2.8%
   * - ``workload1``, binary-like
     - 0.1%, 0.2%, 0.7% under
   * - ``workload3``, binary-like
     - 0.0%, 0.2% under, 1.2% under
   * - ``long_flat``
     - 3.0%

The power cases took exactly the model's count on lanes 0 to 2 and 6 cycles
more (0.03%) on lane 3 (bench of 308b381).

A block may take at most 7% more cycles than the model gives. The margin
was set when the largest excess was 6.1% (``long_flat`` at six candidates)
and is kept at four.

The short-code cases ``virus0`` to ``virus3`` of the placement study are not
run by the bench, and the lane takes a quarter fewer cycles on them than
the model because of the split pair. Nearly every link there is a
pair, and with three slots a second pair does not fit the beat. The lane
then takes the pair's first literal and starts the next round at the
second, where the model ends the round before the pair. A copy of the model
that splits the pair gives exactly the lane's count (23,973 cycles for
``virus0``). At six candidates the split costs the model only 0.2%. The
power cases have no pairs, because no code is shorter than 8 bits, so the
model counts their rounds exactly.

The lanes are copies of one partition, so a block decoded under the same
conditions takes the same number of cycles on every lane. ``formats`` runs
``dist_long`` on the four lanes at once and requires the four counts to be
equal. The case is made for the second distance copy at four candidates.
Most of its literals have 6-bit codes, and the length symbols 277 to 284
total 10 bits, or 23 with the likely total of 13, so the builder's offsets
are 6, 12 and 23. Each group is a literal, a match whose distance code and
extra bits total 13 bits, and a second match, which then starts at offset
23 where the second copy looks for it. The candidate at offset 12 reads the
leading ones of the first distance code as a length symbol, so a copy that
misses the likely total reads there instead. The second match takes each
long distance code in turn, so the second copy reads every position of the
distance symbol list. Every fifth group is followed by a literal, a match
whose distance ends at offset 12, and a pair of 4-bit literals there, which
a beat of three slots must split. In a run of the bench at 6ba306c with
the working tree's bench every lane took 2,996 cycles. A lane that kept a
wrong likely total took 5,380, and one that lost a bit of the split pair's
end position decoded the wrong tokens.

A mutant of the lane's own draw changes every lane alike, so the
same-cycles rule cannot see it, and the margin lets a block lose one round
in fourteen. For these ``formats`` also runs four ``round_*`` cases on the
four lanes at once, and every lane must take exactly the model's count. A
measured block there uses only what the model and the lane count alike:
codes of 10 bits or less, distance codes of 8 bits or less, a first match at
candidate 0 or its successor with at most one link after it, and no pair to
split. A stored block follows, so that the last round finds the words of
every candidate. Each block repeats one group of links 300 times, and the
builder's offsets follow from the code lengths, which the generator checks.

.. list-table::
   :header-rows: 1
   :widths: 17 12 56 15

   * - case
     - offsets
     - group
     - model cycles
   * - ``round_far``
     - 16, 32, 5
     - a match link of 32 bits at candidate 0 whose second match, at
       candidate 2, the second copy finds only through the far-link flag
       (32 bits or more between the candidates)
     - 949
   * - ``round_pair``
     - 6, 12, 23
     - a match at candidate 0, and a pair of 4-bit literals where it ends,
       which fits the beat whole
     - 901
   * - ``round_chain``
     - 8, 16, 13
     - three literals, from candidate 0 through candidate 1 to candidate 3
     - 599
   * - ``round_second``
     - 5, 10, 21
     - a 10-bit literal, a match with a 9-bit length code at candidate 2,
       and a second match at candidate 3, which the second copy finds from
       the first match's total in the entry's overflow slot
     - 898

In a run of the bench at d162430 with the working tree's bench every lane
took exactly these counts. In the lane's own mutant draw (Known misses) a
lane that split every pair after a match took 1,501 cycles on
``round_pair``, one that lost the third link when it lay at candidate 3
took 1,199 on ``round_chain``, and one that read the 9-bit code's total
from the wrong field took 1,798 on ``round_second``. The four cases add 21,000 core cycles to ``formats`` (86,000 in all), most
of them spent while the builder serves the sixteen headers one at a time.

Offsets that the builder gets wrong cost far more than the margin. With
offsets taken before the last literal/length entries had been counted,
``long_flat`` took 40,960 cycles against the model's 16,229.

Power virus
~~~~~~~~~~~

The requirements ask the power virus to draw at least 25% more
standard-cell power than the workload. On this lane that power follows the
bits a lane takes and the register banks whose clock gates open, and hardly
the token count. A lane draws about 1.4 mW with every clock gate closed and
no data moving, which is the clock tree and the 383 ungated registers, and
5.8 mW with every gate open and still no data moving. Short codes of 2 to
5 bits move the word FIFO and the window by only 3.5 bits a cycle, and with
them the virus drew 6.1 mW a lane, against 6.2 mW for lane 0 of the
workload.

The power cases therefore use the longest short code. Bytes 0 to 253 have
8-bit codes, and bytes 254 and 255, the end code and symbol 257 have 9
bits, so a canonical 8-bit code equals its byte and the builder places the
candidates 8, 16 and 24 bits past the position. Every round takes three
literals in 24 bits and sends a full beat every other cycle. That is 1.5
tokens a cycle, the lane's highest token rate, and 12 bits a cycle. The
bytes of each beat are the complements of those of the beat before, so
every round inverts the token slots, the window views and the table
entries read. A new random triple every 64 pairs of beats keeps the table
addresses moving, and gave 2% more than one fixed triple. The builder
serves the four headers in lane order about 950 cycles apart, so
``power0`` has 36,288 literals and each later lane 1,428 fewer, and the
four lanes end within 7 cycles of each other.

A word for a full input buffer waits at the head of the crossing FIFO and
holds up the other streams, so the run gives a lane that has not yet
started only 200 words. Without that limit the buffers of the lanes still
waiting for their headers filled, and lane 0 lost 141 cycles for want of
input.

Matches draw less, because a round with a match takes three cycles and so
clocks the round, record and output registers less often. In trial runs,
rounds of two matches with 13 distance extra bits (15 bits a cycle) and
mixes of literal rounds with rounds of a literal and two matches drew 9% to
13% less than literal rounds alone.

The lanes together take 48 bits a cycle, under half of the 102 bits that
the fetch port carries, so the port runs at its full rate only until the
input buffers are full. No stream can keep it there. A round without a
match takes two cycles and at most three codes of 10 bits, and a round with
a match ends within 64 bits of its position and takes three cycles, so a
lane takes at most 21 bits a cycle and four lanes 85.

.. list-table:: Standard-cell power of the four lanes (``scripts/power_ratio.py --lane-alone``, routed lane of lane-route-04, typical corner, the power cases with the bench of 308b381 and the rest with the bench before it)
   :header-rows: 1
   :widths: 50 25 25

   * - run
     - power (mW)
     - against the workload
   * - ``workload``
     - 23.24
     -
   * - ``virus`` on ``virus0`` to ``virus3``
     - 24.41
     - 1.05
   * - ``virus`` on ``power0`` to ``power3``
     - 33.23
     - 1.43

Streams on one ID
~~~~~~~~~~~~~~~~~

An input buffer keeps the end pointers of four complete streams.
``admission`` stops ``dist_single`` on ID 1 at its credit limit with three
short streams complete behind it, so the first word of a fifth stream must
wait at the FIFO head. A stream sent on ID 2 after that word must return no
token in the 400 cycles that follow, until lane 1 is released.

An end pointer must also be kept when a stream's last word is written in
the cycle in which the stream two ahead of it on its ID ends. The sweep at
the end of ``admission`` sends three short stored streams on ID 3 and holds
back the last word of the third. A first round measures when the first
stream ends after the words are handed over. 24 more rounds then send the
held word from 12 cycles before that point to 12 cycles after it, one core
cycle later in each round.

Resets
~~~~~~

Each reset scenario first stops lane 0 at its credit limit of 2 in a stream
whose words are all in the buffer, with streams running on the other lanes
and their copy engines holding beats for up to 40 cycles. A configuration
word for ID 0 then goes to the next stream, which gets two data words, and
a second configuration word for the stream after that follows. It must wait
at the head of the crossing FIFO, and first words of new streams on IDs 1
to 3 queue behind it. For 8 entries the bench keeps offering words until
the port stops taking them.

The reset is asserted at a random phase while a word is offered, held for at
least 16 core cycles, and released at a random phase. During the reset the
bench offers the first word that follows, so that it is taken at the first
edge where ``fetch_ready`` is high.

After a core reset nothing that was sent before is expected. The bench sends
configuration words again, and one stream ahead of its ID's configuration
word must return nothing, because the configuration is back at its reset
value. The restarted stream on lane 0 must then fill exactly its new limit,
which shows that the credit count restarted at zero.

After a fabric reset the bench accepts these outcomes for each stream that
had taken words:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stream
     - accepted
   * - its last word taken before the reset, or an error case
     - the whole case, or a prefix of its tokens and ``FABRIC_RESET``
   * - its last word not taken
     - a prefix of its tokens and ``FABRIC_RESET``
   * - its first word among the last 16 words taken
     - also nothing at all, since its words may all have been in the FIFO
   * - disabled
     - nothing

The scenario narrows these where the specification is definite. The stream
that got two words ahead of the waiting configuration word must end with
``FABRIC_RESET``, and the next stream on ID 0 must take the pending
configuration (gzip, limit 5) and not the lost one at the FIFO head (which
disables the stream).

The first fabric reset also finds a stream that has already sent its end
token. Lane 3 decodes ``err_late`` up to its invalid code, and the top then
discards at least 40 more of its words. The reset comes while the rest of
its words are still to arrive, so the stream must get no second end token,
and the next stream on ID 3 must begin with its own first token.

Bounds the specification leaves open
------------------------------------

The bench needs four numbers that the specification does not give:

* ``fetch_ready`` may still take a word at the first three ``fabric_clk``
  edges after ``core_rst_n`` falls (two synchronizer stages and the
  register that drops it).
* A beat may still leave at the first 12 core edges after ``core_rst_n``
  falls, before the internal reset acts. The handshake through the fabric
  domain takes about seven, and the minimum reset length is 16.
* A fabric reset may lose only the last 16 words taken (the fetch register,
  the 8-entry FIFO and margin). A stream whose first word is older must
  return its ``FABRIC_RESET`` token.
* Latency is counted to the edge at which the beat is sampled.

Running
-------

The sign-off tool builds and runs the bench
(``signoff run signoff/catalina_infl.toml --only design,bench``) and adds
the models of the kit cells. A build by hand uses Verilator from the
repository root with the RTL files of ``designs/catalina_infl.json``, the
SRAM models, a behavioural model of the ASAP7 clock gate cell and the two
files under ``tb/``::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
      --top-module catalina_infl_tb <clock gate model> rtl/models/*.v \
      <RTL files> tb/infl_tb_pkg.sv tb/catalina_infl_tb.sv
    obj_dir/Vcatalina_infl_tb +test=workload +period_ns=1

``+cases=DIR`` reads the cases from another folder and ``+errors=N`` lets a
run go on to its Nth error.

Each test runs in an ``initial`` process of its own, which waits for the
power-on reset in the main process, because Verilator inlines every timed
task into its caller. With all twelve tests in the main process the bench
compiled to one C++ function of about 157,000 lines, which took about 25
minutes to build. Split by test, the largest function is about 29,000
lines, the build takes about a minute on four jobs, and the twelve runs
take 2 to 7 s each instead of 43 to 45 s. The sign-off tool's bench check
then took 130 s and its mutant check 1,205 s, with the same draw and
verdicts as the bench with every test in the main process (27 of 30 and
17 of 20 caught).

Known misses
------------

A run of the mutants at 6ba306c with the working tree's bench, at four
candidates (``signoff run signoff/catalina_infl.toml --only mutants``),
caught 28 of the 30 mutants drawn over all modules (93.3%, against 85%,
and 2 more proved equivalent) and 18 of the 20 drawn in control logic
(90%). A run at d162430 with the working tree's bench, which has the
``round_*`` cases, caught the same counts with the same survivors:

* ``infl_lane_candidate.sv``: a constant bit of candidate 1's successor mask
  in lane 1 inverted, which gives an entry of the invalid type a successor.
  The chain stops with an error at such an entry before any successor of it
  is used, so we know of no input that shows it. ``errors`` puts an invalid
  code at candidate 1 of lane 1 with valid codes after it, and the lane
  still ends the stream after the one literal before it.
* ``infl_side_read.sv``: the stream compare of the side read stuck at 1, so
  that a side read also takes the port of the other three buffers for a
  cycle. The builder and the wrapper read seldom enough that the FIFO still
  drains faster than the port fills it (in a trial where the wrapper read a
  2,400-byte gzip name while 270 words went to the other buffers, the port
  never stalled with or without the mutant), and only a word whose write
  meets such a read reaches its lane a cycle late. The specification bounds
  latency only with no other stream contending, so no port check sees it.
* In control logic, a bit of the long-code list step in
  ``infl_builder_litlen.sv`` stuck at 1, and the reset of the distance item
  flag in ``infl_builder_distance.sv`` stuck inactive.

The rank table's groups (6ac77e6) moved the draw's sites. A run at 6ac77e6
caught 27 of the 30 (90%) and 17 of the 20 in control logic (85%). The
candidate and side-read mutants above and the two in control logic still
survive, and two more do:

* ``infl_clock_gate.sv``: the reset no longer opens the clock gate of
  literal/length rank entry 172. The entries have no reset value, and
  every rank whose symbol the fill uses is written in the same header's
  sort pass, so what the entry keeps through a reset is never used. A
  trial on a scratch copy of the RTL that set every entry of both rank
  tables to all ones at reset and at the start of each sort pass passed
  all 12 runs of the bench, while a control that set entry 172 to all
  ones at the end of each sort pass failed four of them (``BAD_SYMBOL``).
* In control logic, the hold of the internal core reset in
  ``infl_reset_control.sv`` stuck, so that the internal reset asserts at
  the first core edge after ``core_rst_n`` falls instead of when the
  fabric acknowledge returns, two or three core edges later. The token
  outputs are gated by ``core_rst_n`` itself and the core side of the
  crossing FIFO clears on the synchronized request, so no port differs
  while the reset is held, and the release is the same. Only a core
  reset shorter than the interface's minimum would show it, which a
  standalone simulation of the module with a one-cycle pulse confirmed.

A first run of the same draw, with the ``dist_long`` made for six
candidates, caught 25 of the 30 (83.3%). At four candidates that case no
longer put the second match where only the likely total finds it, so the
likely total's write enable in lane 3 and a bit of the likely total in lane
2's offset differences survived, as did a bit of a split pair's end
position in lane 1, which no case reached. The ``dist_long`` described under
Cycle checks catches all three.

The lane's own draw (``signoff run signoff/infl_lane.toml --only
mutants``) changes every copy of the lane alike, so the same-cycles rule
cannot see its mutants, and one that only costs cycles must show against
the model. In the sign-off of the routed lane (run lane-route-03) it
caught 18 of 30. A run at d162430 with the bench of that commit caught 22
of 30 (73.3%, against 85%, with 8 more proved equivalent and 1 set aside)
and 19 of the 20 in control logic. The ``round_*`` cases,
``small_end_match`` and ``err_symbol_after_match`` were made for its
survivors, and a run at d162430 with the working tree's bench caught 27 of
30 (90%) and 19 of 20 (95%) in control logic:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - mutant
     - caught by
   * - ``infl_lane_distance.sv``: bit 3 of copy 0's total stuck at 1 in its
       truncation compare
     - ``small_end_match`` (``formats``), which ends ``TRUNCATED``
   * - ``infl_lane_chain.sv``: bit 3 of the two-step successor map stuck at
       0 where candidate 0 has no link to candidate 2
     - ``round_chain``, 1,199 cycles
   * - ``infl_lane_candidate.sv``: candidate 2's compare for an overflow
       entry stuck, which gives the second copy a wrong match total after a
       9- or 10-bit length code
     - ``round_second``, 1,798 cycles
   * - ``infl_lane_decoder.sv``: bit 1 of the status of the link after a
       match at candidate 3 stuck at 1
     - ``err_symbol_after_match`` (``errors``), which ends ``TRUNCATED``
   * - ``infl_lane_decoder.sv``: the compare that fits a whole pair after a
       match stuck, so that such a pair is always split
     - ``round_pair``, 1,501 cycles

These survive, and we know of no input that shows any of them:

* ``infl_lane_predict.sv``: the far-link flag from candidate 1 to candidate
  3 stuck at 0. The flag is set only where candidate 3 lies 32 bits or more
  past candidate 1. No total that the builder's rule counts exceeds 30, so
  its offsets give that distance only when every counted entry has the one
  total 16, 17 or 18, and the offsets are that total and its double and
  triple. Every literal then has a code of 9 bits or more, so no link at
  candidate 0 ends at candidate 1, and no first match lies there.
  ``round_far`` holds the far-link flag from candidate 0 to candidate 2.
* ``infl_lane_long_table.sv``: the write enable of position 28 of the
  distance symbol list inverted. The list holds the distance codes of 9
  bits or more, and a complete distance code has at most 25 of them,
  because four shorter codes cover at most 15/16 of the code space and 26
  codes of 9 bits fill less than the rest. A block with an incomplete
  distance code never reaches the lane.
* ``infl_lane_candidate.sv``: candidate 3's far flag for candidate 2 stuck
  at 1, which lets the second copy read candidate 2 after a first match at
  candidate 3. The chain can go on at candidate 2 only where it lies past
  that match's distance code, and there the flag's other term holds as
  well, so the read is either the right one or unused.
* In control logic, the state compare of the word retire in
  ``infl_lane_decoder.sv`` inverted. A word then retires in the cycle after
  ``GENERATE``, or after the lane has waited there for credit, instead of
  in it. A lane that waits for input holds at most two words, so the top
  can still send the next one, and a lane that waits for credit still has
  three words when it goes on, so no port sees the delay.
