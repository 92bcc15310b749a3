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
host must. A test is selected with ``+test=NAME``. Sign-off allows at
most 12 runs, which must take under 40 s together, so one run can hold
several tests as ``+test=A+B``. The tests then run in turn, each judged
in full before the next starts from a core reset. Every test has a
watchdog, and the last line of a passing run is ``BENCH PASS``. The
testbench runs in the four-state simulator and in Verilator, which the
sign-off command uses.

Runs that need short epochs use code rates up to the limit of 0.9 chip
per sample, at which every rule of the specification still holds.


2 Runs
======

The tests, what each checks and the review rows that each covers are
listed below. Seven runs hold more than one test:
``+test=update_read+flush_meet``, ``+test=pullin+pullin_carrier``,
``+test=codeload+mbist_records``, ``+test=ring+mbist_request``,
``+test=mbist+mbist_meet+mbist_abort``, ``+test=resets+reset_request``
and ``+test=epochs+pullin_phase``.

==================  ==========================================================  ==================
Test                Checks                                                      Rows
==================  ==========================================================  ==================
``workload``        The power virus: all 64 channels in full-BOC lock with      DR-10
                    epochs aligned, full-scale alternating samples,
                    alternating code chips, ``dump_ready`` always high and
                    every clock gate open. Measures the throughput over whole
                    block periods and prints ``FIGURE
                    channel_samples_per_kcycle`` (goal 16000). Its activity is
                    the functional virus for power.
``epoch_latency``   One epoch update without contention, from the first read    none
                    of the last flush to ``nco_done``. Prints ``FIGURE
                    epoch_update_cycles`` (goal at most 100) and checks the
                    ``LATENCY`` register against it.
``update_read``     A ring read of channel 6's code rate, swept in 4 ns steps   DR-4
                    across the cycle in which its epoch update writes the
                    word. Channel 54 ends its epochs in the same block, so
                    the update of channel 6 waits one record and meets port
                    A in a cycle without a prefetch. Every read returns the
                    old or the new rate, and exactly the reads that meet the
                    update delay it by one cycle, which ``LATENCY`` shows.
``flush_meet``      Reads of channel 23's phase words swept across its phase    DR-4
                    write-back, first in 40 ns and then in 4 ns steps. Each
                    read returns the model's word before or after the block,
                    and the new word only from a later launch. Epoch ends in
                    one block with up to three records of other partitions
                    ahead of channel 21's, so its update meets channel 23's
                    flush writes in several cycles, with reads of channel
                    23's phase and rate words and writes to a stopped
                    channel. An idle frame of 2 to 13 cycles before each
                    block makes the slot-0 flush of channel 31 wait for the
                    prefetch at every step, epoch-ending flushes included.
``pullin``          Sideband pull-in from the initial state, the switch to      none
                    full-BOC lock after the lock count, and bump-jump
                    corrections in both directions from a side peak.
``pullin_carrier``  Eight channels on one strong signal in pull-in, with        SP-5
                    carrier phases in the eight octants and the carrier loop
                    running. After each epoch the carrier rate in the
                    partition and loop state words 0 and 3 are read and
                    compared with the model. The run fails unless its epochs
                    reach both signs of the discriminator and of ``I_USB_P``
                    and ``I_LSB_P``, a normalization shift and none, a
                    pull-in epoch in every partition whose sideband and
                    full-BOC terms give different discriminators, and
                    full-BOC epochs with ``I_P`` of both signs. The sideband
                    prompts lie on the full-BOC prompt, so the two terms
                    differ only through their normalization.
                    The channels are then stopped one at a time, and
                    ``ENABLE`` must show each stop alone.
``pullin_phase``    Two channels pull in on one clean BOC(1,1) signal: 4-bit    SP-5
                    samples of amplitude 3.2 with Gaussian noise of standard
                    deviation 0.8, 0.2437 chip and 0.0004 carrier cycle per
                    sample. Their code is 0.001 chip late and their carrier
                    0.08 cycle either side of the signal's. ``BUMPJUMP`` is
                    0x2EE00000, which keeps them in sideband pull-in. Every
                    epoch is cut to 1023 chips by a code phase jump, and
                    ``GAINS`` is 0x1A18100E, whose carrier shifts are two
                    below those for whole epochs, so that the loop moves the
                    phase as far per epoch. From the fifth of eight epochs
                    the full-BOC prompt of every record must lie within 30
                    degrees of 0 or 180.
