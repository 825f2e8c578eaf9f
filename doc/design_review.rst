Design review
=============

Each finding below is a concrete case that broke the plan. The table keeps
the case, its severity, the change made to the specification, and the bench
run or flow run that covers it. Bench runs are named by their plusargs
(``+test=cases`` and so on) in the top testbench. A run that has not been
made yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight candidates and a 32-point template: a group's pass (about 120
       cycles) ends before the other group's four solves, so the next pass
       started on stale poses and the second group's results arrived while
       the first group's were being solved. Five to seven candidates had no
       rule.
     - high
     - Fixed groups of four by index, idle slots, two result buffers, and a
       pass starts only when its group's previous results are solved and a
       buffer is free (specification, Passes).
     - ``+test=cases``: r1_8cand_16pt, r1_5cand, r1_7cand, r1_stagger
   * - R2
     - A pose with every point out of range gives H = 0 and a division by
       zero. One or two points or a straight edge make H singular. A large
       step wraps the Q7.8 pose back into the ROI.
     - high
     - In-range point count as its own result word, singular and lost
       statuses, clamped steps, saturating pose arithmetic, ranking last;
       template length 0 and candidate count 0 refused (specification, Solve,
       Stop test, Core modes).
     - ``+test=cases``: r2_len1, r2_len2, r2_collinear, r2_outside, r2_flat,
       r2_edge, saturation; ``+test=modes`` for the refusals
   * - R3
     - At the iteration limit the table held an unscored pose with the
       previous pose's score, and it ranked first.
     - medium
     - The table keeps the last scored pose with its score, step, count and
       status (specification, Stop test).
     - ``+test=cases``: r3_oscillate against the model
   * - R4
     - A core reset held ``wmap_out`` at zero for about 25 cycles and lost
       the inspection channel's words.
     - high
     - Wafer-map stages without reset or clock gate.
     - ``+test=resets`` compares ``wmap_out`` with ``wmap_in`` two cycles
       earlier through each reset
   * - R5
     - A core reset during a pending AHB read let HREADYOUT rise
       asynchronously with stale data or wait forever. An AHB reset alone
       could move a template write's address inside the macro's setup
       window.
     - high
     - Each bridge end reset by its own domain, with the re-initialization
       handshake of the specification (Bridge); the core end completes a
       macro access it has begun.
     - ``+test=resets``: each reset alone in each handshake state and phase,
       and an access right after each reset ends
   * - R6
     - START after 500 of 1,024 beats made pixel writes and point reads meet
       on single-port banks. A template write right after START passed a
       busy flag that had not crossed yet. START with no ROI ran on
       uninitialized banks.
     - high
     - One core mode owns the memories, commands and window accesses cross
       in one ordered channel, commands only in IDLE, START only with
       ROI_VALID, refusals end with ERROR and set REFUSED.
     - ``+test=modes``
   * - R7
     - A BIST start during a load put a macro access next to an A_BIST_EN
       change. After BIST the macros held test patterns with nothing marked
       invalid.
     - high
     - BIST only from IDLE, enables held low one cycle on each side of an
       A_BIST_EN change in the SRAM wrappers (with an assertion), ROI_VALID
       cleared by BIST.
     - ``+test=mbist``, ``+test=link`` with a BIST against the last beat
       of a load, and the wrapper assertion in every run
   * - R8
     - The die sums left out the 10 um insets, which shrank the west channel
       to 20 um (94 tracks for 156 nets), and the partition side assumed too
       small a cell.
     - high
     - Die and partition written as formulas of the partition side, taken
       from the netlist with scan flops counted; west channel exactly 40 um
       with pins on Metal3 and Metal5 (specification, Floorplan).
     - The floorplan check in CI; the outline joins the limits at RTL
       freeze, which has not come yet
   * - R9
     - Latency was measured at the partition port, where the top's stages
       are invisible, and NMAC 2 needed 19 to 21 cycles.
     - high
     - Latency counted from the template macro's address sample to the sums,
       two cycles in the top, and a stage table for every NMAC
       (specification, Pipeline).
     - The point-latency script on RTL of the top
   * - R10
     - March C- on all 18 macros at one access a cycle draws about three
       times the macro power of the virus, and IR is signed off on the virus.
     - medium
     - Each engine accesses a macro at most once every third cycle.
     - The BIST power against the virus in ``tests/netlist``: 0.293 of
       the virus on the final netlists of T8 and R6 with both levels' SPEF
   * - R11
     - About 167 mA a rail from six TopMetal2 taps with the stock straps
       drops about 60 mV against the top's 13 mV share.
     - high
     - About 30% of TopMetal2 a rail, a vertical trunk from each tap,
       TopMetal1 trunks in the spine (specification, Power).
     - ``signoff`` ir at both levels on the virus: 0.045% static drop in
       the partition (R6) and 0.42% at the top (T8), against 0.5% and 1.1%

