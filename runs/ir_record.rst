.. =====================================================================
.. ir_record.rst
.. Record of the virus power and IR drop runs
.. =====================================================================

==========================
Virus power and IR drop
==========================

1 Record
========

Each level is analysed on its routed layout. The two viruses are
simulated on the routed netlist, and their power is taken at the typical
corner (1.2 V, 25 C) of the sign-off power check, with the flow's
extracted parasitics. The larger virus sets the virus power. The static
drop is solved at 1.25 times that power, with every instance's power
scaled, against the specification's 12 mV per level and net (section
11). The table below lists every run, newest last. Drops are at 1.25
times the virus power.

===  ==============================  ========  ========  ========  ======  ======  ========================================
No.  Layout                          Scan mW   Work mW   Virus mW  VDD mV  VSS mV  Hot spots
===  ==============================  ========  ========  ========  ======  ======  ========================================
1    corr_part, routed on the        18.62     36.84     36.84     3.65    3.12    VDD: sample lane 2 stage flops in the
     current RTL (setup -1.061 ns                                                  east column (x 945 to 975 um, y 646 to
     at slow)                                                                      661 um); VSS: ``clkbuf_leaf_2_clk`` and
                                                                                   the accumulator logic beside it (x 727
                                                                                   to 755 um, y 378 um)
2    corr_part, after the ECO        18.67     36.91     36.91     3.65    3.14    the same places: VDD at the lane 2
     scaled to sign-off's corners                                                  stage flops (974, 654 um), VSS at
     (grid and tree unchanged,                                                     ``clkbuf_leaf_2_clk`` (727, 378 um)
     timing no worse)
3    forth_corr, first full pass     --        --        --        23.18   21.87   the partitions' centres, where the drop
     (TopMetal2 over the strip and                                                 analysis puts each partition's current
     the south margin only)
4    forth_corr, second pass         116.38    159.61    159.61    19.40   18.39   the partitions' centres, and clock
     (TopMetal2 across the core)                                                   trunk and repair buffers in the side
                                                                                   margins at mid height (x 26 and 4092 um,
                                                                                   y 470 to 920 um)
5    forth_corr, third pass          116.72    159.85    159.85    6.73    7.26    clock trunk and test clock buffers in
     (partition straps joined past                                                 the west side margin at mid height (x 25
     their ends, 15 um TopMetal2,                                                  to 36 um, y 798 to 964 um), then the
     partitions on the track grid)                                                 partitions' centres (6.5 mV on VDD)
6    corr_part, fourth pass (clock   16.64     34.47     34.47     2.30    2.27    VDD: adder tree sum registers at the
     spine, new RTL; sign-off setup                                                east edge of the correlator band (974,
     +0.213 ns, hold +0.022 ns)                                                    428 um); VSS: lane 0 stage registers
                                                                                   and the correlator band's clock leaf
                                                                                   (814, 560 um)
7    forth_corr, fourth pass (H-     114.61    150.23    150.23    6.21    6.41    VDD: a buffer of the TAP's clock tree in
     tree, trunk every 900 um,                                                     the east margin (4092, 874 um), then the
     fixed reset and test clock                                                    partitions' centres; VSS: the
     feeds; sign-off setup -0.158                                                  partitions' centres (6.4 mV)
     ns, hold passes)
8    corr_part, fifth pass and       16.64     34.47     34.47     2.30    2.27    the same places as row 6: VDD at the
     release 1.0 (RTL and flow of                                                  adder tree sum registers (974, 428 um),
     row 6; sign-off setup +0.213                                                  VSS at lane 0 stage registers (814,
     ns, hold +0.022 ns)                                                           560 um)
9    forth_corr, fifth pass and      116.03    150.08    150.08    6.17    6.39    the partitions' centres, then a repair
     release 1.0 (early clock                                                      buffer and a TAP tree buffer in the
     branches grouped by place;                                                    east margin (4093 to 4095 um, 888 to
     sign-off setup +0.464 ns,                                                     1134 um) and the clock trunk in the
     hold +0.069 ns)                                                               west margin (26, 465 um)
10   corr_part, release 1.1          16.65     34.48     34.48     2.30    2.27    the same places as row 8: VDD at the
     (repair on corner                                                             adder tree sum registers (974, 428 um),
     extraction; sign-off setup                                                    VSS at lane 0 stage registers (814,
     +0.296 ns, hold +0.041 ns)                                                    560 um)
