.. =====================================================================
.. budgets.rst
.. Port budgets of the partition and the top
.. =====================================================================

==============================
Forth-CORR port timing budgets
==============================

The four partitions (``corr_part``) are hardened once and placed in a row
along the south edge of the top (``forth_corr``). Every path between a
partition and the top's own logic, and every path from a partition to a top
port, is therefore timed in two separate runs. The partition's port budgets
follow from the specification's port limits for the top and from the clock
budget, so that the two runs together close the whole path.

1 Clock budget
==============

The core clock enters at the south-west corner. A trunk of fixed buffers
carries it to the core clock mux at the middle of the top strip, an H-tree
of fixed buffers carries it on to the middle of each partition's north edge,
and the partition's own tree carries it to its registers and SRAMs. The
top's own registers are clocked by a separate tree from the mux, delayed to
the partitions' mean arrival, so every register of the hierarchy lies in one
window. The budget is given in the table below.

=============================================  ===============
Item                                           Budget
=============================================  ===============
Insertion, ``clk`` port to core clock mux out  1.1 to 1.3 ns
Insertion, mux to partition pins (H-tree)      0.4 to 0.5 ns
Insertion, partition pin to registers, SRAMs   1.45 to 1.95 ns
Insertion, ``clk`` port to north output regs   at most 3.2 ns
Insertion, ``clk`` port to any register        at most 3.9 ns
Insertion limit, ``clk`` port to any register  5.1 ns
Skew between the four partition pins           0.05 ns
Skew inside one partition, SRAM pins included  0.5 ns
Top registers about the partitions' mean       0.15 ns
Window across the hierarchy                    0.7 ns
=============================================  ===============

The window is the spread of the late arrivals, with the 5% derate, over
every register and SRAM clock pin, as the flat clock check measures it.
The split follows from the layouts of the third pass (run table row 26,
flat clock figures of that layout). There the tree builder took the clock
from the mux to the partition pins in 0.74 ns, each partition added a root
buffer to bring its mean to 1.8 ns, and the top's registers were balanced
to the partitions' latest register rather than to their mean. The table
below compares that layout with this budget.

=============================================  ===========  ==========
Segment (slow corner)                          Third pass   Budget
=============================================  ===========  ==========
Port to mux output (trunk and mux, 3.4 mm)     1.12 ns      1.1-1.3 ns
Mux to partition pins                          0.74 ns      0.4-0.5 ns
Partition pins, latest                         1.91 ns      1.4-1.8 ns
Partition pin to registers                     1.87-2.47    1.45-1.95
Partition root delay                           0.12 ns      none
Top registers                                  2.93-4.61    window
=============================================  ===========  ==========

The H-tree has two levels of equal branches, 1,015 um from the mux to the
middle of each pair of partitions and 508 um on to each pin, on the upper
layers. A kit buffer takes about 0.15 ns at slow, while a millimetre of
the upper layers adds a few tens of picoseconds, so the H-tree has only a
buffer beside the mux and one at the middle of each pair, and the trunk
has a buffer every 900 um. A trial of this structure on the third pass's
placement (placement parasitics, slow corner) gave the mux output at
about 1.2 ns and the partition pins at 1.65 ns, against 1.98 ns with a
buffer every 450 um and at each branch point.
Before its root buffer the partition's tree had a mean of 1.65 ns at
placement, and its routed spread was 0.42 ns but for 15 registers behind a
slow leaf buffer, so 1.45 to 1.95 ns holds the whole partition with its
SRAM pins. The window then runs from about 2.9 to 3.7 ns, which meets the
3.9 ns limit. Its end cannot be held to 3.2 ns, so the north output
registers keep their early branches (section 4) inside the window.

2 Reference of a port budget
============================

A port budget is counted from the mean clock arrival at the level's own
registers, and not from the edge at the clock port. The constraints obtain
this reference from the sign-off procedure ``at_mean_arrival``, which gives
the bare clock before the tree is built and a reference pin at the mean
arrival after it. The registers that launch or capture at a port must lie within
500 ps of that mean, which is the larger of 3% of the period and 500 ps for a
layout that holds macros.

Two consequences follow. The insertion delay of a level drops out of its own
budgets. The insertion delays of two levels also drop out of a path between
them, but the difference between the two arrivals does not. Both arrivals lie
inside the 0.7 ns window of section 1, so that difference is charged to the
top's share of every path that crosses the boundary.

3 Top ports
===========

Every valid/ready port is registered at the boundary, so the budgets of the
top's ports reach into a partition only through the register ring and the
scan chains, which pass the top without a register of their own. The
specification's limits fix these budgets, given in the table below.

================  ========================================  ========  ======  =========  ==========
Interface         Ports                                     Clock     Period  Input max  Output max
================  ========================================  ========  ======  =========  ==========
Sample input      ``smp_*``                                 clk       8.5 ns  3.4 ns     none
Code load         ``code_*``                                clk       8.5 ns  4.3 ns     4.3 ns
Dump output       ``dump_*``                                clk       8.5 ns  4.3 ns     4.3 ns
Register ring     ``ring_in_*``, ``ring_out_*``             ring_clk  20 ns   9.0 ns     9.0 ns
Test access port  ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``  jtag_tck  40 ns   10.0 ns    10.0 ns
Scan (shift)      ``scan_in*``, ``scan_out*``               jtag_tck  40 ns   10.0 ns    10.0 ns
================  ========================================  ========  ======  =========  ==========

Every minimum delay is 0 ns. Every port is driven by ``sg13g2_buf_4`` and
loaded with 10 fF.

4 North-edge outputs and the clock insertion
============================================

