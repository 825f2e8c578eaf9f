Release run
===========

The release run is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release``
from a clean clone of the repository with an empty build folder linked
under ``/var/cache``: the partition's flow and sign-off beside the top's
flow, the top's sign-off after the partition's report, and the project's own
checks beside the top's sign-off. ``SIGNOFF_FLAGS=--release`` makes both
levels' sign-off runs the release runs (``signoff run --release``), where
nothing may be open, so the levels are not judged twice.

Segments
--------

The run did not go through in one piece. Each restart kept the build folder
and pulled the commit that fixed what had stopped it; ``make`` then redid
only the stages whose inputs had changed.

======= ======== ========= ================================================
commit  started  ended     what happened
======= ======== ========= ================================================
0ac4f6b 19:59:03 22:08:09  the partition's fix stage stopped on an output
                           port within the hold margin (R9); the top's
                           synthesis was done
dc591fe 22:38:04 23:13     R9 finished; its sign-off failed slack (setup
                           -0.022 ns, hold -0.012 ns at the feed inputs);
                           the top (T15) was stopped in its global route
298747a 23:17:18 02:45     from the partition's fix stage: R10, then the
                           top on R10's views (T16); the session ended in
                           T16's repair stage
bb78340 03:03:52 05:24     from T16's repair stage: the partition's
                           sign-off again, T16's repair, fix and final
                           stages and its release sign-off (SIGNOFF PASS);
                           the own checks on T16 beside it
b8dc2e7 06:22:49 09:39     in a copy of the build folder: the diode stage
                           on T16's fix stage, the final stage (T17), the
                           partition's and T17's release sign-off and the
                           own checks, the stricter antenna check among
                           them
======= ======== ========= ================================================

The first segment took 2 h 09 min of wall time (``/usr/bin/time``: 607% of
a CPU on average, 4.8 GB at most). The commits after 298747a change only
records, the README and the IR tables' run names, none of them an input of
a flow stage or of a check.

Why the partition did not repeat R8
-----------------------------------

R9's synthesis, placement and tree repeat R8's to the picosecond in their
reports, and its global route does not (-1.548 ns against -1.570 ns), with
the same RTL, scripts and thread count.

The stages were repeated on 2026-12-23 at bb78340, in a folder of their own
under ``/var/cache`` at ``THREADS=8``, beside the release run's top stages
(8 threads), and each database was compared with R9's by its MD5 sum:

=================================== ===================== =====================
stage                               repeat A (from R9's   repeat B (from
                                    power grid)           synthesis)
=================================== ===================== =====================
synthesis, floorplan, power grid    R9's files            same sums as R9
placement (``4_place.odb``)         same sum as R9        differs
clock tree (``5_1_cts.odb``)        same sum as R9        differs; report the
                                                          same to the ps
global route (``5_2_grt.odb``)      same sum as R9:       differs: -1.570 ns,
                                    -1.548 ns, TNS        TNS -281.049 ns, as
                                    -278.221 ns           R7 and R8
=================================== ===================== =====================

In repeat B the placement log matches R9's line for line up to
``optimize_mirroring``, the last step of the stage, which mirrored 24,728
cells where R9 mirrored 24,729 (HPWL 0.1 um apart). The one cell changes no
figure of the placement or tree reports, and the global route's repair then
ends 22 ps and 2.8 ns of TNS apart. So the detailed placer's mirroring does
not repeat at a pinned thread count in the installed OpenROAD (26Q2), while
every other stage repeats from the same input, under load or not. The
OpenROAD pull request "dpl: make optimize_mirroring deterministic" addresses
this command. The flow keeps the step, whose results sign-off has judged;
a run can therefore land on either of at least two partitions, R8's and
R9's, and the margins below are meant to hold on both.

The two misses that followed in R9 are fixed at the stage where they arose,
the fix stage, for any route: endpoints within 0.03 ns of setup are sized
on the routed wires, and paths from input ports take 0.12 ns of hold
margin, since sign-off's port reference register (one corner a session)
differs from the flow's (both corners loaded). See ``prf_part_route.rst``,
R9 and R10.

Repeating a stage
-----------------

We repeated the stages after the global route from R10's and T17's own
input databases, at ``THREADS=8`` and ``nice -n 15`` beside other runs, and
compared each output database with the release run's by its MD5 sum. The
stamps of R10 and T17 hash the same at 30c07fc, so the scripts were those
that made them. A SPEF file carries the date in its header, so SPEF files
were compared without their ``*DATE`` line.

