.. =====================================================================
.. third_pass.rst
.. Record of the third pass of the top level
.. =====================================================================

============
Third pass
============

The pass kept the partition of the first full pass (its routed and
repaired database, RTL of commit ``19906fa``) and took the top through
the whole sign-off run of the second pass's last flow, then through a new
grid, floorplan, routing and ECO, and a whole run of that layout. Top
flows ran on six to ten threads, and the results do not depend on the
thread count.

1 Whole run of the second pass's layout
=======================================

The top of commit ``aed77c0`` (the flow as at ``f672fb3``) was built
again and run whole with ``--record``. Every check but the DRC decks had
ended after 31 minutes, and all passed except the IR drop::

    OPEN  ir           0 of 2 items passed, 1303 s
      fail drop/VDD: 1.5983 % (at most 0.8), 19.2 mV at u_part3 (3571.08, 712.255)
      fail drop/VSS: 1.508 % (at most 0.8), 18.1 mV at u_part1 (1570.6, 711.998)
    PASS  lvs          11 of 11 items passed, 1731 s
    PASS  mutants      2 of 2 items passed, 1871 s

Setup, hold, clocks, electrical, antenna, power and the function checks
passed as in the second pass. The DRC decks gave the result below. The run
was stopped by hand 3 hours and 31 minutes after its start, when extra
decks 0 and 4 (front-end and latch-up rules) had run for 3 hours and 14
minutes without ending, so it has no final line and wrote no figures.

=============================  ========  ==========================
Deck                           Markers   Rules
=============================  ========  ==========================
Main (back end)                64        50 M2.b, 14 M3.b
Front end, wells               0         --
Extra 1, 2, 3, 5               0         --
Extra 0, 4                     --        not ended
=============================  ========  ==========================

The 64 markers lie where the second pass's run found 60: 50 at the inner
ends of the partitions' north pins (y 1355.85 to 1356.04 um) and 14 at
``u_part0``'s west ring pins (x 47.89 to 48.06 um), each an edge pair
0.19 um apart with a 5 nm offset. The abstract with its full
obstructions was in place, so the second pass's diagnosis, the cut-back
abstract, was wrong. The partitions stood at x = 47.68 um and y = 67.56
um, which is 99.33 tracks of 0.48 um across and 160.86 tracks of 0.42 um
up, so their pins lay off the top's tracks, and the router reached them
with short jogs. Section 3 gives the fix.

2 IR drop of the top
====================

The drop map of the whole run had about 19 mV across the partitions and
the side margins between y 125 and 1125 um, while the strip read 5 to
8 mV and the south margin 3.6 to 18 mV. In the current file the channel
TopMetal1 straps carried 15 to 19 mA each between the edge straps and
the partitions' ends, and the partitions' own straps about 1 mA each.
The top's TopMetal1 straps stop short of the partitions, and the
partitions' straps begin 7 um inside them, so no TopMetal2 strap crossed
both. The edge straps and the straps over the partitions met only in the
five pairs of the channels and side margins.

The remedies were compared on a copy of the whole run's routed database,
with its grid taken off and built again, by sign-off's own solver with
the run's instance powers and taps (about two minutes a trial). The
figures at the workload power are given below.

=================================================  =======  =======
Grid                                               VDD mV   VSS mV
=================================================  =======  =======
As routed (TopMetal2 10 um, pair every 50 um)      19.2     18.1
TopMetal2 straps 15 um wide                        11.6     20.9
South taps on the strap over the partitions' ends  14.1     10.6
Partition straps joined past both ends             9.35     8.45
Joins and 15 um TopMetal2                          7.78     7.31
Joins, 15 um, south joins only                     9.55     8.85
Joins, 15 um, taps reaching three straps           6.74     6.86
=================================================  =======  =======

