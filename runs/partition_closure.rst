.. =====================================================================
.. partition_closure.rst
.. Record of the partition's ECO and its reroute on the current RTL
.. =====================================================================

===============================
Partition closure and reroute
===============================

1 ECO on the routed partition
=============================

The partition was routed again from the RTL of commit ``20aa941`` (the
START answered at once and the SRAM wrapper reset). Sign-off slack then
failed on three scan-hop hold paths at the fast corner (worst -0.030 ns,
``u_nco_unit.flush_carrier_phase[5]`` to the scan data pin of
``prefetch_carrier_phase[11]``) and on two nets over the 300 fF limit at
slow (337.7 fF and 321.9 fF), while the flow's own figures passed.

The main cause was the via resistance. The platform's RC script gives
every via a tenth of the technology LEF's value, and writes it into the
database, so the flow's estimates and extraction both used it. Sign-off
extracts with the LEF's 20 ohms a cut. On the capture clock of the
failing hop the flow saw 685 ohms and sign-off 1,720 ohms, 0.09 ns more
wire delay at fast. The flow now restores the LEF's values at both
levels. Timing repair after global route had also undone the 12%
capacitance margin, so capacitance is repaired once more after it. The
hold paths between ``clk`` and ``ring_clk`` that only the test modes time
were then short by up to 0.199 ns, and a scripted ECO stage
(``make eco-part``) now repairs hold and capacitance in the capture mode
on the routed database with sign-off's parasitics. The figures are given
below (sign-off, every mode).

==================================  ==============  ==============  ==============
Figure                              Before          Flow fixed      After ECO
==================================  ==============  ==============  ==============
Setup WNS slow / fast (ns)          +0.123 / +1.68  +0.197 / +2.12  +0.196 / +2.12
Hold WNS slow / fast (ns)           +0.056 / -0.03  +0.217 / +0.03  +0.268 / +0.09
Hold WNS in shift and capture (ns)  -0.030          -0.199          +0.086
Capacitance violations              2               0               0
``clk`` mean insertion, slow (ns)   1.864           1.982           1.982
``ring_clk`` mean insertion (ns)    1.672           2.472           2.473
==================================  ==============  ==============  ==============

The ECO added 117 hold buffers and resized one cell, and its incremental
route ended with no router marker. Sign-off's routing, antenna, DRC, LVS
and equivalence checks have not run on the ECO result. The ``ring_clk``
tree, delayed to hold the test-mode paths, now arrives 2.47 ns after its
pin, beyond the partition's 1.6 to 2.0 ns share.

2 Reroute on the current RTL
============================

After the ring node change of commit ``19906fa`` the flow was run again
from synthesis (``make final-part``). Global routing gave setup -0.483 ns
at slow (TNS -5.43 ns) and hold -0.132 ns at fast, and the global route
verdict stopped detailed routing, as it is meant to. Hold repair at
global route had added 757 buffers for 676 endpoints, most of them on
the ring node's input and scan data pins, and reported the rows packed
where the fixes wanted their cells. The setup misses follow the long
north to south nets that the routing trial already saw swing by more
than 1 ns between runs.

The partition therefore has no routed layout on the current RTL. The
next pass has to bring the ``ring_clk`` root delay back into its share
(the test-mode hold is better met by the ECO than by delaying the whole
tree), and to pin the long nets before routing in detail.
