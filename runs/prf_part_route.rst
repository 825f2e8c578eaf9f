Partition routing
=================

R1: first routed partition
--------------------------

R1 took the placed partition of run P5 (commit a057f43) through the clock
tree, global and detailed routing, fill, GDS and extraction with the stage
scripts ``cts.tcl``, ``global_route.tcl``, ``route.tcl`` and ``finish.tcl``,
and then through a whole ``signoff run``. It used the functional SDC of that
commit, in which ``scan_en`` still took half a cycle.

====================== ============== ========= =============== ====================================
stage                  slow WNS / TNS slow hold fast setup/hold other
====================== ============== ========= =============== ====================================
placed (P5)            -0.105 / -4.6  -0.389    2.375 / -0.180  65,757 cells
clock tree             -0.141 / -2.2  0.115     2.343 / 0.023   1,085 clock buffers, 61%
global route           -1.234 / -464  0.182     2.223 / 0.038   overflow 0, Metal2 67%, 56 diodes
detailed route                                                  router DRC 0, 3 antenna diodes added
extracted              -0.227 / -1.7  0.159     2.826 / -0.018  67,554 cells, 61.6%
====================== ============== ========= =============== ====================================

Left to itself, the tree builder put 9 to 13 delay buffers in front of each
bank's clock pins. The banks were then clocked about 0.3 ns after their
capture registers, and the worst bank read kept only 0.013 ns. The clock
tree stage now disconnects the bank clock pins before the tree and feeds
each bank from its own buffer on the branch of the capture registers'
clock gate. The banks arrive at 1.38 to 1.51 ns against about 1.9 ns for
the capture registers, and the bank reads keep 0.87 to 1.91 ns after
routing.

Global route read -1.23 ns, while the same database gave -0.455 ns with
placement estimates and -0.227 ns once extracted, so the global-route
estimate is about 1 ns pessimistic here. A full setup repair at global
route reached -0.715 ns after 20 minutes and then stopped with GRT-0228
inside the incremental route, so that stage repairs only slew,
capacitance and hold.

Sign-off
--------

The whole run took 42 minutes. Lock, design, size, bench, coverage and
mutants passed. Placement, structure, antenna, grid, macros, crossings,
equiv, parasitics, electrical, corners, constrained, exceptions, clocks,
sdc, gatesim, routing, lvs, power, ir and drc passed every item of their
own, and failed only because the pending list still had rows for them,
which have been removed since. Some figures of that run:

* virus power 39.7 mW, and a static drop of 0.042% against the 0.5% share
* DRC clean on every deck that the check runs (density was not checked)
* register arrival spread 0.319 ns, latency 1.958 ns, clock slew 55.6 ps

Three items stay open:

* slack: setup -0.227 ns at the slow corner (28 endpoints, mostly
  ``u_transform/rotate_uy`` from ``feed_data_q``), and hold -0.015 ns at the
  fast corner on 13 ``feed_data`` inputs, whose capture registers are
  clocked about 0.1 ns after the reference register
* rtl: 613 of 2,956 registers and the banks' A_MEN and A_BIST_MEN inputs
  were not proved equal to the RTL, although the final netlist was proved
  equal to the synthesized one. Of the points the check lists, the 22
  registers that differ all belong to the BIST engine, whose state register
  Yosys's FSM pass had re-encoded, and 361 datapath registers were left
  undecided. Synthesis without FSM recoding has not been tried yet.
* record: ``runs/signoff.csv`` has no row yet

Neither the stricter antenna deck nor the density rules were run.

R2: the placement of P6
-----------------------

R2 routed the placement of P6 with the committed flow (``make part-final``
at b4c2f6b), whose constraints hold ``scan_en`` low in sign-off and give it
none of the cycle in the flow. No sign-off run has been made on it yet.

