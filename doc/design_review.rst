.. =====================================================================
.. design_review.rst
.. Review findings against the Forth-CORR plan
.. =====================================================================

==========================
Forth-CORR design review
==========================

1 Findings
==========

The plan was reviewed before any design work, by reviewers who had no
part in it and worked concrete cases through it. A second review of the
plan followed. The rows DR come from the first review and the rows SR
from the second. The rows SP were found while the plan was refined into
the specification. The rows CR come from the review of the changed clock
plan (H-tree to the partition pins, the top's tree at the partitions'
mean, the ring tree on ``clk`` in test mode), which had the requirements
and the plan alone. The rows CK come from the review of the gated-branch
clock plan of release 1.1, which also had the requirements and the plan
alone. Every fix is written into the *Forth-CORR
specification*, a fix that no layout meets yet is marked open, and every
high or medium row names the testbench run (``+test=NAME``), assertion
or flow run that covers it. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - After reset a slot prefetches NCO words that nothing has written.
       The X from the SRAM model reaches the flush decision and
       ``dump_valid`` about 300 cycles later, and in silicon an
       unconfigured channel dumps when its random phase wraps. A channel
       moved to a new satellite mid-epoch dumps the old sums and keeps
       the old loop state.
     - high
     - Channel enable, cleared by reset, BIST and stop, set by a start
       at a named block. A disabled channel never flushes or dumps. A
       start sets the write-without-read mark and the initial loop
       state.
     - four-state reset simulation, sign-off gate simulation from random
       starts, ``+test=startstop``
   * - DR-2
     - A half-chip backward correction applied when the prefetched phase
       is below 0.5 chip wraps it to 4091.x chips. That block ends an
       epoch of 64 samples and an extra record goes out, for about 22%
       of backward corrections.
     - high
     - A backward correction that would cross chip 0 waits for a later
       prefetch. A forward one that would reach 4092 chips waits too.
     - ``+test=epochs``
   * - DR-3
     - A block that starts at 0.3 chip needs chip 4091 for its very-early
       tap, and neither word pair (0, 1) nor (63, 0) holds it in order.
     - high
     - The word pair follows the earliest tap phase. Below chip 0 the
       taps are indexed at phase plus 4092 chips, at the end of the image
       (word pair as in SP-1).
     - ``+test=window``
   * - DR-4
     - A host write to a running channel's code phase in slots c-1 to c+1
       is overwritten by the write-back (about 15% of writes). A write to
       the address that port A reads in the same cycle gives undefined
       read data. A host loop state write is overwritten by the epoch
       processor.
     - high
     - Host NCO writes and corrections are pending loads applied at the
       next prefetch. Port B never writes the address that port A reads
       in that cycle. Loop state accesses wait while the processor holds
       the channel.
     - ``+test=ring``, assertion in the two-port SRAM wrapper
   * - DR-5
     - ``code_ready`` decoded from ``code_addr`` in the same cycle has
       8.5 - 4.3 - 4.3 - 0.25 = -0.35 ns of slack. A registered ready
       cannot refuse a single beat, so a beat that meets a window read is
       lost or collides.
     - high
     - Code router with a FIFO of at least 4 beats, ``code_ready`` from a
       register independent of the address, writes only in beats when
       the addressed code macro is not read.
     - sign-off timing of ``code_*`` in ``func`` and ``mbist``,
       ``+test=codeload``, assertion in the partition
   * - DR-6
     - An epoch is 1838 blocks and 13 samples, so once in 64 epochs the
       wrap falls exactly on a block's first sample. A test for a wrap
       inside a block then gives an 8 ms epoch or puts the next block in
       the old epoch.
     - medium
     - A block ends its epoch when ``p0 + rate`` reaches 4092 chips, and
       ``p0 + rate - 4092`` chips is written back.
     - ``+test=epochs``
   * - DR-7
     - ``BIST_EN`` raised by a TAP command while a flush read is in the
       cycle before, a functional read right after ``BIST_EN`` falls, and
       a reset during a march all break the macro's rule of no access in
       the cycles around a ``BIST_EN`` change.
     - medium
     - The wrapper holds the functional ``MEN`` low around each change and
       ``BIST_MEN`` low next to it. ``BIST_EN`` changes synchronously with
       idle ports. A BIST run or a reset during one leaves every channel
       disabled.
     - assertions in both SRAM wrappers, ``+test=mbist``, memory BIST on
       the final netlists
   * - DR-8
     - About 2,700 scan registers at 63.5 um2 and 14,300 other cells at
       9.5 um2 make 0.31 mm2 before the clock tree, which is 61% of the
       free area of a 910 um x 1180 um partition after growth.
     - medium
     - Outlines raised to about 960 um x 1250 um per partition and 4.0 mm
       x 1.82 mm for the top. The outline is fixed at RTL freeze from
       measured area.
     - first synthesis record, utilization script on the routed partition
   * - DR-9
     - Along a single trunk the clock reaches ``u_part0`` and ``u_part3``
       0.84 ns to 1.4 ns apart, so the partition registers alone exceed
       the 0.7 ns skew.
     - medium
     - Balanced tree from the middle of the strip to the four partition
       pins. The 0.7 ns window is split between the pins, the inside of a
       partition and the top's own tree (specification, section 7.2).
     - flat insertion and skew script on every top run
   * - DR-10
     - With 3 lanes, 12 channels of 22 cycles take 264 cycles of a
       256-cycle block. With 2 lanes the 16-beat broadcast does not fit
       32-cycle slots.
     - low
     - ``LANES`` may be 2 or 4, where 2 needs a broadcast that holds each
       beat for two cycles. The design uses 4, and the RTL implements only
       4.
     - synthesis and testbench at 4 lanes, cell count in the first
       synthesis record
   * - DR-11
     - The SRAM input hold at slow is 1.03 ns to 1.2 ns on ``DIN`` and
       ``BM`` and up to 1.38 ns on ``ADDR``, not 0.85 ns. A clock lead
       sized on 0.85 ns misses by 0.2 ns to 0.35 ns.
     - low
     - Values corrected. The SRAM clock lead is sized from them and
       checked at the fast corner too.
     - sign-off hold at slow and fast, SRAM input hold slack in the first
       full-pass record
   * - DR-12
     - Each partition counts slots and beats from its own reset release,
       and the beat carries no index. A release that reaches ``u_part3``
       one cycle after ``u_part0`` makes every channel there correlate
       shifted samples until the next reset.
     - high
     - The broadcast carries a block-start strobe with beat 0, which
       reloads every partition's slot and beat counters.
     - assertion on the partition beat counter, sign-off gate simulation
       from random starts, ``+test=resets``
   * - DR-13
     - SRAM clock pins were left out of the skew figure as deliberately
       early, but skew is set across the whole hierarchy, and the 512x64
       read path closes without a lead.
     - low
     - SRAM clock pins count in the skew figure. Any lead for input hold
       stays inside the 0.7 ns window.
     - skew script with SRAM clock pins included
   * - SR-1
     - With 2.3 ns + 2.3 ns of insertion and the top's registers in the
       same window, the registers of ``dump_*`` and ``code_ready`` are
       clocked at least 3.9 ns after the ``clk`` port, while the output
       budget leaves 8.5 - 4.3 - 0.25 = 3.95 ns. At 4.6 ns the edge alone
       is 0.65 ns late. Synthesis with an ideal clock passes, and
       clocking only these registers earlier breaks the skew limit.
     - high
     - The north output registers get at most 3.2 ns of insertion on
       early branches of their own and all other registers at most
       3.9 ns, split as the specification gives (section 7.2). Sign-off
       lists the north output registers as clocked apart for pin timing,
       and the integration notes state the clock reference of the port
       budgets. Open, because the skew across the hierarchy misses 0.7 ns
       on every layout so far (1.651 ns in record "Fourth pass",
       section 10, where the insertion is down to 3.926 ns).
     - flat insertion and skew script (``make clock-insertion``), sign-off
       port timing of the top
   * - SR-2
     - The ring has only valid and data. A host write to an NCO word stays
       pending for up to 256 cycles and a loop state write waits, so a
       host that sends freely loses writes. A node also cannot refuse a
       request while ``rst_n`` is low.
     - high
     - One outstanding request. Every request is answered as done,
       refused or unknown address, and a node refuses while its core is
       in reset.
     - ``+test=ring``, ``+test=resets``
   * - SR-3
     - One block advances the code by 2.23 chips, and a phase load with
       enable takes effect at whichever prefetch comes next. The phase is
       then wrong by 2.23 chips or more, and a BOC(1,1) loop cannot pull
       in from there.
     - high
     - Readable block counters, and a start that names the block at
       which the phases and the enable take effect. The response, sent at
       once, gives the block used, so every channel can start at one
       block.
     - ``+test=startstop``
   * - SR-4
     - In scan capture (``test_mode`` 1, ``scan_en`` 0) TAP data
       registers clocked directly by ``jtag_tck`` feed core registers
       clocked through the mux and about 4 ns of tree. The new value can
       beat the late capture edge, so good dies fail. Paths between
       ``clk`` and ``ring_clk`` race alike. None of the three modes times
       this.
     - high
     - A capture-mode timing run with every domain on ``jtag_tck`` and no
       asynchronous exceptions between them, with hold closed. Inside a
       partition the ``ring_clk`` tree starts at a clock mux that selects
       the ``clk`` pin in the test modes, so both trees take the test
       clock from one pin (specification, section 7.1). On the fourth
       pass's layout the partition's own shift and capture runs pass
       hold, and no flat hold path is worse than -0.056 ns (scan inputs
       into the partitions, record "Fourth pass", section 10). Closed on
       release 1.1: flat hold is +0.031 ns in every mode, capture
       included (``make flat-timing`` on the release 1.1 build, record
       "Release 1.1").
     - sign-off capture mode of both levels, flat timing in capture
       (``make flat-timing``)
   * - SR-5
     - ``rst_n`` falling 0.5 ns after an edge that accesses a code SRAM
       clears the address and control registers inside the macro's hold
       time, which can corrupt stored words. Simulation keeps them, and a
       host may reuse the old codes.
     - medium
     - A core reset leaves every SRAM undefined. The host reloads codes
       and NCO words before it starts a channel.
     - ``+test=resets`` (reload after each core reset), the corruption
       itself is not simulated
   * - SR-6
     - A correction issued after an epoch end stays pending. The host
       stops the channel, writes a new satellite's code phase and starts
       it. The next prefetch has both a phase load and the correction,
       and the new satellite starts half a chip off, on a side peak.
     - medium
     - A stop cancels the pending correction and discards an update
       still in flight. A host code-phase write replaces a pending
       correction.
     - ``+test=startstop``
   * - CR-1
     - The window's split (0.05 + 0.5 + 0.15 ns) leaves no room for OCV.
       With pins at 1.85 ns, partition registers at 3.25 to 3.80 ns and
       north output registers at 3.10 ns, 1.05 times the late minus 0.95
       times the early arrival of a register pair gives 0.74 to 0.77 ns.
     - high
     - Fixed in the text. The window is the spread of the derated late
       arrivals over every register and SRAM clock pin, as the
       project's flat clock check measures it. The early and late
       difference on a register pair's clock path is charged to that
       pair's setup and hold checks at sign-off, which carry the 5%
       derate, not to the window.
     - flat clock check (``make clock-insertion``), sign-off slack
   * - CR-2
     - The 3.2 ns and 3.9 ns limits count from the ``clk`` port edge,
       while sign-off counts port budgets from the mean arrival, so the
       limits protect nothing that sign-off checks.
     - medium
     - None in the plan. The limits serve an SoC that clocks the far
       side of the ports at the published latency, and the flat clock
       check holds them. Sign-off's port budgets from the mean are met
       as well, so both references are checked.
     - flat clock check, sign-off slack
   * - CR-3
     - In shift and capture the TAP registers take ``jtag_tck`` directly,
       while the core registers take it through the mux and the trees,
       about 1.9 ns later, so paths between the TAP and the core need
       hold cells and the ``jtag_*`` port registers lie far from the
       test clock's mean.
     - medium
     - Open. The third pass passed sign-off's port check of the
       ``jtag_*`` ports. The fourth pass, which gives the TAP's registers
       a tree of their own, fails it (1.85 ns against 1.2 ns, record
       "Fourth pass", section 9). Fixed in the flow: the TAP's tree is
       delayed to the core registers' test clock mean, and on that
       layout (run 37) a run of sign-off's slack and clock checks alone
       passes the port skew and test-mode hold. Closed on release 1.1:
       the whole runs 51 and 53 give SIGNOFF PASS at both levels, with
       the port skew and hold in shift and capture among their checks.
     - sign-off slack in shift and capture
   * - CR-4
     - At the top the partition's timing view ties ``ring_in_*`` and
       ``ring_out_*`` to its ``ring_clk`` pin, while in the test modes its
       ring registers run from its ``clk`` pin, so the top times the ring
       hops in shift and capture against the wrong clock arrival.
     - medium
     - Open at the top's own run, which reads one functional view. The
       flat timing check reads both netlists with their parasitics and
       times the ring hops against the real arrivals in every mode.
     - flat timing check (``make flat-timing``)
   * - CR-5
     - The mux delay (0.34 ns rising) stands in no segment, and the
       pin branches break the plan's 500 um buffer spacing, so the pins
       come at about 2.09 ns against a 1.8 ns budget.
     - medium
     - Fixed. The trunk row now runs to the mux output, and the H-tree
       has a buffer at the mux and one at the middle of each pair, with
       the branches unbuffered on the upper layers. A trial on the third
       pass's placement gave the mux output at 1.21 ns and the pins at
       1.65 ns (*Forth-CORR port timing budgets*, section 1).
     - trial in the budgets document, flat clock check
   * - CR-6
     - The SRAM clock lead has no figure, and the partition's share
       allows the SRAM clock 0.5 ns after its read-capture registers,
       which leaves the 512x64 read path at -0.1 ns.
     - low
     - None in the plan. The flow limits the lead to 0.05 ns at the
       tree and sign-off times the read path with the built tree.
     - sign-off slack
   * - SP-1
     - Code rates are allowed up to 0.9 chip per sample and the testbench
       uses high rates to shorten epochs. The word pair (62, 63) used
       below chip 0 ends at chip 4095, so a block faster than about 0.047
       chip per sample that starts below half a chip runs out of the
       window. The last block of an epoch at such a rate needs a word 64,
       which does not exist.
     - medium
     - With the earliest tap below chip 0 the taps are indexed at plus
       4092 chips, and a base word of 63 is followed by word 0 shifted by
       four chips. The chips are those of the pair (62, 63) wherever that
       pair covers the block, and true up to the rate limit.
     - ``+test=window``
   * - SP-2
     - A ring packet cut by a ring reset, or sent in the first cycles
       after one, leaves a node that counts 4-beat groups out of step,
       and every later packet is misread. A request retried after a
       time-out can reach a node whose core side still holds the lost
       one.
     - medium
     - A node restarts its beat count after every idle cycle, and after
       its reset drops every beat until it has seen an idle cycle, so a
       cut packet is dropped whole. A retry waits in the node until the
       lost request has completed.
     - ``+test=resets``, ``+test=ring``
   * - SP-3
     - An input with a minimum delay of 0 ns from the ``clk`` port edge is
       captured 3.2 ns or more later, so hold fails by about the
       insertion unless the SoC clocks its side with matching latency.
     - low
     - The integration notes give the clock reference of the budgets, and
       the timing budgets size any hold delay on the inputs.
     - sign-off hold at slow and fast on the top's inputs
   * - SP-4
     - A START was answered only when the channel started. With one
       request outstanding, the host could start one channel per block,
       so the 64 channels of the power virus could not start at one block
       and align their epochs, and a far start held the ring for many
       blocks.
     - high
     - A START is answered at once with the block used, from one pending
       start block and channel mask per partition. A start for another
       block waits until the pending starts have taken effect.
     - ``+test=workload``, ``+test=startstop``
   * - SP-5
     - The sideband prompt taps (upper and lower) are correlated, summed
       and dumped to the top, but the top forms no prompt envelope from
       them and no output depends on them, so their logic serves no
       function and no test can see a fault in it.
     - low
     - In sideband pull-in the carrier discriminator is formed from the
       two sideband prompt taps, whose summed Costas terms follow the
       carrier error alone. Full-BOC lock keeps the full-BOC prompt.
     - ``+test=pullin_carrier``
   * - SP-6
     - A partition ring request that reaches the register block in the
       cycle of the ``bist_start`` pulse or the cycle after is served,
       where the interface specification (section 10.6) answers it with
       status 1. A ``START`` in that window is accepted, and the channel
       can start on untested NCO words.
     - medium
     - Fixed in release 1.2. The register block keeps a copy of the
       pulse and refuses every request that it holds or receives in the
       pulse's cycle and the next, and keeps the start mask clear in
       both, so a request there is answered with status 1 and nothing
       is done. The accumulator port's write path, which the change had
       pushed to -0.962 ns at global placement in a trial, swings there
       with small netlist changes, and the partition routes from a
       global-route miss of up to 0.35 ns (record "Release 1.2").
     - ``+test=ring+mbist_request``
   * - SP-7
     - The specification (section 6.9) says that a stop cancels a
       pending host load, but the load holds the register block until
       it is applied, so the stop is served afterwards and finds none.
     - low
     - Fixed in the specification (section 6.9), which now states what
       the RTL does and the interface specification (section 10.2) gives:
       a stop is served after the load.
     - none (a specification sentence)
   * - CK-1
     - A gate after the target keeps its tree, and nothing moves a late
       gate earlier: a gate whose registers lie 0.35 ns after the target
       takes the window past the top's share.
     - high
     - Fixed after the first release build, whose first record gate
       came at 3.79 to 3.91 ns: a gate more than 0.10 ns late takes its
       clock from an earlier net of the tree and is delayed back to the
       target (specification, section 7.2). The free tree has no such
       feed, and on the release build its registers set the window's
       end (3.76 ns, record "Release 1.1"). Open for the free tree.
     - ``make clock-insertion``
   * - CK-2
     - A branch is judged by its mean, while the window is set by its
       earliest and latest registers: a gate on target with registers
       from 3.15 to 3.55 ns passes the rule.
     - medium
     - No change: the gates' own spreads were 0.02 to 0.20 ns on the
       routed release 1.0 top (``make clock-branches``), and the routed
       window check judges the extremes.
     - ``make clock-insertion``
   * - CK-3
     - The buffer and the stop rule were not named, so the gate means
       could spread wider than the top's share.
     - medium
     - Fixed in the specification (section 7.2): ``sg13g2_buf_4`` beside
       the gate, one a round, and a branch stops within half its last
       measured step of the target.
     - ``make clock-insertion``
   * - CK-4
     - A root delay after the lifting moves every gate, the late ones
       too, and the free root followed the gated mean away from the
       target.
     - medium
     - Fixed: with the branches lifted the gated root gets no delay, and
       the free root aims at the target (specification, section 7.2).
     - ``make clock-insertion``
   * - CK-5
     - Inside a partition the tree builder treats gates the same way and
       could spread a band's gated branches past the partition's 0.5 ns
       share.
     - low
     - No change: the routed partition's registers spread 0.49 to
       0.50 ns in every pass, within its share, and the partition's tree
       is left as it is while the top reaches the window alone.
     - ``make clock-insertion``
   * - CK-6
     - Branches padded at slow can arrive early at fast against trees
       made of wire, which opens hold gaps that no budget covers.
     - medium
     - No change in the plan: hold is repaired and signed off at both
       corners in every mode, and the hold buffers are counted by branch
       pair (``make hold-buffers``).
     - signoff ``slack``, ``make flat-timing``
   * - CK-7
     - The target had no stated source.
     - medium
     - Fixed in the specification (section 7.2): the partitions' pin
       arrival plus the registers' mean that the routed partition's slow
       view records.
     - ``make clock-insertion``
   * - CK-8
     - Port budgets counted from the mean arrival against budgets counted
       from the port edge read differently in the SoC.
     - low
     - No change in this plan: the budgets and the integration notes
       already state the reference, and the north output registers stay
       clocked apart.
     - signoff ``clocks``
   * - CK-9
     - The north output registers' range and their place in the window
       check were not stated.
     - medium
     - Fixed in the specification (section 7.2): they lie between the
       window's start and 3.2 ns and stay in the window check.
     - ``make clock-insertion``
   * - CK-10
     - In the test modes the top's ``ring_clk`` tree runs from its mux on
       ``jtag_tck`` far earlier than the core registers, so hold into the
       core registers needs padding.
     - low
     - No change: flat timing closes hold in shift and capture at both
       corners, and the ring tree's test-mode alignment is unchanged from
       release 1.0.
     - ``make flat-timing``
   * - CK-11
     - The clock and ``test_mode`` value in memory BIST were not stated
       in section 7.
     - low
     - No change: section 9.1 gives the modes, and memory BIST runs on
       ``clk`` with ``test_mode`` at 0 (mode ``mbist``).
     - signoff ``slack`` (mode ``mbist``)
   * - CK-12
     - Nothing bounds the skew between the partitions' ``ring_clk``
       pins.
     - low
     - No change: the top's run times every ring hop for setup and hold.
     - signoff ``slack``
   * - CK-13
     - The clock tree budget table gave 2.85 ns for the partition
       registers' earliest arrival, while its segments add to 2.95 ns.
     - low
     - Fixed in the specification (section 7.2).
     - none (a table figure)
   * - CK-14
     - The place of the delay buffers was not stated, and a cluster
       beside the mux would add to the drop there under the virus.
     - low
     - Fixed in the specification (section 7.2): each gate's buffers
       stand beside the gate, along the strip. The IR record has a row
       for the change.
     - ``make virus-checks``

2 Not reviewed
==============

The following points have not been reviewed:

* the ring node's four-phase handshake and its synchronizers,
* how the scan chains cross clock domains,
* glitches at the test clock muxes when ``test_mode`` changes,
* the depth of the epoch processor against the 100-cycle update (one
  estimate gave about 90 cycles, a thin margin),
* the pull-in carrier discriminator that fixed SP-5,
* routing tracks in the east column of a partition,
* IR drop against a real power figure,
* the rules that the specification added after both reviews (ring
  framing, the start at a named block, the rules for requests that meet).
