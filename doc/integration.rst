.. =====================================================================
.. integration.rst
.. Notes for integrating Forth-CORR into the SoC
.. =====================================================================

=============================
Forth-CORR integration notes
=============================

1 Block
=======

Forth-CORR is delivered as one hard block, ``forth_corr``, in IHP SG13G2
at 1.2 V. It contains four hardened partitions and 17 SRAMs, and it uses
every routing layer up to TopMetal2, so the SoC routes nothing over it.
Its function, ports and registers are given in the
*Forth-CORR specification* and the
*Forth-CORR interface specification*.

The outline was fixed at RTL freeze (the specification, section 14). The
layout of release 1.4 (record "Release 1.4", run 90, ``make
layout-figures``) has the outline below.

==========================  ======================  ==========
Level                       Outline (um)            Ratio
==========================  ======================  ==========
``forth_corr``              4131.36 x 1874.88       2.204:1
``corr_part`` (each)        990.24 x 1288.98        1.302:1
==========================  ======================  ==========

The four partitions are placed in a row along the south edge, and the
top's own logic fills a strip along the north edge.


2 Pins and supply
=================

2.1 Pins
--------

The pin placer sets each pin's position within its span, and the LEF
abstract gives the final positions. The north and south pins are on
Metal2 and the west and east pins on Metal3. Every signal pin lies on
the edge listed below.

=================================================  ======  =========================
Ports                                              Edge    Span (um)
=================================================  ======  =========================
``clk``                                            south   x = 20.16
``rst_n``                                          south   x 25 to 60
``smp_*``                                          west    y 1356.54 to 1874.88
``code_*``, ``dump_*``                             north   whole edge
``ring_*`` (``ring_clk`` and ``ring_rst_n`` too)   east    y 1356.54 to 1874.88
``jtag_*``, ``test_mode``, ``scan_*``              south   x 80 to 4111.36
=================================================  ======  =========================

2.2 Supply taps
---------------

The block takes VDD (1.2 V nominal) and VSS at six taps each on
TopMetal2, three of each on the north edge and three on the south, at
the same x on both edges. Each tap is 10 um wide and sits on the edge.
Their centres are listed below.

=====  ===================================
Net    Tap centres, x (um)
=====  ===================================
VDD    668.70, 2045.68, 3422.66
VSS    708.70, 2085.68, 3462.66
=====  ===================================

2.3 IR drop share
-----------------

The limit for static IR drop is 24 mV (2%) on each net at 1.25 times the
virus power, counted from the taps. The specification (section 11)
shares it between the block's two levels, 12 mV for the top from the
taps to the partitions and 12 mV inside a partition. None of it is left
to the SoC grid, so the SoC's own drop up to the taps adds to the
block's and must fit the SoC's own budget.

On the layout of release 1.4 the drops of the two levels add up to
8.6 mV at most. The rest of the 24 mV is margin of the present
layout only, and the figures are estimates (section 8). They are listed
below at 1.25 times the virus power, with the rows of the record "Virus
power and IR drop" that give them.

===========================  ========  ========  =================================
Level                        VDD mV    VSS mV    Run
===========================  ========  ========  =================================
Top, taps to partitions      6.07      6.27      row 17 (release 1.4)
Partition, feeds to cells    2.49      2.28      row 16 (release 1.4)
Sum                          8.56      8.55      both rows
Limit                        24        24        specification, section 11
===========================  ========  ========  =================================


3 Clocks and resets
===================

3.1 Clocks
----------

The block takes three clocks, each asynchronous to the others. They are
listed below.

==============  ===============  ==========================================
Port            Frequency        Notes
==============  ===============  ==========================================
``clk``         117.645 MHz      115 times 1.023 MHz, from the SoC clock
                                 generator, jitter within 0.25 ns
``ring_clk``    50 MHz           register ring
``jtag_tck``    25 MHz at most   TAP, and every register in scan shift
==============  ===============  ==========================================

``test_mode`` is static. It selects the test clock at the two clock
roots through plain multiplexer cells, so it changes only while
``clk`` and ``ring_clk`` are stopped.

3.2 Clock latency and the timing model
--------------------------------------

The insertion of ``clk`` from its port to the block's registers at the
slow corner is budgeted and measured as shown below. The north output
registers are those of ``dump_*`` and ``code_ready``. The measured
figures come from the flat insertion script on the routed netlists of
release 1.4 (record "Release 1.4", run 90, ``make clock-insertion``). The
mean arrival over every register and SRAM clock pin of the block is
3.11 ns there, and the partitions' ``clk`` pins are reached at 1.67 to
1.69 ns.