============== ============== ========= =============== ===================================
stage          slow WNS / TNS slow hold fast setup/hold other
============== ============== ========= =============== ===================================
placed (P6)    -0.105 / -1.4  -0.389    2.871 / -0.180  65,764 cells
clock tree     -0.141 / -0.5  0.115     2.720 / 0.023
global route   -1.269 / -278  0.147     2.774 / 0.019   overflow 0, 56 diodes
extracted      -0.428 / -5.8  0.136     2.860 / 0.010   router DRC 0, 67,520 cells, 62%
============== ============== ========= =============== ===================================

Hold now holds at both corners, but setup came out 0.2 ns worse than in
R1, on the transform's rotation (``u_transform/rotate_ux`` and
``rotate_uy``, -0.34 to -0.43 ns), which R1 had also shown as its worst.

R3: synthesis without FSM recoding, and a repair on the extracted wires
-----------------------------------------------------------------------

The worst path of R2 starts at ``feed_data_q[25]``, crosses 1.3 ns of wire
buffers to the transform and 1.05 ns of two ``sg13g2_buf_1`` cells that
drive eight and five loads, then a 16 x 16 multiply and add into
``rotate_ux``. Placement estimates called it -0.141 ns after the tree,
global route -1.269 ns and extraction -0.428 ns, so neither estimate
steers the repair to it. R3 therefore adds a stage (``eco.tcl``) that
extracts the routed database, repairs setup and hold against those
parasitics, with placement estimates only on the nets that the repair
changes, and routes again. It also synthesizes without Yosys's FSM pass
(``-nofsm``), so that the BIST engine keeps the RTL's state encoding for the
proof against the RTL. R3 ran ``make part-final`` on the flow of this
commit (placement P7).

The first versions of the stage kept the routed wires. The repair then
crashed in the global router's callback (signal 11 in
``GlobalRouter::addDirtyNet``) unless the incremental global route was
started, and with it started, every rebuffering, cloning or buffer removal
stopped with RSZ-0074 ("found route to 1 pins, expected 2") on the guides
read from the database. Sizing and pin swaps alone reached +0.035 ns on
R2. The stage now takes the wires and guides off every signal net before
the repair and runs both routes again, which the repair then survives with
all its moves.

============== ============== ============== =============== ===================================
stage          slow WNS / TNS slow hold      fast setup/hold other
============== ============== ============== =============== ===================================
placed (P7)    -0.096 / -2.2  -0.304         2.916 / -0.155  66,253 cells, 59%
clock tree     -0.343 / -4.6  0.109          2.662 / 0.016   3,005 registers, arrival spread 0.446 ns
global route   -1.567 / -285  0.098          2.849 / 0.032   overflow 0
extracted      -0.572 / -7.2  0.087          2.932 / 0.014   router DRC 0
repaired       +0.031         +0.030 (fast)                  133 resized, 113 buffers in, 33 out, 36 hold buffers
routed again   -0.085 / -0.3  0.118          2.905 / 0.022   router DRC 0, antennas 0, 68,300 cells, 62%
============== ============== ============== =============== ===================================

The repaired paths held, but routing the whole partition again moved others
by up to 0.1 ns: the worst are now the bank access gate's enable and
``u_transform/rotate_ty`` (-0.04 to -0.085 ns).

R4: a second round
------------------

A second round of the same stage took R3 as its start, repaired to a
setup margin of 0.1 ns (it reached +0.008 ns, limited by the bank access
gate's enable, whose clock gate is clocked 0.94 ns ahead of the
registers that launch it) and routed again. It ran at four threads in a
scratch folder while the top was being built, and its database was
installed as the stage's result (``5_5_eco.odb``), so ``make`` at eight
threads builds it again and may differ in the last picoseconds.

============== ============== ========= =============== ===================================
stage          slow WNS / TNS slow hold fast setup/hold other
============== ============== ========= =============== ===================================
start (R3)     -0.085 / -0.3  0.118     2.905 / 0.022
repaired       +0.008                                   49 resized, 31 buffers in, 4 out, 4 hold buffers
routed again   +0.026 / 0.0   0.119     2.923 / 0.027   router DRC 0, antennas 0, 68,332 cells, 62%
============== ============== ========= =============== ===================================

