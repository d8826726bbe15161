catalina-infl specification
===========================

catalina-infl decodes four Deflate streams at once for the storage
decompression accelerator. It sits in ASAP7 as a 4:1 strip between the fetch
unit on its north edge and four copy engines on its south edge. The top level
receives 128-bit words on the fabric clock, keeps each stream in its own input
buffer, parses block headers in one shared table builder and loads the
Huffman tables into four identical lane partitions. Each lane turns one
stream into literal and match tokens, up to three per beat, on a credit-based
port to its copy engine. The ports, formats and behaviour seen from outside
are given in the interface page, which is part of this specification.

The accelerator holds two of these blocks, for eight concurrent streams.
What the chip needs in order to place them is given in the integration
page.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - top
     - ``catalina_infl``
     - 1
     - ``signoff/catalina_infl.toml``
   * - lane partition
     - ``infl_lane``
     - ``u_lane0`` to ``u_lane3``, west to east
     - ``signoff/infl_lane.toml``

The lane is hardened once and placed four times. Its RTL stays in the top's
file list, and the top-level testbench tests all four copies where they
stand.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - size (um)
     - count
   * - stream input buffer (top)
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
   * - literal/length table copy (lane)
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``CANDIDATES`` per lane (4)
   * - distance table copy (lane)
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2 per lane

That is 4 + 4 x (4 + 2) = 28 macros at the candidate count of 4, and it
would be 36 at the planned 6 (see Candidate count below). The
kit's simulation models OR a write into the old word, so the project keeps
its own models under ``rtl/models/`` and names them to sign-off. The macros'
Liberty views are typical only, so every figure that depends on SRAM timing
or power is an estimate and is marked so where it is reported. All signal
pins are on the macro's west edge on M4, M1 to M4 are blocked over the
macro, and M5 and M6 are free.

Every SRAM, clock gate and synchronizer sits behind a wrapper in
``rtl/common/``. The clock gate wrapper instantiates ``ICGx1_ASAP7_75t_R``
with its test enable on ``scan_en`` and ORs the synchronous reset into the
enable, so that a register behind a closed gate still sees a reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function period
     - shift period
     - contents
   * - ``core_clk``
     - 1.00 ns
     - 10 ns
     - everything but the fetch receiver
   * - ``fabric_clk``
     - 1.25 ns, asynchronous to ``core_clk``
     - 10 ns
     - fetch register and the write side of the crossing FIFO

There are two modes, ``func`` and ``shift``, and both clocks keep their
names in both. Setup uncertainty is 30 ps and hold uncertainty 10 ps. Timing
is signed off at SS (0.63 V, 100 C) with 5% on-chip variation on cells and
nets and 10% on the typical-only SRAM views, and hold also at FF.