The partition's first repair stage was run twice with a scratch copy of
``flow/eco.tcl`` that writes the database after each step. The two copies
agree through the setup repair, the hold repair and the legalization, and
part at ``optimize_mirroring``:

.. code-block:: text

   repeat A: [INFO DPL-0020] Mirrored 25741 instances
             [INFO DPL-0022] HPWL after           2158848.0 u
   repeat B: [INFO DPL-0020] Mirrored 25743 instances
             [INFO DPL-0022] HPWL after           2158847.3 u

R10 mirrored 25,743, and repeat B, which went on to the end, wrote R10's
database to the bit. So the global route, antenna repair, detailed route
and fill of that stage repeat, and the mirroring alone does not. The same
step also ends the placement and tree stages of both levels, where it gave
the non-repeat of R8 and R9.

Every ``optimize_mirroring`` is now replaced by ``mirror_cells``
(``flow/mirroring.tcl``). It visits the placed core cells in name order,
leaves fixed, firm, locked and block instances alone, and mirrors a cell
about its Y axis only when the horizontal spans of its nets shrink. Passes
repeat until one mirrors nothing, which took four or five passes and 25 to
35 s at the partition's 68,000 cells. At T17's placement it took 138 to 149
s, in walks along the unbuffered clock nets, until a net was skipped
wherever its ends lie with other cells and the cell's pins stay between
them: 19 s, with the same databases as before on the repair's input
(``ec1d2f31``) and on T17's placement (``fb55a932``). The figures on R10's
input:

==================================== ====================== ======================
                                     ``optimize_mirroring`` ``mirror_cells``
==================================== ====================== ======================
placement HPWL (legalized 2,055,616) 2,016,268 um (R10)     2,015,471 um
placement setup, slow corner         -0.096 ns, TNS         -0.091 ns, TNS
                                     -2.184 ns              -2.105 ns
placement hold, slow corner          -0.304 ns              -0.297 ns
repair stage HPWL (2,203,167 before) 2,158,847 um (R10)     2,158,188 um
repeats from the same input          no (placement: R8      yes (placement, and
                                     and R9; repair: A      the repair's
                                     and B above)           legalized database)
==================================== ====================== ======================

HPWL is the detailed placer's own figure (DPL-0021 of a later
``optimize_mirroring`` on the result). The new step was not yet run
through the later stages, so its effect on the routed slack is not known.

The global route stage legalizes every cell again after its repairs, and
``detailed_placement`` sets each cell back to its row's orientation. R10's
``5_2_grt.odb`` and ``5_3_route.odb`` hold no mirrored cell (34,067 in MX,
34,055 in R0), nor does T17's ``5_2_grt.odb``. The mirroring of the
placement and tree stages therefore lasts only until then, and the first
repair stage mirrors about 25,000 cells anew.

The results by stage:

================================== ================== ======= ================================
stage                              input              runs    result
================================== ================== ======= ================================
partition placement, new step      R10 ``3_pdn``      2       same sum in both (``acbbc0cb``)
partition ``5_3_route``            R10 ``5_2_grt``    1       R10's sum (``f75befc8``)
partition ``5_4_eco``, stock step  R10 ``5_3_route``  2       A differs at the mirroring, B
                                                              gives R10's sum (``cc77609f``)
new step on the repair's database  B's legalized      2       same sum in both (``ec1d2f31``)
                                   database
extraction in ``5_4_eco``          R10 ``5_3_route``  1       R10's SPEF files
extraction in ``5_6_fix``          R10 ``5_5_eco``    1       R10's SPEF files
top ``5_5_fix``                    T17 ``5_4_eco``    1       T17's sum (``1dedcc74``)
top extraction in ``5_5_fix``      T17 ``5_4_eco``    1       T17's SPEF files
partition ``5_6_fix``              R10 ``5_5_eco``    1       R10's sum (``c6a0ab3a``)
top ``5_6_diodes``                 T17 ``5_5_fix``    1       T17's sum (``f51b65e2``)
================================== ================== ======= ================================

Every stage that was repeated gives the release run's database, apart from
the stock mirroring. Not repeated here: the second repair stage
``5_5_eco``, which runs the same script as ``5_4_eco`` with a wider margin,
the top's route and first repair, the tree stages, and every stage with
``mirror_cells`` after the placement.

Spread of the final slack
-------------------------

