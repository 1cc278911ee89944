# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_r33_gds.png" width="420" alt="the assembled layout: eight partitions in two rows of four around the top's spine">

The picture is the assembled GDS of run r33, drawn by `make gds-picture`:
signal wires on M2 to M7 by colour, the supply grid in grey and the eight
partition copies outlined. The park-buffer macros have no layout and show
as empty slots.

## Status

The block is **not signed off as a whole**, and release 1.0 is **not
made**. The partition has **SIGNOFF PASS** (r31, with `--record` and with
`--release`). The top has **SIGNOFF OPEN** (r33, with `--record`): 28
checks pass, and only drc is open, under its `tool:` row. Flat timing of
both levels passes in both modes at both corners (r33). The flat clock
report fails on insertion and skew across the hierarchy (r33).

The figures come from two runs. The partition's are r31's (record
`runs/r31_macro_check_derate.rst`), a release run of both levels from a
clean clone with an empty build folder, on the flow and constraints of
commit `029bb0f`. The top's are r33's (record `runs/r33_top_split_eco.rst`),
which is not a release run: the flow of commit `d917330` ran the top's eco
and final stages again on r31's routed top (its route stage and the
partition unchanged), and the top's sign-off, flat timing and own checks
ran on that result. The partition's flow has not changed since `029bb0f`.
The constraints derate the park-buffer macro's setup and hold checks by 10 %
as well as its delays.

- **Partition** (r31): **SIGNOFF PASS tbl_part**, both with `--record` and
  with `--release` (29 checks): setup +10.1 ps at the slow corner, hold
  +7.4 ps at the fast corner, IR drop 0.44 %. Every park-buffer input pin
  meets the 10 % larger checks; the least hold margin is +10.96 ps at
  `u_lane3.u_park_hi.u_ram/wdata_in[56]` (55.00 ps hold time, 50.00 ps
  before the change).
- **Top** (r33): **SIGNOFF OPEN tbl_top**: setup +9.6 ps at the slow corner
  (`cmd_data[96]`), the clock-gating check of `u_coal.u_icg_head` from
  `l1_req_ready` +25.6 ps (r31 -16.2 ps), hold +1.3 ps at the fast corner.
  No pin is over its slew limit (r31 4 pins), and the port registers lie
  within 43.7 ps of their mean clock arrival against 47.15 ps (r31 54.3 ps).
  Lvs, routing, parasitics, gate-level simulation, equivalence, power
  (573.6 mW) and IR drop (1.26 % VDD, 1.39 % VSS) pass. Drc finds 983
  M4.W.3 markers on the park buffers' supply pads, which the top's check
  draws without the macro's pins; `make pad-markers` stands in and places
  every one on such a pad.
- **Flat timing** (r33) of both levels' final netlists with every copy's
  parasitics: **PASS** in func and shift at both corners (func slow setup
  +11.5 ps, func fast hold +1.3 ps). Every port group is within its budget
  outside the partition (broadcast 425.5 ps of 450, writeback 492.7 ps of
  500).
- **Flat clock report** (r33): **FAIL**. The top's flops reach 627.4 ps
  from the `clk` pin at the slow corner and the flops and park-buffer clock
  pins of `u_part2` and `u_part6` 607.6 and 613.9 ps, against 600 ps; the
  skew across the hierarchy is 138.6 ps slow and 109.6 ps fast against
  100 ps.
- **Hand-off** (`make handoff RUN=r33`): the check passed on all 19 views;
  the stand-alone constraints repeat the sign-off's slacks to 0.00 ps with
  the corner's reference register, and `make handoff-bad-case` failed as
  required.

Every open failure has a row in `signoff/pending`.

| target (requirements) | limit | measured (partition r31, flow of `029bb0f`; top r33, flow of `d917330`) |
|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +10.1 ps (sign-off); top +9.6 ps (sign-off); flat timing +11.5 ps |
| hold | 0 ps | partition +7.4 ps at the fast corner (sign-off); top +1.3 ps at the fast corner (sign-off); flat timing +1.3 ps fast (func), +5.8 ps fast (shift), +13.9 ps slow (func) |
| hold at the park-buffer pins, check +10 % | 0 ps | +10.96 ps (own probe of r31, func fast; 55.00 ps hold time) |
| port budgets outside the partition, flat (slow) | 450 ps (writeback 500) | broadcast 425.5, descriptors 396.0, formats 398.3, writeback select 414.0, reset 240.8, writeback 492.7 ps |
| port registers off the mean clock arrival | 5 % of the period (47.15 ps) | 43.7 ps slow, 36.8 ps typical, 32.7 ps fast (top's sign-off) |
| sector to writeback, uncontended | 11 cycles | 9 (`bench_sector_latency`) |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) |
| sustained stream latency | 15 (specification, with the same L1 round trip for every request) | 13 in the workload run (`bench_stream_latency`), 15 in the worst of four phases (`bench_phase_latency`) |
| cells, partition / top | 44,000 / 36,000 | 29,858 / 28,302 synthesized; the size checks pass |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow): top flops 495.2 to **627.4 ps**, partition flops 488.9 to **607.6 ps**, park-buffer clock pins up to **613.9 ps** (open); partition alone 260.9 to 331.9 ps |
| skew across the hierarchy | 100 ps | **138.6 ps** slow, **109.6 ps** fast (own report, both levels, extracted; open); partition alone 77.3 ps slow |
| hold buffers | under 10 % of cell area | partition 1.82 %, top 1.98 % (1,343 cells) |
| SLVT cells | 35 % | partition 0 %, top 2.36 % (899 cells, own check) |
| partition utilization | 52 % at the start | 50.5 % at the start, 55.7 % routed |
| outline (goal) | 13,748 / 152,905 um2 | 13,747 / 152,905 um2 (128.25 x 107.19, 553.0 x 276.5 um) |
| channels between partitions | 12 um | 10 um (r07) |
| static IR drop, partition / top | 1 % / 2 % | partition 0.44 %; top 1.26 % VDD, 1.39 % VSS (sign-off; estimates) |
| power on the workload, typical | none given | partition 69.5 mW, top 573.6 mW (estimates, see below) |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc open on 983 markers of M4.W.3 on the park buffers' supply pads (a `tool:` row; `make pad-markers`: 983 on pads, 0 off, PASS) |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS**; top **SIGNOFF OPEN** (drc open under its `tool:` row) |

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
self-checking testbench with its runs at both levels, mutants and coverage,
constraints by level and mode, scan chains (four per partition, four at the
top), the partition's budgets derived for the stage with no hold cell behind
any input, the park-buffer macro's delays and its setup and hold checks
derated by 10 % in both partition modes and in flat timing, **the
partition through every stage to SIGNOFF PASS with those checks, with
`--release` too (r31)**, BUFx2 port buffers at both levels, the top through
every stage to GDS on that partition, **the top's sign-off with every
check passing but its `tool:` drc row (r33)**, the top's eco (threshold
swaps, the clock-gate lift in front of `u_coal.u_icg_head`, long-net
splits, SLVT leaf buffers for late port registers), flat timing passing in
every mode at both corners with every port group within its budget outside
the partition, the own checks, the hand-off of the whole block (abstract,
Liberty models, stand-alone constraints with the reference register
written in, budget table, checksums and their check, with its bad case),
the integration manual on these figures, and a picture of the real layout.
The test command passed on a clean clone of `d6d726a` (15.9 minutes),
which holds r33's record, pending rows and documents; the commits after it
change the r33 record and this README only.