Second round
------------

A second reading of the plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The job parameters lived in the AHB domain. A host write of TPL_LEN
       during a 512-point job, or an AHB reset alone, changed them under the
       running pass.
     - high
     - All registers are in the core domain behind the bridge, parameter
       writes outside IDLE are refused, and an AHB reset leaves the job and
       DONE intact (specification, Core modes, AHB reset alone).
     - ``+test=modes`` (parameter write during a job), ``+test=resets``
       (AHB reset mid-job, DONE seen after)
   * - S2
     - After a one-cycle AHB reset the core acknowledged an old read, and the
       AHB end matched it to a new request and returned the old data with
       OKAY. After a core reset a write already answered with ERROR could
       run.
     - high
     - Both ends re-initialize after either reset with the ``up`` and
       ``seen_down`` handshake, so no acknowledgement crosses a reset
       (specification, Bridge).
     - ``+test=resets`` with the reset phase swept against a pending
       transfer
   * - S3
     - A core reset after 500 beats, with the gradient engine holding beat
       500, made the next load store beat 500 as beat 0 and still set
       ROI_VALID.
     - high
     - LINK_SYNC, cleared by a core reset, must be set by SYNC or by a drain
       before ARM is accepted. ABORT ends a stalled load without a reset
       (specification, Gradient link).
     - ``+test=link``
   * - S4
     - A transfer issued in the first cycle after ``rst_ahb_n`` rises, while
       the synchronizer still held the slave in reset, was lost with OKAY.
     - high
     - The address-phase register has no reset and records the transfer,
       HREADYOUT is held low, and the transfer is served after the bridge
       re-initializes (specification, AHB reset alone).
     - ``+test=resets``, timed from the ``rst_ahb_n`` pin

Release rerun
-------------

