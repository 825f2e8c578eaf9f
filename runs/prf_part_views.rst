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