``codeload``        Code loads at full rate for idle channels while others      DR-5
                    track, with ``code_ready`` stalls, against the model.
``dump``            ``dump_ready`` held low until records are dropped whole,    DR-1
                    ``DROPS`` and ``STATUS[0]``, per-channel order, and no
                    record from a disabled channel.
``ring``            Every register read and written, unknown address and node,  DR-4, SR-2, SP-2
                    NCO writes to an enabled channel at every slot offset,
                    loop state writes mid-epoch and right after an update, a
                    rate write against an update, and back-to-back requests.
``mbist``           Memory BIST through the TAP on all 17 SRAMs, channels       DR-7
                    disabled and ring requests refused during the run, each
                    reset alone in the middle of a run, a start raised in a
                    core reset, and TAP scans through the Pause states.
``mbist_meet``      All 16 channels of partition 0 end their first epoch in     DR-7
                    one block, and a BIST run is started at six points of the
                    frame that flushes it, 190 to 2342 ns after the block's
                    last sample and 3.2 slots apart, so that each start falls
                    on another step of a flush or an epoch update. Every run
                    must pass with its status readable through the TAP, and
                    leave every channel disabled. Each record of the block is
                    either cut whole or sent as the model gives it, and the
                    starts must give both. A stopped channel's NCO word is
                    written and read back after each run, and the channels
                    track again after their codes and NCO words are reloaded.
``mbist_abort``     A BIST run started through the TAP is cut by ``rst_n``      DR-7
                    alone 2,325 cycles after the partition engines start, in
                    the middle of march element 2 of the all-0 background.
                    ``MBIST_STATUS`` and every ``ENABLE`` must then read 0,
                    and the NCO words of channels 0, 2, 5 and 7 of every
                    partition and of channels 9 and 14 of partition 0 must
                    read 0.
``mbist_request``   Partition requests against the BIST start. Each trial       SP-6
                    raises the ``MBIST_CTRL`` level through the TAP and sends
                    one request to partition 0, whose first beat leaves at a
                    set offset from the first ``clk`` edge after the Update-DR
                    edge, from -20.5 to -13.5 periods in half-period steps. An
                    NCO write to the stopped channel 9 and a STOP of channel 3
                    are sent at every offset, and a core reset ends each of
                    their runs once the response is in. A START of channel 5
                    for a block 44 ahead is sent at every third offset and
                    followed by the whole run. Every response must have status
                    0 or 1 and arrive within the host time-out of 10 us. After
                    each run ``ENABLE`` must read 0 in every partition, for a
                    START one block after the named one, and no dump beat may
                    follow.
``mbist_records``   All 64 channels end their first epoch in one block (rate    DR-7
                    52,000,000, code phase 4000 chips in the block before),
                    and a BIST run starts while partition 3's front end holds
                    a finished record that the back end has not taken and its
                    next record arrives. The Update-DR edge is placed 49 and
                    97 cycles after the block's last sample, inside the
                    windows of 48 to 51 and 96 to 99 cycles that give this
                    in Verilator. ``DROPS`` and
                    ``STATUS[0]`` must read 0 after the run, and every record
                    is cut whole or sent as the model gives it.
``reset_request``   A write of ``GAINS`` (0xC76FB741), a write of               SR-2
                    ``BUMPJUMP`` (0x2EE00000) and a START of the idle channel
                    0, each met by ``rst_n`` falling 9 to 24 ``clk`` cycles
                    after the request's first beat is driven on ``ring_in``
                    and held low for 3 to 6 cycles (64 trials each). After
                    a request answered with status 1, ``GAINS`` must read
                    0x0A0E080C, ``BUMPJUMP`` 0x08000404 and ``ENABLE`` 0
                    four blocks after the reset. A write answered 0 leaves
                    the reset value or the written one. Each request must be
                    refused at least once.
``resets``          Each reset alone in mid-traffic, with an access in the      DR-12, SR-2, SR-5,
                    first cycle after it ends. ``rst_n`` released at four       SP-2
                    phases of the block, requests refused during a core reset,
                    codes and NCO words reloaded after it, a ring reset in
                    the middle of a packet and the retry after it.
``window``          Block starts below half a chip with a code image whose      DR-3, SP-1
                    chips 4088 to 4095 and 0 to 3 all differ, blocks that end
                    past chip 4092, and high code rates.
