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

![The routed top (top-eco-02): the top region at the west end with its four input buffers, then lanes 0 to 3 as hardened blocks](runs/pictures/top_eco02_final.png)

**Status: not signed off; release 1.0 is not signed off.** The last
`make signoff` that reached a verdict at both levels is lane-eco-02 and
top-route-12. The whole run at 4c4a00f rebuilt the lane with the same
result (lane-eco-04: OPEN on slack, 9 `link_in_data` ports short of setup
by up to 10.2 ps and one short of hold by 5.2 ps, and on the throughput
goal; FAIL under `signoff run --release`) and routed the top with its
sized grid (top-route-14). The top's ECO stage then stalled in routing;
9f9601d routes each ECO pass in sessions of its own, and that stage, run by
hand on top-route-14 with the finish and the top's sign-off after it
(top-eco-02, see `runs/runs.rst`), meets setup, the clock slew limit, skew
across the levels (91.6 ps at SS) and static IR drop (0.92% on VDD and
1.14% on VSS against 1.8%). The top's slack stays OPEN on hold at FF,
-4.1 ps on 7 endpoints, and flat timing misses by 4.8 ps on the link into
lane 3. These top figures come from that run by hand, not yet from a
clean checkout. Open items stand in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane throughput, lowest lane, workload | at least 2.0 tokens per cycle | 0.426 (open) | bench `test=workload`, whole sign-off of b41d39c |
| first-token latency | at most 12 core cycles | 8 | bench `test=latency`, whole sign-off of b41d39c |
| core clock 1.0 ns, setup at SS with 5% OCV | no negative slack | lane -10.2 ps on 9 `link_in_data` ports (open); top met; flat across the levels -4.8 ps on the link into lane 3 (open) | sign-off of lane-eco-04 (`make signoff` at 4c4a00f) and top-eco-02 (ECO of 9f9601d by hand); `scripts/flat_timing.py` on both |
| hold at FF (sign-off checks SS too) | no negative slack | lane met at FF, -5.2 ps at SS on one input port (open); top -4.1 ps at FF on 7 endpoints, 9.3 ps in all (open) | sign-off of lane-eco-04 and top-eco-02 |
| lane cells | about 22,000 (synthesis limit 66,000) | 25,097 at synthesis, 25,549 routed (taps and fill apart) | lane-eco-02 |
| top cells, lanes apart | about 12,000 (synthesis limit 36,000) | 32,585 at synthesis, 37,886 routed (taps and fill apart) | top-route-12 |
| SLVT share | at most 32% of cells | lane 19.6%, top 11.4% of 38,136 cells, routed | `scripts/vt_share.py` on lane-eco-02 and top-eco-02 |
| lane utilization, routed | 53% (2 points either way), width 0.8 of height | 52.2%, 104.328 x 130.41 um, 0.800 | `scripts/lane_outline.py` on lane-eco-02 |
| die | 4:1 strip | 585.36 x 146.34 um (85,662 um2) from the lane outline, 6.024 um channels and the strips | `flow/common/outline.py` |
| RTL coverage | 90% of lines and branches | lane RTL 99.8% of lines, 97.5% of branches; whole design 98.8% and 96.7% | whole sign-off of b41d39c, both levels |
| bench mutants | 26 of 30, and 14 of 20 in control | top draw 27 of 30 and 17 of 20; lane draw 27 of 30 and 19 of 20 | whole sign-off of b41d39c, both levels |
| scan shift, every chain | each chain delivers its pattern | lane 4 of 4, top 20 of 20 (6,618 flops), final databases | `scripts/scan_shift.py` in the make of lane-eco-02; on top-eco-02 |
| outputs known after reset (four-state) | no control output unknown | passed on the RTL and the top's synthesized netlist | `scripts/reset_sim.py` in the same make |
| static IR drop at 1.25 x virus power | 3% per rail (lane 0.6%, top 1.8%) | lane VDD 0.289%, VSS 0.262%, fed at its M6 pins; top VDD 0.92% (6.41 mV), VSS 1.14% (7.97 mV) with the sized grid (met) | sign-off of lane-eco-02; sign-off of top-eco-02 (grid of 3a1bd50) |
| clock skew | 80 ps in a lane, 100 ps across levels | lane 39.7 ps at SS, 37.3 ps at FF; across the levels 91.6 ps at SS and 62.8 ps at FF (met) | `scripts/clock_skew.py` on lane-eco-02; `clock_skew.py flat` on top-eco-02 and lane-eco-04 |
| clock slew at register pins (sign-off, TT) | at most 60 ps | lane 55.7 ps; top met with the fetch FIFO's leaves split (c18d285) | sign-off of lane-eco-02 and top-eco-02 |
| virus against workload, standard-cell power | at least 1.25 | 1.352 (42.87 against 31.70 mW, final netlists and SPEF) | `scripts/power_ratio.py` on top-route-12 and lane-eco-02 |
| block power, virus at TT | (activity for IR) | 165.9 mW, of which 158.2 mW in the SRAMs and lanes as macros (estimates) | sign-off of top-route-12 |
| DRC, LVS | clean | both levels pass DRC and LVS in sign-off; no router or antenna marker | sign-off of lane-eco-04 and top-eco-02 |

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
`make signoff` from an empty `build/` took about 4.5 hours: the
lane about an hour to its abstract (detailed routing 30 minutes), the top
about 2.5 hours from synthesis to GDS (detailed routing 72 minutes, its ECO
stage 26), the top's sign-off 29 minutes and the own checks about half an
hour (lane-eco-02 and top-route-12). The bench builds in about a minute.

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
the top routes in detail with no violations (top-route-11 and
top-route-12), and what its routed timing still misses after the ECO
stage is physical: three token output bits after the lane's
clock-to-output (4.8 ps), one scan hop's hold (14.4 ps at FF) and the
clock slew of the fetch FIFO's leaves. A later RTL change needs a
reason from a report, a review or a failing test. Coverage runs in CI.

| figure | value | run |
|---|---|---|
| lane outline | 104.328 x 130.41 um, width 0.800 of height | lane-eco-01, lane-eco-02 |
| lane utilization, routed | 52.2% against 53% | lane-eco-02 (`scripts/lane_outline.py`) |
| die | 585.36 x 146.34 um, 85,662 um2, 4.0:1 | `flow/common/outline.py` |
| top region | 139.6 x 130.4 um at the west end, four 256x128 input buffers | `flow/common/outline.py` |
| top standard cells, routed | 5,703 um2, 37,886 cells with 6,166 taps and the fill apart | top-route-12 (sign-off) |
| top core utilization, routed | 79.9% with the lanes and input buffers counted as placed area | top-route-12 (sign-off) |
