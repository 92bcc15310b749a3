.. =====================================================================
.. release_1_1.rst
.. Record of release 1.1
.. =====================================================================

=============
Release 1.1
=============

Release 1.1 is the layout of both levels built at commit ``cda37f1``.
It builds every gated branch of the top's clock tree to one target
arrival, feeds the latest gates from earlier in the tree, and has the
routed repair of both levels extract each corner as sign-off does.
Functions, limits, outline and tests are those of release 1.0. The
design is not signed off, since the clock window across the hierarchy
is 0.832 ns against 0.7 ns (section 2).

The build was made in one clone with an empty build folder, on ten
threads, in three steps. ``make signoff THREADS=10
SIGNOFF_FLAGS=--record`` at commit ``4461057`` built both levels and ran
the partition's whole sign-off (run 51). Its top missed the clock
limits (attempt 4 of section 2), so its whole run was not started. The
clone was brought to commit ``3501339``, which changes only the top's
clock scripts and settings and the Makefile's list of the clock stage's
files, and ``make THREADS=10 layouts`` rebuilt the top from synthesis on.
Every stage of the partition kept its content stamp and was not run
again. The top's whole run (run 52) then failed on clock slew at two
registers (section 6). The clone was brought to commit ``cda37f1``,
whose routed repair splits long clock leaves at the top, and ``make -o
build/corr_part/stamps/6_2_eco.stamp THREADS=10 PART_VIEWS=routed
eco-top`` redid the top's repair alone. The ``-o`` held the partition's
repair, whose script gained that step switched off for the partition
(its other inputs are unchanged). The top's whole run with ``--record``
(run 53), the project's checks in the order of ``make signoff``, ``make
handoff`` and the release runs (runs 54 and 55) followed on that build.
This is not the single ``make signoff`` from an empty build folder that a
release asks for: the partition's layout and its whole run are those of
commit ``4461057``, and a ``make signoff`` at ``cda37f1`` would repeat
the partition's repair with the new step switched off.

1 Diagnosis
===========

The routed top of release 1.0 (build of commit ``eea9a93``) was read
flat at the slow corner with ``make clock-branches``, which groups the
top's clock sinks by the clock gate that feeds them. The tree builder
had balanced the 96 gates' clock pins well: their outputs lay within
2.29 to 2.52 ns of the port edge. Behind each gate, though, it built a
tree of its own depth, so a gate with 5 registers clocked them at
2.53 ns and a gate with 414 registers spread along the strip at up to
3.70 ns. The registers without a gate (the free tree) lay at 3.05 to
3.61 ns, the north output registers among them on early branches. A
shortened table is given below (late arrivals in ns).

=================================================  =====  ========  ======  =====  ========
Branch                                             Sinks  Earliest  Latest  Depth  Gate out
=================================================  =====  ========  ======  =====  ========
``g_epoch_port[3].u_front_end.u_sideband_shift``   5      2.533     2.537   8      --
``g_epoch_port[3].u_front_end.u_stamp_gate``       16     2.714     2.724   10     2.289
``u_epoch_processor.g_stage_gate[1]``              17     2.726     2.728   10     2.305
``u_code_router.u_word_gate``                      74     2.926     2.932   10     2.475
``u_sample_buffer.u_gate_half1``                   512    3.048     3.067   12     2.354
free tree                                          1208   3.048     3.611   10-13  --
``g_epoch_port[0].u_front_end.u_record_gate``      414    3.313     3.348   13     2.324
``u_epoch_processor.u_bank0_gate``                 414    3.391     3.444   13     2.314
``g_epoch_port[1].u_front_end.u_record_gate``      414    3.500     3.700   14     2.303
``u_sample_buffer.u_gate_half0``                   512    3.594     3.653   14     2.396
``g_epoch_port[2].u_front_end.u_record_gate``      414    3.610     3.683   14     2.303
=================================================  =====  ========  ======  =====  ========

The partitions' registers lay at 2.99 to 3.49 ns, so the window across
the hierarchy (1.167 ns) was set by the top's own early gates at one
end and its deep gates at the other.

