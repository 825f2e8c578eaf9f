Modenal-PRF specification
=========================

Modenal-PRF refines candidate poses of an edge template against a region of
interest (ROI) of unit image gradients, for the alignment camera of a die
bonder. For each candidate it runs Gauss-Newton iterations on the pose
(x, y, angle) until the step falls below a threshold, then ranks the
candidates. It is built in IHP SG13G2 at 120 MHz as two levels: one hardened
partition, ``prf_part``, placed four times, and the top, ``prf_top``, which
holds the spine between the partitions.

The ports, registers and word formats are in the interface description
(``interface.rst``). This document gives the behaviour, the arithmetic, the
pipeline, the clocking and the floorplan. The reference model in ``model/``
follows it bit for bit.

Normal operation
----------------

A job runs in this order:

1. The host makes the gradient link known to be at a region boundary
   (SYNC or a drain, see `Gradient link`_), then arms a load. The gradient
   engine streams the ROI, 64 columns by 32 rows, two horizontally adjacent
   pixels a beat in raster order (1,024 beats). The top passes each accepted
   beat to all four partitions, and each partition writes its own copy into
   its four banks. After the 1,024th beat ROI_VALID is set and the core
   returns to IDLE.
2. The host writes the template (1 to 512 points) and the candidate table
   (1 to 64 candidates, word 0 of each) through the RAM windows, sets the job
   parameters and writes START.
3. The top prepares each candidate (sine and cosine of its angle, cleared
   results) and then runs passes. Candidates form fixed groups of four by
   index, and each pass scores one group: slot s of the group is scored by
   partition s. A slot whose candidate is missing or has stopped gets an idle
   pose and adds nothing.
4. In a pass the top sends each partition its pose, then broadcasts the
   template points, one every II cycles. Each partition transforms the point,
   reads the 2x2 neighbourhood from its four banks, interpolates, scores and
   accumulates the 3x3 normal equations.
5. At the end of the pass each partition streams 11 result words into the
   group's result buffer. The solver solves each candidate's system, clamps
   the step, applies the stop test and writes the table.
6. When every candidate has stopped, the top ranks them, writes the ranks,
   sets DONE and raises ``irq_done`` if enabled.

The wafer-map pipeline is independent of all of this. ``wmap_out`` equals
``wmap_in`` from exactly two core cycles earlier, in every mode and through
both resets.

Number formats
--------------

All values are two's complement unless marked unsigned. ``sra(v, n)`` is
``floor(v / 2**n)``, an arithmetic right shift. ``satN(v)`` clamps ``v`` to
the signed N-bit range.

=================== =========== =============================================
item                format      note
=================== =========== =============================================
gradient gx, gy     Q1.14, 16 b unit vector, so ``|g| <= 1.0`` (16384)
template ox, oy     Q7.8, 16 b  offset from the template origin in pixels
template tx, ty     Q1.14, 16 b unit edge gradient
pose x, y           Q7.8, 16 b  pixels, saturating
pose angle          16 b        unsigned, 1/65536 turn, wraps
pose scale          Q2.14, 16 b unsigned, fixed per candidate
cos, sin            Q1.14, 16 b from the CORDIC, within [-16384, 16384]
sc, ss              Q2.14, 16 b scale times cos and sin, saturated
Jacobians jx, jy    Q.14, 19 b  per pixel
Jacobian ja         Q.14, 24 b  per radian, saturated
sums                48 b        Q.14, see `Accumulate`_
=================== =========== =============================================

The formats follow from the error budget of the refinement. A pixel
gradient of Q1.14 resolves 6e-5 of a unit vector, far below the noise of
the camera's gradient engine. Positions carry 8 fraction bits, so the
bilinear weights have 1/256 pixel steps, and the pose resolves 1/256 pixel.
Every multiply keeps its exact product and every shift is a
floor, so the reference model reproduces each bit. The largest terms are
bounded in `Accumulate`_, and none of the 48-bit sums can overflow for
512 points.

Partition arithmetic
--------------------

Pose
~~~~

The partition holds one pose for the pass: x, y, sc, ss, cos, sin and an
active bit. The top computes ``sc = sat16(sra(scale * cos, 14))`` and
``ss = sat16(sra(scale * sin, 14))``.

Transform
~~~~~~~~~

