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
cause, as in the lines below from the failing-path report: the router had
led long port nets and clock trunks over Metal2 round the SRAM rows, and
the net from ``bist_start`` to the BIST controller (1.1 mm apart) took
2.1 ns of wire, 13 times its delay on the upper layers::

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
