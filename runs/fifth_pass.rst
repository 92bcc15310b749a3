.. =====================================================================
.. fifth_pass.rst
.. Record of the fifth pass, sign-off of both levels
.. =====================================================================

============
Fifth pass
============

The pass fixed the four misses that the fourth pass had left at the top
and in the partition's mutant draw, each at its cause, and then built
both levels once from a fresh clone with an empty build folder and ran
the whole sign-off of each (``make signoff THREADS=10
SIGNOFF_FLAGS=--record``), first at commit ``e49e59a`` and again at
commit ``eea9a93`` after the first build's one miss (section 4). The RTL
is that of the fourth pass. The flow ran on ten threads, as in the
fourth pass, since the placer's result follows the thread count.

1 Early clock branches
======================

The fourth pass's last clock miss was the clock slew at
``u_code_router.code_ready`` (471 ps at typical against 150 ps). The
north output registers were grouped eight at a time from west to east,
and ``code_ready``'s register, 2.8 mm west of the dump registers, shared
their branch (``early_clock_0_net``, 3.30 mm of wire). That branch also
came out late at placement, so every root moved three levels up the
tree, and the routed north registers were clocked at 2.26 to 2.67 ns,
0.9 ns ahead of the partitions.

A cluster now ends where a register lies more than 400 um east of the
cluster's first (``EARLY_CLOCK_SPAN``), and each cluster finds its own
feed net and roots. ``code_ready`` became a cluster of one beside its
register, and no root had to move. The figures are given below (routed,
slow corner, flat, from ``make clock-insertion`` and ``make
flat-timing``; run 42 is the clean build of commit ``eea9a93``).

========================================  ===========  ===========
Figure                                    Run 37       Run 42
========================================  ===========  ===========
Clock slew at ``code_ready`` (typical)    471.3 ps     under 150 ps
North output registers (ns)               2.260-2.666  3.048-3.111
Other registers and SRAMs, latest (ns)    3.901        3.700
Top registers (ns)                        2.260-3.901  2.533-3.700
Partition registers (ns)                  --           2.99-3.49
Skew across the hierarchy (ns)            1.641        1.167
Flat setup WNS, func, slow (ns)           -0.102       +0.549
========================================  ===========  ===========

The clock slew figure is sign-off's clock check, which passed all 32
items in run 42. The first layout of the change (run 38) read a window
of 1.402 ns with its latest register at 3.871 ns, but its top had been
placed against the partition views of an earlier build (section 4), so
its figures are not kept.

The flat setup miss of the fourth pass ran into the north registers,
whose early clock it was, so the later branch closed it too.

2 Scan arcs in the partition views
==================================

Flat hold in shift and capture missed by 0.056 ns at fast, from the
top's scan inputs into the partitions' first chain registers, while the
top's own runs passed. The partition's Liberty views were written under
the functional case analysis, which holds ``scan_en`` and ``scan_in`` at
0, so the views had no setup or hold arc at the scan inputs and the
top's hold repair saw no check there. The views are now written with
those two case analyses removed and ``test_mode`` still at 0, since every
chain starts on a ``clk`` register. The scan input's hold arc at fast
asks for data 0.55 ns after the clock at the pin. The timing model check
(``make timing-model-check``) compares ``scan_in[0]`` too, for hold
only: model -0.5460 ns, flat -0.5455 ns. Its setup reads 0.012 ns apart,
a table read that the 40 ns test clock does not weigh. Flat hold in
every mode is now positive (run 42: +0.025 ns at slow, +0.051 ns at
fast).

3 Partition mutant draw
=======================

The draw over all modules caught 25 of 30 (bar 26). Of the five
survivors, the BIST engine's element order (``mbist_engine.sv`` line
83) showed at the ports only through a run that stops part way. The test
``mbist_abort`` asserts the core reset in the middle of march element 2
of the all-0 background and reads NCO words, which element 2 has written
to 0 going up and which would still hold element 1's ones going down
(test plan, section 6). The specification now lists the March C-
elements with their address order (section 9.3).

4 Whole sign-off runs
=====================