The scan shift check passes on R4's netlist (4 chains of 752, 751, 751 and
751 flops, all 3,005 scan flops), and fails on the copy whose first chain
starts at ``scan_en``.

Sign-off of R4
~~~~~~~~~~~~~~

A whole ``signoff run signoff/prf_part.toml --record`` on R4 took 74
minutes at four jobs. 26 checks passed, among them rtl (466 of 9,771
points on random runs), equiv, crossings, gatesim, routing, antenna, drc
and lvs, and two failed:

* slack: setup +0.026 ns at the slow corner, as the flow read it, but hold
  -0.004 ns at the fast corner on six input ports (worst ``feed_addr[4]``
  to ``feed_addr_q[4]``), where the flow read +0.027 ns
* electrical: ``A_DOUT[23]`` of bank 1 carries 67.5 fF and ``A_DOUT[18]``
  of bank 3 65.9 fF, against the macro's 64 fF

Some figures of that run: virus power 40.0 mW (clock 10.3 mW), static drop
0.045% (0.535 mV), 68,328 placed cells at 62%, 2.36 m of wire, register
clock arrival 1.97 ns at the slow corner. ``runs/signoff.csv`` holds its
record.

R5: fixes on the routed wires
-----------------------------

R5 takes R4 and runs the fix stage (``eco_fix.tcl``), which keeps every
wire, puts a buffer beside each driver over its capacitance limit and a
delay cell (``sg13g2_dlygate4sd3_1``) before each endpoint within 0.06 ns
of hold at the fast corner, legalizes only those cells and routes only the
nets that they split. Extraction runs in a session of its own first
(``extract.tcl``), because it drops the router's patches from the wires,
and a router that then starts from those wires stops with DRT-1010
(non-orthogonal wires). The first version had no antenna round and left
one net at a cumulative ratio of 219 against 200; the stage now repeats
antenna repair and routing up to twice, as the routing stage does.

============== ============== ========= =============== ===================================
stage          slow WNS / TNS slow hold fast setup/hold other
============== ============== ========= =============== ===================================
start (R4)     +0.026 / 0.0   0.119     2.923 / 0.027   sign-off: hold -0.004 ns, 2 pins over 64 fF
fixed          +0.027 / 0.0   0.171     2.923 / 0.060   2 buffers, 58 delay cells, 119 nets routed again
============== ============== ========= =============== ===================================

Router DRC and antennas are 0. The stage ran in a scratch folder at four
threads and its database was installed as the stage's result, like R4's
second round.

Sign-off of R5
~~~~~~~~~~~~~~

A whole ``signoff run signoff/prf_part.toml --record`` on R5 took 60
minutes at six jobs and ended with SIGNOFF PASS: all 28 checks that apply
passed. Setup slack is +0.027 ns at the slow corner and hold slack +0.030
ns at the fast corner; virus power 40.1 mW, static drop 0.045% (0.535
mV), 68,389 placed cells at 62%, router and deck DRC clean, LVS clean, the
RTL proof passed with 466 points on random runs. ``runs/signoff.csv`` holds
its record.

R6: the committed flow from an empty build folder
-------------------------------------------------

R6 is ``make THREADS=8 part-final`` from an empty build folder at commit
eaf1a69, every stage at eight threads, with nothing installed by hand. It
took 95 minutes from synthesis to GDS (placement 5, tree 5, global route 8,
detailed route 21, the two repair stages 24 and 22, fix 8, finish and
GDS 2). The placement is P7's to the picosecond (-0.096 ns, TNS -2.2 ns, hold
-0.304 ns); the later stages differ from R3 to R5, which ran partly at four
threads, by a few picoseconds:

============== ============== ========= =============== ===================================
stage          slow WNS / TNS slow hold fast setup/hold other
============== ============== ========= =============== ===================================
clock tree     -0.343 / -4.6  0.109     2.662 / 0.016
global route   -1.567 / -285  0.098     2.849 / 0.032
first repair   -0.572 / -7.2  0.087     2.932 / 0.014   extracted wires before the repair
second repair  -0.022 / -0.1  0.104     2.910 / 0.021   extracted wires before the repair
fix            +0.004 / 0.0   0.124     2.913 / 0.019   extracted wires before the fix; 1 buffer, 54 delay cells
final          +0.016 / 0.0   0.163     2.913 / 0.054   router DRC 0, antennas 0, 62%
============== ============== ========= =============== ===================================

Sign-off of R6
~~~~~~~~~~~~~~

A whole ``signoff run signoff/prf_part.toml --record -j 6`` on R6 took 34
minutes and ended with ``SIGNOFF PASS prf_part: 28 passed``. From its
report:

.. code-block:: text

   slack setup/func/slow_1p08V_125C  0.016279 ns, u_transform/rotate_ux[1] to u_bank_store.u_access_gate.u_cell/GATE
   hold at fast_1p32V_m40C           0.024921 ns
   power total                       43.79 mW on the run test=virus, mode func, corner typ_1p20V_25C
   drop/VDD                          0.045167 % (at most 0.5), 0.542 mV
   mutants all / control             93.333 % / 90 %
   coverage lines / branches         98.442 % / 96.629 %
   rtl random                        0 differences from the RTL in 64 random runs of 20000 cycles
   rtl registers                     2565 of 3031 registers' next states proved equal to the RTL
   placed_cells 68442, router_violations 0, drc_violations 0, lvs opens 0, shorts 0

The project's checks on R6 pass: the scan shift (4 chains of 752, 751, 751
and 751 flops, all 3,005 scan flops, 1,136 cycles) and its fault run (the
chain that starts at ``scan_en`` is found), the floorplan check and its
fault run, and the constraint fault run. ``runs/signoff.csv`` holds the
recorded figures.

R7: a denser grid and spread clock cells for the virus hot spots
----------------------------------------------------------------

R6's virus map put the partition's worst drop on the Metal1 rails of the
logic band, halfway between the via stacks of TopMetal1 stripes 50.4 um
apart (0.542 mV at 1,077.6, 790.0 um, in the MAC array's rows), and the
tree had left five clock cells within 30 um of a bank's pin edge. R7 is
``make part-final`` at b4d3e61 with two changes:

* The TopMetal1 stripes stand 25.2 um apart and are 2.4 um wide, the least
  that holds the top's TopVia2 with its enclosure. They block 9.5% of the
  vertical tracks under them, against 6.3% before.
* The tree stage moves every clock cell that lies within 30 um of a macro's
  pin edge straight out of that band (``flow/clock_spread.tcl``). It finds
  the macros and their pin edges by query. The bank clock buffers, placed
  12 um from their banks' clock pins until R6, move too.

Placement is R6's to the picosecond, since the placer sees neither change.
Each change was judged at the tree and at global route before the run went
on:

============== ============== ========= =============== ===================================
stage          slow WNS / TNS slow hold fast setup/hold other
============== ============== ========= =============== ===================================
clock tree R6  -0.343 / -4.6  0.109     2.662 / 0.016
clock tree R7  -0.338 / -4.5  0.109     2.665 / 0.018   4 clock cells moved, 1 back in a zone after legalizing
global route   -1.567 / -285  0.098     2.849 / 0.032   R6: overflow 0, Metal2 67%
global route   -1.570 / -281  0.087     2.847 / 0.018   R7: overflow 0, Metal2 69%
final          +0.053 / 0.0   0.202     2.917 / 0.056   R7: router DRC 0, antennas 0, 62%
============== ============== ========= =============== ===================================

The bank reads keep their budget: the worst of the four reads has 0.72 ns
of setup slack at the slow corner on R7's extracted wires, against 0.74 ns
on R6. The one clock cell left in a zone (``clkbuf_4_1_0`` of the MAC
array's product clock, at bank 3) was moved out and then put back by
legalization.

Sign-off of R7
~~~~~~~~~~~~~~

``signoff run signoff/prf_part.toml --record -j 6`` on R7 took 35 minutes
and ended with ``SIGNOFF PASS prf_part: 29 passed``. Setup slack is
+0.053 ns at the slow corner and hold slack +0.004 ns at the fast corner
(R6: +0.016 and +0.025 ns), virus power 43.82 mW, 68,428 placed cells,
router and deck DRC clean, LVS clean, mutants 100% and 100%.

Static drop under the virus, from the sign-off IR output
(``runs/ir_prf_part.txt``, drawn by ``make ir-maps``):

========================== =========== =========
                           R6 (mV)     R7 (mV)
========================== =========== =========
VDD worst                  0.542       0.425
VSS worst                  0.492       0.343
VDD mean                   0.096       0.063
interpolation multipliers  0.287       0.188
MAC array                  0.542       0.425
bank reads                 0.455       0.299
clock tree                 0.542       0.425
clock cells at pin edges   5 of 1,104   1 of 1,078
========================== =========== =========

The hot-spot rows give the worst VDD drop at the supply pins of each group
of cells, named by their instances. The worst pin stays where it was, at a
filler in the MAC array's rows. The drop is about 0.04% of 1.2 V against
the partition's share of 0.5%, so no strap was added over the banks, whose
Metal5 tracks carry the bank reads.

The project's checks on R7 pass: the scan shift (4 chains of 752, 751, 751
and 751 flops, all 3,005 scan flops) and its fault run, the floorplan check
and its fault run, and the constraint fault run. Fast-corner hold is 21 ps
thinner than R6's in sign-off, although the flow's own final report reads
+0.056 ns there; we have not traced the difference.

R8: R7 again from an empty build folder
---------------------------------------

R8 is the partition of ``make -j2 signoff THREADS=8`` at c625a59, from an
empty build folder on a new machine. Its synthesis reads the file list of
116cb5e, whose new module the partition does not use. Every stage report
repeats R7's to the picosecond: placement -0.096 ns (TNS -2.184 ns, hold
-0.304 ns), tree -0.338 ns, global route -1.570 ns (TNS -281.0 ns), and the
final database +0.053 ns with hold +0.202 ns at the slow corner and
+0.056 ns at the fast corner.

