.. =====================================================================
.. fourth_pass.rst
.. Record of the fourth pass, closure by class
.. =====================================================================

=============
Fourth pass
=============

The pass took both levels through the flow again with the changes that
the third pass's reports called for, class by class: the partition's
timing structure in the RTL, a new clock structure at both levels, one
test clock per partition, antenna diodes inside the partition, the ECO's
parasitics, and the sideband prompt taps of review row SP-5. The sources
are those of commit ``ee14633`` with the reference model and testbench
of commit ``a9e4978``, and the outlines are the frozen ones. The flow
ran on eight to ten threads. A partition takes about 8 minutes from
synthesis to its routed database and 5 more for its ECO; the top about
15 minutes, ECO included.

1 Partition timing structure
============================

The third pass's partition missed setup at slow by 1.705 ns at global
route and by 1.061 ns routed, before its ECO. The records named three
causes, and each was fixed in the RTL (specification sections 3.2, 8 and
9.3; commits ``2238bfa``, ``3caf603`` and ``836f759``):

* The flush add read its block-sum operand from the block accumulators'
  holding register in the correlator band, two SRAM rows north of the
  accumulator SRAMs, so the path from the read capture register to the
  write register crossed 749 um with 4.2 ns of wire. The operand is now
  registered beside the accumulator SRAMs one cycle earlier, while the
  macro reads, so both adder inputs are registers at the macro pins and
  no cycle is added.
* ``bist_start`` is registered at the pin (it took 2.1 ns of wire at
  global route to the BIST engine 1.1 mm away).
* Only control registers keep a reset, so the core reset reaches 458
  registers instead of 2,673.

The testbench runs ``+test=flush_meet`` (host reads, epoch updates and
prefetch waits on a flush) and ``+test=update_read`` cover the new
pipeline's rules. The figures of the partition before its ECO are given
below, each with the flow's own nominal extraction.

==================================  ===========  ===========
Figure, slow corner                 Third pass   Fourth pass
==================================  ===========  ===========
Setup WNS at global route (ns)      -0.238       +0.306
Setup WNS routed, before ECO (ns)   -1.061       +0.413
Hold WNS routed, fast (ns)          +0.072       +0.084
==================================  ===========  ===========

The routed setup before the ECO is thus within the period with 4.9% to
spare, against the 2% that the closure asks for.

2 Partition clock
=================

Metal1 to Metal4 are closed over the SRAMs, so a tree branch that the
tree builder drew across an SRAM row was routed round it through the east
column. The third pass's partition tree had 0.15 ns of skew at the tree,
1.24 ns at global route and 0.59 ns routed, and a root buffer took its
mean to 1.8 ns. The clock now runs from the pin down a spine of fixed
``sg13g2_buf_16`` in the east column to a tap at the middle of each logic
band (``flow/corr_part/spine.tcl``). The tree builder builds each band's
tree, and the bands nearer the pin are delayed in front of their taps to
the latest band's mean. The partition adds no root delay. The figures are
given below (slow corner, every register and SRAM clock pin).

====================================  ===========  ===========
Partition clock                       Third pass   Fourth pass
====================================  ===========  ===========
Insertion at the tree (ns)            1.66-1.81    1.26-1.51
Insertion at global route (ns)        1.99-3.23    1.47-2.15
Insertion routed (ns)                 1.76-2.35    1.40-1.87
Skew routed (ns)                      0.585        0.468
Hold buffers at global route          1,627        952
====================================  ===========  ===========

The fourth pass also inserted 427 hold buffers at the tree and 42 in the
ECO. Trials on the third pass's placement (the frozen RTL with the input
diodes) compared the two structures at global route: without the spine,
1.93 to 2.39 ns and 1,026 hold buffers; with it, 1.41 to 1.88 ns and 489.

3 Top clock
===========

