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

![The routed top of release 1.0 (top-eco-03): the top region at the west end with its four input buffers, then lanes 0 to 3 as hardened blocks](runs/pictures/top_eco02_final.png)

**Status: release 1.0 is not signed off.** Release 1.0 is commit 0b88312.
One `make signoff` from a clean checkout of it (lane-eco-06 and
top-eco-03, see `runs/runs.rst`) ends OPEN at both levels, and `signoff
run --release` fails at both. The lane misses setup by up to 10.2 ps on
9 `link_in_data` ports and hold by 5.2 ps on one, at SS. The top meets
setup, the clock slew limit, skew across the levels (91.6 ps at SS) and
static IR drop (0.92% on VDD and 1.14% on VSS against 1.8%), and misses
hold at FF by 4.1 ps on 7 endpoints. Flat timing misses by 4.8 ps on the
link into lane 3, and the throughput goal stands at 0.426 tokens per
cycle against 2.0. Every other check of `signoff` and of the project's own
scripts passes. Later commits change the flow as well as the records:
080dadd keeps the clock trunk in place in every ECO pass, and on
release 1.0's databases by hand (top-eco-04) it meets hold at the top and
leaves setup 2.4 ps short on 2 token outputs. No clean run has been made
with it yet. Open items stand in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane throughput, lowest lane, workload | at least 2.0 tokens per cycle | 0.426 (open) | bench `test=workload` in sign-off of lane-eco-06 and top-eco-03, release 1.0 (0b88312) |
| first-token latency | at most 12 core cycles | 8 | bench `test=latency`, the same runs |
| core clock 1.0 ns, setup at SS with 5% OCV | no negative slack | lane -10.2 ps on 9 `link_in_data` ports (open); top +2.4 ps (met); flat across the levels -4.8 ps on the link into lane 3 (open) | sign-off of lane-eco-06 and top-eco-03, `scripts/flat_timing.py` on both, release 1.0 (0b88312) |
| hold at FF (sign-off checks SS too) | no negative slack | lane +5.4 ps at FF, -5.2 ps at SS on one input port (open); top -4.1 ps at FF on 7 endpoints, 9.3 ps in all (open) | sign-off of lane-eco-06 and top-eco-03, release 1.0 (0b88312) |
| lane cells | about 22,000 (synthesis limit 66,000) | 25,097 at synthesis, 25,549 routed (taps and fill apart) | sign-off of lane-eco-06, release 1.0 (0b88312) |
| top cells, lanes apart | about 12,000 (synthesis limit 36,000) | 32,585 at synthesis, 38,136 routed (taps and fill apart), 5,750 um2 | sign-off of top-eco-03, release 1.0 (0b88312) |
| SLVT share | at most 32% of cells | lane 19.6%, top 11.4%, routed | `scripts/vt_share.py`, release 1.0 (0b88312) |
| lane utilization, routed | 53% (2 points either way), width 0.8 of height | 52.2%, 104.328 x 130.41 um, 0.800 | `scripts/lane_outline.py`, release 1.0 (0b88312) |
| die | 4:1 strip | 585.36 x 146.34 um (85,662 um2) from the lane outline, 6.024 um channels and the strips | `flow/common/outline.py`; sign-off of top-eco-03 |
| RTL coverage | 90% of lines and branches | lane RTL 99.8% of lines, 97.5% of branches; whole design 99.0% and 96.9% | sign-off of both levels, release 1.0 (0b88312) |
| bench mutants | 26 of 30, and 14 of 20 in control | top draw 27 of 30 and 17 of 20; lane draw 27 of 30 and 19 of 20 | sign-off of both levels, release 1.0 (0b88312) |
| scan shift, every chain | each chain delivers its pattern | lane 4 of 4 (2,249 flops), top 20 of 20 (6,618 flops), final databases | `scripts/scan_shift.py`, release 1.0 (0b88312) |
| outputs known after reset (four-state) | no control output unknown | passed on the RTL and the top's synthesized netlist | `scripts/reset_sim.py`, release 1.0 (0b88312) |
| static IR drop at 1.25 x virus power | 3% per rail (lane 0.6%, top 1.8%) | lane VDD 0.29% (2.02 mV), VSS 0.26% (1.84 mV), fed at its M6 pins; top VDD 0.92% (6.41 mV), VSS 1.14% (7.97 mV) (met) | sign-off of lane-eco-06 and top-eco-03, release 1.0 (0b88312) |
| clock skew | 80 ps in a lane, 100 ps across levels | lane 39.7 ps at SS, 37.3 ps at FF; across the levels 91.6 ps at SS and 62.8 ps at FF (met) | `scripts/clock_skew.py lane` and `flat`, release 1.0 (0b88312) |
| clock slew at register pins (sign-off, TT) | at most 60 ps | lane 55.7 ps, top 44.8 ps (met) | sign-off of lane-eco-06 and top-eco-03, release 1.0 (0b88312) |
| virus against workload, standard-cell power | at least 1.25 | 1.353 (42.92 against 31.74 mW, final netlists and SPEF) | `scripts/power_ratio.py`, release 1.0 (0b88312) |
| block power, virus at TT | (activity for IR) | 165.9 mW, of which 158.2 mW in the SRAMs and lanes as macros (estimates) | sign-off of top-eco-03, release 1.0 (0b88312) |
| DRC, LVS | clean | both levels pass DRC and LVS in sign-off; no router or antenna marker | sign-off of lane-eco-06 and top-eco-03, release 1.0 (0b88312) |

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
beside the top's flow. On the project machine with `NUM_CORES=14`, a
`make signoff` from an empty `build/` took 3 hours 46 minutes (release
1.0): the lane 62 minutes to its abstract (detailed routing 16 minutes,
its ECO stage 34), the top 2 hours 6 minutes from synthesis to GDS
(detailed routing 56 minutes, its ECO stage 39), the top's views and
sign-off 25 minutes and the own checks 13 minutes. `make handoff` then
took under 2 minutes. The bench builds in about a minute.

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
what its routed timing still misses after the ECO stage is physical:
hold at FF on 7 endpoints (4.1 ps, release 1.0), or with the trunk kept in
place, setup on 2 token output bits after the lane's clock-to-output
(2.4 ps, top-eco-04), and in the lane the link capture registers' window
at SS. A later RTL change needs a
reason from a report, a review or a failing test. Coverage runs in CI.

| figure | value | run |
|---|---|---|
| lane outline | 104.328 x 130.41 um, width 0.800 of height | lane-eco-06 (release 1.0) |
| lane utilization, routed | 52.2% against 53% | lane-eco-06 (`scripts/lane_outline.py`, release 1.0) |
| die | 585.36 x 146.34 um, 85,662 um2, 4.0:1 | `flow/common/outline.py` |
| top region | 139.6 x 130.4 um at the west end, four 256x128 input buffers | `flow/common/outline.py` |
| top standard cells, routed | 5,750 um2, 38,136 cells with the taps and the fill apart | top-eco-03 (sign-off, release 1.0) |
| top core utilization, routed | 79.9% with the lanes and input buffers counted as placed area | top-eco-03 (sign-off, release 1.0) |