For a point (ox, oy, tx, ty)::

    ux  = sra(sc*ox - ss*oy, 14)          rotated, scaled offset, Q.8
    uy  = sra(ss*ox + sc*oy, 14)
    px  = x + ux                          position, Q.8, 19 b
    py  = y + uy
    tpx = sat16(sra(cos*tx - sin*ty, 14)) rotated template gradient, Q1.14
    tpy = sat16(sra(sin*tx + cos*ty, 14))

Address
~~~~~~~

``x0 = sra(px, 8)``, ``fx = px mod 256``, ``y0 = sra(py, 8)``,
``fy = py mod 256``. The point is in range when the pose is active,
``0 <= x0 <= 62`` and ``0 <= y0 <= 30``. An out-of-range point changes no
sum. Pixel (r, c) is stored in bank {r[0], c[0]} at address
{r[4:1], c[5:1]}, so the four neighbours (y0, x0), (y0, x0+1), (y0+1, x0)
and (y0+1, x0+1) lie in four different banks. The bank of column parity 0
reads column address ``(x0 + 1) >> 1`` and the bank of column parity 1
reads ``x0 >> 1``; rows follow the same rule. The parity swap then orders
the four words into v00, v01, v10, v11 by x0[0] and y0[0].

Interpolate
~~~~~~~~~~~

For each component v of {gx, gy}::

    dx0 = v01 - v00
    dx1 = v11 - v10
    top = 256*v00 + fx*dx0
    bot = 256*v10 + fx*dx1
    dv  = bot - top
    val = sra(256*top + fy*dv, 16)          bilinear value, Q1.14
    ddx = sra(256*dx0 + fy*(dx1 - dx0), 8)  derivative in x, Q.14 per pixel
    ddy = sra(dv, 8)                        derivative in y, Q.14 per pixel

This gives gx, gy, and the derivatives gxx, gxy (of gx in x and y) and gyx,
gyy (of gy in x and y).

Score
~~~~~

::

    dot = sra(tpx*gx + tpy*gy, 14)                     Q.14
    r   = 16384 - dot                                  residual
    jx  = sra(tpx*gxx + tpy*gyx, 14)
    jy  = sra(tpx*gxy + tpy*gyy, 14)
    jr  = sra(tpx*gy - tpy*gx, 14)                     rotation of t'
    ja  = sat24(sra(ux*jy - uy*jx, 8) + jr)            per radian

The refinement minimizes the sum of r squared over the in-range points. The
Jacobian of ``dot`` is (jx, jy, ja), so the Gauss-Newton step is
``H^-1 b`` with H and b below, added to the pose.

Accumulate
~~~~~~~~~~

A pass start clears the sums. For each in-range point::

    Hxx += sra(jx*jx, 14)    Hxy += sra(jx*jy, 14)    Hxa += sra(jx*ja, 14)
    Hyy += sra(jy*jy, 14)    Hya += sra(jy*ja, 14)    Haa += sra(ja*ja, 14)
    bx  += sra(jx*r, 14)     by  += sra(jy*r, 14)     ba  += sra(ja*r, 14)
    score += dot             count += 1

The nine products run on NMAC multiply-accumulators of 24 by 24 bits,
product k on accumulator k mod NMAC. abs(jx) and abs(jy) stay below 2^18 (a
difference of two Q1.14 values times a unit vector), abs(r) below 2^16, and
abs(ja) is saturated to 2^23, so one product is below 2^33 after the shift and
512 of them below 2^42.

Pipeline
~~~~~~~~

Point latency counts from the clock edge at which the template macro
samples the point's address to the edge after which the sums include the
point. The limit is 18 cycles. Every stage but accumulate runs once a
cycle; the accumulators take II = ceil(9 / NMAC) cycles per point, and the
top sends one point every II cycles.

=================== ====== ====== ====== ======
stage               NMAC 2 NMAC 3 NMAC 4 NMAC 5
=================== ====== ====== ====== ======
template read, top  1      1      1      1
feed register       1      1      1      1
transform           2      2      2      2
address             1      1      1      1
bank read           1      1      1      1
parity swap         1      1      1      1
interpolate         2      2      2      2
score               3      3      3      3
accumulate          7      5      5      4
total               19     17     17     16
II (cycles/point)   5      3      3      2
=================== ====== ====== ====== ======