=======================================  ==============  =====================
Registers                                Budget          Release 1.4
=======================================  ==============  =====================
North output registers                   at most 3.2 ns  2.86 to 3.02 ns
Partition registers and SRAMs            at most 3.9 ns  2.83 to 3.52 ns
Every other top register and SRAM        at most 3.9 ns  up to 3.49 ns
Window, earliest to latest               0.7 ns          0.69 ns (2.83 to
                                                         3.52 ns)
=======================================  ==============  =====================

The window runs from the partitions' code SRAM clock pins to the
partitions' latest registers, and it has 10 ps to spare (record
"Release 1.4", section 3). Sign-off's timing of both levels and flat
timing of the whole block pass in every mode and corner with these
arrivals (record "Release 1.4", section 3).

The Liberty views of the block count this insertion into their timing
arcs at the ``clk`` pin. The layout tool writes them from the routed
database with propagated clocks and a source latency of 0, one view per
corner. An SoC timing run with these views therefore sees the latency
inside every setup, hold and clock-to-output arc. Section 4 gives the
clock reference of the port budgets. ``make handoff`` ran to its end on
the build of release 1.4 and gathered the views in ``build/handoff``
(record "Release 1.4", section 4).

3.3 Resets
----------

Each clock domain has its own active-low reset. A reset may be asserted
at any time without a clock and is released through a two-stage
synchronizer of its own clock in each level. The resets are listed
below.

=================  ============  ==============================  =======================================
Reset              Clock         Low for at least                Scope
=================  ============  ==============================  =======================================
``rst_n``          ``clk``       3 cycles with ``clk`` running   core logic of the top and the
                                                                 partitions, memory BIST
``ring_rst_n``     ``ring_clk``  3 cycles with ``ring_clk``      ring side of the five ring nodes
                                 running
``jtag_trst_n``    ``jtag_tck``  3 cycles with ``jtag_tck``      TAP
                                 running
=================  ============  ==============================  =======================================

No order among the three is required, and each domain may be reset
alone. The partitions take ``rst_n`` and ``ring_rst_n`` from the block's
pins, so no partition is reset alone. At power-up the clocks run with
``test_mode`` at 0 while all three resets are low, and the resets are
then released in any order. The first accesses allowed after each
release are given in the interface specification (section 11). In test
mode the block holds its synchronized resets inactive.


4 Port timing
=============

The derivation of the port budgets and the partition budgets are in the
*Forth-CORR port timing budgets*. The port budgets on the SoC side are
listed below.

==========================  ============  ==========================================
Ports                       Clock         Budget
==========================  ============  ==========================================
``smp_*``                   ``clk``       input delay at most 3.4 ns
``code_*``                  ``clk``       4.3 ns each way
``dump_*``                  ``clk``       4.3 ns each way
``ring_in_*``               ``ring_clk``  input delay at most 9 ns
``ring_out_*``              ``ring_clk``  output delay at most 9 ns
``jtag_tms``, ``jtag_tdi``  ``jtag_tck``  input delay at most 10 ns
``jtag_tdo``                ``jtag_tck``  output delay at most 10 ns
``scan_in``, ``scan_out``   ``jtag_tck``  10 ns each way, shift mode
==========================  ============  ==========================================

The budgets are signed off from the mean clock arrival at the block's
registers, as if the SoC clocked its interface registers with the same
latency. On the input side the SoC must therefore balance its clock tree
to the block's insertion delay, which the Liberty views give. Without
that balance an input with a 0 ns minimum delay fails hold by about the
insertion. The north outputs are also budgeted to meet 4.3 ns from the
``clk`` port edge itself, because their registers are clocked at most
3.2 ns after it. Every port has a buffer inside the block, and sign-off
assumes a ``sg13g2_buf_4`` driver and a 10 fF load at each port.


5 Hand-off views
================

5.1 Views
---------

``make handoff`` builds both levels from a clean checkout and gathers the
views below in ``build/handoff``, with those of ``corr_part`` in its
``partition`` folder. Every step must succeed, and none of the views is
kept in the repository. The LEF abstracts keep each block's own shapes
within 2 um of its boundary, so that wires from outside reach the pins.
The partition's abstract also leaves TopMetal1 open beyond the span of
its supply straps, where the top draws each strap on to its own grid.

The views are listed below.

======================  ==================================================
View                    Contents
======================  ==================================================
GDS                     merged layout of the top with its partitions, and
                        the partition's own
LEF                     abstract with pins, supply taps and obstructions,
                        of each level
Liberty                 timing model of each level at slow (1.08 V,
                        125 C), typical (1.2 V, 25 C) and fast (1.32 V,
                        -40 C)
