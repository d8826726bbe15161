# catalina-infl

catalina-infl is a speculative multi-symbol Deflate decoder for a storage
decompression accelerator, in ASAP7 at a 1.0 GHz core clock. It takes four
compressed streams from the fetch unit on a 128-bit port (800 MHz fabric
clock), keeps each in its own 256x128 input buffer, parses block headers in
one shared table builder, and decodes each stream in one of four identical
hardened lane partitions. A lane looks up four candidate bit positions at
once in its own copies of the literal/length table and emits up to three
literal or match tokens per beat on a credit-based port to its copy engine.
At this candidate count (4, chosen from the accepted 4 to 8 to come nearest
the cell estimate) the block holds 28 SRAM macros.

![The routed top of top-eco-06 at 1f615d3, whose final DEF top-eco-07 at 0fa9959 and top-eco-08 at 9ee281e repeat byte for byte: the top region at the west end with its four input buffers, then lanes 0 to 3 as hardened blocks](runs/pictures/top_eco06_final.png)

**Status: not signed off.** The latest whole run is one uninterrupted
`make -j2 signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` from a fresh clone
of 9ee281e with an empty `build/` (lane-eco-11 and top-eco-08, see
`runs/runs.rst`); it ended with exit status 0 after 4 hours 5 minutes.
Both levels are OPEN, and every item but the throughput goal passes: the
lane meets setup (+2.7 ps at SS) and hold (+0.6 ps at SS, +9.5 ps at FF),
the top meets setup (+1.5 ps at SS) and hold (+2.3 ps at FF) in both
modes, and static IR drop is 0.34% in the lane and 1.14% at the top. The
top's `levels` item is open only because the lane's report is OPEN on
that goal. The project's own checks all pass, flat timing across the
levels among them (setup +4.6 ps at SS, hold +2.3 ps at FF). The final
DEF and netlists of both levels and the lane's views are byte for byte
those of the two runs before (lane-eco-09 and top-eco-06 at 1f615d3;
lane-eco-10 and top-eco-07 at 0fa9959): the flow repeats exactly at a
fixed thread count. The commits after 9ee281e change records only, no
input of the flow or of sign-off. The
throughput goal stands at 0.426 tokens per cycle against 2.0; its cause
is the lane's round timing (see below). Release 1.0 (commit 0b88312) is
the last release. `make handoff` ran on this run in its clone at 476d9ba,
the records commit (35 files, 472 MB, 104 s; the manifest names 476d9ba
with a clean checkout). `signoff run --release` has not
been run: with the goal open, nothing may be open under its bars. Open items stand
in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane throughput, lowest lane, workload | at least 2.0 tokens per cycle | 0.426 (open) | bench `test=workload` in sign-off of lane-eco-11 and top-eco-08 (9ee281e) |
| first-token latency | at most 12 core cycles | 8 | bench `test=latency`, the same runs |
| core clock 1.0 ns, setup at SS with 5% OCV | no negative slack | top +1.5 ps, shift mode +117.4 ps (met); lane +2.7 ps (met); flat across the levels +4.6 ps (met) | sign-off of top-eco-08 and lane-eco-11, `scripts/flat_timing.py` on both (9ee281e) |
| hold at FF (sign-off checks SS too) | no negative slack | top +2.3 ps at FF, +17.5 ps at SS (met); lane +9.5 ps at FF, +0.6 ps at SS (met); flat +2.3 ps at FF, +17.5 ps at SS (met) | sign-off of top-eco-08 and lane-eco-11, `scripts/flat_timing.py` (9ee281e) |
| lane cells | about 22,000 (synthesis limit 66,000) | 25,097 at synthesis, 25,487 routed (taps and fill apart) | sign-off of lane-eco-11 (9ee281e) |
| top cells, lanes apart | about 12,000 (synthesis limit 36,000) | 32,585 at synthesis, 38,046 routed (taps and fill apart), 5,693 um2 | sign-off of top-eco-08 (9ee281e) |
| SLVT share | at most 32% of cells | lane 19.8%, top 10.5%, routed | `scripts/vt_share.py` (9ee281e) |
| lane utilization, routed | 53% (2 points either way), width 0.8 of height | 52.1%, 104.328 x 130.41 um, 0.800 | `scripts/lane_outline.py` (9ee281e) |
| die | 4:1 strip | 585.36 x 146.34 um (85,662 um2) from the lane outline, 6.024 um channels and the strips | `flow/common/outline.py`; sign-off of top-eco-08 |
| RTL coverage | 90% of lines and branches | lane RTL 99.8% of lines, 97.5% of branches; whole design 99.0% and 96.9% | sign-off of both levels (9ee281e) |
| bench mutants | 26 of 30, and 14 of 20 in control | top draw 27 of 30 and 17 of 20; lane draw 27 of 30 and 19 of 20 | sign-off of both levels (9ee281e) |
| scan shift, every chain | each chain delivers its pattern | lane 4 of 4 (2,249 flops), top 20 of 20 (6,618 flops), final databases | `scripts/scan_shift.py` (9ee281e) |
| outputs known after reset (four-state) | no control output unknown | passed on the RTL and the top's synthesized netlist | `scripts/reset_sim.py` (9ee281e) |
| static IR drop at 1.25 x virus power | 3% per rail (lane 0.6%, top 1.8%) | lane VDD 0.23% (1.61 mV), VSS 0.34% (2.35 mV), fed at its M6 pins; top VDD 0.91% (6.40 mV), VSS 1.14% (7.96 mV) (met) | sign-off of lane-eco-11 and top-eco-08, `scripts/ir_maps.py` (9ee281e) |
| clock skew | 80 ps in a lane, 100 ps across levels | lane 51.7 ps at SS, 49.4 ps at FF; across the levels 88.3 ps at SS and 65.4 ps at FF (met) | `scripts/clock_skew.py lane` and `flat` (9ee281e) |
| clock slew at register pins (sign-off, TT) | at most 60 ps | top 45.9 ps, lane 55.0 ps (met) | sign-off of top-eco-08 and lane-eco-11 (9ee281e) |
| virus against workload, standard-cell power | at least 1.25 | 1.349 (42.23 against 31.30 mW, final netlists and SPEF) | `scripts/power_ratio.py` (9ee281e) |
| block power, virus at TT | (activity for IR) | 165.6 mW, of which 158.1 mW in the SRAMs and lanes as macros (estimates) | sign-off of top-eco-08 (9ee281e) |
| DRC, LVS | clean | both levels pass DRC and LVS in sign-off; no router or antenna marker | sign-off of lane-eco-11 and top-eco-08 (9ee281e) |

