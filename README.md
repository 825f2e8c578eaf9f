# Modenal-PRF

Modenal-PRF refines candidate poses of a die's edge template against a
64 x 32 region of unit image gradients, for the alignment camera of a die
bonder. It runs Gauss-Newton iterations on up to 64 candidates (x, y and
angle) with a 512-point template, then ranks them. The design is built in
IHP SG13G2 at 120 MHz as four copies of one hardened partition, `prf_part`,
around the top level, `prf_top`, with 18 SRAM macros in all.

![Routed top](runs/prf_top_route.png)

The routed top (run T22 in `runs/`, release 1.0.2): the four partitions in R0 on the west
and mirrored on the east, the spine between them with the candidate table
at its north end and the template store at its south end, the wafer-map
corridor with its stage arrays at its two ends, and the west channel.

## Status

The design as it stands is release 1.0.2, the release run of commit
5cd3299 (`runs/release.rst`, Release 1.0.2): one uninterrupted `make -j2
signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean clone with an empty
build folder and the locked limits in place, then `make ir-maps` and `make
handoff` on the same build folder, all three ending with status 0 (4 h 24
min in all). It lays out the RTL of 6d753d2 (`doc/design_review.rst`,
After release 1.0.1) with the diode stage of b490453, and is the first
whole run with that stage.

- Partition, run R15: SIGNOFF PASS, 30 checks, the lock check among them;
  every database from the first repair on is R14's by MD5. Setup +0.013 ns
  at the slow corner, hold +0.053 ns at the fast corner, worst slew
  0.466 ns at a bank's data input against its 0.5952 ns, static drop
  0.047%.
- Top, run T22 on R15's views: SIGNOFF PASS, 31 checks, the lock and level
  checks among them; its final database is T21c's by MD5. Setup +0.092 ns
  at the slow corner, hold +0.061 ns at the fast corner, static drop
  0.464% with the power virus (239.5 mW).
- The project's own checks, which `make signoff` runs beside the top's
  sign-off, all pass: flat timing setup +0.021 ns and hold +0.053 ns, the
  views at most 0.0125 ns optimistic; virus 1.308 times the workload; BIST
  of all 18 macros in parallel; scan of 4 and 20 chains with all 19,029
  scan flops; the stricter antenna check with no top gate over 200 and the
  partition's scan flop at 203.5 (Open items).
- `make handoff` built the hand-off from R15 and T22, 64 files at each
  level, the same as T21c's but for dates and the IR tables' run names
  (`runs/release.rst`, Release 1.0.2, Hand-off). The integration notes
  (`doc/integration.rst`) give its figures.

The run of 6d753d2 before it (R14 and T21, `runs/release.rst`, Run of
6d753d2) signed off both levels, but the stricter antenna check failed
on T21 at the top's buffer on `bist_fail[12]` (248.8 on Metal4), so
`make signoff` ended with status 2; T21c, T21 continued with the diode
stage of b490453 in a copy of its build folder, passed every check, and
release 1.0.2 repeats it from an empty build folder.

Release 1.0.1 is the release run of commit 90002a8 (`runs/release.rst`,
Release 1.0.1), with SIGNOFF PASS at both levels (R13 and T20) and every
own check passing.

Release 1.0 (R10 and T17, `runs/release.rst`, Release 1.0) was signed off
by the same command, continued from the stage that stopped it in three
restarts and once more in a copy of its build folder. The two whole runs
after it stopped in the top's last stages and were fixed at their causes:
at 8cf1636 (R11 and T18) in the diode stage, on a diode that could not
connect to a net kept free of buffers (8a33054), and at 76288b8 (R12 and
T19) in the fix stage, where two limit-check sessions wrote the same copy
of the spine macros' views side by side (5dff411). Each was continued to
its top's sign-off in a copy of its build folder (T18c, T19c), which is no
release.

The release run's first partition, R9, did not repeat R8 from its global
route on and failed its sign-off by 0.022 ns of setup and 0.012 ns of hold
at the feed inputs; the fix stage now sizes endpoints within 0.03 ns of
setup on the routed wires and gives paths from input ports 0.12 ns of hold
margin (`runs/prf_part_route.rst`, R9 and R10). The cause of the difference
was the detailed placer's mirroring step, which does not repeat and is now
replaced by a mirroring step of our own (Open items).
The RTL at 0ac4f6b removed the causes of T14's two worst setup groups
without changing a cycle: the solver's shift is encoded from the sign
changes of all nine sums side by side, and the divider's saturation selects
the step limit beside the compare instead of ahead of it.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| partition sign-off, release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars | R15 | 5cd3299 |
| partition setup, slow corner, sign-off | at least 0 ns | +0.013 ns | R15 | 5cd3299 |
| partition hold, fast corner, sign-off | at least 0 ns | +0.053 ns | R15 | 5cd3299 |
| partition router DRC, antennas, DRC deck, LVS | none | 0, 0, clean, clean | R15 | 5cd3299 |
| partition virus power and static drop | drop at most 0.5% | 43.8 mW, 0.047% (0.562 mV) | R15 | 5cd3299 |
| partition bank reads, slow corner, extracted | at least 0 ns | +0.72 ns (R6: +0.74 ns) | R7 | b4d3e61 |
| top sign-off, release run | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars | T22 | 5cd3299 |
| top setup, slow corner, sign-off | at least 0 ns | +0.092 ns (`table_addr[7]` to `slot_active[0]` in the pass controller); flat timing +0.021 ns | T22 | 5cd3299 |
| top hold, sign-off | at least 0 ns | +0.061 ns fast (both modes), +0.188 ns slow; flat timing +0.053 ns fast | T22 | 5cd3299 |
| top router DRC, antennas, slew | none | 0, 0, 0 | T22 | 5cd3299 |
| top LVS, DRC deck, IR drop, virus power | clean, clean, at most 1.1% | clean, clean, 0.464% (5.56 mV), 239.5 mW | T22 | 5cd3299 |
| global-route overflow, partition and top | none | 0 and 0 | R15, T22 | 5cd3299 |
| channel between partitions | at most 40 um | 40.00 um | `scripts/check_top_floorplan.tcl` on T22 | 5cd3299 |
| point latency | at most 18 cycles | 17 cycles (NMAC 3) | `tests/latency` in release 1.0.2 | 5cd3299 |
| pass length (`pass_cycles`) | at most 1,600 cycles | 1,546 | bench `workload` in T22's sign-off | 5cd3299 |
| ROI load (`load_cycles`) | 1,024 cycles | 1,024 | bench `workload` in T22's sign-off | 5cd3299 |
| wafer-map latency (`wmap_latency_cycles`) | 2 cycles | 2 | bench `workload` in T22's sign-off | 5cd3299 |
| partition cells, synthesized | at most 54,000 | 53,905 logic cells (53,945 with buffers and ties) | R15 | 5cd3299 |
| partition cells, placed | about 68,000 (first estimate 18,000, before the kit was found to have no full-adder cell) | 68,627 | R15 | 5cd3299 |
| top cells, synthesized | about 30,000 (first estimate 13,000) | 29,665 logic cells (29,718 with buffers and ties); 53,176 placed | T22 | 5cd3299 |
| coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.5% and 98.4% | R15 and T22 sign-off | 5cd3299 |
| mutants caught, all and control | 85% and 70% | partition 100% and 100%, top 100% and 95% | R15 and T22 sign-off | 5cd3299 |
| scan shift, both levels | every chain | partition 4 chains (752, 751, 751, 751), top 20 chains, all 19,029 scan flops | `tests/scan` on R15 and T22 | 5cd3299 |
| BIST of all 18 macros in parallel, flat netlist | passes | passes: 4 BIST runs with all 18 enables high together, each macro with complete March runs and one run cut by the bench's core reset in all 18 | `tests/netlist` on T22 and R15 | 5cd3299 |
| virus against workload, standard-cell power, flat netlist | at least 1.3 | 1.308 (234.3 against 179.1 mW), BIST 0.301 of the virus | `tests/netlist` on T22 and R15 | 5cd3299 |

The plan's cell counts are corrected to the measured ones: about 54,000
synthesized and 68,000 placed cells per partition, and about 30,000
synthesized at the top, against first estimates of 18,000 and 13,000.
The estimates assumed a full-adder cell, which the kit does not have, so
every multiplier and adder is built from two-input gates. NMAC is 3, which has
the fewest placed cells of all four values, while NMAC 2 needs 19 cycles
once the multiplier stages are registered. The counts for every NMAC are in
the specification (Pipeline).

Open items:

- Antennas, release 1.0.2: the stricter check of T22's GDS (1,527 s at
  four threads) passes with one gate over the ratio of 200, the
  partition's scan flop `u_result_stream.queue[130]` (203.5 on Metal4),
  within the 1.1 times the limit that it lets stand, as on R13 and R14:
  the partition has no stage for gates near the limit. On T21 the check
  failed at the top's buffer `place12320` on `bist_fail[12]`, which
  `u_part_se`'s `mbist_fail[0]` drives (248.8 on Metal4): the abstract
  gives each partition output its driver's diffusion area, which OpenROAD
  counts at every layer, so the diode stage passed the gate over. The
  diode stage of b490453 also takes gates within 10% of the limit on nets
  driven by a partition output, and no top gate of T21c or T22 is over
  200 (`runs/release.rst`, Run of 6d753d2 and Release 1.0.2).
- Antennas, release 1.0.1: the stricter check of T20's GDS (`tests/antenna`, 1,838 s at
  four threads) passes with two gates over the ratio of 200, within the
  1.1 times the limit that it lets stand, the same two as on T18c and
  T19c; the spine gates at 220.6, the `wmap_in` delay cells and the SRAM
  gate of 1.0's rerun are gone. Left:
  the top's hold delay cell `u_job/u_results/eco_hold_buffer_2330296` on
  `u_part_se`'s `scan_out[3]` (212.8 on Metal3) and a scan flop inside the
  partition, `u_result_stream.queue[130]` (203.5 on Metal4, reported in
  `u_part_sw`). The first net's driver sits inside the partition, and the
  abstract gives the pin its diffusion area, which OpenROAD counts at every
  layer, so the diode stage, which protects gates with no diffusion
  joined, passed it over; the deck counts the diffusion only from the
  layer where the partition's wire joins it. The partition has no stage
  that protects its gates near the limit, and OpenROAD leaves a pin's own
  Metal1 out of the ratio. Neither cause is removed yet.
- Repeats: the global route stage's database is the one that does not
  repeat, with the same report, DEF and route guides. At the partition the
  bytes are the pin access index of the antenna diodes that
  `repair_antennas` inserts, numbered by whichever of their two classes the
  parallel pin access finishes first; the route stage's database then
  differed from R11's by 16 bytes in R12, with the same DEF and access
  points, and the first repair's was R11's again (`runs/release.rst`,
  Release run of 76288b8); R13 and T20 gave R12's and T19's bytes again
  (Release 1.0.1, Databases). In release 1.0.2 the partition's global
  route database took a third value and its route database R11's, and the
  top's route database differed from T21's with the same log; the first
  repair at both levels wrote R14's and T21's database again (Release
  1.0.2, Databases). What the top's 4 bytes and the partition
  route database's bytes hold was not read. The global route stage's legalization sets
  every cell back to its row's orientation, so the mirroring of the
  placement and tree stages lasts only until then.
- Setup at the partition, +0.013 ns on R13 to R15 (as on R11 and R12), is
  below R10's +0.028 ns; at the top it was +0.051 ns on T20 (as on T18c and
  T19c) against T17's +0.056 ns, and is +0.092 ns on T21, T21c and T22. The fix stage's
  judged rounds and the final stage's check keep a run from sign-off with
  negative slack as sign-off measures it, but no margin in the flow keeps
  1.0's figures (`runs/release.rst`, Spread of the final slack).
- The four `clk_ahb` scan chains end 1,947 to 2,230 um from their scan
  outputs: their flops stand at mid-height in the spine, where the AHB
  wires enter from the west channel. The `clk_core` chains end 54 to 889 um
  from theirs at the top and 73 to 816 um in the partition.
- The bench does not catch a shift that leaves sum 0 or sum 8 out, nor a
  clamp without its saturation term (`tb/README.rst`, Notes).
- The `reset_orders` run releases the resets at the nominal periods only,
  and RTL simulation has no synchronizer that resolves late; the bounds of
  the interface's First access after a reset at slower periods, and their
  margin for a late synchronizer, rest on reasoning from the RTL.
- No bench run stops a clock, although the specification lets either
  clock stop while its own reset is low. A probe on a changed copy of the
  bench, not kept, stopped each clock so and found the design as the
  specification says (`tb/README.rst`, Notes); the bench would not catch a
  change that breaks it.
- The partition views, the GDS, the own checks and the hand-off are rebuilt
  by file dates, not by content as the flow stages are: over a kept build
  folder in a new clone they run again (T18c wrote the partition views
  again, byte for byte the same).

## Known weaknesses

These were found by reading the design and its runs. Unless an item names a
run that shows it, none is tested yet.

- A simulation that starts every register at a random value sees no
  falling edge on a reset synchronizer's input that starts low, so the
  synchronizer keeps a random output until the first clock edge, where the
  RTL assertions are already enabled. The top's gate-level runs in T8's
  whole sign-off failed this way (`enable_before_access` in
  `prf_mbist.sv`), and so did the RTL bench from a random start at seed 2.
  The bench now holds `scan_mode` high until half a nanosecond into its
  first reset, which makes every synchronizer input fall; with it the
  gate-level runs of the whole sign-off runs of R6 (at de94d3e) and T10
  pass, 16 of 16 at each level.
  Silicon resets on the level; a design whose reset output followed its
  input combinationally would not need the bench to do this.
- The AHB slave's address-phase capture register has no reset, by design.
- Yosys's `read_slang` rejects the `|->` operator, so synthesis reads the
  RTL with assertions ignored.
- The macro-pin capture registers and the BIST engine use synchronous
  resets.
- The refinement does not settle below about 1/16 pixel (specification,
  Sine and cosine), so the step thresholds are 1/8 pixel.
- The case `ja_saturation` drives a new x below -128 px, but the wrap that
  a missing saturation would give also lands outside the window, so no
  case tells the two apart.
- One top mutant survives, the operand gate enable of the MAC array stuck
  at 1, which differs only across a change of `scan_mode` and is explained
  in `tb/README.rst`. The four partition survivors of earlier draws are
  caught by the bench's fifth partition, driven at its own ports.
- OpenSTA's `write_timing_model` leaves the derates out of the partition
  views and writes each check as one scalar. The view stage writes the
  clock-to-output arcs against the clock pin's transition and the checks
  against the input's and clock's transitions, with the derates added at
  every point (`runs/prf_part_views.rst`). Against the flat netlist of T21,
  views written so from R14's database are at most 0.013 ns optimistic in
  setup and 0.003 ns in hold (T20 with R13's: 0.012 and 0.005 ns) (0.011 ns on T17 with R10's). In T17 the
  top's leaf clock buffers that drive the partitions' clock pins also
  drove 2,341 of its own registers, and the view lumps the clock pin's
  load on that net, which moved the flat session's reference register by
  up to 7 ps. The top's fix stage gives
  paths through a partition pin 0.05 ns of hold margin.
- The AHB slave's data-phase flag and read registers are cleared straight
  from `rst_ahb_n`; the crossing check lists this path with its reason
  (specification, AHB reset alone). The bench's AHB reset sweep drives the
  reset in each handshake state, but at RTL only, without the release's
  timing against `clk_ahb`, which the constraints bound.

## Tools

The sign-off command `signoff` is needed, and only its SIGNOFF PASS counts as
signed off. The flow needs OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with
OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`. The placement picture
is reduced with ImageMagick's `convert`, and the stricter antenna check
(`tests/antenna`) runs KLayout in batch mode.