Accumulate takes II cycles to select the operands of each multiplier slot
by slot, one cycle to multiply the last slot and one to add its product into
its sum. Score registers the two products of the angle Jacobian before it
sums them. Both registers were added after the first placement, where every
stage with a multiplier missed the slow corner by 1.7 to 1.9 ns, and NMAC 2
then exceeds the 18-cycle limit. Pose words and pass markers travel through the
pipeline in order with the points: a pose word takes effect at the
transform stage, a start marker clears the sums at the accumulate stage,
and an end marker copies the sums into the result register there. The top
can therefore send the next pass's pose while the last points of a pass are
still in the pipeline.

After an end marker reaches the accumulate stage the partition streams its
11 result words on ``res_valid`` and ``res_data``, one a cycle, in the order
Hxx, Hxy, Hxa, Hyy, Hya, Haa, bx, by, ba, score, count. An idle pose gives
zeros.

The feed must keep three spacings, which the pass sequence below always
does: an end marker comes at least one cycle after the last point, a start
marker more than II cycles after the previous end marker, and end markers
at least 11 cycles apart. Pixel beats and points are never in the pipeline
together. The point count is 10 bits wide and MIN_POINTS is compared with
it.

NMAC is a parameter of ``prf_pkg`` (2 to 5) and is 3 in this design. We
set it from the cell counts of the partition at synthesis and after global
placement with repair, for each value, with the flow and RTL of the
registered multiplier stages (``scripts/nmac_sweep.sh``):

====== ======== ============= ============
NMAC   latency  synthesized   placed
====== ======== ============= ============
2      19       52,540        66,542
3      17       53,867        65,757
4      17       58,725        71,891
5      16       60,745        74,706
====== ======== ============= ============

Every count is far above the planned 18,000, because the kit has no
full-adder cell. NMAC 2 misses the 18-cycle limit, and NMAC 3 has the
fewest placed cells of all, so it comes nearest the plan. Placement repair
added 10,894 buffers at NMAC 2 against 8,730 at NMAC 3, which outweighs
the smaller multiplier array of NMAC 2.

The plan's cell counts are corrected to the measured ones. The first
estimate assumed a full-adder cell, and without one every multiplier and
adder is built from two-input gates. No function is added or left out to
move a count.

==================== ============== ================ ====================
count                first estimate corrected plan   measured, run
==================== ============== ================ ====================
partition, synthesis                about 54,000     53,905, R6
partition, placed    18,000         about 68,000     68,442, R6
top, synthesis       13,000         about 30,000     29,842, T8
==================== ============== ================ ====================

Top arithmetic
--------------

Sine and cosine
~~~~~~~~~~~~~~~

The angle a (16 bits) is split into the quadrant ``q = a[15:14]`` and the
remainder ``r = a[13:0]``. A 16-step CORDIC rotates in units of 2^-22 turn::

    z = r << 6,  x = 39797,  y = 0
    for i in 0..15:
        if z >= 0:  x, y, z = x - sra(y, i), y + sra(x, i), z - ATAN[i]
        else:       x, y, z = x + sra(y, i), y - sra(x, i), z + ATAN[i]
    c = clamp(sra(x + 2, 2), -16384, 16384)
    s = clamp(sra(y + 2, 2), -16384, 16384)

with ATAN = 524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215,
2608, 1304, 652, 326, 163, 81, 41, 20 (``round(atan(2^-i) / 2pi * 2^22)``)
and 39797 = round(K * 2^16) for the CORDIC gain K. The quadrant then gives
(cos, sin) = (c, s), (-s, c), (-c, -s) or (s, -c) for q = 0, 1, 2, 3. The
result lies within 3 LSB of the rounded cosine and sine (sin 0 gives 1).

The refinement does not settle to better than about 1/16 pixel, because
the Jacobian of the score vanishes at the optimum and the floored products
bias b by about half an LSB a point. The reset values of STEP_THR and
ASTEP_THR (1/8 pixel, 32/65536 turn) sit above that floor.

Solve
~~~~~

For one candidate, with H the symmetric matrix of the six sums (index 0 for
x, 1 for y, 2 for angle) and b the three right-hand sums:

1. If count < MIN_POINTS the candidate is singular.
2. k is the smallest shift for which every ``sra(v, k)`` of the nine H and b
   sums lies in [-2^23, 2^23). All nine are shifted by k.
