Modenal-PRF integration notes
=============================

Modenal-PRF goes to chip integration as one hardened block, ``prf_top``.
It holds four copies of the hardened partition ``prf_part``, the template
and table macros of the spine, and the two stages of the inspection
channel's wafer-map bus. Chip integration places ``prf_top`` and connects
its signal ports, its clocks and resets, its scan chains and its six
supply taps per rail. The partition's files are needed only by a flow
that reads the top with its hierarchy, such as flat timing, a gate-level
simulation or LVS of the netlist.

``make handoff`` writes both levels into ``build/handoff/prf_top`` and
``build/handoff/prf_part``, each with a README that lists its files. The
figures below come from the databases handed off with release 1.0.2: the
top of run T22 and the partition of run R15, both made by the release run
of commit 5cd3299 and signed off under the release bars
(``runs/release.rst``, Release 1.0.2). Figures that a new run will change
(positions, delays, slack, drop, chain lengths) are given as those runs'
and name them.

Outline
-------

================== ======================= ===================== =====
level              size (um)               placed as             run
================== ======================= ===================== =====
``prf_top``        3,809.64 by 2,849.64    one block, R0         T22
``prf_part``       1,394.82 by 1,394.82    NW, SW in R0, NE, SE  R15
                                           in MY inside the top
================== ======================= ===================== =====

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
block, so no chip wire may cross it. The top routes signals on Metal2 to
Metal5 and its supply on TopMetal1 and TopMetal2. The partitions sit 10 um
inside the west and east edges and against the spine, with a 40 um channel
between the north and south pairs.

Pins
----

The signal pins are 0.21 by 1.0 um and sit at the die edge. Positions
are those of T22.

=================================================== ====== ============== ==========================
ports                                               edge   layers         position (um)
=================================================== ====== ============== ==========================
``grad_data[63:0]``, ``grad_valid``, ``grad_ready`` west   Metal3, Metal5 y 1,408.68 to 1,422.12
``clk_ahb``, ``rst_ahb_n``                          west   Metal3, Metal5 y 1,422.54
``ahb_*``, ``irq_done``                             west   Metal3, Metal5 y 1,422.96 to 1,441.02
``clk_core``, ``rst_core_n``                        south  Metal2, Metal4 x 2,211.36 and 2,211.84
``scan_en``, ``scan_mode``                          south  Metal2, Metal4 x 2,212.32 and 2,212.80
``scan_in[19:0]``, ``scan_out[19:0]``               south  Metal4         x 2,213.28 to 2,232.00
``wmap_in[255:0]``                                  south  Metal2, Metal4 x 2,234.88 to 2,357.28
``wmap_out[255:0]``                                 north  Metal2, Metal4 x 2,234.88 to 2,357.28
``VDD``, ``VSS``                                    south, TopMetal2      see `Supply taps`_
                                                    north
=================================================== ====== ============== ==========================

The west pins lie in the 40 um channel between the NW and SW partitions,
through which their nets run straight to the spine. ``scan_in[i]`` and
``scan_out[i]`` alternate at 0.48 um steps. The wafer-map pins are
described under `Wafer-map bus`_.

Clocks
------

``clk_core`` and ``clk_ahb`` are asynchronous to each other, and both run at
50 ns (20 MHz) during scan shift. The insertion delay is the mean clock
arrival at the top's registers, which the sign-off of T22 measured. The
timing views give the spread from the earliest to the latest register.

=========== =========== =============================== ==========================
clock       period      insertion delay, slow/typ/fast  view's spread, slow corner
=========== =========== =============================== ==========================
clk_core    8.333 ns    3.56 / 2.26 / 1.56 ns           1.14 to 3.53 ns
clk_ahb     13.333 ns   1.40 / 0.88 / 0.60 ns           0.94 to 0.95 ns
=========== =========== =============================== ==========================

Uncertainty is 250 ps (core) and 400 ps (AHB) in setup and 50 ps in hold.
The sign-off of T22 measured 0.405 ns of skew over all registers and kept
the registers on port paths within 0.241 ns of the mean. The views assume
a transition of 0.12, 0.09 and 0.07 ns at the clock ports at the slow,
typical and fast corners.

Port budgets
------------

Input and output delays count from the mean clock arrival at the top's
registers, with an ``sg13g2_buf_4`` driving each input and 10 fF on each
output. The minimum delay is 0 on all ports. A chip register on one of
these interfaces must therefore be clocked at the same arrival, so the
chip tree on ``clk_core`` must be balanced to about 3.6 ns at the slow
corner, or the difference comes out of the budget.

