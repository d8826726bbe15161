Runs
====

``runs/signoff.csv`` is written by ``signoff run --record`` and holds the
main figures that the sign-off's record check compares against. Below is
one row per run of the flow that decided something. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, from the flow's own
reports, and hold at FF. SRAM timing comes from typical-only views with a
10% derate, so every figure here is an estimate until sign-off. Area is
the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - lane-place-01
     - lane
     - first lane RTL, working tree of 05:30
     - global placement
     - -250.5
     - -80.8
     - -8.4
     - not routed
     - not routed
     - 42,195 instances
     - 4,010 (synthesis)
     - 53.3%
   * - lane-place-02
     - lane
     - working tree of 07:20, before e6afebb
     - global route
     - -134.2 (global route), -135.5 (placement)
     - -26.7
     - 14.9
     - 0
     - not routed
     - 33,915
     - 4,257
     - 52.7%
   * - lane-route-01
     - lane
     - working tree of 05:50
     - detailed route
     - -173.9
     - -25.0
     - 17
     - 0
     - 0
     - 39,206
     - not recorded
     - 53.1%
   * - lane-route-02
     - lane
     - working tree of 07:20, BUFx6f port buffers
     - detailed route
     - -136.3
     - -21.9
     - 19
     - 0
     - 0
     - 36,832
     - not recorded
     - 52.7%
   * - lane-place-03
     - lane
     - 4e765d5 (CI run on a clean clone)
     - global placement
     - -74.5
     - -8.4
     - -5.1
     - not routed
     - not routed
     - 33,338
     - 4,212
     - 50.8%
   * - top-place-01
     - top
     - working tree of 07:25, before e6afebb
     - global placement
     - -196.2
     - -5.5
     - 10.2
     - not routed
     - not routed
     - 29,544
     - 4,889
     - 77.3% with the lanes as macros
   * - top-cts-01
     - top
     - working tree of about 08:50
     - clock tree, stopped
     - -219
     - -9.5
     - -121 (repair stalled)
     - not routed
     - not routed
     - 30,841 before hold buffers
     - not recorded
     - not recorded
   * - lane-place-04
     - lane
     - 221018d, four candidates
     - global placement
     - -37.8
     - -2.5
     - -4.7
     - not routed
     - not routed
     - 23,982
     - 3,118
     - 50.6%
   * - lane-cts-02
     - lane
     - 221018d
     - clock tree, stopped at global route
     - -120.3
     - not recorded
     - 11.8
     - not routed
     - not routed
     - 24,486
     - 3,203
     - 51%
   * - lane-place-05
     - lane
     - 9b3d767, link and fill registers ungated
     - global placement
     - -39.6
     - -2.4
     - -4.3
     - not routed
     - not routed
     - 24,311
     - 3,178
     - 51.1%
   * - top-place-02
     - top
     - ad13def, lane views written from lane-place-04's placement
     - global placement
     - -60.3
     - -0.7
     - 10.5
     - not routed
     - not routed
     - 30,306
     - 5,022
     - 78.8% with the lanes as macros
   * - lane-route-03
     - lane
     - 9b3d767 RTL, link budgets of e8eacd9
     - GDS and abstract, sign-off run
     - -20.0 (sign-off, SS, ports); -51.1 (flow)
     - -0.61 (sign-off)
     - met (sign-off, FF)
     - 0
     - 0 (router)
     - 26,198
     - 3,374
     - 52.5%
   * - top-place-03
     - top
     - 8a7d6bd, lane-route-03's views
     - global placement
     - -43.2
     - -0.14
     - 10.2
     - not routed
     - not routed
     - 29,937
     - 4,956
     - 78.8% with the lanes as macros
   * - top-cts-02
     - top
     - 8a7d6bd, lane trunk of e812dbf
     - clock tree, stopped
     - not recorded
     - not recorded
     - -89.9 (repair ran out of buffers)
     - not routed
     - not routed
     - 29,937 and 7,731 hold buffers
     - not recorded
     - not recorded
   * - top-cts-03
     - top
     - 8a7d6bd, grouped chains and balanced levels
     - clock tree; global route stopped
     - -72 (placement parasitics)
     - not recorded
     - 14.9
     - stopped (pin access)
     - not routed
     - 29,937 and 3,682 hold buffers
     - not recorded
     - not recorded
   * - top-route-01
     - top
     - 8a7d6bd with d51d235's outline, chains and tree
     - global route, not converged
     - -55.4 (placement); -258.8 after the tree (flow's figure)
     - not recorded
     - 14.7
     - 129 gcells after 25 extra iterations, 103 after 10 more
     - not routed
     - 29,937 and about 3,700 hold buffers
     - not recorded
     - not recorded
   * - top-route-02
     - top
     - 788809d with the token gating of 3ac6591, the floorplan of c33139f and the trunk of 8af912f; lane-route-03's views
     - global route (repair stopped)
     - -199.4 (placement); -431.9 after the tree (flow's figure, the reset-input artifact)
     - not recorded
     - 13.8
     - 0 after 15 extra iterations
     - not routed
     - 30,306 and 4,162 hold buffers
     - not recorded
     - 78.8% with the lanes as macros
   * - top-place-04
     - top
     - 788809d, floorplan of c33139f and trunk of 8af912f, no fence; lane-route-03's views
     - global route (stopped)
     - -77.4 (placement); -263.5 after the tree (flow's figure)
     - -1.24 (placement)
     - 10.5
     - 2 gcells after 20 extra iterations
     - not routed
     - 29,821 and 4,188 hold buffers
     - 4,940 (placement)
     - 78.7% with the lanes as macros
   * - lane-route-04
     - lane
     - 9b3d767 (lane RTL unchanged since); flow of 7aa7182
     - GDS, abstract, whole sign-off
     - -12.4 (sign-off), -15.3 (flow)
     - -0.11 (sign-off)
     - -6.4 at SS on input ports (sign-off)
     - 0
     - 0
     - 25,505 (taps, fill apart)
     - 3,320
     - 52.1%
   * - top-route-03
     - top
     - 3ac6591; flow of 7aa7182 with lane-route-04's views
     - detailed route, stopped (60% of the first iteration after 73 minutes)
     - -209.7 (global route, flow's figure)
     - not recorded
     - 5.6 (global route)
     - 0 after 14 extra iterations
     - not routed
     - 45,182 with taps and about 5,200 hold buffers
     - not recorded
     - not recorded
   * - lane-eco-01
     - lane
     - 9b3d767; lane-route-04 with the ECO stage of 1c333df
     - ECO, GDS, abstract; sign-off of timing, layout, decks and equivalence
     - -10.2 (sign-off)
     - -0.038 (sign-off)
     - -5.2 at SS on one input port (sign-off)
     - 0
     - 0
     - 25,549 (taps, fill apart)
     - 3,281
     - 52.2%
   * - top-route-04
     - top
     - 3ac6591; flow of 1722d2d with lane-route-04's views
     - detailed route, stopped in its second iteration (24,789 violations after the first, 101 minutes)
     - -156.7 (global route, flow's figure)
     - -34.3 (global route)
     - -55.0 at FF (global route)
     - 0 after 21 extra iterations
     - not routed
     - 44,684 with taps, 2,211 hold buffers
     - 6,021 with taps
     - not recorded
   * - top-route-06
     - top
     - d162430 with the strips, clock gate and fabric steps of c46549d, before its reset trees; lane-eco-01's views
     - global route; detailed routing outside the flow stopped in its second iteration (20,811 violations after the first, 111 minutes on 8 threads)
     - -218.7 (global route)
     - -58.7 (global route)
     - met (global route)
     - 0 after 7 extra iterations
     - not routed
     - 35,690 and 6,166 taps, 1,788 hold buffers
     - 5,592
     - not recorded
   * - top-route-07
     - top
     - flow of c46549d; lane-eco-01's views
     - global route; detailed routing stopped in its first iteration to free the cores for the trials
     - -38.9 (global route)
     - -1.4 (global route)
     - met (global route)
     - 0 after 4 extra iterations
     - not routed
     - 35,281 and 6,166 taps, 1,659 hold buffers
     - 5,547
     - not recorded
   * - top-route-08
     - top
     - top-route-07's placement; the tree builder without level balancing
     - clock tree, stopped (the same trees as top-route-07)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - not recorded
   * - top-route-09
     - top
     - flow of c46549d; the rank tables with one clock gate for eight entries (not committed)
     - global route
     - -67.8 (global route)
     - -3.7 (global route)
     - met (global route)
     - 0 after 4 extra iterations
     - not routed
     - 39,137 and 6,166 taps, 927 hold buffers
     - 5,829
     - not recorded

Records
-------

lane-place-01
~~~~~~~~~~~~~

The first synthesis of the full lane gave 35,722 cells at six candidates,
against the estimate of 22,000 and the limit of 44,000. Placement ended 250
ps short. The worst path ran from a literal/length copy through the entry
decode and the chain builder into the address of a distance copy::

    u_tables.g_litlen[0].u_copy.u_ram/rd_out[3] (fakeram_256x64)   239.80
    ...
    u_tables.g_distance[0].u_copy.u_ram/addr_in[6] (fakeram7_256x32) 1170.53
    slack (VIOLATED)                                                -250.53

The distance address was chosen from the decoded chain in the same cycle
as the table read. The lane RTL was then reworked: the chain is built by
pointer doubling with one-hot slot use, the distance address is chosen
from candidate 0 or its successor only, and the shifter takes its largest
step first.

lane-place-02
~~~~~~~~~~~~~

After the rework the lane placed at 51.1% utilization with 11.2% SLVT and
reached global route with no overflow on any layer (M2 34%, M3 37% of the
tracks). Two paths remained over::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: tok_valid (output port clocked by core_clk)
    slack (VIOLATED)                                                -135.47

    Startpoint: u_tables.g_litlen[2].u_copy.u_ram
    Endpoint: u_tables.g_distance[1].u_copy.u_ram
    slack (VIOLATED)                                                -123.41

The first is a port-to-port path: ``tok_valid`` was gated by the reset
input and fanned out to the 128 data bits. The gate was taken out, since
the output register is cleared at the first edge of the reset anyway. The
second is the table-read cycle of the design review's finding DR-11, and
it is the lane's open timing item.

top-place-01
~~~~~~~~~~~~

The top was placed with the four lanes as macros from the lane's abstract,
the four input buffers in two facing pairs at the west end and the strips
along the north and south edges. Setup ended 196 ps short. The top's cells
came to 29,544. A separate synthesis of the builder alone gives about
14,400 cells, 1,000 of them for the candidate offsets. The top is over its
estimate of 12,000 and over the cell limit of 24,000 of the top's
configuration, which the size check applies with a factor of 1.5 to the
synthesized netlist.

lane-route-01 and lane-route-02
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane went through clock tree, routing, GDS and its abstract on two
earlier RTL states, with no router DRC markers and hold at +17 to +19 ps.
The routed WNS was -136 ps on the second, on the same table-read cycle
(``u_decoder.match_code_view`` -136 ps, distance SRAM address -120 ps) and
on ``u_decoder.position`` to ``u_decoder.view`` (-89 ps). Register clock
arrivals spread over 76 ps among flip-flops, and over 96 ps with the SRAM
clock pins, which is over the 80 ps skew target: the hook hangs each SRAM
clock pin on the nearest register's leaf net, which makes the SRAMs up to
20 ps later than the latest flip-flop, exactly on the SRAM-launched worst
paths. The full lane flow took 86 minutes on 8 threads, 55 to 63 of them
in detailed routing. The top placement used these views.

lane-place-03
~~~~~~~~~~~~~

The landing checks placed the lane from a clean clone at commit 4e765d5 in
616 s. With the reworked output stage and the candidate offsets, WNS at
placement is -74.5 ps, on the literal/length SRAM output into both
distance SRAM addresses (32 endpoints) and into ``match_code_view`` (-68.5
ps). SLVT is 18.3% of cells. Utilization fell to 50.8% as the RTL shrank,
so the outline in ``flow/sizes.json`` is to be derived again at RTL freeze
(about 119.7 x 149.6 um fits it).

top-cts-01
~~~~~~~~~~

The top's clock tree step stopped in hold repair at -121 ps, on paths
between entries of the builder's rank table (``g_entry[11]`` to
``g_entry[154]``, ``value[7]/SI``), after about 4,800 hold buffers. The
table has one clock gate per entry, so the likely cause is skew between
the gated branches, and the scan path between neighbouring entries has no
logic to absorb it. The run was stopped after 50 minutes. The worst setup
path runs from an input buffer's output through the stream select to lane
3's link register: about 320 ps to lane 0's west edge, where the budget
leaves 210 ps after the SRAM output, then 162 to 171 ps in each lane, whose
views were written with the smaller port buffers.

lane-place-04: four candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With six candidates the lane synthesized to 32,867 cells and placed at
33,338, half again the estimate of 22,000. A generic synthesis of the lane
at four candidates gave 19,275 cells against 28,009 at six, and the model
put the workload cost at under 1%, so the candidate count was set to 4
(specification, Candidate count). The flow's synthesis then gave 24,758
cells and 2,831 um2 of standard cells. The outline was derived again for
53% (104.328 x 130.41 um) and the two macro columns hold two copies each.

.. list-table::
   :header-rows: 1

   * - top-route-05
     - top
     - 3ac6591; flow of this record's commit, from top-route-04's placement with lane-route-04's views
     - global route, stopped in its hold repair
     - -2.5 after the tree (flow's figure)
     - not recorded
     - 4.8 after the tree
     - not recorded
     - not routed
     - 569 hold buffers after the tree
     - not recorded
     - not recorded
   * - figure
     - lane-place-03 (6 candidates)
     - lane-place-04 (4 candidates)
   * - placed cells
     - 33,338
     - 23,982
   * - WNS at placement
     - -74.5 ps
     - -37.8 ps
   * - utilization
     - 50.8%
     - 50.6%
   * - SLVT share
     - 18.3%
     - 20.4%

The worst path is still the table-read cycle, from a literal/length copy
to a distance copy's address, with four candidates to select from instead
of six::

    u_tables.g_litlen[2].u_copy.u_ram/rd_out[0] (fakeram_256x64)        239.80
    u_tables.g_distance[0].u_copy.u_ram/addr_in[5] (fakeram7_256x32)   928.99
    slack (VIOLATED)                                                   -37.75

lane-cts-02
~~~~~~~~~~~

The clock tree on lane-place-04 put every clock gate's clock pin about 210
ps ahead of the registers under it::

     321.83 source latency fill_valid$_SDFF_PN0_/CLK ^
    -111.87 target latency u_long_table.u_gate.u_icg/CLK ^

Repair then stopped at -120 ps on the enables of the link and fill
register gates, whose enables come from the far end of the feed-through::

    u_fill_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1050.06 1160.16 -110.10 (VIOLATED)
    u_link_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1057.27 1157.24  -99.97 (VIOLATED)

The next worst were the feed-throughs themselves, 12 to 40 ps over the
lane's 85 ps budget. The run was stopped in global routing. The link and
fill registers now load at every edge and count only with their valid
flags (9b3d767), which removes both gates; lane-place-05 is that RTL.

top-place-02
~~~~~~~~~~~~

To start the top before the lane is routed, timing views were written
from lane-place-04's placement with placement parasitics (a scratch run,
not a flow stage). With them the top placed at -60.3 ps. The worst paths
were the builder's rank-table read (-60 ps), whose decoder is shared with
the sort pass's writes, so the write-rank arithmetic ran into the read
multiplexer; the crossing FIFO's read pointer (-37 ps), whose pop decided
the increment; lane 3's link input (-28 ps); and ``tok3_valid`` (-16 ps),
gated by a reset synchronizer 450 um away in the top region::

    u_builder.u_litlen.capture_symbol[5]$_DFF_P_/D   946.54 1006.86  -60.31 (VIOLATED)
    u_fifo.read_gray[2]$_SDFF_PN0_/D                 934.76  971.49  -36.72 (VIOLATED)
    u_lane3/link_in_data[49] (infl_lane)             848.13  876.17  -28.04 (VIOLATED)
    tok3_valid (output)                              520.00  535.86  -15.86 (VIOLATED)

The RTL then registers the rank-table writes, lets the FIFO's pop choose
between precomputed next pointers, and gives each token port its own
reset synchronizer. A trial clock tree on this placement reached 3.7 ns of
latency, because the placement-stage views carry an unbuilt lane clock
net as the lane's insertion delay, so the top's tree waits for the routed
lane's views.

lane-route-03: the first routed lane at four candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane at 9b3d767 went through clock tree, routing (no overflow, 0 router
markers, 68 minutes of detailed routing on 8 threads), GDS and its three
timing views. The flow used the link budgets of e8eacd9 (860 ps on every
link and fill input). After the tree the worst paths were the captures of
``fill_valid`` and ``link_valid``, whose inputs come from the top's
registers, so the link control bits and the fill bus got a budget of their
own (700 ps) before the sign-off run.

The sign-off run (``signoff run signoff/infl_lane.toml``, with the 700/860
ps budgets) read::

    OPEN  slack        34 of 36 items passed
          fail setup/func/SS: -0.019951 ns, core_rst_n to u_long_table.u_gate.u_icg/ENA;
               78 of 4888 endpoints miss, by 0.6062 ns in all
          fail output_setup/func/SS: -0.01069 ns, link_in_data[56] to link_out_data[56];
               7 of 309 endpoints miss
    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 7 pins over; worst _36709_/A1 0.3291 ns (at most 0.32)
          fail port_buffers: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  structure    6 of 7 items passed
          fail unread_input: scan_mode
    FAIL  sdc          18 of 20 items passed
          fail output_delay/func: fill_out_addr[0] ... [0, 0] ns (max above 0)

The whole run took 2 hours 10 minutes on 4 threads beside other runs. It
passed 22 checks, among them equivalence, the RTL against the final
netlist, LVS, DRC (0 violations from 258 rules, on 36 of the die's 154
windows), gate-level simulation from three random starts and all ones (24
of 24), the bench (15 of 15), coverage, routing, grid, crossings, clocks
(skew 26 ps, port-register skew 13.7 ps at FF, clock slew 50.5 ps), power
and IR drop::

    power total pass 31.82 mW on the run test=virus, mode func, corner TT
          (27.36 mW of it in the SRAMs, from the specification's figures)
    ir drop/VSS pass 0.365 % (at most 0.6), 2.56 mV at delaybuf_5_core_clk
    ir drop/VDD pass 0.27714 % (at most 0.6), 1.94 mV at clkbuf_leaf_26_core_clk_regs

The IR run feeds the lane at its M6 pins with ideal supplies, as the
lane's share of the limit intends. Mutants failed at the lane's own draw,
18 of 30 caught (60%, 8 more proved equivalent), with survivors in the
chain builder's final-unit step and the predictor's far-link select. The
record check failed because ``runs/signoff.csv`` has no row yet; it is
written by a whole run with ``--record``, which this one was not. Every setup miss is on
an input port against the project's own lane budgets (the reset at 400 ps,
link data at 860 ps) or on a feed-through. Hold met at FF. The fixes that
followed are in the flow but not in this database: scan outputs that were
tied low get a port buffer when stitched, repair keeps 10% under the slew
limits, ``scan_mode`` is listed as an unread input with its reason, and the
feed-through outputs carry a 10 ps output delay with link data at 850 ps.
The database figures (placement parasitics): 26,198 cells, 3,374 um2 of
standard cells, 52.5% of the core, SLVT 17.7%.

top-place-03 and the top's clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With lane-route-03's views the top placed at -43.2 ps; the remaining misses
were scan inputs reaching lane 3 in function mode and the crossing FIFO's
read pointer. The stock clock tree then put the lanes' clock pins on one
macro tree with the 388 clock gates and balanced the top's registers to the
lanes' insertion delay::

    1000.27 source latency g_stream[0].u_buffer.u_sram.u_ram/clk ^
    -512.14 target latency u_lane2/core_clk ^
     509.70 setup skew

The lanes now get a trunk of their own in the north strip (e812dbf). In
top-cts-02 the register tree came to about 470 ps and the lane pins to 100
ps, but hold repair stopped with ``RSZ-0060 Max buffer count reached`` after
7,731 buffers, stuck at -89.9 ps on scan inputs: chains stitched by
location crossed between gated branches at every step. Chains now keep each
clock gate's registers together and the tree builder balances levels across
the gates (d51d235). In top-cts-03 hold repair then closed with 3,682
buffers (+14.9 ps), and setup with placement parasitics stood at -72 ps,
on link data into lane 3, scan inputs in function mode and the builder's
reader behind an input buffer's late clock.

Global routing of top-cts-03 stopped at pin access::

    [ERROR DRT-0073] No access point for u_lane0/core_clk (infl_lane).
    [ERROR DRT-0073] No access point for u_lane2/core_clk (infl_lane).

At a lane pitch of 110.328 um every other lane sat half an M5 track off the
grid, so its M5 pins missed the tracks. The outline now rounds the pitch up
to whole M5 tracks (110.352 um, channels of 6.024 um), and the top was run
again from its floorplan.

top-route-01
~~~~~~~~~~~~

With the lane pitch on whole M5 tracks the top was placed again (-55.4 ps)
and its tree built as in top-cts-03: hold repair closed at +14.7 ps with
about 3,700 buffers, and the flow's setup figure after the tree read
-258.8 ps. Global routing then ran its 30 extra iterations against
overflow. After 5 iterations 969 gcells overflowed, nearly all horizontal,
along the top region's east side (x 140 to 260 um, y about 100 um) and
between the input buffers; after 25, 129 remained, all in the column of
the second buffer pair (x 80 to 100 um) from the south strip to the north
edge. The router then took the double-spacing rule off a clock net and
began a second round of 30, which still had 103 such gcells after its 10th
iteration (``GRT-0273 Disabled NDR (to reduce congestion)``). Over an input buffer only M6 carries horizontal wires, and the two
facing pairs leave the logic below and beside them one narrow column to
cross, so the region's floorplan is the next fix: a wider top region or
buffers turned so their pin sides face the logic. The run was still in
global routing when the work landed, so the top has no routed database,
GDS or sign-off run yet, and the setup figure after the tree is not
broken down here.

top-place-04 and top-route-02: the region's floorplan, the trunk and the reset budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs used lane-route-03's views. The congestion report of top-route-01
named where the overflow came from: 530 pins of each buffer pair escaped
into an 8.6 um gap between the two buffers, and the logic they fed sat in
one column below. Each pair now faces across a column of logic about 31 um
wide, with the inner buffers back to back and a column of about 11 um on
the region's east side (c33139f). In top-route-02 global routing then
converged::

    [INFO GRT-0102] Start extra iteration 15/30
    Total          3931461        677346           17.23%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:07:00

After 5 iterations 1,934 gcells overflowed, most over lane 0 where the top
has no horizontal layer, and after 10 iterations 14 were left, in the
first column's north end. top-place-04, without the status fence, came to
2 gcells after 20 iterations and was stopped.

.. image:: pictures/top_route02_place.png
   :width: 100%

The placer left the first column almost empty and packed the logic into
the second column and below the buffers.

The lanes' trunk is now an H-tree balanced to the top's registers
(8af912f). On the clock-tree database of top-route-02 with placement
parasitics at SS::

    Lane clock trunk: lane pins at 227.4 ps, target 212.7 ps (lane insertion 237.7 ps).
    lane pins 227.0, 227.3, 227.6, 227.9 ps (were 115.4, 115.4, 181.3, 203.6)
    top registers 377.5 to 501.0 ps, median 450.4 (were 399.6 to 537.8)

No delay stage was needed: the tree alone brings the lanes' mean register
arrival (465 ps) within 15 ps of the top's median. The status registers,
fenced into the region's north-east corner, no longer arrive late; the top's
own spread is now set by the request unit's result registers (about 377 ps)
at the early end, so skew across the levels still reads about 124 ps here.

The flow's setup figures after the tree (-263.5 and -431.9 ps) came from
the constraints, not the layout. The raw resets' input delay was taken
from the mean clock arrival (440 ps), and the one-period bound, which
drops clock latency at the capture end only, lost that much. The token
outputs gated by ``core_rst_n`` read -423 ps; with the input delay counted
from the clock's source they read +17 ps on the same database (68c0ac1).
The free scan controls fell under the crossing bound into the fabric
domain (-360 ps), which sign-off never times; they are now out of setup
repair in the flow. With the token count and data gated as well (3ac6591),
``core_rst_n`` fans out to about 300 gates along the south edge.

lane-route-04: the lane rebuilt with the current flow, and its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane was built again from synthesis with the flow of 7aa7182 (link
budgets of 700 and 850 ps with a 10 ps output delay, a 10% slew margin,
buffered scan outputs) and signed off with ``signoff run
signoff/infl_lane.toml`` (whole run, without ``--record``; the figures
in ``runs/signoff.csv`` were then written from the same database by two
runs with ``--record`` and ``--only``, one of size, placement and routing,
one of bench, power and slack, which gave the same slack as the whole
run). Detailed
routing took 77 minutes on 8 threads on a loaded machine and ended with
no violations after 5 iterations (9,481 markers after the first).

.. image:: pictures/lane_route04_final.png
   :width: 60%

Against lane-route-03 the input-port setup miss shrank from -20.0 to -12.4
ps and from 78 to 24 endpoints, all of them ``link_in_data`` into its
capture registers; the reset and the feed-throughs now pass. Two misses
are new. Hold at SS misses by 6.4 ps on 8 ``link_in_data`` ports against
their 40 ps minimum input delay, and 17 pins at FF exceed the 0.32 ns slew
limit by up to 4% (0.334 ns), so the slew margin, which repair applies at
the corner it repairs, did not reach the fast corner. The drop on VDD
rose from 0.277% to 0.713% against the lane's 0.6% share, at a leaf clock
buffer beside the distance copies::

    fail drop/VDD: 0.71343 % (at most 0.6), 4.99 mV at clkbuf_leaf_19_core_clk_regs (65.448, 48.87)

The lane's power under the virus is the same as before (31.9 mW), so the
drop comes from where this build put its clock buffers against the M6
grid, not from more current; that is not yet analysed. The own checks on
this database: SLVT 19.6% of 25,505 cells, utilization 52.1% at a width
ratio of 0.800, skew 41.0 ps at SS and 37.4 ps at FF (register and SRAM
clock pins), all passing.

top-route-03: the top with the new floorplan, trunk and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from synthesis at 3ac6591 with lane-route-04's views.
The trunk again needed no delay stage (lane pins at 227.9 ps against a
target of 198.8 ps with the lane's 244.0 ps insertion). After the tree
hold repair closed at +14.3 ps with 4,474 buffers and setup stood at
-93.8 ps. Global routing converged after 14 extra iterations with no
overflow, and its repair added 706 hold buffers and left setup at -209.7
ps on 962 endpoints. The worst paths at the tree, with placement
parasitics::

    scan_out[12] (output)                 984.32 1093.60 -109.28 (VIOLATED)
    g_stream[0].u_stream.end_queue[1][6]$_DFFE_PP_/D   1350.40 1439.50  -89.10 (VIOLATED)
    u_builder.u_litlen.capture_symbol[8]$_DFF_P_/D     1312.36 1384.25  -71.89 (VIOLATED)

The scan outputs of lanes 2 and 3 cross the die to the west edge with a
400 ps function-mode budget, which the chains never use in that mode; the
stream's end queue and the builder's capture registers are function paths
that need work.

.. image:: pictures/top_route03_grt.png
   :width: 100%

Detailed routing started at 20:55 and was slow: after 73 minutes its
first iteration was 60% done with 12,653 violations, so it was stopped to
leave the cores to the lane's record run, and the top has no routed
database, GDS or sign-off run from this session. The picture shows why it
struggles. The logic sits in one dense cluster below the buffers and in
the second column, while the first column and the region's south-west
corner stay almost empty, and the about 5,200 hold buffers of the tree and
global route went into that cluster. Fewer hold buffers (most sit behind
the rank table's 286 entry clock gates) and a lower placement density at
the top are the next things to try.

lane-eco-01: the ECO stage on lane-route-04
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's last misses after lane-route-04 were small and local, so they
went to a scripted stage on the routed database (``flow/common/eco.tcl``)
instead of a new build. The stage extracts the routed database in a child
session, reads the SDC after the parasitics, repairs, reroutes only the
changed nets and extracts again for its report::

    corner check    WNS before   TNS before    WNS after    TNS after
    slow   setup        -11.98      -104.53       -10.25       -38.17
    slow   hold          -6.22       -28.37        -4.99        -4.99
    fast   setup         39.90         0.00        38.27         0.00
    fast   hold           7.81         0.00         5.36         0.00
    slew/cap/fan            17                         0

The drop on VDD came from the rail ends east of the distance copies. Those
rows start at the copies' 4.32 um pin-side blockage, and the first via
from the rails to an M5 strap is 3.9 um further east, because the strap
before it lies over the blockage with no rows under it. A leaf clock
buffer and a dummy load shared each of the two worst rails' unfed ends.
The stage finds clock cells more than 1 um beyond the last feed of their
rail and moves them onto it (37 cells here), so no change to the grid was
needed. The link inputs are harder. Each input buffer at the west edge
drives a feed-through wire of up to 100 um, and the capture register taps
it 35 to 77 um away with a 90 ps slew at D, which leaves a window of about
30 ps between the setup and hold budgets at SS. Hold repair would not
delay a net that the feed-through shares, so the stage puts a buffer in
front of a missing register's clock pin (setup) or D pin (hold) where its
other checks allow it (25 registers). Some of these buffers overshot,
because their new wires had no parasitics when the buffer was chosen.

.. list-table:: lane-route-04 against lane-eco-01 (sign-off)
   :header-rows: 1

   * - check
     - lane-route-04
     - lane-eco-01
   * - setup at SS
     - -12.4 ps, 24 endpoints
     - -10.2 ps, 9 endpoints
   * - hold at SS
     - -6.4 ps, 8 endpoints
     - -5.2 ps, 1 endpoint
   * - slew at FF
     - 17 pins over, 0.334 ns
     - none over, 0.281 ns worst
   * - VDD, VSS drop (share 0.6%)
     - 0.713%, 0.519%
     - 0.289%, 0.262%
   * - power under the virus, TT
     - 31.85 mW (virus before 308b381)
     - 33.72 mW (virus of 308b381)
   * - DRC, LVS, equivalence, routing
     - pass
     - pass

The stage took 1,888 s on 6 threads, finish 313 s and the abstract 182 s.
Two earlier attempts failed and taught the stage its traps: detailed
routing stopped with DRT-1231 (a pin without an access point) on a net
that the ECO had not touched, so the wires of every cell next to a changed
one are removed too and the router is retried on that error, and 131
spacing markers beside the double-spaced trunk nets outlasted all 64
router passes, so the tree's non-default rules come off before routing
(sign-off holds every net to the plain rules). The sign-off run covered
timing, layout, the decks and equivalence. The gate-level simulation, the
RTL comparison, structure, crossings and size were run separately on the
ECO's netlist (below), and the bench, coverage and mutants do not depend
on the layout. The stage's nothing-to-fix path and a second run of the
routed result were not exercised. Its layout and IR maps:

.. image:: pictures/lane_eco01_final.png
   :width: 60%

.. image:: pictures/ir_lane_eco01_vdd.png
   :width: 45%

top-route-04: scan hold margin, a spread region, flipped buffers and early leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-route-03 put 4,474 hold buffers in after the tree. Counted by the pin
that each one leads to, 3,299 stood in front of SI pins, and 1,104 of those
on hops between two flops of one leaf buffer. Such a hop has about 14 ps
of its own at FF (clock-to-QN less hold time and uncertainty), so the 15
ps margin padded nearly every hop. Hold repair at the top now runs in two
passes (flow/common/repair.tcl): function paths with 15 ps, then scan
inputs with 5 ps. Three other changes went into the same run. The region
was 33% full after placement, and at a target density of 0.55 its cells
had packed into one cluster under the buffers, so the target is now 0.45.
The kit's buffer macro has its clock, address and enable pins at its top
end, which faced the north strip, so the four buffers now stand upside
down (R180 and MX). After the lane trunk, every leaf net more than 85 ps
ahead of the latest register gets a delay buffer (53 in this run). The
core reset pin moved beside the clock pin, and the scan ports got a 100
ps function-mode budget.

.. list-table:: top-route-03 against top-route-04 (flow's figures, SS setup, FF hold)
   :header-rows: 1

   * - step
     - top-route-03
     - top-route-04
   * - placed cells, SLVT
     - 30,253, 7.4%
     - 30,628, 7.3%
   * - hold buffers after the tree
     - 4,474
     - 852 (function paths) and 599 (scan hops)
   * - setup after the tree
     - -93.8 ps
     - -23.1 ps
   * - top registers at SS after the tree
     - 381 to 501 ps
     - 412 to 500 ps
   * - global route
     - 0 overflow after 14 extra iterations
     - 0 overflow after 21 extra iterations
   * - hold buffers at global route
     - 706
     - 327 (function) and 433 (scan)
   * - setup at global route
     - -209.7 ps, 962 endpoints
     - -156.7 ps, TNS -34.3 ns
   * - hold at global route
     - +5.6 ps
     - -55.0 ps at FF
   * - cells at global route (with taps)
     - 45,182
     - 44,684, 6,021 um2

Setup is still far off, and the worst paths now show where the top's
floorplan and clocking hurt most. Input buffer 0 hangs its clock pin at
the end of a 58 um leaf wire, its pin loads 25 fF, and at global route it
was clocked 710 ps after the clock's source, against about 450 ps for the
median register::

    Startpoint: g_stream[0].u_buffer.u_sram.u_ram
               710.3  710.3   clock network delay (propagated)
     2   37.6  239.8  950.1 ^ g_stream[0].u_buffer.u_sram.u_ram/rd_out[121] (fakeram_256x128)
     ...
                0.3 1462.0 ^ u_lane3/link_in_data[121] (infl_lane)

That makes the data link to lane 3 miss by 130.5 ps, and it needs 260 ps
of hold delay on that buffer's inputs, which repair put on logic shared
with the other buffers' write data (the FIFO's read pointer to wd_in,
-156.7 ps, with nine hold buffers in its path). The hold miss of -55.0 ps
at FF is that buffer's ce_in, and the other, -55.7 ps, is scan_in[19]
into the fabric FIFO's entry 7, whose gated clock comes 180 ps after the
fabric domain's mean. The streams' end queues (-129.7 ps) are the third
group. A clock buffer at each input buffer's clock pin, driven from the
leaf buffer's input, brought buffer 0 from 565 to 510 ps on this run's
tree with placement parasitics (a trial outside the flow), and is the
next change.

.. image:: pictures/top_route04_grt.png
   :width: 100%

The region is fuller than at top-route-03, but the builder's rank tables
still form one dense disc in its south-west corner, and some rows between
it and the first buffer stay empty. Detailed routing started at 03:52 on 8
threads. Its first iteration took 101 minutes and left 24,789 violations,
most of them end-of-line keep-out, spacing and shorts on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       57    665      0   2608      0   1072      0    365
    Short                0   1951    116    899     24    758     39    263
    eolKeepOut           0   5223      0   1378      0   1405      0    295

Progress was slowest in the columns that hold lanes 0 and 1's token
pins, where 134 nets a lane run from the lane's south edge through a
strip eight rows high to the port buffers and the pins below, and around
the core clock and reset pins in the middle of the north edge (the span
from 50% to 60% of the die took 32 minutes, against 36 in top-route-03).
The run was stopped 20 minutes into its second iteration, so that its
cores could take the next clock change to global route (top-route-05),
and the top has no GDS, DRC, LVS, IR, power, flat-timing or routed skew
figure yet.

top-route-05: a clock buffer at each input buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input buffer's 25 fF clock pin hung at the end of a leaf wire of up
to 58 um, and the leaves near buffers 0 and 1 are all gated, so no nearer
ungated leaf existed. ``flow/top/clock_balance.tcl`` now puts a BUFx12f
at each buffer's clock pin, driven from the input net of that leaf's own
buffer, so the long wire carries only a buffer input. The run started
from top-route-04's placement in a build of its own, with the same lane
views as top-route-04 (lane-route-04's), so that only the tree differs.

.. list-table:: top-route-04 against top-route-05 after the tree (flow's figures, placement parasitics)
   :header-rows: 1

   * - figure
     - top-route-04
     - top-route-05
   * - input buffers' clock at SS
     - 464 to 565 ps
     - 459 to 510 ps
   * - early-leaf delay buffers
     - 53
     - 18
   * - hold buffers, function paths and scan hops
     - 852 and 599
     - 12 and 557
   * - setup, hold
     - -23.1 ps, +4.9 ps
     - -2.5 ps, +4.8 ps

Nearly all of the function-path hold buffers had been on the input
buffers' inputs. At global route the hold repair still met the fabric
FIFO's entries 185 ps short (``u_fifo.g_entry[3].value[83]``), whose
gated clocks come late in the fabric domain, which the early-leaf step
does not look at. That repair was still running when the work was
landed.

top-route-06: the strips kept for their own cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In top-route-04 the placer had spread the region's logic along both
strips: 425 cells, two stream registers and the core reset synchronizer in
the north strip up to the middle of the die, and 76 flops under lane 0 in
the south strip. Their nets shared the eight-row south strip with the
token ports and the north strip with the clock trunk, and detailed routing
was slowest there. ``flow/top/strips.tcl`` now places each token port's
gate and the lanes' tie cells under their pins and blocks the strips and
channels east of the region while the placer runs, and
``flow/top/post_global_place.tcl`` lifts that afterwards. The same run
moved every clock gate to the centre of its registers before the tree
(``flow/top/pre_cts.tcl``) and balanced the fabric domain's leaves like
the core's. Cell area per 10 um bin of the region after global placement
now tops out at 49%, where top-route-04 reached 77% in the builder's rank
tables by global route.

.. list-table:: top-route-04 against top-route-06 at global route (flow's figures)
   :header-rows: 1

   * - figure
     - top-route-04
     - top-route-06
   * - extra iterations to clear overflow
     - 21
     - 7
   * - global routing time, wirelength
     - 8:11, 542,789 um
     - 2:01, 476,212 um
   * - slew repairs after global route
     - 386 nets (top-route-05)
     - 57 nets
   * - fabric registers at SS, after the tree
     - 246 to 346 ps (top-route-05)
     - 383 to 415 ps
   * - setup, TNS
     - -156.7 ps, -34.3 ns
     - -218.7 ps, -58.7 ns

The clock gate of the fetch FIFO's entry 3 had driven 16 fF of wire to
its branch's root, 160 ps with a 245 ps slew (top-route-05's tree with
global-route parasitics, a trial outside the flow), and that branch was
clocked 208 ps after the registers that feed it. With the gates moved and
the fabric balanced, hold repair at global route needed 77 and 137
buffers. Setup got worse, on one cause::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: tok3_data[82] (output port clocked by core_clk)
    slack (VIOLATED)                                                -218.74

``core_rst_n`` gates the token ports directly. The repair steps had made
its net a chain of buffers from the middle of the north edge along the
south strip, with 93 to 139 ps in single wire buffers. Setup repair, which
works on the worst tenth of the failing endpoints, stalled on these 332
ports and never reached the builder's own paths (-113 ps). The reset trees
of top-route-07 followed. Detailed routing of this database outside the
flow (8 threads) left 20,811 violations after its first iteration, in 111
minutes, which is no faster than top-route-04. Against the lane's first
iteration the top has about the same count on M2, but ten times as many on
M4 to M6 (M4 spacing 887 against 49, M4 shorts 665 against 62). Where
these violations sit, and which workers take the time, has not been mapped
yet: the router writes its first report after its second iteration.

top-route-07: reset trees
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` now enters over the channel between lanes 1 and 2, and
``flow/top/strips.tcl`` builds its tree before placement: a buffer under
the pin, one at the channel's foot and one in the middle of each lane's
strip for its 83 gates. The region's synchronized reset gets a tree to the
lanes' reset pins in the north strip, since each lane takes 284 ps of the
cycle for its own reset tree and that path was 143 ps over in top-route-06.
Both trees' nets are kept from the placer's timing repair. In the first
try they were not, and the placer moved the wire buffers that its repair
had put on them, so that the way from the channel to lane 3 ran through
two buffers at the west end of the die (-1,010.8 ps after placement). The
run also leaves the scan controls out of the flow's setup repair: scan_en
reaches every flip-flop and clock gate, its paths were 153 ps over in one
period, and no sign-off mode times them so.

.. list-table:: top-route-06 against top-route-07 (flow's figures)
   :header-rows: 1

   * - figure
     - top-route-06
     - top-route-07
   * - setup after placement (ideal clocks), TNS
     - -534.5 ps, -45.2 ns
     - -138.6 ps, -5.1 ns
   * - setup after the tree and its repair
     - -155.3 ps
     - -70.5 ps (``u_lane3/scan_in[2]``)
   * - hold buffers after the tree, function and scan
     - 1,037 and 537
     - 1,095 and 451
   * - extra iterations to clear overflow
     - 7
     - 4
   * - setup at global route, TNS
     - -218.7 ps, -58.7 ns
     - -38.9 ps, -1.4 ns
   * - hold buffers at global route
     - 77 and 137
     - 29 and 84

The worst paths left at global route are in the builder's offsets
(``distance_total`` to ``second_hits``, -38.9 ps), lane 2's token port to
the end-token register in the region (-29.5 ps), and the token outputs,
about -17 ps, which the lane's own 416 ps from clock to ``tok_data`` leaves
little room for. The fabric step needed five rounds and 416 delay buffers,
because each round's buffers load the tree above them and move its latest
register later (376 to 418 ps). One delay sized to each leaf's gap would
use far fewer; not done yet.

Where detailed routing spends its time. The router works through its
tiles in interleaved sets, each swept from west to east. Read against
that order, the slow stretches of top-route-06's first iteration are the
ones over the region (8, 16, 36 and 36 minutes), while the others took one
to five minutes. So the time goes into the region, not the strips. In top-route-07's
global routes the block south-west of the input buffers (x 10 to 60 um, y
0 to 50 um) carries 35 to 38 um of M3 and M4 guides per um2 over about 20
bins of 10 um, where the lane's densest bin carries 35 and most of its
bins under 27. That block holds the literal/length rank table: 286
entries of 9 registers, each behind its own clock gate. The placer lays
the table out bit by bit, so the 9 registers of one entry span a half
perimeter of 48 um (median, 27 to 65 um from the 10th to the 90th
percentile), and the tree builder gave each gate a small tree of three
BUFx12f (858 in all, 225 um2) whose nets run on M4 and up across the whole
table. A trial without the tree builder's level balancing (top-route-08,
stopped after the tree) built the same trees, because the trees follow
the spread of the registers. A trial with one clock gate for each group of
eight entries (top-route-09, the flow of c46549d with that RTL, to global
route) costs 550 um2 more at synthesis in enable logic. At global route it
lowers the densest M3 and M4 bins from 37.9 to 33.4 um per um2, but over a
wider block, with 39,137 cells instead of 35,281, 927 hold buffers instead
of 1,659 and setup at -67.8 ps instead of -38.9 ps (``end_token[3]``). It
was not taken into the RTL without a routed comparison of the two.

Power ratio of the virus
~~~~~~~~~~~~~~~~~~~~~~~~

The requirements ask the virus to draw at least 25% more standard-cell
power than the workload. With the short-code virus the four routed lanes
drew 24.41 mW against 23.24 mW, 1.05 times, because a lane's power follows
the bits it takes and the gated banks that open, and those codes moved the
window by only 3.5 bits a cycle (the verification plan, Power virus). The
power cases of 308b381 take 12 bits a cycle at 1.5 tokens a cycle. With
them ``scripts/power_ratio.py`` gives 33.23 mW, 1.43 times, for the lanes
alone on lane-route-04, and for the whole block 43.69 mW against 32.42
mW, 1.35 times, with the top's global-route netlist of top-route-04 and
parasitics estimated from its global routes. That whole-block figure is
an estimate until the top is routed.

make signoff from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` was started on a
clean clone at 7aa7182 (an attempt at 01d336a failed at once, because the
parallel make's flags reached ORFS and ran its synthesis steps together;
fixed in 7aa7182). It built the lane to its abstract (detailed routing
5,197 s) and placed the top, and was then stopped to give the main
build's top routing the cores. It reached no verdict. Its lane is the
same, bit for bit, as lane-route-04 (the placed database, the final
netlist and the slow timing view have equal checksums), so the sign-off of
lane-route-04 stands for the clean checkout's lane.

Not run yet
-----------

The top's detailed routing to the end, its GDS and sign-off, and with
them the top's DRC, LVS, IR drop and power, the flat timing across the
hierarchy on routed parasitics, the skew across levels on the routed top
and the virus-to-workload power ratio on the final netlists. The lane's
last whole sign-off was of lane-route-04. On lane-eco-01 the sign-off ran
its timing, layout and deck checks, equivalence, the gate-level
simulation, the RTL comparison, structure, crossings, size and the goals,
and a run of its timing and layout checks with ``--record`` renewed its
row in ``runs/signoff.csv``. A
``make signoff`` from a clean checkout has not reached a verdict.