3. Cofactors::

       C00 = H11*H22 - H12*H12    C01 = H02*H12 - H01*H22
       C02 = H01*H12 - H02*H11    C11 = H00*H22 - H02*H02
       C12 = H01*H02 - H00*H12    C22 = H00*H11 - H01*H01
       det = H00*C00 + H01*C01 + H02*C02
       n0  = C00*b0 + C01*b1 + C02*b2
       n1  = C01*b0 + C11*b1 + C12*b2
       n2  = C02*b0 + C12*b1 + C22*b2

4. If ``det = 0`` or ``|det| < DET_MIN * 2^40`` the candidate is singular.
   DET_MIN is a bound on the shifted determinant, so it also rejects
   well-conditioned systems of few points. At 0 only a zero determinant is
   singular.
5. ``dx = div(256*n0, det)``, ``dy = div(256*n1, det)`` (Q7.8 pixels) and
   ``da = div(10430*n2, det)`` (1/65536 turn per radian is 10430.38). ``div``
   truncates toward zero and saturates the magnitude at 2^17 - 1.
6. dx and dy are clamped to +-min(MAX_STEP, 0x7FFF), da to
   +-min(MAX_ASTEP, 0x7FFF), so every step fits its 16-bit field.

Products are exact (det and n need 74 bits). The top has one multiplier and
one divider, shared by all candidates.

The multiplier takes a 24-bit and a 25-bit operand and has two register
stages: three partial products split at bits 8 and 16 of the second
operand, then their sum. A product is therefore read three cycles after its last operand
is loaded. Each cofactor term takes eight cycles at one fetched sum a
cycle, and its two chunk products reach the accumulator in the second and
third cycles of the next term. A candidate's solve takes 136 cycles from
its start to its result when it is not singular.

Stop test
~~~~~~~~~

The iteration count n of a candidate is the number of its passes solved so
far, this one included. The thresholds apply to the clamped step. The first
rule that applies decides:

================ ========================================== ==============
status           condition                                  pose in table
================ ========================================== ==============
singular (3)     count < MIN_POINTS or small det            scored pose
converged (1)    abs(dx), abs(dy) < STEP_THR, abs(da) <      scored pose
                 ASTEP_THR
limited (2)      n >= ITER_MAX                              scored pose
lost (4)         new pose outside the ROI window            scored pose
running (0)      otherwise                                  new pose
================ ========================================== ==============

The new pose is ``x' = sat16(x + dx)``, ``y' = sat16(y + dy)``,
``a' = (a + da) mod 2^16``, scale unchanged. The ROI window is
0 <= x' <= 63.0 and 0 <= y' <= 31.0. A singular candidate records a step of
zero. After every solve the table holds the pass's score and count (word 1),
the step, n and the status (word 2); word 0 holds the new pose only when the
candidate keeps running, so a stopped candidate keeps the pose that its
score belongs to. Word 3 holds cos, sin, sc and ss of word 0's pose while
the job runs.

Ranking
~~~~~~~

When every candidate has stopped, candidates 0 to CAND_COUNT-1 are ordered:
converged and limited ones first, by score (signed) from high to low and by
index on ties, then singular and lost ones by index. Rank 0 is the first.
Each candidate's rank is written to word 3, whose other bits become zero.

Job control
-----------

Core modes
~~~~~~~~~~

The core side is in exactly one mode: IDLE, LOAD, JOB or BIST. Every
command and every RAM-window access reaches the core through the one
ordered request channel of the clock-domain bridge, and the core decides it
in its current mode.

========= ==================================== ===============================
command   accepted when                        effect
========= ==================================== ===============================
ARM       IDLE and LINK_SYNC                   LOAD; ROI_VALID cleared
DRAIN     IDLE                                 LOAD, draining; beats dropped
ABORT     LOAD                                 IDLE; LINK_SYNC set after a
                                               drain, cleared after a load
SYNC      IDLE                                 LINK_SYNC set
START     IDLE, ROI_VALID, TPL_LEN 1 to 512,   JOB; DONE cleared
          CAND_COUNT 1 to 64, ITER_MAX >= 1
BIST      IDLE                                 BIST; ROI_VALID, BIST_DONE and
                                               BIST_FAIL cleared
========= ==================================== ===============================

A CTRL write with more than one command bit set, a command outside its
mode, a write to a job parameter outside IDLE, an access of another size
than 32 bits, and a RAM-window access outside IDLE are refused: they end
with the two-cycle AHB ERROR response, change nothing, and set the sticky
status bit REFUSED. Register reads are accepted in every mode. The job
parameters keep the values that START checked until the job ends, so the
host can read them but not change them under a running job.