The joins were taken: each TopMetal1 strap of a partition is drawn on
past both ends of the partition to the nearest TopMetal2 strap of its net
in the south margin and in the strip, with a via at the crossing. 232 of
the 256 strap ends are joined, and 24 are left where a top strap stands
within spacing. The TopMetal2 straps are 15 um wide (60% of the layer;
its rule allows 70%). The partition abstract leaves TopMetal1 open
outside the span of the partition's supply straps (y 7.34 to 1281.64 um
of the partition), so that the joins touch no obstruction. The deeper
taps were not taken, since they cut the other net's edge straps at every
tap for 1 mV more.

3 Top flow changes
==================

Each change below came from a report of this pass.

- Grid: joins and 15 um TopMetal2 straps (section 2).
- Floorplan: the partitions stand on the track grid, at x = 47.52 um and
  y = 67.20 um, with channels of 24.96 um, the widest whole number of
  tracks within 25 um (section 1). The top's TopMetal1 strap pitch is
  rounded to the manufacturing grid.
- Ring hops: the 51 nets between a partition's ring output and its
  neighbour's ring input are held to one straight Metal3 wire again. Routed
  freely on the aligned floorplan, ``u_part0``'s ``ring_out_data[12]``
  was led to a via beside its pin and left a Metal3 spacing marker against
  the partition's obstruction.
- ECO: a net that a routing marker names loses its wires and is routed
  again, at most twice. Routing the hop above again gave the same marker,
  and a later run's single marker (net ``_00155_``) was mended so.
- ECO setup margin 0.30 ns (0.03 before). On the first trial layouts
  sign-off read the sample broadcast into ``u_part3`` 0.25 to 0.29 ns
  short of the ECO's own reading, behind a string of ``buf_1`` and
  ``buf_2`` cells that drive 120 to 365 fF with slews of 0.7 to 1.2 ns.

Trials that were not kept:

- Long nets and clocks on Metal4 to TopMetal1 (the second pass's antenna
  remedy). Setup at ``u_part3/smp_data[24]`` fell to -0.182 ns, one pin
  reached 309 fF against 300, and the north output registers were
  clocked at 3.277 ns against their 3.2 ns.
- ECO load margin 25% for the capacitance miss of section 4. The pin
  stayed over the limit (307.8 fF), and the antenna net stayed (233.9).

4 Whole run of the third pass's layout
======================================

The top of commit ``1188da2`` routed with no marker, and its ECO closed
+0.319 ns setup at slow and +0.031 ns hold at fast by its own reading
(+0.036 and -0.064 ns before). It ran whole with ``--record``, with the
kit's extra DRC rules left out as the note in the lines below states, in
42 minutes. Every timing item passed, with setup +0.360 ns at slow and
hold +0.064 ns at fast, the worst of all four modes. Clocks, power,
grid, routing, LVS and the function checks passed, and so did the IR
drop::

    PASS  ir           2 of 2 items passed, 1388 s
    PASS  lvs          11 of 11 items passed, 1914 s
    OPEN  antenna      0 of 1 items passed, 404 s
      fail nets: 1 nets break an antenna rule: net11444 on Metal3 at u_part1/smp_block[0] (ratio 453.91, at most 200.00)
    OPEN  electrical   33 of 37 items passed, 483 s
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap21020/X 310.3 fF (at most 300)
    PASS  drc          3 of 3 items passed, 2497 s
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  levels       0 of 1 items passed, 0 s
      fail corr_part: build/signoff/corr_part/report.json says FAIL
    SIGNOFF FAIL forth_corr (not signed off): 27 passed; failed: levels; open: antenna, electrical; not applicable: frozen, rebuilt, faults, record