The trunk from the south-west port now has a ``sg13g2_buf_16`` every
900 um instead of 450 um, since a buffer takes about 0.15 ns at slow and
a millimetre of the upper layers a few tens of picoseconds. From the core
clock mux an H-tree of fixed buffers reaches the four partition pins:
one beside the mux and one between each pair of partitions. The top's
own registers hang on trees that the tree builder builds from a list of
nets (``flow/forth_corr/trunk.tcl``): the tree behind ``clk_top_root``,
which feeds the clock gates, the registers without a gate behind
``clk_top_free``, the ring clock behind its mux, the TAP's test clock
behind ``jtag_tap_root``, and every net behind a clock gate. Each clock
mux's test input has a fixed buffer of its own. ``post_cts.tcl`` delays
the gated registers to the partitions' mean arrival (the mean at their
pins plus the mean inside a partition, which the partition's views now
record) and the free ones to the gated mean. The north output registers
keep their early branches.

Several variants were tried at the clock tree on the same placement
(placement parasitics, slow corner, top registers without the partitions).
They are listed below, the last one kept.

==============================================  ==============  =================
Top tree variant                                Registers (ns)  Note
==============================================  ==============  =================
Whole clock, partitions on the H-tree           3.19-4.53       balanced to the
                                                                partitions' latest
Whole clock, insertion delays ignored           2.29-4.32       gated branches
                                                                2.1 ns apart
Listed nets, one root, delayed                  2.19-4.19       free registers
                                                                overshot
Listed nets, gated and free roots delayed       2.25-4.25       483 registers
apart, test clock at its port                                   behind two record
                                                                gates at 4.0 or
                                                                later; shift hold
                                                                -2.76 ns
Same, fixed test clock feeds to the muxes       2.25-3.66       kept (the flow's
                                                                own tree stage)
==============================================  ==============  =================

The flat clock figures of the routed layouts (``make clock-insertion``,
slow corner, every register and SRAM clock pin) are given below.

====================================  ===========  ===========  =======
Flat clock figure                     Third pass   Fourth pass  Limit
====================================  ===========  ===========  =======
Partition ``clk`` pins (ns)           1.84-1.91    1.59-1.64    --
Partition registers and SRAMs (ns)    3.75-4.43    2.96-3.51    --
Top registers (ns)                    2.93-4.61    2.21-3.88    --
North output registers, latest (ns)   3.043        2.644        3.2
Any other register, latest (ns)       4.614        3.880        3.9
Insertion, latest (ns)                4.614        3.880        5.1
Skew across the hierarchy (ns)        1.684        1.668        0.7
====================================  ===========  ===========  =======

The insertion limits are now met. The window is still 1.668 ns wide. Its
early end is the north output registers, which the early branches put at
2.21 to 2.64 ns, and its late end a few top registers at up to 3.88 ns.
Without the north registers the partitions and the top's bulk lie within
about 0.9 ns. The front ends' record gates each feed 414 registers spread
over up to 2.5 mm of the strip, so the trees behind them are the deepest
of the top (up to 21 buffers at the tree in one trial).

4 Test-mode clocking
====================

In the third pass the top's two test clock muxes put the test clock on a
partition's ``clk`` pin and its ``ring_clk`` pin through two different
trees, at about 1.86 ns and 1.40 ns, while the partition's own shift and
capture runs timed both pins as ideal. Flat hold missed by 0.296 ns at
fast inside the partitions. The partition's ``ring_clk`` tree now starts
at a clock mux of its own, which selects the ``clk`` pin when
``test_mode`` is 1 (commit ``0889ab6``, specification section 7.1), and
the partition's shift and capture constraints have one test clock on
``clk``. The scan stitching then sees one clock domain and puts no
lock-up latch (3,115 flops in four chains). The flat figures are given
in section 9.

5 Antenna diodes
================