A job ends by itself. A load ends after its 1,024th beat or by ABORT, a
drain only by ABORT. BIST ends when all engines are done. Each end returns
the core to IDLE.

Gradient link
~~~~~~~~~~~~~

The link has no start-of-region marker, so beat alignment rests on the
core knowing that the engine is at a region boundary. LINK_SYNC records
this. It is cleared by a core reset and by an aborted load. The host sets it
either with SYNC, after restarting the engine itself, or with a drain: DRAIN
accepts and drops beats until the host, knowing the engine has finished its
region, writes ABORT. ARM is refused while LINK_SYNC is clear, so a load
after a core reset never starts in the middle of a region.

``grad_ready`` is high in every cycle of LOAD (loading or draining) and low
otherwise. ``grad_valid`` is read only while ``grad_ready`` is high, so the
engine may withdraw a beat while ``grad_ready`` is low. In a load the
receiver accepts exactly 1,024 beats at up to one a cycle and writes beat k
(row k / 32, columns 2(k mod 32) and 2(k mod 32)+1) to every partition in
the cycle after it is accepted.

Passes
~~~~~~

At START the top prepares candidates 0 to CAND_COUNT-1 in order: it clears
words 1 and 2 (status running, n = 0) and writes cos, sin, sc and ss of
word 0's pose to word 3. Candidates from CAND_COUNT on are left untouched.

Group g holds candidates 4g to 4g+3 and is live while any of them runs. The
pass controller visits the live groups in increasing order, cyclically. It
starts group g's pass when the solver has finished g's previous results and
one of the two result buffers is free; otherwise it waits. A pass sends
eight pose words (slot 0 to 3, word 0 then word 1), a start marker, the
TPL_LEN points one every II cycles, and an end marker. The solver takes
result buffers in the order that their passes ended. With two or more live
groups the solver works on one group while another group's pass runs, so
passes run back to back; with one group a pass waits for its own solve.
The pass length is then ``8 + 1 + TPL_LEN * II + 1`` cycles, 1,546 for 512
points at II 3, unless it is shorter than the turnaround from a pass's end
marker to its group's next pose word: about 790 cycles with four solved
candidates and about 250 with one. At II 3, passes of two live groups stop
being back to back below about 250 points.
The final results do not depend on the order of passes, since each
candidate's iterations depend only on its own pose.

BIST
~~~~

Each of the six engines (one in each partition for its four banks, and one
each for the template and table macros in the top) runs March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with solid
backgrounds over every word of its macros, all macros in parallel. An engine
accesses each macro at most once every three cycles, so the bank current in
BIST never exceeds that of refinement. A_MEN and A_BIST_MEN are held low for
one cycle on each side of every A_BIST_EN change. BIST lasts about 15,400
core cycles. At its end BIST_DONE is set and BIST_FAIL holds one bit for
each of the 18 macros. The template and table contents are undefined after
BIST, and ROI_VALID is clear. LINK_SYNC is kept.

Clocks and resets
-----------------

=========== ========= ================================ =======================
clock       port      period                           uncertainty setup/hold
=========== ========= ================================ =======================
core        clk_core  8.333 ns (120 MHz)               250 / 50 ps
AHB fabric  clk_ahb   13.333 ns, asynchronous to core  400 / 50 ps
scan shift  both      50 ns (20 MHz)                   as above
=========== ========= ================================ =======================

Either clock may run at any period from its nominal one to 50 ns, and
either may stop while its own reset is low.

Each domain has its own reset, ``rst_core_n`` and ``rst_ahb_n``, asserted
asynchronously and released through a two-flop synchronizer. The partitions
take the top's synchronized core reset and synchronize it again inside. The
AHB slave's data-phase registers are the one exception, described under AHB
reset alone.

Core reset alone
~~~~~~~~~~~~~~~~

Every core register returns to its reset value: mode IDLE, ROI_VALID and
LINK_SYNC clear, job parameters at their reset values, DONE, BIST_DONE and
REFUSED clear. A running load, job or BIST is abandoned, and the template,
table and bank contents are undefined after a job or BIST that was cut off.
Otherwise the template and table contents are kept. ``grad_ready`` is low
from the reset's assertion. The registers that drive macro pins take the
reset synchronously, so a macro access in progress completes. The AHB end
of the bridge ends a pending transfer with ERROR, unless the core had
already answered it, and answers every access with ERROR until it sees the
core end's ``up`` again. IRQ_EN, being a core register, returns to zero. A
partition leaves reset two cycles after the top's synchronized reset rises
and drops feed words before that. ``irq_done`` falls. The wafer-map
pipeline carries on.

