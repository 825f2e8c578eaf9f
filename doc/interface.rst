Modenal-PRF interface
=====================

This is what the host, the gradient engine and the inspection channel see of
Modenal-PRF, and what the top sees of each partition. The behaviour behind
it is given in the Modenal-PRF specification.

Ports of prf_top
----------------

=================== ===== ===== ======== =====================================
port                dir   width clock    function
=================== ===== ===== ======== =====================================
clk_core            in    1              core clock, 120 MHz
rst_core_n          in    1     async    core reset, active low
grad_valid          in    1     clk_core beat valid
grad_ready          out   1     clk_core beat accepted when both high
grad_data           in    64    clk_core two pixels, see `Gradient beat`_
clk_ahb             in    1              AHB fabric clock, 75 MHz
rst_ahb_n           in    1     async    AHB reset, active low
ahb_hsel            in    1     clk_ahb  AHB-Lite slave select
ahb_haddr           in    13    clk_ahb  byte address
ahb_htrans          in    2     clk_ahb  IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite          in    1     clk_ahb  write
ahb_hsize           in    3     clk_ahb  only 2 (32 bits) is accepted
ahb_hwdata          in    32    clk_ahb  write data
ahb_hready          in    1     clk_ahb  bus ready
ahb_hrdata          out   32    clk_ahb  read data
ahb_hreadyout       out   1     clk_ahb  slave ready
ahb_hresp           out   1     clk_ahb  0 OKAY, 1 ERROR
irq_done            out   1     clk_ahb  DONE and IRQ_EN, level
wmap_in             in    256   clk_core wafer-map bus from the south
wmap_out            out   256   clk_core wmap_in two cycles earlier
scan_en             in    1              shift enable
scan_mode           in    1              test mode, static
scan_in             in    20             chains 0 to 15 core, 16 to 19 AHB
scan_out            out   20             chain outputs
=================== ===== ===== ======== =====================================

``wmap_out`` carries no reset and no valid. Bit 0 is the westmost bit at
both edges. Ports of the AHB and gradient interfaces accept nothing while
the logic behind them is in reset: ``grad_ready`` is low and an AHB access
to the core side ends with ERROR.

Ports of prf_part
-----------------

=================== ===== ===== ============================================
port                dir   width function
=================== ===== ===== ============================================
clk_core            in    1     core clock
rst_core_n          in    1     synchronized core reset from the top
part_id             in    2     slot number, tied at the top
feed_valid          in    1     feed word valid
feed_kind           in    2     0 pixel, 1 pose, 2 point, 3 marker
feed_addr           in    10    see `Feed words`_
feed_data           in    64    see `Feed words`_
res_valid           out   1     result word valid
res_data            out   48    result word
mbist_start         in    1     BIST run request, level
mbist_done          out   1     BIST finished, held while mbist_start
mbist_fail          out   4     one bit per bank, valid with mbist_done
scan_en             in    1     shift enable
scan_mode           in    1     test mode
scan_in             in    4     chain inputs
scan_out            out   4     chain outputs
=================== ===== ===== ============================================

Every partition input is registered next to its pin, and every output
comes from a register. All four copies see the same feed. Slot s is the
partition with ``part_id`` s: NW 0, NE 1, SW 2, SE 3.

Gradient beat
-------------

Beat k of a load carries row ``k / 32`` and columns ``2 (k mod 32)`` and
``2 (k mod 32) + 1``:

======== ===================================
bits     field
======== ===================================
15:0     gx of the even column, Q1.14
31:16    gy of the even column
47:32    gx of the odd column
63:48    gy of the odd column
======== ===================================

Register map
------------

All registers are 32 bits at 32-bit aligned addresses. Only 32-bit
accesses are accepted. Addresses from 0x044 to 0x7FF read as zero and
ignore writes. Bits outside the listed fields read zero. "Param" registers are written only in IDLE. What each
request does in each mode is given under `Requests in each mode`_.

====== =========== ====== ====== ==============================================
offset name        access reset  fields
====== =========== ====== ====== ==============================================
0x000  ID          RO     note 1 [31:16] 0x5052, [15:8] version 1, [3:0] NMAC
0x004  CTRL        WO     0      [0] ARM [1] START [2] BIST [3] ABORT [4] DRAIN
                                 [5] SYNC; reads zero
