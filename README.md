# Brachiopod-TBL

Brachiopod-TBL is the typed-buffer load path of a GPU compute unit. It takes a
structured or typed buffer load for one 32-lane wave, computes one byte
address per lane, coalesces the lanes into 32-byte sector requests to the L1,
rejoins elements that straddle two sectors, and writes up to four 32-bit
components per lane to the register file, one component a cycle. It is
implemented in ASAP7 at 1.06 GHz (943 ps) as eight copies of one four-lane
partition (`tbl_part`, 64 two-port `fakeregfile_64x64` park-buffer macros in
all) around a shared top (`tbl_top`).

<img src="runs/pictures/tbl_top_r31_gds.png" width="420" alt="the assembled layout: eight partitions in two rows of four around the top's spine">

The picture is the assembled GDS of run r31, the release run (flow of
commit `029bb0f`), drawn by `make gds-picture`: signal wires on M2 to M7 by
colour, the supply grid in grey and the eight partition copies outlined.
The park-buffer macros have no layout and show as empty slots.

## Status

**Latest, r32 (not a release run).** Commit `c3e4ef4` adds a top-only eco
step (`flow/scripts/top_eco_lift.tcl`) and a port-register pass to
`flow/scripts/eco_vt.tcl`; r32 ran the top's eco and final stages with them
on r31's routed top, then `signoff run signoff/tbl_top.toml --record` and
flat timing. The lift takes the eight single-load delay buffers of the
top's tree from below the clock gate `u_coal.u_icg_head` and puts three
BUFx2 in front of it; the eco then repairs slew, routes every signal net
again from the guides (0 violations, 14 minutes) and steps four leaf clock
buffers of late port registers to SLVT. Sign-off of r32: setup **passes**
at every corner (+9.0 ps slow, `cmd_data[3]`; the gate's enable +16.7 ps
slow, -16.2 ps in r31), hold +5.1 ps fast, and the clocks check
**passes** (port registers within 47.15 ps of the mean). Still failing:
slew at 3 pins (339.5 ps at most), and parasitics and gate-level
simulation, because the eco gave the lift's three nets the names of their
cells. The names are fixed in commit `78407f9`, which has not been run; the
r32 timing figures rest on those three nets without parasitics and are
therefore not final. Flat timing of r32 misses setup by 0.4 ps at
`l1_req_data[9]` (a register below the lifted gate). The flat clock report
and the own checks were not run on r32. `runs/signoff.csv` holds r32's
top figures (with no power figure: the power and IR checks could not read
the netlist either); record `runs/r32_top_gate_lift.rst`. The figures below
are r31's.

### r31, the last release run

The design is **not signed off as a whole**, and release 1.0 is **not
made**. Every figure below comes from r31 (record
`runs/r31_macro_check_derate.rst`), a release run of both levels from a
clean clone with an empty build folder: the flow and constraints of commit
`029bb0f`, built in its second make from a clean clone of `81f1eeb`, which
differs from it in documents and run records only. Its constraints derate
the park-buffer macro's setup and hold checks by 10 % as well as its
delays. The partition signs off; the top, flat timing and the flat clock
report fail.

- **Partition**: **SIGNOFF PASS tbl_part**, both in the run with
  `--record` and with `--release` (29 checks): setup +10.1 ps at the slow
  corner, hold +7.4 ps at the fast corner, IR drop 0.44 %. Every
  park-buffer input pin meets the 10 % larger checks; the least hold margin
  is +10.96 ps at `u_lane3.u_park_hi.u_ram/wdata_in[56]` (55.00 ps hold
  time, 50.00 ps before the change).
- **Top**: **SIGNOFF FAIL tbl_top** in the run with `--record`: 25 checks
  pass; slack, electrical and clocks fail, and drc is open under its
  `tool:` row. Setup is -16.2 ps at the slow corner on one endpoint, the
  clock-gating check of `u_coal.u_icg_head` from the input port
  `l1_req_ready` (+90.6 ps typical, +149.8 ps fast). Hold passes (+0.5 ps
  fast). Four pins are over the 320 ps slew limit at the slow corner (at
  most 340.5 ps, `wire17607/A`), and port registers lie up to 54.3 ps off
  their mean clock arrival against 47.15 ps (`u_trk.wb_s_dest[6]`, slow).
  Lvs, routing, power (573.6 mW) and IR drop (1.26 % VDD, 1.39 % VSS) pass.
  Drc finds 983 M4.W.3 markers on the park buffers' supply pads, which the
  top's check draws without the macro's pins; `make pad-markers` stands in.
  With `--release`: `SIGNOFF FAIL tbl_top (not signed off): 26 passed;
  failed: drc, slack, clocks, electrical`. r30, on the partition without
  the check derate, had only the drc row open (setup +9.2 ps).
