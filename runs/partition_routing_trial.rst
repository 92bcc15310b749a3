.. =====================================================================
.. partition_routing_trial.rst
.. Record of the partition's clock tree and routing trial
.. =====================================================================

==========================
Partition routing trial
==========================

1 What was run
==============

The placed partition of the trial placement was taken through clock tree
synthesis, repair at the slow and fast corners, global route, detailed
route, fill, the final report and the GDS merge with
``make final-part`` at eight threads, on the RTL of commit ``ae27760`` and
the flow of commit ``d07116e``. About fourteen scratch runs came first.
The routed database was then judged by
``signoff run signoff/corr_part.toml --only slack,clocks,electrical``.

2 Results
=========

The figures at each step are given below, at the slow corner unless the
fast one is named. Insertion and skew cover all 2,944 sinks of ``clk``,
the six SRAM clock pins included.

=============================  ==============  ==============  ==============  ==============
Figure                         After the tree  Global route    Routed (flow)   Sign-off
=============================  ==============  ==============  ==============  ==============
Setup WNS slow / fast (ns)     +0.987 / +2.27  +0.290 / +1.81  +0.539 / +2.16  +0.468 / +2.15
Hold WNS slow / fast (ns)      +0.103 / +0.10  +0.179 / +0.08  +0.103 / +0.03  +0.182 / +0.02
``clk`` insertion (ns)         1.69 to 1.88    1.93 to 2.20    1.66 to 1.98    mean 1.96
``clk`` skew (ns)              0.185           0.271           0.316           0.284
``ring_clk`` insertion (ns)    1.90 to 1.91    1.90 to 1.91    1.90 to 1.90    mean 1.91
=============================  ==============  ==============  ==============  ==============

Detailed routing ended with no router marker and no antenna violation.
The routed partition has 22,968 cells without fill, 384,339 um2 of cell
area and 51.8% utilization of the core less the SRAMs. The sign-off run
passed every item of slack (all four modes, three corners), clocks and
electrical. Its figures include a port skew of 0.125 ns and a clock slew
of 68 ps. Setup was met in every mode, the SRAM read path with 1.08 ns to
spare, and the SRAM input hold with 0.103 ns at slow and 0.028 ns at fast.

.. image:: ../doc/images/corr_part_routed.png
   :width: 60%

3 Causes and fixes
==================

Detailed routing first stalled at 3,043 violations, most of them shorts at
the SRAM pin edges. The floorplan blocks Metal1 to Metal4 over each whole
SRAM, pins included, so the keep-outs are now trimmed to 1 um past the
pins before global routing.

The tree alone gave a mean insertion of 1.58 ns, below the partition's
share of 1.6 to 2.0 ns. Two root buffers bring it into the window, in
steps of about 0.12 ns.

The tree clocked the SRAMs 0.10 to 0.15 ns ahead of the registers, and
skew reached 0.42 ns. One buffer on each SRAM clock net holds the lead,
and skew came down to 0.316 ns.

In shift and capture both clock pins carry the test clock, and the
``ring_clk`` tree, 0.42 ns long, failed hold against ``clk`` by 0.98 ns.
Its root is now delayed to the ``clk`` mean by twelve buffers.

Repair had removed the input buffer of ``nco_valid``, and the scan inputs
had none. Buffers were added where missing and every port buffer is kept
out of repair. The sign-off run found one net at 329 fF against 300 fF,
since it extracts about 11% above the flow's nominal rules, so the global
route repair now keeps a 12% capacitance margin.

Global routing sometimes sent long north to south nets (``bist_start``
into the BIST engine, the block number into the register read data, the
SRAM capture registers into the flush logic) on large detours, and setup
at global route moved between -1.48 and +0.42 ns across trials. A flat
layer adjustment of 0.30 made it steadier, not fully.

4 Not run
=========

The kit's DRC and LVS, the IR drop and power analysis, the sign-off
routing, antenna, placement and grid items, and anything at the top
level. Fast-corner hold is thin (0.018 ns at sign-off).
