Runs
====

Each run that decided something is listed here, failed and stopped ones
too. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps of
uncertainty, from the stage report that the flow writes
(``build/NAME/4_place.rpt``), with ideal clocks before the clock tree.
Hold at placement is left to the repair after the tree. Overflow is from a
global route of the placed database with the layer adjustments of the
routing stage (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), and DRC is
the detailed router's count. Runs use eight threads, and the partition's
placement came out the same at four.

Partition ``prf_part``
----------------------

=== ======= ========= ======== ======== =========== ======== ==== ======= ================
run commit  stage     WNS (ns) TNS (ns) hold (ns)   overflow DRC  cells   area (um2), util
=== ======= ========= ======== ======== =========== ======== ==== ======= ================
P1  e92babb placement -1.859   -1817.4  -0.128      not run  none 60,658  not recorded
P2  c93d680 placement -1.181   -764.4   -0.109      not run  none 63,386  1,099,364, 56%
P3  c93d680 repair    -0.421   -69.8    not run     not run  none not run stopped
P4  c93d680 placement -0.109   -1.5     -0.451      not run  none 65,443  1,114,108, 58%
P5  a057f43 placement -0.105   -4.6     -0.389      0        none 65,757  1,112,915, 58%
R1  a057f43 extracted -0.227   -1.7     -0.015 fast 0        0    67,554  61.6%
P6  69f520e placement -0.105   -1.4     -0.389      0        none 65,764  1,112,883, 58%
R2  b4c2f6b extracted -0.428   -5.8     0.010 fast  0        0    67,520  1,171,807, 62%
P7  7cee2d4 placement -0.096   -2.2     -0.304      0        none 66,253  1,116,816, 59%
R3  7cee2d4 extracted -0.085   -0.3     0.022 fast  0        0    68,300  1,178,688, 62%
R4  7cee2d4 extracted +0.026   0.0      0.027 fast  0        0    68,332  1,179,187, 62%
R5  ecd731c extracted +0.027   0.0      0.060 fast  0        0    68,393  1,180,168, 62%
R6  eaf1a69 extracted +0.016   0.0      0.054 fast  0        0    68,442  1,180,674, 62%
R7  b4d3e61 extracted +0.053   0.0      0.056 fast  0        0    68,432  1,181,024, 62%
R8  c625a59 extracted +0.053   0.0      0.056 fast  0        0    68,428  62%
R9  0ac4f6b extracted -0.022   -0.022   0.046 fast  0        0    68,394  62%
R10 298747a extracted +0.028   0.0      0.046 fast  0        0    68,449  62%
R11 8cf1636 extracted +0.013   0.0      0.053 fast  0        0    68,627  62%
R12 76288b8 extracted +0.013   0.0      0.053 fast  0        0    68,627  62%
R13 90002a8 extracted +0.013   0.0      0.053 fast  0        0    68,627  62%
R14 6d753d2 extracted +0.013   0.0      0.053 fast  0        0    68,627  62%
R15 5cd3299 extracted +0.013   0.0      0.053 fast  0        0    68,627  62%
=== ======= ========= ======== ======== =========== ======== ==== ======= ================

P2 to P4 ran the flow scripts with the changes that their records name, on
the RTL of c93d680. P5 and P6 are the committed flow, P6 with the
functional constraints that hold ``scan_en`` low in sign-off and give it
none of the cycle in the flow. R1 routed the placement of P5 and ran the
whole sign-off on it, and R2 routed P6 with the committed flow (``make
part-final``) but had no sign-off run yet. P7 is the placement of the
synthesis without FSM recoding. R3 is P7 routed and repaired once on its
extracted wires, and R4 is R3 repaired and routed a second time. R5 is R4
with its last hold and capacitance misses fixed on the routed wires, which
is the partition that T7 was routed with. R6 is the committed flow run whole by ``make
THREADS=8 part-final`` from an empty build folder, with no stage installed by hand; it is the
partition that T8 and T10 use. R7 is ``make part-final`` with the denser TopMetal1 grid and
the clock cells moved off the banks' pin edges; it is the partition of T11 and the one that
the sign-off judged last. R8 is the partition of ``make -j2 signoff`` at c625a59 from an
empty build folder, R7 repeated to the picosecond, with SIGNOFF PASS; its cell count is the
sign-off's placed count. R9 is the partition of the release run at 0ac4f6b (dc591fe from
its fix stage), whose global route did not repeat R8's and whose sign-off failed slack (-0.022 ns
setup, -0.012 ns hold at the input ports); R10 is R9 continued at 298747a from its fix stage,
with SIGNOFF PASS under the release bars. R11 is the partition of the
release run of 8cf1636 from an empty build folder, the first with the
flow's own mirroring, the scan chains ending at their ports and the fix
stage in judged rounds, with SIGNOFF PASS under the release bars (30 checks,
the lock check among them). R12 is the partition of the release run of 76288b8, every
database of it R11's but the global route and route stages', with SIGNOFF PASS (30
checks). R13 is the partition of the release run of 90002a8, release 1.0.1, with
SIGNOFF PASS under the release bars (30 checks). R14 is the partition of the run of
6d753d2, whose netlist and databases are R13's by MD5, with SIGNOFF PASS under the release
bars (30 checks). R15 is the partition of the release run of 5cd3299, release 1.0.2,
every database of it from the first repair on R14's by MD5, with SIGNOFF PASS under the
release bars (30 checks). Hold of R1 and R2 is the fast
corner's. The records are in
``prf_part_place.rst`` and ``prf_part_route.rst``.