The top's 7,594 hold buffers were traced with ``make hold-buffers``,
which times the worst hold check through each buffer at the fast corner
in the functional, shift and capture modes (nominal parasitics), and
sets the clock arrival at the capture register against the launch. The
largest classes are given below.

=====================================  ==================================  =======
Mode, launch to capture, endpoint      Capture clock against launch        Buffers
=====================================  ==================================  =======
func, top to top, data pin             later by more than 0.2 ns           4,162
func, top to top, scan data pin        later by more than 0.2 ns           992
func, top to top, scan data pin        later by 0.05 to 0.2 ns             986
func, top to top, data pin             within 0.05 ns                      498
func, top to top, scan data pin        within 0.05 ns                      406
func, top to top, data pin             later by 0.05 to 0.2 ns             236
func, top to output port               within 0.05 ns                      68
others (20 classes)                                                        246
=====================================  ==================================  =======

Over two thirds of the buffers (5,154) sat on paths whose capture clock
came more than 0.2 ns after the launch clock. The branch pairs with the
most were the NCO rate and prompt gates and the tap gates of each epoch
port into that port's record gate (296, 291, 246, 207 and so on), that
is, early gates launching into the deepest ones.

2 Balanced tree
===============

The top's tree is now built in three steps after the tree builder
(specification, section 7.2). Each gate whose registers' mean arrival at
the slow corner lies early against the target (the partitions' pin
arrival plus the mean of their registers) gets ``sg13g2_buf_4`` buffers
between its output and its tree, one a round, until its mean lies
within half a step of the target. Each gate more than 0.10 ns late takes
its clock from an earlier net of the tree through a root buffer of its
own, with delay buffers in front of that root to bring its mean back to
the target. The north output registers get early branches, fed from the
free tree's root, and delay buffers in front of those branches' roots
bring their latest register to a floor. All of it is judged on the
placement's estimated wires, and the window is judged again on the
routed layout with ``make clock-insertion``. The plan was reviewed
before the release build (rows CK-1 to CK-14 of the design review).

Each attempt of this pass is listed below with its routed figures at
the slow corner (flat, late arrivals from the ``clk`` port, ns). The
first three reused the placement of release 1.0.

====  ===============================================  ======  ===========  =====  ======
No.   Attempt                                          Window  Top          North  Others
====  ===============================================  ======  ===========  =====  ======
1     early gates lifted to the target                 0.601   3.016-3.544  3.260  3.544
2     as 1, north registers aimed at 2.85 ns from      1.053   2.486-3.539  2.696  3.539
      the free tree's root
3     as 1, gated root without delay (row CK-4)        0.603   3.016-3.546  3.259  3.546
4     build of commit ``4461057`` (new placement, as   0.901   3.064-3.913  3.276  3.913
      3 with a floor of 3.00 ns for the north
      registers)
5     as 4, late gates fed earlier, north roots on     0.609   3.110-3.642  3.227  3.642
      the trunk layers, floor 2.95 ns
6     build of commit ``3501339`` (as 5, floor         0.772   2.990-3.762  3.198  3.762
      2.85 ns)
7     release build (as 6, long clock leaves split     0.832   2.992-3.825  3.196  3.825
      by the routed repair)
====  ===============================================  ======  ===========  =====  ======

The limits are a window of 0.7 ns, 3.2 ns for the north output registers
and 3.9 ns for all other registers and SRAM clock pins. Attempt 1 showed
that lifting the early gates alone closes the window on release 1.0's
placement. The north registers, left on the free tree's leaves, then
came 0.19 ns after their estimate, and fed from the free root alone
(attempt 2) they came 0.5 ns before the window's start. The new
placement of attempt 4, after the partition's views changed, made the
first epoch port's record gate 0.16 ns later than before, which the
lifting cannot mend, so late gates now get an earlier feed (attempt 5,
review row CK-1). The ``code_ready`` register, 3 mm west of its feed,
came 0.25 to 0.32 ns after its estimate in attempts 4 and 5, and the
floor was lowered for it.

