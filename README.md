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

![The routed top of top-eco-11: the top region at the west end with its four input buffers, then lanes 0 to 3 as hardened blocks](runs/pictures/top_eco11_final.png)

**Status: not signed off.** The latest
layout is lane-eco-13 and top-eco-11 (see `runs/runs.rst`), judged by one
`make signoff` from a clean checkout of d14f03b. Both levels meet setup and
hold at every corner in both modes. Every own check passes but flat
timing: across the levels, setup misses by 4.8 ps at SS on one path, from
lane 3's last scan flop of chain 13 to `scan_out[13]` in function mode,
which the lane's timing view reads as met (a row in `signoff/pending`). The lane
is OPEN on the throughput goal alone. The top is OPEN on the same goal and
on its `levels` item, which reads the lane's OPEN; no top item fails. The
throughput goal stands at 0.426 tokens per cycle against 2.0, and its
cause is the lane's round timing (see below). Release 1.0 (commit 0b88312)
is the last release. `make handoff` ran on this layout at d14f03b;
`signoff run --release` has not been run, because the goal is open.
Open items stand in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane throughput, lowest lane, workload | at least 2.0 tokens per cycle | 0.426 (open) | bench `test=workload` in sign-off of lane-eco-13 and top-eco-11 |
| first-token latency | at most 12 core cycles | 8 with a short first code; 8 with a literal/length code of 11 bits or more; 9 with a distance code over 8 bits; 12 with both | bench `test=latency` in sign-off of lane-eco-13 and top-eco-11 (`FIGURE` 12, the worst) |
| core clock 1.0 ns, setup at SS with 5% OCV | no negative slack | top +8.4 ps, shift mode +24.2 ps (met); lane +2.8 ps, shift mode +7,451 ps (met); flat across the levels -4.8 ps on lane 3's last scan flop of chain 13 to `scan_out[13]` (open) | sign-off of top-eco-11 and lane-eco-13, `scripts/flat_timing.py` on both |
| hold at FF (sign-off checks SS too) | no negative slack | top +5.0 ps at FF, +17.3 ps at SS (met); lane +4.4 ps at FF, +4.1 ps at SS (met); flat +5.0 ps at FF, +17.3 ps at SS (met) | sign-off of top-eco-11 and lane-eco-13, `scripts/flat_timing.py` |
| lane cells | about 22,000 (synthesis limit 66,000) | 24,859 at synthesis, 25,755 routed (taps and fill apart) | sign-off of lane-eco-13 |
| top cells, lanes apart | about 12,000 (synthesis limit 36,000) | 32,702 at synthesis, 38,856 routed (taps and fill apart), 5,767 um2 | sign-off of top-eco-11 |
| SLVT share | at most 32% of cells | lane 17.2%, top 10.1%, routed | `scripts/vt_share.py` |
| lane utilization, routed | 53% (2 points either way), width 0.8 of height | 52.0%, 104.328 x 130.41 um, 0.800 | `scripts/lane_outline.py` |
| die | 4:1 strip | 585.36 x 146.34 um (85,662 um2) from the lane outline, 6.024 um channels and the strips | `flow/common/outline.py`; sign-off of top-eco-11 |
| RTL coverage | 90% of lines and branches | lane RTL 99.8% of lines, 97.5% of branches; whole design 99.0% and 96.9% | sign-off of both levels |
| bench mutants | 26 of 30, and 14 of 20 in control | top draw 27 of 30 and 17 of 20; lane draw 27 of 30 and 19 of 20 | sign-off of both levels |
| scan shift, every chain | each chain delivers its pattern | lane 4 of 4 (2,249 flops), top 20 of 20 (6,620 flops), final databases | `scripts/scan_shift.py` |
| outputs known after reset (four-state) | no control output unknown | passed on the RTL and the top's synthesized netlist | `scripts/reset_sim.py` |
| static IR drop at 1.25 x virus power | 3% per rail (lane 0.6%, top 1.8%) | lane VDD 0.31% (2.14 mV), VSS 0.27% (1.86 mV), fed at its M6 pins; top VDD 0.92% (6.42 mV), VSS 1.14% (7.98 mV) (met) | sign-off of lane-eco-13 and top-eco-11, `scripts/ir_maps.py` |
| clock skew | 80 ps in a lane, 100 ps across levels | lane 58.7 ps at SS, 45.8 ps at FF; across the levels 93.0 ps at SS and 94.2 ps at FF (met) | `scripts/clock_skew.py lane` and `flat` |
| clock slew at register pins (sign-off, TT) | at most 60 ps | top 39.6 ps, lane 47.4 ps (met) | sign-off of top-eco-11 and lane-eco-13 |
| virus against workload, standard-cell power | at least 1.25 | 1.339 (43.53 against 32.52 mW, final netlists and SPEF) | `scripts/power_ratio.py` |
| block power, virus at TT | (activity for IR) | 166.2 mW, of which 158.4 mW in the SRAMs and lanes as macros (estimates) | sign-off of top-eco-11 |
| DRC, LVS | clean | both levels pass DRC and LVS in sign-off; no router or antenna marker | sign-off of lane-eco-13 and top-eco-11 |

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
beside the top's flow. On the project machine, the stages of the latest
layout took: the lane 64 minutes to its abstract on 12 threads in
lane-eco-12 (detailed routing 18 minutes; the ECO stage of lane-eco-13,
with its trims, 24), and the top 2 hours 47 minutes from synthesis to GDS
on 12 threads in top-eco-11 (detailed routing 56 minutes, its ECO stage of
two passes 83). The last whole `make -j2 signoff NUM_CORES=14` from an empty
`build/` (lane-eco-11 and top-eco-08, at 9ee281e) took 4 hours 5 minutes.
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

The RTL was frozen at 6ac77e6, whose change puts the builder's
literal/length rank table in groups that synthesis keeps whole; from it
to 9ee281e both levels and flat timing met setup and hold (lane-eco-09 to
lane-eco-11, top-eco-06 to top-eco-08). Four bugs, each found by a test
that fails on the RTL before it, were then mended: at 4c2906b the lane's
output stage no longer sends a beat decoded behind a too-far match while
the output waits for credit (bench `errors`); at 567fcbb a gzip header
field that runs past its stream's end ends that stream TRUNCATED instead
of running into the next stream's words (`errors`), a block header in the
oldest word of an exactly full input buffer is no longer taken as lying
past the end (`admission`), and the core domain takes both resets as data
only through plain two-flop synchronizers (`scripts/cut_sim.py`, which
makes the fabric reset reach a stream's registers one edge apart). These
RTL changes took the layout from synthesis again (lane-eco-12 and
top-eco-09; the latest layout, lane-eco-13 and top-eco-11, is the same
lane with a new ECO stage, and the top laid out again on its views with
shift mode's scan budgets in its flow). A later RTL change needs a reason from a report, a review or
a failing test. Coverage runs in CI.

| figure | value | run |
|---|---|---|
| lane outline | 104.328 x 130.41 um, width 0.800 of height | lane-eco-13 |
| lane utilization, routed | 52.0% against 53% | lane-eco-13 (`scripts/lane_outline.py`) |
| die | 585.36 x 146.34 um, 85,662 um2, 4.0:1 | `flow/common/outline.py` |
| top region | 139.6 x 130.4 um at the west end, four 256x128 input buffers | `flow/common/outline.py` |
| top standard cells, routed | 5,767 um2, 38,856 cells with the taps and the fill apart | top-eco-11 (sign-off) |
| top core utilization, routed | 80.0% with the lanes and input buffers counted as placed area | top-eco-11 (sign-off) |