================== ====================================== ========= =========================
interface          ports                                  clock     budget, in and out
================== ====================================== ========= =========================
gradient link      ``grad_valid``, ``grad_data``,         clk_core  3.3 ns
                   ``grad_ready``
wafer-map bus      ``wmap_in``, ``wmap_out``              clk_core  4.6 ns
AHB-Lite           ``ahb_*``, ``irq_done``                clk_ahb   6.0 ns
scan, functional   ``scan_en``, chains 0 to 15            clk_core  2.08 ns (a quarter cycle)
scan, functional   chains 16 to 19                        clk_ahb   3.33 ns (a quarter cycle)
scan, shift        ``scan_en``, ``scan_in``, ``scan_out`` as above  25 ns (half a shift cycle)
resets             ``rst_core_n``, ``rst_ahb_n``          none      4.17 ns inside the block
================== ====================================== ========= =========================

In shift mode the other ports keep their functional budgets. Each
partition port takes half a core cycle (4.17 ns), since the partition
registers all its ports at their pins.

Worst slack at the ports of T22, from the hand-off timing reports, which
agree with its sign-off. Setup is at the slow corner and hold at the fast
one, both in functional mode:

================== ============ ============= =========== ============
interface          setup, in    setup, out    hold, in    hold, out
================== ============ ============= =========== ============
gradient link      0.356 ns     3.180 ns      0.136 ns    0.509 ns
wafer-map bus      1.221 ns     1.961 ns      0.153 ns    0.138 ns
AHB-Lite           3.828 ns     5.166 ns      0.279 ns    0.307 ns
scan               1.390 ns     4.291 ns      0.501 ns    0.182 ns
resets             1.800 ns
================== ============ ============= =========== ============

The gradient link's worst input path runs from ``grad_valid`` into the
core registers' request decision. ``irq_done`` has 5.303 ns of setup
slack. In shift mode the scan inputs have 16.854 ns (``scan_en``) and the
scan outputs 21.895 ns of setup slack at the slow corner, and the scan
inputs 0.190 ns (``scan_en``) and the outputs 0.182 ns of hold slack at the
fast one.

Resets
------

============== ========== ====================================================
reset          domain     release
============== ========== ====================================================
``rst_core_n`` clk_core   any time, through the top's two-flop synchronizer
``rst_ahb_n``  clk_ahb    synchronous to ``clk_ahb``, as AHB-Lite requires
============== ========== ====================================================

Both resets are active low and asserted asynchronously, and either may be
asserted alone while the other domain runs on (Modenal-PRF specification,
Core reset alone and AHB reset alone). The AHB slave's data-phase
registers take ``rst_ahb_n`` itself, so its release must follow the
AHB-Lite rule. Inside the block the paths from both reset ports are
bounded to 4.17 ns and have no hold check.

* The partitions leave reset two core cycles after the top's synchronized
  reset rises, and no port accepts a transfer while the logic behind it is
  in reset. ``grad_ready`` is low from the assertion of ``rst_core_n``.
* After a core reset LINK_SYNC is clear, so the host must write SYNC or
  drain the link before it arms a load.
* A transfer whose address phase falls in the two ``clk_ahb`` cycles after
  the release of ``rst_ahb_n`` is held with ``ahb_hreadyout`` low and served
  afterwards. After overlapping resets the interface's First access after a
  reset gives when it can end with ERROR.
* ``scan_mode`` high holds the synchronized resets inactive.

Supply taps
-----------

Supply enters at six taps per rail on TopMetal2, three on the south edge
and three on the north edge at 1/6, 1/2 and 5/6 of the die width. Each tap
is the end of a vertical trunk that runs the whole height of the block.
The VDD trunk lies west of the tap position and the VSS trunk east of it,
5 um apart. A trunk is 48 um wide, drawn as three bars of 12.5, 13.0 and
12.5 um with 5 um slits, because TopMetal2 wider than 30 um needs a slit.
The 10 um at each end of each bar is a pin.

===== ========================= =========================
tap   VDD trunk, x (um)         VSS trunk, x (um)
===== ========================= =========================
1/6   584.44 to 632.44          637.44 to 685.44
1/2   1,854.32 to 1,902.32      1,907.32 to 1,955.32
5/6   3,124.20 to 3,172.20      3,177.20 to 3,225.20
===== ========================= =========================