Top ``prf_top``
---------------

==== ======= ============ ======== ======== ========= ======== ==== ========= ================
run  commit  stage        WNS (ns) TNS (ns) hold (ns) overflow DRC  cells     area (um2), util
==== ======= ============ ======== ======== ========= ======== ==== ========= ================
T1   e92babb placement    -3.040   -4124.4  -0.317    not run  none 35,025    not recorded
T2   2790408 legalization -1.306   -56.3    not run   not run  none not run   failed
T3   2790408 repair       -1.375   -62.8    not run   not run  none not run   stopped
T4   2790408 placement    -0.713   -5.5     -0.659    not run  none 45,457    8,791,169, 81%
T5   69f520e placement    -0.203   -1.4     -0.660    stopped  none 45,194    8,788,202, 81%
T6   509c44c placement    -0.248   -0.7     -0.690    0        none 44,688    8,785,746, 81%
T6   509c44c clock tree   -0.361   -15.5    0.017     0        none
T7   8311dd8 repair       -1.021   not kept 0.002     0        0    not kept
T8   eaf1a69 placement    -0.178   -2.0     -0.668    not run  none 44,912    8,787,400, 81%
T8   eaf1a69 final        -0.553   -10.6    0.060     0        0    56,172    83%
T9   9e895e1 global route -0.513   -36.5    0.104     9        none 45,176    8,789,382, 81%
T10  f0b2588 placement    -0.036   -0.2     -0.674    0        none not kept   8,787,647, 81%
T10  f0b2588 final        -0.260   -3.9     0.060     0        0    55,156    83%
T11  a20aa51 placement    -0.493   -8.9     -0.679    0        none 43,044    8,781,736, 81%
T11  a20aa51 repair       -1.184   -79.2    -0.027    0        0    stopped
T12  d91f82f placement    +0.017   0.0      -0.693    0        none not kept   not recorded
T12  d91f82f final        -0.027   -0.1     0.057     0        0    53,294    83%
T13  116cb5e placement    +0.018   0.0      -0.674    0        none not kept   not recorded
T13  116cb5e repair       -0.39    not kept not kept  0        0    stopped
T14  c625a59 placement    -0.003   -0.003   -0.682    0        none not kept   29,667 synthesized
T14  c625a59 final        -0.211   -1.6     0.060     0        0    not kept   83%
T15  0ac4f6b placement    +0.139   0.0      -0.672    not run  none not kept   29,717 synthesized
T15  0ac4f6b global route -0.911   -100.3   0.032     not run  none stopped
T16  298747a placement    -0.006   -0.006   -0.670    0        none not kept   29,717 synthesized
T16  298747a route        -0.874   -8.1     0.068     0        6    not kept   before the repair
T16  298747a final        +0.057   0.0      0.060     0        0    52,863    83%
T17  b0a8790 final        +0.056   0.0      0.060     0        0    53,211    83%
T18  8cf1636 placement    +0.126   0.0      -0.673    not run  none not kept   29,711 synthesized
T18  8cf1636 global route -1.722   -221.0   0.130     0        none not kept   ``scan_en`` paths
T18  8cf1636 route        -1.620   -10.4    0.041     0        0    not kept   -0.101 without scan
T18  8cf1636 fix          -0.078   -0.5     0.112     0        0    not kept   stopped after it
T18c 8a33054 final        +0.051   0.0      0.056     0        0    53,051    83%
T19  76288b8 route        -1.620   -10.4    0.041     0        0    not kept   as T18's
T19c 5dff411 final        +0.051   0.0      0.056     0        0    53,051    83%
T20  90002a8 final        +0.051   0.0      0.056     0        0    53,051    83%
T21  6d753d2 placement    +0.013   0.0      -0.656    not run  none not kept   29,665 synthesized
T21  6d753d2 final        +0.092   0.0      0.061     0        0    53,169    83%
T21c b490453 final        +0.092   0.0      0.061     0        0    53,176    83%
T22  5cd3299 final        +0.092   0.0      0.061     0        0    53,176    83%
==== ======= ============ ======== ======== ========= ======== ==== ========= ================