## Test

The test command, which `.ci/run` calls:

```sh
make ci
```

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the partition flow through global placement with the floorplan
check and two checks that must fail on faulty inputs, and the early
sign-off checks on the placed partition and the synthesized top. From an
empty build folder it took 15.6 minutes at commit 4190c2d and 12.0 minutes
at 0fbe9ed, and `.ci/run` passed from an empty build folder with an empty
`HOME` at 6a8b11c, in 7.6 minutes with the bench's new runs, and again at
2aa3c66 in 9.7 minutes beside other runs, and at 62649ce in about 14 minutes
beside the project's own checks, at 0ac4f6b in 13.1 minutes beside
the release run's partition flow, and at b8dc2e7 in 20.9 minutes beside
the release run's last segment, and at 8a33054 in 9.6 minutes beside the
top's sign-off of T18c, and at 11a2632 in 8.1 minutes, and at 24f3480 in 12.1
minutes under `nice` beside the top's route of the release run of 76288b8,
and at 41ace94 in 9.5 minutes beside T19c's hand-off, and at 90002a8,
the commit of release 1.0.1, in 7.4 minutes after its release run, and at
93151ba in 11.4 minutes beside T21c's sign-off, and at 58d9ed3 in 8.6
minutes beside the partition flow of release 1.0.2, and at 1484143, the
commit of release 1.0.2's records, in 7.1 minutes after its release run.

