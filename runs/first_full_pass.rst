.. =====================================================================
.. first_full_pass.rst
.. Record of the first full pass of both levels
.. =====================================================================

=================
First full pass
=================

The pass took the frozen RTL (sources of commit ``19906fa``) through clock
tree, routing, ECO and GDS at both levels, with the flow's threads fixed at
eight, and then ran sign-off whole on each level. Figures are the flow's
own unless they are marked as sign-off's.

1 Partition global route
========================

The first global route of the session missed setup at slow by 1.705 ns
and hold at fast by 0.495 ns. At global route the latest clock sink had
moved from 1.81 ns (after the tree) to 2.68 ns. The worst paths showed the
cause. The router had led long port nets and clock trunks over Metal2
round the SRAM rows, and the net from ``bist_start`` to the BIST controller
(1.1 mm apart) took 2.1 ns of wire, 13 times its delay on the upper layers,
as the line below from the failing-path report shows::

    end                           start       slack    wire    distance  length  per_mm  best_per_mm
    u_mbist.index[2]$_DFFE_PP0P_  bist_start  -1798.2  2102.2  1135.95   1483.9  2327.6  180.4

The global-route hook now keeps clock nets of 60 um or more and signal
nets of 250 um or more (444 and 1,388 nets) on Metal3 to Metal5, and
setup repair may widen late long nets. With that, global route met the
verdict's limits and the partition was routed in detail. The ``ring_clk``
tree is no longer delayed to the core clock's mean, which had taken it to
2.47 ns. It now stands at 1.28 ns routed.

2 Partition routing and ECO
===========================

Detailed routing took 35 minutes and ended with no router marker, but
the routed layout missed setup at slow by 1.061 ns. Hold repair at global
route had padded paths against clock arrivals that the routed tree does
not have (up to 0.9 ns later), and the detailed router had led the
accumulator's read-modify-write path round two SRAM rows::

    end                         start               slack    buffer  wire    distance  length
    u_registers.reg_rdata[31]   bist_start          -1061.0  2908.5  564.3   414.09    1042.22
    u_acc_port.b_din_q[5]       u_acc_q.a_dout[4]   -634.3   2665.8  4175.1  749.19    3395.34

The ECO stage now repairs the routed database with the layout tool's own
extraction, round by round, and routes each round again (``make
eco-part``). In the functional mode at slow and fast and in capture and
shift at fast it took setup at slow to +0.048 ns and test-mode hold to
+0.030 ns in twelve rounds, with no router marker and no slew or
capacitance miss. Sign-off did not agree, as the lines below show::

    FAIL  slack        70 of 78 items passed
      fail setup/func/slow_1p08V_125C: -0.37862 ns, u_acc_q.a_dout[1] to u_acc_port.b_din_q[5]
      fail hold/shift/slow_1p08V_125C: -0.077883 ns, u_ring_node.request_wdata[23] to u_ring_node.reg_wdata[23]
      fail recovery/func/slow_1p08V_125C: -0.13976 ns, u_core_reset.stage2 to u_block_accumulator.accumulator_q[144]
    FAIL  electrical   29 of 37 items passed
      fail slew/func/slow_1p08V_125C: 23 pins over; worst rebuffer2586/A 2.746 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 6 pins over; worst rebuffer4235/X 322 fF (at most 300)

Sign-off extracts the slow corner with about 11% more resistance and
capacitance than nominal and the fast one with 11% less, and the ECO had
extracted nominal values. The wire-dominated accumulator path (4.2 ns of
wire) lost 0.43 ns to that alone. The ECO now scales wire delay by 1.23
late and 0.79 early, repairs slew and capacitance with a 15% margin before
timing, and repairs shift and capture hold at slow as well.

The figures are given below.

==================================  ===========  ===========  ===========  ===========
Figure                              GRT before   GRT after    Routed       ECO, nominal
==================================  ===========  ===========  ===========  ===========
Setup WNS slow (ns)                 -1.705       -0.238       -1.061       +0.048
Setup TNS slow (ns)                 -24.149      --           -14.794      0.000
Hold WNS fast (ns)                  -0.495       -0.036       +0.072       +0.088
Test-mode hold WNS fast (ns)        --           --           -0.003       +0.030
``clk`` insertion max, slow (ns)    2.680        3.225        2.328        2.337
``clk`` skew, slow (ns)             0.777        1.240        0.574        0.582
Router markers                      --           --           0            0
==================================  ===========  ===========  ===========  ===========

The ECO column is the ECO's own reading. Sign-off on that layout gave the
misses quoted above.

3 Partition sign-off
====================

