.. =====================================================================
.. release_1_3.rst
.. Record of release 1.3
.. =====================================================================

=============
Release 1.3
=============

Release 1.3 is the layout of both levels built at commit ``f75880d``.
Its RTL is that of release 1.2. On release 1.2 the north output
registers, those of ``dump_*`` and ``code_ready``, were clocked up to
3.246 ns after the ``clk`` port at the slow corner (``make
clock-insertion``), past the 3.2 ns that the north outputs' port budget
allows (integration notes, section 4) and that release 1.1 met
(3.196 ns). Release 1.3 brings them back to 3.118 ns at most by a change
of the top's last scripted stage on the routed repair's database, and
leaves everything before that stage as it was.


1 Layout step
=============

The late register was ``code_ready``'s, alone on its early-clock branch
2.8 mm west of the dump registers. Its clock path ran through two
``sg13g2_buf_4`` delay buffers in front of its root buffer, which the
top's early-clock step adds at placement while a cluster's estimated
arrival lies more than half a step before the floor of 2.85 ns. The
placement's estimate put the register at 2.854 ns; routed, it came at
3.246 ns, 0.39 ns later, and the dump registers' branch, estimated at
2.863 ns, came 0.32 ns later. The dump registers'
clusters came at 3.140 to 3.180 ns.

The top's scripted stage on the routed repair's database
(``flow/forth_corr/hold_fix.tcl``, ``make hold-top``) now begins with a
trim of the north output clock. While the latest north output register
lies after 3.15 ns, the delay buffer nearest to it on its clock path is
taken out and its loads join its input net, unless that would clock a
register of its branch before 2.90 ns. Arrivals are read as ``make
clock-insertion`` reads them, with slow cells on the nominal extraction.
A first version read them on the slow corner's scaled extraction, on
which ``code_ready`` came at 3.383 ns, and took out three buffers; it
was not kept. The hold fix of release 1.2 then runs on the changed
clock.

The settings of the trim stand in ``flow/forth_corr/eco.mk``, which the
routed repair's stage also reads, so the repair ran again. Its database
came out byte for byte as before (same checksum), and the partition, its
views and every earlier stage of the top were not run again. The build
folder was that of release 1.2.

After the sign-off runs, ``make layouts THREADS=8`` ran once more at
``f75880d`` in a fresh clone whose build folder started empty (20
minutes). Both levels' netlists, DEFs and SPEFs, the partition's views
and the top's final database came out byte for byte as those of the
signed-off build (``md5sum``), and both GDS files, compared record by
record with the date fields of the library and cell records left out,
differ only in those dates. The released layout is therefore what
``make layouts`` gives from an empty folder at this commit.

The trim took out two delay buffers: the one in front of
``code_ready``'s root (about 0.148 ns) and one in front of the root of
the 66 dump registers' branches, whose latest lay at 3.180 ns (about
0.187 ns). The hold fix then put 70 cells on pins below its margin of
0.06 ns (66 on release 1.2); six pins of the loop state SRAM's BIST
address lay within 0.0003 ns of the margin, are not data pins of a
register and were left, as the stage does.

=====  =====================================================  ========  ========  ========
Step   Stage                                                  Setup     Hold      North
=====  =====================================================  ========  ========  ========
1      routed repair, as release 1.2 (``f75880d``)            +0.249    -0.046    3.246
2      trim and hold fix (``f75880d``)                        +0.216    +0.025    3.118
=====  =====================================================  ========  ========  ========

The table gives the flow's own figures in ns on its extraction of each
corner: setup at slow in the functional mode, the worst mode's hold at
fast (shift and capture), and the latest north output register at slow
(step 1 from ``make clock-insertion`` on release 1.2, step 2 the stage's
own reading after routing).


2 Sign-off
==========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on the build:
both whole runs (runs 69 and 70) gave SIGNOFF PASS, with the kit's main,
front-end and well DRC decks at the top and every deck at the
partition. The partition's figures equal release 1.2's, since its layout
is the same. Their main figures are listed below, with release 1.2's
(runs 64 and 65).

==============================  ============  ============  ============  ============
Figure                          Part 1.2      Part 1.3      Top 1.2       Top 1.3
==============================  ============  ============  ============  ============
Setup slack, ns                 +0.237        +0.237        +0.230        +0.201
Hold slack, ns                  +0.061        +0.061        +0.042        +0.034
Cell area, um2                  393,208       393,208       1,020,368     1,020,397
Power, mW                       38.05         38.05         168.69        168.68
IR drop, mV (sign-off)          2.02          2.02          7.03          7.03
Mutants caught, all / control   26/30, 20/20  26/30, 20/20  27/30, 16/20  27/30, 16/20
==============================  ============  ============  ============  ============

