# catalina-infl

catalina-infl is a speculative multi-symbol Deflate decoder for a storage
decompression accelerator, in ASAP7 at a 1.0 GHz core clock. It takes four
compressed streams from the fetch unit on a 128-bit port (800 MHz fabric
clock), keeps each in its own 256x128 input buffer, parses block headers in
one shared table builder, and decodes each stream in one of four identical
hardened lane partitions. A lane looks up six candidate bit positions at once
in its own copies of the literal/length table and emits up to four literal or
match tokens per beat on a credit-based port to its copy engine. The block
holds 36 SRAM macros.

![Top level after global placement: the top region with its four input buffers at the west end, then lanes 0 to 3](runs/pictures/top_place.png)

**Status: not signed off.** Both levels are synthesized at full size and
placed, and the lane has been routed to GDS on earlier RTL. The top's clock
tree, routing, the full sign-off runs and the IR analysis are the next
work, and the throughput goal is missed (below).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lane throughput, lowest lane, workload | at least 2.0 tokens per cycle | 0.426 (open) | bench `test=workload`, 4e765d5 |
| first-token latency | at most 12 core cycles | 8 | bench `test=latency`, 4e765d5 |
| core clock 1.0 ns, setup at SS with 5% OCV | no negative slack | lane -74.5 ps after placement (-136.3 ps routed on earlier RTL), top -196 ps after placement (open) | runs lane-place-03, lane-route-02, top-place-01 |
| lane cells | about 22,000 (synthesis limit 66,000) | 33,338 placed | run lane-place-03 |
| top cells, lanes apart | about 12,000 (synthesis limit 36,000) | 29,544 placed | run top-place-01 |
| SLVT share | at most 32% of cells | lane 18.3% placed, 23.7% routed; top 9.4% | runs lane-place-03, lane-route-02, top-place-01 |
| lane utilization, routed | 53% | 52.7% routed on earlier RTL, 50.8% placed now | runs lane-route-02, lane-place-03 |
| bench mutants | 85% of 30 caught | 76.7% (23 of 30, open); control draw passed | `signoff --only mutants`, c5159d0 |
| static IR drop at 1.25 x virus power | 3% per rail (lane 0.6%, top 1.8%) | not run yet | |
| clock skew | 80 ps in a lane, 100 ps across levels | 96 ps in the routed lane with its SRAM clock pins, 76 ps among its flip-flops (open); top not built | run lane-route-02 |
| DRC, LVS, timing with extracted parasitics | clean | not run yet | |

The throughput goal is missed by the round timing itself, not by the
candidate placement: the reference model's bound, with every candidate at
a true token start, is 0.83 tokens per cycle on text-like data, because a
match round waits a cycle for its distance read and two distance copies
end most chains (see the model page). Open items and their figures are
listed in `signoff/pending`. Every SRAM figure rests on typical-only
views and is an estimate.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification, interface (ports, formats, behaviour), design review, reference model, verification plan |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane partition, `top/` the top level; `models/` the project's SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model: bit-exact decoder, table images, Deflate encoder, lane cycle model |
| `tests/cases/` | test streams and expected tokens, written by `tests/cases/generate.py` |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode and the project's floorplan, power grid, scan, clock tree and report hooks |
| `designs/` | design descriptions for sign-off, written by `designs/gen_designs.py` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the floorplan and scan check |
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
```

Every flow stage keeps its database under `build/flow/LEVEL/` and reruns only
when the content of its inputs changes.
