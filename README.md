# Modenal-PRF

Modenal-PRF refines candidate poses of a die's edge template against a
64 x 32 region of unit image gradients, for the alignment camera of a die
bonder. It runs Gauss-Newton iterations on up to 64 candidates (x, y and
angle) with a 512-point template, then ranks them. The design is built in
IHP SG13G2 at 120 MHz as four copies of one hardened partition, `prf_part`,
around the top level, `prf_top`, with 18 SRAM macros in all.

![Routed top](runs/prf_top_route.png)

The routed top (run T17 in `runs/`): the four partitions in R0 on the west
and mirrored on the east, the spine between them with the candidate table
at its north end and the template store at its south end, the wafer-map
corridor with its stage arrays at its two ends, and the west channel.

## Status

Release 1.0.1 is not made yet. Its second whole run, at 76288b8 from a
clean clone with an empty build folder and the locked limits in place,
signed off the partition (run R12: SIGNOFF PASS, 30 checks, the lock check
among them; every figure R11's, setup +0.013 ns, hold +0.053 ns) and
stopped after 2 h 41 min in the top's fix stage (run T19), where one of
the four sessions that judge the first repair's database ended with an
error: the sessions of both modes at one corner wrote and read the same
unit-fixed copy of the spine macros' views side by side. Each session now
writes a copy of its own (5dff411). Every database of R12 and T19 up to
there is R11's or T18's by MD5, but the global route stage's and, at the
partition, the route stage's, whose differing bytes are the pin access
index of the antenna diodes (`runs/release.rst`, Release run of 76288b8).
T19c, T19 continued at 5dff411 by the same script in a copy of its build
folder, passed every limit-check session, wrote T18c's databases from the
fix stage on, signed off the top (SIGNOFF PASS, 31 checks, every figure
T18c's: setup +0.051 ns, hold +0.056 ns), and every own check passed; its
`make signoff`, `make ir-maps` and `make handoff` ended with status 0. Being a continuation,
it is no release: the release run is to be made again, whole, from an
empty build folder.

The run before it, at 8cf1636, signed off the partition (R11) and stopped
in the top's diode stage (T18) on a diode that could not connect to a net
kept free of buffers, fixed at 8a33054. T18c, T18 continued by the same
command at 8a33054 in a copy of its build folder, signed off the top
(SIGNOFF PASS, 31 checks; setup +0.051 ns, hold +0.056 ns; static drop
0.455%, 239.1 mW), and every own check passed on R11 and T18c (flat timing
setup +0.021 ns and hold +0.053 ns, views at most 0.012 ns optimistic;
virus 1.307 times the workload; BIST of all 18 macros in parallel; scan of
4 and 20 chains; the stricter antenna check with two gates left within its
tolerance). A continuation in a copied folder is no release
(`runs/release.rst`, Release run of 8cf1636).

Release 1.0 signed off both levels under the release bars by the release run
(`runs/release.rst`, Release 1.0): `make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release`
from a clean clone with an empty build folder, continued from the stage
that stopped it in three restarts, each at the commit that fixed the cause,
and once more, in a copy of its build folder, with the diode stage.

- Partition, run R10 at 298747a: SIGNOFF PASS, 29 checks; setup +0.028 ns
  at the slow corner, hold +0.046 ns at the fast corner.
- Top, run T17 (RTL of 0ac4f6b, flow of b0a8790, views of R10): SIGNOFF
  PASS, 30 checks; setup +0.056 ns at the slow corner, hold +0.060 ns at
  the fast corner, static drop 0.45% with the power virus. T17 is T16
  (also SIGNOFF PASS, +0.057 ns and +0.060 ns) with an antenna diode in
  front of every partition input pin, added by the new diode stage
  (`flow/eco_diodes.tcl`) after a stricter antenna check had found
  partition input gates up to a ratio of 348.9 on T16 (`runs/release.rst`).
- The project's own checks pass on R10 and T17 (`make own-checks` at
  53f4753), the hand-off folders are built from them, and `.ci/run` passed
  at b8dc2e7.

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
| partition sign-off, release run | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | R10 | 298747a |
| partition setup, slow corner, sign-off | at least 0 ns | +0.028 ns | R10 | 298747a |
| partition hold, fast corner, sign-off | at least 0 ns | +0.046 ns | R10 | 298747a |
| partition router DRC, antennas, DRC deck, LVS | none | 0, 0, clean, clean | R10 | 298747a |
| partition virus power and static drop | drop at most 0.5% | 43.8 mW, 0.036% (0.426 mV) | R10 | 298747a |
| partition bank reads, slow corner, extracted | at least 0 ns | +0.72 ns (R6: +0.74 ns) | R7 | b4d3e61 |
| top sign-off, release run | SIGNOFF PASS | SIGNOFF PASS, 30 checks, release bars (T16 before the diode stage: the same) | T17 | b8dc2e7 |
| top setup, slow corner, sign-off | at least 0 ns | +0.056 ns (`quotient_bits[6]` to `new_x[0]`); flat timing +0.034 ns | T17 | b8dc2e7 |
| top hold, sign-off | at least 0 ns | +0.060 ns fast (both modes), +0.156 ns slow; flat timing +0.045 ns fast | T17 | b8dc2e7 |
| top router DRC, antennas, slew | none | 0, 0, 0 | T17 | b8dc2e7 |
| top LVS, DRC deck, IR drop, virus power | clean, clean, at most 1.1% | clean, clean, 0.45% (5.40 mV), 239.8 mW | T17 | b8dc2e7 |
| global-route overflow, partition and top | none | 0 and 0 | R10, T16 | 298747a |
| channel between partitions | at most 40 um | 40.00 um | `scripts/check_top_floorplan.tcl` on T17 | b8dc2e7 |
| point latency | at most 18 cycles | 17 cycles (NMAC 3) | `tests/latency` in the release run | bb78340 |
| pass length (`pass_cycles`) | at most 1,600 cycles | 1,546 | bench `workload` in T17's sign-off | b8dc2e7 |
| ROI load (`load_cycles`) | 1,024 cycles | 1,024 | bench `workload` in T17's sign-off | b8dc2e7 |
| wafer-map latency (`wmap_latency_cycles`) | 2 cycles | 2 | bench `workload` in T17's sign-off | b8dc2e7 |
| partition cells, synthesized | at most 54,000 | 53,905 logic cells (53,945 with buffers and ties) | R10 | 298747a |
| partition cells, placed | about 68,000 (first estimate 18,000, before the kit was found to have no full-adder cell) | 68,449 | R10 | 298747a |
| top cells, synthesized | about 30,000 (first estimate 13,000) | 29,658 logic cells (29,711 with buffers and ties); 53,211 placed | T17 | b8dc2e7 |
| coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.2% and 98.1% | R10 and T17 sign-off | b8dc2e7 |
| mutants caught, all and control | 85% and 70% | partition 100% and 100%, top 100% and 95% | R10 and T17 sign-off | b8dc2e7 |
| scan shift, both levels | every chain | partition 4 chains (752, 751, 751, 751), top 20 chains, all 19,029 scan flops | `tests/scan` on R10 and T17 | b8dc2e7 |
| BIST of all 18 macros in parallel, flat netlist | passes | passes: 4 BIST runs with all 18 enables high together, each macro with complete March runs and one run cut by the bench's core reset in all 18 | `tests/netlist` on T17 and R10 | b8dc2e7 |
| virus against workload, standard-cell power, flat netlist | at least 1.3 | 1.307 (234.6 against 179.5 mW), BIST 0.301 of the virus | `tests/netlist` on T17 and R10 | b8dc2e7 |

The plan's cell counts are corrected to the measured ones: about 54,000
synthesized and 68,000 placed cells per partition, and about 30,000
synthesized at the top, against first estimates of 18,000 and 13,000.
The estimates assumed a full-adder cell, which the kit does not have, so
every multiplier and adder is built from two-input gates. NMAC is 3, which has
the fewest placed cells of all four values, while NMAC 2 needs 19 cycles
once the multiplier stages are registered. The counts for every NMAC are in
the specification (Pipeline).

Open items:

- Release 1.0.1: the whole release run again at 5dff411 or later, from an
  empty build folder, then `make ir-maps` and `make handoff` (its runs
  named R13 and T20, as `scripts/ir_maps.mk` now names them). Until then the
  integration notes and the hand-off stay those of release 1.0 (T17 and
  R10).
- Antennas: the stricter check of T18c's GDS (`tests/antenna`, 1,641 s at
  four threads) passes with two gates over the ratio of 200, within the
  1.1 times the limit that it lets stand; the spine gates at 220.6, the
  `wmap_in` delay cells and the SRAM gate of 1.0's rerun are gone. Left:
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
  Release run of 76288b8). What the top's 4 bytes and the partition route
  database's bytes hold was not read. The global route stage's legalization sets
  every cell back to its row's orientation, so the mirroring of the
  placement and tree stages lasts only until then.
