Top routing
===========

Global route of T5
------------------

The global route of the placed top T5 (commit 69f520e) with the
partition's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15) ran all 50 rounds of congestion repair, took 47 minutes and ended
with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          216782        136064           62.77%             2 /  7 / 3288
    Metal3          457243        216156           47.27%            10 /  2 / 3687
    Metal4          552737        222992           40.34%             2 /  9 / 1954
    Metal5          761293        119440           15.69%             8 /  2 / 779
    Total          1988055        694652           34.94%            22 / 20 / 9708

Binned in 200 um squares, 8,300 of the 9,708 overflowed tracks lie in the
spine's south and north ends at x = 1,800 to 2,800 um, that is in the
wafer-map corridor (x = 2,235 to 2,385 um), its pins and stage flops, and
the edge of the spine macros beside it. The 256 stage flops at each end
stood packed in eight columns of 32, every column 16.8 um wide. At any
height in a column, the D nets of the flops above and the Q nets of the
flops below pass by, 32 nets in about 35 Metal4 tracks, while the flops'
own pins take most of Metal2. Each bus bit also had a port buffer, which
the placer could only put beside the array, and the clock, scan-enable and
chain wires of 256 flops crossed it.

We tried the causes one at a time on T5's database, with ten rounds of
congestion repair each:

===================================================== ==========
change to T5                                          overflow
===================================================== ==========
layer adjustments 0.3, 0.3, 0.15, 0.15                1,494
the same, stage arrays blocked to other cells         992
the same, each stage flop on every other row           440
the same, no port buffers on the 256 bus ports         0
===================================================== ==========

The top flow now takes all four. The adjustments are a per-level setting
(``ROUTING_ADJUSTMENTS``), since the partition keeps Metal2 at 0.65 for the
speed of its detailed route. The stage arrays are 64 rows high with a hard
blockage over them, and the bus port nets are set dont_touch before
``buffer_ports``, because a stage flop stands at its pin and needs no
buffer in front.

Scan through the partitions
---------------------------

In T5 the top's chains started at their ports, and the partitions' chains,
fed by the same ports, ended at open ``scan_out`` pins. The scan shift check
(``tests/scan``) found it: 12,028 of 18,856 scan flops were in no chain. The
stitching now starts each top chain whose port feeds a partition at that
partition's ``scan_out`` pin, following the buffers that timing-driven
placement leaves on the longer port nets, and stops the flow unless all 16
partition chains are joined.

The south rail
--------------

The top's rows filled the die, so the Metal1 rail of the first row stood
half outside it (GRT-0041 on VSS, 29 shapes below y = 0). The core now
starts one row above the die's south edge. The TopMetal2 strap offset,
which counts from the core, was lowered by the same row so that the straps
stay where the grid was designed.

T6: the committed top flow
--------------------------

T6 synthesized the top with FSM recoding, placed it with the views of the
routed partition R3 and built the tree and everything after it with the
views of R4, since R4's second repair round finished while T6 was being
placed. The views differ only by R4's 84 changed cells, and a fresh
``make`` places the top with R4's views.

Synthesis without FSM recoding had made the pass controller's two-bit
state decode the worst path at placement (from ``grad_valid`` to
``u_job/u_pass/point_addr``, -0.60 ns against -0.20 ns with recoding), so
the top recodes its state machines while the partition keeps the RTL's
encoding for its proof.

Two runs of the tree stage stopped on the stage flops: repair widened four
of them to ``sg13g2_sdfrbpq_2``, which overlapped their fixed neighbours
(DPL-0005), and hold repair could not delay the bus inputs, which were
dont_touch, so 654 buffers left the stage-1 flops at -0.33 ns. The repair
stages now note and restore the size of every fixed cell, and the tree
stage takes dont_touch off the bus port nets.

============ ============== ========= =============== ==========================================
stage        slow WNS / TNS slow hold fast setup/hold other
============ ============== ========= =============== ==========================================
placed       -0.248 / -0.7  -0.690    2.089 / -0.291  44,688 cells, 16 partition chains joined
clock tree   -0.361 / -15.5 0.150     2.371 / 0.017   6,719 registers, arrival 3.41 to 3.86 ns
global route                                          overflow 0 after 6 rounds, 2.5 minutes
============ ============== ========= =============== ==========================================

The top's registers are clocked 3.67 ns after the clock port on average
at the slow corner, because the tree builder balances them against the
partitions' own insertion delay, which their views give as about 2 ns.

T6 routed
~~~~~~~~~

The detailed route of T6 took about 50 minutes at eight threads, from
28,336 markers after the first pass to one, a Metal2 spacing marker at the
wafer-map pin ``wmap_in[176]`` on the die's south edge, which the last 20
passes did not clear. Nine nets took antenna diodes after routing and were
routed again. The repair stage on the extracted wires (``eco.tcl``, a full
second route of about an hour for the top) was not run in this pass, so the
final database is the routed one, extracted by ``finish.tcl``:

============ ============== ========= =============== ==========================================
stage        slow WNS / TNS slow hold fast setup/hold other
============ ============== ========= =============== ==========================================
global route -1.350 / -333  0.132     2.081 / 0.022   overflow 0, antennas 0 at the guides
extracted    -1.214 / -42.9 0.067     2.188 / -0.009  router DRC 1, 56,099 cells and 6 blocks, 83%
============ ============== ========= =============== ==========================================

The worst endpoint, ``u_part_nw/scan_en`` (-1.21 ns), is timed at the
functional period only in the flow, whose constraints leave ``scan_en``
free. Among the functional paths, ``scan_in[0]`` to the north-west
partition's chain, 2 mm from the south pins, misses by 0.60 ns, and the
solver's divider and products by up to 0.59 ns.

