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
298747a 23:17:18 running   from the partition's fix stage: R10, then the
                           top on R10's views (T16)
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

T16 is running; its stages so far, slow corner:

============ ================= ================= =================
stage        T16 WNS / TNS     T14 WNS / TNS     T16 hold
             (ns)              (ns)              slow / fast
============ ================= ================= =================
placement    -0.006 / -0.006   -0.003 / -0.003   -0.670 / -0.284
clock tree   -0.157 / -0.256   -0.190 / -0.245   0.133 / 0.014
global route -0.828 / -69.8                      0.085 / -0.051
(before its
repair)
global route -0.911 / -90.7    -1.293 / -164.5   0.173 / 0.029
route        -0.874 / -8.1     -1.398 / -29.5    0.068 / -0.011
(extracted,
before the
repair)
============ ================= ================= =================

Worst endpoints: at the tree ``u_part_nw/scan_en`` (left free by the flow),
then ``new_x`` and ``new_y`` at -0.03 ns; after global route the scan
enables of the AHB slave's registers (``SCE``, shift-mode paths that the
flow's constraints leave free); at the route, before the repair,
``u_part_nw/scan_en`` (-0.87 ns), then the solver's ``new_x`` and ``new_y``
(-0.26 ns) and the divider's remainder (-0.24 ns). The worst functional
register at the route is -0.26 ns against -0.39 ns in T14 and -0.34 ns in
T12. Global-route overflow was 0. The route took 81 minutes (00:06 to
01:27), with a second detailed route after 20 antenna repairs, and left 6
router violations, which the repair stage's own route takes over.

The repair stage (``flow/eco.tcl`` on the route's extracted wires) removed 6
buffers, inserted 5, sized 16 cells up and swapped pins on 6, then removed
one buffer in its second round; no chained rebuffer cells were left to
remove. Its own estimate then read +0.051 ns at the worst functional
register (``new_x[0]``; T14's estimate was +0.060 ns), with only
``u_part_nw/scan_en`` (-0.023 ns, left free by the flow) below zero, and 12
hold buffers took the fast corner from -0.011 to +0.030 ns. T14 lost
0.27 ns on the shift copies in the detailed route that follows this
estimate; the RTL of 0ac4f6b has removed that path. The stage's detailed
route, the fix stage (with the new sizing of endpoints within 0.03 ns),
the final stage and the top's release sign-off were still to run when the
session ended.