11   forth_corr, release 1.1         115.90    150.34    150.34    6.19    6.41    the partitions' centres, then the TAP
     (gated branches to one                                                        tree buffer in the east margin (4095,
     target, late gates fed                                                        986 um), the clock trunk in the west
     earlier, long leaves split;                                                   margin (26, 465 um) and the north
     sign-off setup +0.115 ns,                                                     clock roots at the strip's middle
     hold +0.022 ns)                                                               (2064, 1387 um)
12   corr_part, release 1.2          17.05     33.70     33.70     2.50    2.30    VDD at the flush clock branch and the
     (RTL changes of release 1.2;                                                  flush adders in the east column (969,
     sign-off setup +0.237 ns,                                                     427 um and 900, 374 um), VSS at load
     hold +0.061 ns)                                                               buffers beside the accumulator (722,
                                                                                   461 um)
13   forth_corr, release 1.2         117.04    147.59    147.59    6.07    6.28    the TAP tree buffer in the east margin
     (hold-fix stage on the                                                        (4095, 964 um) and the partitions'
     routed repair; sign-off                                                       centres, then the north clock roots
     setup +0.230 ns, hold                                                         at the strip's middle (2076, 1388 um)
     +0.042 ns)
14   corr_part, release 1.3          17.05     33.70     33.70     2.50    2.30    the same places as row 12 (the same
     (layout of release 1.2;                                                       layout)
     sign-off setup +0.237 ns,
     hold +0.061 ns)
15   forth_corr, release 1.3         117.04    147.58    147.58    6.07    6.28    the same places as row 13: the TAP
     (north clock trim before                                                      tree buffer in the east margin and
     the hold fix; sign-off                                                        the partitions' centres, then the
     setup +0.201 ns, hold                                                         north clock roots at the strip's
     +0.034 ns)                                                                    middle
16   corr_part, release 1.4          17.06     33.70     33.70     2.49    2.28    the same places as row 14: VDD at the
     (inputs' first cells at                                                       flush clock branch in the east column
     their pins; sign-off setup                                                    (969, 427 um), VSS at load buffers
     +0.335 ns, hold +0.063 ns)                                                    beside the accumulator (722, 461 um)
17   forth_corr, release 1.4         116.35    147.16    147.16    6.07    6.27    the partitions' centres, then the TAP
     (rebuilt top, free clock                                                      tree buffer and a delay cell in the
     root fed earlier; sign-off                                                    east margin (4095, 987 um and 4091,
     setup +0.233 ns, hold                                                         828 um)
     +0.064 ns)
===  ==============================  ========  ========  ========  ======  ======  ========================================

The top's rows count each partition at its own workload power. The first
full pass's record gives no top virus power, only the drops. At the
workload power sign-off read 21.0 and 19.6 mV (first full pass) and 19.2
and 18.1 mV (second pass) against the top's 9.6 mV share. A trial with
the south taps moved onto the strap over the partitions' ends read 14.1
and 10.6 mV (record "Second pass", section 7). The grid trials of the
third pass and sign-off's figures on its layout are in the record "Third
pass", sections 2 and 4. Sign-off's slack check passes in every mode and
corner on the layouts of both the second and the third pass, so timing
on the third pass's layout is no worse. The fourth pass's clock changes
(rows 6 and 7) lowered the drop at both levels. Its partition's timing
improved (sign-off setup +0.213 ns against -0.013 ns), while its top
missed setup at slow by 0.158 ns on code load inputs that the test-mode
hold repair had padded (record "Fourth pass", section 9), so timing at
the top is worse than in the third pass there, for a cause outside the
clock tree's drop. Rows 8 and 9 are the released layout of both levels
(record "Fifth pass", runs 41 and 42, and record "Release 1.0"). The
partition's RTL and flow are those of row 6, and its figures equal
row 6's. The top's clock change of the
fifth pass (early branches grouped by place) left the drop within
0.04 mV of row 7, and sign-off setup rose from -0.158 ns to +0.464 ns
and hold from +0.024 ns to +0.069 ns, so timing is no worse. Level by
level the drops are 2.30 and 6.39 mV at most, 8.69 mV together against
24 mV. Rows 12 and 13 are release 1.2 (record "Release 1.2", runs 64
and 65), whose RTL changes and new placement moved the partition's VDD
hot spot to the flush logic and raised its drop by 0.20 mV, while the
top's drop fell by 0.12 mV on VDD and 0.13 mV on VSS. Together the
levels read 8.57 mV on VDD and 8.58 mV on VSS against 24 mV. Rows 14 and
15 are release 1.3 (record "Release 1.3", runs 69 and 70), whose
partition is release 1.2's and whose top lost two clock delay buffers
and gained four hold cells in its last stage: every drop equals release
1.2's to 0.01 mV, and the top's virus power fell by 0.01 mW. Rows 16
and 17 are release 1.4 (record "Release 1.4", runs 89 and 90), whose
partition moved the first cells of its inputs to their pins and whose
top was built again: the partition's drops fell by 0.01 and 0.02 mV, and
the top's virus power by 0.42 mW with its drops within 0.01 mV of row
15; together the levels read 8.56 mV on VDD and 8.55 mV on VSS against
24 mV. Rows 10 and
11 are release 1.1 (record "Release 1.1"). The top's
clock change adds 213 branch buffers beside the gates along the strip,
7 feed buffers, 3 delay buffers and 91 buffers of split clock leaves,
and moved no hot spot: the worst drop rose by 0.02 mV on each net, and the north clock
roots at the strip's middle (5.74 mV) stay below the partitions'
centres. Sign-off setup fell from +0.464 to +0.115 ns and hold from
+0.069 to +0.022 ns, both still met, for causes outside the drop (the
worst setup paths now run from the ``dump_ready`` and ``code_valid``
inputs into registers clocked before the block's mean arrival, record
"Release 1.1", section 3). The drops are 2.30 and 6.41 mV at most, 8.71 mV together.