A rerun of 30c07fc from an empty build folder, with the lock in place,
ended with exit status 2 after 4 h 14 min: the partition failed its
sign-off on one slew (0.6256 ns at ``u_bank_store.g_bank[0].u_sram.u_macro/A_DIN[16]``
against the bank's 0.5952 ns), the top's sign-off failed only its level
check, and flat timing and the stricter antenna check failed among the own
checks. Its slack and that of the recorded runs:

========= ============ ============ =============================================
run       setup, slow  hold, fast   fix stage
========= ============ ============ =============================================
R8        +0.053 ns    +0.004 ns    one pass, 0.06 ns hold margin
R9        -0.022 ns    -0.012 ns    one pass, 0.06 ns hold margin
R10       +0.028 ns    +0.046 ns    one pass, setup sizing to 0.03 ns, 0.12 ns
                                    at input ports
rerun     +0.042 ns    +0.059 ns    as R10
T16       +0.057 ns    +0.060 ns    one pass, 0.05 ns at partition pins
T17       +0.056 ns    +0.060 ns    as T16, then the diode stage
rerun top +0.071 ns    +0.057 ns    as T17
========= ============ ============ =============================================

With the fix stage of R10 the partition's final slack moved by 0.014 ns in
setup and 0.013 ns in hold between two runs, and the top's by 0.015 ns and
0.003 ns. The margins of that stage cover this spread (0.03 ns of setup
sizing, 0.06 ns of hold, 0.12 ns at input ports and 0.05 ns at partition
pins), but the stage judged its work before its own routing, so a pin that
the routing pushed over a limit reached sign-off unseen, as the rerun's
slew did.

The fix stage now works in rounds (``flow/eco_rounds.tcl``). Each round
extracts the routed result in a session of its own, with the rules, via
resistances and capacitance scaling that sign-off uses, and judges it in
both modes at the slow and fast corners with sign-off's limits
(``flow/check_limits.tcl``): slew, capacitance, fanout, setup and hold.
The first round repairs to the margins above, and slews within 0.06 ns and
capacitances within 0.0064 pF of their limits, a tenth of the banks'
limits. A later round repairs only what is over a limit, and the stage
fails after three. The final stage judges its database the same way with
no margin and stops the build on any row, so a run reaches sign-off only
with slack of at least zero as the flow measures it, which is sign-off's
measure. On R10's input the first round left nothing over (51 rows before
it, worst slew 0.479 ns after it against R10's 0.5875 ns), and sign-off's
timing groups passed on the result with setup +0.028 ns and hold
+0.0455 ns. The final stage's check failed on R10's ``5_4_eco`` (62 rows)
and T17's ``5_4_eco`` (105 rows).

Partition ``prf_part`` (R10)
----------------------------

``signoff run signoff/prf_part.toml --release``: ``SIGNOFF PASS prf_part:
29 passed; not applicable: lock, frozen, rebuilt, levels, faults``.

================================ ==========================================
figure                           R10
================================ ==========================================
setup, slow corner, functional   +0.027859 ns
setup, fast corner               +2.848 ns
hold, fast corner                +0.045528 ns (shift mode +0.045513 ns)
hold, slow corner                +0.146414 ns
placed cells, area               68,449 cells, 62.1% of the core
router DRC, DRC deck, LVS        0, clean, clean
virus power (typical)            43.83 mW
static IR drop, worst            0.0355% (0.426 mV)
coverage, mutants                100% / 100%, 100% / 100%
bench                            load 1,024, pass 1,546, wafer-map 2 cycles
================================ ==========================================

Top ``prf_top`` (T16)
---------------------

T16 is signed off; the committed flow then added the diode stage at the
partitions' inputs (Antennas at the partitions' inputs, below), whose run
T17 continues a copy of this build folder (Top ``prf_top`` (T17)).

``signoff run signoff/prf_top.toml --release``: ``SIGNOFF PASS prf_top: 30
passed; not applicable: lock, frozen, rebuilt, faults`` (04:43 to 05:24,
after the final stage at 04:43).

================================ ==========================================
figure                           T16
================================ ==========================================
setup, slow corner, functional   +0.0567 ns (``new_x[0]``)
setup, typical / fast corner     +1.908 ns / +2.735 ns
hold, fast corner                +0.060077 ns (shift mode the same)
hold, slow corner                +0.156 ns
router DRC, antennas, DRC deck,  0, 0 nets, clean, clean
LVS
slew, capacitance, fanout        0 pins over
placed cells, utilization        52,863, 82.9%
virus power (typical)            239.8 mW
static IR drop, worst            VDD 0.450% (5.39 mV), VSS 0.430% (5.16 mV)
coverage, mutants                99.2% / 98.1%, 100% / 95%
bench                            load 1,024, pass 1,546, wafer-map 2 cycles
================================ ==========================================