Netlist                 Verilog of each level's final layout, scan chains
                        stitched
SPEF                    parasitics of each level at slow, typical and
                        fast, with 1.12, 1 and 0.88 times the nominal
                        capacitance at nominal resistance
SDC                     constraints of each level for ``func``, ``shift``,
                        ``capture`` and ``mbist``
Virus activity          SAIF of the workload and of scan shift, of each
                        level on its routed netlist
IR maps                 static drop of VDD and VSS of each level at 1.25
                        times the virus power, with the drop report
======================  ==================================================

The SPEF factors are those of sign-off's extraction, and every Liberty
view is written from the SPEF of its own corner. The IR maps are written
whatever the drop, since the limit is judged by ``make virus-checks`` and
by sign-off. Note that the SDC files source the sign-off command's
helper for the mean clock arrival (``/opt/signoff/sdc.tcl``).

5.2 Timing model
----------------

Each corner's Liberty view is written in a session of its own from the
routed database, from the functional constraints less
``set_driving_cell`` and from that corner's SPEF. The clock-to-output
arcs carry no derate, so the level above applies its own. The setup and
hold arcs of the inputs already hold the constraints' 5% early and late
derates on the block's own clock and data paths, because a timer does
not derate a check arc again. Without derates at the level above they
read about 0.14 to 0.22 ns pessimistic.

The hand-off checks the partition's views against flat timing of its
routed netlist with the same SPEF (``make timing-model-check``). Ten
port paths, six inputs to their first registers (``scan_in[0]`` among
them) and four registers to outputs in both clock domains, are timed for
setup and hold at slow and fast, 40 figures in all. Both sides take the
clocks from the ports, the functional mode, the 5% derates, a 0.12 ns
slew at every input and a 15 fF load at every output. The tolerance is
10 ps on every figure. Since both sides read the same netlist,
parasitics and cell libraries, the model differs only by its table
lookup between index points and by one arc standing for all paths of a
port. A larger difference is a fault of the model or of the parasitics
it was written from, and 10 ps is a fifth of the 50 ps hold uncertainty
that the level above keeps.

A view folds the wire from an input pin to the input's first cell into
that input's setup and hold tables, so the partition's routed repair
puts the first cell of every data input within reach of its pin (20 um
from pin centre to cell pin, 29 um at most after legalization on
release 1.4) and keeps the pins' nets free of repair cells. On the
routed partition of release 1.4 all 40 figures lie within 2.5 ps of
flat timing (record "Release 1.4", section 1). A view with the setup
and hold arcs of ``smp_valid`` swapped
(``tests/cases/timing_model_swapped.sed``) must fail the check, and
``make timing-model-case`` confirms that it does.


6 Host software
===============

6.1 Bring-up
------------

The host brings the block up in the order below. The register map and
the ring packet format are in the interface specification.

1. Assert ``rst_n``, ``ring_rst_n`` and ``jtag_trst_n`` with the clocks
   running and release them (section 3.3). Keep to the first accesses
   that the interface specification allows after each release (section
   11), which include the ring's first packet and TMS after the TAP
   reset.
2. Optionally run memory BIST through the TAP (section 7.2). A run
   leaves the SRAMs undefined, so it comes before the code load.
3. Read the ID register of nodes 0 to 4 to check the ring.
4. Write ``BUMPJUMP`` and ``GAINS`` if other values than the reset values
   are wanted.
5. Load the primary code of each channel through the code port, words 0
   to 63, with bits 60 to 63 of word 63 repeating chips 0 to 3.
6. Read ``BLOCK`` and choose a start block far enough ahead for every
   START that follows (about one block per two requests, so
   ``BLOCK + 40`` covers 64 channels). One block is 2.176 us.
7. For each channel, write the carrier phase, carrier rate, code phase
   and code rate that hold at the first sample of the start block.
8. Send START with that block for each channel. Each is answered at once
   with the block used. If the answer names another block, the named one
   was too near. Write the phases for the block given, which still go
   straight to the SRAM because the channel starts only at that block.

The host keeps one ring request outstanding. It sends the next
request only after the response has left ``ring_out``, and retries after
a time-out, as the interface specification states.

6.2 Operation
-------------

Dump records arrive on the dump port, two beats each, in epoch order per
channel. The host reads ``STATUS`` and ``DROPS`` to detect dropped
records and sample overruns, and clears them by writing.

To move a channel to another satellite, the host stops it, loads the new
code, writes the NCO words for a new start block and starts it again.
The channel then starts from its initial loop state. A write to a
running channel's NCO word takes effect at its next block, one word per
request, so a full retune is done by a stop and a start instead.

