.. =====================================================================
.. release_1_4.rst
.. Record of release 1.4
.. =====================================================================

=============
Release 1.4
=============

Release 1.4 is the layout of both levels built at commit ``ea69ab0``.
Its RTL is that of release 1.2. On release 1.3 the partition's timing
model check (``make timing-model-check``, integration notes, section
5.2) read the setup of ``ring_in_valid`` 13.4 ps (slow) and 11.9 ps
(fast) more optimistic in the Liberty views than in flat timing of the
same netlist, past its 10 ps tolerance, so ``make handoff`` gathered no
views. The check now compares the setup of ``scan_in[0]`` too, which it
had compared for hold alone; on release 1.3's views that figure failed
as well (+13.0 and +11.8 ps). Release 1.4 mends the cause in the
partition's routed repair, and the top was built again against the
partition's new views.


1 Partition: inputs' first cells at their pins
==============================================

On release 1.3's partition the placer had pulled the first cell of many
inputs towards its loads: 108 of the 224 data inputs had it more than
30 um from the pin, up to 777 um (``scan_in[0]``), 711 um
(``ring_in_valid``) and 497 um (``nco_code_rate[6]``), measured pin
centre to pin centre on the routed database. The views fold that wire
into the input's setup and hold tables over the input slew, and read
them linearly between the table's index points, so the longest wires
gave the largest differences from flat timing.

The partition's routed repair (``flow/common/eco.tcl``, ``make
eco-part``) now begins with a step that moves the first cell of every
data input lying more than 20 um from its pin (``ECO_PORT_CELL_REACH``
in ``flow/corr_part/eco.mk``; unset at the top) to the pin, legalizes
the placement and routes the changed nets, before any repair. The pins'
nets are then kept from the repairs. The stage stops if an input has
more than one cell on its pin's net or a first cell that is fixed.
Every stage of the partition before the routed repair is release 1.3's
(and release 1.2's); its clock tree is unchanged.

The repair's runs on the same routed database are listed below (runs
73 to 75 and 79 of the run table). The figures are the repair's own on
its extraction of each corner: setup at slow in the functional mode and
the worst hold of all scenes at fast.

====  =================================================  ========  ========  ===============================
Run   Repair                                             Setup     Hold      Outcome
====  =================================================  ========  ========  ===============================
73    inputs' first cells moved                          +0.190    -0.112    hold miss into ``u_acc_q``
74    as 73, closing rounds on setup and hold            +0.201    +0.067    abstract stopped (diode)
75    as 74, pins' nets kept from the repairs            +0.252    +0.064    electrical miss at sign-off
79    as 75, closing rounds on loads too (``2df95fe``)   +0.252    +0.063    released
====  =================================================  ========  ========  ===============================

In run 73, 166 of the 224 first cells were moved, from up to 953.6 um
away (on the database before the repair) to at most 29.0 um from their
pins. The routes' finish after the hold repair, though, rerouted the
flush write path's net ``net4856`` into ``u_acc_q.B_DIN[12]`` from a
detour of 1906 um to 908 um, and its hold at fast fell to -0.048 ns
(-0.112 ns in the slow functional scene read on the fast extraction).
The repair therefore gained closing rounds (``ECO_CLOSING_ROUNDS``, 2
for the partition): while setup or hold misses in any scene on the
final routes, the timing repair and the routes' finish run again. In
run 74 one round mended the hold, but a hold cell of that round came
between a pin and its antenna diode, and the partition's abstract
stopped, as it must, with 223 of 224 diodes on their pins' nets. With
the pins' nets kept from the repairs (run 75) no closing round was
needed, and the timing model check passed. The whole sign-off of that
partition then failed its electrical check on one pin: the routes'
finish had routed the net of ``rebuffer5497`` (a
``sg13g2_dlygate4sd3_1``), 278 um between its pins, round the code SRAM
at 2064 um, 383.5 fF at slow against 300 fF. The closing rounds now
count the pins over their capacitance or slew limit on the slow
extraction too. In run 79 the first reading found two such pins, and
one closing round upsized the driver to ``sg13g2_buf_2``; the net keeps
its detour. A run of sign-off's slack and electrical checks alone then
passed (run 80: setup +0.335 ns, hold +0.063 ns, 37 of 37 electrical
items).

``make timing-model-check`` on the released partition (four of its 40
rows)::

    Corner Check  Port                   Flat      Model  Difference
    slow   setup  ring_in_valid       18.9846    18.9846     +0.0000  ok
    slow   setup  scan_in[0]           8.9295     8.9288     -0.0007  ok
    fast   setup  ring_in_valid       19.6668    19.6668     +0.0000  ok
    fast   setup  scan_in[0]           8.7167     8.7162     -0.0005  ok
    Timing model: every path within 0.010 ns of flat timing

All 40 figures lie within 2.5 ps of flat timing: ``ring_in_valid``
setup 0.0 ps at both corners, ``scan_in[0]`` setup -0.7 and -0.5 ps.


2 Top: the free clock root's feed
=================================

