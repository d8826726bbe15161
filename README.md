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

![Top level after placement (run top-route-11): the top region with its four input buffers at the west end, each pair facing across a column of logic and the rank table's groups in the blocks below them, then lanes 0 to 3 with the token port cells in the strip under each](runs/pictures/top_route11_place.png)

**Status: not signed off.** Both levels are built at full size. The lane
is routed to GDS with its abstract, and an ECO stage on its routed
database (lane-eco-01) closed its slew and IR misses. Its whole sign-off
on the RTL of 6ac77e6 (`signoff run signoff/infl_lane.toml`) ends OPEN: 26
checks pass, including DRC, LVS, the gate-level simulation and the mutant
draw, and what stays open is slack, where 9 input ports miss setup by up to
10.2 ps and one misses hold by 5.2 ps, and the throughput goal. At the top, the
builder's literal/length rank table now sits in groups that synthesis
keeps whole (6ac77e6), which cut the top's wirelength by 9% and let its
detailed routing finish with no violations in 148 minutes, where the first
iteration alone had taken 111 (top-route-11 against top-route-06, 8
threads). After its ECO stage the top has a GDS, and sign-off's timing
checks find three token output bits 4.8 ps short of setup and one scan
hop 14.4 ps short of hold at FF, and 51 clock pins in the fetch FIFO
with a 110 ps slew against 60; register-to-register setup is met. The
top's whole sign-off has not been run yet (see `runs/runs.rst`).
The throughput goal is missed (below). No `make signoff` from a clean
checkout has reached a verdict. Open items stand in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane throughput, lowest lane, workload | at least 2.0 tokens per cycle | 0.426 (open) | bench `test=workload`, 7a76fe1 |
| first-token latency | at most 12 core cycles | 8 | bench `test=latency`, 7a76fe1 |
| core clock 1.0 ns, setup at SS with 5% OCV | no negative slack | lane -10.2 ps in sign-off on 9 `link_in_data` ports (open); top -4.8 ps in sign-off's timing checks on 3 token output bits (open); register-to-register setup met | runs lane-eco-01 (ECO stage of 1c333df), top-route-11 (flow of 6ac77e6 with its ECO stage) |
| hold at FF (sign-off checks SS too) | no negative slack | lane met at FF, -5.2 ps at SS on one input port (open); top -14.4 ps at FF and -4.1 ps at TT on one scan hop in the fetch FIFO, in sign-off's timing checks (open) | runs lane-eco-01, top-route-11 |
| lane cells | about 22,000 (synthesis limit 66,000) | 25,549 routed (taps and fill apart) | run lane-eco-01 |
| top cells, lanes apart | about 12,000 (synthesis limit 36,000) | 32,552 placed (32,593 at synthesis); 37,612 at global route, taps apart | run top-route-11 |
| SLVT share | at most 32% of cells | lane 19.6% routed, top 11.9% routed | `scripts/vt_share.py` on lane-eco-01 and top-route-11 |
| lane utilization, routed | 53% (2 points either way), width 0.8 of height | 52.2%, 104.328 x 130.41 um, 0.800 | `scripts/lane_outline.py` on lane-eco-01 |
| die | 4:1 strip | 585.36 x 146.34 um (85,662 um2) from the lane outline, 6.024 um channels and the strips | `flow/common/outline.py` |
| RTL coverage | 90% of lines and branches | lane RTL 99.8% of lines, 97.5% of branches; whole design 98.8% and 96.7% | run lane-route-04; `signoff --only coverage`, 2106547 |
| bench mutants | 85% of 30 caught | top draw 93.3% (28 of 30, and 18 of 20 in control); lane draw 90% (27 of 30, and 19 of 20 in control) | `signoff --only mutants` at the RTL of d162430 with the bench of 3cef776, both levels |
| scan shift, every chain | each chain delivers its pattern | lane 4 of 4, top 20 of 20 (placed databases) | `scripts/scan_shift.py`, ad13def |
| outputs known after reset (four-state) | no control output unknown | passed on the RTL and the top's netlist | `scripts/reset_sim.py`, 8a7d6bd |
| static IR drop at 1.25 x virus power | 3% per rail (lane 0.6%, top 1.8%) | lane VDD 0.289%, VSS 0.262%, fed at its M6 pins; top not run | run lane-eco-01 |
| clock skew | 80 ps in a lane, 100 ps across levels | lane 39.7 ps at SS, 37.3 ps at FF; across levels about 88 ps on the top's clock tree with placement parasitics, not measured routed (open) | `scripts/clock_skew.py lane` on lane-eco-01; run top-route-04 |
| virus against workload, standard-cell power | at least 1.25 | 1.35 (estimate: the top's global-route netlist with estimated parasitics), lanes alone 1.43 (open until the top is routed) | `scripts/power_ratio.py`, bench of 308b381, runs top-route-04 and lane-eco-01 |
| lane power, virus at TT | (activity for IR) | 33.7 mW, most of it the SRAMs' estimate | run lane-eco-01 |
| DRC, LVS | clean | lane: DRC and LVS pass; top: LVS passes in sign-off, no router or antenna marker, sign-off's DRC not run yet | runs lane-eco-01 (sign-off on the RTL of 6ac77e6), top-route-11 |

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
make handoff                               # GDS, netlists, SPEF, lane LEF and Liberty, SDC in build/handoff
```

Every flow stage keeps its database under `build/flow/LEVEL/` and reruns only
when the content of its inputs changes. With `-j2` the lane's sign-off runs
beside the top's flow. On the project machine, loaded, the lane took about
2.5 hours to its abstract, most of it in detailed routing, the lane's ECO
stage about 30 minutes on 6 threads, and the top's detailed routing took
101 to 111 minutes for its first iteration on 8 threads (top-route-04 and
top-route-06).

## RTL freeze

The RTL is frozen at 6ac77e6, whose change puts the builder's
literal/length rank table in groups that synthesis keeps whole. With it
the top routes in detail with no violations (top-route-11), and what its
routed timing still misses after the ECO stage is physical: three token
output bits after the lane's clock-to-output (4.8 ps) and one scan hop's
hold (14.4 ps at FF). A later RTL change needs a
reason from a report, a review or a failing test. Coverage runs in CI.

| figure | value | run |
|---|---|---|
| lane outline | 104.328 x 130.41 um, width 0.800 of height | lane-eco-01 |
| lane utilization, routed | 52.2% against 53% | lane-eco-01 (`scripts/lane_outline.py`) |
| die | 585.36 x 146.34 um, 85,662 um2, 4.0:1 | `flow/common/outline.py` |
| top region | 139.6 x 130.4 um at the west end, four 256x128 input buffers | `flow/common/outline.py` |
| top standard cells | 5,827 um2 at global route, 37,612 cells with 6,166 taps apart | top-route-11 |