``epochs``          A block with ``p0 + rate`` exactly 4092 chips, a backward   DR-2, DR-6
                    correction with the phase below half a chip, a forward
                    correction, and exactly one record per epoch with its
                    epoch count. A forward correction that waits at 4092
                    chips cannot occur below the rate limit.
``startstop``       Starts at named, past and far blocks, a start held behind   DR-1, SR-3, SR-6
                    pending starts for another block, stops, a stop clearing a
                    pending start, a channel moved to a new satellite
                    mid-epoch, a stop between an epoch's end and its update,
                    and a code-phase write against a pending correction.
==================  ==========================================================  ==================


The specification leaves the SRAM contents undefined after a core reset
(section 5.6), because a reset can corrupt the word under access.
``mbist_abort`` reads them all the same, because the engine has fixed
them at its reset. Element 2 (read 1, write 0, up) has written 0 into
every accumulator word once its address passes 255, 2,069 cycles after
the engine's start, and element 3 writes them again only from cycle
3,093. The reset at cycle 2,325 lies halfway through the upper half of
element 2, where the engine accesses the code SRAMs alone (address 384).
The word under access, the only one that the reset can corrupt, is
therefore no accumulator word. A probe in a scratch copy of the
testbench found the engine of ``u_part0`` at element 2, index 384 of the
all-0 background when ``rst_n`` fell. Run downwards, element 2 would
have come down only to address 127 by then, and the words of channels
0 to 7 would still hold the 1s of element 1.

``mbist_request`` covers the two cycles in which the partition's register
block still serves a request against the start (review row SP-6), with
a margin of at least one cycle on either side for the synchronizers of
the ring node and of the sequencer. The four-state simulator serves a
request about two periods earlier than Verilator, so the offsets span
the window of both (-16.0 to -14.5 in Verilator, -18.5 to -17.0 in the
four-state simulator). The testbench's ring and test clocks keep a fixed
phase, which leaves gaps of more than a ``clk`` period between the
offsets that they can reach. Each trial therefore holds one low phase of
``jtag_tck`` by up to 340 ns, which the TAP allows, and places its
request to within a twentieth of a period. A START costs a whole run of
0.09 ms, so it is sent at every third offset, which still falls inside
a two-period window. A STOP served in those cycles changes nothing at
the ports, because the run disables every channel anyway, so only its
status and delay are judged.

3 Assertions
============

The assertions below sit in the RTL and run in every simulation. Those
in the shared units fire only on a known 1, so unknown values before the
first reset do not stop a four-state run.

==================================  ===================================================  ===========
Where                               Property                                             Rows
==================================  ===================================================  ===========
two-port SRAM wrapper               port B never writes the address that port A reads    DR-4
                                    in the same cycle
both SRAM wrappers                  no functional or BIST access inside the guard band   DR-7
                                    around a ``bist_en`` change
partition accumulator port          no same-address read and write, and a flush write    DR-4
                                    never meets the prefetch read of its word
partition                           a strobe comes only outside a running frame or at    DR-12
                                    its last cycle
partition code load                 no code write in a code read cycle                   DR-5
top code router                     no code write issued for the code read beat          DR-5
partition flush unit                a flush never starts while the previous one runs     none
partition NCO unit                  an epoch update arrives before the channel's next    none
                                    prefetch
partition and top NCO queues        neither two-entry queue overflows                    none
top bump-jump unit                  the decision takes one cycle, from registered        none
                                    inputs
top epoch processor                 the decision is made in its pipeline step            none
top epoch front end                 no record is lost at a full holding register         none
top NCO update port                 an update that never waited takes at most 100        none
                                    cycles
ring node                           the request fields are stable while ``req`` is       none
                                    high, and ``reg_done`` comes only for a waiting
                                    request
==================================  ===================================================  ===========

Two assertions of the first plan are not in the RTL: a disabled channel
never flushed, written back or dumped (DR-1), and at most one request
held in a ring node's core side (SP-2). DR-1 is covered by the four-state
netlist check and ``+test=startstop``, and SP-2 by ``+test=ring`` and
``+test=resets``.


4 Project scripts
=================

The project's own short checks cover what the sign-off command does not
measure. The netlist checks and the floorplan and scan target check are
written, and the others are planned. Each fails when it cannot run, and
each written one has been seen to fail on a bad input.

=====================================================  ===================================
Script                                                 Rows
=====================================================  ===================================
Four-state reset simulation with the SRAMs at X and    DR-1
samples flowing, in which no control output is
unknown after reset (``xprop-part``, ``xprop-top``)
Scan shift simulation through every chain on the       none
final netlists, with a known pattern and the
alternating virus load (``scan-shift-part``,
``scan-shift-top``)
Memory BIST on the final netlists (``mbist-part``,     DR-7
``mbist-top``)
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


