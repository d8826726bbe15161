catalina-infl integration
=========================

The accelerator places two catalina-infl blocks, each a hard block of
585.36 x 146.34 um (85,662 um2) with its own fetch port, four token ports
and its own bumps, for eight concurrent streams. The two blocks share nothing
inside, so the chip connects each one as if it were alone: its fetch port to
the fetch unit on the north edge, its four token ports to four copy engines
on the south edge, its clocks, resets and scan, and a bump of the right
supply on every site of its bump grid. The ports and their behaviour are
those of the catalina-infl interface page, and the design behind them is in
the specification.

Unless a row names another run, every figure on this page comes from the
sign-off of release 1.0 (commit 0b88312, runs lane-eco-06 and
top-eco-03), the lane and top databases that its hand-off views are
written from. Neither level is signed off, and the items still open are
listed at the end.

Outline and pins
----------------

The block's origin is its lower left corner, and its die edge is the
boundary. Pins sit on the die edge, 0.48 um deep, on M5 on the north and
south edges and on M6 on the west edge. Nothing is pinned on the east edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - position (um)
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_stream[1:0]``,
       ``fetch_config``, ``fetch_last``, ``fetch_data[127:0]``,
       ``fabric_clk``, ``fabric_rst_n``
     - north, M5
     - x from 6.64 to 137.34, over the top region
   * - ``core_clk``
     - north, M5
     - x = 292.72, the middle of the die
   * - ``core_rst_n``
     - north, M5
     - x = 365.00, over the channel between lanes 1 and 2
   * - ``tok0_*``, ``tok0_credit``
     - south, M5
     - x from 160.24 to 239.68, under lane 0
   * - ``tok1_*``, ``tok1_credit``
     - south, M5
     - x from 270.59 to 350.03, under lane 1
   * - ``tok2_*``, ``tok2_credit``
     - south, M5
     - x from 380.94 to 460.38, under lane 2
   * - ``tok3_*``, ``tok3_credit``
     - south, M5
     - x from 491.29 to 570.73, under lane 3
   * - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west, M6
     - y from 10.96 to 130.00

That is 712 signal pins. Signals inside the block use M1 to M7, and M8
and M9 carry only the block's supply straps, so the chip routes no signal
over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode
     - shift mode
     - mean register arrival at SS, TT, FF (ps)
   * - ``core_clk``
     - 1.00 ns
     - 10 ns
     - 401.8, 306.7, 255.9
   * - ``fabric_clk``
     - 1.25 ns, asynchronous to ``core_clk``
     - 10 ns
     - 376.3, 274.1, 217.8

The two clocks of a block are asynchronous, and the block's only crossing
is its fetch FIFO, which is closed inside. A block has no path to the
other block, so the two blocks' clocks need no relation either, and the
two blocks may share the chip's core clock and fabric clock or not. Both
clocks must run during either reset.

The arrival column is the clock's mean insertion delay from the pin to the
top level's own registers in function mode, with the lanes' registers left
out, and every port budget below counts from it. The chip's registers at the
fetch port and the token ports should therefore see the clock at about the
same delay. Inside the block the core clock reaches its registers between
369.5 and 502.3 ps at SS, which is an open item (below).

Port timing
-----------

Every budget is the chip's share of the cycle. An input budget is the time
from the clock edge, taken at the block's mean register arrival, to the
input pin, and an output budget is the time that the chip needs from the
output pin to its own capture register. The minimum budgets are zero, so
an input may change from that edge on, and the block changes no output
before it. Both modes keep the function budgets on the function ports.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - function mode (ps)
     - shift mode (ps)
   * - ``fetch_valid``, ``fetch_stream``, ``fetch_config``, ``fetch_last``,
       ``fetch_data``
     - ``fabric_clk``
     - input 500
     - input 500
   * - ``fetch_ready``
     - ``fabric_clk``
     - output 500
     - output 500
   * - ``tokN_valid``, ``tokN_count``, ``tokN_data``
     - ``core_clk``
     - output 450
     - output 450
   * - ``tokN_credit``
     - ``core_clk``
     - input 450
     - input 450
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 100 each way
     - 2,000 each way
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``fabric_clk``
     - 100 each way
     - 2,000 each way
   * - ``scan_en``
     - ``core_clk``
     - low, not timed
     - input 100: changes within 100 after a ``core_clk`` edge, and
       settles within 1,000 of that edge at every fabric-domain scan flop
       and clock gate and within the 10,000 period in the core domain
   * - ``scan_mode``
     - none
     - low
     - high
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - at most 1,000 inside the block, no hold check
     - the same

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and every
output to drive 10 fF, so the chip must buffer each output close to its
pin. Sign-off times both modes at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
and FF (0.77 V, 0 C), with 30 ps of setup and 10 ps of hold uncertainty, 5%
on-chip variation on cells and nets and 10% on the SRAMs' typical-only
views. Setup binds at SS and hold at FF. Checks at a lane's clock pin take
60 ps of setup and 20 ps of hold uncertainty instead: the lane's Liberty
view gives its inputs scalar constraints without the 5% derate on the
lane's own clock tree, and flat timing at 3ac747c read 37.9 ps less setup
slack into lane 3 than the view did.