The first clean build (commit ``e49e59a``, runs 39 and 40) ran on ten
threads. The partition's whole run
passed every item, with setup +0.213 ns and hold +0.022 ns over every
mode and corner, 26 of 30 mutants caught over all modules and 20 of 20
in control logic, and every extra DRC deck. The top's whole run passed
its clock checks (32 of 32), electrical, antenna, LVS, power, IR, the
function checks and hold, and missed setup at one endpoint::

    fail setup/func/slow_1p08V_125C: -0.002291 ns (at least 0), g_epoch_port[2].u_nco_port.head_valid to u_epoch_processor.bank0[152]

The top's ECO had read that path at +0.338 ns with a setup margin of
0.30 ns, so its extraction was 0.34 ns more hopeful than sign-off's
there. The run was stopped before its mutant and DRC checks. Two causes
were fixed before the second build. The ECO keeps 0.70 ns of setup
margin (``flow/forth_corr/eco.mk``), and every stage stamp of both levels
now holds the partition views that the stage reads, so that new views
rebuild the top from its floorplan. Before, a top built earlier kept its
placement when only the views changed, which is how run 38 came to mix
two builds.

The second clean build (commit ``eea9a93``, runs 41 and 42) took 17
minutes to both GDS files, ECOs included. The partition's whole run
(43 minutes) gave the same figures as run 39. The top's
ECO read setup at +0.747 ns and hold at +0.033 ns (shift, fast) after
its repair. Both whole runs passed (the top's in 44 minutes), with these
last lines::

    PASS  mutants      2 of 2 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 2438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS corr_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS  slack        90 of 90 items passed, 1435 s
    PASS  clocks       32 of 32 items passed, 2240 s
    PASS  drc          3 of 3 items passed, 2559 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2658 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS forth_corr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock item was not applicable in the clean clone, which has no locked
limits beside it. The locked limits files in ``signoff/`` were compared
with ``signoff lock`` in the working repository (LOCK PASS). The figures
of both runs are listed below (``runs/signoff.csv``).

================================  ==============  ==============
Figure                            corr_part       forth_corr
================================  ==============  ==============
Setup, worst mode and corner      +0.213 ns       +0.464 ns
Hold, worst mode and corner       +0.022 ns       +0.069 ns
Clock latency, skew               1.641, 0.512    3.316, 1.153
Port skew                         0.332 ns        0.638 ns
Power at the workload             38.91 mW        171.49 mW
IR drop (sign-off)                1.90 mV         7.16 mV
Mutants, all and control          26/30, 20/20    28/30, 17/20
Lines and branches covered        97.1%, 96.2%    97.8%, 97.7%
Standard cells placed             24,325          45,112
Cell area                         401,661 um2     1,027,259 um2
================================  ==============  ==============

The top's setup binds in the functional mode at slow and its hold in
capture at fast. The top has 7,594 hold buffers and 2,071 clock buffers,
the partition 1,385 and 616 (cell names in the routed netlists). The
top's hold buffers have not been traced to the checks that asked for
them. The top's draw over control logic has a new survivor, partition
2's ring node framing register stuck at 1 (test plan, section 6).

5 Project scripts
=================

The project's own scripts ran on the layouts of runs 41 and 42, as part
of ``make signoff`` (the views' check in ``make handoff``) and, for flat
timing, the layout figures and the bad inputs, again after the
hierarchy targets were made to run each on its own (commit ``1889e3c``,
see below). Their figures are given below.

==========================================  ===============  =================  ======
Check                                       Limit            Runs 41 and 42     Result
==========================================  ===============  =================  ======
Flat insertion, latest (slow)               5.1 ns           3.700 ns           pass
North output registers, latest              3.2 ns           3.111 ns           pass
Other registers and SRAMs, latest           3.9 ns           3.700 ns           pass
Skew across the hierarchy                   0.7 ns           1.167 ns           miss
Flat setup, every mode, slow                0 ns             +0.549 ns          pass
Flat hold, every mode, slow and fast        0 ns             +0.025 ns          pass
Partition utilization (routed)              50 to 54%        53.6%              pass
Outline, channels                           2.2:1, 1.3:1,    2.204:1, 1.302:1,  pass
                                            25 um            24.96 um
IR at 1.25 x virus, partition (VDD, VSS)    12 mV            2.30, 2.27 mV      pass
IR at 1.25 x virus, top (VDD, VSS)          12 mV            6.17, 6.39 mV      pass
Virus power, top (workload, scan)           --               150.08, 116.03 mW  --
Scan shift, four-state, memory BIST,        pass             pass               pass
routed netlists of both levels
Partition views against flat timing         10 ps            1.4 ps             pass
==========================================  ===============  =================  ======

The flat figures are those of the whole block, the top's netlist with
the four partition netlists in place and each level's extracted
parasitics. The worst flat setup paths across a partition boundary run
from the sample buffer into ``u_part0``'s slot sequencer (+1.249 ns), and
the worst flat hold paths from the epoch ports into ``u_part2``'s NCO
update entries (+0.085 ns at fast). The scan shift check ran through all
20 chains of the whole block (22,564 flops, the longest 2,526) and the
four chains of the partition alone, and memory BIST of all 17 SRAMs
ended with every engine done and none failed::

    7578 shifts on 20 chains: 0 state errors, 0 scan_out errors
    SCAN SHIFT PASS
    status after 9 polls: fail 00000 done 11111 busy 0 (89300.0 ns)
    MBIST PASS

``make signoff`` at commit ``eea9a93`` ran the three hierarchy checks as
one target, so the window's miss stopped it before flat timing and the
layout figures, and its bad input for a slow boundary path failed at the
wrong line: the slowed driver of ``u_part3/smp_valid`` is the sample
buffer's register, which also feeds ``u_part0`` through a buffer, so the
worst crossing went into ``u_part0`` and the case's text, which named
``u_part3``, did not match. Commit ``1889e3c`` runs the three checks each
on its own and has the case expect a miss of 10 ns or more from the top
into any partition. Flat timing, the layout figures and every bad input
then ran on the same build as shown above, and each bad input failed at
its check.

6 Not kept
==========

* The RTL change for review row SP-6 (a partition request in the cycle
  of the registered ``bist_start`` or the next is refused) was built at
  the partition on ten threads. Global placement went from +0.712 ns to
  -0.962 ns (``u_acc_port.b_din`` and ``b_addr``, the flush write path),
  and global route ended at -0.544 ns with code SRAM read registers
  630 um from their macro's pins, so the flow stopped before detailed
  routing. Registers driven by a macro output placed beside its pin after
  global placement gave -0.463 ns (87 registers moved; the code SRAMs'
  read registers stand behind the wrappers' output logic and were not
  among them). The change waits for placement guides of the accumulator
  port and the read registers, and the test that shows the fault
  (``mbist_request``) is a listed miss.

7 Open
======

Both levels pass their whole sign-off runs on the clean build of commit
``eea9a93`` (runs 41 and 42). The window across the hierarchy stays
open at 1.167 ns against 0.7 ns, missed by four passes (2.045, 1.684,
1.651 and 1.167 ns); the top's own registers lie from 2.53 to 3.70 ns
while the partitions' lie at 2.99 to 3.49 ns, because the tree builder
does not balance the top's gated branches against its free ones. Review
row SP-6 is open: a partition request in the cycle of the registered
``bist_start`` or the next is served, and the test ``mbist_request``
that shows it is a listed miss (section 6). The top's 7,594 hold buffers
have not been traced to the checks that asked for them, and the ECO's
extraction reads some paths up to 0.34 ns more hopefully than
sign-off's (section 4): in run 42 the ECO read worst setup at +0.747 ns
and sign-off at +0.464 ns. Sign-off's worst path of run 42
(``done_seen`` to ``nco_code_rate[28]`` in epoch port 0) was timed
once more on the routed top in a session of the layout tool's timer,
with the same libraries and constraints, once with the flow's nominal
SPEF and once with sign-off's slow SPEF. The figures are listed below.

=====================================  ===============  ===============
Figure                                 Nominal SPEF     Sign-off SPEF
=====================================  ===============  ===============
Slack                                  +0.902 ns        +0.463 ns
Data arrival                           9.830 ns         10.326 ns
Launch clock arrival                   3.536 ns         3.632 ns
Load of ``_31854_`` (a22oi_1), delay   0.111 pF, 1.264  0.125 pF, 1.403
=====================================  ===============  ===============

Sign-off's capacitances are 1.10 to 1.13 times the nominal ones at
every stage, so each driver's delay grows with its load as well as each
wire's. The ECO scales only the wire delay (``set_timing_derate
-net_delay``) and keeps the clock wires at the 5% derate, so it misses
the load's effect on the cells. Reading a SPEF scaled to each corner
into that corner's scenes would remove the difference, and was not
built in this pass.
