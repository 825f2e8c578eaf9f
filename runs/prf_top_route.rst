Top routing
===========

Global route of T5
------------------

The global route of the placed top T5 (commit 69f520e) with the
partition's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15) ran all 50 rounds of congestion repair, took 47 minutes and ended
with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          216782        136064           62.77%             2 /  7 / 3288
    Metal3          457243        216156           47.27%            10 /  2 / 3687
    Metal4          552737        222992           40.34%             2 /  9 / 1954
    Metal5          761293        119440           15.69%             8 /  2 / 779
    Total          1988055        694652           34.94%            22 / 20 / 9708

Binned in 200 um squares, 8,300 of the 9,708 overflowed tracks lie in the
spine's south and north ends at x = 1,800 to 2,800 um, that is in the
wafer-map corridor (x = 2,235 to 2,385 um), its pins and stage flops, and
the edge of the spine macros beside it. The 256 stage flops at each end
stood packed in eight columns of 32, every column 16.8 um wide. At any
height in a column, the D nets of the flops above and the Q nets of the
flops below pass by, 32 nets in about 35 Metal4 tracks, while the flops'
own pins take most of Metal2. Each bus bit also had a port buffer, which
the placer could only put beside the array, and the clock, scan-enable and
chain wires of 256 flops crossed it.

We tried the causes one at a time on T5's database, with ten rounds of
congestion repair each:

===================================================== ==========
change to T5                                          overflow
===================================================== ==========
layer adjustments 0.3, 0.3, 0.15, 0.15                1,494
the same, stage arrays blocked to other cells         992
the same, each stage flop on every other row           440
the same, no port buffers on the 256 bus ports         0
===================================================== ==========

The top flow now takes all four. The adjustments are a per-level setting
(``ROUTING_ADJUSTMENTS``), since the partition keeps Metal2 at 0.65 for the
speed of its detailed route. The stage arrays are 64 rows high with a hard
blockage over them, and the bus port nets are set dont_touch before
``buffer_ports``, because a stage flop stands at its pin and needs no
buffer in front.

Scan through the partitions
---------------------------

In T5 the top's chains started at their ports, and the partitions' chains,
fed by the same ports, ended at open ``scan_out`` pins. The scan shift check
(``tests/scan``) found it: 12,028 of 18,856 scan flops were in no chain. The
stitching now starts each top chain whose port feeds a partition at that
partition's ``scan_out`` pin, following the buffers that timing-driven
placement leaves on the longer port nets, and stops the flow unless all 16
partition chains are joined.

The south rail
--------------

The top's rows filled the die, so the Metal1 rail of the first row stood
half outside it (GRT-0041 on VSS, 29 shapes below y = 0). The core now
starts one row above the die's south edge. The TopMetal2 strap offset,
which counts from the core, was lowered by the same row so that the straps
stay where the grid was designed.