The chip grid must meet all three bars of the twelve trunk ends on TopMetal2 at
the south edge (y 0 to 10 um) and the north edge (y 2,839.64 to
2,849.64 um). The sign-off feeds each trunk at 8, 24 and 40 um from its
west edge, one point on each bar. These positions are those of T22 and
move with the die.

Inside the block, horizontal TopMetal2 straps 20.16 um wide at 50.4 um
pitch for each rail spread the current from the trunks and stop 5 um short
of each trunk of the other rail. TopMetal1 stripes 5 um wide at 50.4 um
pitch feed the spine and the channels, and the straps reach the
partitions' TopMetal1 supply pins (2.4 um stripes at 25.2 um pitch)
through TopVia2 wherever they cross. The abstract also lists the west ends
of the straps and a few rail ends in the west channel as supply pins,
because they touch the edge. They need no connection, and the IR figures
below assume supply at the taps only.

IR drop
-------

The limit is a static drop of 2% per rail at 1.25 times the virus power,
which is 1.6% at the virus power that sign-off measures. It counts from
the taps, which sign-off holds at 1.2 V and 0 V, so the chip grid's
drop up to the taps is not in it. The drops of the two levels add, and we
split the limit between them:

========== ============== ============================== =====
level      share          worst drop, VDD and VSS        run
========== ============== ============================== =====
partition  0.5% (6.0 mV)  0.562 and 0.345 mV (0.047%)    R15
top        1.1% (13.2 mV) 5.563 and 5.006 mV (0.464%)    T22
========== ============== ============================== =====

Together the levels drop 0.51% of 1.2 V at the virus power of T22
(239.5 mW), or 0.64% at 1.25 times that power. Shared evenly, each tap
carries about 33 mA. The maps and tables of both rails are in the
hand-off's ``ir`` folder.

Power virus
-----------

The virus run is the testbench's ``+test=virus`` in ``tb/prf_tb.sv``, which
reads its vectors from ``tests/cases/virus``, with the RTL that
``designs/prf_top.json`` lists. The hand-off carries these files. The
sign-off reads its power between the lines ``FIGURE virus_from_ns`` and
``FIGURE virus_to_ns`` that the run prints (172,935 to 506,809 ns on
T22). On the final netlists of T22 and R15 the
virus's standard-cell power is 1.308 times that of the workload (234.3
against 179.1 mW at the typical corner), and BIST draws 0.301 of the
virus's.

Scan
----

``scan_mode`` is a static strap. It must be held low in operation and high
for the whole scan test, where it makes the clock gates transparent, holds
the synchronized resets inactive and forces the macro enables low. The reset
pins still clear the reset synchronizers and the AHB slave's data-phase
registers: both ``rst_core_n`` and ``rst_ahb_n`` must be held high through
shift and capture.
``scan_en`` high shifts. Both clocks shift at 50 ns.

============ ========= ============================================= ==============
chains       clock     path from ``scan_in[i]`` to ``scan_out[i]``   flops, T22
============ ========= ============================================= ==============
0 to 15      clk_core  chain i mod 4 of the partition with           1,182 to 1,184
                       ``part_id`` i / 4, then top flops
16 to 19     clk_ahb   top flops only                                27 to 28
============ ========= ============================================= ==============

``part_id`` is 0 for NW, 1 for NE, 2 for SW and 3 for SE. The partition
chains of R15 hold 752, 751, 751 and 751 flops, and T22 has 19,029 scan
flops in all. The longest chain takes 1,184 shift cycles, 59.2 us at
20 MHz. The scan shift simulation passes all chains of both levels on the
netlists of T22 and R15.

Memory BIST
-----------

BIST is started and read over the AHB port, and the block has no BIST pins.
All 18 macros are tested at once with March C-. A run takes about 15,400
core cycles (128 us at 120 MHz).

============ ========== ======== ==============================================
step         register   offset   field
============ ========== ======== ==============================================
start        CTRL       0x004    [2] BIST, accepted in IDLE only
running      STATUS     0x008    [1:0] MODE reads 3
done         STATUS     0x008    [10] BIST_DONE, write 1 to clear
fail         STATUS     0x008    [11] BIST_FAIL, set while any BIST_MAP bit is set
fail map     BIST_MAP   0x034    [17:0] bit 4p+b for bank b of partition p,
                                 bit 16 template, bit 17 table