AHB reset alone
~~~~~~~~~~~~~~~

The AHB end returns to reset. While ``rst_ahb_n`` is low the slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, and ``irq_done`` low. The
core side keeps its mode, job, parameters, IRQ_EN and DONE, so a running
job finishes normally and its DONE and interrupt are seen after the reset. A transfer pending
when the reset asserts may or may not take effect, and its response is lost.

The synchronizer holds the AHB logic in reset for two ``clk_ahb`` cycles
after ``rst_ahb_n`` rises, while the fabric may already issue transfers. The
address-phase register therefore has no reset and records every transfer
whose address phase completes (HSEL, HTRANS NONSEQ or SEQ, HREADY high).
The slave holds ``ahb_hreadyout`` low for such a transfer's data phase and
serves it once the bridge has been re-initialized. No transfer is lost or
answered OKAY without being served. To work in those two cycles, the
data-phase registers (``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and
the phase flag) are reset by ``rst_ahb_n`` itself. They rely on the AHB-Lite
rule that HRESETn is released synchronously to HCLK, and the SDC bounds the
release like that of the synchronizers.

Bridge
~~~~~~

The bridge carries one request at a time with a four-phase handshake:
the AHB end raises ``req`` with the request held stable, the core end
performs it and raises ``ack`` with the response held stable, ``req``
falls, then ``ack`` falls. Each end is reset only by its own domain and
drives an ``up`` level that is low in reset. After its reset an end
re-initializes before any new request:

1. The end that was reset holds ``up`` low and waits until the other end
   reports that it has seen it down (``seen_down``).
2. The other end, on seeing ``up`` low, ends what it was doing (the core end
   completes a macro access it has begun and discards the response, the AHB
   end ends a pending transfer with ERROR), drops its own handshake line and
   raises ``seen_down``. An AHB end that is re-initializing itself ends
   nothing once the core end has reported ``seen_down``; see below.
3. The reset end raises ``up``. The other end, on seeing it, drops
   ``seen_down``, and the reset end waits for that before it handles a
   request.

When both ends re-initialize together, as after power-on or overlapping
resets, each reads the other's ``up`` low and each raises ``seen_down``. A
core end that has reported ``seen_down`` is out of reset. The AHB end takes
the core end as reset, and ends a waiting transfer with ERROR, only while
it reads the core end's ``up`` low, and during its own re-initialization
only until the core end has reported ``seen_down``. Otherwise it holds the
transfer and serves it once the bridge is up. The core end reports
``seen_down`` at its fifth ``clk_core`` edge after ``rst_core_n`` rises;
the AHB end's synchronizers settle at its fourth ``clk_ahb`` edge after
``rst_ahb_n`` rises, showing what they sampled at the third.

Because ``up`` stays low until the other end has answered, a reset of any
length is seen, and no acknowledgement from before a reset can be matched
to a request after it. Each step crosses through two-flop synchronizers,
so a re-initialization takes about four cycles of each clock.

``irq_done`` is ``DONE and IRQ_EN`` from the core, passed through a
two-flop synchronizer in the AHB domain.

Test mode
---------

In shift mode (``scan_mode`` high) the flops of each clock domain form
their own chains, 16 chains on ``clk_core`` and 4 on ``clk_ahb`` at the top
and 4 in each partition. The clock gates are transparent, the synchronized
resets are held inactive, and the macros' enables are forced low. The reset
pins still clear both stages of each reset synchronizer and the AHB slave's
data-phase registers, so both ``rst_core_n`` and ``rst_ahb_n`` must be held
high through shift and capture. Scan ports are declared in the RTL, with
the outputs tied low until the chains are stitched in the flow. At the top,
chains 0 to 15 each run first through one partition chain
(``scan_in[4p+c]`` feeds chain c of the partition with part_id p) and then
through the top's own ``clk_core`` flops to ``scan_out[4p+c]``, so each
holds about 1,170 flops. Chains 16 to 19 hold the ``clk_ahb`` flops only.

Floorplan
---------

The die holds four copies of the partition, one in each quarter, and the
top's spine between the west and east pairs. Every size below follows from
the partition side S, which the floorplan stage takes from the synthesized
netlist, so the figures here are those of the first synthesis at NMAC 3 and
move with the RTL.