Project checks on T6
~~~~~~~~~~~~~~~~~~~~

* Scan shift (``tests/scan``): passes. 20 chains, 16 of 1,170 to 1,172
  flops through a partition chain each and 4 of 27 or 28 on ``clk_ahb``,
  shift all 18,848 scan flops.
* Flat timing (``tests/flat_timing``, both netlists with every SPEF): fails.
  In functional mode setup misses by 0.669 ns at the slow corner (TNS
  -40.8 ns), and hold by 0.018 ns at the slow and 0.046 ns at the fast
  corner. At the partition pins the views read 0.10 to 0.50 ns more hold
  slack and 0.10 to 0.22 ns more setup slack than the flat netlist does,
  worst at ``res_data`` and ``mbist_fail`` outputs and the ``scan_in`` and
  ``scan_en`` inputs, so the top's own repair, which sees only the views,
  leaves misses that only flat timing shows.

Sign-off of T6
~~~~~~~~~~~~~~

A whole ``signoff run signoff/prf_top.toml`` on T6 (with the partition R5)
had reached these checks when the session ended, and was then stopped:

* passed: lock, design, size, placement, grid, antenna, coverage, equiv,
  parasitics, bench, corners
* structure: ``ahb_htrans[0]`` is unread, since the slave needs only
  HTRANS[1]; it is now allowed with that reason
* crossings: the bridge registers were named by RTL hierarchy, which the
  flattened netlist does not keep (now named by their nets), and the raw
  ``rst_ahb_n`` reaches the AHB read registers, which the reset scheme
  rejects
* electrical: 306 pins over the slew limit (worst 9.7 ns), the candidate
  table's read data up to 114 fF against 64 fF, a clock buffer with fanout
  16
* slack: setup -0.662 ns at the slow corner (260 endpoints), output setup
  -0.267 ns, hold -0.009 ns at the fast corner

Routing, DRC, LVS, IR, power, gate-level simulation, the RTL proof and the
mutants did not finish.

T7: repair after routing
------------------------

T7 is the committed flow of 8311dd8 with the partition R5: ``scan_mode``
left free in the flow's constraints so that its net is buffered, the
``pose_clk`` and ``hold_clk`` tree fanout split at 8, and the fix stage
(``eco_fix.tcl``) after the repair stage, with 0.25 ns of hold margin on
paths that start or end at a partition pin.

============ ============== ========= =============== ==========================================
stage        slow WNS / TNS slow hold fast setup/hold other
============ ============== ========= =============== ==========================================
placed       -0.257 / -2.9
clock tree   -0.575                   / +0.020        worst is flow-only (``scan_en``); arrival mean 3.79 ns
global route -1.387                                   overflow 0; worst is flow-only (``scan_en``)
routed                                                router DRC 0, the ``wmap_in[176]`` marker is gone
repaired     -1.021                   / +0.002        extracted; router DRC 0, 2 nets with antenna violations
============ ============== ========= =============== ==========================================

After the repair stage the worst functional paths were the solver's: the
divider's remainder at -1.021 ns and its products at -0.91 to -0.59 ns.
Their paths ran through chains of up to 37 single-fanout ``rebuffer``
cells (``sg13g2_buf_1``), 2 to 4.8 ns of buffers on one net, which the
repair's ``repair_timing -setup`` had strung and which ``eco.tcl``, unlike
the placement and tree stages, never removed.

A removal inside the fix stage was tried three times. The first two, with
the cells removed inside the incremental global route, stopped with
GRT-0703 (a net whose pins no longer meet its route), with and without the
nets' wires destroyed first. The third removed the cells before the
incremental route started; its run was cut off with the machine, and the
build folder of T7 was lost with it, so the figures above are those the
stage reports gave and no report of T7 is kept here.

The removal now sits in the repair stage (``ECO_REMOVE_CHAINS``, set at the
top only), which routes every net again anyway: after ``repair_timing
-setup`` every rebuffer fed by another one alone is removed, the repair
runs once more and the chains that it strings again are removed. The
partition's stages are unchanged.

T8: the committed flow from an empty build folder
-------------------------------------------------

T8 is ``make THREADS=8 top-final`` at commit eaf1a69 from an empty build
folder, on the views of the partition R6, with the repair stage's chain
removal (``ECO_REMOVE_CHAINS``). It took 2 hours 47 minutes from
synthesis to GDS: placement 12 minutes, tree 8, global route 14, detailed
route 44, repair and second route 53, fix 21, finish and GDS 3.

============== ============== ========= =============== ==========================================
stage          slow WNS / TNS slow hold fast setup/hold other
============== ============== ========= =============== ==========================================
placed         -0.178 / -2.0  -0.668    2.755 / -0.284  44,912 cells and blocks, 81%
clock tree     -0.513 / -36.5 0.104     2.555 / 0.020   worst functional: ``u_job/u_pass/point_addr[8]``
global route   -1.272 / -328  0.120     2.483 / 0.030   worst: solver products, ``u_part_nw/scan_en``
routed         -1.211 / -56.7 0.014     2.855 / -0.034  extracted; router DRC 0
repaired       -0.553 / -10.6 0.031     2.758 / 0.005   extracted; router DRC 0, antennas 0
fixed, final   -0.553 / -10.6 0.205     2.758 / 0.060   204 cells in, router DRC 0, antennas 0, 83%
============== ============== ========= =============== ==========================================

The repair stage removed 99 chained rebuffer cells after its first setup
repair and 2 after its second, and its own estimate then read -0.105 ns
(``u_solver/product[44]``); the second route and extraction brought the
solver's products back to -0.553 ns. Every failing endpoint of the final
database at the slow corner is a bit of ``u_job/u_update/u_solver/product``
(-0.553 to -0.26 ns, TNS -10.6 ns); T7 had -1.021 ns there with the chains
in place. The fix stage put 128 buffers after drivers over their
capacitance limit, 53 delay cells before endpoints within 0.06 ns of hold
and 23 before endpoints at partition pins within 0.25 ns.