The partition's views changed at every input (the pin capacitance of a
moved input fell from its port wire to its first cell's pin), and the
top was built again from synthesis against them (run 76). Its
timing-driven placement and clock tree came out different from release
1.3's. The tree builder hung the root of the registers without a clock
gate (``clk_top_free``) 1.2 ns below ``clk_top_root`` (routed, slow:
``clk_top_root`` output 1.192 ns, ``clk_top_free`` input 2.387 ns). The
clock stage read its registers' mean 0.317 ns after the target and had
no delay to take out, and routed, its 1,143 registers and SRAM pins came
at 3.472 to 3.811 ns (mean 3.619 ns, ``make clock-branches``), 0.35 ns
after the gated branches. ``make clock-insertion`` gave a window of
1.048 ns and north output registers at up to 3.212 ns; the north clock
trim found no buffer to take out above its floor of 2.90 ns.

The clock stage's step for late gates (``flow/forth_corr/late_gates.tcl``)
now treats the free root like a late gate: it takes its clock from an
earlier net of the tree through a root buffer of its own, and delay
buffers in front of that root bring its mean back to the target
(specification, section 7.2). On the rebuilt top of run 77 the free
root took its clock from ``clk_top17083`` with three delay buffers
(mean 2.873 ns at the clock stage against 2.864 ns), and the window
came to 0.705 ns. After the partition's last change the top was built
once more (run 81): the free root was 0.177 ns late at the clock stage
and took one delay buffer (2.916 ns against 2.860 ns).

That top routed with one antenna violation on ``jtag_tck``, the test
clock's port net, which ``trunk.tcl`` keeps from the repairs and which
the antenna repair therefore could not mend; the final verdict was "not
good". The top's last stage (``flow/forth_corr/hold_fix.tcl``) now
releases the kept nets for the antenna repair alone and keeps them again
after it (run 82): no antenna violation is left.

The whole sign-off of that top (run 84, stopped after its clock check)
failed the clock slew limit on one pin:
``g_epoch_port[2].u_front_end.work_q_prompt[16]`` had 173.2 ps at the
typical corner against 150 ps. Its leaf, ``clknet_leaf_5__00485_``, has
1199 um of wire for eight registers within 210 um of its ``sg13g2_buf_16``,
with far registers north and east of it, and the routed repair's split
of long clock leaves leaves such a leaf as it is. Two mends were tried
and not kept. Splitting every such leaf into groups of far registers in
the routed repair (run 85) put 112 buffers in front of far registers,
and the window grew to 0.774 ns with top registers up to 3.620 ns and
setup at +0.076 ns. A buffer beside the register fed from the leaf net
(run 87) brought that register from 3.421 ns to 3.611 ns, a window of
0.785 ns. The top's last stage now gives each register clock pin over
150 ps of slew, read with slow cells on the nominal extraction, a
``sg13g2_buf_8`` beside it fed from the net in front of its leaf driver
(run 88). It found that one pin (194.7 ps at slow), which now comes at
3.322 ns; the largest register clock slew read there is 97 ps. The north
clock trim took out no buffer (latest north output register 3.017 ns,
target 3.15 ns), and the hold fix found no pin below its margin.

====  =============================================  ========  ========  =======  =======
Run   Top build                                      Setup     Hold      North    Window
====  =============================================  ========  ========  =======  =======
76    rebuilt against the new partition views        +0.243    +0.062    3.212    1.048
77    free root fed earlier (``d9e7e9e``)            +0.221    +0.060    3.006    0.705
81    against the partition of run 79                +0.236    +0.062    3.017    0.690
82    antenna repair on kept nets (``242cffa``)      +0.236    +0.062    3.017    0.690
85    leaf split by groups (not kept)                +0.076    +0.061    3.025    0.774
87    slow clock pin fed from its leaf (not kept)    +0.236    +0.040    3.017    0.785
88    slow clock pin fed in front of its leaf        +0.236    +0.063    3.017    0.690
      (``ea69ab0``)
====  =============================================  ========  ========  =======  =======

Setup and hold are the top's last stage's own figures (setup at slow in
the functional mode, the worst hold at fast); north and window come from
``make clock-insertion`` in ns. Run 86 built run 82's top again after
run 85's change was taken back, and gave run 82's figures.

The partition's register spread behind its pin is unchanged (0.513 ns
in the top's flat timing, from code SRAM clock pins 1.16 ns to the latest
register 1.83 ns after the pin), so the window across the hierarchy is
about 0.68 ns plus the spread of the four partition pins (0.016 ns on
release 1.4).

3 Sign-off and reproduction
===========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on the build of
``ea69ab0``: both whole runs (runs 89 and 90) gave SIGNOFF PASS, with
every DRC deck at the partition and the kit's main, front-end and well
decks at the top. Their main figures are listed below, with release
1.3's (runs 69 and 70).