Its whole ``signoff run signoff/prf_part.toml``, started by ``make signoff``
beside the top's flow, ended with ``SIGNOFF PASS prf_part: 30 passed``
(the levels check is not applicable at the partition). From its report:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   0.052685
   hold_slack_func_fast_1p32V_m40C_ns    0.003774
   placed_cells 68428, router_violations 0, drc_violations 0
   power_mw 43.82 (virus, typ), ir_drop_pct 0.0354 (0.425 mV)
   lines / branches 100 / 100 %, mutants all / control 100 / 100 %
   bench: load 1024, pass 1546, wafer-map latency 2 cycles

R9: the release run's first partition, which did not repeat R8
----------------------------------------------------------------

R9 is the partition of ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release``
at 0ac4f6b, from an empty build folder (the release run, see
``runs/release.rst``). Its synthesis, placement (-0.096 ns, TNS -2.184 ns,
hold -0.304 ns) and tree (-0.338 ns, TNS -4.544 ns) repeat R8's to the
picosecond, but its global route does not: -1.548 ns (TNS -278.2 ns, hold
+0.140 ns slow) where R7 and R8 read -1.570 ns (TNS -281.0 ns, hold
+0.087 ns). The CI run of the same commit placed a partition of its own
during R9's placement and tree, and the global route began as it ended.
The cause was found later by repeating the stages (``runs/release.rst``,
Why the partition did not repeat R8): the placement stage's
``optimize_mirroring`` does not repeat, and one cell mirrored or not
(24,729 in R9, 24,728 in a repeat) leaves the tree report the same to the
picosecond and moves the global route between R9's and R8's results. Every
later stage followed the new route:

=============== ================= ============= ==========================================
stage           R9 WNS / TNS      R9 hold       note
                                  slow / fast
=============== ================= ============= ==========================================
placement       -0.096 / -2.184   -0.304 /      as R8
                                  -0.155