Attempt 6 meets the north registers' limit (3.198 ns) and the other
registers' (3.762 ns), but not the window. Its late end is now the
free tree: 721 of its 1,208 registers lie after 3.60 ns, up to
3.762 ns, where the stage's estimate put their mean at 3.06 ns before
the late gates' feeds were added on the same upper nets of the tree. Its
early end is the dump cluster of the north registers at 2.990 ns, which
the lowered floor placed 0.08 ns before the partitions' earliest
register (3.065 ns). With that cluster at the partitions' start the
window would be 0.697 ns. Every step of this pass is judged on the
placement's estimated wires, and the deep free tree and the long feeds
of the early branches came 0.25 to 0.52 ns after their estimates, while
the gated branches came within about 0.2 ns. What limits the window is
therefore the estimate, not the tree's structure. The next step is to
judge the branches again after the clock nets are routed (review row
CK-6), with the free tree fed from the top's root like the late gates
and each north cluster given its own floor.

Attempt 7 is attempt 6 with the routed repair's split of long clock
leaves (section 6), which put 91 leaves' far registers behind buffers of
their own. Those registers came later, and the free tree's latest with
them, so the window grew to 0.832 ns with every other limit still met
(3.825 ns against 3.9 ns). Release 1.1 is attempt 7.

3 Hold against the balanced tree
================================

The release build's top has 4,958 hold buffers against release 1.0's
7,594, and 43,114 cells against 45,112. Hold was repaired at the global
route and again by the routed repair, after the balanced tree, in the
functional, shift and capture modes at both corners. The same trace
(``make hold-buffers``) gives the largest classes below.

=====================================  ==================================  =======
Mode, launch to capture, endpoint      Capture clock against launch        Buffers
=====================================  ==================================  =======
func, top to top, scan data pin        within 0.05 ns                      1,253
func, top to top, scan data pin        later by 0.05 to 0.2 ns             1,045
func, top to top, data pin             within 0.05 ns                      812
func, top to top, scan data pin        earlier                             429
func, top to top, data pin             earlier                             397
func, top to top, scan data pin        later by more than 0.2 ns           217
func, top to top, data pin             later by 0.05 to 0.2 ns             162
func, top to output port               within 0.05 ns                      155
func, top to top, data pin             later by more than 0.2 ns           138
func, partition 1 to top, data pin     within 0.05 ns                      129
others (19 classes)                                                        221
=====================================  ==================================  =======

The buffers on paths whose capture clock comes more than 0.2 ns after the
launch fell from 5,154 to 355. Most of the rest stand on short paths
between registers of one branch or of branches within 0.2 ns of each
other, above all the scan data pins, where a register's output feeds the
next register of its chain directly, and these need hold buffers to meet
the flow's 0.10 ns hold margin at the fast corner whatever the skew. The
branch pairs with the most are the free tree into itself (550, its
registers spread from 2.99 to 3.83 ns), the epoch processor's bank 0
into its stage 3 (231) and stage 3 into the free tree (189). The traces
of these last two were not read path by path.

Sign-off reads setup +0.115 ns and hold +0.022 ns at the top (run 53),
against +0.464 ns and +0.069 ns for release 1.0. The worst setup paths
now start at the ``dump_ready`` and ``code_valid`` inputs and end at
the north dump registers (2.99 ns, on their early branches) and the
code router's storage registers. Input budgets count from the mean
register arrival, which rose from 3.20 to 3.36 ns at the top, so inputs
captured by registers clocked before the mean lose the difference. Flat
timing across the hierarchy reads setup +0.214 ns and hold +0.031 ns in
every mode (``make flat-timing``).

4 The routed repair's timer
===========================

Sign-off extracts each corner with the kit's rules and scales the
capacitance by 1.12 at slow and 0.88 at fast, at nominal resistance.
The routed repair had extracted nominal values and scaled only the data
wires' delay, so the larger loads on the drivers were left out, and at
the top it read setup 0.28 to 0.34 ns better than sign-off (record
"Fifth pass", section 7). It now extracts with a copy of the kit's
rules whose capacitance is scaled to each corner
(``flow/common/corner_rules.tcl``). The extracted totals came out at
exactly 1.12 times the nominal ones on every net of the top. The repair
mends setup, hold and loads on the slow extraction first, then hold on
the fast one, with the setup margin raised there by the difference
between the two extractions' worst setup. A first form that repaired
setup alone on the slow extraction had every round undone, since each
worsened the test-mode hold that it did not mend, and it left the top at
+0.010 ns.