The targets are ``make virus-power-part ir-part`` and, for the top,
``make virus-power-top ir-top``. Each run writes the power report, the
worst drop, the ten worst instances of each net and a drop map of each
net into ``build/virus`` and ``build/ir``. The analysis keeps its report
and maps when the drop is over the limit, and ``ir-part`` and ``ir-top``
then fail on the verdict. ``make virus-maps`` gives the activity and the
maps of both levels without judging the limit.

2 Run 1: the routed partition
=============================

2.1 Viruses
-----------

The scan virus shifts 0101... into all four chains on the 40 ns test
clock, which drives both ``clk`` and ``ring_clk``. Its window opens one
shift after the longest chain (772 flops) is full and lasts 200 shifts
(30,960 to 38,960 ns). The bench checks that every flop holds the
alternating value when the window opens and that every chain output
toggles on every shift in it. SRAM words start from random values,
because unknown read data would leave the logic behind the macros
without toggles.

The workload virus is the bench's workload run, with the top's RTL
around four copies of the routed partition netlist. It passed on the
netlist and gave the same window as on the RTL, from 217,766 to 374,438
ns (blocks 99 to 171, 18,432 cycles), in which all 64 channels are in
full-BOC lock. A second run records ``u_part0`` over exactly that window.
The power of each virus at the typical corner, in mW, is given below.

=========  ===========  =========  ======  ======  ======  ======  ===========
Virus      Window (ns)  Total mW   Seq.    Comb.   Clock   Macro   Activity %
=========  ===========  =========  ======  ======  ======  ======  ===========
Scan       8,000        18.62      8.22    6.94    1.96    1.50    100.0
Workload   156,672      36.84      9.27    9.77    5.17    12.60   99.1
=========  ===========  =========  ======  ======  ======  ======  ===========

The workload virus is twice the scan virus, mostly because the clock
runs 4.7 times faster and the two accumulator SRAMs are read on 13 and
written on 12 of every 16 cycles (5.6 mW each). The activity column is
the share of the connected pins whose net was known for at least 99% of
the window. In the workload, 766 pins (0.9%) lie on nets that are
unknown for part of it, mostly behind the ``nco_*`` inputs, which the
top leaves unknown while ``nco_valid`` is low, and they count no toggles
there.

The simulator records only the nets of the partition's own level, and
the script gives each net's toggles to every pin on it. The scan power
was recomputed from a VCD of the same run through the layout tool's own
net reader and gave the same 18.6 mW, group by group.

2.2 IR drop
-----------

The partition is fed at the north and south ends of its sixteen
TopMetal1 straps of each net, 32 points a net, where the top's TopMetal2
straps land on them. The layer resistances are put back to the
technology LEF's values before the solve, because the database holds
the flow's estimate values, ten times the LEF's sheet resistance on
Metal1 and five times on Metal2. The drops at 46.05 mW are given below.

=========================================  ========  ========
Resistance                                 VDD mV    VSS mV
=========================================  ========  ========
Database values (flow estimate)            11.14     11.69
Technology LEF values (as recorded)        3.65      3.12
=========================================  ========  ========

The lines below are from the report.