0x008  STATUS      RO/W1C 0      [1:0] MODE, [2] DRAINING, [4] ROI_VALID,
                                 [5] LINK_SYNC, [8] DONE (W1C), [9] REFUSED
                                 (W1C), [10] BIST_DONE (W1C), [11] BIST_FAIL
                                 (any bit of BIST_MAP)
0x00C  IRQ_EN      RW     0      [0] raise irq_done on DONE
0x010  TPL_LEN     Param  0      [9:0] template points, 1 to 512
0x014  CAND_COUNT  Param  0      [6:0] candidates, 1 to 64
0x018  STEP_THR    Param  0x0020 [15:0] Q7.8 pixels, unsigned
0x01C  ASTEP_THR   Param  0x0020 [15:0] 1/65536 turn, unsigned
0x020  MAX_STEP    Param  0x0400 [15:0] Q7.8 pixels, unsigned
0x024  MAX_ASTEP   Param  0x0400 [15:0] 1/65536 turn, unsigned
0x028  ITER_MAX    Param  10     [7:0] passes per candidate, 1 to 255
0x02C  MIN_POINTS  Param  16     [9:0] in-range points for a solve
0x030  DET_MIN     Param  1      [15:0] singular below DET_MIN * 2^40, or at 0
0x034  BIST_MAP    RO     0      [17:0] failing macros, see below
0x038  PASS_COUNT  RO     0      [15:0] passes run in the last job
0x03C  PASS_SPAN   RO     0      [31:0] core cycles from the first pass's first
                                 pose word to the last pass's end marker
0x040  JOB_CYCLES  RO     0      [31:0] core cycles from START to DONE
====== =========== ====== ====== ==============================================

Note 1: ID reads 0x5052_0103 at NMAC 3.

Access rules:

* An access of another size than 32 bits, or a word access with
  ``ahb_haddr[1:0]`` not zero, is refused.
* Bits [31:6] of CTRL are ignored.
* Bits above a field are dropped on a write (TPL_LEN written with
  0xFFFF_FE00 reads 0x200). Ranges are checked only by START.
* DRAIN leaves ROI_VALID as it was. ARM and a completed load leave
  LINK_SYNC set.
* BIST_MAP, and so STATUS[11], holds until the next BIST or a core reset.

MODE is 0 IDLE, 1 LOAD, 2 JOB, 3 BIST. BIST_MAP bit 4p+b is bank b of
partition p (b = 2 row parity + column parity), bit 16 is the template
macro and bit 17 the table macro. PASS_COUNT, PASS_SPAN and JOB_CYCLES
are cleared by START and count while the job runs. With passes back to
back, PASS_SPAN / PASS_COUNT is the pass length.

RAM windows
-----------

Both windows are accessible only in IDLE. A 64-bit word takes two 32-bit
accesses, the low half at the lower address, and each is one macro access
through the macro's bit mask.

============== ========== =====================================================
offsets        memory     address
============== ========== =====================================================
0x0800-0x0FFF  table      word w = offset[10:3], half = offset[2];
                          candidate w / 4, word w mod 4
0x1000-0x1FFF  template   point offset[11:3], half = offset[2]
============== ========== =====================================================

Template point word: [15:0] ox, [31:16] oy (Q7.8), [47:32] tx, [63:48] ty
(Q1.14).

Candidate table, four words per candidate:

==== ============ ========== =====================================================
word written by   when       fields
==== ============ ========== =====================================================
0    host, core   any        [15:0] x, [31:16] y (Q7.8), [47:32] angle,
                             [63:48] scale (Q2.14)
1    core         job        [47:0] score, [57:48] count, rest zero
2    core         job        [15:0] dx, [31:16] dy, [47:32] da, [55:48] n,
                             [58:56] status, rest zero
3    core         job        during the job [15:0] cos, [31:16] sin, [47:32] sc,
                             [63:48] ss of word 0; after it [5:0] rank, rest
                             zero
==== ============ ========== =====================================================

Status is 0 running, 1 converged, 2 limited, 3 singular, 4 lost.

