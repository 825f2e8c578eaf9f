Partition views against flat timing
===================================

The top is timed with ``prf_part`` as a Liberty view, which
``flow/part_views.tcl`` writes with ``write_timing_model`` from the routed
partition, one corner a session. The flat timing check on T6 with R5 read
the views as optimistic at the partition pins by up to 0.19 ns in hold at
the fast corner and 0.50 ns at the slow one. We compared the R5 views with
the flat netlist arc by arc, in a scratch copy of the database and of the
check, and found one fault in the views and one in the check.

Views
-----

``write_timing_model`` sets the SDC's derates aside. The top derates the
view's clock-to-output arcs as cell delays, which is right, but never its
setup and hold arcs, and those hold the partition's own clock latency and
input logic. They are therefore 5% short on both sides. A view written
with the derates removed from the session is byte-identical to R5.

=================================== ========== ==========
``scan_in[0]`` to ``bank_data[117]``  nominal    derated
(SCD), fast corner, partition alone
=================================== ========== ==========
data, port to SCD                   0.388 ns   0.369 ns
capture clock latency               0.834 ns   0.876 ns
library hold time                   -0.094 ns  -0.094 ns
hold margin                         0.351 ns   0.413 ns
R5 view, hold_rising, fall          0.351 ns
=================================== ========== ==========

With the derates, the setup and hold margins of the inputs rise by 44 to
123 ps at the fast corner and by 98 to 311 ps at the slow one.

Flat timing check
-----------------

OpenSTA annotates a net that crosses a partition's edge from one SPEF
only, and the check read the top's SPEF last. A partition's output net
then kept no parasitics, and a net driven by the top lost the partition's
wire and pin loads. At ``u_part_ne/res_data[19]`` the partition's clock
leaf net read 0.084 pF instead of 0.193 pF, and its output buffer drove
0.004 pF instead of 0.049 pF. That alone accounts for the 0.157 ns of
apparent hold optimism at that pin.

Worst optimism over the four copies in functional mode (ns, positive
means the view reads more slack than flat timing). "Whole nets" joins
each of the 581 crossing nets at its pin and reads it as one network.
"Derated" is a view whose setup and hold constraints were recomputed with
the derates.

======= ======= ====== ============ ================ ================
corner  pins    check  check as run whole nets, R5   whole, derated
======= ======= ====== ============ ================ ================
fast    inputs  hold   0.147        0.140            0.080
fast    inputs  setup  0.104        0.060            0.060
fast    outputs hold   0.185        -0.008           -0.008
fast    outputs setup  -0.063       0.039            0.039
slow    inputs  hold   0.285        0.344            0.215
slow    inputs  setup  0.215        0.177            0.177
slow    outputs hold   0.498        -0.017           -0.017
slow    outputs setup  -0.068       0.086            0.086
======= ======= ====== ============ ================ ================

What we did
-----------

* The check now reads the crossing nets whole (``tests/flat_timing``).
* The views are unchanged in this session, since new views would have
  meant placing the top again. The top's fix stage instead gives paths
  that start or end at a partition pin 0.25 ns of hold margin
  (``ECO_BLOCK_HOLD_MARGIN``), which covers the 0.14 ns left at the fast
  corner.

Open
----

* Views with derated setup and hold constraints: the recomputation works
  in the scratch copy but is not in ``flow/part_views.tcl``.
* ``rst_core_n`` keeps its arc after that change, since its paths end at
  a ``set_max_delay`` bound (0.177 ns optimistic in setup at slow).
* ``scan_in`` hold stays 0.08 ns (fast) and 0.20 ns (slow) optimistic
  after that change. A clock-pin slew of 0.09 ns in the view session
  explains 0.034 ns of it at the fast corner.
* The output arcs leave the partition's own wire load off their load
  axis, so outputs are 39 ps (fast) and 86 ps (slow) optimistic in setup.
* Shift mode and the typical view were not compared.

Views with raised checks
------------------------

The view stage now does what the scratch copy did, and more. After
``write_timing_model`` it times each input of the routed partition three
ways and raises the input's setup and hold values in the written model by
the slack lost against the model's own conditions (no derates, ideal input
edge, the clock pin at its fastest edge):

* setup with the derates and a slow input edge (0.4 ns slow, 0.2 ns fast,
  the top left up to 0.39 and 0.16 ns at a partition pin on T8)
* hold with the derates and the slowest clock edge that T8's tree gave a
  partition clock pin (0.18 ns slow, 0.12 ns fast)
* ``rst_core_n`` without its ``set_max_delay`` bound, since the model
  times it against the clock like any other input

The model as written before the raise is kept as
``prf_part_CORNER_underated.lib`` for the fault run of flat timing.