==============================  ============  ============  ============  ============
Figure                          Part 1.3      Part 1.4      Top 1.3       Top 1.4
==============================  ============  ============  ============  ============
Setup slack, ns                 +0.237        +0.335        +0.201        +0.233
Hold slack, ns                  +0.061        +0.063        +0.034        +0.064
Cell area, um2                  393,208       393,930       1,020,397     995,382
Power, mW                       38.05         38.05         168.68        168.26
IR drop, mV (sign-off)          2.02          2.02          7.03          7.04
Mutants caught, all / control   26/30, 20/20  26/30, 20/20  27/30, 16/20  27/30, 16/20
==============================  ============  ============  ============  ============

The release runs (``signoff run ... --release``, runs 91 and 92), which
compare their figures with those that runs 89 and 90 recorded, followed
on the same build, one after the other, and gave the same figures. The
verdict lines of the four runs::

    SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS forth_corr: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS forth_corr: 31 passed; not applicable: frozen, rebuilt, faults

Runs 83 and 84 were whole runs of the same partition and of the top of
run 82: run 83 passed (the same figures as run 89), and run 84 was
stopped after the clock slew fail of section 2. Run 78, a whole run of
the partition of run 75, was stopped after its electrical fail (section
1).

The project's checks of ``make signoff`` ran on the same build after the
two runs, and all passed. ``make clock-insertion`` meets its four
limits::

    insertion, every register and SRAM        3.516    5.100  PASS
    insertion, north output registers         3.017    3.200  PASS
    insertion, other registers and SRAMs      3.516    3.900  PASS
    skew across the hierarchy                 0.690    0.700  PASS

The north output registers lie at 2.857 to 3.017 ns, the partitions'
registers at 2.977 to 3.516 ns and their SRAM clock pins from 2.826 ns,
and the top's other registers at up to 3.488 ns. The mean over every
register and SRAM clock pin is 3.106 ns, and the partitions' ``clk``
pins are reached at 1.669 to 1.685 ns. Flat timing passes in every mode
(setup +0.299 ns at slow, hold +0.041 ns at fast in the functional
mode). The layout figures pass (partition utilization 52.6%, outlines
2.204:1 and 1.302:1, channels 24.96 um). Scan shift through all 20
chains (22,568 flops, the longest chain 2,527 flops), the four-state
start and memory BIST of all 17 SRAMs pass on the routed netlists of
both levels and of the whole block (``make routed-sim-checks``). The
virus checks pass, with the drops of rows 16 and 17 of the IR record
(8.56 mV on VDD and 8.55 mV on VSS for the two levels together, against
24 mV). The hierarchy scripts fail on their bad inputs as they must.
``make eco-agreement`` compares the routed repair's endpoints with
sign-off's: at the functional scenes' worst endpoints the partition's
repair reads setup up to 0.077 ns worse than sign-off and hold up to
0.018 ns better, and the top's (before its last stage) setup up to
0.009 ns better and hold up to 0.031 ns better; the top's capture mode
at slow differs by +0.663 ns at one endpoint (mean +0.051 ns), which
was not traced; that scene's worst slack is 6.438 ns in the repair and
6.446 ns at sign-off.

After the sign-off runs, ``make layouts THREADS=8`` ran at ``ea69ab0`` in
a fresh clone whose build folder started empty (12 minutes). Both
levels' netlists, DEFs, SPEFs and final databases and the partition's
views came out byte for byte as those of the signed-off build
(``md5sum``), and both GDS files, compared record by record with the
date fields of the library and cell records left out, differ only in
those dates.

4 Hand-off
==========

``make handoff THREADS=4`` ran on the build after the sign-off runs and
ran to its end: it wrote the top's views, made the virus activity and
drop maps, passed the timing model check (all 40 figures within 2.5 ps,
section 1), saw the altered view of ``make timing-model-case`` fail as
it must, and gathered the views of both levels in ``build/handoff``.


5 Open
======

* The window across the hierarchy (0.690 ns against 0.7 ns) now passes
  with 10 ps to spare. The partition's own spread behind its pin, from
  its code SRAM clock pins to its latest register, is 0.68 ns, and the
  rest is the spread of the four partition pins (0.016 ns), so a top
  whose H-tree comes out less even can miss it again.
* Two partition nets keep detours round an SRAM after the routed repair
  (``net5489``, 278 um between its pins, routed at 2064 um behind an
  upsized driver; ``net4856`` of the flush write path at 1909 um, as on
  release 1.3). Both pass sign-off's limits.
* The routed repair's split of long clock leaves still leaves a leaf
  with far registers on several sides as it is (19 leaves on this top);
  the top's last stage buffers only clock pins over 150 ps at slow.
* The partition's outputs were not given the same treatment as its
  inputs: the last cell of ``dump_data[27]`` stands 291 um from its pin.
  The check's eight output figures lie within 2.5 ps.
* The open items of release 1.3 that this release does not touch: the
  cause of the hold misses at the top's ring node (the hold fix found no
  pin below its margin on this layout), seven surviving mutants at the
  top, release 1.2's new tests in two-state simulation only, and the
  top's extra DRC decks 0, 3, 4 and 5.


