# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_place.png" width="480" alt="placed top: eight partitions in two rows around the spine">

The picture is the placed top of run r07 (commit `8481a0c`).

## Status

The design is **not signed off**. The specification, the protocol models,
the RTL, the testbench and the constraints are written, both levels are placed
at full size on the planned floorplan within 5 % of the period, and the
partition is through global routing with no overflow. The partition's
detailed route was converging when this README was written (run r08).
Routing to the end, the full sign-off runs, flat timing and the hand-off views
are open.

| target (requirements) | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +45.9 ps placed, -18.1 ps after the clock tree, +0.13 ps at global route; top -30.9 ps placed | r06 `708641d`; r07 `8481a0c` |
| sector to writeback, uncontended | 11 cycles | 8 (`bench_sector_latency`) | bench `latency` |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) | bench `workload` |
| sustained stream latency | 14 (specification), 11 planned | 12 (`bench_stream_latency`) | bench `workload` |
| cells, partition / top | 44,000 / 36,000 | 32,752 after the clock tree / 34,795 placed | r06, r07 |
| clock insertion from the clk pin | 600 ps | partition alone 288 ps mean at flops, 312 ps at macro clock pins (slow); through the top's trial tree about 648 ps to the partitions' flops | r03, r07 |
| skew across the hierarchy | 100 ps | partition alone 62 ps (slow); top not built | r03 |
| hold buffers | under 10 % of cell area | partition 2.1 % | r06 |
| SLVT cells | 35 % | 0 % (partition) | r03 |
| partition utilization at the start | 52 % | 50.6 % | r06 |
| channels between partitions | 12 um | 10 um | r07 |
| static IR drop, partition / top | 1 % / 2 % | not run | |
| DRC, LVS, antennas | clean | not reached; antenna check clean at global route, 1,786 router violations after three detailed-route iterations | r06, r08 |
| sign-off verdict, both levels | SIGNOFF PASS | not run whole; lock, design, bench, coverage and mutants pass at both levels | |

Figures that rest on the park-buffer macro (insertion at its clock pins, any
timing through it, area and power) use its abstract views and typical-only
Liberty and are estimates. The bench figures come from the commit that this
README was last updated with.

## Closed and open

Closed: the interface specification and the implementation plan, the design
review table, two Murphi models of the tracker protocol, the full RTL
(LANES_PER_CYCLE = 2, chosen in r01), the self-checking testbench with its
runs at both levels, mutants and coverage at both levels, constraints by level
and mode, the flow through placement at both levels and through the clock tree
in the partition, scan chains (four per partition, four at the top), and the
own checks for reset, clock insertion, hold share and scan flush. The test command took 15 minutes on a clean clone of commit `1866df4` and passed.

Open: the top's clock tree (tried in r07, 648 ps from the clock pin to the
partitions' registers against 600 ps), detailed routing at both levels, GDS and
the hand-off views, the whole sign-off runs, flat timing with extracted parasitics, the rebudget of the
partition ports, IR drop and RTL freeze. The sustained-stream latency of 11
cycles that the plan claimed cannot be met by any schedule at one wave every
16 cycles (design review R4). The specification states 14.

## Use

| command | what it does |
|---|---|
| `make -j2 test` | the test command, which `.ci/run` calls: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its checks, the early constraint checks of both levels, the floorplan check's bad case and the four-state reset run |
| `make tbl_part-place`, `make tbl_top-place` and the other stages | the flow by level and stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`) |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every level to GDS, then `signoff run` on both levels and the own checks |

`build/` holds every result and can be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the `signoff` command (the sign-off of the project: only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and
`rumur` (Debian package) for the protocol models.

## Documents

- `doc/interface.rst`: the interface specification (ports, encodings,
  registers, resets, latency, conditions of use)
- `doc/plan.rst`: the implementation plan (units, internal interfaces,
  pipeline, sizes)
- `doc/design_review.rst`: the review table
- `doc/protocol_model.rst`: the protocol models and what they found
- `doc/verification.rst`: the testbench and its runs
- `runs/index.rst`: the runs and their records
