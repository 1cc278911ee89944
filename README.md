# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_r23_gds.png" width="420" alt="the assembled layout: eight partitions in two rows of four around the top's spine">

The picture is the assembled GDS of run r23 (flow of commit `f2bed99`),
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
- **Top**: r23 (on r23's partition views, flow of `f2bed99`) is the last
  top with a whole sign-off run: **SIGNOFF FAIL** (26 checks pass; slack
  fails on hold, -8.2 ps at 13 `cmd_data` inputs at the slow corner; levels
  fails because r23's partition run failed its sdc check; drc is open under
  its `tool:` row, 983 M4.W.3 markers, all on the park buffers' supply pads).
  Setup passed at +4.3 ps. r26, the top of this flow on r24's views and the
  partition's budget views (runs/r26), reached detailed routing, which stood
  at 7 violations after six iterations at this commit; it has no sign-off run
  yet, and the table's rows for the top are r23's.
- **Flat timing** (r23): **FAIL** in both modes at both corners: func slow setup -32.5 ps (24 `l1_req_data` outputs; r22 -58.9 ps on 131 partition inputs) and hold -53.3 ps (45 `cmd_data` inputs), hold -7.4 ps at the fast corner in both modes and -8.2 ps in shift slow. No partition input limits setup any more (the worst broadcast input has +22.1 ps). Their cause at the block's ports was found (runs/r26): the top's registers came 47 ps after the partitions' at the slow corner, and flat timing counts the ports from the mean of every register where the top's sign-off counts from the top's; r26's tree matches the top to the partitions' insertion as flat timing measures it (237 ps, was 282 ps).

Every open failure has a row in `signoff/pending`.

| target (requirements) | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +9.0 ps (sign-off); top +4.3 ps (sign-off); flat timing -32.5 ps on 24 `l1_req_data` outputs | r24 (`a8d6686`); r23 (`f2bed99`) |
| hold | 0 ps | partition +7.7 ps (sign-off); top -8.2 ps on 13 `cmd_data` inputs at the slow corner, -6.7 ps at the fast (sign-off); flat timing -53.3 ps slow on `cmd_data`, -7.4 ps fast on 127 endpoints | r24; r23 |
| sector to writeback, uncontended | 11 cycles | 9 (`bench_sector_latency`) | r23 bench |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) | r23 bench |
| sustained stream latency | 15 (specification, with the broadcast stage) | 13 in the workload run, 15 in the worst of four phases (`bench_phase_latency`) | r23 bench |
| cells, partition / top | 44,000 / 36,000 | 29,858 / 28,302 synthesized; the size checks pass | r24; r23 |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow): top registers 500.4 to 582.1 ps, partition flops 471.5 to 563.5 ps, park-buffer clock pins up to 569.1 ps (PASS); partition alone 260.8 to 317.1 ps | r23; r24 |
| skew across the hierarchy | 100 ps | 110.6 ps slow, 80.8 ps fast (own report, both levels, extracted; FAIL; r22 94.8 ps); the top's sign-off clocks check passes; partition alone 67.9 ps slow | r23; r24 |
| hold buffers | under 10 % of cell area | partition 1.81 %, top 0.84 % (own check) | r24; r23 |
| SLVT cells | 35 % | partition 0 %, top 0.08 % (29 cells, own check) | r24; r23 |
| partition utilization | 52 % at the start | 50.5 % at the start, 55.7 % routed | r24 |
| outline (goal) | 13,748 / 152,905 um2 | 13,747 / 152,905 um2 (128.25 x 107.19, 553.0 x 276.5 um) | r24; r23 |
| channels between partitions | 12 um | 10 um | r07 |
| static IR drop, partition / top | 1 % / 2 % | partition 0.45 % VDD, 0.45 % VSS; top 1.26 % VDD, 1.39 % VSS (sign-off; estimates) | r24; r23 |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc open on 983 markers of M4.W.3, all on the park buffers' supply pads (a `tool:` row; `make pad-markers` passes) | r24; r23 |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS** (r24); top SIGNOFF FAIL on slack (hold) and levels, drc open (r23) | r24; r23 |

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
GDS on the stage (r23), the hand-off scripts for the whole block (abstract,
Liberty models, stand-alone constraints with the reference register written
in, budget table, checksums and their check), the integration manual, and a
picture of the real layout. The test command took 15.6 minutes on a clean
clone of commit `b7983ea` (beside the top's global route stage) and passed.

Open (each with its row in `signoff/pending`):

- The top of this commit (r26) is not finished: its detailed route stood at
  7 violations after six iterations at this commit, and its eco, final
  stage, sign-off run and flat timing were not run. The table's rows for the
  top are r23's.
- The top does not meet the partition budgets. Its flow now reads budget
  views of the partition (`scripts/budget_view.py`), so repair sizes the
  spine for them, and flat timing fails a group that goes over its budget.
  At r26's global route the worst budgeted input still missed by 204.5 ps
  (`u_part3/ds_slot[0]`), 170 ps of it a hold cell at the register's output:
  hold repair puts the near partitions' hold delay on the trunk that feeds
  all eight. Hold cells on the branches at the near partitions' pins are the
  next step.
- The top's hold at the `cmd_data` inputs (-8.2 ps, sign-off): the BUFx2
  port buffers gave up the delay that the HB3xp67 cells used to add, and the
  eco adds no cells at the top.
- Flat timing fails at the block's own ports (`l1_req_data` setup,
  `cmd_data` hold), which it times against the mean of every register of
  both levels, and by 7 ps at partition inputs at the fast corner.
- The top's DRC markers of M4.W.3 lie on the park buffers' supply pads, which
  the top's sign-off draws without the macro's pins (a `tool:` row); `make
  pad-markers` stands in and places all 983 of r23's markers on such pads.
- The flat clock report fails on r23: skew 110.6 ps at the slow corner
  (limit 100 ps), from the top's latest register at 582.1 ps to a partition
  flop at 471.5 ps; insertion passes (582.1 ps).
- Not run on r23: the hand-off. The four-state reset run is part of the
  test command and passed on the RTL of this commit.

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