We judged the views of commit f0b2588 with ``tests/flat_timing/run.sh``
on T8 and R6 (views built in a scratch folder from R6's database),
tolerance 0. Worst optimism over the four copies, in ns, positive means
the view reads more slack than the flat netlist:

========= ======= ====== ============== ===================
mode      pins    check  T8's views     raised views
========= ======= ====== ============== ===================
func slow inputs  hold   0.352          0.056 (``scan_in``)
func slow inputs  setup  0.204          -0.026
func slow outputs hold   0.010          0.007
func slow outputs setup  0.097          0.028
func fast inputs  hold   0.150          0.023
func fast inputs  setup  0.067          -0.019
func fast outputs hold   0.002          0.023
func fast outputs setup  0.045          0.016
========= ======= ====== ============== ===================

Shift mode gives the same figures at the pins that both modes time. What
is left comes from the four copies' different clock and input edges, which
one scalar per check cannot follow. ``tests/flat_timing`` takes 0.06 ns
as its tolerance and the top's fix stage 0.05 ns of hold margin at
partition pins (it was 0.25 ns). The cause of the 0.056 ns at
``scan_in`` at the slow corner was not traced further.

Hold at ``scan_in`` on T10
--------------------------

On T10 with R6 the check failed at the slow corner in both modes, with the
views 0.092 to 0.120 ns optimistic in hold at ``scan_in`` of every copy,
while the fast corner passed at 0.049 ns. We wrote R6's views again in
a scratch folder (the slow and fast ones identical to R6's) and compared
the worst ``scan_in`` path of each copy in the flat session and the view
session.

The copies' clock edges were not the cause. Their clock pins saw 0.125
to 0.153 ns of transition at the slow corner, within the 0.18 ns that
the hold raise assumes, and a partition timed alone changes its hold
slack at ``scan_in`` by less than 5 ps between 0.12 and 0.18 ns. The
launch edge differed instead. ``scan_in`` and ``scan_en`` are the only
partition inputs driven straight from top ports, and the top's SDC
counts port delays from the register nearest the mean clock arrival. The
flat session counted the partitions' registers into that mean and picked
a register inside a partition:

.. code-block:: text

   flat:   3.179 ^ u_part_se/swap_tpx[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
           3.179 v input external delay
           1.093   slack (MET)     at u_part_se/u_mac_array/product[0][6]$_DFF_P_/SCD
   view:   3.411 ^ wmap_out[112]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
           3.411 v input external delay
           1.203   slack (MET)     at u_part_se/scan_in[2]

========== ============================================ ====================================
corner     flat session, early / late arrival (ns)      view session, early / late (ns)
========== ============================================ ====================================
slow       ``u_part_se/swap_tpx[7]``, 3.180 / 3.514     ``wmap_out[112]``, 3.411 / 3.770
fast       ``u_part_ne/u_score/residual[17]``,           ``u_wmap_north.data_in[199]``,
           1.401 / 1.548                                1.491 / 1.648
========== ============================================ ====================================

Started from the view session's register, the flat slack at that flop
is 1.324 ns, so the view was 0.121 ns pessimistic there. Sign-off times
the top with the partitions as views, so its register is the view
session's. The check now disables the partitions' clock entries while
the flat session reads the SDC and requires the two registers' arrivals
to agree within 5 ps (0.8 ps on T10). It also reports the largest
pessimism of each partition, direction and check.

With that, every input of every copy was pessimistic in hold by at least
0.111 ns at the slow corner and 0.039 ns at the fast one. The view stage
read the partition's own port delays after the clock was propagated, so
they counted from a register inside the partition, and the derates on
that register's latency went into every raise (0.073 ns in hold and up
to 0.096 ns in setup at the slow corner). The view stage now reads them
against the ideal edge at ``clk_core``, as the top supplies the launch.
The slow and fast models before the raise are byte-identical to R6's. The largest
raise falls from 0.564 to 0.468 ns (slow) and from 0.218 to 0.179 ns
(fast). Writing the three views took 74 s with three threads, against
85 s before, at 0.71 GB a session.

Worst optimism and largest pessimism over all partition pins, in ns.
Positive optimism means that the view reads more slack than the flat
netlist. The worst optimism after the fix is at outputs in setup
(``u_part_nw/scan_out[1]`` slow, ``u_part_nw/mbist_fail[3]`` fast). The
largest pessimism is at ``u_part_nw/feed_data[15]`` in setup and at
``u_part_sw/feed_valid`` in hold in every run.

========== ============== ============ ============ ============ ============
run        optimism as    optimism,    pessimism,   optimism,    pessimism,
           T10 was judged R6's views   R6's views   new views    new views
                          (setup/hold) (setup/hold) (setup/hold) (setup/hold)
========== ============== ============ ============ ============ ============
func slow  0.120 hold     0.017/0.002  0.278/0.214  0.017/0.002  0.182/0.141
shift slow 0.120 hold     0.017/0.002  0.278/0.214  0.017/0.002  0.182/0.141
func fast  0.049 hold     0.011/-0.000 0.121/0.075  0.011/-0.000 0.082/0.049
shift fast 0.049 hold     0.011/-0.000 0.121/0.075  0.011/-0.000 0.082/0.049
========== ============== ============ ============ ============ ============

At the inputs alone the new views stay pessimistic on every pin, by at
least 0.038 ns in hold (``u_part_sw/scan_in[3]``) and 0.016 ns in setup
(``u_part_nw/rst_core_n``) at the slow corner, and by 0.013 and 0.015 ns
at the fast corner. The tolerance stays 0.06 ns.

The flat timing of the top itself moves with its reference register.
Functional setup at the slow corner is still -0.260 ns, on the solver's
operand registers, with TNS -3.770 ns instead of -3.540 ns, since the
paths from the top's ports now start later. Hold WNS is +0.199 ns slow and
+0.060 ns fast (+0.131 and +0.025 ns before). The functional slow run
therefore still fails, on setup alone. Both fault runs fail as they must.
The top has not been placed again with the new views, the typical view
was not compared, and T8 was not judged again.

Clock and input edges in the views (R10 and T17)
------------------------------------------------

A clean rerun of the release flow failed flat timing at the slow corner
in both modes, with the slow view 0.062 ns optimistic in setup at
``u_part_nw/res_data[4]`` and the port delays of ``clk_core`` counting
from a register 0.007 ns off the view session's. That rerun's databases
were not kept, so we took the comparison apart on T17 with R10, where
``tests/flat_timing/run.sh`` repeats the release's figures exactly (worst
optimism 0.021 ns in setup at ``u_part_nw/scan_out[1]``).

The optimism at the outputs moved with the copy and not with the pin.
Over the 58 outputs of each copy at the slow corner, the view read more
setup slack than the flat netlist by these amounts (ns):

========== ============================== ===================== =====================
copy       transition at ``clk_core``     setup, mean (range)   hold, mean (range)
========== ============================== ===================== =====================
u_part_ne  0.112                          -0.002 (-0.007/0.000) +0.001 (-0.001/0.006)
u_part_se  0.122                          +0.003 (-0.002/0.005) -0.004 (-0.006/0.002)
u_part_sw  0.134                          +0.006 (+0.005/0.012) -0.005 (-0.011/-0.004)
u_part_nw  0.160                          +0.019 (+0.018/0.021) -0.017 (-0.018/-0.016)
========== ============================== ===================== =====================

The views were written at one clock edge (0.12 ns slow, 0.07 ns fast),
and their output tables had the load as their only axis. A later edge at
the clock pin delays every output of its copy, by 0.41 ns per ns of
transition at the slow corner, 0.36 to 0.48 ns per ns of it (rising
``res_data[4]`` at the smallest load: 2.454 ns at 0.06 ns, 2.483 ns at
0.12 ns, 2.576 ns at 0.40 ns). The 0.062 ns of the rerun would take about
0.29 ns of transition at ``u_part_nw/clk_core``, where
T17 had 0.160 ns, so we take it for the same cause on a slower tree. The
parts of the difference, on T17 at the slow corner:

* Clock edge at the partition pin: the copy's offset above, up to
  0.019 ns (``u_part_nw``) in setup at the outputs. In hold the same
  offset made the outputs pessimistic.
* Reference register of the port delays: the view stage counts the
  partition's own port delays from the ideal edge, and the raise of each
  check came from slacks taken against that edge, so none of it reaches
  the model. At the top, the two sessions picked registers 0.7 ps apart.
* Derates on the checks: the raise took the derates at the slowest input
  edge and the fastest clock edge for setup and at the slowest clock
  edge for hold, so the inputs were pessimistic, by up to 0.19 ns in
  setup and 0.04 to 0.16 ns in hold. One input was optimistic, by
  0.008 ns in setup (``u_part_ne/mbist_start``).
* Output load and slew at the pin: the spread about each copy's offset,
  within 0.006 ns.
* Crossing nets: read whole in the flat session (146 a copy), and each
  part in its own view session, with no difference in the wire's sum.

The clock pin's load explains the register offset. The top's leaf
buffers that drive the partitions' clock pins also drive delay chains to
2,341 of the top's 7,011 registers (``clkbuf_leaf_1_clk_core`` drives
``u_part_ne/clk_core`` and ``u_job/delaybuf_3_clk_core``). The view puts
its clock pin's 0.113 pF on that net as one lumped load, while the flat
netlist puts 0.080 pF of it behind the wire's resistance. The leaf buffer
is therefore 3.5 ps slower in the view session (slew 0.089 against
0.084 ns), and the registers behind it are up to 6.0 ps later. The mean
arrival of all 7,011 moves by 1.8 ps, and the reference register with
it.