Two paths from a reset pin to an output pin have no clock. ``fabric_rst_n``
drops ``fetch_ready`` through a gate on the port, and ``core_rst_n`` gates
the token outputs. The chip should treat both as asynchronous. The block's
constraints bound each to 1,000 ps, and bound every path between the two
clocks to one core period with the clock latency left out, with no hold
check between them. A chip that times the block flat must carry these
exceptions, which are in the block's constraint files.

Resets
------

Each reset is active low, may be asserted alone at any time and
asynchronously, and is released inside the block through a synchronizer in
each domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``fabric_clk`` cycles
     - ``fetch_ready`` falls within 3 ``fabric_clk`` edges, and token beats
       may still leave for up to 12 ``core_clk`` edges, until the internal
       reset acts. Everything in the core domain then returns to its reset
       value, configuration included. Every word taken before is lost, and
       the fetch unit must restart every stream. The copy engines must be
       reset with it, dropping the beats they hold without returning credit.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles and 16 ``core_clk`` cycles
     - ``fetch_ready`` falls at once. The words in the fetch register and
       the 8-entry crossing FIFO are lost, and every open stream of an
       enabled ID ends with one ``FABRIC_RESET`` end token. Configuration
       is kept.

No order is required between the two, because the crossing FIFO is
released only after both domains have seen both resets end. After the
last reset ends, ``fetch_ready`` rises within 16 ``core_clk`` cycles. At
power-up we recommend the testbench's sequence, which holds both resets low
for 24 core cycles with both clocks running and releases the core reset
about three core cycles after the fabric reset. The project's four-state
reset check starts from unknown register contents, holds both resets for
the minimum lengths and finds no control output unknown after the release,
on the RTL and on the top's synthesized netlist.

Scan
----

Each block has 20 scan chains, each in one clock domain, with its inputs
and outputs on the west edge. In shift mode ``scan_mode`` is high,
``scan_en`` is high while the chains shift, and both clocks run at 10 ns.
The test controller switches ``scan_en`` within 100 ps after a
``core_clk`` edge, a shift period before the core edge and at least
1,000 ps before the fabric edge that must see it. ``scan_en`` is also the test
enable of every clock gate. ``scan_mode`` reaches no logic and stands at
the port for the chip's test controller. In function mode both are held
low and ``scan_out`` carries no meaning.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops each
   * - 0 to 15, chains 4N to 4N+3 in lane N
     - ``core_clk``
     - 562, and 563 in chains 4N+3
   * - 16 to 18, top level
     - ``core_clk``
     - 1,805, and 1,806 in chains 17 and 18
   * - 19, top level
     - ``fabric_clk``
     - 1,203

The longest chain therefore takes 1,806 shift cycles, 18.1 us at 10 ns.
The 13 synchronizer first stages and the 6 flip-flops of the reset
synchronizers stay off the chains. The project's shift check
(``scripts/scan_shift.py``) delivered its pattern through all 20 chains of
top-eco-11's final top database with lane-eco-13's final database inside,
holding both resets released and both clocks on one 10 ns clock.

Power
-----

The block has two supplies, VDD and VSS, at 0.70 V nominal (0.63 V at SS
and 0.77 V at FF). Its layout has no supply pins. It is fed from the bumps
over it, through the V9 and pad shapes that the chip's bump layer adds on
top of the block's M9 straps.

The block's top supply layer is a set of vertical M9 straps, 2.0 um wide,
in VDD and VSS pairs every 6.0 um with 1.0 um between the straps. The pair
at the first bump column is centred on it, with the VDD strap 1.5 um west
of the sites' centre and the VSS strap 1.5 um east of it, so the VDD
straps lie at x = 16.18 + 6k um and the VSS straps at x = 19.18 + 6k um.
The VDD straps run from y = 2.77 to 142.57 um and the VSS straps from y =
5.77 to 139.57 um. Horizontal M8 straps of the same width and pitch take
the current down to M7, whose straps cross every M6 supply stripe of every
lane with a via array. Each 16 um pad covers two or three straps of its
own supply (42 strap runs on each supply in all).

The bump grid has 36 sites, three rows of twelve at a pitch of 50 um, with
16 um pads. The first site is at (17.68, 23.17) um from the block's
origin, so the sites are at x = 17.68 + 50i and y = 23.17 + 50j. A site is
VDD where i + j is even and VSS where it is odd, which gives 18 bumps on
each supply. Two blocks placed with their origins a whole number of
pitches apart keep their sites on one grid of the chip, and an even total
number of pitches between them also keeps the two checkerboards in step.
Each bump's V9 cuts must land on its own supply's straps only, since the
pad also covers straps of the other supply.