.. code-block:: text

   IR drop of corr_part at 1.25 times the virus power (46.054 mW), limit 12 mV a net
     net       drop mV    at virus mV      feeds
     VDD          3.65           2.92         32
     VSS          3.12           2.50         32
     Hot spots on VDD (x, y in um):
       g_lane\[2\].u_sample_lane.stage_i\[4\]$_DFF_PP0_         sg13g2_sdfrbpq_1        974.0    654.4    3.65 mV
     Hot spots on VSS (x, y in um):
       clkbuf_leaf_2_clk                                        sg13g2_buf_16           727.0    378.4    3.12 mV

The worst VDD drop is in the east column, beyond the last VDD strap
(x 925 to 930 um), 58 um from it. The partition meets its 12 mV share
with more than 8 mV to spare on each net.

A grid with 14 of the 16 VDD straps removed (the test case
``ir_straps_removed``) gives 38.53 mV on VDD and the check fails at the
limit, as it must (``make ir-case-part``).

2.3 Runtime
-----------

The whole chain took 3.5 minutes on four threads: 20 s for the scan
virus, 11 s for the passing workload run, 166 s for the workload run that
records activity, and a few seconds each for the power and the grid.

3 Trial of the top's scripts
============================

The top targets were run on the top's global-route database with
parasitics estimated from the placement, only to exercise them, so the
figures below are not recorded as a run. The partition's virus power of
each kind is added to each of the four instances. The workload sets the
virus at 162.3 mW against 115.0 mW for the scan shift, and the top's own
logic draws 40.5 mW in the shift and 14.9 mW in the workload. The six
taps of each net were found on TopMetal2, three on each edge. The chain
took 12 minutes, eight of them in the scan virus, whose top chains of
2,404 flops must fill first. The drops are given below.

==========================================  ========  ========
Top at 1.25 times the virus (202.8 mW)      VDD mV    VSS mV
==========================================  ========  ========
With the partitions' power                  38.23     917.46
With the partitions' power left out         6.70      6.12
==========================================  ========  ========

The partitions' current therefore finds no low-resistance path to the
taps. On VSS the taps feed the TopMetal2 straps at y 42.56 um in the
south margin and from y 1396.54 um up in the strip, and none of these
crosses the partitions' pins (y 74.9 to 1349.6 um). No VSS TopMetal1
strap of the top runs from the south margin past the pins' south ends,
while four VDD straps do (in both margins and in two channels), and VDD
still misses the limit. The top grid must join the taps to the straps
over the partitions before its IR check can pass. The voltage file gives
each partition one node at its centre, and whether the solver spreads a
partition's current over its pins was not established.

4 Drop maps
===========

The drop maps of the released layouts (rows 16 and 17 of the table in
section 1) are kept in ``doc/images``. ``scripts/ir_pictures.sh`` wrote
them from the maps of ``make virus-checks`` on the build of release 1.4
(record "Release 1.4") and reduced them to 16 colours.
Each pixel is a bin of about 8 um and shows the worst drop
of the instance pins in it, from blue at no drop through green and yellow
to red at the net's worst drop, so colours compare only within one map.
Bins without instance pins are grey, feed points are black squares, and
a bin over the 12 mV limit would be white (there is none). The top's
analysis gives each partition one node at its centre, so the partitions
are grey in the top's maps. The partition's maps are drawn three times
as large as the top's.

The files are listed below.

==========================  ==========  ====  ============  ======================
File                        Level       Net   Red at (mV)   Run (section 1)
==========================  ==========  ====  ============  ======================
``corr_part_VDD_ir.png``    corr_part   VDD   2.49          16, release 1.4 layout
``corr_part_VSS_ir.png``    corr_part   VSS   2.28          16, release 1.4 layout
``forth_corr_VDD_ir.png``   forth_corr  VDD   6.07          17, release 1.4 layout
``forth_corr_VSS_ir.png``   forth_corr  VSS   6.27          17, release 1.4 layout
==========================  ==========  ====  ============  ======================

.. image:: ../doc/images/corr_part_VDD_ir.png

.. image:: ../doc/images/corr_part_VSS_ir.png

.. image:: ../doc/images/forth_corr_VDD_ir.png

.. image:: ../doc/images/forth_corr_VSS_ir.png

5 Not checked
=============

The analysis is static and takes the average power over each window.
The per-cycle peak of the shift, which the thesis "IR-Drop-Aware Testing
for Mitigating Test-Induced Yield Loss" (chapter 3) shows to set the
shift drop, is not analysed. The simulation has no delays, so glitches
are not counted, which "Glitch-Aware Pattern Generation and Optimization
Framework for Power-Safe Scan Test" (abstract) shows to matter for peak
power. Scan capture is not a virus here. The sign-off command's own power
and IR checks did not run on the layout of run 1. Their figures on later
layouts are given in section 1 and in the records of the passes.
