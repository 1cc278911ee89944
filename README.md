# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_r30_gds.png" width="420" alt="the assembled layout: eight partitions in two rows of four around the top's spine">

The picture is the assembled GDS of run r30, the release run (flow of commit
`5f440ca`), drawn by `make gds-picture`: signal wires on M2 to M7 by colour,
the supply grid in grey and the eight partition copies outlined. The
park-buffer macros have no layout and show as empty slots.

## Status

The design is **not signed off as a whole**, and release 1.0 is **not
made**. The partition's figures come from r31 (record
`runs/r31_macro_check_derate.rst`), a release run from a clean clone of
commit `029bb0f` with an empty build folder. Its constraints derate the
park-buffer macro's setup and hold checks by 10 % as well as its delays,
which no earlier run did. The top of r31 had not reached its sign-off when
this was written: its first global route needed 60 congestion iterations
and ended with 2 overflows and setup at -205.6 ps (r30 -73.8 ps). The top's
and the flat figures below therefore still come from r30 (record
`runs/r30_release.rst`, flow of `5f440ca`), whose partition had the
macro's checks at their typical values. Release 1.0 waits for one
uninterrupted run with the present constraints, and for flat timing and
the flat clock report to pass.

- **Partition (r31)**: **SIGNOFF PASS tbl_part**, both in the run with
  `--record` (28 checks) and with `--release` (29 checks): setup +10.1 ps
  at the slow corner, hold +7.4 ps at the fast corner, IR drop 0.44 %.
  Every park-buffer input pin meets the 10 % larger checks; the least hold
  margin is +10.96 ps at `u_lane3.u_park_hi.u_ram/wdata_in[56]` (55.00 ps
  hold time, 50.00 ps before the change).
- **Top (r30)**: **SIGNOFF OPEN tbl_top** in the run with `--record`: 28 checks pass, and only drc is open, under its `tool:` row. Setup +9.2 ps at the slow corner
  (`cmd_data[78]` into `u_cmd.g_index[1].entry_beat[78]`), hold +4.1 ps
  at the fast corner, every pin within its slew limit (r28 had one pin
  over), and lvs, routing, power (573.3 mW) and IR drop pass. Drc finds 983 markers of M4.W.3 in the 314 windows that its deck ran on, on the park buffers' supply pads, which the top's check draws without the macro's pins; `make pad-markers` stands in (983 on pads, 0 off, PASS).
- **Flat timing (r30)** of both levels' final netlists with every copy's
  parasitics: setup and hold pass in func at the fast corner and in shift at
  both, and every port group is within its budget outside the partition
  (broadcast 386.5 ps of 450, r28 477.9 ps). func at the slow corner
  **FAILs** on setup by 1.8 ps at 2 endpoints, `cmd_data[78]` into
  `u_cmd.g_index[1]` and `[2].entry_beat[78]`. The path carries a 151 ps
  hold buffer (HB4xp67) that the global route stage's hold repair put on
  the port's stem, ahead of the input buffer that feeds the bit's registers
  under the three entry gates, and flat timing counts the port delay from
  the mean over both levels' registers, 11.0 ps later than the mean at the
  top's registers that the top's sign-off uses (+9.2 ps on the same path).
- **Flat clock report (r30)**: **FAIL** on skew. Every flop and park-buffer clock pin of both levels is within 600 ps of the `clk` pin (at most 594.4 ps), but the skew across the hierarchy is 116.6 ps at the slow corner against 100 ps (94.4 ps fast; r28 79.6 ps). The spread is the top's own flops (477.7 to 594.4 ps); inside each partition copy the flops span 56.2 ps.
- **Hand-off** (`make handoff RUN=r30`, not yet rebuilt on r31): the check passed on all 19 views;
  the stand-alone constraints repeat the sign-off's slacks to 0.00 ps with
  the corner's reference register.

Every open failure has a row in `signoff/pending`.