- **Flat timing** of both levels' final netlists with every copy's
  parasitics: func at the slow corner **FAILs** on setup by 7.0 ps at one
  endpoint, the same path as the top's miss (the port delay counts there
  from the mean over both levels' registers). Setup and hold pass in func
  at the fast corner and in shift at both. Every port group is within its
  budget outside the partition (broadcast 424.7 ps of 450, writeback
  490.3 ps of 500).
- **Flat clock report**: **FAIL**. The top's flops reach 622.8 ps from the
  `clk` pin at the slow corner and the flops and park-buffer clock pins of
  `u_part2` and `u_part6` 610.0 and 616.2 ps, against 600 ps; the skew
  across the hierarchy is 135.5 ps slow and 110.4 ps fast against 100 ps.
  `u_part2` and `u_part6` take their clock about 51 ps after `u_part0`
  (r30 about 9 ps), and the top's own flops span 496.3 to 622.8 ps.
- **Hand-off** (`make handoff RUN=r31`): the check passed on all 19 views;
  the stand-alone constraints repeat the sign-off's slacks to 0.00 ps with
  the corner's reference register.

Every open failure has a row in `signoff/pending`.

| target (requirements) | limit | measured (r31, flow of `029bb0f`) |
|---|---|---|
| core clock, setup at the slow corner | 0 ps | partition +10.1 ps (sign-off); top **-16.2 ps** on 1 endpoint (sign-off, open); flat timing **-7.0 ps** on 1 endpoint (open) |
| hold | 0 ps | partition +7.4 ps at the fast corner (sign-off); top +0.5 ps at the fast corner (sign-off); flat timing +1.8 ps fast (func), +4.4 ps fast (shift), +2.4 ps slow (func) |
| hold at the park-buffer pins, check +10 % | 0 ps | +10.96 ps (own probe, func fast; 55.00 ps hold time) |
| port budgets outside the partition, flat (slow) | 450 ps (writeback 500) | broadcast 424.7, descriptors 397.9, formats 393.5, writeback select 420.6, reset 246.6, writeback 490.3 ps |
| sector to writeback, uncontended | 11 cycles | 9 (`bench_sector_latency`) |
| cycles a wave, sustained | 16 | 16 (`bench_wave_cycles`) |
| sustained stream latency | 15 (specification, with the same L1 round trip for every request) | 13 in the workload run (`bench_stream_latency`), 15 in the worst of four phases (`bench_phase_latency`) |
| cells, partition / top | 44,000 / 36,000 | 29,858 / 28,302 synthesized; the size checks pass |
| clock insertion from the die's clk pin | 600 ps | across both levels on extracted wires (own report, slow): top flops 496.3 to **622.8 ps**, partition flops 487.4 to **610.0 ps**, park-buffer clock pins up to **616.2 ps** (open); partition alone 260.9 to 331.9 ps |
| skew across the hierarchy | 100 ps | **135.5 ps** slow, **110.4 ps** fast (own report, both levels, extracted; open); partition alone 77.3 ps slow |
| hold buffers | under 10 % of cell area | partition 1.82 %, top 1.99 % (1,343 cells) |
| SLVT cells | 35 % | partition 0 %, top 2.57 % (972 cells, own check) |
| partition utilization | 52 % at the start | 50.5 % at the start, 55.7 % routed |
| outline (goal) | 13,748 / 152,905 um2 | 13,747 / 152,905 um2 (128.25 x 107.19, 553.0 x 276.5 um) |
| channels between partitions | 12 um | 10 um (r07) |
| static IR drop, partition / top | 1 % / 2 % | partition 0.44 %; top 1.26 % VDD, 1.39 % VSS (sign-off; estimates) |
| power on the workload, typical | none given | partition 69.5 mW, top 573.6 mW (estimates, see below) |
| DRC, LVS, antennas | clean | partition: drc, lvs and routing pass (the kit has no antenna rules); top: lvs and routing pass, drc open on 983 markers of M4.W.3 on the park buffers' supply pads (a `tool:` row; `make pad-markers`: 983 on pads, 0 off, PASS) |
| sign-off verdict, both levels | SIGNOFF PASS | **partition SIGNOFF PASS**; top **SIGNOFF FAIL** (slack, electrical, clocks; drc open under its `tool:` row) |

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
every stage to GDS on that partition with its whole sign-off, flat timing
in every mode at both corners, the own checks and the hand-off (r31), every
port group within its budget outside the partition in flat timing, flat
timing passing in func at the fast corner and in shift at both, the
hand-off of the whole block (abstract, Liberty models, stand-alone
constraints with the reference register written in, budget table,
checksums and their check, with its bad case), the integration manual on
r31's figures, and a picture of the real layout. The test command passed on
clean clones of `81f1eeb` (19.5 minutes), `52ccfea` (30.0 minutes,
beside the top's `--release` run) and `1d7fa51` (22.1 minutes), which
holds r31's pending rows, `runs/signoff.csv`, record and documents; the
commits after it change the r31 record and this README only.

Open (every failing check has its row in `signoff/pending`):

- **Top setup** (r31 -16.2 ps on `l1_req_ready` into the clock-gating
  check of `u_coal.u_icg_head`): passes in r32 (+9.0 ps slow, the enable
  +16.7 ps) after the clock-gate lift of the top's eco, but r32's figures
  rest on the lift's three nets without parasitics (below), so this stays
  open until the eco runs again with commit `78407f9`. Flat timing of r32
  misses by 0.4 ps at `l1_req_data[9]`, a register below the lifted gate.
- **Top slew**: r32 3 pins over 320 ps at the slow corner
  (`wire17505/A` 339.5 ps, `wire17607/A` 338.5 ps), behind 130 um wires
  that the eco's slew repair did not reach; r31 4 pins, 340.5 ps.
- **Top parasitics and gate-level simulation** (r32): the eco named the
  lift's three nets as their cells, so three nets read without parasitics
  and the gate-level simulation cannot read the netlist. Fixed in
  `flow/scripts/top_eco_lift.tcl` at `78407f9`, not run again.
- **Top port registers**: pass in r32 (the eco's port pass stepped four
  leaf clock buffers of `u_trk.wb_s_*` and `u_trk.port_tag` to SLVT); r31
  54.3 ps against 47.15 ps.
- **Flat clock report** (r31): insertion up to 622.8 ps at the top's flops
  and 616.2 ps at the park-buffer clock pins of `u_part2` and `u_part6`,
  against 600 ps; skew across the hierarchy 135.5 ps slow and 110.4 ps
  fast against 100 ps. Inside each copy the flops span 71.0 ps (slow);
  `u_part2` and `u_part6` take their clock about 51 ps after `u_part0`
  (r30 about 9 ps), and the top's own flops span 126.5 ps. An own probe
  puts the delay in the east half of the H-tree (its buffers at the
  partition pins switch 27 to 46 ps after the west half's); why that half
  is slower was not read.
- **The top's global route on r31's partition views** is more congested
  than on r30's: its first route left 2 overflows after 60 congestion
  iterations with setup -205.6 ps (r30 0 after 18, -73.8 ps), and its
  stage ended at -116.1 ps on the budget views (r30 -78.0 ps). The
  partition's pins are placed by its own flow, so their order changes with
  its layout; how much of the loss comes from that was not read.
- **Top drc** (`tool:` row): the top's sign-off draws the park buffers
  empty, so their supply pads show as 983 M4.W.3 markers; `make
  pad-markers` stands in and places every one on such a pad. The
  release bars count an open row as a failure.
- **Release 1.0 is not made.** The top fails its sign-off (above), and
  flat timing and the flat clock report fail.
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
  to 45 ps of hold on the views for it, and flat hold passes (+1.8 ps).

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
