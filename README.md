# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_final_r18.png" width="420" alt="the whole block: eight partitions in two rows of four around the top's spine">

The picture is the whole block after its first pass to GDS (run r18, flow of
commit `1898113`): the eight partitions (blue) around the top's spine with
its registers (red), logic (green) and buffers (yellow). The signed-off
partition alone is in runs/r15.

## Status

The design is **not signed off**. The partition is: its whole sign-off run
on the final database gives **SIGNOFF PASS tbl_part** (r15, 27 checks pass,
setup +10.3 ps, hold +5.1 ps, IR drop 0.66 %). The top has made its first
pass through every stage to GDS and the assembled GDS on those partition
views (r18, RTL of `2d5a773`), and its whole sign-off run gives **SIGNOFF
FAIL tbl_top** (20 checks pass, among them lvs, routing, parasitics,
equivalence, gate-level simulation, bench, coverage and mutants). What
fails: setup -176.7 ps and hold -50.0 ps (fast corner), 470 pins over the
slew limit, clock slew and port-register skew over their bars, static IR
drop 8.2 %, 821 DRC markers of one M4 width rule, the RTL-to-netlist
comparison, and the levels check (the partition's PASS predates the top's
last RTL change). Three more failures of that run (unread APB write data,
the APB bridge's crossings, scan chain 35 timed on clk) were mended in the
constraints and the sign-off configuration (`4501c5a`) and pass on the same
layout. Every open failure has a row in `signoff/pending`. The top's global
route stage runs no repair (its incremental route ended in congestion three
times), which left the long nets unrepaired and most of the setup loss. RTL
freeze is **declared** at commit `2d5a773` (runs/r18).

Figures are from the runs named in each row: r15 (commit `7611b7a`) for the
partition and r18 (RTL `2d5a773`, flow `1898113`, main build) for the top.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +10.3 ps (sign-off, every mode); top -176.7 ps (sign-off, 212 endpoints, TNS -7.7 ns) | r15; r18 |
| hold | 0 ps | partition +5.1 ps (sign-off, fast; +28.0 ps slow); top -50.0 ps (sign-off, fast, 142 endpoints, input ports into the tracker's broadcast registers) | r15; r18 |
| sector to writeback, uncontended | 11 cycles | 8 (`bench_sector_latency`) | r18 bench |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) | r18 bench |
| sustained stream latency | 14 (specification), 11 planned | 12 (`bench_stream_latency`) | r18 bench |
| cells, partition / top | 44,000 / 36,000 | 33,055 / 27,897 synthesized, and the sign-off's size check passes on the final netlist | r15; r18 |
| clock insertion from the die's clk pin | 600 ps | partition alone: flops 264.5 to 326.3 ps, park-buffer pins 310.5 to 334.6 ps (own report, extracted wires, slow); top after its tree: partition clk pins 260.6 ps, top registers 504.8 to 563.4 ps (estimated wires); across both levels on routed wires not measured (the flat clock report did not finish) | r17; r18 |
| skew across the hierarchy | 100 ps | partition alone 70.1 ps (own report, extracted, slow); across both levels not measured on routed wires | r17; r18 |
| hold buffers | under 10 % of cell area | partition 2.42 % | r15 |
| SLVT cells | 35 % | 0 % (partition) | r15 |
| partition utilization | 52 % at the start | 56.1 % routed | r15 |
| channels between partitions | 12 um | 10 um | r07 |
| static IR drop, partition / top | 1 % / 2 % | partition 0.66 % VDD, 0.44 % VSS; top 8.2 % VDD, 7.9 % VSS, worst inside partition copies (estimates) | r15; r18 |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc 821 markers of M4.W.3 (314 of 1,568 windows drawn) | r15; r18 |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS**; **top SIGNOFF FAIL** | r15; r18 |

Figures that rest on the park-buffer macro (insertion at its clock pins, any
timing through it, area, power and IR drop) use its abstract views and
typical-only Liberty and are estimates. The sign-off command counts each park
buffer at 7.83 mW (its Liberty's 5.83 mW plus the 2 mW of the limits), where
the requirements assume 2 mW a macro.

## Closed and open

Closed: the interface specification and the implementation plan, the design
review table, two Murphi models of the tracker protocol, the full RTL
(LANES_PER_CYCLE = 2, chosen in r01), **RTL freeze at `2d5a773`**, the
self-checking testbench with its runs at both levels, mutants and coverage
at both levels, constraints by level and mode (scan chain 35, the APB
registers' chain, timed on pclk), the one rebudget of the partition ports
(r12), scan chains (four per partition, four at the top), **the partition
through every stage to its whole sign-off run with SIGNOFF PASS (r15)**, its
views (LEF, GDS, Liberty at slow, typical and fast, one session a corner),
the own checks on the final partition, the four-state reset run, and **the
top's first pass to GDS and the assembled GDS with its whole sign-off run
(r18)**. The test command took 17.9 minutes on a clean clone of commit
`7d117cd` and passed.

Open (each with its row in `signoff/pending`):

- Top timing: setup -176.7 ps and hold -50.0 ps. The global route stage's
  repair must come back (its incremental route ended in congestion, r18),
  and the top's tree is balanced at the slow corner only, so its wire-heavy
  leaf stages are late at the fast one and the port paths carry the spread
  (r17). The eco makes threshold swaps only, since a detailed route in the
  eco works over the whole block (r17).
- Top electrical and clocks: 470 pins over the 320 ps slew limit, clock slew
  at the tracker's entry registers (86 ps at the typical corner against 60),
  port-register skew (up to 66.9 ps against 47.2), and two scan ports with
  no buffer.
- Top IR drop 8.2 % against 2 % (worst inside partition copies), and 821
  DRC markers of M4.W.3 in the top's own layout.
- The partition's whole sign-off run is to be repeated on the present files
  (the levels check).
- The sign-off's RTL-to-netlist comparison at the top (1,104 registers and
  9 outputs differ; 160 RTL registers and 98 netlist registers without a
  partner), not yet read.
- Flat timing on the routed top fails (func slow setup -286.2 ps, fast-corner
  hold -66.7 ps); the own clock report, hold share and scan flush of the
  final top did not finish or were not run (r18).
- The sustained-stream latency of 11 cycles that the plan claimed cannot be
  met by any schedule at one wave every 16 cycles (design review R4). The
  specification states 14.

## Use

| command | what it does |
|---|---|
| `make -j2 test` | the test command, which `.ci/run` calls: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its checks, the early constraint checks of both levels, the floorplan check's bad case and the four-state reset run |
| `make tbl_part-place`, `make tbl_top-place` and the other stages | the flow by level and stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), and `make tbl_part-views` for the partition's views |
| `make own-checks-part`, `make own-checks-top` | the own scripts on each level's final database |
| `make flat-timing` | flat timing of both levels' final netlists with every partition copy's parasitics, in both modes at both corners (`make flat-timing-bad-case` must fail) |
| `make handoff` | the partition's LEF, GDS and Liberty views and both levels' netlists, SPEF and SDC under `build/handoff` |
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
