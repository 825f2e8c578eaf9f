Release run
===========

The release run is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release``
from a clean clone of the repository with an empty build folder linked
under ``/var/cache``: the partition's flow and sign-off beside the top's
flow, the top's sign-off after the partition's report, and the project's own
checks beside the top's sign-off. ``SIGNOFF_FLAGS=--release`` makes both
levels' sign-off runs the release runs (``signoff run --release``), where
nothing may be open, so the levels are not judged twice.

Release 1.0.1 (R12 and T19)
---------------------------

Release 1.0.1 is the run of commit 76288b8: one uninterrupted run from a
clean clone of the repository with no local change and no untracked file,
its build folder linked to a new, empty folder under ``/var/cache``, and
the locked limits where sign-off looks for them, so that its lock check is
judged. One script ran ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release``
under ``/usr/bin/time -v``, then ``make ir-maps`` and ``make handoff`` on the
same build folder. It started at 01:28:22 on 2026-12-24.

At the time of this record the partition has passed its release sign-off
and the top's flow is running (T19, from the partition's views).

Partition ``prf_part`` (R12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/prf_part.toml --release`` (report at 02:54:04):
``SIGNOFF PASS prf_part: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, the lock check among the 30.

================================ ==========================================
figure                           R12
================================ ==========================================
setup, slow corner, functional   +0.013407 ns (``feed_data_q[11]`` to
                                 ``u_transform/rotate_uy[11]``)
hold, fast corner                +0.053014 ns (shift mode +0.053011 ns),
                                 ``u_result_stream.queue[121]`` to the scan
                                 input of ``u_mac_array/sums[23]``
slew, worst                      slow 0.4663 ns at
                                 ``u_bank_store.g_bank[0].u_sram.u_macro/A_DIN[16]``
                                 (limit 0.5952 ns); fast 0.165 ns (limit
                                 0.38 ns); 0 pins over
capacitance, worst               57.06 fF slow, 46.1 fF fast (limit 64) at
                                 a bank's ``A_DOUT[25]``; 0 pins over
fanout, worst                    8 (limit 8) at a leaf clock buffer; 0 over
placed cells, area               68,627 cells, 62.2% of the core
router DRC, antennas, DRC deck,  0, 0 nets, clean (590 rules), clean
LVS                              (154,914 instances, 68,691 nets, 148 ports)
virus power (typical)            43.80 mW
static IR drop, worst            VDD 0.047% (0.562 mV), VSS 0.029%
                                 (0.345 mV), share 0.5%
clock                            insertion 1.976 ns (slow), skew 0.400 ns,
                                 port skew 0.237 ns (limit 0.5 ns)
coverage, mutants                100% / 100%, 100% / 100%
bench                            load 1,024, pass 1,546, wafer-map 2 cycles
================================ ==========================================

Every figure above is R11's. The partition's stages ran from 01:28:22 to
its final database at 02:43:27 (1 h 15 min): placement 01:33:54, tree
01:38:23, global route 01:43:31, route 01:56:53, fix stage 02:42:40. The fix
stage's first round judged the second repair's database over a limit in 63
rows, as in R11, repaired and routed them in 473 s, and its second round
found none; the final stage's check found none either. The views followed
at 02:46:12.

Release run of 8cf1636 (R11 and T18)
------------------------------------

This run was to be release 1.0.1: one uninterrupted run at commit 8cf1636,
from a clean clone of the repository with no local change and no untracked
file, its build folder linked to a new, empty folder under ``/var/cache``,
and the locked limits where sign-off looks for them, so that its lock check
is judged. The command was ``make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--release`` under ``/usr/bin/time -v``, then ``make ir-maps``
and ``make handoff`` on the same build folder. It started at 19:33:42 on
2026-12-23 and stopped at 22:45:32 (3 h 11 min 50 s, 609% of a CPU on
average, 5.8 GB at most) with exit status 2: the top's diode stage stopped
on ``ODB-0373``, an attempt to connect a diode to a net that the flow keeps
free of buffers. ``make ir-maps`` and ``make handoff`` then stopped on the
same stage (exit status 2 each). So 8cf1636 is not released; the
partition passed its release sign-off, and the top had not reached its own.

=========== =================================================================
time        what happened
=========== =================================================================
19:33:42    start; both syntheses
20:58:42    partition final database (R11), after one round of the fix stage
21:02:12    partition views; the top's floorplan begins
21:10:14    top placement (T18)
21:11:32    partition release sign-off: SIGNOFF PASS, 30 checks
21:12:44    top tree; global route 21:22:41
21:54:45    top route; first repair 22:29:11
22:43:52    top fix stage, one round
22:45:32    top diode stage stopped (``ODB-0373`` on
            ``u_job/u_table.macro_dout[54]``); make ended with status 2
=========== =================================================================

The cause: the diode stage puts a diode beside every gate whose ratio
OpenROAD reads within 10% of the limit with no diffusion joined. In T18 the
capture registers of two table read-data bits, ``u_job/table_data[54]``
and ``[58]``, read 183.7 and 183.0 on Metal2, and their nets are the spine
macros' read-data nets, which the top's placement marks ``dont_touch`` so
that no repair buffers them. ODB refuses any connection to such a net. The
diode is no buffer, so the stage now lifts the flag for the connection and
sets it again after it (``flow/eco_diodes.tcl``, ``connect_diode``, commit
8a33054), as the antenna repair already did (``repair_antennas_everywhere``).
T17a had met no gate near the limit on such a net.

Partition ``prf_part`` (R11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/prf_part.toml --release``: ``SIGNOFF PASS prf_part:
30 passed; not applicable: frozen, rebuilt, levels, faults`` (the lock
check now passes among the 30).

================================ ==========================================
figure                           R11
================================ ==========================================
setup, slow corner, functional   +0.013407 ns
setup, typical / fast corner     +2.838 ns / +3.236 ns
hold, fast corner                +0.053014 ns (shift mode +0.053011 ns)
hold, slow corner                +0.184 ns
slew, worst (slow corner)        0.4663 ns at ``u_bank_store.g_bank[0].u_sram.u_macro/A_DIN[16]``
                                 (limit 0.5952 ns); 0 pins over
capacitance, fanout, worst       57.06 fF (limit 64) at a bank's ``A_DOUT[25]``;
                                 fanout 8 (limit 8); 0 pins over
placed cells, area               68,627 cells, 62.2% of the core
router DRC, antennas, DRC deck,  0, 0 nets, clean, clean
LVS
virus power (typical)            43.80 mW
static IR drop, worst            VDD 0.047% (0.562 mV), VSS 0.029% (0.345 mV)
coverage, mutants                100% / 100%, 100% / 100%
bench                            load 1,024, pass 1,546, wafer-map 2 cycles
================================ ==========================================

Stage by stage (slow corner, the stage reports): placement -0.101 ns
(TNS -2.135 ns), tree -0.339 ns, global route -1.462 ns (TNS -295.5 ns),
first repair's input -0.687 ns, second repair's input -0.051 ns. The fix
stage's first round judged the second repair's database over a limit in
63 rows (56 hold misses at the feed input registers, worst -0.017 ns; 6
capacitances on bank data outputs, worst 66.5 against 64 fF; one setup
miss of -0.024 ns), repaired and routed them in 634 s, and its second
round found no row over; the final stage's check found none either. The
partition's flow took 1 h 25 min to its final database (20:58:42), its
views 4 min and its sign-off 9 min (report at 21:11:32).

Setup is 0.015 ns below R10's +0.028 ns and hold 0.007 ns above R10's
+0.046 ns. R11's placement reads -0.101 ns where R10's read -0.096 ns,
with the scan chains now walked out and back towards their ports and the
flow's own mirroring step; the fix stage's setup sizing works to 0.03 ns
on its estimate, and the routing after it takes back part of that. With
the judged rounds, no run reaches sign-off with a negative slack that the
flow's own extraction sees (Spread of the final slack, below).

Top ``prf_top`` (T18, and T18c after the stop)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T18 is the top of this run on R11's views. Its stages (slow corner, the
stage reports): placement +0.126 ns, tree -0.374 ns, global route -1.722 ns
(TNS -221.0 ns; the worst functional register -0.91 ns at
``u_job/u_update/u_trig/cos[13]``, the rest ``scan_en`` and ``scan_mode``
paths that the flow leaves free), route -1.620 ns before the first repair
with ``scan_en`` at ``u_part_nw`` (-0.101 ns with the scan paths left out,
against -1.397 ns and +0.013 ns in the rerun of 1.0), and -0.078 ns (TNS
-0.518 ns) in the fix stage's estimate before its repair. The fix stage's
first round judged 57 rows over a limit (54 capacitances on the table
macro's read-data outputs, up to 86.9 against 64 fF at the fast corner,
and 3 setup misses), repaired and routed them in 825 s, and its second
round found none. The stop came in the next stage.

T18c continues T18 after the stop, and is no release run: a clone of
8a33054 with a copy of this run's build folder, running the same command
(``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release``, then ``make
ir-maps`` and ``make handoff``). Only the stages after T18's fix stage
differ from T18, since every earlier stage's inputs hash the same; the
partition's views were written again, as their rule follows file dates,
and came out byte for byte the same. It started at 23:07:11.

T18c's diode stage put 348 diodes at the partitions' inputs and 33 beside
gates within 10% of the limit, two of them on the kept table read-data
nets, and routed 380 nets again (23:19:02). Its final stage found no row
over a limit in either mode at either corner and no clock cell in a pin
edge band, with +0.038 ns of setup and +0.056 ns of hold in its own
estimate. ``signoff run signoff/prf_top.toml --release``: ``SIGNOFF PASS
prf_top: 31 passed; not applicable: frozen, rebuilt, faults`` (report at
23:43:33; the lock and level checks among the 31), and the partition's
sign-off in the same command repeated R11's PASS.

================================ ==========================================
figure                           T18c
================================ ==========================================
setup, slow corner, functional   +0.051229 ns (``acc_op[1]`` to ``acc[87]``
                                 in the solver)
setup, typical / fast corner     +1.922 ns / +2.789 ns
hold, fast corner                +0.056377 ns (shift mode +0.056364 ns)
hold, slow corner                +0.168 ns
slew, worst                      0.5257 ns at the template macro's
                                 ``A_BIST_DIN[34]`` (limit 0.5952 ns); 0
                                 pins over
capacitance, fanout, worst       56.77 fF (limit 64) at the table macro's
                                 ``A_DOUT[5]``; fanout 8 (limit 8); 0 over
placed cells, utilization        53,051, 82.9%
router DRC, antennas, DRC deck,  0, 0 nets, clean, clean
LVS
virus power (typical)            239.1 mW
static IR drop, worst            VDD 0.455% (5.46 mV), VSS 0.421% (5.05 mV)
clock                            insertion 3.52 / 2.24 / 1.54 ns (clk_core),
                                 skew 0.375 ns, port skew 0.207 ns
coverage, mutants                99.2% / 98.1%, 100% / 95%
bench                            load 1,024, pass 1,546, wafer-map 2 cycles
================================ ==========================================

Setup is 0.005 ns below T17's +0.056 ns and hold 0.004 ns below its
+0.060 ns; both lie within the spread of the recorded runs (Spread of the
final slack, below).


Own checks
~~~~~~~~~~

``make own-checks`` ran in T18c's command beside the top's sign-off, on
R11 and T18c, and ended with status 0. T18c's command as a whole ended
with status 0 at 00:51:15 after 1 h 44 min (``prf_part``, ``prf_top`` and
``own-checks`` each with exit status 0):

============================== ===============================================
check                          result
============================== ===============================================
four-state                     PASS, 106 control signals known at 655 clock
                               edges
latency                        PASS, 17 cycles at NMAC 3 (limit 18)
floorplans, both levels        PASS; their fault runs fail as they must
constraint fault run           fails as it must
scan shift                     PASS: partition 4 chains (752, 751, 751, 751),
                               top 20 chains (1,184 or 1,182 flops on
                               ``clk_core``, 28 or 27 on ``clk_ahb``), all
                               19,029 scan flops; its fault run fails
flat timing                    PASS in both modes at both corners: setup
                               +0.021 ns slow, hold +0.053 ns fast; the views
                               at most 0.012 ns optimistic in setup
                               (``u_part_ne/feed_data[1]``, slow) and 0.005 ns
                               in hold (``u_part_se/res_data[36]``, fast),
                               against a tolerance of 0.03 ns; its two fault
                               runs fail as they must
BIST, flat netlist             PASS: 18 macros in parallel in 4 BIST runs
                               (411 s); its fault run fails
virus and BIST power, flat     PASS: virus 1.307 times the workload's
netlist                        standard-cell power (233.9 against 178.9 mW),
                               BIST 0.300 of the virus (342 s of simulation,
                               302 s of power analysis); its fault run fails
stricter antennas              PASS: 4 gate shapes over 200, none over 220
                               (1,641 s at four threads): two gates, listed
                               in the README's open items
============================== ===============================================

The top's final stage and the partition's found no clock cell in a pin
edge band. The scan chains' last flops lie 54 to 889 um from their scan
outputs on ``clk_core`` at the top (T17: 2,193 to 3,233 um) and 73 to
816 um in the partition, and 1,947 to 2,230 um on the four ``clk_ahb``
chains, whose flops stand in the middle of the spine.


Hand-off
~~~~~~~~

``make ir-maps`` and ``make handoff`` followed T18c's command in its copy,
each with exit status 0: ``build/handoff/prf_part`` from R11 and
``build/handoff/prf_top`` from T18c, each with its LEF, Liberty views of
three corners, resolved SDC of both modes, timing reports, SPEF, GDS,
netlist, IR maps and virus activity. The partition's LEF carries
ANTENNAGATEAREA on 88 and ANTENNADIFFAREA on 59 of its 148 pins, the top's
on 399 and 468 of its 714. The IR maps and tables that ``make ir-maps``
drew there (VDD 0.047% and VSS 0.029% at the partition, VDD 0.455% and VSS
0.421% at the top) are not committed, since T18c is no release. The
hand-off of release 1.0 (R10 and T17) stays the one that the integration
notes describe until release 1.0.1 is made.

Repeats of R11's stages
~~~~~~~~~~~~~~~~~~~~~~~

Beside the release run, a second clone of 8cf1636 with a build folder of
its own under ``/var/cache`` took R11's power-grid database (and the
synthesis and floorplan before it) and ran the partition's stages again at
``THREADS=8`` under ``nice``, and each database was compared with R11's by
its MD5 sum:

================================== ======== ============================================
stage                              repeats  result
================================== ======== ============================================
placement ``4_place``              yes      ``dd1c9c12`` in both
tree ``5_1_cts``                   yes      ``a1c3f774`` in both
global route ``5_2_grt``           no       ``ca281ecc`` against ``e0f543f8``: 819 bytes
                                            differ at one spot of the same size, the
                                            log and report agree but for run times,
                                            and the DEF and every net's route guides
                                            written from the two are the same
route ``5_3_route``                yes      ``7a4db986`` in both, from either global
                                            route database
first repair ``5_4_eco``           yes      ``286635b5`` in both (``mirror_cells``:
                                            25,193 cells in 5 passes in both)
second repair ``5_5_eco``          yes      ``737ad1a3`` in both
fix stage ``5_6_fix``, one round   yes      ``846e23f2`` in both
final stage ``6_final``            yes      ``846e23f2`` in both, the fix stage's
                                            database, judged and passed
abstract and Liberty views         yes      ``prf_part.lef`` ``c29a507f``, slow
                                            ``f8f63879``, typical ``822c71f8``, fast
                                            ``73657fc1`` in both
================================== ======== ============================================

So the partition repeats from its power grid to its views at eight
threads. The one database that differs, the global route's, differs in
data that neither the DEF nor the route guides carry (the bytes trade the
values 165 and 175 at 819 places, as two orders of equal entries would),
and the route stage writes the same database from either. What the data
is was not found; it is listed, not removed.