After a core reset or a memory BIST run every channel is stopped and the
SRAM contents are undefined (section 7.3). The host repeats steps 4 to 8
for every channel it wants.


7 Test access
=============

7.1 Scan
--------

The block has 20 scan chains, mapped to the ports as the interface
specification shows (section 2). Chains 0 to 3 are the top's own and
chains 4 to 19 are the partitions' four chains each. Their lengths are
listed below.

=====================  ======  ===============  ===================================
Chains                 Count   Registers each   Run
=====================  ======  ===============  ===================================
Top, ``scan_in[3:0]``  4       up to 2,527      "Release 1.4", run 90 (10,104
                                                in all)
Partition              16      up to 779        "Release 1.4", run 89 (3,116 in
                                                each partition)
=====================  ======  ===============  ===================================

All 20 chains shift together, so a pattern load takes 2,527 shifts
(101.1 us at 25 MHz). Scan shift through every chain of the whole block
(22,568 flops) and of the partition alone passed on the routed netlists
of release 1.4 (``make routed-sim-checks``, record "Release 1.4"). With
``test_mode`` at 1, every clock root is driven from ``jtag_tck`` and the
resets are held inactive. ``scan_en`` at 1 shifts the chains at up to
25 MHz, and ``scan_en`` at 0 with one pulse of ``jtag_tck`` captures.
The TAP controller and its instruction register are not scanned.

7.2 TAP and memory BIST
-----------------------

The TAP has a 4-bit instruction register and no boundary-scan register.
Its instructions are IDCODE (0001, selected after reset), BYPASS (1111
and every unused code), MBIST_CTRL (1000) and MBIST_STATUS (1001). Their
registers are listed in the interface specification (section 12).

Memory BIST covers all 17 SRAMs through their BIST ports and runs on
``clk`` with ``test_mode`` at 0 and the core out of reset. The tester or
the host drives it through the TAP as follows.

1. Load instruction 1000 (MBIST_CTRL), shift a 1 and pass Update-DR to
   start the run. A later run is started the same way.
2. Load instruction 1001 (MBIST_STATUS) and read its 11 bits until bit 0
   (busy) is 0. A run takes about 88 us, set by the partitions' engines
   (cycle counts in the specification, section 9.3).
3. The run passes when bits 1 to 5 (done) are all 1 and bits 6 to 10
   (fail) are all 0. Engine 0 is the top's loop state SRAM and engines 1
   to 4 are the partitions.

A core reset aborts the run. A TAP reset does not stop it, and its
result stays readable. Memory BIST of all 17 SRAMs passed on the routed
netlists of the whole block and of the partition alone for release 1.4
(``make routed-sim-checks``, record "Release 1.4").

7.3 SRAM contents
-----------------

A core reset does not clear the SRAMs, and a reset that falls during an
access can corrupt the word being accessed, so the contents are
undefined after it. A memory BIST run writes its own patterns into every
word of all 17 SRAMs, and the contents are undefined after it too. In the
RTL a fault-free run ends with every word at all ones, the last march
background, but the host relies on neither case. It reloads the codes
and the NCO words of every channel before starting it. The loop state
needs no reload, because the first epoch after a start does not read it.


8 Estimates
===========

Some figures of these notes rest on a partition abstract or on a model
at the typical corner only, and they are therefore estimates. They are
listed below.

==========================  ===================  ====================================================
Figure                      Run                  Basis
==========================  ===================  ====================================================
Top IR drop                 IR record row 17,    Each partition is an abstract whose current is
                            "Release 1.4" run    drawn at one node at its centre. This holds for
                            90                   6.07 and 6.27 mV and for sign-off's 7.04 mV.
Virus power and IR drops    IR record rows 16    Power at the typical corner (1.2 V, 25 C) only,
                            and 17               with the typical views of the cells and SRAMs
                                                 (partition 33.70 mW, top 147.16 mW).
Top sign-off timing         "Release 1.4", run   The partitions enter through their Liberty timing
                            90                   model and LEF abstract, so paths into them are
                                                 estimated (setup +0.233 ns, hold +0.064 ns). The
                                                 flat run of the same layout reads both netlists
                                                 and gives setup +0.299 ns and hold +0.041 ns.
Liberty views of the block  "Release 1.4"        A timing model of the routed block, whose arcs
                            (``make handoff``)   stand in for the netlist. The partition's views
                                                 read within 2.5 ps of flat timing on all 40 port
                                                 figures (section 5.2); the top's views were not
                                                 compared.
==========================  ===================  ====================================================

The outline, the pins, the taps, the clock insertion and the flat timing
are measured on the routed netlists and layouts, and none of them rests
on such a model.