The worst path, ``operand_b[6]`` to ``product[36]`` (from
``6_final.rpt``), shows three causes:

.. code-block:: text

   3.702    3.702   clock network delay (propagated)          launch
   ... 44 cells of the booth multiplier and its Kogge-Stone adder ...
   0.054 pF  0.717 ns slew  0.638 ns  u_solver/_18601_/X (sg13g2_xor2_1)
   3.322   11.655   clock network delay (propagated)          capture
  -0.518   11.118   library setup time
  -0.553            slack (VIOLATED)

* The capture flop's clock arrives 0.38 ns before the launch flop's.
* The last XOR, which has no larger size in the kit, drives 54 fF to a
  product flop that sits far from the multiplier, and its 0.72 ns slew
  costs about 0.3 ns more setup time at the flop.
* The multiply of 24 by 25 bits in one cycle is 44 cells deep.

A sizing stage on the routed wires, in the manner of the fix stage, was tried on
T8 and stopped. Sizing alone, on 100 failing paths, moved the worst path
from -0.553 to -0.511 ns in the stage's own estimate. A buffer after a
driver with a slew above 0.45 ns did not estimate right: the driver kept
its extracted wire while the buffer was counted as well, so every buffer
read as a loss (-0.511 to -0.694 ns on ``product[36]``) and the next rounds
put more buffers on the same nets. With placement estimates for the
changed nets, as the repair stage uses them, the first buffer stopped the
stage with EST-0104 (inconsistent parasitics state) inside the incremental
route. A buffer removed inside the incremental route stops it with
GRT-0703, as in T7. The stage was not committed; T8's final database is
the fix stage's.

The change that the solver's paths call for is in the RTL: the multiply
split over two cycles, with the solver's sequence giving each product one
more phase (specification, Solve). It is not made yet.

Sign-off of T8
~~~~~~~~~~~~~~

A whole ``signoff run signoff/prf_top.toml --record -j 8`` on T8, with the
partition R6, ran beside the project's own checks. Its checks:

* passed: lock, design, size, placement, structure, antenna, bench, grid,
  parasitics, equiv, corners, crossings, coverage, exceptions, clocks,
  constrained, sdc, macros, power, mutants, ir, rtl and lvs
* slack: ``setup/func/slow_1p08V_125C: -0.55325 ns (at least 0),
  u_job/u_update/u_solver/operand_b[6]$_DFFE_PP_/Q to
  u_job/u_update/u_solver/product[36]$_DFF_P_/D; 105 of 14427 endpoints
  miss, by 9.402 ns in all``; hold +0.060 ns at the fast corner, recovery
  and removal met
* electrical: ``port_buffers: 255 ports meet logic with no buffer or pad
  between: wmap_out[0], ...``, the wafer-map outputs that the flow wires
  straight from their stage flops (``top_place.tcl`` keeps the corridor's
  ends free of 512 port buffers; the rule asks for the 256 on the outputs); slew, capacitance and fanout are met at
  every corner and mode, where T6 had 306 slew misses, 114 fF on the table's
  read data and a clock buffer with fanout 16
* gatesim: all 16 items fail, each from a random register start (seed 1
  on the synthesized netlist, seed 3 on the final one), on the partition
  RTL's assertion ``enable_before_access`` (``prf_mbist.sv``) at the first
  clock edge; the RTL bench fails the same way from a random start at seed
  2 (``functional_access_outside_bist`` in ``prf_sram_512x32.sv`` at 4 ns),
  so the cause is in how the checks meet a partition whose reset input is
  low from time zero, not in the netlist