.. list-table:: Power of one block, power virus at TT
   :header-rows: 1

   * - part
     - power (mW)
   * - four lanes, 33.72 mW each from the lane's own sign-off
     - 134.87
   * - four input buffer SRAMs, each 2.85 mW from the kit's Liberty view
       and 3.0 mW that the specification adds for a read every cycle
     - 23.38
   * - top-level standard cells
     - 7.62
   * - block
     - 165.87

The virus drives all four lanes at their full token rate with every SRAM
read every cycle, and every SRAM figure rests on typical-only views, so the
power is an estimate. At 0.70 V the block draws 237 mA on each rail at the
virus power, or 13.2 mA a bump on average, and 296 mA at 1.25 times the
virus power, the condition of the specification's IR drop limit. Two
blocks draw 474 mA and 592 mA on each rail.

The specification allows the block a static drop of 3% per rail at 1.25
times the virus power, and shares it as 0.6% in the lane and 1.8% in the
top level at the virus power itself. At the virus power the lane drops
0.29% (2.02 mV) on VDD and 0.26% (1.84 mV) on VSS, and the top level
0.92% (6.41 mV) on VDD and 1.14% (7.97 mV) on VSS with its sized grid.
Sign-off takes the
supply as ideal at five feed points along each bump's strap, so these
figures leave out the bumps, the package and the chip's own grid.

Hand-off views
--------------

``make handoff`` collects the views of the current databases in
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - top level (``catalina_infl``)
     - lane (``infl_lane``)
   * - layout
     - GDS with the lanes' layout merged in
     - GDS
   * - netlist
     - final Verilog netlist, lanes as instances
     - final Verilog netlist
   * - abstract
     -
     - LEF
   * - timing model
     -
     - Liberty at SS, TT and FF
   * - parasitics
     - SPEF at SS, TT and FF
     - SPEF at SS, TT and FF
   * - constraints
     - SDC of the function and shift modes
     - SDC of the function and shift modes
   * - activity
     - switching activity of the power virus and of the workload
     - switching activity of the power virus
   * - IR drop
     - voltage file of each supply and its map
     - voltage file of each supply and its map
   * - manifest
     - the run names, commits and checksums of every file
     -

The kit has one set of extraction rules, so the three corners' SPEF files
carry the same parasitics. No abstract or timing model of the whole block
is written, so the chip times a block from its netlists, SPEF and the
lane's Liberty views, or flat. The lane's views ignore the slew at an
input, and carry a 60 ps slew limit on every data input so that the
repair of whoever times the block by them holds its pins under it. For
release 1.0, ``make handoff`` wrote
35 files (474 MB) with the manifest, every view of the table. The manifest names commit 0b88312
with ``runs/signoff.csv`` modified, since ``make signoff
SIGNOFF_FLAGS=--record`` rewrites that file.

Open items
----------

These are the figures of release 1.0 unless a row names another run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - what it means for the chip
   * - lane throughput
     - 0.426 tokens per cycle on the lowest lane against 2.0 (the model's
       bound under the lane's round timing is 0.82 on text-like data)
     - a block decodes the workload at about a fifth of the goal's rate
   * - top-level hold
     - 7 endpoints miss by up to 4.1 ps at FF (9.3 ps in all), in both
       modes; setup is met. The latest layout, top-eco-11 (not a
       release), meets hold at every corner in both modes (+5.0 ps at FF)
     - none at the ports
   * - lane setup and hold
     - 9 ``link_in_data`` ports miss setup by up to 10.2 ps at SS and one
       misses hold by 5.2 ps at SS, against the lane's own budgets. The
       latest layout, lane-eco-13, meets setup (+2.8 ps at SS) and hold
       (+4.1 ps at SS, +4.4 ps at FF)
     - none
   * - flat setup across the levels
     - -4.8 ps at SS on the link into lane 3. In lane-eco-13 and
       top-eco-11 flat timing misses setup by 4.8 ps at SS on one other
       path, from lane 3's last flop of scan chain 13 to ``scan_out[13]``
       in function mode, and meets hold (+5.0 ps at FF)
     - none at the ports in function mode, where ``scan_out`` is not
       used; shift mode gives the path 2 ns of its 10 ns period
   * - the lane view's feed-through arcs
     - the arcs ignore the input slew. Measured on lane-eco-10 at SS, a
       feed-through costs 0.22 to 0.27 ps more for each ps of slew from
       10 to 60 ps, so at the 60 ps limit it is 11 to 13 ps slower than
       the view says. The top's 30 ps of extra setup uncertainty at a
       lane's clock pin counts 10.9 ps for the feed-throughs into lane 3,
       where this curve gives up to about 23 ps at the slews of the final
       top (50.5 ps at lane 0, 37.3 ps at lanes 1 to 3)
     - time the lanes' link paths flat, from the netlists and SPEF, as
       the block's own flat timing check does; the view
       alone can read them up to about 12 ps too fast
   * - views
     - no abstract or timing model of the whole block
     - the chip times the block from its netlists and SPEF
