# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_final_r22.png" width="420" alt="the whole block: eight partitions in two rows of four around the top's spine">

The picture is the whole block after its fourth pass to GDS and the eco of
r22 (flow of commit `9b27833`): the eight partitions (blue) around the top's spine with
its registers (red), logic (green) and buffers (yellow). The signed-off
partition alone is in runs/r15.

## Status

The design is **not signed off**. The partition is: its whole sign-off run
on the present files gives **SIGNOFF PASS tbl_part** (27 checks pass, setup
+10.3 ps, hold +5.1 ps, IR drop 0.66 %; the layout of r15, run again in r19).
The top has been through every stage to GDS four times, and in r22 its
eco ran again with a last step of threshold swaps that has SLVT among the
flavours. Its whole sign-off run gives **SIGNOFF OPEN tbl_top**: 28 checks
pass, among them slack (setup +1.4 ps, hold +1.7 ps), electrical, clocks,
equivalence, RTL comparison, gate-level, power, IR and lvs, and only drc is
open, under a `tool:` row, so the top is not signed off. The only DRC
markers are those of one M4 width rule, which the sign-off finds on the park buffers'
supply pads only because it draws the macros empty at the top; an own check
stands in for it (`make pad-markers`, below). Every open failure has a row
in `signoff/pending`. RTL freeze is **declared** at commit `2d5a773`
(runs/r18).

Figures are from the runs named in each row: r15 (commit `7611b7a`) for the
partition's layout and r22 (RTL `2d5a773`, flow `9b27833`, main build) for
the top; flat timing is from the script of `8f9ca1f` on r22.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +10.3 ps (sign-off, every mode); top +1.4 ps (sign-off; r21 -72.6 ps); flat timing across both levels -58.9 ps (131 endpoints, all inside the partitions behind their input pins) | r15; r22 |
| hold | 0 ps | partition +5.1 ps (sign-off, fast; +28.0 ps slow); top +1.7 ps (sign-off, fast; r21 -1.0 ps); flat timing +1.7 ps (func, fast) | r15; r22 |
| sector to writeback, uncontended | 11 cycles | 8 (`bench_sector_latency`) | r22 bench |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) | r22 bench |
| sustained stream latency | 14 (specification), 11 planned | 12 (`bench_stream_latency`) | r22 bench |
| cells, partition / top | 44,000 / 36,000 | 33,055 / 27,830 synthesized, and the sign-off's size check passes on the final netlist | r15; r22 |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow): top registers 502.1 to 577.0 ps, partition flops 482.2 to 555.6 ps, park-buffer clock pins 527.9 to 564.0 ps (PASS) | r22 |
| skew across the hierarchy | 100 ps | 94.8 ps slow, 70.9 ps fast (own report, both levels, extracted; PASS); port registers within 22.6 ps of their mean (sign-off, limit 47.2 ps); partition alone 70.1 ps | r22; r17 |
| hold buffers | under 10 % of cell area | partition 2.42 %, top 0.42 % (own check) | r15; r22 |
| SLVT cells | 35 % | partition 0 %, top 0.72 % (261 cells, from the eco's last step; own check) | r15; r22 |
| partition utilization | 52 % at the start | 56.1 % routed | r15 |
| channels between partitions | 12 um | 10 um | r07 |
| static IR drop, partition / top | 1 % / 2 % | partition 0.66 % VDD, 0.44 % VSS; top 1.26 % VDD, 1.39 % VSS (sign-off) (estimates) | r15; r22 |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc fails on 821 markers of M4.W.3, all on the park buffers' supply pads (a `tool:` row, `make pad-markers` passes; 314 of 1,568 windows drawn) | r15; r22 |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS**; **top SIGNOFF OPEN** (28 pass; only drc open, under its `tool:` row) | r22 |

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
through every stage to its whole sign-off run with SIGNOFF PASS (r15, and
again on the present files in r19)**, its views (LEF, GDS, Liberty at slow,
typical and fast, one session a corner), the own checks on the final
partition, the four-state reset run, the top through every stage to GDS and
the assembled GDS with its whole sign-off run (r18 to r22), the top's
global route stage with the layers chosen by resistance and the repair's
cells routed incrementally (r20), the top's clock tree with its feed nets
buffered, which closes the port-register skew (22.6 ps against 47.2 ps) and
the clock insertion and skew across both levels (577.0 ps and 94.8 ps,
r21), **the top's setup, hold and slew in its sign-off (r22)**, by a last eco
step of threshold swaps with SLVT among the flavours that keeps every wire
(`flow/scripts/eco_vt.tcl`), the top's netlist proved equal to its
synthesized netlist and to the RTL, its gate-level runs, power and IR drop
(r22), and the own checks on the final top: floorplan and channels, hold
share 0.42 %, SLVT 0.72 %, and the scan flush of all 36 chains (0
mismatches in 102,708 bits, r22). The flat clock report and flat timing
read both levels in `sta` and give figures at the partition ports; flat
timing reads the constraints after the parasitics since `8f9ca1f`, and hold
closes in it at every partition boundary (r22). The test command took 15.2
minutes on a clean clone of commit `40db4c3` (beside a detailed route) and
passed.

Open (each with its row in `signoff/pending`):

- Flat timing across both levels: func slow setup -58.9 ps on 131
  endpoints, every one inside a partition behind its input pins (the worst
  from `u_trk.port_select_south[8]` into `u_part4/bc_mask_q[3]`, through
  273 ps of the partition's hold cells). The partition's Liberty view has
  scalar constraints written for a BUFx4 at each input, while the top
  delivers up to 252.7 ps of slew at the first cells of those paths; with
  40 ps assigned there the miss is -12.5 ps on 29 endpoints (r22). A slew
  limit stated in the view, with the top rebuilt from its floorplan to meet
  it, is the next step. The one rebudget of the partition ports that the
  plan allows was made in r12.
- The top's DRC markers of M4.W.3 lie on the park buffers' supply pads, which
  the top's sign-off draws without the macro's pins (a `tool:` row); `make
  pad-markers` stands in and places every marker on such a pad.
- The sustained-stream latency of 11 cycles that the plan claimed cannot be
  met by any schedule at one wave every 16 cycles (design review R4). The
  specification states 14.
Noted, with no pending row: the top's margins are thin (setup +1.4 ps at
the slow corner on an input port path, hold +1.7 ps at the fast corner,
r22), and its eco adds and resizes no cell, since a detailed route in the
eco works over the whole block (r17); it swaps thresholds only. The eco's
last step (`flow/scripts/eco_vt.tcl`) takes the slew limit of the worst pin
for every pin, which holds while every pin of the top has the same 320 ps
limit; with a tighter limit on some pins it would step drivers across the
whole block (a trial with 40 ps on the partition views' inputs stepped
25,994 drivers). A per-pin limit is not implemented.

## Use

| command | what it does |
|---|---|
| `make -j2 test` | the test command, which `.ci/run` calls: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its checks, the early constraint checks of both levels, the floorplan check's bad case and the four-state reset run |
| `make tbl_part-place`, `make tbl_top-place` and the other stages | the flow by level and stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), and `make tbl_part-views` for the partition's views |
| `make own-checks-part`, `make own-checks-top` | the own scripts on each level's final database; at the top they include `make pad-markers`, which stands in for the sign-off's M4.W.3 item (every marker must lie on a park-buffer supply pad of a partition copy; `make pad-markers-bad-case` must fail) |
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
- `doc/integration.rst`: the integration manual (outline, pins, clock offset, budgets, supplies, resets, scan, hand-off views)
- `runs/index.rst`: the runs and their records