## Build

```sh
ln -s /var/cache/prf_build build     # optional, any empty folder will do
make part                            # partition through global placement
make part-final                      # partition tree, routing, repair, GDS and parasitics
make top-final                       # top with the partition views, to GDS
make own-checks                      # four-state, latency, floorplan, scan, flat timing, netlist runs, stricter antennas
make signoff                         # every level to GDS, signoff run at each, then own-checks
make handoff                         # views, resolved SDC, timing reports, IR maps and virus of both levels
scripts/nmac_sweep.sh                # cell counts for NMAC 2 to 5
```

`make handoff` collects each level into `build/handoff/prf_top` and
`build/handoff/prf_part` with a README that lists the files, from the final
databases and the committed IR maps, so it follows `make signoff` and
`make ir-maps`. What chip integration needs from it is in the integration
notes.

Stages rerun when the content of their inputs changes. `THREADS` (default 8,
the count that every run in `runs/` used) sets the thread count, and results
repeat only at the same count. The stock mirroring step did not repeat even
then and moved R9's global route 22 ps from R8's; the flow's own step does
(`runs/release.rst`, Repeating a stage).
`make signoff SIGNOFF_FLAGS=--release` judges both levels with the release
bars.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes and design review |
| `model/` | bit-exact reference model and the generator of `tests/cases` |
| `rtl/` | SystemVerilog of both levels |
| `tb/` | self-checking top testbench |
| `tests/` | model cases and the project's own checks: latency, four-state, scan shift, flat timing, netlist runs, stricter antennas |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan checks at both levels and the NMAC sweep |
| `signoff/` | sign-off configurations and locked limits (no pending list: nothing is open) |
| `runs/` | records of the runs that decided something |