The repair lists its worst 100 endpoints of each scene, setup on the
slow extraction and hold on the fast one, and ``make eco-agreement``
sets them beside the slack of the same endpoints in a sign-off run
(each scene's worst 20 of the repair and worst 20 of sign-off). The
residual is the repair's slack less sign-off's, so a positive residual
is optimism. The figures on the partition of the release build (its
``--only slack,electrical`` run) and on the top of attempt 4 (the same)
are given below, in ns.

=====================  =============  ===============  ==============  =============
Level, scene, check    Repair worst   Sign-off worst   Worst residual  Mean residual
=====================  =============  ===============  ==============  =============
partition, slow setup  +0.245         +0.296           -0.007          -0.106
partition, fast hold   +0.050         +0.051           +0.016          -0.048
partition, capture     +0.042         +0.041           +0.015          +0.002
fast hold
top, slow setup        +0.721         +0.636           +0.168          +0.128
top, fast hold         +0.052         +0.055           +0.007          -0.004
top, capture fast      +0.034         +0.035           +0.007          -0.003
hold
=====================  =============  ===============  ==============  =============

In the partition no compared setup endpoint reads better in the repair
than in sign-off, and hold agrees within 0.016 ns. At the top the
internal paths read 0.06 to 0.13 ns worse in the repair than in sign-off
(the epoch processor's ``bank0`` registers), while the code router's
storage registers and ``dump_valid``, whose paths start or end at ports,
read 0.147 to 0.168 ns better, the same offset on every one of them. The
port budgets count from the mean register arrival, which the repair
takes from its own reading of the tree, so the offset lies in that
reference and not in the parasitics. Both levels' repairs keep a setup
margin of 0.15 ns and a hold margin of 0.03 ns, above the worst hold
residual of 0.016 ns. The partition's margin is above its setup
residual. The top's is 0.018 ns short of its worst port residual, so a
port path that the repair brings to exactly +0.15 ns could read
-0.018 ns in sign-off. The margin did not bind on the release build,
whose top read +0.72 ns before its repair, and it is to be raised to
0.20 ns with the next change of the top's layout (section 7). The
release build's own tables are in section 6.

5 Extra DRC rules at the top
============================

The top's whole sign-off was run once with the kit's extra rules, on
the release 1.0 build (commit ``eea9a93``'s layout in the clone of
release 1.0), with ``[decks] extra_rules = true`` and ``patience = 12``
in a working copy of ``signoff/forth_corr.toml``, on six jobs, from
19:50 on the first day of this pass. It was stopped after 1 h 52 min,
before the release build's first whole run began, since one whole
sign-off runs at a time. Every other item had passed by then (27 checks,
among them slack, clocks, electrical, LVS, IR, mutants and gatesim). The
decks stood as given below.

==================================  ==========================  ======
Deck                                State at the stop           Errors
==================================  ==========================  ======
main, front-end and well decks      finished                    0
extra deck 1 (latch-up rules LU)    finished in 54 min          0
extra deck 2 (latch-up rules LU)    finished in 41 min          0
extra deck 0                        running for 1 h 36 min      --
extra deck 4                        running for 1 h 21 min      --
extra decks 3 and 5                 running for 9 and 11 min    --
==================================  ==========================  ======

Extra decks 0, 3, 4 and 5 have therefore not run to their end on any
top layout, and decks 0 and 4 took over 1 h 20 min of one core each
without an end, as in the second pass (2.4 and 3.2 hours). The release
runs leave the extra rules out, as the command does above 10,000 cells.

6 Sign-off of the release build
===============================

The partition's whole run with ``--record`` (run 51) passed every item
(29 passed, extra DRC decks among them): setup +0.296 ns, hold
+0.041 ns, 38.91 mW. The top's first whole run (run 52) failed one
check::

    FAIL  clocks       28 of 32 items passed, 1940 s
            fail slew/func/typ_1p20V_25C: 194.1 ps (at most 150),
            g_epoch_port[2].u_front_end.work_q_prompt[19]$_DFF_P_/CLK; 2 of 10119 pins over
    SIGNOFF FAIL forth_corr (not signed off): 29 passed; failed: clocks

The leaf ``clknet_leaf_3__00485_`` (``sg13g2_buf_16`` at 1922, 1527 um)
drove five registers, two of them 185 um north of it. The routed repair
now splits such leaves: register clock pins more than 150 um from their
leaf driver get an ``sg13g2_buf_8`` beside them. It split 91 leaves, and
a run of the slack and clock checks alone then passed (clocks 32 of 32).
The top's second whole run (run 53) gave::

    PASS  slack        90 of 90 items passed
    PASS  clocks       32 of 32 items passed, 1496 s
    PASS  lvs          11 of 11 items passed, 1775 s
    PASS  drc          3 of 3 items passed, 2581 s
    PASS  mutants      2 of 2 items passed, 2346 s
    SIGNOFF PASS forth_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.115 ns, hold +0.022 ns and 171.71 mW. The project's checks
on that build passed except the clock window: clock insertion (section
2), flat timing (section 3), layout figures (utilization 53.6%, outline
2.204:1 and 1.302:1, channels 24.96 um), the bad inputs of the
hierarchy checks, scan shift through all 20 chains (22,564 flops), the
four-state start and memory BIST of all 17 SRAMs on the routed
netlists, and virus power and IR drop (IR record rows 10 and 11). ``make
handoff`` succeeded, and its timing model check read all 38 port figures
within 1.5 ps of flat timing, while the altered view failed as it must.

The routed top of the release build is drawn below (``make pictures``),
and the drop maps of both levels are in ``doc/images`` (``make
ir-pictures``).

.. image:: ../doc/images/forth_corr_routed.png
   :width: 600

The routed repair's slack against run 53's, from ``make eco-agreement``,
is given below in ns.

=====================  =============  ===============  ==============  =============
Level, scene, check    Repair worst   Sign-off worst   Worst residual  Mean residual
=====================  =============  ===============  ==============  =============
partition, slow setup  +0.245         +0.296           -0.007          -0.106
partition, fast hold   +0.050         +0.045           +0.016          -0.041
top, slow setup        +0.218         +0.115           +0.112          +0.089
top, fast hold         +0.031         +0.022           +0.010          +0.002
top, capture fast      +0.031         +0.022           +0.010          +0.002
hold
=====================  =============  ===============  ==============  =============

The top's setup residual stands on its port paths, as in section 4.
The release runs followed, one after the other, each in the clone
beside the locked limits, comparing its figures with ``runs/signoff.csv``
of runs 51 and 53. The partition's (run 54, eight jobs) ended::

    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 21 minutes. The top's (run 55, twelve jobs) had passed 26 checks
after 70 minutes, lock, slack (90 of 90), clocks (32 of 32), LVS, IR,
gatesim and mutants among them, with the kit's main DRC deck still
running, when the release was landed::

    PASS  clocks       32 of 32 items passed, 882 s
    PASS  gatesim      24 of 24 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  mutants      2 of 2 items passed, 1405 s

Its DRC, levels and record items and its verdict are therefore missing.
The same GDS passed that deck in the whole run 53 (drc 3 of 3 after
2581 s), so the top's release run is open for its DRC and record items
alone.


7 Open
======

The items below are open after release 1.1.

* The clock window across the hierarchy, 0.832 ns against 0.7 ns
  (``signoff/pending``). The next step is to judge the branches on the
  routed clock nets, with the free tree fed from the top's root and a
  floor for each north cluster (section 2, review rows CK-1 and CK-6).
* The release build was made in three steps in one clone (see above),
  not by one ``make signoff`` from an empty build folder.
* The top's release run (run 55) has no verdict: its DRC deck was still
  running when the release was landed.
* The top's routed repair keeps a setup margin of 0.15 ns, while its
  port paths read up to 0.168 ns better in the repair than in sign-off
  (section 4). It is to be raised to 0.20 ns with the next change of the
  top's layout.
* The top's extra DRC decks 0, 3, 4 and 5 have not run to their end
  (section 5).
* The hold buffers of the branch pairs bank 0 into stage 3 and stage 3
  into the free tree were counted but not read path by path (section 3).
* Review row SP-6 and its test ``+test=mbist_request`` stay open, as
  asked, with no change of the RTL in this pass.