The outputs ``code_ready`` and ``dump_*`` leave the top on its north edge with
4.3 ns of the 8.5 ns period taken outside. With 0.25 ns of setup uncertainty,
8.5 - 4.3 - 0.25 = 3.95 ns remain for the launching register's clock to
output, the output buffer and the route to the pin.

With an even split of 2.3 ns to the partition pins and 2.3 ns inside,
every register would be clocked about 4.6 ns after the edge at the ``clk``
port, and these paths would miss by 0.65 ns before any cell delay. The
insertion is therefore budgeted from these outputs. Their registers are
clocked at most 3.2 ns after the port edge, which leaves about 0.75 ns for
clock to output, buffer and wire. Every other register lies within the
0.7 ns window above them, so no register is clocked later than 3.9 ns.

Sign-off counts the budget from the mean register arrival, as section 2
states, so the output registers, about 0.4 ns ahead of a mean near 3.6 ns,
also stay inside its 500 ps rule for port registers. A budget counted from
the mean holds at the SoC only when the SoC clocks the far side of these
ports at that mean arrival, that is with its tree balanced to the block's
insertion delay as the block's timing view reports it. The integration notes
state this requirement. Every 0.1 ns by which the SoC's far-side clock leads
the block's mean arrival comes off the 3.95 ns. The same holds for every
other top port.

5 Partition budgets
===================

A path that crosses the boundary is split into the partition's share and the
top's share. For a period T, a setup uncertainty of 0.25 ns and a partition
port delay D, the partition keeps T - 0.25 - D for its own side (pin to
register or register to pin). The top keeps D - 0.7 ns for its side, or
D - 0.7 ns - B where the path also ends on a top port with budget B.

The top's share is the larger one on the core clock, since the sample
broadcast and the dump returns span the die. The sample buffer is placed at
the west end of the strip and the farthest partition pin about 3.4 mm east of
it, while every partition port is registered in the port band behind its pin.
The budgets are given in the table below.

================  ========================================  ==========  ===========  ===============  =========
Interface         Partition ports                           Clock       Delay D      Partition keeps  Top keeps
================  ========================================  ==========  ===========  ===============  =========
Sample broadcast  ``smp_*``                                 clk         in 5.0 ns    3.25 ns          4.3 ns
Code load         ``code_*``                                clk         in 5.0 ns    3.25 ns          4.3 ns
NCO update        ``nco_*``                                 clk         5.0 ns       3.25 ns          4.3 ns
Epoch dump        ``dump_*``                                clk         out 5.0 ns   3.25 ns          4.3 ns
Memory BIST       ``bist_*``                                clk         5.0 ns       3.25 ns          4.3 ns
Ring input        ``ring_in_*``                             ring_clk    in 11.0 ns   8.75 ns          10.3 ns
Ring output       ``ring_out_*``                            ring_clk    out 11.0 ns  8.75 ns          1.3 ns
Scan, test modes  ``scan_in*``, ``scan_out*``, ``scan_en``  test clock  20.0 ns      19.75 ns         9.3 ns
================  ========================================  ==========  ===========  ===============  =========

The register ring sets the ring budgets. The last partition drives the top's
``ring_out_*`` without a register in between, so its output budget must cover
the top's 9.0 ns, the 0.7 ns window and the route to the east edge, which
leaves 1.3 ns for that route. Between two partitions the ring crosses the
25 um channel. With 8.75 ns kept on each side, 20 - 0.25 - 0.7 - 2 x 8.75 =
1.55 ns is left for that hop. From the top's ring node to the first partition
the top keeps 10.3 ns.

The scan ports follow the same rule on the 40 ns test clock. The tester takes
10.0 ns, the window 0.7 ns and the top's south-edge wiring up to 9.3 ns, which
gives 20.0 ns at the partition.

In the test modes the functional ports keep the delays of the functional
modes, because the top's wires are no slower when the clock is.

6 Minimum delays and hold
=========================

Every minimum port delay is 0 ns at both levels. Each level therefore closes
hold on its own side as if the other side added no delay. A register pair
across the boundary whose arrivals differ is timed at the top, where the
partition's timing view meets the real arrival at each partition pin.

7 Asynchronous inputs and crossings
===================================

The three clocks (``clk``, ``ring_clk``, ``jtag_tck``) are asynchronous in the
functional and memory BIST modes. Each crossing between them, each reset input
and the tied ``part_id`` is bounded by a maximum delay of 8.5 ns with clock
latency ignored, and has no hold check. The value is the core period, which is
the longest bound that the specification allows and at most one period of
either clock in every crossing. No clock groups are declared, so every
crossing keeps a bound.

8 Modes
=======

Capture is timed in addition to the three modes of the specification. In it
every domain runs on ``jtag_tck`` with no exception between the domains, so
hold between them is closed there. The constraints cover four modes at each
level, listed in the table below.

=======  =============  ===========  ========================================================
Mode     ``test_mode``  ``scan_en``  Clocks
=======  =============  ===========  ========================================================
func     0              0            clk 8.5 ns, ring_clk 20 ns, jtag_tck 40 ns
mbist    0              0            clk 8.5 ns, ring_clk 20 ns, jtag_tck 40 ns
shift    1              1            jtag_tck 40 ns (partition clk 40 ns, both trees)
capture  1              timed        jtag_tck 40 ns (partition clk 40 ns, both trees)
=======  =============  ===========  ========================================================

In the partition's test modes the ring clock mux passes ``clk`` to the ring
tree, and ``ring_clk`` carries no clock. The ring ports keep their delays of
section 5 there, counted from the mean arrival of ``clk``.

Outside the test modes the SoC holds ``scan_in`` low. The scan outputs carry
data only in shift, so in the other modes each is bounded like a crossing.