- Setup at the partition, +0.013 ns on R11, is below R10's +0.028 ns, and
  at the top +0.051 ns on T18c against T17's +0.056 ns. The fix stage's
  judged rounds and the final stage's check keep a run from sign-off with
  negative slack as sign-off measures it, but no margin in the flow keeps
  1.0's figures (`runs/release.rst`, Spread of the final slack).
- The four `clk_ahb` scan chains end 1,947 to 2,230 um from their scan
  outputs: their flops stand at mid-height in the spine, where the AHB
  wires enter from the west channel. The `clk_core` chains end 54 to 889 um
  from theirs at the top and 73 to 816 um in the partition.
- The bench does not catch a shift that leaves sum 0 or sum 8 out, nor a
  clamp without its saturation term (`tb/README.rst`, Notes).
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
  every point (`runs/prf_part_views.rst`). Against the flat netlist of T17,
  views written so from R10's database are at most 0.012 ns optimistic in
  setup and 0.011 ns in hold; the top's leaf clock buffers that drive the
  partitions' clock pins also drive 2,341 of its own registers, and the
  view lumps the clock pin's load on that net, which moves the flat
  session's reference register by up to 7 ps. The top's fix stage gives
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
and at 41ace94 in 9.5 minutes beside T19c's hand-off.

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