The third pass's top sign-off found the sample broadcast at
``u_part1/smp_block[0]`` at ratio 453.9 against 200: a Metal3 run reached
the partition pin before the top's diode, which the router joined from
Metal4, and the flow's own antenna check saw none. Each partition input
other than a clock now gets an ``sg13g2_antennanp`` just inside its pin,
placed before legalization (224 diodes, ``flow/corr_part/diodes.tcl``),
and the routed abstract names the diode's area on each such pin
(``ANTENNADIFFAREA``), so the top's checks count it. The top's own diodes
beside the partition pins are gone. The first layout of the pass showed
that the post-tree port buffering put its buffers in front of the diodes
too, which left no diode on a pin's net. The buffers now take every load
but the diode, and the abstract stops where a diode has left its pin's
net.

6 ECO parasitics and loads
==========================

Sign-off's open capacitance pin of the third pass's top (``max_cap21020/X``,
a ``sg13g2_buf_1``) was compared in three extractions of the same layout.

==================================  ===============
Extraction of net ``net20719``      Wire capacitance
==================================  ===============
ECO's own (nominal rules)           282.3 fF
Sign-off's typical corner           274.7 fF
Sign-off's slow corner              307.7 fF
Sign-off's fast corner              241.8 fF
==================================  ===============

The ECO's extraction is thus within 3% of sign-off's typical one, and
sign-off scales capacitance by 1.12 at slow and 0.88 at fast, which the
15% load margin covers. The pin failed because the ECO's antenna repair
had added a diode to the net after the last load repair, 566 um east and
220 um north of the driver. The ECO now repairs loads again on the final
routes after its antenna repair.