T1 synthesized the top RTL of e92babb and used the views of the P1
partition, with top flow scripts that were not committed yet. T2 to T4 ran
the scripts that their records in ``prf_top_place.rst`` name, on the RTL of
2790408 and the views of P6, and T5 is the committed flow. The top's cell counts are of
standard cells and the six blocks and macros. The global route of T5 ended
with 9,708 overflowed tracks after 47 minutes; ``prf_top_route.rst`` has the
cause and the changes that T6 carries. T6 is the committed flow with the
views of the routed partition R4, and its clock-tree hold is the fast
corner's. T7 is the committed flow of 8311dd8, whose build was lost before
its fix stage ended, and T8 is the committed flow of eaf1a69 run whole from
an empty build folder with the views of R6; its final row is the sign-off's
cell count and the flow's extracted slack, with hold at the fast corner.
T9 ran T8's synthesis and floorplan with the slotted grid trunks and port
buffers on the wafer-map outputs, stopped by 9 overflowed tracks at the
north edge; its slack is the clock tree's, whose hold is at the slow corner.
T10 is the committed flow of f0b2588 with the two-stage solver multiply, the
wafer-map port buffers fixed in the stage arrays and the raised partition
views; its overflow is the global route stage's, and its final row is as
T8's. T11 is the committed flow of a20aa51 on the views of R7, with the
tree-stage changes, the wider TopMetal2 straps and the registered common
shift; it was stopped in its repair stage once T12's tree stage had read
-0.254 ns against its -0.490 ns. Its repair row is the routed database's
extracted slack before the repair, with WNS at the worst functional
register (the report's -1.654 ns is ``scan_en`` at a partition pin, which
the flow leaves free) and hold at the fast corner.
T12 is the committed flow of d91f82f, with each solve word's own copy of the
result pointer and the solver's step limits registered after the index; its
final row is as T8's. T13 is ``make top-final`` at 116cb5e, with the RTL
changes that T12's sign-off called for, on the views of R7; it was cut off
in the detailed route after its first repair when its machine was shut
down. Its repair row is the routed database's extracted slack at the worst
functional register before the repair, as T11's.
T14 is the top of ``make -j2 signoff`` at c625a59 from an empty build folder, T13's RTL and flow
on the views of R8; its final row is as T8's, and its sign-off ended with SIGNOFF FAIL (slack open,
record failed against T12's figures). T12 stays the top's best routed database.
T15 is the top of the release run at 0ac4f6b, with the solver's shift taken from all nine sums, on
R9's views; it was stopped in its global route (the row is the report before the stage's repair) once
R9 had failed. T16 is the release run's top at 298747a on R10's views (its repair stage, cut off
by the end of a session, ran again at bb78340 with the same scripts); its final row is as T8's, and
its release sign-off ended with SIGNOFF PASS, 30 checks. T17 is T16's fix-stage database through
the diode stage of b0a8790 and the final stage, run by the release command at b8dc2e7 in a copy of
T16's build folder; its release sign-off ended with SIGNOFF PASS, 30 checks.
T18 is the top of the release run of 8cf1636 on R11's views; the run stopped in its diode stage
(``release.rst``, Release run of 8cf1636). Its route row is the routed database's slack before the
first repair (``scan_en`` at a partition pin, which the flow leaves free; -0.101 ns without the scan
paths), and its fix row the fix stage's estimate before its repair; its hold figures are the slow corner's. T18c is T18 continued by the same
command at 8a33054 in a copy of its build folder, from the diode stage on; its final row is the
sign-off's cell count and slack, with SIGNOFF PASS under the release bars (31 checks).
T19 is the top of the release run of 76288b8 on R12's views, whose stage reports up to the first
repair are T18's byte for byte; the run stopped in its fix stage (``release.rst``, Release run of
76288b8), and its row is as T18's route row. T19c is T19 continued by the same script at 5dff411 in
a copy of its build folder, with SIGNOFF PASS (31 checks). T20 is the top of the release run of
90002a8, release 1.0.1, on R13's views; its final row is the sign-off's cell count and slack, with
SIGNOFF PASS under the release bars (31 checks).
T21 is the top of the run of 6d753d2 (``release.rst``, Run of 6d753d2) on R14's views, with the AHB
end that holds a waiting transfer while both ends re-initialize; its placement row is the stage
report before the tree (the hold column before its repair), and its final row the sign-off's cell
count and slack, with SIGNOFF PASS under the release bars (31 checks). T21c is T21 continued at b490453 in a copy of its
build folder from the diode stage on, with SIGNOFF PASS (31 checks) and every own check passing.
T22 is the top of the release run of 5cd3299, release 1.0.2, on R15's views; its final database is
T21c's by MD5, and its final row the sign-off's cell count and slack, with SIGNOFF PASS under the
release bars (31 checks) and every own check passing.
T17a is the diode stage of c624f76 alone on a copy of T17's fix-stage database, to judge the diodes at
gates near the antenna limit (``release.rst``); it has no row, since its timing was not measured.

Pictures
--------

``prf_part_place.png`` (P6) and ``prf_top_place.png`` (T5) are the placed
levels with the supply nets hidden, as ``make build/prf_part/4_place.png``
and ``make build/prf_top/4_place.png`` draw them. ``prf_part_route.png`` (R13, whose
database R14 and R15 repeat) and ``prf_top_route.png`` (T22) are the final routed databases, drawn the same
way by ``make build/prf_part/6_final.png`` and ``make build/prf_top/6_final.png``,
the top at 5 um a pixel.