* drc: the deck finds 6 markers of ``Slt.c.TM2`` (``Max. TopMetal2 width
  without requiring a slit = 30.00``) along y 1424.82 um, at x 608.44,
  661.44 and 1878.32 um and 3 more, in the top's supply grid; the router's
  Metal2 marker of T6 is gone. The markers sit at the middle of the six
  TopMetal2 trunks that ``top_pdn.tcl`` draws, a VDD and a VSS trunk at
  each of the three tap positions (x 608.44 um is the middle of the VDD
  trunk from 584.44 to 632.44 um, y 1424.82 um the die's middle), each 48
  um wide against the rule's 30 um. Trunks of at most 30 um, or each split
  in two with a slit between, would clear them; the static drop of 0.42%
  against 1.1% leaves room for narrower trunks. That change reruns the top
  from its grid and is not made yet.
* routing and record: their one failure each is a pending row that no
  longer applied (T6's router marker, and no recorded run), so both rows
  were removed

The run ended with ``SIGNOFF FAIL prf_top (not signed off): 25 passed;
failed: gatesim, routing, record; open: drc, slack, electrical``. Some
figures of it: virus power 237.5 mW, static drop 0.42% (5.04 mV) against
1.1%, 56,172 placed cells at 83%, 4.19 m of wire, mean register clock
arrival 3.49 ns, coverage 98.7% of lines and 97.3% of branches, mutants
100% and 95% of control. ``runs/signoff.csv`` holds its record.

Project checks on T8
~~~~~~~~~~~~~~~~~~~~

* Scan shift (``tests/scan``): passes, 20 chains (16 of 1,170 to 1,172
  flops through a partition chain each and 4 of 26 to 29 on ``clk_ahb``),
  all 18,848 scan flops, 1,556 cycles.
* Flat timing (``tests/flat_timing``): fails. Setup -0.553 ns (TNS -8.0 ns)
  in functional mode at the slow corner, hold met in every run (+0.059 ns
  fast, +0.199 ns slow); the views read up to 0.36 ns more hold slack at
  the partition pins than the flat netlist.
* Netlist runs (``tests/netlist``): BIST of all 18 macros in parallel
  passes in both runs; the virus draws 1.310 times the workload's
  standard-cell power (232.2 against 177.3 mW), BIST 0.293 of the virus.
* Floorplan check and its fault run pass.

Gate-level runs after the bench change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench now holds ``scan_mode`` high until half a nanosecond into its
first reset (``tb/README.rst``). On the same T8 databases, ``signoff run
signoff/prf_top.toml --only bench,gatesim`` then passed all 16 gate-level
items and the bench (its one failure was the pending row for the gate-level
runs, since removed), and the RTL bench from random starts passed seeds 1
to 6 of ``format`` and seeds 2 and 7 of ``resets`` and ``modes``. The top's
coverage (98.7% and 97.3%) and mutants (30 of 30, 19 of 20 of control) came
out as in the whole run. At the partition, ``--only
bench,gatesim,coverage,mutants`` on R6 passed as well (gate-level 16 of
16, coverage 98.4% and 96.6%, mutants 28 of 30 and 18 of 20 of control).
No whole run of either level has been made with the new bench.

T9: grid slits and output port buffers, stopped at global route
---------------------------------------------------------------

T9 took T8's synthesis and floorplan and ran the top's grid, placement,
tree and global route again with two changes, in a separate build folder:

* the grid draws each 48 um TopMetal2 trunk as three bars of 12.5, 13 and
  12.5 um with 5 um between them (the recommended TopMetal2 space beside a
  wide line), joined by the straps of their net, and puts a tap pin on
  each bar, so that the sign-off's feed points 8, 24 and 40 um into each
  trunk each land on a bar
* placement gave each of the 256 wafer-map outputs a port buffer

Placement came out as T8's (-0.178 ns, TNS -2.0 ns) with 45,176 cells
(312 output buffers against T8's 56), and the floorplan check passed. The
global route ended with GRT-0116 and 9 overflowed tracks (Metal4 7, Metal2
1, Metal5 1), all vertical, along the north edge at x 2,275 to 2,362 um,
where the 256 buffers stood in a band beside the wafer-map pins with the
nets from their stage flops crossing to them (``5_2_congestion.rpt``
names ``wmap_out`` nets and the buffers' input nets). That is the crowding
that the flow had kept the corridor's ends free of, so the port-buffer
change was taken out again; the buffers need fixed places inside the stage
array, one beside each flop, for the next run.

The grid change is kept. Its supply check passed at the grid stage and at
placement. A scratch computation of the deck's Slt.c.TM2 sizing (shrink by
3 and 12 um, grow by 15 um) on the grid's TopMetal2 shapes flagged the same
6 places as the deck on T8's grid and none on T9's; it is not a project
check, and neither the deck nor the sign-off's static drop has run on the
new grid, whose trunks carry 38 um of metal where T8's carried 48.

T10: two-stage solver multiply, fixed port buffers, raised views
----------------------------------------------------------------

T10 is ``make THREADS=8 top-final`` at commit f0b2588, in the build folder
of T8 (the partition's stages were current and only its views were written
again). It carries four changes against T8: the solver's multiply in two
register stages with eight-phase terms (de94d3e), a port buffer fixed in
the stage array for each wafer-map output (5af6d15), the partition views
with derates and port slews on their checks and the fix stage's hold
margin at partition pins at 0.05 ns (f0b2588), and T9's slotted TopMetal2
trunks. It took 2 hours 20 minutes from synthesis to GDS.

============== ============== ========= =============== ==========================================
stage          slow WNS / TNS slow hold fast setup/hold other
============== ============== ========= =============== ==========================================
placed         -0.036 / -0.2  -0.674    2.565 / -0.286  81%, worst ``u_solver/operand_b[0]``
clock tree     -0.333 / -6.5  0.056     2.547 / -0.015  worst ``u_pass/span_elapsed[24]``
global route   -1.505 / -249  0.128     2.361 / 0.031   overflow 0; worst ``u_part_nw/scan_en``
routed         -1.431 / -52.7 0.066     2.464 / -0.034  extracted; router DRC 0
repaired       -0.356 / -4.1  0.073     2.374 / -0.002  extracted; router DRC 0
fixed, final   -0.260 / -3.9  0.232     2.664 / 0.060   55,156 cells, router DRC 0, 83%
============== ============== ========= =============== ==========================================

The global route had no overflow with the 256 port buffers in the stage
array's empty rows, so T9's congestion at the north edge is gone. The
solver's product register, T8's worst endpoint at -0.553 ns, no longer
appears among the failing endpoints. So the XOR that drove 54 fF to a far
product flop in T8 is gone with the one-cycle multiply.

Every failing endpoint of the final database (flow report, slow corner)
is a bit of ``u_solver/operand_a`` or ``operand_b``:

.. code-block:: text

   Startpoint: u_job/u_update/u_solver/sign_change[1]$_DFFE_PP_
   Endpoint: u_job/u_update/u_solver/operand_b[7]$_DFFE_PP_
   3.846    3.846   clock network delay (propagated)          launch
   ... 10 gates of the shift's priority encoder, 7 fanout buffers, barrel shift, fetch select
   3.453   11.786   clock network delay (propagated)          capture
   0.298   11.833   clock reconvergence pessimism
  -0.260            slack (VIOLATED)

The path runs from ``sign_change`` through the common shift's priority
encoder (2.4 ns), the buffers that spread the shift to nine barrel
shifters (1.5 ns) and the fetch select. The capture clock is again 0.39 ns
earlier than the launch clock in the solver's corner of the spine, so the
second side cause of T8 remains. The RTL change that follows (908829e on
the test branch, then main) registers the shift with ``sign_change``,
which takes the encoder off the path; no layout has it yet.

The repair stage found the stage flop of ``wmap_out[192]`` driving both its
port buffer and ``scan_out[15]`` at the south edge (0.64 pF, 4 ns slew,
-0.36 ns at the port), since the flop ends scan chain 15 and its net had
been kept dont_touch. The fix stage released the net and buffered it, with
131 other drivers over their capacitance limit, and put 41 delay cells
before hold endpoints. No path at a partition pin needed the 0.05 ns block
hold margin.

T10's whole sign-off run (``signoff run signoff/prf_top.toml --record -j 8``,
74 minutes) ends with SIGNOFF FAIL, 26 checks passed:

.. code-block:: text

   FAIL  antenna      1 nets break an antenna rule: u_job/u_table.macro_dout[27] on Metal2
                      at u_job/table_data[27]$_DFF_P_/D (ratio 282.89, at most 200.00)
   FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst
                      u_job/u_template.u_macro.u_macro/A_DIN[15] 0.6451 ns (at most 0.5952)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.2598 ns, sign_change[1] to operand_b[7];
                      44 of 14575 endpoints miss, by 3.776 ns in all
   FAIL  levels       prf_part: build/signoff/prf_part/report.json says PASS, but changed since:
                      rtl/prf_solver.sv
   PASS  drc          3 of 3 items passed, 2528 s

====================== ========================= ===========================
check                  T8                        T10
====================== ========================= ===========================
setup, slow            -0.553 ns, 105 endpoints  -0.260 ns, 44 endpoints
hold, fast             +0.060 ns                 +0.060 ns
port buffers           255 outputs without       pass
DRC (Slt.c.TM2)        6 markers                 clean
antenna                pass                      1 net (ratio 283)
slew                   pass                      2 template inputs over
static drop, worst     0.42% (5.04 mV)           0.51% (6.09 mV), limit 1.1%
virus power            237.5 mW                  238.5 mW
gate-level runs        failed (random starts)    16 of 16
placed cells           56,172                    55,156
====================== ========================= ===========================

* The slotted trunks cleared the slit rule and raised the worst static
  drop from 0.42% to 0.51%, with 38 um of trunk metal in place of 48.
* The antenna is on a table read-data net, which the flow keeps free of
  buffers. The flow's own check after the fix stage lists the same pin
  (``5_5_fix_antennas.rpt``). Its log shows the two rounds of diode repair
  that the stage allows: 11 nets, 12 diodes, a second route that left 1;
  then 1 diode and a third route that left the same net again
  (``GRT-0015 Inserted 1 diodes`` followed by ``ANT-0002 Found 1 net
  violations``). Each route lays a new Metal2 run on that net, so the
  next try is a jumper to a higher layer or a diode with a ratio margin,
  not more rounds alone.
* The two slews are at the template store's write-data pins, where the
  macro's own limit (0.595 ns) is tighter than the cells'. The fix stage
  repairs capacitance only, so nothing repaired them after the second
  route.
* ``levels`` read the partition's report of an earlier commit, written
  before the solver change, although the partition's database is R6's. The
  partition's whole run at de94d3e, on the same database and files, passed
  into another folder. Run again into ``build/signoff/prf_part``
  afterwards, the partition passed (29 checks), and ``signoff run
  signoff/prf_top.toml --only levels`` then passed.

Flat timing on T10 with R6 (``tests/flat_timing``): setup -0.260 ns (TNS
-3.54 ns) at the slow corner in functional mode, hold +0.131 ns slow and
+0.025 ns fast, shift mode met. The fast corner's runs pass, views
included. At the slow corner the views read 0.092 to 0.120 ns more hold
slack than the flat netlist at ``scan_in`` (hold slack there is about
1 ns), above the 0.06 ns tolerance that T8 gave. The crossing and view
fault runs fail as they must. Scan shift passes on all 20 chains (18,922
scan flops), the floorplan check passes, and the flat-netlist BIST of all
18 macros passes.

Trial fix stage on T10's repaired database
------------------------------------------

In a scratch folder, ``flow/eco_fix.tcl`` ran again on T10's
``5_4_eco.odb`` with two additions:

* a slew repair that puts an ``sg13g2_buf_4`` beside each input over its
  slew limit, as the capacitance repair does beside drivers
* up to three rounds of diode repair, with ratio margins of 0, 20 and 40

The slew repair buffered ``A_DIN[15]`` and ``A_DIN[14]`` of the template
store (and the inputs of four capacitance buffers inserted just before,
whose nets had no parasitics yet, which the committed version leaves
out). After extraction, the flow's timing of the result reports no input
over its slew limit and the same setup (-0.26 ns). The diode rounds did
not help: each inserted one diode on ``u_job/u_table.macro_dout[27]`` and
the next route left the same ratio (282.89), so that change was dropped.
The slew repair is in the fix stage now; no whole run has judged it.

The solver's clock on T10
-------------------------

In T8 and T10 the failing solver paths show the capture clock about
0.39 ns ahead of the launch clock. We traced ``clk_core`` in T10's tree
stage and final databases. The register tree runs from the port through a
long-wire buffer and 11 delay buffers, which the builder adds so that the
registers meet the partitions' own insertion delay from their views, then
through the H-tree's 15 or 16 stages of ``sg13g2_buf_16`` to the leaf buffers.
At the slow corner the partitions' clock pins arrive at 1.38 to 1.47 ns
and the registers at 3.59 ns on average in the final database (1.92 to
2.09 and 3.94 ns at the tree stage).

Most of the 0.39 ns is the 5% derate on that latency. On the worst path
(final database, flow timing) the two clocks are nominally 0.029 ns apart,
and the report's figures are the late launch and the early capture:

.. code-block:: text

   3.126 ^ clkbuf_3_3_2_clk_core_regs/X          launch, last shared buffer
   3.846 ^ u_solver/sign_change[1]$_DFFE_PP_/CLK
   3.453   clock network delay (propagated)     capture, operand_b[7]
   0.298   clock reconvergence pessimism

The reconvergence credit returns the derate on the 2.98 ns that both
clocks share, so the path loses 0.095 ns to the tree. The flow's timing of
the final database has 31 failing operand endpoints (sign-off counts 44),
of three kinds by where their clocks part:

========================================== ========= ============ ==============
where the clocks part                      endpoints shared (ns)  loss (ns)
========================================== ========= ============ ==============
level 3 (``clkbuf_3_3_2``)                 24        2.98         0.091 to 0.096
level 1 (``clkbuf_1_0_4``)                 6         2.40         0.188 to 0.204
level 3, capture on a branch buffer        1         2.98         0.219
========================================== ========= ============ ==============

The tree's root (``clkbuf_0_clk_core_regs``, x 1,911 um, y 1,423 um)
stands inside the solver, which spans about x 1,700 to 2,350 um and
y 950 to 1,400 um. Level 1 runs 760 um south in five buffers, and the
solver is clocked back from there. The ``sign_change`` flops (x 2,250 to
2,340 um) take the east level-2 branch, while six of the failing
``operand_b`` bits take the west one. The level-6 nets that feed the
``sign_change`` leaf buffers are 330 to 390 um long. That is 0.11 to
0.14 ns of wire in the tree stage's estimate and 0.03 to 0.04 ns once
routed, so
the tree stage sees more skew than the final database:

======================= ====================== =====================
registers (slow corner) tree stage (ns)        final (ns)
======================= ====================== =====================
``sign_change``         3.962 to 4.023         3.661 to 3.665
``operand_a``           3.743 to 3.951         3.504 to 3.665
``operand_b``           3.821 to 3.949         3.581 to 3.664
all of the solver       3.728 to 4.025         3.482 to 3.675
all ``clk_core``, mean  3.936                  3.592
======================= ====================== =====================

The one tree fault among these is the early tap. Where a level-6 buffer
drives leaf buffers, the builder also hung a few registers on it directly,
on 27 nets in T10's tree stage, 11 of them in the ungated tree. Such a
register skips the leaf stage. ``operand_a[20]`` hangs on ``clknet_6_26_0`` with four leaf buffers and the
template's write-enable flop, and arrives at 3.743 ns in the tree stage
against 3.95 ns for its neighbours on ``clkbuf_leaf_330`` (3.504 against
3.665 ns when routed).

The tree stage now gives each group of registers on such a net its own
``sg13g2_buf_16`` at their centre, in the ungated tree only. In T10 that
is 11 groups with ``operand_a[20]``, ``quotient_negative``,
``pass_word[54]``, ``template_data[59]``, 11 ``table_data`` bits, the
template's write-enable flop and ``wmap_out[127]``. A
first version also treated the result buffers' gated trees (27 groups).
Their early taps are bits of shift chains, and fast hold after the stage
went from -0.015 to -0.016 ns, so the gated trees are left as built.

We ran ``flow/top_cts.tcl`` on a copy of T10's ``4_place.odb`` at three
threads, unchanged and with the leaf buffers. The unchanged run repeats
T10's own stage report (setup -0.333 ns, TNS -6.516 against -6.533 ns,
771 hold buffers against 770). The clock loss is late launch minus early
capture minus the reconvergence credit, over the 49 paths from
``sign_change`` to the operand registers.

============================================= =============== ===============
tree stage on T10's placement (slow corner)   committed flow  leaf buffers
============================================= =============== ===============
solver registers, clock arrival               3.728 to 4.025  3.803 to 4.025
``operand_a``, clock arrival                  3.743 to 3.951  3.882 to 3.951
``operand_a[20]``, clock arrival              3.743           3.901
clock loss to ``operand_a[20]``               0.287           0.136
clock loss, worst and mean of the 49 paths    0.287, 0.143    0.271, 0.142
worst slack, ``sign_change`` to operands      -0.076          -0.021
all ``clk_core`` registers, mean              3.936           3.936
setup WNS / TNS                               -0.333 / -6.516 -0.333 / -6.387
hold WNS, slow / fast                         0.056 / -0.015  0.056 / -0.015
hold buffers                                  771             768
============================================= =============== ===============

The change matches the early-tapped registers to their neighbours. The
other 30 failing paths keep their loss of 0.09 to 0.2 ns. It is the
derate on the tree below the point where their clocks part, and at the
tree stage also the long level-6 nets in front of the ``sign_change``
flops. Three tree-only trials on the
same placement (no repair) did not help them and were dropped:

* A buffer in front of each module's registers on paths within 0.2 ns at
  placement, to give them one subtree. The builder hangs such a buffer on
  the macro tree with the partitions, so the solver's group parted from
  the other registers at the port (mean latency 5.05 ns, loss up to
  0.50 ns).
* ``-distance_between_buffers 200``: loss 0.290 ns worst, 0.157 ns mean.
* Each last-level branch buffer moved to the centre of its leaf buffers:
  0.280 ns worst, 0.163 ns mean.

The stages after the tree did not run on the change, so its effect on the
routed and extracted timing and on sign-off is not measured. The solver's
registered shift takes the priority encoder and its 2.4 ns off these paths
in the next run.

Antenna jumpers in the fix stage
--------------------------------

T10's one antenna failure lies on the net from a read-data buffer of the
result table to its capture flop. The fix stage puts a buffer at each of
the 64 table and 64 template ``A_DOUT`` pins, since every one of them drives
more than its limit, and routes the new nets again. The flop of bit 27
stands 360 um below its buffer, and the incremental global route gave the
whole vertical run to Metal2. The router laid 320 um of Metal2 from the
flop's ``D`` pin (gate area 0.2262 um2) up to a Via2 at y = 2635 um, where
a minimum-width wire is allowed about 226 um.

The diode rounds did place diodes beside the flop, five on this net by the
end of T10, but the router joined each of them on Metal3. At Metal2 the
gate sees no diffusion, which the check's own lines show, since Metal2 is
held to 200 while Metal3 is allowed 201,540:

.. code-block:: text

   Layer: Metal2
     Cumulative area ratio:  282.89
     Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Layer: Metal3
     Cumulative area ratio:  287.87
     Required ratio: 201540.00 (Cumulative area)

More rounds or a ratio margin only add diodes that are joined the same way.
OpenROAD's own jumpers (``repair_antennas -jumper_only``) are made on global
routes and are skipped once any net of the block has wires, so they cannot
act in the fix stage.

The flop is far from its pin because nothing holds it there. In T10's
placement the 64 ``table_data`` flops stand 384 um from their ``A_DOUT`` pins
on average (575 um at most), and the template's 139 um (671 um at most).
Each flop drives four to nine loads in the pass controller, candidate
update and ranking, and the placer pulls it toward them. ``top_place.tcl``
keeps the read-data nets free of buffers but does not place their flops.

Fix
~~~

After its diode rounds the fix stage now reads its own antenna report. For
every net still listed, each guide on the failing layer that spans three
gcells or more is moved two layers up (Metal2 to Metal4, Metal3 to Metal5),
its two end gcells stay on the failing and the middle layer, the net's wires
are removed, and the router routes it again before the check runs once
more. A violation on Metal4 or Metal5 has no layer two up at the top and is
reported as left. The flops keep their places.

Trial on T10's repaired database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a scratch folder, ``extract.tcl`` and the changed ``eco_fix.tcl`` ran on
a copy of T10's ``5_4_eco.odb`` with the Makefile's settings for the stage
and R6's views, at three threads. The stage made T10's insertions and the
two slew buffers of the committed slew repair. After the two diode rounds
the check listed the same net at the same ratio, and the jumper took it:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   eco: jumper on u_job/u_table.macro_dout\[27\], 1 runs of Metal2 moved to Metal4
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The new route leaves the flop on Metal2 for 3.4 um, climbs to Metal4 within
12 um of it and runs 350 um there to the buffer. ``check_antennas`` on the
written database finds no net over, and gives the flop's pin a Metal2 ratio
of 3.24. Its Metal4 ratio of 320 is allowed 229,812, because the diodes and
the buffer's output are joined below Metal4. ``finish.tcl`` then extracted
the result and wrote its report. For the path into the flop, T10's final
database was extracted again, since its SPEF files are not kept.

============================================ ================ ================
check                                        T10              trial
============================================ ================ ================
nets over, flow check after the fix stage    1 (282.89)       0
Metal2 ratio at ``table_data[27]`` ``D``     282.89           3.24
router DRC after the last route              0                0
slow setup WNS / TNS                         -0.260 / -3.863  -0.260 / -3.813
slow hold                                    0.232            0.232
fast setup / hold                            2.664 / 0.060    2.664 / 0.060
``table_data[27]`` setup slack, slow         1.585            1.666
load of its buffer                           84 fF            44 fF
inputs over their slew limit, slow           2                0
============================================ ================ ================

The slew row comes from the slew repair committed before this change, not
from the jumper. Neither the sign-off command, nor the stricter antenna
deck, nor the DRC deck and LVS ran on the trial's layout, and no whole run
has the change yet. The capture flops still stand far from the table's
pins, so the next placement may give other read-data nets long runs.

T11: the closure changes, stopped in the repair stage
-----------------------------------------------------

T11 is ``make top-final`` at a20aa51 on the views of R7. It carries every
change made for T10's misses: the registered common shift, the tree
stage's early-tap buffers and clock-cell spreading, the wider TopMetal2
straps, the fix stage's jumper and slew repair, and core registers whose
idle-only commands leave ``load_last`` out of their acceptance.

The last of these came from a trial of the same flow on R6's views, whose
tree stage read -1.51 ns on ``grad_valid`` to ``u_job/job_cycles[30]``,
against -0.42 ns on T10's tree. The core registers had been changed to hold
a request that meets the last load beat for a second cycle (the interface
rules, BIST against the last beat), and synthesis then put ``grad_valid``
at the head of a chain of 15 gates before the command decode. Commands
other than ABORT are accepted only in IDLE, and the last beat comes only in
LOAD, so their acceptance now leaves ``load_last`` out (an assertion holds
them equal to the full decision). On T11 no ``grad_valid`` path is left
among the failing endpoints.

============ ============== ========= =============== ==========================================
stage        slow WNS / TNS slow hold fast setup/hold other
============ ============== ========= =============== ==========================================
placement    -0.493 / -8.9  -0.679    2.565 / -0.287  T10: -0.036 / -0.2
clock tree   -0.490 / -14.8 0.112     2.596 / -0.002  T10: -0.333 / -6.5; 14 early-tap groups, 18 clock cells moved
global route -1.778 / -232  0.142     2.407 / 0.030   overflow 0
route        -1.184 / -79.2 0.027     2.494 / -0.027  extracted, before the repair; router DRC 0
============ ============== ========= =============== ==========================================

The solver's paths had moved, not gone. At the tree stage the worst were
``u_solver/operand_b[16]`` from ``u_results/solve_pointer``, whose select
crosses the result buffers through ten wire buffers (2.1 ns), and
``u_solver/new_x`` and ``new_y`` from ``result_index``, where the limit
select (1.2 ns) runs ahead of the clamp compare, the adder and the
saturation. On the routed wires ``new_y[9]`` read -1.18 ns:

.. code-block:: text

   3.952 v u_solver/result_index[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   5.189 ^ u_solver/_16598_/Y (sg13g2_nor3_2)          limit select
   7.449 ^ u_solver/_16669_/X (sg13g2_and2_2)          clamp compare
  11.343 v u_solver/_17099_/Y (sg13g2_nand3_1)         adder
  12.291 ^ u_solver/new_y[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -1.184   slack (VIOLATED)

T10's repair had won back 1.17 ns from the same point, so T11 might have
ended near T10. It was stopped instead, because T12 (below), with both
selects taken off these paths, read -0.254 ns at its tree stage.

T12: both selects off the solver's paths
----------------------------------------

T12 is ``make top-final`` at d91f82f, T11's flow with two RTL changes in the
solver's neighbourhood, neither of which changes a cycle:

* The result buffers give each of the 11 solve words its own copy of the
  solve pointer (``word_pointer``), so no select net crosses the buffers.
* The solver registers its step limits and thresholds one cycle after
  ``result_index``. The index changes only at a divide's end or at the
  start, and every divide takes many cycles, so the registered limits are
  always those of the current index when a quotient arrives.

An assertion holds each change equal to the single select
(``pointer_copies``, ``limits_follow_index``). Each was seen to fail in the
bench on a broken copy: one pointer copy left behind, and limits that
followed the wrong index.

============ ============== ========= =============== ==========================================
stage        slow WNS / TNS slow hold fast setup/hold other
============ ============== ========= =============== ==========================================
placement    +0.017 / 0.0   -0.693    2.565 / -0.292  T11: -0.493 / -8.9
clock tree   -0.254 / -2.7  0.110     2.551 / 0.002   T11: -0.490 / -14.8; 9 early-tap groups, 21 clock cells moved
global route -1.367 / -192  0.150     2.323 / 0.030   overflow 0
route        -0.34 / -7.8   0.030     2.453 / -0.024  extracted, before the repair; functional worst (``partial_high``)
repair       -0.162 / -0.3  0.048     2.401 / 0.015   extracted, before the fix stage (``wmap_out[128]``)
final        -0.027 / -0.1  0.165     2.690 / 0.057   router DRC 0, antennas 0, 53,294 cells, 83%
============ ============== ========= =============== ==========================================

After the repair the worst path was ``wmap_out[128]``, whose stage flop
also drives the next flop of its scan chain far away (0.584 pF, a slew of
3.67 ns at Q). The fix stage buffers such a flop output, which took that
path off the list. The rest are eight solver endpoints within 30 ps. The
fix stage's antenna rounds ended with one jumper from the global router
and no net over the ratio, and the slew repair left no input over its
limit.

The tree stage moved 21 clock cells out of the pin-edge zones. On the final
database 6 of 1,684 clock cells lie within 30 um of a pin edge, all at the
partitions' (T10: 17 of 1,677, 12 of them at the spine macros). Repair and
legalization after the tree put them back.

A whole sign-off run on T12 reads -0.029 ns at the slow corner, on
``grad_valid`` to ``cresp_rdata[0]`` (14 endpoints, 0.236 ns in all): the
response register of the core takes its enable from the request decision,
which still sees ``load_last``. Its antenna and electrical checks pass.

T12b: a second repair round, dropped
------------------------------------

T12b ran ``flow/eco.tcl`` once more on T12's fixed database, as the
partition's second round does, with a setup margin of 0.05 ns. Its repair
ended at +0.053 ns in its own estimate, but the detailed route that
follows it moved the wires of the register-file writes:

.. code-block:: text

   T12   final  setup WNS -0.027 ns, TNS -0.134 ns, hold +0.165 / +0.057 ns
   T12b  final  setup WNS -0.148 ns, TNS -7.303 ns, hold +0.167 / +0.062 ns
   step_thr[0]$_DFFE_PN0P_/D      -0.15 (VIOLATED)
   cresp_rdata[14]$_DFFE_PP_/D    -0.14 (VIOLATED)

Every endpoint that T12b misses takes its enable from the core registers'
request decision, which ``grad_valid`` reaches through ``load_last``. The
round was taken out of the flow again, and T12 is the top's best routed
database. Taking ``load_last`` off the response and parameter register
enables, as it was taken off the command strobes for T11, is the change
that these paths call for.

Virus hot spots, T10 against T12
--------------------------------

T10's virus map put the top's worst drop at the east edge of the spine,
where the current of the middle trunks runs out along the TopMetal2 straps.
T12 has straps of 20.16 um in place of 15.12 um (40% of the die for each
rail), the clock cells moved off the pin edges in the tree stage, and
partitions fed by TopMetal1 stripes at twice the density. From the
sign-off IR output of each run (``runs/ir_prf_top.txt`` is T12's):

============================= ============ ============
                              T10 (mV)     T12 (mV)
============================= ============ ============
VDD worst                     6.089        5.343
VSS worst                     5.776        5.192
VDD mean                      4.408        3.867
solver, VDD                   5.951        5.321
core clock tree, VDD          5.908        5.202
AHB clock tree, VSS           5.776        4.943
wafer-map stages, VDD         3.660        3.266
partition pin buffers, VDD    5.870        4.976
clock cells at pin edges      17 of 1,677  6 of 1,684
============================= ============ ============

The worst VDD pin stays at the spine's east edge (2,390.4, 1,307.9 um), and
the worst VSS pin moves from an AHB clock buffer to a filler west of the
middle trunk. Both levels together drop at most 0.45% + 0.04% of 1.2 V
against the 1.6% that the virus power allows, with the top within its
1.1% share and the partition within its 0.5%. Global route kept zero
overflow and the channels stayed at 40 um.
