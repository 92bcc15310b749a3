.. =====================================================================
.. trial_placement.rst
.. Record of the trial placement of both levels
.. =====================================================================

=================
Trial placement
=================

1 What was run
==============

Both levels were synthesized from the full RTL (four lanes, 64 channels,
17 SRAMs) and placed on the designed floorplans with ``make place-part``,
``make abstract-part`` and ``make place-top``, at eight threads, on the RTL
of commit ``64ccba9`` with the constraints of commit ``ae27760``. Timing is
at the slow corner with 5% OCV, 0.25 ns setup uncertainty and ideal clocks.
The top was placed against the partition's placed abstract. Nothing was
clock-tree synthesized or routed.

2 Results
=========

The figures of the two levels are given in the table below.

==========================  ================  ================
Figure                      corr_part         forth_corr
==========================  ================  ================
Cells after synthesis       18,379            25,912 (own)
Registers                   3,073             9,623
Cells after placement       21,646            31,633 (own)
Cell area after placement   366,095 um2       808,422 um2
Outline                     987.84 x 1285.20  4121.76 x 1871.10
Aspect ratio                1.301             2.203
Utilization (placed)        49.3%             33.0%
Scan chains                 4 (769 to 766)    4 (2,404 to 2,400)
WNS / TNS                   +0.740 / 0        +1.459 / 0
Hold (ideal clocks)         -0.376            -0.448
==========================  ================  ================

The partition's utilization is standard-cell area over the core less the
SRAMs. The outline holds a 10% reserve for the clock tree and repair on
top of the 52% target, so the placed figure stays below it. The top's
figure counts its strip against the whole core less the partitions and
its SRAM, which the 2.2:1 outline makes large.

The whole design comes to about 99,400 cells after synthesis (four
partitions and the top's own logic), against the plan's estimate of
82,000. The partition is 8% over its estimate, and the top's own logic,
at 25,912 cells, is 85% over its 14,000. Most of the top's excess is
registers: 1,024 in the sample buffer, 1,024 in the dump FIFO and about
4,000 in the four epoch front ends, which hold one record while they build
the next. ``LANES`` stays at 4, because two lanes would halve the channel
count and miss the throughput goal of 16,000 channel-samples per 1000
cycles.

The placed partition is shown below (supply straps hidden).

.. image:: ../doc/images/corr_part_placed.png
   :width: 60%

3 Worst paths
=============

The partition's worst path is the flush add into the accumulator write
data::

     slack  startpoint                                   endpoint
     0.740  u_flush_unit.tag_add_step[3]$_DFF_PP0_/Q     u_acc_port.b_din_i[28]$_DFFE_PP0P_/D
     0.805  u_flush_unit.tag_add_step[3]$_DFF_PP0_/Q     u_acc_port.b_din_i[31]$_DFFE_PP0P_/D

The top's first placement missed by 0.501 ns (TNS -7.33 ns). Its worst
path was the bump-jump magnitude compare into the counters, which
synthesis had built as a ripple comparator driving long wires with weak
cells. A setup repair was added before detailed placement
(``flow/common/post_resize.tcl``), and the same RTL then placed with
margin::

     slack  startpoint                                               endpoint
     1.459  g_epoch_port[1].u_front_end.smaller_half[0]$_DFF_P_/Q    g_epoch_port[1].u_front_end.mag[31]$_DFF_P_/D
     1.498  u_epoch_processor.u_bump_jump.mag_prompt[1]$_DFFE_PP0P_/Q
                                                                     u_epoch_processor.u_bump_jump.out_counters[12]$_DFFE_PP0P_/D

Without that repair, the placed WNS moved by about 1 ns between synthesis
settings, because weak drivers on long wires stayed within the slew
limit. No RTL change was needed to come within 5% of the period.

4 Early sign-off
================

``signoff run --early`` passed every item it judges on both levels
(sdc 43 of 43 and 44 of 44, constrained 33 of 33, exceptions 3 of 3), on
the partition's globally placed DEF and on the top's synthesized netlist
with the partition's placed views. Its notes list the reset ports and
``part_id`` as timed by a maximum delay alone, as intended.

5 Not run
=========

No clock tree, hold repair, routing, extraction, GDS, DRC or LVS. The
partition's views are written from the placed database with an SDC that
still sets a driving cell, so the top's figures against them are
estimates. No power or IR figure exists yet.