A rerun of release 1.0 from a clean checkout, with an empty build folder,
did not repeat its verdict. Each case it showed is kept here with the run
or test that covers it. R11 and T18 are the next whole run from an empty
build folder, at 8cf1636; it stopped in the top's diode stage (E10), and
T18c is T18 continued at 8a33054 in a copy of its build folder
(``runs/release.rst``, Release run of 8cf1636). R12 and T19 are the whole
run of 76288b8 from an empty build folder; it stopped in the top's fix
stage (E14). R13 and T20 are the whole run of 90002a8 from an empty build
folder, release 1.0.1 (``runs/release.rst``, Release 1.0.1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The same commit, thread count and input gave another partition: the
       detailed placer's ``optimize_mirroring`` mirrored 24,728 or 24,729
       cells at placement and 25,741 or 25,743 in the first repair stage,
       and the runs parted from there.
     - high
     - ``mirror_cells`` (``flow/mirroring.tcl``) mirrors in name order, on
       a strict gain only, at every stage that mirrored.
     - MD5 repeats of each stage (``runs/release.rst``, Repeating a stage);
       R11's stages from the power grid to the views and T18's placement,
       tree and route repeated bit for bit (Repeats of R11's stages); R13
       and T20 against R11, T18c, R12 and T19c (Release 1.0.1, Databases)
   * - E2
     - The fix stage judged slew and hold before its own routing, so
       0.6256 ns at a bank's ``A_DIN[16]`` against its 0.5952 ns limit
       reached sign-off unseen.
     - high
     - The fix stage judges each routed round as sign-off does, in both
       modes at both corners, and repairs again; the final stage stops on
       any pin over a limit and on negative slack.
     - the final stage's check failing on R10's ``5_4_eco`` and T17's
       ``5_4_eco``; R10's fix stage in rounds; R11 (63 rows judged, 0 after
       one round, slew 0.4663 ns at sign-off) and T18 (57 rows, 0 after one
       round); R13 and T20 the same
   * - E3
     - The slow partition view was 0.062 ns optimistic in setup at
       ``u_part_nw/res_data[4]``, over flat timing's tolerance, because
       the views took one clock edge for all four copies.
     - medium
     - Clock-to-output tables against the clock pin's transition and load,
       checks against input and clock transitions, derated at every point.
     - ``tests/flat_timing`` on T17 with views from R10's database (at most
       0.012 ns optimistic), now at a 0.03 ns tolerance; flat timing on
       T18c with R11's views and on T20 with R13's, all four modes and
       corners passing
   * - E4
     - The final slack of runs with the same flow spread by up to 0.015 ns,
       and the margins were set before the stage's own routing.
     - medium
     - The judged rounds and the final stage's check leave no run with
       negative slack as sign-off measures it.
     - ``runs/release.rst``, Spread of the final slack, with R11, T18c, R12,
       T19c, R13 and T20
   * - E5
     - The partition's abstract carried no antenna values, so the top's
       antenna check passed a partition input whose gate broke the rule.
     - medium
     - ``flow/abstract_antenna.tcl`` writes gate and diffusion areas into
       both levels' LEFs from the routed database.
     - ``check_antennas`` on T17's fix-stage database: 0 partition input
       nets flagged with the plain abstract, 1 (``u_part_sw/feed_data[27]``,
       303.0) with the annotated one (``tests/antenna/README.rst``)
   * - E6
     - The stricter antenna check found gates over 200 that OpenROAD's check
       passes: ``wmap_in`` delay cells (its own pin metal left out), a gate
       inside an SRAM (the pin's metal left out), and spine gates at 220.6.
     - medium
     - Run-time copies of the SRAM LEFs fold each pin's metal into its gate
       area; the diode stage also protects every gate within 10% of the
       limit with no diffusion joined.
     - ``make antenna-strict`` on T17a (only R10's SRAM gate left, 202.1)
       and on T18c and T20 (none of these left; two other gates, E13)
   * - E7
     - Four top scan chains ended on wafer-map stage flops at the north edge
       with their scan outputs at the south edge, and those nets were kept
       free of buffers until the fix stage.
     - low
     - Chains are stitched out along one half of their strip and back along
       the other, ending in their port's band.
     - placement on T17's input (last flop 53 to 888 um from its port);
       ``make scan-shift`` on R11 and T18c, and on R13 and T20 (4 and 20
       chains, 19,029 flops)
   * - E8
     - Repair and legalization after the tree put clock cells back into the
       30 um band in front of macro and partition pin edges (1 in R10, 4 in
       T17).
     - low
     - ``keep_clock_cells_out`` after every later legalization, and the
       final stage stops on any clock cell in a band.
     - the final stage stopping on T17's diode-stage database; no clock
       cell in a band on the final databases of R11, T18c, R13 and T20
   * - E9
     - The integration notes described T12 and R7, which were not the
       databases handed off.
     - low
     - The notes take every figure from the handed-off runs and name them.
     - ``doc/integration.rst``
   * - E10
     - The top's diode stage stopped the run of 8cf1636 (``ODB-0373``): two
       table read-data capture registers read 183.7 and 183.0 on Metal2,
       and their nets are kept free of buffers (``dont_touch``), to which
       ODB refuses a connection.
     - high
     - The diode stage lifts the flag for the diode's connection and sets it
       again (``connect_diode``), as the antenna repair does.
     - T18c and T20: 33 diodes at gates near the limit, two on kept nets,
       and SIGNOFF PASS
   * - E11
     - The global route stage's database did not repeat from the same input
       (819 bytes at the partition, 4 at the top), with the same report,
       DEF and route guides.
     - low
     - None. At the partition the bytes are the pin access index of the
       antenna diodes of ``repair_antennas``, numbered by whichever of
       their two classes finishes first; what the top's 4 bytes hold was
       not read.
     - the route stage's database repeated bit for bit from either
       (``runs/release.rst``, Repeats of R11's stages); in R12 it differed
       by 16 bytes with the same DEF and access points, and the first
       repair's database was R11's (Release run of 76288b8, Databases);
       R13 and T20 gave R12's and T19's bytes again (Release 1.0.1,
       Databases)
   * - E12
     - The partition views, the GDS, the own checks and the hand-off are
       rebuilt by file dates, not by content.
     - low
     - None yet; listed in the README's open items.
     - T18c, whose new clone wrote the views again, byte for byte the same;
       R13 and T20 from an empty build folder
   * - E13
     - The stricter check of T18c's GDS finds two gates over 200 within its
       tolerance: a top hold delay cell on ``u_part_se``'s ``scan_out[3]``
       (212.8 on Metal3), whose driver's diffusion the abstract states for
       every layer, and a partition scan flop (203.5 on Metal4), where the
       partition has no stage for gates near the limit.
     - low
     - None yet; listed in the README's open items with their causes.
     - ``make antenna-strict`` on T18c and T20 (PASS, 4 gate shapes over
       200, none over 220)
   * - E14
     - The run of 76288b8 stopped in the top's fix stage: one of the four
       limit-check sessions of the first repair's database ended with an
       error. The sessions of both modes at one corner wrote the same
       unit-fixed copy of the spine macros' Liberty views side by side, so
       one could read it cut (``read_liberty`` stops on a cut file,
       ``STA-0164``).
     - high
     - Each session writes a copy of its own, named by its mode, under a
       temporary name that it renames when complete (5dff411).
     - T19c, the run's top continued at 5dff411 in a copy of its build
       folder (``runs/release.rst``, Release run of 76288b8), and the whole
       run of 90002a8 (R13 and T20, Release 1.0.1)

After release 1.0.1
-------------------

Cases found in the RTL and constraints of release 1.0.1. R14 and T21 are
the whole run of 6d753d2 from an empty build folder, which lays out and
signs off both levels with the mends below (``runs/release.rst``, Run of
6d753d2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Both resets low, ``rst_core_n`` released first and ``rst_ahb_n`` 1 to
       23 ``clk_ahb`` edges later: a read held after the AHB release ended
       with ERROR, because the AHB end, re-initializing itself, read the
       core end's ``up`` low and took the core end as reset while it was
       only waiting for the handshake. The same came after an AHB reset
       right after a lone core reset, and at the eighth edge after
       ``rst_core_n`` with both released together or the AHB first.
     - high
     - The AHB end takes the core end as reset only while it reads its
       ``up`` low, and during its own re-initialization only until the core
       end has reported ``seen_down``; ``seen_down`` no longer takes part in
       the decision (specification, Bridge; interface, First access after a
       reset).
     - ``+test=reset_orders``, which fails on release 1.0.1's RTL at its
       first trial; R14 and T21
   * - F2
     - With ``scan_mode`` high, ``scan_en`` low and the registers at random
       values, the BIST engine's, the bank wrappers' and the result
       buffer's assertions failed, although the macro enables are forced
       low in scan mode.
     - medium
     - Every RTL assertion is disabled while ``scan_mode`` is high.
     - ``+test=scan`` from a random start, which fails on release 1.0.1's
       RTL at the first clock edge
   * - F3
     - The shift-mode constraints, the crossing entries and the documents
       said that ``scan_mode`` holds the asynchronous resets inactive; the
       reset pins still clear the reset synchronizers and the AHB slave's
       data-phase registers.
     - low
     - They say that ``scan_mode`` holds the synchronized resets inactive
       and that both reset pins are held high through the scan test
       (specification, Test mode; integration notes, Scan).
     - ``+test=scan`` with both resets high; the shift-mode crossings of R14
       and T21
   * - F4
     - The partition's ``[[retimed]]`` list named ``residual*``, which took
       ``residual[1]`` to ``[18]``, flops of their own, and the sums they
       feed out of the register-by-register proof against the RTL.
     - medium
     - The list names ``u_score.residual[0]``, the one bit that synthesis
       merges into ``dot[0]``.
     - the partition's ``rtl`` and ``equiv`` checks of R14
   * - F5
     - The stricter antenna check of T21's GDS failed: the top's buffer on
       ``bist_fail[12]``, driven by ``u_part_se``'s ``mbist_fail[0]``, read
       248.8 on Metal4, over 1.1 times the limit. The abstract gives a
       partition output its driver's diffusion, which OpenROAD counts at
       every layer, so the diode stage passed over gates on such nets (E13's
       top gate had the same cause).
     - high
     - The diode stage also puts a diode at a gate within 10% of the limit
       on a net driven by a partition output (b490453).
     - ``make antenna-strict`` on T21 (FAIL), on T21c and on T22 of release
       1.0.2 (PASS, no top gate over 200)
