# Modenal-PRF

Modenal-PRF refines candidate poses of a die's edge template against a
64 x 32 region of unit image gradients, for the alignment camera of a die
bonder. It runs Gauss-Newton iterations on up to 64 candidates (x, y and
angle) with a 512-point template, then ranks them. The design is built in
IHP SG13G2 at 120 MHz as four copies of one hardened partition, `prf_part`,
around the top level, `prf_top`, with 18 SRAM macros in all.

![Routed top](runs/prf_top_route.png)

The routed top (run T10 in `runs/`): the four partitions in R0 on the west
and mirrored on the east, the spine between them with the candidate table
at its north end and the template store at its south end, the wafer-map
corridor with its stage arrays at its two ends, and the west channel.

## Status

The design is not signed off. The partition is signed off: run R6, the
committed flow run whole from an empty build folder, gave SIGNOFF PASS in
a whole `signoff run`, again at de94d3e with the limits copied then (29
checks). The top is routed to GDS (run T10, the committed flow of f0b2588
on R6's views) and its whole `signoff run` ends with SIGNOFF FAIL: setup
misses by 0.260 ns on the solver's operand registers, one table read-data
net breaks the antenna rule, and two data inputs of the template store are
over their slew limit. Its level check read a partition report from before
the solver change, and passed once the partition was judged again. The RTL change for the operand path (the solver
registers its common shift) and the bench's new runs came after T10, so no
layout or whole run has them yet.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R6 | eaf1a69 |
| partition setup, slow corner, sign-off | at least 0 ns | +0.016 ns | R6 | eaf1a69 |
| partition hold, fast corner, sign-off | at least 0 ns | +0.025 ns | R6 | eaf1a69 |
| partition RTL proof | proved or random runs | passes, 466 of 9,771 points on random runs | R6 | eaf1a69 |
| partition router DRC, antennas, DRC deck, LVS | none | 0, 0, clean, clean | R6 | eaf1a69 |
| partition virus power and static drop | drop at most 0.5% | 43.8 mW, 0.045% (0.542 mV) | R6 | eaf1a69 |
| top setup, slow corner, extracted | at least 0 ns | -0.260 ns (`u_solver/operand_b[7]`), TNS -3.77 ns in flat timing | T10 | f0b2588 |
| top hold, extracted, flat timing | at least 0 ns | +0.060 ns fast, +0.199 ns slow | T10 | f0b2588 |
| top router DRC, antennas | none | 0 router DRC; 1 net over the antenna ratio in sign-off (283 against 200) | T10 | f0b2588 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; antenna, electrical (2 slews), levels fail (levels passes on the partition's new report); slack open | T10 | f0b2588 |
| top LVS, DRC deck, IR drop, virus power | clean, clean, at most 1.1% | clean, clean, 0.51% (6.09 mV), 238.5 mW | T10 | f0b2588 |
| global-route overflow, partition and top | none | 0 and 0 | R6, T10 | f0b2588 |
| channel between partitions | at most 40 um | 40.00 um | `scripts/check_top_floorplan.tcl` on T10 | f0b2588 |
| point latency | at most 18 cycles | 17 cycles (NMAC 3) | `tests/latency` | de94d3e |
| pass length (`pass_cycles`) | at most 1,600 cycles | 1,546 | bench `workload` in T10's sign-off | f0b2588 |
| ROI load (`load_cycles`) | 1,024 cycles | 1,024 | bench `workload` in R6's sign-off | eaf1a69 |
| wafer-map latency (`wmap_latency_cycles`) | 2 cycles | 2 | bench `workload` in R6's sign-off | eaf1a69 |
| partition cells, synthesized | at most 54,000 | 53,905 logic cells (53,945 with buffers and ties) | R6 | eaf1a69 |
| partition cells, placed | about 68,000 (first estimate 18,000, before the kit was found to have no full-adder cell) | 68,442 | R6 | eaf1a69 |
| top cells, synthesized | about 30,000 (first estimate 13,000) | 29,618 | T10 | f0b2588 |
| coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.2% and 98.1% | `signoff run --only mutants,coverage` on the bench of 472f0ed | 472f0ed |
| mutants caught, all and control | 85% and 70% | partition 100% and 100%, top 100% and 95% | `signoff run --only mutants,coverage` on the bench of 472f0ed | 472f0ed |
| scan shift, both levels | every chain | partition 4 chains (752, 751, 751, 751), top 20 chains, all 18,922 scan flops | `tests/scan` on R6 and T10 | f0b2588 |
| BIST of all 18 macros in parallel, flat netlist | passes | passes on the final netlists, two BIST runs | `tests/netlist` on T10 and R6 | f0b2588 |
| virus against workload, standard-cell power, flat netlist | at least 1.3 | 1.310 (233.3 against 178.1 mW), BIST 0.297 of the virus | `tests/netlist` on T10 and R6 | f0b2588 |

The plan's cell counts are corrected to the measured ones: about 54,000
synthesized and 68,000 placed cells per partition, and about 30,000
synthesized at the top, against first estimates of 18,000 and 13,000.
The estimates assumed a full-adder cell, which the kit does not have, so
every multiplier and adder is built from two-input gates. NMAC is 3, which has
the fewest placed cells of all four values, while NMAC 2 needs 19 cycles
once the multiplier stages are registered. The counts for every NMAC are in
the specification (Pipeline).

Open items, with their figures in `signoff/pending` where a sign-off or project
check still fails on them:

- Top setup: -0.260 ns at the slow corner on the solver's operand
  registers (`runs/prf_top_route.rst`, T10), on paths from `sign_change`
  through the common shift's priority encoder. The RTL now registers the
  shift with `sign_change` (same cycle count); the next top run judges it.
  The capture clock of those registers is 0.39 ns early against the path,
  as in T8.
- Top antenna: one table read-data net (`u_job/u_table.macro_dout[27]`)
  at ratio 283 against 200 on Metal2 in T10. The router joined its diodes
  on Metal3, so they never protected the Metal2 run. The fix stage now
  moves such runs to Metal4 in the net's guides and routes the net again,
  which cleared it (Metal2 ratio 3.24, no net over) in a trial on T10's
  repaired database; no whole run has judged it.
- Top slew: the template store's `A_DIN[15]` and `A_DIN[14]` at 0.645 and
  0.624 ns against the macro's 0.595 ns in T10. The fix stage now buffers
  inputs over their slew limit, which cleared both in a trial on T10's
  repaired database; no whole run has judged it.
- Partition views: the view stage now raises the checks by up to 0.10 ns
  less at the slow corner, and no top run has used these views yet. On T10
  they are at most 0.017 ns optimistic against the flat netlist
  (`runs/prf_part_views.rst`).
- The bench's new runs (the fifth partition and three saturation cases)
  have passed at RTL only, not in a whole run or at gate level.
- The virus hot spots (the multiplier arrays by the banks, the clock
  buffers at macro pins, the solver cluster) have their maps and figures
  (`runs/ir_*`), but no strap or placement change yet. The clock tree puts
  5 of its 1,104 cells within 30 um of the partition's bank pin edges and
  17 of 1,677 at the top's macro and partition pin edges
  (`scripts/clock_buffers_at_macros.tcl` on R6 and T10).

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
  views. The view stage raises each input's setup and hold values by the
  slack that the derates, a slow input edge and a slow clock edge take
  from it, so the views carry them (`runs/prf_part_views.rst`). One scalar
  per check cannot follow the four copies' different clock and input
  edges, which leaves up to 0.049 ns of hold optimism at the fast corner
  and 0.120 ns at the slow one (T10). The top's fix stage gives paths
  through a partition pin 0.05 ns of hold margin for this.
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
is reduced with ImageMagick's `convert`.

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
`HOME` at 6a8b11c, in 7.6 minutes with the bench's new runs.

## Build

```sh
ln -s /var/cache/prf_build build     # optional, any empty folder will do
make part                            # partition through global placement
make part-final                      # partition tree, routing, repair, GDS and parasitics
make top-final                       # top with the partition views, to GDS
make own-checks                      # four-state, latency, floorplan, scan, flat timing, netlist runs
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
repeat only at the same count.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes and design review |
| `model/` | bit-exact reference model and the generator of `tests/cases` |
| `rtl/` | SystemVerilog of both levels |
| `tb/` | self-checking top testbench |
| `tests/` | model cases and the project's own checks: latency, four-state, scan shift, flat timing, netlist runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan checks at both levels and the NMAC sweep |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | records of the runs that decided something |
