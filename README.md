# Modenal-PRF

Modenal-PRF refines candidate poses of a die's edge template against a
64 x 32 region of unit image gradients, for the alignment camera of a die
bonder. It runs Gauss-Newton iterations on up to 64 candidates (x, y and
angle) with a 512-point template, then ranks them. The design is built in
IHP SG13G2 at 120 MHz as four copies of one hardened partition, `prf_part`,
around the top level, `prf_top`, with 18 SRAM macros in all.

![Placed top](runs/prf_top_place.png)

The placed top (run T6 in `runs/`): the four partitions in R0 on the west
and mirrored on the east, the spine between them with the candidate table
at its north end and the template store at its south end, and the
wafer-map stage arrays at the corridor's two ends.

## Status

The design is not signed off. The partition is signed off: run R5, routed,
repaired on its extracted wires and fixed on its routed wires, gave
SIGNOFF PASS in a whole `signoff run`. The top is routed to GDS
(run T6) without its repair stage after routing, and misses setup by up
to 0.67 ns in flat timing.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R5 | 08fa107 |
| partition setup, slow corner, sign-off | at least 0 ns | +0.027 ns | R5 | 08fa107 |
| partition hold, fast corner, sign-off | at least 0 ns | +0.030 ns | R5 | 08fa107 |
| partition RTL proof | proved or random runs | passes, 466 of 9,771 points on random runs | R5 | 08fa107 |
| partition router DRC, antennas, DRC deck, LVS | none | 0, 0, clean, clean | R5 | 08fa107 |
| partition virus power and static drop | drop at most 0.5% | 40.1 mW, 0.045% (0.535 mV) | R5 | 08fa107 |
| top setup, slow corner, extracted | at least 0 ns | -1.214 ns flow (scan_en), -0.669 ns flat timing in functional mode | T6 | 2476431 |
| top hold, extracted | at least 0 ns | -0.009 ns fast (flow), -0.046 ns fast in flat timing | T6 | 2476431 |
| top router DRC | none | 1 (Metal2 spacing at pin `wmap_in[176]`) | T6 | 2476431 |
| global-route overflow, partition and top | none | 0 and 0 | R4, T6 | 509c44c |
| channel between partitions | at most 40 um | 40.00 um | `scripts/check_top_floorplan.tcl` on T6 | 509c44c |
| point latency | at most 18 cycles | 17 cycles (NMAC 3) | `tests/latency` | 7cee2d4 |
| pass length (`pass_cycles`) | at most 1,600 cycles | 1,546 | bench `workload` | c93d680 |
| ROI load (`load_cycles`) | 1,024 cycles | 1,024 | bench `workload` | c93d680 |
| wafer-map latency (`wmap_latency_cycles`) | 2 cycles | 2 | bench `workload` | c93d680 |
| partition cells, synthesized | at most 54,000 | 53,949 | P7 | 7cee2d4 |
| partition cells, placed | nearest 18,000 | 66,253 | P7 | 7cee2d4 |
| top cells, synthesized | at most 39,000 | 29,848 | T6 | 7cee2d4 |
| coverage, lines and branches | at least 90% | partition 98.4% and 96.6%, top 98.7% and 97.3% | `signoff --only coverage` | 3cd6072 |
| mutants caught, all and control | 85% and 70% | top 100% and 95%, partition 93% and 90% | `signoff --only mutants` | 3cd6072 |
| scan shift, both levels | every chain | partition 4 chains (752, 751, 751, 751), top 20 chains, all 18,848 scan flops | `tests/scan` on R5 and T6 | 2476431 |
| BIST of all 18 macros in parallel, flat netlist | passes | passes on the placed top T5 with the routed partition R2 | `tests/netlist` | 7cee2d4 |

The placed partition is three and a half times the planned 18,000 cells.
The plan assumed a full-adder cell, which the kit does not have, so every
multiplier and adder is built from two-input gates. NMAC is 3, which has
the fewest placed cells of all four values, while NMAC 2 needs 19 cycles
once the multiplier stages are registered. The counts for every NMAC are in
the specification (Pipeline).

Open items, each with its figure in `signoff/pending`:

- Top: the repair stage after routing has not run, so setup misses by up
  to 0.67 ns in flat timing; the partition views read up to 0.50 ns more
  hold slack at their pins than the flat netlist; one router marker
  remains at a wafer-map pin; the raw `rst_ahb_n` reaches the AHB read
  registers, which the crossing check rejects; the top's whole sign-off
  run has not finished.
- The virus draws 0.827 times the workload's standard-cell power on the
  netlist (development netlists), against at least 1.3, because its feed
  reaches the partitions at about half the workload's rate.
- The flat-netlist BIST run has passed on the development netlists only.
- The placed partition cell count, far above the plan.

## Known weaknesses

These were found by reading the design and its runs. None is tested yet.

- The AHB slave's address-phase capture register has no reset, by design.
- Yosys's `read_slang` rejects the `|->` operator, so synthesis reads the
  RTL with assertions ignored.
- The macro-pin capture registers and the BIST engine use synchronous
  resets.
- The refinement does not settle below about 1/16 pixel (specification,
  Sine and cosine), so the step thresholds are 1/8 pixel.
- No test drives the saturation of the angle Jacobian, of the divider
  quotient or of a negative pose.
- Four partition mutants and one top mutant survive, each explained in
  `tb/README.rst`. The partition's survivors show only at its own ports,
  in test mode, around a reset or with a failing macro.
- The partition's timing views come from OpenSTA's `write_timing_model`,
  which leaves the derates out of the setup and hold arcs at the inputs, so
  the views read about 0.14 ns more hold slack at the fast corner than the
  flat netlist does (`runs/prf_part_views.rst`). The top's fix stage gives
  paths through a partition pin 0.25 ns of hold margin for this, and flat
  timing (`tests/flat_timing`) is what judges them.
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
at 0fbe9ed.

## Build

```sh
ln -s /var/cache/prf_build build     # optional, any empty folder will do
make part                            # partition through global placement
make part-final                      # partition tree, routing, repair, GDS and parasitics
make top-final                       # top with the partition views, to GDS
make own-checks                      # four-state, latency, floorplan, scan, flat timing, netlist runs
make signoff                         # every level to GDS, signoff run at each, then own-checks
scripts/nmac_sweep.sh                # cell counts for NMAC 2 to 5
```

Stages rerun when the content of their inputs changes. `THREADS` (default 4)
sets the thread count, and results repeat only at the same count. The runs
in `runs/` used eight.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface and design review |
| `model/` | bit-exact reference model and the generator of `tests/cases` |
| `rtl/` | SystemVerilog of both levels |
| `tb/` | self-checking top testbench |
| `tests/` | model cases and the project's own checks: latency, four-state, scan shift, flat timing, netlist runs |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan checks at both levels and the NMAC sweep |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | records of the runs that decided something |