============ ========== ======== ==============================================

``irq_done`` does not follow BIST_DONE, so the host polls STATUS. BIST_MAP
holds until the next BIST or a core reset. After BIST the template and
table contents are undefined and ROI_VALID is clear. BIST of all 18 macros
passes in simulation of the final netlists of T22 and R15, with all 18
enables high together in each of the test's four BIST runs, one of which
the test cuts short with a core reset.

Wafer-map bus
-------------

The inspection channel's 256-bit bus enters on the south edge as
``wmap_in`` and leaves on the north edge as ``wmap_out``, exactly two
``clk_core`` cycles later. Stage 1 stands next to the south pins and stage
2 next to the north pins, each an array of 134 by 242 um that holds eight
columns of 32 flops in bit order. The bus has no reset and no valid, and
it carries on through both resets.

=============== ==============================================================
item            value, T22
=============== ==============================================================
bit order       bit 0 westmost at both edges, bit 255 eastmost
pins            x 2,234.88 + 0.48 n um for bit n, at both edges
layers          even bits Metal2, odd bits Metal4
budget          4.6 ns in and out, on clk_core
latency         2 cycles, measured by the testbench
=============== ==============================================================

The stages before and after the block must be clocked by ``clk_core``,
balanced to the block's insertion delay, for the 4.6 ns budgets to hold.
While ``scan_en`` is high the stage flops shift with their chains like
the other flops.

Views
-----

Each level's views are written from its final database (``6_final.odb``)
by the view stage, ``flow/part_views.tcl``, which the top reuses with its
settings:

* The abstract comes from ``write_abstract_lef -bloat_occupied_layers``.
  Its signal pins then get antenna values (``flow/abstract_antenna.tcl``):
  each input carries the gate area that its net reaches inside the level
  (ANTENNAGATEAREA), and each output, and each input with a diode, the
  diffusion area of its drivers and diodes (ANTENNADIFFAREA).
* Each Liberty view comes from ``write_timing_model`` in a session of its
  own, with only that corner loaded, the level's flow constraints read
  without their driving cells, and the corner's SPEF. With several corners
  loaded, the fast view took the slow corner's delays.
* Each clock-to-output arc is a table over the transition at ``clk_core``
  and the output load, and each setup and hold check a table over the
  input's and the clock's transitions, so the four copies at the top each
  get the delays of their own clock and input edges. The derates are
  added to every point of the check tables. A reset is timed against its
  domain's clock for this.
* The SDC of each mode is the sign-off constraints read in a session that
  holds all three corners with their SPEF and written back by
  ``write_sdc``. Each port budget then has as its reference the register
  nearest the mean clock arrival at all three corners, and the file needs
  none of the sign-off command's procedures.
* The SPEF files are the kit's extraction at nominal for the typical
  corner, with the capacitances scaled by 1.12 for the slow corner and
  0.88 for the fast one.
* The GDS is the final DEF streamed with the kit's cell and macro layouts,
  and at the top with the partition's GDS.

They leave out the following:

* The abstract states no metal inside the level (no
  ANTENNAPARTIALMETALAREA), and OpenROAD would ignore it anyway. A parent
  that counts only its own wire reads the ratio of a port's net too low by
  the level's own wire: on ``feed_data[27]`` of ``u_part_sw`` the top's
  check read 303.0 on T17's fix-stage database where the kit's deck read
  348.9 in T16's merged GDS, before the diode stage.
  The merged GDS must therefore be checked for antennas. Inside this design
  the top's diode stage (``flow/eco_diodes.tcl``) puts a diode in front of
  every signal input pin of each partition, which covers the partition's
  wire as well.
* The Liberty views have no power data. They time the resets as clocked
  inputs instead of by their maximum delay. Against the flat netlist of
  T22, views written this way from R15's database are at most 0.0125 ns
  optimistic in setup and 0.0032 ns in hold at any partition pin (R10's
  views as handed off with one scalar a check: 0.021 ns).
* The resolved SDC names internal clock pins as references
  (``u_job/u_results/g_buffer[1].g_slot[0].words[50]$_DFF_P_/CLK`` for ``clk_core`` on
  T22), so it serves only with the netlist of the same run.
* The SRAM views name bit-cell placeholder cells that have no layout, and
  the GDS holds them empty. The flow adds no metal fill.