What we changed
---------------

The view stage writes every clock-to-output table against two axes, the
transition at ``clk_core`` and the load, and every setup and hold table
against the transitions at the input and at ``clk_core``. The rows of an
output table are the model's row moved by the output's arrival at each
clock edge, timed without derates as ``write_timing_model`` times it.
Each check value is the model's value plus the slack that the derates
and the two edges take from it, timed at every point of the grid:

====== ============================== ========================
corner clock transitions (ns)         input transitions (ns)
====== ============================== ========================
slow   0.06, 0.12, 0.18, 0.27, 0.40   0.0, 0.2, 0.4, 0.8
typ    0.045, 0.09, 0.135, 0.20, 0.30 0.0, 0.15, 0.3, 0.6
fast   0.035, 0.07, 0.105, 0.16, 0.24 0.0, 0.1, 0.2, 0.4
====== ============================== ========================

Each view now takes 131 s (slow), 165 s (typ) and 137 s (fast) with four
threads, for 25 timing updates, and 0.72 GB. The model before the
tables were extended is byte-identical to R10's and is still kept as ``prf_part_CORNER_underated.lib``.

Results
-------

``tests/flat_timing/run.sh`` on T17 with R10's views and with the new
views written from R10's database. Worst optimism over all 1,124
partition pins (1,128 in shift mode), positive where the view reads more
slack than the flat netlist, and largest pessimism, in ns:

========== ================== ================== ================== ==================
run        R10 views, setup   R10 views, hold    new views, setup   new views, hold
           optimism / pess.   optimism / pess.   optimism / pess.   optimism / pess.
========== ================== ================== ================== ==================
func slow  0.021 / 0.187      0.006 / 0.155      0.012 / 0.003      0.003 / 0.010
shift slow 0.021 / 0.187      0.006 / 0.155      0.012 / 0.003      0.003 / 0.010
func fast  0.013 / 0.084      0.002 / 0.052      0.004 / 0.001      0.011 / 0.004
shift fast 0.013 / 0.084      0.002 / 0.052      0.004 / 0.001      0.011 / 0.004
========== ================== ================== ================== ==================

The outputs of ``u_part_nw`` now agree within 0.004 ns in setup at the
slow corner. All four runs pass, with the flat slacks unchanged (setup
+0.034 ns and hold +0.146 ns slow, hold +0.045 ns fast), since the flat
session does not read the views. The reference registers stay 0.7 ps
apart (slow) and 0.1 ps (fast).

With the pessimism gone, what remains shows the lumped clock load. At
the slow corner the inputs read 0.001 to 0.012 ns more setup slack than
flat and 0.002 to 0.010 ns less hold slack, the sign of a capture edge
that comes late in the view session. The worst hold optimism is
0.011 ns at ``u_part_ne/res_data[37]`` (fast), where every other input
and output is within 0.003 ns. The check's tolerance is now 0.03 ns
(it was 0.06 ns), and all four runs pass at it. The fault run with the
model as ``write_timing_model`` wrote it still fails, 0.097 ns optimistic
in hold at ``u_part_ne/feed_data[52]`` and 0.293 ns in setup at
``u_part_ne/mbist_start``. The view stage stops when a table of the
written view still has a single edge; R10's slow view has 457 such
tables and the new one none.

Open
----

* The lumped clock load remains. It would go away if the top's tree
  did not hang its own registers on the partitions' leaf nets, or if the
  view gave its clock pin the effective load that the driver sees. On a
  tree whose leaf buffers differ from T17's it can again move the
  reference registers by more than the check's 5 ps.
* The 0.011 ns at ``u_part_ne/res_data[37]`` (fast, hold) was not
  traced. The worst hold path through that pin reads 0.3646 ns through
  the new view and 0.3676 ns flat, so the difference lies on another
  path end behind the top's buffer ``u_job/u_results/wire28039``.
* The top was not built again with the new views, so sign-off of a top
  timed with them was not run. The typical view was written but not
  compared, and the rerun's 0.062 ns was not reproduced here.
* The views are now close to flat timing on both sides, so the inputs'
  hold no longer has the 0.04 to 0.16 ns of pessimism that R10's views
  gave. The top's fix stage keeps its 0.05 ns of hold margin at
  partition pins.