The only crossing is the fetch path. The fetch register writes an 8-entry
asynchronous FIFO whose Gray-coded pointers cross through two-flop
synchronizers, and the core side reads a word only under its synchronized
write pointer. Each crossing path is bounded by a maximum delay of one core
period, since the synchronizers allow for one period of skew between the
Gray bits. The resets are asynchronous inputs with the same bound.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted
asynchronously. Each is synchronized into both domains. Three reset
synchronizers, which assert with their reset and release two edges after
it, hold the only asynchronous flip-flops: both resets in the fabric
domain and the core reset's request in the core domain. Every other
flip-flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Where the core domain uses a reset as data (the cut of
the open streams and the clear of the FIFO's release handshake), it takes
it through a plain two-flop synchronizer, so that it changes only on a
core edge. The fabric side clears its FIFO pointers two fabric edges after
its reset and the change needs two more core edges to cross, so the core
side has stopped reading before it sees them. The lanes take the
synchronized core reset on their own ``core_rst_n`` port as a synchronous
reset.

While either reset is in effect, both sides of the crossing FIFO, their
synchronizer stages and the fetch register are cleared and ``fetch_ready``
is low. ``fetch_ready`` falls with ``fabric_rst_n`` through a gate on the
port. A core reset first drops ``fetch_ready`` from a fabric register, and
the core domain enters reset only when the fabric side has acknowledged,
so no word is taken while the logic behind the port is in reset. The
outcome of each reset alone, and the minimum reset lengths, are in the
interface page.

Data flow
---------

Data flows north to south. A data word is written into its stream's input
buffer, which is a circular buffer of 256 words with three pointers: the
write pointer, the lane read pointer and the retire pointer. Words are
retired only when the lane reports that its bit position has passed them,
so that the table builder can re-read the header bits that follow a block
even after the lane has fetched them.

At each block end the lane stops, drops the words it holds and reports the
bit offset of the next bit. The top rewinds the lane read pointer to the
retire pointer and asks the builder for the next header. The builder is
shared by the four streams and serves one header at a time. It takes a
request only when the stream's buffer already holds the worst-case dynamic
header from the block start, or the stream's last word, or is full, and
otherwise serves another stream. The worst-case dynamic header is 3 + 14 +
19 x 3 + 316 x 7 = 2,286 bits of fields. With a start offset of up to 127
bits it ends within 2,413 bits of the start of the block's first word. The
rule admits a header once the words holding the 2,440 bits from its first
bit are in the buffer, which is 20 words, or 21 when the header starts
past bit 120 of its word. A header therefore never waits on input behind a
full buffer.

Each input buffer keeps the end pointers of at most four complete streams.
The first word of a fifth stream on the same ID waits at the head of the
crossing FIFO, and so does a word for a full buffer, which holds up the
other IDs behind it until the buffer drains. The block has no ready per ID.
A fetch unit that needs the lanes to run independently must pace each ID,
for example by the tokens that its copy engine has received.

The zlib and gzip wrapper headers are parsed per stream by a resumable
wrapper unit, which retires the words it passes and holds nothing shared
while it waits for data. A gzip header with a long extra field or file name
therefore never fills the buffer. The 20-word rule applies from the first
block header after the wrapper.

Two buses run from the top through the lanes as buffered feed-throughs:
the data link and the fill bus. The top launches each from a register, the
beat crosses all four lanes in the same cycle on M6, and each lane
registers only its own beats. The fill bus is separate so that the 512
table writes of a dynamic block never take cycles from the other lanes'
data. Lane status comes back on narrow ``stat_*`` ports along the north
strip.

Lane
----

A lane decodes one block at a time from its data link. Its stages are the
link register and a 4-word FIFO with a 64-bit lookahead window, candidate
generation at ``CANDIDATES`` bit offsets, the table read in one
literal/length copy per candidate with decode logic beside each macro,
the chain builder, the distance read in two distance copies and the token
assembly with the credit counter.

The table entry holds the total bit count of a code and its length extra
bits, which the builder computes, so that no adder sits after the SRAM.
Codes of 9 and 10 bits resolve from the entry's overflow slots, and only
literal/length codes of 11 bits or more go through the long-code unit.

Rounds
~~~~~~

The lane decodes in rounds, and its bit position moves once a round, not
once a cycle. A round forms the candidate addresses at the exact position
(``GENERATE``), reads and decodes the entries and builds the chain from
candidate 0 (``DECODE``), and reads the two distance copies when the chain
reaches a match (``DISTANCE``). The position register takes the chain's end
in the round's last cycle, and the next round's ``GENERATE`` hands the
chain to the token assembly while it forms the next addresses. Every round
starts at the exact position, so no round misses. This is policy (d) of the
reference model, whose page gives the placement rule, the cycle table and
the throughput on each data class.

.. list-table:: Round length
   :header-rows: 1

   * - round
     - core cycles
   * - no match
     - 2
   * - one or two matches
     - 3
   * - literal/length code of 11 bits or more at the position
     - 4, or 5 with a match
   * - first match with a distance code over 8 bits
     - 2 more

A round waits in ``GENERATE`` until the 48 bits from the position are in
the word FIFO (or the stream's last word is there) and the output stage can
take its chain. A stored block goes through the same two-cycle rounds, with
up to ``SLOTS`` bytes in each.

The requirements asked for a one-cycle position loop, in which a resolver
picks every cycle the registered chain that starts at the position and adds
its length, and a missing chain restarts the generator at the exact
position. That loop is the model's policy (a). A chain resolves two or
three cycles after its addresses are formed, so each cycle's candidates
must be placed past two chains that are still in flight, at the sum of
their guessed lengths. On text-like data that guess misses 2.8 times for
every hit, and (a) reaches 0.265 tokens per cycle against 0.441 under (d),
both at four candidates. The lane was therefore built with exact rounds,
which take two or three cycles but never miss.

Throughput
~~~~~~~~~~

Throughput is defined per lane as tokens emitted per core cycle from a
dynamic block's first token to its last, with its tables loaded, credits
returned without delay and input never empty. The goal is 2.0 on the
workload, which is zlib level-6 output of text-like and binary-like data
from the committed generator. The fetch port carries 128 bits at 800 MHz,
102.4 Gb/s, so four lanes at 2 tokens per cycle are limited by input when
tokens average more than 12.8 bits, and the workload staggers its streams
so that each lane is measured with its input ahead.

The goal is not met. The lowest lane reaches 0.426 tokens per cycle
(``workload2``, text-like, bench ``test=workload`` in the sign-off of
lane-eco-02 and top-route-12), and the binary-like lanes reach 0.590 and
0.592. The cause is the round timing, not the candidate placement. With
every candidate at a true link start, the model's bound under these rounds
is 0.82 tokens per cycle on text-like data at four candidates (0.83 at six).
78% of text-like tokens are matches, so most rounds wait a cycle for their
distance read, and at the bound the two distance copies end about four
chains in five.

Candidate count
~~~~~~~~~~~~~~~

``CANDIDATES`` may be 4 to 8, and the plan named 6. The lane is built with
4, the count whose size comes nearest the estimate of 22,000 cells a lane.
At 6 the lane synthesized to 32,867 cells and placed at 33,338. At 4 it
synthesized to 24,758 when the count was chosen, and it synthesizes to
25,097 at RTL freeze (see Size). At 5 it would sit between the two, and
above 6 it only grows. The model puts the cost on the workload at under 1%
(0.441 against 0.443 tokens per cycle on text-like data under the lane's
policy), because text-like chains end at their first match long before the
candidates run out. The short-code virus loses most, 1.00 against 1.67,
since a beat then carries three tokens. The lane has 4 literal/length copies
and 2 distance copies, and the block 28 macros.

Size
----

The plan put a lane at about 22,000 cells and the top level, lanes apart,
at about 12,000, which made about 100,000 for the block. Built at four
candidates, a lane synthesizes to 25,097 cells and is routed at 25,549, and
the top synthesizes to 32,585 and is routed at 37,886. The block therefore
holds 140,082 routed cells (four lanes and the top, with tap and fill cells
apart) and 28 SRAM macros (4 input buffers, and 4 literal/length and 2
distance copies in each of the 4 lanes). These figures replace the plan's
estimates as the block's planned size. All figures in this section come
from the databases of lane-eco-02 and top-route-12.

At synthesis the lane is 14% over its estimate and the top 2.7 times its
estimate. At the top the table builder takes 19,700 cells, 8,300 of them
in the writers of the table images, and the control of the four streams
takes 6,000.

.. list-table:: Lane cells at synthesis by unit (one lane)
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - window and candidate addresses
     - 6,939
     - 223
   * - entry decode and distance addresses
     - 4,199
     - 210
   * - distance decode
     - 3,843
     - 99
   * - word FIFO
     - 2,738
     - 516
   * - token assembly and credit counter
     - 2,078
     - 281
   * - chain build, position and round control
     - 1,987
     - 56
   * - long-code registers
     - 1,718
     - 490
   * - candidate offsets
     - 619
     - 148
   * - link and fill registers, status
     - 512
     - 207
   * - long-code unit
     - 464
     - 19
   * - lane
     - 25,097
     - 2,249

.. list-table:: Top cells at synthesis by unit (lanes apart)
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - builder, literal/length and distance image writers
     - 8,314
     - 333
   * - stream control, four streams
     - 5,980
     - 456
   * - builder, header reader, code-length code and parser
     - 4,584
     - 646
   * - builder, rank tables
     - 3,978
     - 2,754
   * - link and fill bus launch
     - 1,823
     - 111
   * - fetch FIFO and its synchronizers
     - 1,754
     - 1,220
   * - builder, candidate offsets
     - 1,437
     - 280
   * - builder, code counts
     - 1,278
     - 406
   * - side read
     - 1,116
     - 134
   * - wrapper header unit
     - 778
     - 108
   * - token port gates and scan wiring
     - 568
     - 0
   * - lane status registers
     - 456
     - 66
   * - request unit
     - 357
     - 70
   * - builder, control
     - 128
     - 37
   * - reset control
     - 34
     - 16
   * - top
     - 32,585
     - 6,637

Each level's synthesized netlist is flat and names only its flip-flops, so
a gate is counted with the unit whose flip-flops, SRAM pins or output ports
it drives, and a gate that drives several units is shared equally among
them. The counts include the buffers and ties that the floorplan step
removes.

The flow then removes the synthesis buffers, swaps every flip-flop on a
chain for a scan flop of the same drive, which adds no cell, and adds the
cells below.

.. list-table:: From synthesis to the routed database
   :header-rows: 1

   * - step
     - lane
     - top
   * - cells at synthesis
     - 25,097
     - 32,585
   * - synthesis buffers and ties removed at the floorplan
     - -2,643
     - -2,491
   * - logic cells
     - 22,454
     - 30,094
   * - flip-flops swapped for scan flops (no cells added)
     - 2,249
     - 6,618
   * - tie cells
     - 53
     - 218
   * - port buffers
     - 520
     - 479
   * - design and timing repair buffers and clones, placement to ECO
     - 1,343
     - 2,562
   * - clock tree buffers, delay buffers and dummy loads
     - 433
     - 2,334
   * - clock balance delay buffers and input buffer clock buffers
     -
     - 361
   * - lane clock trunk and reset tree buffers
     -
     - 19
   * - hold buffers, clock tree to ECO
     - 742
     - 1,815
   * - scan output buffers
     - 4
     - 4
   * - routed cells
     - 25,549
     - 37,886
   * - tap cells, not counted
     - 1,755
     - 6,166
   * - fill cells, not counted
     - 37,154
     - 81,248

The flow adds 14% to the lane's logic cells and 26% to the top's, most of it
at the top in the clock tree (397 clock gates against 13 in a lane),
placement repair and hold repair. Over the whole block that is 132,973 cells
at synthesis, 119,910 logic cells and 140,082 routed cells.

Latency
-------

From a word leaving the input buffer to the first token that needs it at
the block output takes at most 12 core cycles, with tables loaded and
without contention.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - word leaves the input buffer onto the link
     - 1
   * - lane link register
     - 1
   * - word FIFO and window
     - 1
   * - candidate addresses
     - 1
   * - table read and chain build
     - 1
   * - distance read
     - 1
   * - resolve
     - 1
   * - token assembly and output register
     - 1
   * - short first code, total
     - 8
   * - long-code unit, code of 11 bits or more
     - 2 more
   * - a match in the first beat with a distance code over 8 bits
     - 2 more
   * - worst case (limit 12)
     - 12

The link and the fill bus are feed-throughs, so lane 3 is no further from
the buffer than lane 0, and only the taking lane registers a beat.

Timing budget
-------------

The binding cycle is the table read. The SRAM's 218 ps clock-to-output
with the 10% derate for a typical-only view is 240 ps, then come up to
50 ps of wire from the far macros, 25 ps of setup, 30 ps of uncertainty and
about 40 ps of on-chip variation, which leaves about 615 ps for entry
decode and chain build. A chain built link after link is about 40 gate levels, so the chain
builder compares all ends with all starts at once and joins links by
pointer doubling, about 20 levels. The position takes the chain's end in
this cycle, or in the distance cycle after a match, and the window shift at
the new position forms the next addresses in the cycle after, so the
position loop spans the round and adds no path of its own. The one-cycle
loop of the requirements, estimated at about 420 ps, is not built (see
Lane). SLVT cells are held to 32% of the cells, so this cycle gets them
first and the rest of the lane stays LVT.

The link and the fill bus cross about 420 um of M6 in one cycle. A link
beat leaves an input buffer about 240 ps after the clock edge and reaches
lane 0's west edge at about 540 ps, after the stream select and the top
region's wiring. Each lane's feed-through takes about 105 ps pin to pin, so
lane 3's west edge sees the beat at 850 ps, and its capture registers get
the remaining 150 ps less the uncertainty. The link's control bits and the
fill bus leave the top's registers and reach lane 3 by about 700 ps. The
lane's constraints carry these figures, with a 10 ps output delay that
holds each feed-through to 110 ps. The port budgets come from the
requirements, with 500 ps on the fetch port against the fabric clock and
450 ps on the token ports against the core clock, both counted from the
mean clock arrival at the port registers.

Floorplan
---------

The die is a 4:1 rectangle with a 2 um margin for pins. Inside the core two
thin top-level strips of rows run the full length: an 8 um north strip for
the core clock trunk buffers, the status repeaters and the scan wiring, and
a south strip of eight rows (2.16 um) that holds a top-level buffer at every
token port, because sign-off requires a buffer at each switching port and
a lane pin cannot serve as one. The four lanes fill the height between the strips in
one row, with 6 um channels between them. The top region is at the west
end, next to lane 0 and the scan pins.

The lane is sized from its content. At four candidates synthesis gives
2,831 um2 of cells and 3,511 um2 of SRAM. The cells grew 13% from
synthesis to placement at six candidates, so about 6,700 um2 placed at the
placed target of 51.3% needs a core of about 13,100 um2. The placed target
is the routed 53% less the growth through the clock tree and hold repair. At a width of 0.8 of the height on the
row and site grid the lane is 104.328 by 130.41 um (``flow/sizes.json``).
The strips and the 6 um channels then give a die of 585.36 by 146.34 um,
and a top region of about 140 by 130 um for the 5,616 um2 of input buffers
and about 4,900 um2 of top-level cells. The outline is fixed at RTL freeze
from the routed lane's measured growth, and the runs record the measured
figures.

In each lane the literal/length copies stand in two columns along the
west and east edges, two in each at four candidates, mirrored so that
their pins face the lane's centre. The two distance copies stand back to back in the centre near the
south edge. The word FIFO and candidate generator sit in the north centre,
the decode logic on the pin side of each macro, the chain builder and
resolver in the centre, and token assembly along the south edge. The link
crosses the lane on M6 over the macro columns. The hot macros are at the
lane's edges, so the power straps over them take no tracks from the
resolver.

In the top region the four input buffers stand in one row along the north
edge in two facing pairs, with the FIFO above them and the table builder
and stream control below. Each pair faces across a column of logic about
31 um wide, and the pairs' inner buffers stand back to back. Each buffer
has 265 pins on its pin edge, and where a pair faced across a narrow gap
instead, global routing could not escape them (129 gcells still overflowed
after 25 extra iterations). A column about 11 um wide stays on the region's
east side for the link to lane 0, and the status registers, which sample
the lanes' status pins, are fenced into its north end, so that they sit on
the top's clock tree and not out in the north strip. The buffers stand
upside down, because the kit's macro has its clock, address and enable
pins at its top end. Flipped, those pins face the stream control to the
south, and the read data leaves from the north end towards the link.

The builder's literal/length rank table (286 entries of 9 registers, each
entry behind its own clock gate) is built from 22 groups of 13 entries.
Each group reads as the OR of its selected entries, the table as the OR of
its groups, and synthesis keeps each group whole before the netlist is
flattened, so that each group's multiplexer is mapped inside it. Mapped
flat, the table's OR tree paired entries at random, differently for each
bit, and the placer spread every entry's registers over the whole table
(47.6 um median half perimeter), whose clock, select and read wires then
filled M4 to M6 over the block. Grouped, an entry spans 6.8 um and a
group about 24 um (trial top-route-10).

The strips and channels east of the region are kept for the cells that
belong there. Before global placement, the gate at each token port and the
tie cells of the lanes' pins are placed straight under or over their pins,
and the strips and channels are blocked while the placer runs, so the
region's logic stays in the region. Left free, the placer had spread it
along both strips as far as lane 3, and its nets then crowded the token
ports and the clock trunk. The blockages are lifted after global
placement, so that repair, the clock tree and hold repair can still put
buffers there. ``core_rst_n`` gates the token ports directly, so it enters
over the channel between lanes 1 and 2 and gets a small tree of its own. A
buffer under the pin drives one at the channel's foot, which drives one
buffer in the middle of each lane's strip, and each of those drives its
lane's 83 gates. The synchronized core reset gets the same kind of tree to
the lanes' ``core_rst_n`` pins, from a buffer at the region's north-east
corner to one over each lane's pin, because each lane needs 284 ps of the
cycle for its own reset tree. The placer's timing repair is kept off both
trees while it runs, since it buffered their long nets and then moved those
buffers with the rest of the logic.

.. list-table:: Pins
   :header-rows: 1

   * - group
     - edge
   * - fetch port, clocks and resets
     - north, above the top region
   * - token ports of lane N
     - south, under lane N, lanes in order west to east
   * - scan
     - west
   * - lane: ``link_in_*``, ``fill_in_*``
     - west edge of the lane
   * - lane: ``link_out_*``, ``fill_out_*``
     - east edge, at the heights of their inputs
   * - lane: ``stat_*``, scan, clock and reset
     - north edge of the lane
   * - lane: ``tok_*``
     - south edge of the lane

Lanes route on M1 to M6 with their supply pins on M6. Top-level signals use
M1 to M7, and M8 and M9 carry only power.

Power grid and IR drop
----------------------

The lane has M1 and M2 rails, M5 vertical and M6 horizontal straps, a macro
grid on M5 over each SRAM's M4 rails and denser straps over the macro
columns. The top has M7 straps that land on the lanes' M6 pins and the top
region's grid, and M8 and M9 straps under the bumps. Via arrays between M6
and M7 and between M8 and M9 use a cut pitch that keeps the deck's via
spacing.

Supply bumps lie on one 50 um grid over the whole block, with VDD and VSS
alternating on its sites in a checkerboard. Each supply therefore has a
bump every 70.7 um on the diagonal, 18 each on the 585.36 x 146.34 um
die, in three rows of twelve sites. The bump map is written from the die outline by a script and given to
sign-off as the feed points of each net, on the M9 straps under each pad.

The limit is a static drop of 3% per rail at 1.25 times the power-virus
power, at both levels together. Static drop is linear in current, so at the
virus power itself the two levels may drop 2.4% together. Because the drops
of the two levels add, we give the lane 0.6% and the top 1.8%. The SRAM
currents are 2.0 mW per 256x64, 1.2 mW per 256x32 and 3.0 mW per 256x128
at a read every cycle.

Top grid sizing
~~~~~~~~~~~~~~~

The top grid is sized for the current that it carries at the virus power.
The virus power of the whole block, lanes included, is 165.9 mW
(top-route-12), which is 237 mA on each rail, or 13.2 mA per bump on average over the 18 bumps of a rail. A lane
draws 33.7 mW (48 mA) and lies under about three bumps of each rail, so
those bumps carry about 16 mA each. The top's share of the drop is 1.8% of
0.7 V, or 12.6 mV.

Sign-off takes 0.401 ohm per square for M7, M8 and M9. A set of parallel
straps of width w on pitch p then has a resistance of 0.401 p / w ohm per
square of the area that it covers, along its own direction. Current leaves
a bump through the M9 straps under the pad and spreads in the M8 and M9
mesh out to about half the diagonal spacing of the rail's bumps (35 um).
For a pad of 16 um the spreading drop is about I R / (2 pi) ln(35 / 8),
where R is the mesh resistance per square.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - ohm per square
     - spreading drop at 16 mA (mV)
   * - M8, M9 before
     - 1.6
     - 25.0
     - 6.3
     - 23.7
   * - M8, M9
     - 2.0
     - 6.0
     - 1.2
     - 4.5
   * - M7 before
     - 0.544
     - 10.8
     - 8.0
     -
   * - M7
     - 0.544
     - 5.4
     - 4.0
     -

With the straps of 1.6 um on a 25 um pitch, the spreading drop alone was
the 25.3 mV (3.6%) that the first routed top measured. The deck limits M8
and M9 to 2.0 um (M8.W.5, M9.W.5) and wants 1.0 um between wide straps
(M8.S.8), so the densest pair is 2.0 um of VDD, 1.0 um of space, 2.0 um of
VSS and 1.0 um of space, on a 6.0 um pitch. That brings the spreading drop
to about a third of the share. The M9 pair under the first bump column is
centred on it, and the pad of every bump covers two or three straps of its
own rail, all of which sign-off takes as feed points.

M7 carries the current from M8 down to the lanes' M6 supply pins, which are
horizontal stripes on a 5.4 um pitch. One M7 pair every 5.4 um crosses
every stripe of every lane with a via array, about 460 crossings of each
rail in a lane, or 0.1 mA per crossing. Over the top region this takes 20%
of the M7 tracks instead of 10%. The input buffers have their own M5 straps
every 2.16 um over their M4 rails, joined to M4 and to the M6 straps above.
Their halo is the rows' own 0.54 um, so that the first rail beyond a buffer
keeps its feeds from the straps.

On the placement of top-route-12 (trial top-ir-01), this grid drops 0.92%
on VDD and 1.14% on VSS, against 3.62% and 4.04% with the grid before. The
worst nodes are then the lanes' own.

The power virus drives all four lanes at full token rate with short codes,
and its IR analysis takes every SRAM as read every cycle. The fetch port
runs at full rate until the input buffers fill, because the four lanes
together take at most 85 bits a cycle of its 102 (see the verification
plan). The virus must draw at least 25% more standard-cell power than the
sustained workload.

Clock tree and scan
-------------------

Each lane has its own tree from its ``core_clk`` pin, with skew within 80
ps. At the top the lanes' clock pins are taken off the tree builder's sinks,
because it would otherwise put them on one macro tree with the top's clock
gates (397 at RTL freeze) and balance every top register to the lanes'
insertion delay, which gave 1,000 ps of latency. After the top region's
tree is built, a trunk of its own drives the lanes. It is an H-tree in
the north strip: a root buffer at the clock pin, a middle buffer between
lanes 1 and 2, one buffer between each pair of lanes and one above each
lane's clock pin, so that every lane sees the same wire and cells. Skew
across the hierarchy is the difference between the top's register
latency and the trunk plus the lane's own insertion delay, and is held
to 100 ps. The lane's abstract stage writes its registers' mean insertion
delay beside its views, and the trunk gets delay stages at its root until
the lanes' mean register arrival reaches the median of the top's
registers. The tree builder brings the top's gated branches in early,
so after the trunk every top leaf net whose registers arrive more than 85
ps before the latest register of either level gets a delay buffer in
front of its sinks. The fabric domain is balanced the same way, against
its own latest register and within 30 ps, because the fetch FIFO's
entries sit behind clock gates and take their data from ungated
registers. Before the tree is built, every clock gate at the top moves to
the centre of its registers. The placer leaves a gate beside its enable
logic, and the tree builder roots the gated branch at the registers, so a
gate could drive 16 fF of wire to that root. The SRAM clock pins hang on
the register tree. At the top each input buffer's clock pin gets a clock
buffer of its own beside it, driven from the input of its leaf's buffer, because the nearest
ungated leaf can be 58 um away and the pin loads 25 fF.

Flip-flops are swapped to scan flops (SDFH) by a database script and
stitched by location, with the registers behind each clock gate kept
together, so that a chain crosses between gated branches of the tree,
whose arrivals differ, as seldom as it can. Each lane has 4 chains, and the
top has 3 in the core domain and 1 in the fabric domain, 20 in all, each
chain in one domain.
Synchronizer first stages and reset synchronizers stay off the chains.
At the top, hold repair gives a scan hop a margin of 5 ps instead of the
15 ps that function paths get. A hop between two flops on one leaf buffer
has about 14 ps of its own at FF, so the full margin put a buffer on
nearly every hop.
