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

![Top level after global placement: the top region with its four input buffers at the west end, then lanes 0 to 3](runs/pictures/top_place.png)

**Status: not signed off.** Both levels are built at full size. The lane
is routed to GDS with its abstract and has had one whole sign-off run (22
checks passed, among them DRC, LVS, equivalence, gate-level simulation,
power and IR drop); its misses are input-port budgets by up to 20 ps, two
electrical items and the lane's mutant score. The top is placed and its
clock tree built with hold met, but its global routing did not converge in
the top region, so the top has no GDS or sign-off run yet. The throughput
goal is missed (below). Open items stand in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane throughput, lowest lane, workload | at least 2.0 tokens per cycle | 0.426 (open) | bench `test=workload`, 8a7d6bd |
| first-token latency | at most 12 core cycles | 8 | bench `test=latency`, 8a7d6bd |
| core clock 1.0 ns, setup at SS with 5% OCV | no negative slack | lane -20.0 ps in sign-off, all on input-port budgets (open); top -72 ps after its clock tree with placement parasitics, not routed (open) | runs lane-route-03 (9b3d767), top-cts-03 (8a7d6bd) |
| hold at FF | no negative slack | lane met in sign-off; top +14.9 ps after its clock tree | runs lane-route-03, top-cts-03 |
| lane cells | about 22,000 (synthesis limit 66,000) | 24,758 synthesized, 26,198 routed | run lane-route-03 |
| top cells, lanes apart | about 12,000 (synthesis limit 36,000) | 29,937 placed | run top-place-03 |
| SLVT share | at most 32% of cells | lane 17.7% routed, top 9.1% placed | runs lane-route-03, top-place-03 |
| lane utilization, routed | 53% | 52.5% (104.328 x 130.41 um) | run lane-route-03 |
| RTL coverage | 90% of lines and branches | 98.8% of lines, 96.7% of branches | `signoff --only coverage`, 2106547 |
| bench mutants | 85% of 30 caught | top draw 93.3% (28 of 30), lane draw 73.3% (22 of 30) (open) | `signoff --only mutants`, working tree on 7619746 |
| scan shift, every chain | each chain delivers its pattern | lane 4 of 4, top 20 of 20 (placed databases) | `scripts/scan_shift.py`, ad13def |
| outputs known after reset (four-state) | no control output unknown | passed on the RTL and the top's netlist | `scripts/reset_sim.py`, 8a7d6bd |
| static IR drop at 1.25 x virus power | 3% per rail (lane 0.6%, top 1.8%) | lane 0.365% VSS, 0.277% VDD at the virus power, fed at its M6 pins (passes its share); top not run | run lane-route-03 |
| clock skew | 80 ps in a lane, 100 ps across levels | lane 26 ps in sign-off; across levels not measured (top not routed) | run lane-route-03 |
| lane power, virus at TT | (activity for IR) | 31.8 mW, 27.4 mW of it in the SRAMs (estimate) | run lane-route-03 |
| DRC, LVS | clean | lane: 0 DRC violations, LVS clean; top not routed | run lane-route-03 |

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
make signoff                               # both levels to GDS, the sign-off command and the own checks
make handoff                               # GDS, netlists, SPEF, lane LEF and Liberty, SDC in build/handoff
```

Every flow stage keeps its database under `build/flow/LEVEL/` and reruns only
when the content of its inputs changes.
