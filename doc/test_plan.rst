.. =====================================================================
.. test_plan.rst
.. Testbench runs, assertions and checks of Forth-CORR
.. =====================================================================

======================
Forth-CORR test plan
======================

1 Testbench
===========

The top-level testbench drives ``forth_corr`` through its ports only and
checks every dump record and ring response against the reference model.
It is written from the *Forth-CORR specification*
and the *Forth-CORR interface specification* by
someone other than the author of the RTL. The model works on blocks,
not cycles, and the testbench matches records per channel, since
records of different channels may interleave.

The testbench applies ``clk`` at 8.5 ns, ``ring_clk`` at 20 ns and
``jtag_tck`` at 40 ns. It keeps to one outstanding ring request, as a
host must. A run is selected with ``+test=NAME``. Every run has a
watchdog, and the last line of a passing run is ``BENCH PASS``. There
are at most 12 runs, which take under 40 s together. The testbench runs
in the four-state simulator and in Verilator, which the sign-off command
uses.

Runs that need short epochs use code rates up to the limit of 0.9 chip
per sample, at which every rule of the specification still holds.


2 Runs
======

The runs, what each checks and the review rows that each covers are
listed below.

=================  ==========================================================  ==================
Run                Checks                                                      Rows
=================  ==========================================================  ==================
``workload``       The power virus: all 64 channels in full-BOC lock with      DR-10
                   epochs aligned, full-scale alternating samples,
                   alternating code chips, ``dump_ready`` always high and
                   every clock gate open. Measures the throughput over whole
                   block periods and prints ``FIGURE
                   channel_samples_per_kcycle`` (goal 16000). Its activity is
                   the functional virus for power.
``epoch_latency``  One epoch update without contention, from the first read    none
                   of the last flush to ``nco_done``. Prints ``FIGURE
                   epoch_update_cycles`` (goal at most 100) and checks the
                   ``LATENCY`` register against it.
``pullin``         Sideband pull-in from the initial state, the switch to      none
                   full-BOC lock after the lock count, and bump-jump
                   corrections in both directions from a side peak.
``codeload``       Code loads at full rate for idle channels while others      DR-5
                   track, with ``code_ready`` stalls, against the model.
``dump``           ``dump_ready`` held low until records are dropped whole,    DR-1
                   ``DROPS`` and ``STATUS[0]``, per-channel order, and no
                   record from a disabled channel.
``ring``           Every register read and written, unknown address and node,  DR-4, SR-2, SP-2
                   NCO writes to an enabled channel at every slot offset,
                   loop state writes during an update, a rate write against
                   an update, back-to-back requests, and a retry after a ring
                   reset.
``mbist``          Memory BIST through the TAP on all 17 SRAMs, channels       DR-7
                   disabled and ring requests refused during the run, and
                   each reset alone in the middle of a run.
``resets``         Each reset alone in mid-traffic, with an access in the      DR-12, SR-2, SR-5,
                   first cycle after it ends. ``rst_n`` released at many       SP-2
                   phases of the block, requests refused during a core reset,
                   codes and NCO words reloaded after it, and a ring reset in
                   the middle of a packet.
``window``         Block starts below half a chip with a code image whose      DR-3, SP-1
                   chips 4088 to 4095 and 0 to 3 all differ, blocks that end
                   past chip 4092, and high code rates.
``epochs``         A block with ``p0 + rate`` exactly 4092 chips, a backward   DR-2, DR-6
                   correction with the phase below half a chip, a forward
                   correction near 4092 chips, and exactly one record per
                   epoch with its epoch count.
``startstop``      Starts at named, past and far blocks, stops, a channel      DR-1, SR-3, SR-6
                   moved to a new satellite mid-epoch, a stop between an
                   epoch's end and its update, and a code-phase write against
                   a pending correction.
=================  ==========================================================  ==================


3 Assertions
============

The assertions below sit in the RTL and run in every simulation.

=============================  ===================================================  ===========
Where                          Property                                             Rows
=============================  ===================================================  ===========
two-port SRAM wrapper          port B never writes the address that port A reads    DR-4
                               in the same cycle
both SRAM wrappers             functional ``MEN`` low one cycle around a            DR-7
                               ``BIST_EN`` change, ``BIST_MEN`` low next to it
partition                      the beat counter equals the broadcast beat           DR-12
partition                      no code write in a code read cycle                   DR-5
partition                      an epoch update arrives before the channel's next    none
                               prefetch
partition                      a disabled channel is never flushed, written back    DR-1
                               or dumped
top                            the bump-jump decision takes one cycle               none
ring node                      at most one request held in the core side            SP-2
=============================  ===================================================  ===========


4 Project scripts
=================

The project's own short checks cover what the sign-off command does not
measure. The floorplan and scan target check is being written with the
flow, and the others are planned. Each fails when it cannot run.

=====================================================  ===================================
Script                                                 Rows
=====================================================  ===================================
Four-state reset simulation with the SRAMs at X and    DR-1
samples flowing, in which no control output is
unknown after reset
Scan shift simulation through every chain on the       none
final netlists, with a known pattern and the
alternating virus load
Flat timing across the hierarchy, at slow and fast,    none
in every mode
Flat insertion delay and skew from the ``clk`` port    DR-9, DR-13, SR-1
to every register and SRAM clock pin
Utilization, outline ratios and channel width on the   DR-8
routed layouts
IR drop at 1.25 times the larger virus power, with     none
the limit shared between the levels
Floorplan and scan targets of the placed design in     DR-8
CI (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers)
Capture-mode timing with every domain on               SR-4
``jtag_tck``
=====================================================  ===================================


5 Sign-off checks
=================

The sign-off command covers the rows below at each level.

====================================================  ======================================
Check                                                 Rows
====================================================  ======================================
Testbench on the RTL                                  every run above
Gate simulation from random starts and all ones       DR-1, DR-7, DR-12
Setup and hold in ``func``, ``shift``, ``mbist``      DR-5, DR-11, SR-1, SP-3
Clock tree and port registers near the mean arrival   SR-1
Size of the synthesized netlist                       DR-8, DR-10
====================================================  ======================================


6 Status
========

When this plan was written, none of its runs, assertions or scripts had
a recorded result. Results are kept with the run records.