6 Surviving mutants
===================

The mutant checks below ran on the RTL with the SP-5 change of the epoch
processor and the partition changes named in the specification's RTL
freeze section. Every run's first epoch is in sideband pull-in, so a
fault in the sideband prompt taps now changes a dump record. The draws
changed with the RTL. ``signoff run signoff/forth_corr.toml --only
coverage,mutants -j 4`` caught 28 of 30 in the draw over all modules
(bar 26) and 18 of 20 in control logic (bar 14), and the runs covered
97.8% of the lines and 97.7% of the branches. A sideband prompt product
sign of partition 3 (mutant 24) was caught by ``codeload``. Partition
3's STOP register, with its request match stuck at 0 (mutant 93),
survived until ``pullin_carrier`` stopped channels other than local
channel 0 there. The survivors are listed below with the test that each
still needs. The whole sign-off run of the fifth pass's clean build
(record "Fifth pass", run 42) drew the same mutants over all modules
(28 of 30) and one more survivor in control logic (17 of 20, bar 14),
the last row of the table.

=========================================================  ==================================================
Survivor                                                   Test needed
=========================================================  ==================================================
front end 0, bit 25 of the sideband prompt sum stuck at 0  none that is short: ``sU`` reaches 2^25 only after
in the choice of the normalization shift                   at least 2,341 blocks of the largest possible
                                                           sideband sums (224 per sample), more than a 4 ms
                                                           epoch holds at the nominal code rate
1P wrapper BIST read enable held during a BIST write       none in simulation: the macro model ignores it
NCO update port second-entry push stuck at 1               two updates of one partition in flight at once
correction update for every channel                        pending corrections on two channels of one
                                                           partition when only one is updated
partition 2 ring node, framing register stuck at 1         none at the ports: every node leaves the ring
(``ring_node.sv`` line 151)                                reset in the same ``ring_clk`` cycle, and the node
                                                           ahead of a partition drops a cut packet itself and
                                                           sends no beat in that cycle, so only the top's
                                                           node, first on the ring, can see a fragment; a
                                                           test needs the partitions' ring resets released
                                                           apart, which the ports cannot do
=========================================================  ==================================================

The survivors of the earlier draws (the bump-jump counter compare, the
``done_seen`` bit of the NCO update port and the BIST engine exit) were
not drawn this time, and their tests are still missing.

``signoff run signoff/corr_part.toml --only coverage,mutants -j 4``
on the current RTL, with ``mbist_meet`` in the bench, caught 25 of 30 in
the draw over all modules (bar 26, so the check fails) and 20 of 20 in
control logic, with 97.1% of the lines and 96.2% of the branches
covered. The draw is that of the run without ``mbist_meet``, and so is
every verdict. The five survivors are listed below with the reason why
no run at the ports saw them, or the run that has caught one since.

=========================================================  ==================================================
Survivor                                                   Reason
=========================================================  ==================================================
flush accept, ``~bist_active`` term stuck at 1             no effect at the ports in ``mbist_meet``, whose
(``flush_unit.sv`` line 67)                                six starts fall before, inside and after the
                                                           block's 16 epoch-ending flushes and its updates
update write grant, ``~bist_active`` term stuck at 1       no effect at the ports in the same six starts
(``acc_port.sv`` line 90)
BIST march element order (``mbist_engine.sv`` line 83)     caught by ``mbist_abort``, which reads the
                                                           accumulator words after a core reset inside
                                                           element 2 (fault-free SRAM models give the same
                                                           BIST result in either order)
1P wrapper BIST read enable during a BIST write            the macro model ignores it, and the engine never
(``sram_1p_512x64.sv`` line 74)                            compares write cycles
``test_mode`` at the ring clock mux select                 not observable at the top in RTL simulation,
(``clock_mux.sv`` line 16)                                 because in test mode the top puts the test clock
                                                           on both partition clock pins, so either input of
                                                           the mux carries the same clock
=========================================================  ==================================================