The same clone then took T18's power-grid database (with R11's views,
which it had written byte for byte the same) through the top's stages:

================================== ======== ============================================
stage                              repeats  result
================================== ======== ============================================
top placement ``4_place``          yes      ``4f8c6246`` in both
top tree ``5_1_cts``               yes      ``381affd8`` in both
top global route ``5_2_grt``       no       ``fe618ab4`` against ``0507519e``: 4 bytes
                                            differ, the report is the same
top route ``5_3_route``            yes      ``6f1dbb7f`` in both, from either global
                                            route database
top first repair ``5_4_eco``       yes      ``ee7709b4`` in both
top fix stage ``5_5_fix``          yes      ``41766066`` in both (one round)
================================== ======== ============================================

Every stage of both levels that was repeated, from the power grid to the
fix stage, writes the release run's database, apart from the global route
stage's few bytes; the top's diode and final stages were not repeated at
8a33054. A whole run at 8a33054 from an empty build folder should
therefore give R11 and T18 again up to the top's fix stage, and T18c's
databases after it, though only such a run shows that.

Release 1.0 (R10 and T17)
-------------------------

Segments
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Partition ``prf_part`` (R10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~

``make ir-maps`` and ``make handoff`` ran in the copy after T17's
sign-off (07:52 to 08:12, with the top's IR run name T17, as
``scripts/ir_maps.mk`` now sets it): ``build/handoff/prf_part`` from R10
and ``build/handoff/prf_top`` from T17, each with its LEF, Liberty views of
three corners, resolved SDC of both modes, timing reports, SPEF, GDS,
netlist, IR maps and virus activity. The IR tables in ``runs/`` are the
ones it copied.

Antennas at the partitions' inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
R11       +0.013 ns    +0.053 ns    in judged rounds (one round), then the final
                                    stage's check
T18c      +0.051 ns    +0.056 ns    in judged rounds (one round), the diode stage,
                                    then the final stage's check
========= ============ ============ =============================================

Over R10, the rerun and R11 the partition's setup spread over 0.029 ns
(+0.013 to +0.042 ns) and its hold over 0.013 ns (+0.046 to +0.059 ns);
over T16, T17, the rerun top and T18c the top's setup spread over 0.020 ns
and its hold over 0.004 ns. R11 and T18c are the first runs with the
judged rounds, and both passed sign-off with the final stage's check
clean. R11's setup (+0.013 ns) is the lowest of the partition runs since
R10: its placement and scan order differ from R10's (the chains walked
out and back, and the flow's own mirroring), and the fix stage's setup
sizing works to 0.03 ns on its estimate before its routing. No margin in
the flow keeps setup above 1.0's +0.028 ns; what the rounds keep is a
slack of at least zero as sign-off measures it: the partition's final
stage read +0.013 ns and +0.053 ns on R11, as its sign-off did, and the
top's read +0.038 ns and +0.056 ns on T18c, where sign-off read +0.051 ns
and +0.056 ns.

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
