# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_r28_gds.png" width="420" alt="the assembled layout: eight partitions in two rows of four around the top's spine">

The picture is the assembled GDS of run r28 (flow of commit `f12dcb4`),
drawn by `make gds-picture`: signal wires on M2 to M7 by colour, the supply
grid in grey and the eight partition copies outlined. The park-buffer macros
have no layout and show as empty slots.

## Status

The design is **not signed off**. The figures below come from the
partition's run r24 and the top's run r28, whose records are in `runs/`.
Since r22 the RTL has a broadcast stage in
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
  the main build at commit `065e745`.
- **Top**: r28, on r24's views, with the flow of commit `f12dcb4` (the
  global route stage's M6 and M7 estimate scaled to the routed extraction,
  partition outputs buffered at their pins, 45 ps of hold at every partition
  input pin, late registers of the tree moved to nearby leaves). Its whole
  sign-off run gives **SIGNOFF FAIL tbl_top** only because r27's slack row
  in `signoff/pending` had gone stale: every slack item passes (setup
  +8.9 ps, hold +7.3 ps). Electrical is open on one pin
  (`u_part0/bc_data[61]`, 101.4 ps against the partition view's 100 ps; r27
  had 26), and drc is open under its `tool:` row (731 M4.W.3 markers, all
  on the park buffers' supply pads, `make pad-markers` PASS). With the slack
  row removed, slack, electrical and levels were repeated in their own
  folder: **SIGNOFF PARTIAL**, slack and levels pass, electrical open.
- **Flat timing** (r28): setup and hold pass in both modes at both corners
  (func slow +11.7 / +23.6 ps, func fast +167.2 / +7.3 ps, shift slow
  +810.3 / +23.6 ps, shift fast +876.4 / +7.7 ps). func slow still **FAILs**
  on one item: the broadcast group uses 477.9 ps outside the partition
  against its 450 ps budget (`u_part0/bc_data[106]`, the farthest
  partition); the other groups are within theirs.
- **Flat clock report** (r28): **PASS**, every flop of both levels within
  485.3 to 553.3 ps of the `clk` pin at the slow corner, skew 79.6 ps slow
  and 78.6 ps fast.
- **Flow after r28** (run r29, not yet routed): the shared broadcast
  registers now sit at the middle of the spine instead of the east end (the
  path to `u_part0` arrives 66.5 ps sooner at placement), the buffers below
  each clock gate stay in the gate's fence and no clock net gets a wider
  spacing rule (the tracker's entry gates had left a spot that the first
  global route could not clear), the global route stage holds one net back
  from its repair for a fault of the installed router (GRT-0183), and the
  top's detailed route runs at 14 threads. In a trial of the global route
  stage on r29's clock tree, setup repair ended at -85.3 ps on the budget
  views (r28 -222.3 ps), and the stage at -157.6 ps with TNS -32.5 ns after
  its incremental route (r28 -146.3 ps, -71.8 ns); a trial of the detailed
  route on it reached 0 violations in 21 minutes at 10 threads (r28 2 h 01
  min). r29 was not signed off, so every sign-off and flat figure below is
  still r28's.

Every open failure has a row in `signoff/pending`.

| target (requirements) | limit | measured | run (commit) |
|---|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +9.0 ps (sign-off); top +8.9 ps (sign-off); flat timing +11.7 ps | r24 (`a8d6686`); r28 (`f12dcb4`) |
| hold | 0 ps | partition +7.7 ps (sign-off); top +7.3 ps at the fast corner (sign-off); flat timing +7.3 ps fast (func), +7.7 ps (shift), +23.6 ps slow | r24; r28 |
| sector to writeback, uncontended | 11 cycles | 9 (`bench_sector_latency`) | r28 sign-off bench |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) | r28 sign-off bench |
| sustained stream latency | 15 (specification, with the broadcast stage) | 13 in the workload run, 15 in the worst of four phases (`bench_phase_latency`) | r28 sign-off bench |
| cells, partition / top | 44,000 / 36,000 | 29,858 / 28,302 synthesized; the size checks pass | r24; r28 |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow): top flops 485.3 to 550.5 ps, partition flops 486.5 to 553.3 ps, park-buffer clock pins up to 564.9 ps (PASS); partition alone 260.8 to 317.1 ps | r28; r24 |
| skew across the hierarchy | 100 ps | 79.6 ps slow, 78.6 ps fast (own report, both levels, extracted; PASS; r27 179.9 ps); partition alone 67.9 ps slow | r28; r24 |
| hold buffers | under 10 % of cell area | partition 1.81 %, top 3.53 % (3,028 cells, the pin hold cells counted) | r24; r28 |
| SLVT cells | 35 % | partition 0 %, top 5.29 % (2,141 cells, own check) | r24; r28 |
| partition utilization | 52 % at the start | 50.5 % at the start, 55.7 % routed | r24 |
| outline (goal) | 13,748 / 152,905 um2 | 13,747 / 152,905 um2 (128.25 x 107.19, 553.0 x 276.5 um) | r24; r28 |
| channels between partitions | 12 um | 10 um | r07 |
| static IR drop, partition / top | 1 % / 2 % | partition 0.45 % VDD, 0.45 % VSS; top 1.26 % VDD, 1.39 % VSS (sign-off; estimates) | r24; r28 |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc open on 731 markers of M4.W.3, all on the park buffers' supply pads (a `tool:` row; `make pad-markers` passes) | r24; r28 |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS** (r24); top SIGNOFF FAIL on the stale slack row, electrical open (1 pin, 1.4 ps over), drc open (r28) | r24; r28 |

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
PASS on this commit's constraints (r24)**, BUFx2 port buffers at both levels,
each pin's own slew limit in the top's last eco step, the top through every
stage to GDS on the budget views (r28) with setup and hold passing in its
sign-off, flat timing of both levels passing setup and hold in both modes at
both corners, the flat clock report within 600 ps and 100 ps of skew, the
hand-off scripts for the whole block (abstract, Liberty models, stand-alone
constraints with the reference register written in, budget table, checksums
and their check), the integration manual, and a picture of the real layout.
The test command passed on clean clones of commit `ab939e0` (16.1
minutes) and of `5b15996` (19.7 minutes, beside a trial route), the last
commit that changes the flow; the commits after it change the records and
README only.