The top's setup slack fell by 0.029 ns where the north output registers
now capture earlier. Its hold slack is the shift and capture modes' at
fast. The release runs (``signoff run ... --release``, runs 71 and 72),
which leave out the kit's extra DRC rules at both levels and compare
their figures with those that runs 69 and 70 recorded, followed on the
same build, one after the other. The verdict lines of the four runs::

    SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS forth_corr: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS forth_corr: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks of ``make signoff`` ran on the same build after the
two runs. ``make clock-insertion`` meets three of its four limits::

    insertion, every register and SRAM        3.630    5.100  PASS
    insertion, north output registers         3.118    3.200  PASS
    insertion, other registers and SRAMs      3.630    3.900  PASS
    skew across the hierarchy                 0.769    0.700  FAIL

The north output registers lie at 2.963 to 3.118 ns, the partitions'
registers and SRAM clock pins at 2.861 to 3.476 ns, and the top's other
registers and its SRAM at 2.971 to 3.630 ns. The mean over every
register and SRAM clock pin is 3.166 ns, and the partitions' ``clk``
pins are reached at 1.687 to 1.732 ns. The window still runs from the
partitions' SRAM clock pins (2.861 ns) to the top's latest registers
(3.630 ns), as on release 1.2, and stays open in ``signoff/pending``.

Flat timing passes in every mode (setup +0.278 ns at slow, hold
+0.020 ns at fast in the shift and capture modes). The layout figures
pass (partition utilization 52.5%, outlines 2.204:1 and 1.302:1,
channels 24.96 um). Scan shift through all 20 chains (22,568 flops, the
longest chain 2,527 flops), the four-state start and memory BIST of all
17 SRAMs pass on the routed netlists of both levels and of the whole
block (``make routed-sim-checks``). The virus checks pass, with the
drops of rows 14 and 15 of the IR record (8.57 mV on VDD and 8.58 mV on
VSS for the two levels together, against 24 mV). The hierarchy scripts
fail on their bad inputs as they must. ``make eco-agreement`` compares
the routed repair's endpoints (before the last stage) with sign-off's.
At the worst endpoints of the functional scenes setup differs by -0.002
and +0.057 ns at the partition and by +0.042 ns at the top's fast
corner. The top's slow corner differs by +0.198 ns, because its worst
sign-off paths now run from ``dump_ready`` into the dump registers,
which the trim clocks earlier (+0.201 ns, where the repair read
+0.249 ns before the last stage); the test modes' hold differs by the
cells of the last stage.


3 Hand-off
==========

``make handoff THREADS=4`` ran on the build. The top's Liberty views,
LEF and SPEF were written and the virus activity and drop maps made,
and ``make timing-model-case`` confirms that the altered view fails.
The timing model check of the partition's views failed, so the target
stopped before it gathered the views in ``build/handoff``::

    FAIL  slow setup ring_in_valid: model 19.7554 ns, flat 19.7420 ns, difference +0.0134 ns
    FAIL  fast setup ring_in_valid: model 19.9091 ns, flat 19.8972 ns, difference +0.0119 ns
    Timing model: 2 faults

The other 36 figures lie within 0.0023 ns. The check had not run on the
partition of release 1.2, which release 1.3 shares. On that layout the
port buffer of ``ring_in_valid`` stands 706 um east of its pin, so the
port's net is a wire of 140 fF in front of a ``sg13g2_buf_1``. The
view folds that wire into a setup table over the input slew, and at the
check's 0.12 ns slew, between the table's points at 0.0966 and
0.174 ns, it reads 13.4 ps less setup time than flat timing of the same
netlist. Other partition inputs have port wires of up to 515 fF
(``nco_code_rate[7]``). Release 1.1's partition passed with all 38
figures within 1.5 ps. The path has 19.7 ns of slack on the 20 ns ring
clock, but the check's rule holds it to 10 ps, so the partition's views
of this layout are not delivered as checked. The fix is a layout of the
partition with its port buffers at the pins, which changes its views and
so the top's layout; it is not part of this release.


4 Open
======

* The window across the hierarchy (0.769 ns against 0.7 ns), as on
  release 1.2. It moves with each placement of the partition, whose own
  registers spread over 0.407 ns.
* The partition's timing model check (section 3): two figures of
  ``ring_in_valid`` over the 10 ps tolerance, so ``make handoff`` does
  not gather the views.
* The trim reads the routed top before the hold fix reroutes it; after
  routing the stage read 3.118 ns for its target of 3.15 ns. Its margin
  against the check's 3.2 ns rests on this one build.
* The open items of release 1.2 that this release does not touch: the
  accumulator port's flush write path at placement, the cause of the
  hold misses at the top's ring node, seven surviving mutants at the
  top, the new tests of release 1.2 in two-state simulation only, and
  the top's extra DRC decks 0, 3, 4 and 5.