Partition
~~~~~~~~~

We size the partition as a square whose core holds the cells and the four
banks at 53% utilization. Every flop is counted as its scan twin
(sg13g2_sdfrbpq_1, 63.5 um2), since the flops are swapped before the core is
sized. The kit has no full-adder cell, so the datapath maps to simple gates
and the synthesized partition has 53,867 cells against the plan's 18,000.
The figures below are those of the floorplan of run P6:

* cells after the scan swap: 687,064 um2
* banks: 4 x 79,720 = 318,880 um2
* core side: sqrt(1,005,944 / 0.53) = 1,377.7 um
* partition side S: the core plus margins of 7.68 um (west and east) and
  7.56 um (south and north), which keep it on the 0.48 by 3.78 um site
  grid, rounded up to whole rows, 1,394.82 um

The core is then 1,379.0 by 1,379.7 um at 52.9%.

Two banks line the north edge of the core in R0 and two the south edge in
MX. Their pins are on one long edge, so all four pin edges face the logic
band between them, which is about 950 um tall. No row comes within 10 um of
a bank, which leaves the router room at the 186 pins of each pin edge.
Metal1 to Metal4 are blocked over the banks, so only Metal5 crosses them.

The 146 signal ports sit in the middle third of the east edge on Metal3, in
the order scan, BIST, results, clock and reset, identity, feed from south to
north, 7 tracks (2.94 um) apart. The top mirrors the NE and SE copies (MY),
which puts their ports on the spine side in the same vertical order. Signals
route on Metal2 to Metal5, with Metal1 left to the cells' pins and rails.

Bank reads
~~~~~~~~~~

The bank read path starts at the macro clock and ends in a capture register
with no logic between. At the slow corner the banks' clock-to-output is
6.45 ns, so with the 5% derate (6.77 ns), 250 ps of setup uncertainty and a
setup time of about 0.35 ns, about 0.9 ns remains for the wire and the
skew between the macro and the register. The capture registers must
therefore be placed within about 30 um of the pin edge, which the 10 um
keep-out allows.

Die and spine
~~~~~~~~~~~~~

* Spine width: 20 + 784.5 (top macros) + 20 + 150 (wafer-map corridor) +
  20, rounded to 1,000 um.
* Die width: 2S + 1,000 + 20 = 3,809.64 um, with the partitions 10 um inside
  the west and east edges and against the spine.
* Die height: 2S + 40 + 20 = 2,849.64 um, with 10 um insets at the north and
  south edges and a 40 um channel between the north and south partitions.

NW and SW are placed in R0, NE and SE in MY. The template macro sits at the
south end of the spine with its pins facing north and the table macro at
the north end with its pins facing south, both in the spine's west part.
The wafer-map corridor runs along the spine's east side on Metal2 and
Metal4, with stage 1 next to the south pins and stage 2 next to the north
pins. Each stage stands in eight columns of 32 flops in bit order, one flop
on every other row, in an array of 134 x 242 um that no other cell may
enter, and the bus ports take no port buffers. Packed on every row, the
arrays left 32 vertical nets to each 16.8 um column and overflowed global
routing.

The west channel (between NW and SW) carries the 156 gradient, AHB and
interrupt nets from the west edge straight to the spine. At 0.42 um pitch
its 40 um give 95 tracks on Metal3 and 95 on Metal5, 190 in all. Only port
buffers are placed in it, at its two ends.

Top ports
~~~~~~~~~

=============================================== =================== ==============
ports                                           edge                layers
=============================================== =================== ==============
grad_*, ahb_*, clk_ahb, rst_ahb_n, irq_done     west, channel       Metal3, Metal5
wmap_in                                         south, corridor     Metal2, Metal4
wmap_out                                        north, corridor     Metal2, Metal4
clk_core, rst_core_n, scan_*                    south, spine        Metal2, Metal4
=============================================== =================== ==============

Port budgets
~~~~~~~~~~~~

Input and output delays count from the mean clock arrival at the
registers, with an sg13g2_buf_4 driver on every input and a 10 fF load on
every output:

=================================== ============ ===================
ports                               clock        budget in and out
=================================== ============ ===================
gradient link                       clk_core     3.3 ns
wafer-map bus                       clk_core     4.6 ns
AHB-Lite, irq_done                  clk_ahb      6.0 ns
scan chains 0 to 15, scan_en        clk_core     a quarter cycle
scan chains 16 to 19                clk_ahb      a quarter cycle
every port of the partition         clk_core     half a cycle
=================================== ============ ===================