The partition's sign-off ran once more in this segment, since the top's
waits for it, and repeated R10's verdict and figures (SIGNOFF PASS, 29
passed, 03:04 to 03:24). The stage reports, the repair's estimate and the
fix stage's work are in ``prf_top_route.rst``, T16. In short: placement
-0.006 ns, tree -0.157 ns, global route -0.911 ns with no overflow, route
-0.874 ns before the repair (worst functional register -0.26 ns against
T14's -0.39 ns), repair -0.374 ns at ``wmap_out[192]`` (a stage flop that
also drives its chain's scan output across the die), and final +0.057 ns
after the fix stage had buffered that driver.


Top ``prf_top`` (T17)
---------------------

T17 is T16's fix-stage database through the diode stage and the final
stage, made by the release command at b8dc2e7 in a copy of the build
folder (the partition's views were written again from R10's database and
came out byte for byte the same, so no earlier top stage ran again).
``signoff run signoff/prf_top.toml --release``: ``SIGNOFF PASS prf_top: 30
passed; not applicable: lock, frozen, rebuilt, faults`` (06:45 to 07:35);
the partition's sign-off beside it repeated R10's PASS.

================================ ==========================================
figure                           T17
================================ ==========================================
setup, slow corner, functional   +0.056326 ns (``new_x[0]``)
setup, typical / fast corner     +1.908 ns / +2.735 ns
hold, fast corner                +0.059998 ns (shift mode the same)
hold, slow corner                +0.156 ns
router DRC, antennas, DRC deck,  0, 0 nets, clean, clean
LVS
slew, capacitance, fanout        0 pins over
placed cells, utilization        53,211, 82.9%
virus power (typical)            239.8 mW
static IR drop, worst            VDD 0.450% (5.40 mV), VSS 0.430% (5.16 mV)
coverage, mutants                99.2% / 98.1%, 100% / 95%
bench                            load 1,024, pass 1,546, wafer-map 2 cycles
================================ ==========================================

The diode stage's work is in ``prf_top_route.rst``, T17.

Own checks
----------

``make own-checks`` runs beside the top's sign-off (``signoff-own``). On
T16 (segment at bb78340) every check passed: four-state (106 control
signals at 655 clock edges), latency (17 cycles at NMAC 3), the floorplan
checks of both levels and their fault runs, the constraint fault run, scan
shift (partition 4 chains, top 20 chains, 19,029 scan flops) and its fault
run, flat timing in both modes and corners (functional setup +0.034 ns
slow, hold +0.045 ns fast, views at most 0.020 ns optimistic) with its two
fault runs, and the gate-level runs: BIST of all 18 macros in parallel, and
the power virus at 1.307 times the workload's standard-cell power (234.6
against 179.5 mW), BIST at 0.301 of the virus, with its fault run. The
make process that ran them was stopped by mistake after its last check had
printed its verdict, so its exit status file was not written.

On T17 (segment at b8dc2e7) every check passes: four-state, latency,
floorplans, constraint fault, scan, flat timing (setup +0.034 ns, hold
+0.045 ns, views at most 0.021 ns optimistic), the BIST run (433 s), the
power run (virus 1.307 times the workload, 234.6 against 179.5 mW; BIST
0.301 of the virus; 420 s of simulation and 510 s of power analysis) and
the fault runs. The new stricter antenna check failed on its first run:
the kit's deck takes a relative report path from the layout's folder, so it
wrote no report, and the check failed on the missing file after 53
minutes, which made ``make -k own-checks`` end with status 2 in the release
command. With absolute paths (53f4753) the check ran again on T17's GDS
(55 minutes at four threads) and passed; ``make own-checks`` at 53f4753
then found every check up to date and ended with status 0.

Hand-off
--------

``make ir-maps`` and ``make handoff`` ran in the copy after T17's
sign-off (07:52 to 08:12, with the top's IR run name T17, as
``scripts/ir_maps.mk`` now sets it): ``build/handoff/prf_part`` from R10
and ``build/handoff/prf_top`` from T17, each with its LEF, Liberty views of
three corners, resolved SDC of both modes, timing reports, SPEF, GDS,
netlist, IR maps and virus activity. The IR tables in ``runs/`` are the
ones it copied.

