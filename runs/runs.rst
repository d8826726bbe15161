Runs
====

One row per run of the flow that decided something. Timing is setup at SS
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

Not run yet
-----------

Clock tree, detailed routing, GDS and the full sign-off at either level,
and therefore DRC, LVS, IR drop, power and the clock skew figures.
