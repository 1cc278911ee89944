# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_r26_gds.png" width="420" alt="the assembled layout: eight partitions in two rows of four around the top's spine">

The picture is the assembled GDS of run r26 (flow of commit `6622ff5`),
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
- **Top**: r26, on r24's views, with the flow of commit `6622ff5` (budget
  views of the partition, the top's tree matched to the partition's
  insertion as flat timing measures it). Its whole sign-off run gives
  **SIGNOFF FAIL tbl_top**: 25 checks pass; electrical fails (58 partition
  input pins over their 100 ps slew limit, worst 248.6 ps); slack and levels
  failed only on their stale pending rows, which were removed (setup
  +5.6 ps, hold +0.9 ps); drc is open under its `tool:` row (821 M4.W.3
  markers, all on the park buffers' supply pads, `make pad-markers` PASS).
- **Flat timing** (r26, re-timed with the mended script of commit
  `1c0fa01`, which reads both levels' wires of every net across a partition
  edge; the first run had timed 3,526 such nets on the top's side only):
  **FAIL**: func slow setup -33.6 ps on 2 `scan_out` outputs, hold +20.0 ps;
  func fast hold -13.2 ps on 63 partition input registers and shift fast
  -13.2 ps on 59; shift slow passes. The broadcast group uses 457.9 ps
  outside the partition against its 450 ps budget; the other groups are
  within theirs.

Every open failure has a row in `signoff/pending`.

| target (requirements) | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +9.0 ps (sign-off); top +5.6 ps (sign-off); flat timing -33.6 ps on 2 `scan_out` outputs | r24 (`a8d6686`); r26 (`6622ff5`, flat re-timed with `1c0fa01`) |
| hold | 0 ps | partition +7.7 ps (sign-off); top +0.9 ps at the fast corner (sign-off); flat timing +20.0 ps slow, -13.2 ps fast on 63 partition input registers, -13.2 ps shift fast | r24; r26 (flat re-timed) |
| sector to writeback, uncontended | 11 cycles | 9 (`bench_sector_latency`) | r26 sign-off bench |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) | r26 sign-off bench |
| sustained stream latency | 15 (specification, with the broadcast stage) | 13 in the workload run, 15 in the worst of four phases (`bench_phase_latency`) | r26 sign-off bench |
| cells, partition / top | 44,000 / 36,000 | 29,858 / 28,302 synthesized; the size checks pass | r24; r26 |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow): top flops 482.3 to 612.3 ps (FAIL), partition flops 483.7 to 562.8 ps, park-buffer clock pins up to 574.4 ps; partition alone 260.8 to 317.1 ps | r26; r24 |
| skew across the hierarchy | 100 ps | 130.0 ps slow, 105.3 ps fast (own report, both levels, extracted; FAIL; r23 110.6 ps); the top's sign-off clocks check passes; partition alone 67.9 ps slow | r26; r24 |
| hold buffers | under 10 % of cell area | partition 1.81 %, top 2.21 % (own check) | r24; r26 |
| SLVT cells | 35 % | partition 0 %, top 6.88 % (2,655 cells, own check) | r24; r26 |
| partition utilization | 52 % at the start | 50.5 % at the start, 55.7 % routed | r24 |
| outline (goal) | 13,748 / 152,905 um2 | 13,747 / 152,905 um2 (128.25 x 107.19, 553.0 x 276.5 um) | r24; r26 |
| channels between partitions | 12 um | 10 um | r07 |
| static IR drop, partition / top | 1 % / 2 % | partition 0.45 % VDD, 0.45 % VSS; top 1.39 % (sign-off; estimates) | r24; r26 |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc open on 821 markers of M4.W.3, all on the park buffers' supply pads (a `tool:` row; `make pad-markers` passes) | r24; r26 |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS** (r24); top SIGNOFF FAIL on electrical (58 slew pins), slack and levels on stale pending rows since removed, drc open (r26) | r24; r26 |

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
GDS on the stage and on the budget views (r26), with the top's setup and
hold passing in its sign-off, the hand-off scripts for the whole block (abstract,
Liberty models, stand-alone constraints with the reference register written
in, budget table, checksums and their check), the integration manual, and a
picture of the real layout. The test command took 18.8 minutes on a clean
clone of commit `2376304` (beside the top's detailed route) and passed; the
commits after it change the records, README and signoff/pending only.

Open (each with its row in `signoff/pending`):

- The top's sign-off fails electrical: 58 partition input pins over their
  100 ps slew limit (worst `u_part7/wv_fmt[1]` 248.6 ps at the slow corner);
  r23 passed. The global route stage left 40 slew violators after its setup
  repair for the budgets, and the eco makes swaps only; not traced further.
- Flat timing fails (r26, re-timed): hold at partition input registers at
  the fast corner (-13.2 ps func and shift), where the views pass hold by
  about 14 ps more than flat timing finds; -33.6 ps setup at two `scan_out`
  outputs, behind two long top wires from `u_part7`; and the broadcast
  group's 457.9 ps against its 450 ps budget. The global route stage now
  holds every partition pin to 30 ps of hold on delay cells of its own
  (`flow/scripts/top_pin_hold.tcl`), in r27.
- The flat clock report fails: the top's late flops reach 612.3 ps (limit
  600) and skew is 130.0 ps slow, 105.3 ps fast (limit 100). The top's mean
  now matches the partitions', its tail does not.
- The top's DRC markers of M4.W.3 lie on the park buffers' supply pads, which
  the top's sign-off draws without the macro's pins (a `tool:` row); `make
  pad-markers` stands in and places all 821 of r26's markers on such pads.
- Not run on r26: the hand-off. Release 1.0 is not made: it waits for
  closure.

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