Antennas at the partitions' inputs
----------------------------------

Sign-off's antenna check notes that it does not check the partitions'
inputs, for want of gate areas in the partition's abstract, and the flow's
own antenna repair at the top cannot see them either. The kit's antenna
deck was run on T16's GDS (partitions merged) with two changes: no gate
counts as protected by a driver's diffusion, and a diode counts only where
it is joined at the layer being judged, so that a gate whose driver only a
higher metal reaches is judged unprotected while the lower layers are made.
The run took 50 minutes and 4.7 GB at four threads. It flagged nine gates
over the ratio of 200 on Metal3 to TopMetal2 (cumulative):

================================ ====================== =========
gate                             net                    ratio
================================ ====================== =========
``u_part_sw/hold30302``          ``feed_data[27]``      348.9
``u_part_nw/input23847``         ``mbist_start``        235.2
``u_part_nw/input23790``         ``feed_data[19]``      228.6
``u_part_nw/input23795``         ``feed_data[23]``      216.8
``u_part_nw/input23777``         ``feed_addr[7]``       204.1
``hold28560`` (top)              ``wmap_in[90]``        203.4
a gate inside an SRAM of         (inside the macro)     202.1
``u_part_sw``
``hold28595`` (top)              ``wmap_in[60]``        201.0
``hold28558`` (top)              ``wmap_in[25]``        200.8
================================ ====================== =========

The five partition gates are input buffers and a delay cell behind
partition input pins. The flow now puts an ``sg13g2_antennanp`` in front of
every signal input pin of each partition on the top's side
(``flow/eco_diodes.tcl``, stage ``5_6_diodes``, after the fix stage); the
three top delay cells on ``wmap_in`` stand within a few percent of the
limit and have no diode yet.

On T17's GDS, with the diode stage, the check passes:

.. code-block:: text

   klayout: 3329 s at 4 threads
   Ant.b_Metal4 203.4 (limit 200, within tolerance) at polygon: (2276.78,99.085;...)
   Ant.b_Metal3 202.1 (limit 200, within tolerance) at polygon: (1183.435,1239.045;...)
   Ant.b_Metal4 201.0 (limit 200, within tolerance) at polygon: (2261.42,106.645;...)
   Ant.b_Metal5 200.8 (limit 200, within tolerance) at polygon: (2239.82,101.05;...)
   PASS antenna: 8 gate shapes over their limit, none over 1.1 times it

The five partition input gates are gone from the report. What is left are
the three delay cells on ``wmap_in`` at the top and the gate inside an SRAM
of ``u_part_sw``, at 200.8 to 203.4, within the tolerance.

Antenna stage with gates near the limit (T17a)
----------------------------------------------

After the release, the abstracts got antenna values, the SRAMs' LEFs are
read with their pins' own metal folded into the gate area, and the diode
stage also places a diode at every gate within 10% of the limit
(``tests/antenna/README.rst`` has the causes). T17a is the diode stage of
c624f76 run alone on a copy of T17's ``5_5_fix.odb`` at four threads. The
partition in it is still R10 with the kit's SRAM LEF, and the master of the
partition is the plain abstract of T17.

.. code-block:: text

   eco: 348 diodes at partition inputs
   eco: 35 diodes at gates within 10% of the limit
   eco: 382 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The stricter check was run on the merged GDS of each, cut to the window
from (2000, 0) to (2404, 400) um at the south end of the spine, where the
three ``wmap_in`` delay cells are. The cut of T17 gives the same ratios as
T17's whole report, so no net of the three is cut short:

=============================== =========================== ==============
layout                          gate shapes over 200        worst
=============================== =========================== ==============
T17, window                     6 (3 delay cells)           203.4
T17a, window                    0                           none
T17, whole top                  8 (4 gates)                 203.4
T17a, whole top (2,869 s)       2 (the SRAM gate of R10)    202.1
=============================== =========================== ==============

On the whole top only the gate inside the SRAM of ``u_part_sw`` is left,
which the partition's flow now sees. Not run on T17a: the final stage, timing with the 35 diodes, sign-off, and
the partition with the folded SRAM LEF, whose gate behind bank 1's
``A_ADDR[5]`` (202.1) stays in R10 until the partition is routed again.
The clean release run must show the stricter check with no gate over 200 on
the whole top GDS and both levels' sign-off passing.
