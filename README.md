# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_r27_gds.png" width="420" alt="the assembled layout: eight partitions in two rows of four around the top's spine">

The picture is the assembled GDS of run r27 (flow of commit `284e595`),
drawn by `make gds-picture`: signal wires on M2 to M7 by colour, the supply
grid in grey and the eight partition copies outlined. The park-buffer macros
have no layout and show as empty slots.

## Status

The design is **not signed off**. Since r22 the RTL has a broadcast stage in
the tracker, an RTL change after freeze (`2d5a773`) whose reason is r22's
flat timing report (runs/r23): the tag lookup and the spine to the
partitions each get a cycle, and a return reaches the writeback pins one
edge later (interface specification, Latency: component 0 at *t* + 6, at
most *t* + 9 without contention, *t* + 15 in the sustained stream's worst
phase instead of *t* + 14). The change was reviewed (design review R7 to
R10), and the bench, the protocol model and the specification follow it.

- **Partition**: **SIGNOFF PASS tbl_part** (29 checks pass; setup +9.0 ps,
  hold +7.7 ps, IR drop 0.45 %), on the layout of r24, built on the
  constraints of this commit (a BUFx4 driving every input, and the spine's
  100 ps as each input's slew limit, carried by the views) and signed off in
  the main build at commit `065e745`. r23's partition, timed at an input
  transition instead of a driving cell, failed the sign-off's sdc check and
  is superseded.
- **Top**: r27, on r24's views, with the flow of commit `284e595` (delay
  cells of their own at every partition input pin under 30 ps of hold, slew
  repaired after each repair at global route). Its whole sign-off run gives
  **SIGNOFF FAIL tbl_top**: 26 checks pass; slack fails by -3.1 ps setup on
  one endpoint (`l1_req_ready` into a clock gate's enable) and -1.4 ps output
  setup on one (`scan_out[30]`), hold passes at +4.5 ps; electrical is open
  (26 pins over their slew limit, r26 58); drc is open under its `tool:` row
  (731 M4.W.3 markers, all on the park buffers' supply pads, `make
  pad-markers` PASS). The slack row was added to `signoff/pending` after the
  run.
- **Flat timing** (r27; the script was mended in commit `1c0fa01`, since it
  had timed every net across a partition edge on the top's side only):
  **FAIL**: func slow setup -67.5 ps on 2 (`scan_out[30]`, and a clock
  gate's enable at -10.1 ps), hold +15.8 ps; func fast hold -3.8 ps on 8
  partition input registers and shift fast -3.8 ps on 8 (r26 re-timed:
  -13.2 ps on 63 and 59); shift slow passes. The broadcast group uses
  475.7 ps outside the partition against its 450 ps budget; the other groups
  are within theirs.

Every open failure has a row in `signoff/pending`.

| target (requirements) | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +9.0 ps (sign-off); top -3.1 ps on 1 endpoint, output setup -1.4 ps on 1 (sign-off, FAIL); flat timing -67.5 ps on 2 | r24 (`a8d6686`); r27 (`284e595`) |
| hold | 0 ps | partition +7.7 ps (sign-off); top +4.5 ps at the fast corner (sign-off); flat timing +15.8 ps slow, -3.8 ps fast on 8 partition input registers, -3.8 ps shift fast | r24; r27 |
| sector to writeback, uncontended | 11 cycles | 9 (`bench_sector_latency`) | r27 sign-off bench |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) | r27 sign-off bench |
| sustained stream latency | 15 (specification, with the broadcast stage) | 13 in the workload run, 15 in the worst of four phases (`bench_phase_latency`) | r27 sign-off bench |
| cells, partition / top | 44,000 / 36,000 | 29,858 / 28,302 synthesized; the size checks pass | r24; r27 |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow): top flops 475.3 to 655.1 ps (FAIL; four registers beyond 562 ps), partition flops 480.4 to 559.8 ps, park-buffer clock pins up to 571.4 ps; partition alone 260.8 to 317.1 ps | r27; r24 |
| skew across the hierarchy | 100 ps | 179.9 ps slow, 125.1 ps fast (own report, both levels, extracted; FAIL; r26 130.0 ps); the top's sign-off clocks check passes; partition alone 67.9 ps slow | r27; r24 |
| hold buffers | under 10 % of cell area | partition 1.81 %, top 2.86 % (own check, the pin hold cells counted) | r24; r27 |
| SLVT cells | 35 % | partition 0 %, top 5.42 % (2,145 cells, own check) | r24; r27 |
| partition utilization | 52 % at the start | 50.5 % at the start, 55.7 % routed | r24 |
| outline (goal) | 13,748 / 152,905 um2 | 13,747 / 152,905 um2 (128.25 x 107.19, 553.0 x 276.5 um) | r24; r27 |
| channels between partitions | 12 um | 10 um | r07 |
| static IR drop, partition / top | 1 % / 2 % | partition 0.45 % VDD, 0.45 % VSS; top 1.26 % VDD, 1.39 % VSS (sign-off; estimates) | r24; r27 |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc open on 731 markers of M4.W.3, all on the park buffers' supply pads (a `tool:` row; `make pad-markers` passes) | r24; r27 |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS** (r24); top SIGNOFF FAIL on slack (-3.1 and -1.4 ps), electrical (26 slew pins) and drc open (r27) | r24; r27 |

Figures that rest on the park-buffer macro (insertion at its clock pins, any
timing through it, area, power and IR drop) use its abstract views and
typical-only Liberty and are estimates. The sign-off command counts each park
buffer at 7.83 mW (its Liberty's 5.83 mW plus the 2 mW of the limits), where
the requirements assume 2 mW a macro; the IR drop passes at that figure, which
is therefore on the high side.

## Closed and open

Closed: the interface specification and the implementation plan, the design
review table, two Murphi models of the tracker protocol, the full RTL
(LANES_PER_CYCLE = 2, chosen in r01) with the broadcast stage, the
self-checking testbench with its runs at both levels (the phases run holds
every phase of the sustained stream to its bound), mutants and coverage,
constraints by level and mode, scan chains (four per partition, four at the
top), the partition's budgets derived for the stage with no hold cell
behind any input (r23, r24), **the partition through every stage to SIGNOFF
PASS on this commit's constraints (r24)**, BUFx2 port buffers at both levels, each pin's
own slew limit in the top's last eco step, the top through every stage to
GDS on the budget views with delay cells of its own at every partition pin
for hold (r27), flat timing of both levels with every crossing net's wires
on both sides and a check that fails when a load has none, the hand-off
scripts for the whole block (abstract, Liberty models, stand-alone
constraints with the reference register written in, budget table, checksums
and their check), the integration manual, and a picture of the real layout.
The test command took 20.3 minutes on a clean clone of commit `eeac61e`
(beside the hand-off and a sign-off run) and passed, and 17.5 minutes on
`13fb378`; the commits after `eeac61e` change the records, README and the
integration manual only.

Open (each with its row in `signoff/pending`):

- The top's sign-off fails slack by -3.1 ps (`l1_req_ready` into the
  enable of `u_coal.u_icg_head`, every data cell on the path SLVT already)
  and -1.4 ps output setup (`u_part7/scan_out[2]` to `scan_out[30]`).
- The top's sign-off has electrical open: 26 pins over their slew limit
  (worst `place15903/A` 364.8 ps against 320 ps, and `bc_data` inputs of the
  two farthest partitions up to 121.2 ps against 100 ps); the global route
  stage ended with none on its own wires, and the eco makes swaps only.
- Flat timing fails: -3.8 ps hold at 8 partition input registers at the
  fast corner (func and shift), from pins that had their 30 ps at global
  route and lost it on the routed wires; -67.5 ps setup at `scan_out[30]`,
  where the partition's last scan buffer drives 137.5 ps of top wire, which
  the partition's view does not show; and the broadcast group's 475.7 ps
  against its 450 ps budget. The partition's fast view passes hold at its
  inputs by about 14 ps more than flat timing finds (r26, re-timed); most of
  it is in the view's hold constraint (runs/r27).
- The flat clock report fails: four top registers reach 601.3 to 655.1 ps
  (limit 600) and skew is 179.9 ps slow, 125.1 ps fast (limit 100). Their
  clock crosses about 190 um from a leaf buffer to a feed buffer of the tree
  script's; r27's repeaters on that wire made them later and were taken out
  of the flow again.
- The top's DRC markers of M4.W.3 lie on the park buffers' supply pads, which
  the top's sign-off draws without the macro's pins (a `tool:` row); `make
  pad-markers` stands in and places all 731 of r27's markers on such pads.
- The hand-off ran on r27 (`make handoff RUN=r27`, check passed); the
  integration manual still gives r22's figures. Release 1.0 is not made: it
  waits for closure.

## Use

| command | what it does |
|---|---|
| `make -j2 test` | the test command, which `.ci/run` calls: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the partition through global placement with its checks, the early constraint checks of both levels, the floorplan check's bad case and the four-state reset run |
| `make tbl_part-place`, `make tbl_top-place` and the other stages | the flow by level and stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), and `make tbl_part-views` for the partition's views |
| `make own-checks-part`, `make own-checks-top` | the own scripts on each level's final database; at the top they include `make pad-markers`, which stands in for the sign-off's M4.W.3 item (every marker must lie on a park-buffer supply pad of a partition copy; `make pad-markers-bad-case` must fail) |
| `make flat-timing` | flat timing of both levels' final netlists with every partition copy's parasitics, in both modes at both corners (`make flat-timing-bad-case` must fail) |
| `make handoff RUN=rNN` | the partition's LEF, GDS and Liberty views; the whole block's abstract LEF, Liberty models at three corners and GDS; both levels' netlists, SPEF and stand-alone SDCs with the reference register written in; the budget table and SHA256SUMS, checked at the end under `build/handoff` (`make handoff-bad-case` must fail) |
| `make gds-picture GDS=... OUT=...` | a picture of an assembled GDS |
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