The ECO had also scaled every wire's delay to the later and the earlier
corner (1.05 x 1.23 late, 0.95 x 0.79 early). On a clock, whose launch and
capture paths share one corner at sign-off, that read the top's test-mode
hold 2.3 ns worse than sign-off where a 3.4 mm trunk carries the test
clock (capture at slow, -2.27 against -0.90 ns on the same layout), and
the repair could not close it. The scale now applies to data wires only,
and clock wires keep the 5% derate. With that, the partition's ECO reads
setup 0.13 ns better than before, so its setup margin went from 0.03 ns
(sign-off read the first layout's dump path 0.22 ns short of the ECO) to
0.40 ns.

7 Utilization and hold buffers
==============================

The third pass's partition came to 54.9% of the core less the SRAMs,
with 1,627 hold buffers inserted at global route against clock arrivals
up to 0.9 ns later than the routed tree's. With the spine the global
route's clock estimate stays within 0.3 ns of the routed tree, and the
partition now has 427 hold buffers from the tree, 952 from global route
and 42 from the ECO. The routed partition fills 53.6% (``make
layout-figures``; band 50 to 54%, target 52%). A trial repaired only
setup at global route and left hold to the tree and the ECO: on the
third pass's placement it inserted 18 hold buffers there, but global
route then read setup at -0.663 ns and hold at -0.879 ns at fast, beyond
the verdict's limits, so it was not kept.

8 Sideband prompt taps and planned size
=======================================

Review row SP-5 found that the sideband prompt correlators fed no output.
In sideband pull-in the carrier discriminator is now formed from the two
sideband prompt taps (specification section 6.11), which follows the
carrier without the full-BOC prompt's ambiguity. The testbench run
``+test=pullin+pullin_carrier`` fails on the frozen RTL and passes on the
new one. The change adds 3,081 cells to the four epoch front ends and 210
to the epoch processor, with no cycle added. The planned size is
corrected in the specification (sections 1 and 10.1) with counts by unit
from ``make cell-counts``: 18,707 cells a partition and 29,248 in the
top's own logic, 104,076 for the block against the customer's 82,000.

9 Sign-off runs
===============

The partition's layout of run 32 was run whole with ``--record``
(``signoff run signoff/corr_part.toml``, 46 minutes). Every item passed
but the mutant draw, as the lines below show::

    PASS  slack        78 of 78 items passed, 1337 s
    PASS  electrical   37 of 37 items passed, 1335 s
    PASS  antenna      1 of 1 items passed, 191 s
    PASS  lvs          11 of 11 items passed, 1014 s
    PASS  ir           2 of 2 items passed, 1733 s
    FAIL  mutants      1 of 2 items passed, 2559 s
      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2765 s
    SIGNOFF FAIL corr_part (not signed off): 28 passed; failed: mutants

Its figures are setup +0.213 ns and hold +0.022 ns (worst over every mode
and corner), clock latency 1.641 ns with 0.512 ns of skew, port skew
0.332 ns, power 38.91 mW at the workload and an IR drop of 1.90 mV
(0.16%). The survivors are listed in ``signoff/pending``
(``corr_part:mutants:all``). The same layout's first run, with the ECO's
setup margin at 0.03 ns, had read setup at -0.067 ns on the flush's dump
path and passed electrical; it was stopped after the slack check.

The top's layout of run 36 was run whole with ``--record``
(``signoff run signoff/forth_corr.toml``, 44 minutes). Antenna,
electrical, LVS, DRC (main, front-end and well decks), power, IR, routing,
the function checks, the mutant draw and hold in every mode and corner
(+0.024 ns) passed, so the third pass's antenna and capacitance misses are
gone. Setup and the clock checks failed, and the levels item stays open
while the partition is not signed off::

    FAIL  slack        88 of 90 items passed, 1165 s
      fail setup/func/slow_1p08V_125C: -0.15845 ns (at least 0), code_data[11] to u_code_router.storage[2][11]$_DFFE_PP_/D; 73 of 21162 endpoints miss, by 3.89 ns in all
    FAIL  clocks       24 of 32 items passed, 1544 s
      fail slew/func/typ_1p20V_25C: 476.53 ps (at most 150), u_code_router.code_ready$_DFF_PP0_/CLK; 13 of 10119 pins over
      fail port_skew/shift/slow_1p08V_125C/jtag_tck: 1.8523 ns (at most 1.2), u_tap.jtag_tdo$_DFF_NP0_/CLK at 1.709, mean 3.561; 10 of 361 port registers over
    SIGNOFF FAIL forth_corr (not signed off): 27 passed; failed: slack, clocks; open: levels

The setup misses are code load inputs, each behind five hold delay cells
(3.2 ns) that the hold repairs put there. Which mode's hold check called
for them was not traced in this pass. The clock checks point at a likely
cause, review row CR-3: the TAP's registers now have a tree of their own
at 1.0 to 1.7 ns, while the core registers take the test clock through
the muxes at about 3.5 ns, so the test clock's port registers lie 1.85 ns
from its mean, and inputs timed against that mean in the test modes need
hold delay that the functional mode then pays for. The clock slew miss is
the early branch of ``code_ready``, a single register far from the other
north output registers. The top has 7,305 hold buffers (3,365 from the
tree stage, 3,050 from global route and 890 from the ECO).

10 Project scripts
==================

The project's own scripts ran on the routed layouts of runs 32 and 36.
Their figures are given below.

==========================================  ===============  =================  ======
Check                                       Limit            Fourth pass        Result
==========================================  ===============  =================  ======
Flat insertion, latest (slow)               5.1 ns           3.926 ns           pass
North output registers, latest              3.2 ns           2.700 ns           pass
Other registers and SRAMs, latest           3.9 ns           3.926 ns           miss
Skew across the hierarchy                   0.7 ns           1.651 ns           miss
Flat setup, func and mbist, slow            0 ns             -0.102 ns          miss
Flat hold, shift and capture, fast          0 ns             -0.056 ns          miss
Partition utilization (routed)              50 to 54%        53.6%              pass
Outline, channels                           2.2:1, 1.3:1,    2.204:1, 1.302:1,  pass
                                            25 um            24.96 um
IR at 1.25 x virus, partition (VDD, VSS)    12 mV            2.30, 2.27 mV      pass
IR at 1.25 x virus, top (VDD, VSS)          12 mV            6.21, 6.41 mV      pass
Virus power, top (workload, scan)           --               150.2, 114.6 mW    --
Scan shift, four-state, memory BIST,        pass             pass               pass
routed netlists of both levels
==========================================  ===============  =================  ======

The flat setup miss is the top's own north-edge logic (the dump output's
count and the code router's storage and ``code_ready``), and the flat
hold miss runs from the top's scan inputs into the partitions' first
chain registers. No flat hold path is worse than -0.056 ns, against
-0.296 ns between a partition's ``clk`` and ``ring_clk`` registers in
the third pass. The scan shift check ran through all 20 chains of the
whole block (22,564 flops, the longest 2,526) and the four chains of the
partition alone (``make routed-sim-checks``).

10.1 The TAP's tree delayed
---------------------------

After run 36 the TAP's tree was delayed to the core registers' test
clock mean (review row CR-3): the partitions' mean arrival, less the
core clock's arrival at the core clock mux and plus the test clock's
(``post_cts.tcl``). Twelve buffers took the TAP's registers to 3.13 ns
against a target of 3.20 ns. The top was built again from its tree
stage (run 37), and its ECO read test-mode hold at -0.642 ns before the
repair instead of -1.697 ns, and setup at +0.617 ns instead of +0.175 ns.
It added 138 hold buffers instead of 890. Sign-off's slack, clocks,
electrical and antenna checks alone (``signoff run
signoff/forth_corr.toml --only slack,clocks,electrical,antenna``) then
gave these lines::

    PASS  antenna      1 of 1 items passed, 115 s
    PASS  electrical   37 of 37 items passed, 256 s
    FAIL  slack        90 of 91 items passed, 258 s
      fail pending/*: nothing fails under the pending row forth_corr:slack: remove the row
    OPEN  clocks       28 of 32 items passed, 456 s
      fail slew/func/typ_1p20V_25C: 471.34 ps (at most 150), u_code_router.code_ready$_DFF_PP0_/CLK; 8 of 10119 pins over

Setup, hold and the test clock's port skew thus pass on this layout,
and the clock slew of ``code_ready``'s early branch is left. The flat
clock figures are 3.901 ns at most (other registers, limit 3.9 ns),
2.666 ns for the north output registers and a window of 1.641 ns. This
layout had no whole run in the pass, so the pending rows of the top keep
the figures of run 36.

11 Not kept
===========

* The first partition layout of the pass sized its outline from the new
  netlist (1005.12 x 1307.88 um), over the limits' die area goal; both
  outlines are now frozen in the configuration.
* The port buffering after the tree put its buffers in front of the new
  input diodes (section 5).
* Setup repair alone at global route (section 7).
* Top tree variants (section 3), and an H-tree with a buffer every 500 um
  and at each branch point, which brought the partition pins to 1.98 ns
  against 1.65 ns with two buffers.
* The first top ECO of the pass stopped on one Metal3 marker at u_part3's
  east ring pins; nets at the partitions' side ring pins are now kept on
  Metal3.
* The first top of the pass missed the 8.5 ns bound of ``rst_n`` into
  ``u_part3`` by 0.086 ns through 33 small buffers; the reset now follows
  the clock's trunk and H-tree on fixed buffers (1.36 ns to the pins).

12 Open
=======

The partition's whole run passes every item but its mutant draw (25 of
30, bar 26), so it is not signed off.
At the top, setup at slow misses by 0.158 ns on code load inputs, the
clock checks miss on the TAP's port skew and one clock slew, and the
levels item waits for the partition. The window of 0.7 ns is not met
(1.651 ns), nor the 3.9 ns for the latest other register (3.926 ns). The
TAP's tree delayed to the core registers' test clock mean (section 10.1)
closed setup and the port skew on run 37, which had no whole run. The
next steps are a whole run of that layout, the ``code_ready`` branch
placed with the other north registers, a later early branch for the
north output registers, and the front ends' record registers kept near
their gates.