The throughput goal is missed by the round timing itself, not by the
candidate placement: the reference model's bound, with every candidate at
a true token start, is 0.82 tokens per cycle on text-like data, because a
match round waits a cycle for its distance read and two distance copies
end most chains (see the model page). The candidate count is 4 (specification,
Candidate count): at 6 the lane placed at 33,338 cells, and the model puts
the cost of 4 on the workload under 1%. Every SRAM figure rests on
typical-only views and is an estimate.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface (ports, formats, behaviour), design review, reference model, verification plan |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane partition, `top/` the top level; `models/` the project's SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model: bit-exact decoder, table images, Deflate encoder, lane cycle model |
| `tests/cases/` | test streams, expected tokens and the lane model's cycle counts, written by `tests/cases/generate.py` |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode and the project's floorplan, power grid, scan, clock tree and report hooks |
| `designs/` | design descriptions for sign-off, written by `designs/gen_designs.py` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift simulation, four-state reset simulation |
| `runs/` | run table, run records and layout pictures |

## Building and checking

The tools are those installed on the project machine: OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3.11 and
the `signoff` command, which is the project's sign-off and the only source
of a SIGNOFF PASS.

```sh
ln -s /var/cache/catalina-infl build      # build outputs live outside the checkout
python3 model/selftest.py                  # model and test cases
signoff run signoff/catalina_infl.toml --only lock,design,bench
make lane-place                            # lane through global placement
make top-place                             # top level through global placement
.ci/run                                    # the landing checks
make -j2 signoff SIGNOFF_FLAGS=--record    # both levels to GDS, the sign-off command and the own checks
make handoff                               # hand-off views and their manifest in build/handoff (after make signoff)
```

