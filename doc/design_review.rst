Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each finding below has the case that
failed, its severity, the fix that the specification now carries and the
test or run that covers it. A second review of the plan added the R2 rows.
Bench runs are named by their plusargs (``test=...``), and flow runs by
their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A match whose distance code is 9 bits with 3 extra bits ended, as a
       candidate, after its length code, so the resolver decoded the
       distance code as a literal/length code.
     - high
     - A chain's length includes each match's distance code and extra
       bits, read from two distance copies a cycle after the
       literal/length read, at most two matches a round.
     - ``test=formats`` (long distance codes), every run's token check
   * - DR-02
     - Offsets placed two unknown tokens ahead gave 0.70 and 0.73 tokens
       per cycle on zlib level-6 text.
     - high
     - The model compares placement policies on workload data fixed
       beforehand. The lane implements policy (d), and a miss of 2.0 stays
       open with its figure and cause.
     - model page, ``test=workload`` (``FIGURE tokens_per_cycle``), goal
       ``bench_tokens_per_cycle``
   * - DR-03
     - The 512 table writes of one lane's load on the shared link emptied
       another lane's 4-word FIFO and capped it at 1.70 tokens per cycle.
     - high
     - A separate fill bus beside the data link.
     - ``test=fill_overlap``
   * - DR-04
     - Lane 3 was four link registers from the buffer, so a short first
       code took 12 cycles and a 9-bit code 13.
     - high
     - The link and fill bus are feed-throughs launched from the buffer's
       registered output and registered only in the taking lane. 9- and
       10-bit codes resolve from the entry.
     - ``test=latency`` on lane 3 (``FIGURE first_token_latency_cycles``),
       goal ``bench_first_token_latency_cycles``
   * - DR-05
     - A 9-bit distance code had no decode path.
     - medium
     - Canonical distance limit registers and a 30-entry symbol list.
     - ``test=formats`` with distance codes up to 15 bits
   * - DR-06
     - A fabric reset alone cleared the write pointer while the read side
       still held 4, so the reader popped 9 stale words, and
       ``fetch_ready`` stayed high at the first edge of the reset.
     - high
     - Each reset is synchronized into both domains, both FIFO sides are
       cleared while either is in effect and released after both have
       seen both end. ``fetch_ready`` is gated by the raw fabric reset.
     - ``test=reset_fabric``, ``test=reset_core``
   * - DR-07
     - The builder began a header with 6 of its words present while
       another stream's full buffer blocked the FIFO head, and neither
       could proceed.
     - high
     - The builder takes a request only when the buffer holds 20 words
       from the block start, the stream's last word, or is full.
     - ``test=admission``
   * - DR-08
     - A configuration word for the next stream took effect on arrival, so
       the buffered zlib stream before it was parsed as raw.
     - high
     - Configuration is queued per stream and applied in stream order.
     - ``test=config_order``
   * - DR-09
     - A credit counter behind a closed clock gate kept its count through a
       core reset and was unknown after power-up.
     - medium
     - The clock gate wrapper ORs the synchronous reset into the enable,
       and the minimum reset lengths are specified.
     - ``test=reset_core``, the four-state reset simulation
   * - DR-10
     - The token ports sat under the lanes with no row for a top-level
       buffer, which sign-off's electrical check requires.
     - high
     - A south strip of eight top-level rows inside the core.
     - ``scripts/check_floorplan.py top`` on the placed top, which also
       holds every token port cell to the strip (own checks of top-eco-11,
       passed), and the top-level electrical check (passed in the
       sign-off of top-eco-11)
   * - DR-11
     - A chain built link after link in the table-read cycle was about 1.0
       ns, 400 ps over.
     - medium
     - Total lengths stored in the entry, all-pairs end/start compare with
       pointer doubling, SLVT first in this cycle.
     - placed and routed timing at SS in ``runs/``. The table-read cycle
       was 38 ps over at placement at four candidates (lane-place-04) and
       met in the sign-offs of the routed lane (lane-route-03 and
       lane-route-04), whose remaining setup misses are on input ports.
       SLVT is 19.6% of the routed lane's cells (lane-route-04).
   * - DR-12
     - A lane sized from synthesized area came to 54 to 55% before hold
       buffers.
     - medium
     - The lane is sized from routed content, and its outline is fixed at
       RTL freeze from measured growth.
     - ``scripts/check_floorplan.py lane`` in CI. The outline derived
       again at four candidates routed at 52.5% (lane-route-03) and 52.1%
       (lane-route-04, ``scripts/lane_outline.py``).
   * - DR-13
     - 270 near-equally used symbols gave 28 codes of 9 bits, and each cost
       3 idle cycles, capping throughput at 1.87.
     - high
     - Overflow slots with the 9- and 10-bit completions of each prefix.
     - ``test=formats`` (flat-code stream), model page
   * - R2-1
     - A valid block from another encoder with a single 1-bit distance code
       (or none at all) was rejected as an incomplete code.
     - high
     - Incomplete codes follow zlib. A single code of length 1 and an
       empty distance code are accepted, and only the use of an unused
       codeword is an error.
     - ``test=formats`` (both cases, hand-built)
   * - R2-2
     - VDD and VSS on two 50 um grids offset by 25 um put bumps 35 um
       apart, twice the bumps that a 50 um pitch allows.
     - high
     - One 50 um grid with VDD and VSS alternating, which the bump map
       script writes from the outline.
     - ``flow/top/bumps.py`` writes the map into
       ``signoff/catalina_infl.bumps.toml``, the top's sign-off feed points,
       and CI checks the file against it. The top's IR check has run alone
       on top-route-12 with the corrected feed points (integration, Open
       items).
   * - R2-3
     - A stream with an invalid code in word 100 of 10,000 stopped
       retirement, filled its buffer and blocked the fetch port for every
       stream.
     - high
     - After an error the top discards the rest of the stream through its
       last word, without the lane.
     - ``test=errors`` (2,000-word stream with an early invalid code)
   * - R2-4
     - A gzip header with a 5,000-byte extra field filled the buffer while
       only lane progress retired words.
     - high
     - A resumable wrapper unit retires the words it passes and holds
       nothing shared while it waits. The 20-word rule starts at the first
       block header.
     - ``test=admission``, ``test=formats``
   * - R2-5
     - After a core reset alone, the copy engine could still hold eight old
       beats when the lane got eight new credits.
     - medium
     - The copy engines are reset by the block's core reset and drop their
       beats, and credits are ignored while the core domain is in reset.
     - ``test=reset_core``
   * - R2-6
     - Words completed their handshake for two or three fabric cycles after
       a core reset began.
     - medium
     - The fabric side drops ``fetch_ready`` from a register and
       acknowledges before the core domain enters reset.
     - ``test=reset_core``