Feed words
----------

The top drives the feed bus for one cycle per word. Pixel words carry a
beat, pose words a slot's pose, point words a template point, and markers
the pass boundaries:

============ ======================== ==========================================
kind         feed_addr                feed_data
============ ======================== ==========================================
0 pixel      beat index k             the beat
1 pose       [9:8] slot, [0] word     word 0: [15:0] x, [31:16] y, [47:32] sc,
                                      [63:48] ss; word 1: [15:0] cos,
                                      [31:16] sin, [32] active
2 point      point index              the template point word
3 marker     [0] 0 start, 1 end       zero
============ ======================== ==========================================

A partition takes pose words whose slot equals its ``part_id`` and ignores
the rest. Pixel beat k writes bank {r[0], 0} and bank {r[0], 1} of row
r = k / 32 at address {r[4:1], k[4:0]}.

Results
-------

After an end marker, each partition drives ``res_valid`` for 11
consecutive cycles with ``res_data`` in the order Hxx, Hxy, Hxa, Hyy, Hya,
Haa, bx, by, ba, score, count (count in bits [9:0], the rest zero). The top
always accepts them; a pass starts only when a result buffer is free.
After the count word ``res_data`` keeps it until the next end marker, also
in test mode, where the result register shifts every cycle.

Where requests meet
-------------------

Every command, register access and window access reaches the core through
the one request channel of the bridge. The core decides them one at a time,
in the order the AHB issued them, each in the mode that is current when it
is decided. A refused request ends with the two-cycle ERROR response,
changes nothing and sets REFUSED. IDLE and BUSY transfers, and transfers
with ``ahb_hsel`` low, get a zero-wait OKAY and never reach the core.

The last column of each table below names the testbench run that checks the
rule. Rules that no run checks are listed under `Untested rules`_.

Requests in each mode
~~~~~~~~~~~~~~~~~~~~~

============================= ========= ========= ========= ========= ==================
request                       IDLE      LOAD      JOB       BIST      checked by
============================= ========= ========= ========= ========= ==================
register read                 served    served    served    served    modes, mbist,
                                                                      virus
RAM-window read or write      served    refused   refused   refused   modes, mbist
parameter write               written   refused   refused   refused   modes, mbist
IRQ_EN write                  written   written   written   written   modes
STATUS write (W1C)            served    served    served    served    modes, mbist
write to RO or reserved       no effect no effect no effect no effect modes
CTRL with no command bit      no effect no effect no effect no effect modes
ARM                           note 1    refused   refused   refused   link, modes, mbist
DRAIN                         accepted  refused   refused   refused   link, modes
SYNC                          accepted  refused   refused   refused   modes
ABORT                         refused   accepted  refused   refused   link, modes
START                         note 2    refused   refused   refused   modes, mbist
BIST                          accepted  refused   refused   refused   mbist, modes
two or more command bits      refused   refused   refused   refused   modes
size not 32 bits, unaligned   refused   refused   refused   refused   modes
============================= ========= ========= ========= ========= ==================

Note 1: accepted only with LINK_SYNC set. Note 2: accepted only with
ROI_VALID set and the parameters in range (Core modes in the
specification).

A write of "no effect" ends OKAY. IRQ_EN and the W1C bits of STATUS take
effect in every mode, so the host can enable the interrupt or clear REFUSED
under a running job.

While a job or a BIST runs, a register read returns these values:

=============================== =============================== ===================
register                        JOB                             BIST
=============================== =============================== ===================
STATUS                          MODE 2, DONE clear (START       MODE 3, ROI_VALID,
                                cleared it)                     BIST_DONE and
                                                                BIST_FAIL clear
TPL_LEN to DET_MIN              the values that START checked   unchanged
PASS_COUNT, PASS_SPAN,          the running job's counts in the the last job's
JOB_CYCLES                      cycle the read is decided
BIST_MAP                        the last BIST's result          zero
=============================== =============================== ===================

The modes run checks the parameters and STATUS under a job, the virus run
polls PASS_COUNT under a job, and the mbist run checks STATUS under BIST.

Shared memories
~~~~~~~~~~~~~~~

The macros are shared by mode:

=========== ============ ============ ========================== ============
memory      IDLE         LOAD         JOB                        BIST
=========== ============ ============ ========================== ============
banks       none         pixel beats  point reads                BIST engine
template    RAM window   none         point reads                BIST engine
table       RAM window   none         preparation, solver        BIST engine
                                      updates, ranking
=========== ============ ============ ========================== ============

Since the core is in exactly one mode, a window access never meets a job's
or BIST's access to the same macro, and a job's last table write (the last
rank) is made no later than the clock edge that sets DONE. The exception is
the last pixel beat of a load. Its bank write is made three core cycles
after the core has left LOAD. A START, ARM, DRAIN or window access decided
in those cycles meets nothing, since none of them uses the banks that early.
A BIST is decided two cycles after the beat at the earliest (see `Requests
in the same cycle`_). A_BIST_EN of the banks then rises two cycles after
the last bank write, and the cycle between them is the idle cycle that the
macros require before an A_BIST_EN change.

Requests in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ======================================== ==========
requests                            outcome                                  checked by
=================================== ======================================== ==========
ABORT and the 1,024th beat          The core decides no request in the       link
                                    cycle that accepts the last beat or in
                                    the cycle after it. An ABORT that
                                    arrives in the cycle of the beat or the
                                    one before is decided in IDLE two cycles
                                    after the beat, is refused, and the load
                                    stands.
BIST and the 1,024th beat           A BIST that arrives in the cycle of the  link
                                    beat or the one before is decided in
                                    IDLE two cycles after the beat and
                                    accepted. The load stands, and BIST
                                    passes with no failing macro. No bank
                                    access is made in the cycle before
                                    A_BIST_EN rises.
ARM and the 1,024th beat            An ARM that arrives in the cycle of the  link
                                    beat or the one before is decided in
                                    IDLE two cycles after the beat and
                                    accepted. ``grad_ready`` rises in the
                                    next cycle, so the first beat of the
                                    next load is accepted three cycles after
                                    the last beat at the earliest.
ABORT and a beat                    A beat offered in the cycle in which     untested
                                    ABORT is decided is accepted (written,
                                    or dropped in a drain). ``grad_ready``
                                    is low from the next cycle.
job end and W1C of DONE             DONE is set.                             untested
BIST end and W1C of BIST_DONE       BIST_DONE is set.                        untested
a refusal and W1C of REFUSED        Cannot meet, because requests are        none
                                    decided one at a time.
STATUS read and a change of mode    Either mode is returned. The order is    none
                                    free.
W1C of DONE and ``irq_done``        ``irq_done`` falls two or three          modes
                                    ``clk_ahb`` cycles after the core clears
                                    DONE, so a STATUS read right after the
                                    W1C can precede the fall.
=================================== ======================================== ==========

A gradient beat offered outside LOAD waits, since ``grad_ready`` is low.
All runs check that no beat is accepted outside a load or a drain.

Resets and transfers in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset acts on its own domain only. A core reset (``rst_core_n``):

=============== ================================================= ===================
interface       outcome                                           checked by
=============== ================================================= ===================
gradient link   ``grad_ready`` falls as ``rst_core_n`` asserts.   resets, link, all
                The load is abandoned with the beats it has       runs (monitor)
                taken, and the engine keeps offering its next
                beat.
AHB             A transfer that the core has already answered     resets (32 points
                ends with that answer. Every other pending        of a pending
                transfer, and every transfer whose address phase  access)
                ends while ``rst_core_n`` is low, ends with
                ERROR. A window write that the core has begun is
                completed.
load, job, BIST Abandoned. The template, table and bank contents  resets (mid-pass,
                are undefined after a job or BIST that was cut    mid-solve), mbist
                off; otherwise the template and table contents
                are kept.
``irq_done``    Falls within four ``clk_ahb`` cycles.             resets
wafer-map bus   Unaffected.                                       all runs
=============== ================================================= ===================

An AHB reset (``rst_ahb_n``):

=============== ================================================= ===================
interface       outcome                                           checked by
=============== ================================================= ===================
AHB             A transfer in its data phase may or may not take  resets (16 points
                effect, and its response is lost. While           of a pending
                ``rst_ahb_n`` is low the slave drives             access), all runs
                ``ahb_hreadyout`` high and OKAY. The master must  (monitor)
                hold IDLE then, and any transfer it offers is
                ignored.