Every flow stage keeps its database under `build/flow/LEVEL/` and reruns only
when the content of its inputs changes. With `-j2` the lane's sign-off runs
beside the top's flow. On the project machine with `NUM_CORES=14`, the
stages of the latest whole run (lane-eco-11 and top-eco-08) took: the lane
68 minutes to its abstract (detailed routing 21 minutes, its ECO stage 32),
the top 2 hours 23 minutes from synthesis to GDS (detailed routing 61
minutes, its ECO stage 50), and the whole `make -j2 signoff` 4 hours 5
minutes; the run before (lane-eco-10 and top-eco-07), with the same
results, took 52 minutes and 1 hour 47 minutes for the same stages.
Release 1.0's whole `make signoff` from an empty `build/` took 3 hours 46
minutes. `make handoff` takes under 2 minutes. The bench builds in about
a minute.

## Hand-off views

`make handoff` writes `build/handoff` from the final databases and the
sign-off outputs of the last `make signoff`, without running the flow or
sign-off again. It stops, naming the make target to run, when an input is
missing or when a sign-off report lists a database, lane view or SDC other
than the one in `build/` now. The folder is staged beside `build/handoff`
and replaces it only when every step has passed. `LANE_SIGNOFF` and
`TOP_SIGNOFF` can name another sign-off folder of the same databases.

| file | contents |
|---|---|
| `catalina_infl/layout/catalina_infl.gds`, `.v` | routed top with the lanes' layouts merged in (the SRAMs stay empty cells, since the kit has no layout for them), and its netlist |
| `infl_lane/abstract/infl_lane.lef`, `infl_lane_{slow,typical,fast}.lib` | lane abstract, each timing view written in an OpenROAD process of its own from an SDC without input drivers |
| `infl_lane/netlist/infl_lane.v` | routed lane netlist, which the lane's SPEF annotates |
| `LEVEL/parasitics/LEVEL_{slow,typical,fast}.spef` | parasitics of each level at each corner, extracted one corner per process (the kit has one set of extraction rules, so the three files of a level differ only in their date line) |
| `LEVEL/constraints/{func,shift}.sdc` | constraints of both modes |
| `LEVEL/activity/virus_activity.tcl` | virus activity in the form that sign-off's power analysis reads |
| `catalina_infl/activity/workload.saif` | sustained workload activity of the bench, lanes included (`make bench-activity`) |
| `LEVEL/ir/{VDD,VSS}.voltage.csv`, `.png` | node voltages of sign-off's static IR check and their maps |
| `MANIFEST.tsv`, `MANIFEST.txt` | every file with its size, SHA-256, source, run, commit and purpose |

## RTL freeze

The RTL is frozen at 6ac77e6, whose change puts the builder's
literal/length rank table in groups that synthesis keeps whole. With it
the top routes in detail with no violations (top-route-11 onwards), and
what its routed timing still missed after the ECO stage was physical.
At 1f615d3, at 0fa9959 and at 9ee281e both levels and flat timing meet setup
and hold (lane-eco-09 and top-eco-06; lane-eco-10 and top-eco-07; lane-eco-11 and top-eco-08), and what remains is the throughput goal, which lies in the
lane's round timing. A later RTL change needs a
reason from a report, a review or a failing test. Coverage runs in CI.

| figure | value | run |
|---|---|---|
| lane outline | 104.328 x 130.41 um, width 0.800 of height | lane-eco-11 (9ee281e) |
| lane utilization, routed | 52.1% against 53% | lane-eco-11 (`scripts/lane_outline.py`, 9ee281e) |
| die | 585.36 x 146.34 um, 85,662 um2, 4.0:1 | `flow/common/outline.py` |
| top region | 139.6 x 130.4 um at the west end, four 256x128 input buffers | `flow/common/outline.py` |
| top standard cells, routed | 5,693 um2, 38,046 cells with the taps and the fill apart | top-eco-08 (sign-off, 9ee281e) |
| top core utilization, routed | 79.9% with the lanes and input buffers counted as placed area | top-eco-08 (sign-off, 9ee281e) |
