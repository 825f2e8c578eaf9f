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