gradient link   Unaffected. A load carries on and takes every     link
                beat.
load, job, BIST Carry on. DONE, BIST_DONE and the interrupt are   resets, mbist
                seen after the reset.
``irq_done``    Low.                                              all runs (monitor)
wafer-map bus   Unaffected.                                       all runs
=============== ================================================= ===================

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are rising edges, counted from the rise of the reset named. A
synchronizer that resolves late adds one edge of its clock to a crossing;
the bound after a core reset allows for it.

=============== ============== ======================================== ======================
reset that ends access         outcome                                  checked by
=============== ============== ======================================== ======================
core            AHB            If ``rst_core_n`` was low for at least   resets (after every
                               five ``clk_ahb`` cycles, every access    core reset, and at the
                               whose address phase ends from the third  eighth edge from four
                               ``clk_ahb`` edge after the fifth         release phases, at the
                               ``clk_core`` edge is served; after a     nominal periods only),
                               shorter reset, from up to five           mbist, link
                               ``clk_ahb`` cycles later. At the nominal
                               periods that edge comes no later than
                               the eighth ``clk_ahb`` edge after
                               ``rst_core_n`` rises. An earlier access
                               can end with ERROR. The first one served
                               finds every core register at its reset
                               value (STATUS and IRQ_EN read zero).
core            gradient beat  ``grad_ready`` stays low. LINK_SYNC is   link
                               clear, so ARM is refused until a SYNC or
                               a drain ended by ABORT. After ARM,
                               ``grad_ready`` rises in the next cycle
                               and the first beat accepted is beat 0.
AHB             AHB            A transfer whose address phase ends at   resets
                               the first edge after ``rst_ahb_n``
                               rises is held with wait states and
                               served once the bridge is up. None is
                               refused while the core end is up. It
                               sees the core as it was, for example
                               MODE 2 under a running job.
both,           AHB            An access whose address phase ends       reset_orders (23
overlapping                    while ``rst_core_n`` is low ends with    release lags with the
                               ERROR. One that ends after both have     core first, both
                               risen is held and served if the          together, the AHB one
                               core end's fifth ``clk_core`` edge       edge first, and an AHB
                               comes before the AHB end's third         reset 0 to 2 edges
                               ``clk_ahb`` edge (its second where a     after a core reset, at
                               synchronizer resolves late), so that     the nominal periods)
                               the core end has reported ``seen_down``
                               when the AHB end's synchronizers settle
                               (specification, Bridge). Otherwise it
                               can end with ERROR until the bound after
                               a core reset.
AHB             ``irq_done``   Low up to the third edge of ``clk_ahb``  resets
                               after ``rst_ahb_n`` rises, then DONE
                               and IRQ_EN again from the fourth.
AHB             gradient beat  Unaffected.                              link
either          wafer-map bus  ``wmap_out`` equals ``wmap_in`` of two   all runs
                               cycles earlier throughout.
=============== ============== ======================================== ======================

A partition (``rst_core_n`` of prf_part) holds ``res_valid``,
``mbist_done`` and ``mbist_fail`` at zero while in reset outside test mode.
It leaves reset two cycles after its ``rst_core_n`` rises and drops feed
words before that. In test mode its reset is held inactive, so a BIST result
stands through a reset. The partition run checks these levels, a reset
asserted while result words stream out, a pass after it, and a reset in test
mode.

Untested rules
~~~~~~~~~~~~~~

* IRQ_EN writes in LOAD and BIST, and W1C writes of STATUS in BIST.
* DRAIN, SYNC and ABORT refused in BIST.
* A beat accepted in the cycle in which ABORT is decided.
* DONE and BIST_DONE set by their end in the same cycle as their W1C. The
  ports cannot aim a write at that cycle.
* JOB_CYCLES and PASS_SPAN read while a job runs.
* BUSY transfers, and transfers offered while ``rst_ahb_n`` is low.
* A core reset during a drain.
* The feed words that a partition drops in the two cycles after its reset.
  The top sends none that early.