| target (requirements) | limit | measured (partition r31, flow of `029bb0f`; top and flat r30, flow of `5f440ca`) |
|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +10.1 ps (r31 sign-off); top +9.2 ps (r30 sign-off); flat timing -1.8 ps on 2 endpoints (r30, open) |
| hold | 0 ps | partition +7.4 ps at the fast corner (r31 sign-off); top +4.1 ps at the fast corner (r30 sign-off); flat timing +4.1 ps fast (func), +7.0 ps (shift), +15.6 ps slow (r30) |
| hold at the park-buffer pins, check +10 % | 0 ps | +10.96 ps (r31, own probe, func fast; 55.00 ps hold time) |
| port budgets outside the partition, flat (slow) | 450 ps (writeback 500) | broadcast 386.5, descriptors 384.4, formats 408.6, writeback select 386.5, reset 267.5, writeback 469.5 ps |
| sector to writeback, uncontended | 11 cycles | 9 (`bench_sector_latency`) |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) |
| sustained stream latency | 15 (specification, with the same L1 round trip for every request) | 13 in the workload run (`bench_stream_latency`), 15 in the worst of four phases (`bench_phase_latency`) |
| cells, partition / top | 44,000 / 36,000 | 29,858 / 28,302 synthesized; the size checks pass |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow, r30): top flops 477.7 to 594.4 ps, partition flops 502.3 to 569.8 ps, park-buffer clock pins up to 581.4 ps (within 600 ps); partition alone (r31) 260.9 to 331.9 ps |
| skew across the hierarchy | 100 ps | 116.6 ps slow, 94.4 ps fast (own report, both levels, extracted, r30; **FAIL**, r28 79.6 ps); partition alone 77.3 ps slow (r31) |
| hold buffers | under 10 % of cell area | partition 1.82 % (r31), top 2.50 % (r30, 1,895 cells, the pin hold cells counted) |
| SLVT cells | 35 % | partition 0 %, top 0.68 % (260 cells, own check) |
| partition utilization | 52 % at the start | 50.5 % at the start, 55.7 % routed |
| outline (goal) | 13,748 / 152,905 um2 | 13,747 / 152,905 um2 (128.25 x 107.19, 553.0 x 276.5 um) |
| channels between partitions | 12 um | 10 um (r07) |
| static IR drop, partition / top | 1 % / 2 % | partition 0.44 % (r31); top 1.26 % VDD, 1.39 % VSS (r30) (sign-off; estimates) |
| power on the workload, typical | none given | partition 69.5 mW (r31), top 573.3 mW (r30) (estimates, see below) |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc open on 983 markers of M4.W.3 on the park buffers' supply pads (a `tool:` row; 983 on pads, 0 off, PASS) |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS** (r31); top SIGNOFF OPEN (r30), only drc open under its `tool:` row; the top of r31 not signed off |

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
every stage to GDS with every sign-off check passing but its `tool:` drc
row (r30: setup, hold, slew, clocks, power, IR, lvs and routing), every port
group within its budget outside the partition in flat timing (the broadcast
group at 386.5 ps of 450, which r28 missed), flat timing passing in func at
the fast corner and in shift at both, the hand-off of the whole block
(abstract, Liberty models, stand-alone constraints with the reference
register written in, budget table, checksums and their check, with its bad
case), the integration manual on r30's figures, and a picture of the real
layout. The test command passed on a clean clone of commit `cced915`
(41.8 minutes, beside r31's top placement and the partition's sign-off),
which holds the constraints of `029bb0f`, and on a clean clone of `b954b90`
(33.9 minutes, beside r31's top global route stage), which holds r31's
`runs/signoff.csv` and pending rows; the commits after it change the r31
record and README only.

Open (every failing check has its row in `signoff/pending`):

- **The top on r31's partition**: not signed off. r31's top had just
  begun its detailed route when this was written. Its first route needed 30
  congestion iterations and 30 extra ones (40 min 42 s, r30 16 min 34 s)
  and ended with 2 overflows, setup -205.6 ps with TNS -140.6 ns, hold
  -92.7 ps and 474 slew violators (r30: 0 overflow after 18, -73.8 ps,
  TNS -16.9 ns), the stage's setup repair ended at -104.5 ps (r30
  -47.6 ps), and the stage ended at -115.9 ps with TNS -61.0 ns and one
  gcell over (r30 -78.0 ps, TNS -24.8 ns). The cause was not read. Flat timing, the flat clock
  report and the hand-off were not run with the check derate, so their
  figures (r30) rest on the partition without it.
- **Flat timing** (r30), func at the slow corner: setup -1.8 ps on 2 endpoints
  (`cmd_data[78]` into `u_cmd.g_index[1]` and `[2].entry_beat[78]`). The
  path carries a 151 ps hold buffer from the global route stage's hold
  repair, and flat timing counts the port delay from the mean over both
  levels' registers, 11.0 ps later than the top's sign-off (+9.2 ps on the
  same path). Why the last eco step left that buffer at regular threshold
  was not read.
- **Flat clock report** (r30): skew across the hierarchy 116.6 ps at the slow
  corner against 100 ps, from the top's own flops (477.7 to 594.4 ps). It
  passed in r28 (79.6 ps), before r29's change to the trees below the clock
  gates. An own probe of the top alone puts the latest at the mask registers
  of one tracker entry (`u_trk.g_entry[29]`, about 551 ps midway between
  early and late) and the earliest in the coalescer (about 448 ps); why
  that entry's gated tree is late was not read.
- **Top drc** (`tool:` row): the top's sign-off draws the park buffers
  empty, so their supply pads show as 983 M4.W.3 markers; `make
  pad-markers` stands in and places every one on such a pad. The top's
  `--release` run gives `SIGNOFF FAIL tbl_top (not signed off): 29 passed; failed: drc`, on this row alone, as the release bars count an open row as a failure.
- **Release 1.0 is not made.** r30 needed a second make after the router
  fault in the top's global route stage and the flow fix that followed
  (`5f440ca`), r31's top has not been signed off, and flat timing and the
  clock report above fail.
- The top's global route stage depends on faults of the installed router
  in its incremental routes (GRT-0183 in r29, held by `TOP_GRT_HELD_NETS`;
  GRT-0228 in r30's first make, avoided by a setup repair without buffer
  removal). Neither workaround is known to hold for another netlist.
- The partition's fast view passes hold at its inputs by about 14 ps more
  than flat timing finds (runs/r27); the top holds every partition input pin
  to 45 ps of hold on the views for it, and flat hold passes (+4.1 ps).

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