With ``mbist_abort`` chained to ``mbist`` and ``mbist_meet``, and before
``mbist_request`` joined the bench,
``signoff run signoff/corr_part.toml --only mutants -j 4`` caught 26 of
30 over all modules (bar 26) and 20 of 20 in control logic.
``mbist_abort`` caught the element order (bit 0 of ``element`` stuck at
1 in ``element >= 3'd3``), and the other four survivors of the table
stayed. The check failed only because the pending row for the draw had
nothing left under it. Coverage was not run with it. With the current
RTL and run lists, which hold ``mbist_request``, ``mbist_records``,
``reset_request`` and ``pullin_phase``, the whole sign-off runs of
release 1.4, whose RTL is release 1.2's, passed the mutant check at both
levels: 26 of 30 over all modules and 20 of 20 in control logic at the
partition (run 89), 27 of 30 and 16 of 20 at the top (run 90), with
coverage passing at both. The partition's survivors are the four of the
table other than the element order. The top's seven survivors in run 90
are listed below, the same as in the runs of releases 1.2 and 1.3. Two of
them undo part of release 1.2's RTL changes where no test looks, so the
tests need to reach every partition: ``reset_request`` sends its START
to partition 0 alone, and ``mbist_records`` loses its record at
partition 3 alone.

=========================================================  ==================================================
Mutant at the top (run 90)                                 Why no run fails
=========================================================  ==================================================
``req_sync_fill[1] && !req_clk`` stuck at 1 in             ``reset_request`` exercises the ring nodes of the
``u_part2.u_ring_node.req_seen_low``                       top and of partition 0 only
``record_cut`` stuck at 0 in ``record_load`` of front      ``mbist_records`` makes a record finish into a
end 1                                                      full holding register at front end 3 only
``sideband_sum[25]`` stuck at 0 in the sideband shift of   no run drives a sideband sum to bit 25 at front
front end 0                                                end 0
``~bist_we`` stuck at 1 at ``A_BIST_REN`` of a code SRAM   the 1P wrapper case of the table above
``retire & ~tail_valid`` stuck at 1 in ``push_tail`` of    not read
NCO port 2
``update_event`` decode stuck at 1 in partition 2's        not read
``correction_valid``
``framed`` stuck at 1 in partition 2's ring node           not read
=========================================================  ==================================================

The same mutation applied
to a copy of the engine by ``tests/cases/mbist_element_order.sed`` makes
``+test=mbist_abort`` fail at its first read, and the run passes on the
RTL as it is::

    27673000 ns  ERROR  mbist_abort, channel 0 after a reset in march element 2: node 1 address 0100 read ffffffff, expected 00000000 (mask ffffffff)

For both ``~bist_active`` terms the specification gives the outcome at
the ports of a BIST start against a flush or an epoch update (interface
specification, section 10.6, and specification, sections 3.3 and 9.3).
Every start in ``mbist_meet`` met that outcome with and without the
mutant: the run passed, every enable read 0, each record was cut whole
or sent as the model gives it, and the channels tracked again after a
reload. The specification leaves the SRAM contents after a run
undefined, so the run checks them only through a host write and read
back and through the records that follow the reload. A proof that the
two terms change no output was undecided within the mutant check's
time, so they stay listed as survivors.

A host read that meets the phase write-back of its word in the same
cycle would read the old word from the kit's SRAM model, which is also
an outcome that the interface allows. ``flush_meet`` therefore cannot
tell a read that waited from one that collided, and the assertions in
the two-port wrapper and the port scheduler, which the mutant check
leaves out, are the only check of that rule.


7 Status
========

The scripts of section 4 run on the routed layouts in ``make signoff``,
and their results on release 1.2 are given in the record "Release 1.2".
On that build ``make hierarchy-cases`` ran too, and each hierarchy
script failed on its bad input as it must. The floorplan and scan
target check runs in CI.

All twelve runs of both run lists pass on the current RTL, in the whole
sign-off runs of release 1.2 and in CI. ``mbist_request`` passes at
every offset from -20.5 to -13.5 periods, so review row SP-6 is covered
by a passing run. The project's four-state simulator has not run the
bench on the current RTL, so ``mbist_records``, ``reset_request`` and
``pullin_phase`` have run in two-state simulation only.

``reset_request`` runs chained after ``resets`` in both run lists. In
the two-state simulator it passes every one of its 192 trials on the
current RTL. On the RTL before the ring node answered a request that
met a core reset from the core side alone, it failed at the START
trials with ``rst_n`` falling 10 and 11 cycles after the first beat and
held low for 3 cycles, where the START was refused yet left channel 0
enabled::

    23173000 ns  ERROR  reset_request: START refused with rst_n low at 10 for 3 cycles, ENABLE reads 0001 after the reset