With the ECO scaled to sign-off's corners, it repaired slew and
capacitance first and closed its own reading at +0.037 ns setup and
+0.049 ns hold in every mode. The whole sign-off run of the routed
partition (``signoff run signoff/corr_part.toml``, 35 minutes) passed
every layout item, DRC and LVS with the kit's decks among them, and left
these misses::

    FAIL  slack        74 of 78 items passed
      fail setup/func/slow_1p08V_125C: -0.012851 ns, u_flush_unit.tag_add_step[2] to u_acc_port.b_din_i[14]; 2 of 6682 endpoints miss
      fail recovery/func/slow_1p08V_125C: -0.00066 ns, u_core_reset.stage2 to u_adder_tree.sum_i[102]/RESET_B; 2 of 2728 endpoints miss
    FAIL  electrical   33 of 37 items passed
      fail slew/func/slow_1p08V_125C: 5 pins over; worst rebuffer2633/A 2.688 ns (at most 2.507)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF FAIL corr_part (not signed off): 22 passed; failed: rtl, power, ir, slack, electrical

The rtl, power and ir items failed only because their pending rows no
longer had anything to hold: the routed partition now meets them. Hold
passes in every mode at every corner (worst +0.067 ns at fast). Mutants
and the record stay open. The sign-off figures are given below.

======================================  ==================
Figure (sign-off)                       Value
======================================  ==================
Setup WNS, slow                         -0.013 ns
Hold WNS, fast                          +0.067 ns
Clock latency, skew                     2.012 ns, 0.631 ns
Port skew                               0.463 ns
Power, workload at typical              41.16 mW
IR drop at that power, 32 feed points   2.45 mV (0.20%)
Cells placed, logic cells               24,764, 18,130
Wire length, vias                       2.465 m, 266,548
Router markers                          0
======================================  ==================

The utilization by the project's definition is 54.9% (411,355 um2 of
749,123 um2), over the 50 to 54% band round the 52% target. The 1,627
hold buffers from global route, where the tree read up to 0.9 ns late,
and the ECO's load repair account for most of it. Scan shift through all
four chains, the four-state start and memory BIST pass on the routed
netlist (``make routed-sim-checks``, partition runs).

4 Top clock tree and routing
============================

The top's core clock enters at the south-west port and runs through six
fixed ``buf_16`` trunk buffers, north in the west margin and east along
the strip, to the test clock mux in the middle of the strip (1.12 ns).
The first attempts showed three faults, each fixed before the next run:

* The tree builder moved the unfixed trunk buffers next to the root, and
  the port then drove 3.4 mm of wire (1.34 ns).
* The tree took ``buf_1`` and ``buf_2`` cells to balance the top against
  the partitions' own trees, and once routed they drove up to 0.38 pF, so
  the top's registers came at 5.85 ns. With ``buf_4`` and larger they
  come at 4.64 ns (mean, flat) and 4.84 ns at most.
* The router left 124 markers: 70 shorts where wires to the partitions'
  south pins touched the abstract's obstruction and the top's own
  keep-outs, and 48 off-grid tap edges. The routed views now keep the
  block's shapes within 2 um of its edge, the keep-outs over the
  partitions are taken off, and the taps keep to a 10 nm grid.

The top grid's VSS straps of the south margin and over the partitions'
ends had been joined to nothing (917 mV in a trial IR solve). The
TopMetal1 pitch now divides the partitions' pitch, so a VDD and VSS pair
runs the whole height in every channel and side margin.

The routed top has no router marker. Its ECO repaired test-mode hold
from -0.469 ns to +0.049 ns (its own reading, scaled to sign-off's
corners) in one round.

5 Flat timing and clock insertion
=================================

The project's flat scripts read both routed netlists with their own
parasitics (``make clock-insertion flat-timing layout-figures
PART_VIEWS=routed``). The clock figures are given below.

=====================================  ==================  =======  ======
Figure (flat, slow, func)              Measured            Limit    Result
=====================================  ==================  =======  ======
Insertion, every register and SRAM     4.835 ns            5.1 ns   pass
Insertion, north output registers      3.232 ns            3.2 ns   miss
Insertion, any other register          4.835 ns            3.9 ns   miss
Skew across the hierarchy              1.629 ns            0.7 ns   miss
Partition ``clk`` pins                 1.978 to 2.014 ns   --       --
Partition registers                    3.874 to 4.468 ns   --       --
Top registers (without north outputs)  up to 4.835 ns      --       --
=====================================  ==================  =======  ======

The tree builder balances the top's registers against the partitions'
own trees, whose latest registers come 2.45 ns after their pin, while the
routed partition spreads its registers over 0.56 ns (budget 0.4 ns). The
top's registers therefore sit about 0.6 ns after the partitions' mean,
and the north output registers, held at 3.2 ns by their own branches,
1.4 ns before the top's mean.