Every partition port is registered at its pin, so the top and the
partition each get half a cycle (4.17 ns) of a path between them. The
scan ports are static in functional operation, and the chains into the
north partitions run from the south edge across the die, so they take only
a quarter cycle there. Shift mode keeps the other budgets and gives the
scan ports half a shift cycle (25 ns). The reset inputs
and the crossings between clk_core and clk_ahb are bounded by maximum
delays instead (half a core cycle for the resets, one core cycle for the
crossings), with no hold check.

Power
-----

Supply enters at six taps per rail on TopMetal2, three on the north edge
and three on the south edge, at 1/6, 1/2 and 5/6 of the die width. The
limit is a static drop of 2% at 1.25 times the power of the virus run
(``+test=virus``), which is 1.6% at the virus power that sign-off measures.
The drops of the two levels add along the path, so we split it:

* partition: 0.5% (6.0 mV at 1.2 V), from its TopMetal1 pins to its cells
* top: 1.1% (13.2 mV), from the taps to every cell and partition pin

Partition grid
~~~~~~~~~~~~~~

* Metal1 rails (0.44 um) along every row.
* TopMetal1 stripes 2.4 um wide at a pitch of 25.2 um for each net, VDD and
  VSS 12.6 um apart, joined to the rails by via stacks at every crossing.
  The stripes are the partition's supply pins. Until run R6 they were 3.2 um
  wide at 50.4 um, and R6's virus map put the worst drop on the rails
  halfway between stacks, so R7 halved the pitch. 2.4 um is the narrowest
  stripe that holds the top's TopVia2 with its enclosure.
* Over each bank, Metal5 stripes 2.0 um wide at 24 um pitch cross the
  bank's Metal4 supply pins and join the TopMetal1 stripes above.
* No Metal5 over the logic band, where it is a signal layer.

Each crossing has 8 cuts on each of Via1 to Via4 (20 ohm a cut) and 3 on
TopVia1 (4 ohm), about 11 ohm in all. We take the virus power of a
partition as about 40 mW, four fifths of the plan's 200 mW by cell count,
so 33 mA a rail over about 1.5 mm2 of logic, or 22 nA/um2. Where the
multiplier arrays make hot spots of four times that, a VDD rail (serving
two rows, 7.56 um) draws 0.67 uA/um, each stack feeds 25.2 um of rail
(17 uA, 0.19 mV), and the rail between stacks adds I r P^2 / 8 = 0.02 mV
(0.31 ohm/um). That is about 0.2 mV against the 6.0 mV share (0.5 mV at
the first pitch of 50.4 um). Every TopMetal2 strap of the top crosses a
TopMetal1 stripe of each net within 12.6 um.

Top grid
~~~~~~~~

At the plan's 200 mW (167 mA a rail) each tap carries 28 mA. The current is
drawn all along the 1,425 um from each edge to the middle of the die, so a
trunk of width w from a tap drops I R / 2 = 28 mA x 0.0145 ohm x 1,425 um /
(2 w). To keep that to half of the top's share (6.6 mV), each tap has a
vertical TopMetal2 trunk at least 44 um wide. We draw them 48 um wide
(6.0 mV), with the VDD trunk west and the VSS trunk east of the tap
position, 5 um apart.

Horizontal TopMetal2 straps, 20.16 um wide at 50.4 um pitch for each rail
(40% of the die) with 5.04 um between them, spread the current from the
trunks. They were 15.12 um wide until run T10, whose virus map put the
worst drop on the straps between the middle trunks and the east edge of
the spine. Both rails share
TopMetal2, so every strap stops 5 um short of each trunk of the other rail.
A strap section between two tap positions is then fed from one end only,
which adds about 0.5 mV over its 1,160 um. One strap of each rail lies over
the west and east channels. TopMetal1 stripes, 5 um wide at 50.4 um pitch
for each rail, feed the cells and macros of the spine and the channels, and
the straps reach the partitions' TopMetal1 pins through TopVia2 wherever
they cross. The stock grid (2.2 um straps at 75.6 um pitch) would drop
about 60 mV. These figures are estimates from the plan's power, and
sign-off's IR check on the virus run holds both levels to their shares.