Open (each with its row in `signoff/pending`):

- The top's sign-off has electrical open on one pin: `u_part0/bc_data[61]`
  at 101.4 ps against the 100 ps that the partition's view sets on its
  inputs. Its driver is a BUFx10 at SLVT already, and the top's eco makes
  threshold swaps only, since a resize needs the net routed again and the
  eco's detailed route takes up every guided net of the block. A local eco
  with the guides of every other net cleared was tried on r28's database
  and stopped after 23 minutes at 40 % of its first pass, with 219
  violations (runs/r28).
- Flat timing fails on the broadcast budget: 477.9 ps outside the partition
  against 450 ps, on the path from the tracker to the farthest partition
  over ten buffers (r27 475.7 ps). The registers sat at the east end of the
  spine, 415 um from that partition; r29's placement moves them to its
  middle, which is not yet measured on a routed layout. The slew pin above
  lies on the same way.
- The partition's fast view passes hold at its inputs by about 14 ps more
  than flat timing finds (runs/r27). The top holds every partition input pin
  to 45 ps of hold on the views for it, and flat hold passes (+7.3 ps).
- The top's DRC markers of M4.W.3 lie on the park buffers' supply pads, which
  the top's sign-off draws without the macro's pins (a `tool:` row); `make
  pad-markers` stands in and places all 731 of r28's markers on such pads.
- The hand-off ran on r28 (`make handoff RUN=r28`, check passed on 19
  views, bad case failed as required), and the integration manual gives
  r28's figures. Release 1.0 is not made: it waits for closure, and its run
  (`make -k -j4 signoff` from a clean checkout) is also the first routed run
  of r29's flow.
- Global route: the installed router stopped r29's repair with GRT-0183 on
  one net, which the stage's repair now leaves alone (`TOP_GRT_HELD_NETS`).
  That net's slew and timing are then as the first route left them. In a
  trial of the eco on r29's trial route, setup on the budget views ended at
  -29.7 ps (r28 -82.0 ps). The hold miss that the trial's last step showed
  (-24.2 ps at the input port registers) came from that step reading the
  constraints before the parasitics, which put the port reference on wires
  without parasitics; with the order mended (`deae8d7`) the same trial ends
  at hold +4.0 ps (runs/r29).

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
| `make -k -j4 signoff RUN=rNN SIGNOFF_ARGS=--record` | every level to GDS, then `signoff run` on both levels, the own checks, flat timing and the hand-off; the partition's checks run while the top is built |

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