Flat timing meets setup in every mode (worst +0.210 ns at slow) and hold
in the functional and BIST modes, but misses hold in shift and capture by
0.078 ns at slow and 0.300 ns at fast (TNS -13.68 ns), where each level
alone meets it. In the test modes the test clock passes the ring clock
mux 0.6 ns after the core clock mux, so inside each partition it reaches
the ``ring_clk`` registers about 0.6 ns after the ``clk`` registers, and
the paths from ``clk`` to ``ring_clk`` are then short of hold. The worst
path in shift at fast runs from ``u_part0/u_ring_node.core_alive``
(clocked at 1.996 ns) to the first stage of its synchronizer (2.589 ns).
The top has to bring the test clock to the two pins of each partition
together.

The partition measures 990.24 x 1288.98 um (1.302:1) and the top
4131.36 x 1874.88 um (2.204:1), with three channels of 25.00 um and a
partition utilization of 54.9%.

6 Virus power and IR drop
=========================

On the routed partition the workload virus (36.91 mW at typical) is
larger than the scan-shift virus (18.67 mW), and at 1.25 times it the
partition drops 3.65 mV on VDD and 3.14 mV on VSS from its 32 feed points
a net, against 12 mV (``make virus-power-part ir-part``, record "Virus
power and IR drop"). Sign-off's own power of the same workload is
41.16 mW, and scaled to it the drop is 4.1 mV.

7 Top sign-off
==============

The whole sign-off run of the routed top (``signoff run
signoff/forth_corr.toml``, flow at commit ``ea2f556``) met setup and hold
in every mode at every corner (worst setup +0.130 ns at slow, worst hold
+0.109 ns at fast), and passed equivalence, crossings, the bench on the
netlist, gate simulation, coverage, mutants, routing, power and LVS. The
failing items were these::

    FAIL  antenna      0 of 1 items passed
      fail nets: 2 nets break an antenna rule: net11590 on Metal4 at u_part0/smp_data[25] (ratio 255.88, at most 200.00),
           net12426 on Metal3 at u_part1/code_data[53] (ratio 231.91, at most 200.00)
    FAIL  electrical   25 of 37 items passed
      fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_9_0_0__00437_/X 10 (at most 8)
    FAIL  clocks       24 of 32 items passed
      fail port_skew/func/slow_1p08V_125C/clk: 1.3906 ns (at most 0.5), u_dump_output.dump_data[38]/CLK at 3.117, mean 4.507
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 1.7526 % (at most 0.8), 21 mV at u_part3 (3571.08, 712.255)
      fail drop/VSS: 1.6297 % (at most 0.8), 19.6 mV at u_part0 (555.36, 711.998)

DRC had not ended when the run was stopped for the session's end, 100
minutes into it. The main, front-end and well decks and extra decks 1, 2,
3 and 5 had run, and only extra deck 5 had markers, three minimum-area
faults at partition edges (M4.d at 1343.6, 1354.7 um; M5.d at 3066.2,
1248.1 um and 2048.5, 1249.3 um). Extra decks 0 and 4, which run on one
core each, had not ended, so the top's DRC verdict and the run's final
line are missing. The partition's extra decks took 35 minutes on
a sixth of the area.

The fanout miss is the tree buffer from which the north output registers'
own branches are fed. The port skew is the clock budget's conflict seen
in section 5: the north output registers are held at 3.12 ns for the
4.3 ns output budget, while the top's registers, balanced against the
partitions' own trees, come at 4.51 ns. The antenna misses are at
partition input pins, where the flow's own check found none. The IR
figure is at the workload power against the top's 0.8% share, with the
partitions' current drawn at their centres.

8 A second top pass that was not kept
=====================================

A second pass of the top tried three fixes at once:

* the test clock's input of the core clock mux delayed by ten ``buf_4``
  cells, which brought the partitions' ``clk`` pins within 0.063 ns of
  their ``ring_clk`` pins in the test modes (the ring pins had come
  1.29 ns later at slow),
* the early branches fed only from nets with fewer than eight loads,
* antenna repair with a 30% margin after global route.

The north output registers then came at 3.30 ns, the router left two
markers and one antenna net, and test-mode hold at the top fell to -1.87
ns at slow, since the delayed test clock now reaches the core tree after
the test clock's own registers. The ECO undid its first three rounds, and
the pass was stopped. The flow was set back to the first pass, whose
sign-off runs are recorded above.

9 Open
======

Every miss is listed in ``signoff/pending`` with its figure. The next pass
has to bring the top's registers to the partitions' mean (a tighter
partition tree, whose routed spread of 0.56 ns exceeds its 0.4 ns share,
and a top tree balanced to the partitions' mean rather than their latest
register), match the test clock at the partitions' two clock pins without
delaying the core tree after the TAP, feed the early branches within the
fanout limit, repair antennas at the partition pins, and lower the top's
IR drop. The partition needs a second ECO round for its last 0.013 ns and
five slew pins, and more room for its 54.9% utilization. The ECO's wire
delay scale stands in for sign-off's corner extraction and left 0.05 ns
between the two readings. Neither whole run was written to
``runs/signoff.csv`` (``--record`` was not given).