Open (every failing check has its row in `signoff/pending`):

- **Flat clock report** (r33): insertion up to 627.4 ps at the top's
  flops and 613.9 ps at the park-buffer clock pins of `u_part2` and
  `u_part6`, against 600 ps; skew across the hierarchy 138.6 ps slow and
  109.6 ps fast against 100 ps. Inside each copy the flops span 71.0 ps
  (slow); `u_part2` and `u_part6` take their clock about 47 ps after
  `u_part0`, and the top's own flops span 132.3 ps. An own probe of r33's
  final database with the sign-off's slow extraction finds the cause in
  the routes of the H-tree's east half: the wire from `clk_htree_2` to
  `clk_htree_6` takes 51 ps against 35 ps to `clk_htree_3` at the same
  distance in the west, and the wire from `clk_htree_6` to `clk_htree_7`
  25 ps against 9 to 10 ps for the other final branches. The west trunk
  runs straight on one M6 track, while the east one leaves the tree's row
  between x 288 and 412 um and wanders up to 14 um north on short M6
  pieces joined by M7 jogs (34.5 fF of wire on `clk_htree_6`'s net
  against 22.0 fF on `clk_htree_3`'s, its mirror in the west). Around
  the tree's row (y 132 to 146 um) the east window holds 14,959 um of M6
  wire against 5,677 um in its west mirror, so M6 is full there. Straight
  routes for the tree (reserved tracks or a routing rule of its
  own) need the top's layout again from its clock tree stage.
- **Top drc** (`tool:` row): the top's sign-off draws the park buffers
  empty, so their supply pads show as 983 M4.W.3 markers; `make
  pad-markers` stands in and places every one on such a pad. The
  release bars count an open row as a failure.
- **Release 1.0 is not made.** r33 is not a release run: its top was built
  on r31's routed top by the eco and final stages only, and no clean clone
  has been built with the flow of `d917330`. The drc row and the flat
  clock report stay open.
- The top's hold is thin at the fast corner: +1.3 ps in its sign-off and
  in flat timing, on `u_coal.queue_data[21]` into `u_coal.l1_req_data[21]`,
  a register below the lifted clock gate, whose clock now comes later.
- The top's global route on r31's partition views is more congested than
  on r30's: its first route left 2 overflows after 60 congestion
  iterations with setup -205.6 ps (r30 0 after 18, -73.8 ps), and its
  stage ended at -116.1 ps on the budget views (r30 -78.0 ps). The
  partition's pins are placed by its own flow, so their order changes with
  its layout; how much of the loss comes from that was not read.
- The top's global route stage depends on faults of the installed router
  in its incremental routes (GRT-0183 in r29, held by `TOP_GRT_HELD_NETS`;
  GRT-0228 in r30's first make, avoided by a setup repair without buffer
  removal). Neither workaround is known to hold for another netlist.
- The top's stages did not repeat to the bit between r31's two makes on
  the same views and thread counts: the global route stage ended at
  -115.9 ps (TNS -61.0 ns) in the first and -116.1 ps (TNS -60.9 ns) in
  the second. The first route gave the same figures; where the two parted
  was not read.
- The partition's fast view passes hold at its inputs by about 14 ps more
  than flat timing finds (runs/r27); the top holds every partition input pin
  to 45 ps of hold on the views for it, and flat hold passes (+1.3 ps).
- The eco's log line for its setup pass names only the 10 ps margin,
  although the endpoints that it counts include the outputs under 25 ps.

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
| `make -k -j4 signoff RUN=rNN SIGNOFF_ARGS=--record` | every level to GDS, then `signoff run` on both levels, the own checks, flat timing and the hand-off; the partition's checks run while the top is built. The top's `signoff run ... --release` goes after it, not beside it: in r30 the two top runs together ran out of the machine's 48 GB |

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