clock tree      -0.338 / -4.544   0.109 / 0.018 as R8
global route    -1.548 / -278.2   0.140 / 0.032 R8: -1.570 / -281.0, hold 0.087
first repair    -0.553 / -8.3     0.145 / 0.015 extracted, before the repair
second repair   -0.060 / -0.3     0.147 / 0.025 extracted, before the repair
fix stage       -0.023 / -0.023   0.134 / 0.015 extracted, before the fixes
final           -0.022 / -0.022   0.146 / 0.046 R8: +0.053 ns, hold 0.202 / 0.056
=============== ================= ============= ==========================================

The fix stage first stopped: an output port (``res_data[23]``) fell within
its 0.06 ns hold margin at the fast corner, and the hold loop took the port
for an instance pin. dc591fe puts the delay cell in front of the port's
output buffer instead; the run went on from the fix stage.

R9's whole sign-off with the release bars ended with ``SIGNOFF FAIL
prf_part (not signed off): 28 passed; failed: slack``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.02239 ns (at least 0), feed_data_q[20]$_DFF_P_/Q
        to u_transform/rotate_ux[12]$_DFF_P_/D; 1 of 6383 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.012191 ns (at least 0), feed_data[63] to
        feed_data_q[63]$_DFF_P_/D; 21 of 6383 endpoints miss, by 0.1233 ns in all
   fail hold/shift/fast_1p32V_m40C: the same 21 endpoints

The setup miss is one endpoint that the second repair round left. The hold
misses are the feed inputs' registers: the flow read +0.046 ns there at the
fast corner, sign-off -0.012 ns. Sign-off times one corner a session, and the
port constraints (``at_mean_arrival``) count from the register whose clock
arrives nearest the mean at that corner; the flow, with both corners loaded,
picks a register near the mean at both, whose fast arrival lies elsewhere.
R8 had passed the same check by 0.004 ns. Two fixes followed, both in the
fix stage:

- 8c70c32: endpoints within 0.03 ns of setup are sized on the routed wires
  (no buffer added or removed, no pin swapped), and only the sized cells'
  nets are routed again. Tried on R9's second round at four threads in a
  scratch build: three cells sized, 143 nets routed again, router DRC 0, and
  the final report read +0.027 ns (hold +0.146 ns slow, +0.046 ns fast).
- 298747a: paths from an input port take 0.12 ns of hold margin at the
  fast corner, where the endpoint keeps 0.5 ns of setup.

R9's top, T15, was stopped in its global route once the partition had
failed (``prf_top_route.rst``). The release run went on at 298747a from
the partition's fix stage: that is R10.

R10: the release run's partition
--------------------------------

R10 is R9 continued by ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release``
at 298747a from its fix stage, the first stage whose inputs changed (the fix
script and its margins); every earlier stage is R9's. The fix stage sized
three cells for setup, put 51 delay cells on paths from the input ports
(flow hold slack 0.061 to 0.12 ns at the fast corner) besides the delay
cells of the 0.06 ns margin, routed 245 nets again with router DRC 0, and
the final report read +0.028 ns of setup at the slow corner, hold +0.146 ns
slow and +0.046 ns fast.

Its whole sign-off with the release bars ended with ``SIGNOFF PASS
prf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults`` (no lock is present on the build machine, so the lock check has
nothing to compare). From its report (``build/signoff/prf_part/report.json``):

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   0.027859
   hold_slack_func_fast_1p32V_m40C_ns    0.045528   (shift mode 0.045513)
   hold_slack_func_slow_1p08V_125C_ns    0.146414
   placed_cells 68449, router_violations 0, drc_violations 0, LVS clean
   power_mw 43.83 (virus, typ), ir_drop_pct 0.0355 (0.426 mV)
   lines / branches 100 / 100 %, mutants all / control 100 / 100 %
   bench: load 1024, pass 1546, wafer-map latency 2 cycles

The input ports' hold went from -0.012 ns (R9) to more than the worst
endpoint's +0.046 ns, and setup from -0.022 to +0.028 ns.
