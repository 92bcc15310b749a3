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
The outline was about 4.1 mm x 1.9 mm in the trial placement (the
specification, section 10.1), and it is fixed at RTL freeze.
Its function, ports and registers are given in the
*Forth-CORR specification* and the
*Forth-CORR interface specification*.


2 Clocks and resets
===================

The block takes three clocks, each asynchronous to the others. They are
listed below.

==============  ===============  =========  ==========================================
Port            Frequency        Edge       Notes
==============  ===============  =========  ==========================================
``clk``         117.645 MHz      SW corner  115 times 1.023 MHz, from the SoC clock
                                            generator, jitter within 0.25 ns
``ring_clk``    50 MHz           east       register ring
``jtag_tck``    25 MHz at most   south      TAP, and every register in scan shift
==============  ===============  =========  ==========================================

Inside the block ``clk`` reaches the registers 3.2 ns to 3.9 ns after
the port, as budgeted in the specification and measured after the clock
tree. The Liberty views carry the real insertion.

Each reset (``rst_n``, ``ring_rst_n``, ``jtag_trst_n``) is active low,
may be asserted at any time without a clock and is released through a
synchronizer inside the block. It must stay low for at least three
cycles of its own clock with that clock running. Each domain may be
reset alone. In test mode (``test_mode`` 1) the block holds its
synchronized resets inactive.


3 Port timing
=============

The port budgets on the SoC side are listed below. The derivation and
the partition budgets are in the *Forth-CORR port timing budgets*.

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


4 Supply
========

The block takes VDD (1.2 V nominal) and VSS at six taps each on
TopMetal2, three of each on the north edge and three on the south. Their
positions are given in the LEF abstract. The block's own budget for
static IR drop is 24 mV on each net at 1.25 times the virus power,
counted from the taps. The SoC grid's drop up to the taps is outside
that budget. In the third pass the workload virus was the larger in each
partition (36.9 mW at typical, against 18.7 mW for scan shift) and at the
top (159.9 mW, against 116.7 mW). At 1.25 times that power the drop was
3.65 mV in a partition and 7.26 mV at the top, each within its 12 mV
share (see the IR record).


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
routed netlist with the same SPEF (``make timing-model-check``). Nine
port paths, five inputs to their first registers and four registers to
outputs in both clock domains, are timed for setup and hold at slow and
fast. Both sides take the clocks from the ports, the functional mode,
the 5% derates, a 0.12 ns slew at every input and a 15 fF load at every
output. The tolerance is 10 ps on every figure. Since both sides read
the same netlist, parasitics and cell libraries, the model differs only
by its table lookup between index points and by one arc standing for all
paths of a port. A larger difference is a fault of the model or of the
parasitics it was written from, and 10 ps is a fifth of the 50 ps hold
uncertainty that the level above keeps.

On the routed partition of the third pass every figure was within 4 ps
(run "Partition views against flat timing" in the run records). Views
written from the nominal SPEF at every corner, as before that run, failed
on 34 of 36 figures, by up to 0.233 ns for setup at slow. A view with the
setup and hold arcs of ``smp_valid`` swapped
(``tests/cases/timing_model_swapped.sed``) must fail the check, and
``make timing-model-case`` confirms that it does.


6 Host software
===============

6.1 Bring-up
------------

The host brings the block up in the order below. The register map and
the ring packet format are in the interface specification.

1. Assert ``rst_n``, ``ring_rst_n`` and ``jtag_trst_n`` with the clocks
   running and release them. Keep to the first accesses that the
   interface specification allows after each release (section 11),
   which include the ring's first packet and TMS after the TAP reset.
2. Optionally run memory BIST through the TAP (section 7.2). A run
   leaves the SRAMs undefined, so it comes before the code load.
3. Read the ID register of nodes 0 to 4 to check the ring.
4. Write ``BUMPJUMP`` and ``GAINS`` if other values than the reset values
   are wanted.
5. Load the primary code of each channel through the code port, words 0
   to 63, with bits 60 to 63 of word 63 repeating chips 0 to 3.
6. Read ``BLOCK`` and choose a start block far enough ahead for every
   START that follows (about one block per two requests; ``BLOCK + 40``
   covers 64 channels). One block is 2.176 us.
7. For each channel, write the carrier phase, carrier rate, code phase
   and code rate that hold at the first sample of the start block.
8. Send START with that block for each channel. Each is answered at once
   with the block used. If the answer names another block, the named one
   was too near; write the phases for the block given, which still go
   straight to the SRAM because the channel starts only at that block.

The host keeps exactly one ring request outstanding. It sends the next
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
SRAM contents are undefined. The host repeats steps 4 to 8 for every
channel it wants.


7 Test access
=============

7.1 Scan
--------

The block has 20 scan chains, mapped to the ports as the interface
specification shows. The longest chain, at the top, sets the shift
length of a pattern (chain lengths in the specification, section 9.2).
The chains are fixed after RTL freeze. With
``test_mode`` at 1, every clock root is driven from ``jtag_tck`` and the
resets are held inactive. ``scan_en`` at 1 shifts the chains at up to
25 MHz, and ``scan_en`` at 0 with one pulse of ``jtag_tck`` captures.
The TAP controller and its instruction register are not scanned.

7.2 Memory BIST
---------------

Memory BIST covers all 17 SRAMs through their BIST ports and runs on
``clk`` with ``test_mode`` at 0. The tester or the host drives it
through the TAP as follows.

1. Load instruction 1000 (MBIST_CTRL), shift a 1 and pass Update-DR to
   start the run. A later run is started the same way.
2. Load instruction 1001 (MBIST_STATUS) and read its 11 bits until bit 0
   (busy) is 0. A run takes about 88 us, set by the partitions' engines
   (cycle counts in the specification, section 9.3).
3. The run passes when bits 1 to 5 (done) are all 1 and bits 6 to 10
   (fail) are all 0. Engine 0 is the top's loop state SRAM and engines 1
   to 4 are the partitions.

A core reset aborts the run. A TAP reset does not stop it, and its
result stays readable. The instruction codes and the status bits are
listed in the interface specification.