The drop was 7.53 mV on VDD and 7.31 mV on VSS (0.63% and 0.61%, at most
0.8%). The antenna net is the class of the second pass's first run: a
long Metal3 run of the sample broadcast reaches the partition pin, and
the diode beside the pin is joined from Metal4. The flow's own antenna
check found no net on this layout, so its repair never ran. The
capacitance pin drives a net that the ECO's load repair, with its 15%
margin, read under the limit, and at 25% the pin stayed over (section
3). The kit's main, front-end and well decks found no marker. The 64
spacing markers of section 1 are gone with the partitions on the track
grid. The extra decks did not run. The levels item fails because the
partition's own whole run is not signed off (its slack and electrical
items are open), and it is now listed in ``signoff/pending``. The run
wrote the top's figures to ``runs/signoff.csv``.

The layout picture of the README and ``doc/images`` shows this layout.

5 Project scripts
=================

The hierarchy, virus and simulation scripts ran on the routed netlists,
parasitics and databases of both levels (``make clock-insertion
flat-timing layout-figures virus-checks sim-checks PART_VIEWS=routed``,
the last on copies of the routed databases). Scan shift through every
chain, the four-state start and memory BIST passed on the routed
netlists. The figures of both passes are given below.

================================================  ================  ==============  ===========
Figure                                            Second pass       This pass       Limit
================================================  ================  ==============  ===========
Insertion, every register and SRAM                4.860 ns          4.614 ns        5.1 ns
Insertion, north output registers                 2.889 ns          3.043 ns        3.2 ns
Insertion, other registers and SRAMs              4.860 ns          4.614 ns        3.9 ns
Skew across the hierarchy                         2.045 ns          1.684 ns        0.7 ns
Flat setup, func, slow                            +0.210 ns         +0.210 ns       0
Flat hold, shift and capture, fast                -0.255 ns         -0.296 ns       0
Flat hold, shift and capture, slow                +0.012 ns         -0.033 ns       0
Flat hold across the boundary, shift, fast        --                +0.150 ns       0
Partition utilization                             54.9%             54.9%           50-54%
Outline ratios                                    2.204, 1.302      2.204, 1.302    2.2, 1.3
Channel width                                     25.00 um          24.96 um        25 um
Top virus power (workload, typical)               159.61 mW         159.85 mW       --
Top IR at 1.25 times, VDD and VSS                 19.40, 18.39      6.73, 7.26      12 mV
Partition IR at 1.25 times, VDD and VSS           3.65, 3.14        3.65, 3.14      12 mV
================================================  ================  ==============  ===========

The top's scan virus is 116.72 mW and its workload 159.85 mW. Its
hottest points are now the clock trunk and test clock buffers in the west
side margin at mid height (6.73 mV on VDD), which the margin's own
TopMetal1 pair feeds, and then the partitions' centres (6.5 mV). The
flat hold misses lie inside the partitions, as in the second pass. The
clock figures changed with the new floorplan and routing, and the cause
of their misses is unchanged (record "Second pass", section 8).

6 Partition ECO round not kept
==============================

A partition ECO with a setup margin of 0.08 ns and a second slew and
capacitance repair at the limit itself after the timing repair (no
margin, meant for the five slew pins only) reached +0.108 ns setup and
+0.048 ns hold by its own reading after three rounds, with three pins at
their limits. The second load repair then left three Metal5 shorts in the
final route, and the stage stopped. The partition of the first full pass
was kept. The shorts are between nets that the repair buffered, so the
ECO's new step that routes marker nets again (section 3) is the next
try.

7 Open
======

Every miss is listed in ``signoff/pending`` with its figure. The next
pass has these steps, each with its cause above:

- Partition input diodes inside the partition, joined on Metal2 beside
  each input pin, so that no top wire into a partition pin depends on
  the layer at which the router joins the top's diode. That needs a
  partition run and a new partition sign-off.
- The capacitance pin. The ECO's load repair reads that net's load more
  than 25% under sign-off's, and the net's extraction in both is to be
  compared before any margin is changed.
- Partition: the ECO round of section 6, with marker nets routed again.
- Clock budget and test clock at the partitions, as in the second pass's
  record (section 8).
- The extra DRC decks 0 and 4 at the top, by hand with more time than a
  session gives, or on tiles.
