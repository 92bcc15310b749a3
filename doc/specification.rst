.. =====================================================================
.. specification.rst
.. Forth-CORR block specification
.. =====================================================================

=========================
Forth-CORR specification
=========================

1 Design
========

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a
multi-constellation GNSS receiver SoC. It tracks 64 Galileo E1 channels
in IHP SG13G2 at a core clock of 117.645 MHz (8.5 ns), which is 115 times
the chip rate of 1.023 MHz. The top level, ``forth_corr``, contains four
identical hardened partitions, ``corr_part`` (instances ``u_part0`` to
``u_part3``), its own logic and one SRAM. Each partition serves 16
channels with four SRAMs, so the block has 17 SRAMs.

The customer's estimate is about 82,000 cells for the block, about
17,000 in each partition and 14,000 in the top's own logic. The design
is larger. Synthesis of the current sources gives the standard-cell
counts below, before scan, the clock tree and repair, and the 17 SRAMs
come on top of them.

==========================  ===================  ===========  =========
Level                       Customer's estimate  Synthesized  Registers
==========================  ===================  ===========  =========
``corr_part`` (each)        17,000               18,707       3,115
``forth_corr`` (own logic)  14,000               29,248       10,117
Block                       82,000               104,076      22,577
==========================  ===================  ===========  =========

Section 10.1 gives the counts by unit and where the top's extra cells
are.

The port list, the register map and the protocols are given in the
*Forth-CORR interface specification*. The port budgets are derived in
the *Forth-CORR port timing budgets*.


2 Data flow and rates
=====================

2.1 Samples and blocks
----------------------

Samples arrive on the west edge, one 8-bit sample (4-bit I and Q) every
fourth cycle. The top collects 64 samples into one half of a ping-pong
buffer while the other half is broadcast to the partitions. A block of 64
samples lasts 256 cycles (2.176 us).

The broadcast sends one 32-bit beat (4 samples) per cycle. A channel slot
is 16 beats long, and the whole block is sent again in each of the 16
slots of a block period. All four partitions take the same beat in the
same cycle, so they run in lock-step. Beat 0 of slot 0 carries a
block-start strobe (``smp_start``) and the block number (``smp_block``),
and every partition loads its slot and beat counters from that strobe.
Lock-step therefore never depends on when the reset synchronizer of each
level releases.

2.2 Slot schedule
-----------------

Each partition works on three channels in every slot. The schedule of
slot ``c`` is given in the table below.

===============  ====================================================
Channel          Work in slot ``c``
===============  ====================================================
``c``            correlation of the block against channel ``c``
``c - 1``        flush of the block sums into the accumulator SRAMs
``c + 1``        prefetch of the NCO words and the code window read
===============  ====================================================

A frame is running for the 256 cycles after a strobe. The counters run
on between blocks with the frame idle, and the next strobe reloads them.
Channel 15 is flushed in slot 0 of the next frame, which runs even when
no new block follows. Prefetches take place only in running frames.
Channel 0 is prefetched in slot 15 of the previous frame, and the words
are held over an idle gap until the next block starts. Every flush and
prefetch happens once per correlated block. Flags decide this, not
counter positions, so a late strobe never repeats one. The cycle at
which each step reaches the partition pins is given in the interface
specification (section 3).

2.3 Rates
---------

The rates that follow from the clock are listed below.

=========================================  ===========================
Quantity                                   Value
=========================================  ===========================
Samples per chip                           28.75
Code advance per block (nominal)           2.226 chips
Epoch (4 ms, 4092 chips)                   117,645 samples
Blocks per epoch                           1838 blocks and 13 samples
Throughput (64 x 64 samples / 256 cycles)  16,000 per 1000 cycles
Epochs per block period, aligned           64 (4 every 16 cycles)
Dump port load, aligned                    8 beats per 16 cycles
=========================================  ===========================

2.4 Lane count
--------------

The sizing parameter ``LANES`` of ``corr_part`` is 4 in this design.
A partition serves ``4 x LANES`` channels and a channel-block takes
``64 / LANES`` cycles. Only 2 and 4 divide the 64-sample block. Three
lanes would give 12 channels of 22 cycles, 264 cycles in a 256-cycle
block. Two lanes would serve 32 channels, which misses the 64-channel
throughput, and would need a broadcast that holds each beat for two
cycles. The RTL implements 4 lanes only.


3 Partition (corr_part)
=======================

3.1 Units
---------

The partition units are listed in data-flow order.

=====================  =================================================
Unit                   Function
=====================  =================================================
Slot sequencer         slot and beat counters, frame valid, flush and
                       prefetch flags, epoch flag per channel
NCO unit               NCO words of the current channel, per-lane phases,
                       pending loads and corrections
Code window            one even and one odd 64-chip word per slot, held
                       as a 128-chip window
Replica generator      per lane, 5 full-BOC signs and 6 sideband phasors
Sample lane (x 4)      carrier wipe-off and 11 tap products
Adder trees            11 complex sums over the lanes
Block accumulators     11 complex sums over the 16 beats of a slot
Flush unit             read, add and write of 11 I and 11 Q words, dump
                       of the last block of an epoch to the top
Code load              code port to code SRAM writes
NCO update             epoch update words into the SRAM rate words
Ring node              register ring node, handshake into ``clk``
Memory BIST engine     March C- on the four partition SRAMs
=====================  =================================================

3.2 Correlator pipeline
-----------------------

The pipeline runs on every beat. Its stages are listed below.

=====  ==============================================================
Stage  Work
=====  ==============================================================
1      input registers (beat, strobe, block number) and NCO state
2      carrier LUT index and code chip select for every tap
3      carrier wipe-off
4      tap products
5      first adder stage (4 lanes to 2)
6      second adder stage (2 to 1)
7      block accumulators
=====  ==============================================================

Every SRAM output is captured by a register placed at the macro pins,
with no logic in between. The flush is pipelined as read, capture, add
and write, in 12 steps. Steps 0 to 10 handle the tap words and step 11
the phase write-back and the rate beat of the dump. The cycles of one
step are given below, counted from the cycle in which it is issued.

=====  ================================================================
Cycle  Work of one flush step
=====  ================================================================
0      step issued, port A address and enable registered
1      macro read
2      read word in the capture register, and the step's block sum
       selected from the holding register into the operand register
3      add of the capture and operand registers, port B write data and
       dump beat registered
4      macro write, dump beat at the partition pins
=====  ================================================================

The holding register is placed with the block accumulators in the
correlator band, two SRAM rows north of the accumulator SRAM ports
(section 10.2). The step's block sum crosses that distance in cycle 2,
while the macro reads, and the operand register is placed beside the
accumulator SRAMs with the capture registers. Both inputs of the adder
are therefore registers at the macro pins. The holding register loads
at a flush start and then holds for at least 16 cycles, which covers
every step of the flush, a prefetch wait included.

The same channel is never flushed in two adjacent slots, so the flush
needs no bypass. A flush step waits while the prefetch holds port A,
which happens only after a strobe that follows an idle frame. The first
dump beat leaves the partition a fixed delay after the first flush read
(the flush-to-dump delay, interface specification section 3), which is
part of the epoch update latency (section 4.3).

3.3 Channel enable
------------------

Every channel has an enable. It is cleared by a core reset, by a memory
BIST run and by the host's stop command. It is set by the host's start
command at the block that the command names (see the interface
specification). A disabled channel is not correlated, flushed or
written back, and it never dumps.

Enabling a channel sets its write-without-read mark, so its first flush
writes the block sums without reading the SRAM. The first epoch after
enable is dumped with ``dump_initial`` set, and the epoch processor then
starts from the initial loop state (section 6.13) instead of reading the
loop state SRAM. No SRAM word is therefore read before it is written,
and a channel moved to a new satellite starts clean.

An epoch update is applied only while the channel is enabled and
expects one. The flush that ends an epoch sets that expectation, and a
stop, a start or a memory BIST run before the update arrives clears it.
The partition then discards the update and still answers ``nco_done``,
so a stop followed by a quick restart never applies the old satellite's
update to the new one. What a stop does to a flush under way is given
in the interface specification (section 10).

3.4 Pending loads
-----------------

A half-chip correction from the bump-jump test and a host write to an
enabled channel's NCO word are not written into the SRAM directly. Each
is held as a pending load and applied by the NCO unit at the channel's
next prefetch, so a slot that holds the channel never overwrites it. The
rules are given in section 6.9.

The epoch update writes the new carrier and code rates straight into the
accumulator SRAMs, because no slot ever writes a rate word. Its
correction becomes the channel's pending correction. The update of an
epoch ended by block ``n`` reaches the partition before the channel's
prefetch for block ``n + 1``, so the new rates apply from block
``n + 1``. An assertion in the partition checks this.


4 Top (forth_corr)
==================

4.1 Units
---------

The top's own logic, whose size is given in section 1, consists of the
units below.

========================  =============================================
Unit                      Function
========================  =============================================
Sample buffer             ping-pong 2 x 64 x 8 bits as two shift
                          registers, block broadcast, block counter
Epoch front ends (x 4)    one per partition, magnitudes and sideband
                          envelopes formed as the dump words arrive
Epoch processor           discriminators, loop filters, bump-jump test,
                          NCO update, initiation interval 4 cycles
Dump output               FIFO of at least 16 beats, drop counter
Code router               FIFO of at least 4 beats, write scheduling
Ring node and registers   the shared ring node design, top registers
TAP                       IEEE 1149.1 controller
Memory BIST sequencer     starts the five engines, collects results
Test clock muxes          ``jtag_tck`` on both clock roots in test mode
========================  =============================================

4.2 Sample buffer
-----------------

Samples fill one half of the buffer. Each half is a shift register
behind its own clock gate, and a sample shifts the whole half by one
place, so no write decoder is needed. When that half holds 64 samples,
the block starts at once if the broadcast is idle, and filling continues
in the other half. The block goes out with the current count of the
block counter, which is then incremented. The counter is cleared by a
core reset, so the first block after the reset is number 0. If a half
fills while the previous broadcast still runs (samples faster than one
per four cycles), the new block is dropped, the sample overrun flag is
set and the half is refilled. A dropped block takes no number.

4.3 Epoch processing
--------------------

With epochs aligned, every partition ends one epoch per slot, so four
epochs arrive every 16 cycles. The front ends and the initiation interval
of 4 cycles absorb them without loss and without stalling a partition.
The bump-jump decision (magnitude compares, threshold, counter and mode)
is one pipeline stage.

The epoch update latency counts from the first accumulator read of a
channel's last flush of the epoch to ``nco_done``. It must be at most
100 cycles without contention. The plan's budget and the steps of the
RTL as built are shown below. Two of the steps are partition constants
given in the interface specification (section 3).

===========================================  ===========  =================
Step                                         Plan budget  RTL as built
===========================================  ===========  =================
First flush read to dump beat 0              15           flush-to-dump
                                                          delay
Dump beat 0 to the finished record           (above)      16
Finished record to ``nco_valid`` at the pin  60           10
``nco_valid`` to ``nco_done``                25           with port B free
Total without contention                     100          31
Queueing with all epochs aligned             12           --
===========================================  ===========  =================

The 16 cycles of the front end are the 12 dump beats, its port register
and three magnitude stages. The flush of block ``n`` starts 224 cycles
before the channel's prefetch for block ``n + 1``, so even the plan's
112 cycles with queueing leave 112 cycles to spare.

The ``LATENCY`` register gives the figure of the most recent update. The
top counts from dump beat 0 to ``nco_done``, both at the partition pins,
and adds the partition's flush-to-dump delay, so the count starts at
the first flush read as defined above. An assertion checks the 100-cycle
bound on every update that never waited behind another, which is the
case without contention.

Each front end holds one finished record while it builds the next. The
back end takes a record every 4 cycles at most, in turn among the
partitions. It takes a partition's record only while that partition has
fewer than two updates queued at the top or in the processor, because
the top queues at most two updates per partition. A record that finds
its front end's holding register still full is lost, counted in
``DROPS`` and ``STATUS[0]``, and fires an assertion. This cannot happen
while each partition ends at most one epoch per slot and no memory BIST
run is active. From the cycle of a run start the back end takes no
record, while beats already sent by a partition still finish records. A
record that finds the holding register full during the run is cut,
without a count, and the held record is processed after the run
(interface specification, section 10.6). A dump record that
does not fit whole into the dump FIFO is dropped and counted, but the
NCO update and the loop state write still take place.

A host access to the loop state waits until no record is held in any
front end or in the processor and no memory BIST run is active. This is
stricter than a wait per channel, and it means the access never meets
the processor on a port or on a channel.

4.4 Code router
---------------

The code router buffers at least 4 beats and drives ``code_ready`` from a
register that does not depend on ``code_addr``. It issues a write to the
addressed partition only in cycles when that partition does not read its
code macros. The partitions run in lock-step, and the top's beat counter
runs on between blocks as theirs do, so the top knows that beat at all
times. The rule at the partition pins is given in the interface
specification (section 3). Assertions in the router and in the partition
check that no code write meets a code read.


5 Memories
==========

5.1 Macros
----------

Every SRAM sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1
and ``BM`` to all ones, and has its BIST ports driven by a memory BIST
engine. The macros are listed below.

=================  ================================  =====  ==================
Memory             Macro                             Count  Size (um)
=================  ================================  =====  ==================
Accumulator I      RM_IHPSG13_2P_256x32_c2_bm_bist   4      702.83 x 136.97
Accumulator Q      RM_IHPSG13_2P_256x32_c2_bm_bist   4      702.83 x 136.97
Code even          RM_IHPSG13_1P_512x64_c2_bm_bist   4      784.48 x 191.34
Code odd           RM_IHPSG13_1P_512x64_c2_bm_bist   4      784.48 x 191.34
Loop state (top)   RM_IHPSG13_2P_256x32_c2_bm_bist   1      702.83 x 136.97
=================  ================================  =====  ==================

5.2 Accumulator word map
------------------------

Each channel owns 16 words at address ``{ch[3:0], word[3:0]}`` in both
accumulator SRAMs. The word map is given below. The tap order is VE, E,
P, L, VL, USB_E, USB_P, USB_L, LSB_E, LSB_P, LSB_L.

========  ===============  ===============
Word      Accumulator I    Accumulator Q
========  ===============  ===============
0 to 10   tap I sums       tap Q sums
11        carrier phase    code phase
12        carrier rate     code rate
13 to 15  spare            spare
========  ===============  ===============

5.3 Code and loop state word maps
---------------------------------

A channel's code image is 64 words of 64 chips. Word ``w`` holds chips
``64w`` to ``64w + 63``, and bit ``j`` of the word is chip ``64w + j``.
Chips 4092 to 4095 (bits 60 to 63 of word 63) repeat chips 0 to 3, and
the host writes them so. Even words are stored in the even code SRAM at
address ``{ch[3:0], w[5:1]}``, and odd words in the odd code SRAM at the
same address. Any two consecutive words therefore lie in different
macros, so a slot reads each macro once.

The loop state SRAM holds four words per channel at address
``ch * 4 + word``, where ``ch`` is 0 to 63 (partition times 16 plus the
channel). The words are listed in section 6.11.

5.4 Access schedule
-------------------

Port A of each accumulator SRAM reads and port B writes. In every slot,
port A makes 11 flush reads and 2 prefetch reads. Port B makes 11 flush
writes and the phase write-back. At least 3 read and 3 write cycles per
slot remain free, and they serve the epoch updates and the ring
accesses. The code SRAMs are read once each per slot at a fixed beat, and
code writes use the other 15 beats.

Each port serves one request per cycle. The requests are listed below
in order of priority, and a request that loses waits for a later cycle.
The host requests are the ring accesses to the NCO words (words 11 and
12).

====  =======================================================
Port  Requests, highest priority first
====  =======================================================
A     prefetch read, flush read, host read
B     flush write, epoch update write, host write
====  =======================================================

Port B never writes the address that port A reads in the same cycle,
because the macro has no conflict handling. A read in any later cycle
returns the written word. The requests keep the rule as follows.

* A flush write reaches the macro three cycles after the read of its
  word (section 3.2). The flush reads of the same cycle belong to later
  steps of the same channel. The prefetches during the flush of
  channel ``c - 1`` read channels ``c + 1`` and ``c + 2``, so the phase
  write-back (word 11) never meets the prefetch of its channel, which
  comes a block later.
* A host read is not served in a cycle in which the flush writes the
  same word, and waits for the next free cycle.
* An epoch update is not served in a cycle in which port A reads its
  rate word, whichever request reads it, and waits. The ordering at the
  ports is given in the interface specification (section 10).
* A host write waits while an epoch update is requested and while
  port A reads the same word.

An assertion in the two-port wrapper checks the rule at the macro pins,
and one in the port scheduler checks that a flush write never meets a
read of its word.

5.5 Timing of the macros
------------------------

At the slow corner the clock-to-output time is 5.32 ns for the 2P
256x32 and 6.48 ns for the 1P 512x64, of an 8.5 ns period. These paths
close only with capture registers at the pins and no logic on the SRAM
outputs. The 512x64 read path has about 0.4 ns of slack at the worst
table point without any clock lead.

The hold time on SRAM inputs at the slow corner is 1.03 ns to 1.2 ns on
``DIN`` and ``BM``, and up to 1.38 ns on ``ADDR`` at large slews (0.46 ns
at the fast corner). A lead of the SRAM clock and hold buffers cover it.
The SRAM clock pins count in the skew figure, so the lead stays inside
the 0.7 ns window of section 7.2. Note that the fast Liberty views of the
macros are characterized at -55 C, against -40 C for the standard
cells.

5.6 BIST access and contents
----------------------------

The macro datasheet forbids an access in the cycles around a change of
``BIST_EN``. The wrappers therefore keep a guard band around every change
of ``bist_en``, as listed below. ``bist_en`` changes only synchronously,
after the engine has idled the ports.

==============================  ==============================================
Signal                          Rule in the wrapper
==============================  ==============================================
Macro ``BIST_EN``               takes ``bist_en`` one cycle late
Any access                      only when ``bist_en`` has had the same value
                                for three samples
Functional ``MEN``              held low from the cycle ``bist_en`` rises
                                until two cycles after it falls
``BIST_MEN``                    held low while ``bist_en`` has not been high
                                for three samples
Read data                       valid two edges after the request edge,
                                because the capture register has no enable
Single-port ``REN``             the inverse of ``WE``, so a write never
                                reads through
==============================  ==============================================

Assertions in each wrapper check that no access falls inside the guard
band.

The SRAM contents are undefined after a memory BIST run and after a core
reset. An asynchronous reset that falls inside the macro's hold window
can corrupt the word being accessed, which simulation does not show. The
host must therefore reload a channel's code and NCO words before it
starts the channel again.


6 Arithmetic
============

Everything in this section is bit exact. The reference model and the RTL
implement it alike.

6.1 Number formats
------------------

The formats are listed below.

==============  ===================================================
Quantity        Format
==============  ===================================================
Sample          8 bits, I in [7:4], Q in [3:0], 4-bit two's
                complement each (-8 to 7)
Broadcast beat  32 bits, lane ``l`` takes bits [8l+7:8l], which is
                sample ``4b + l`` of the block in beat ``b``
Code phase      32-bit unsigned, 12.20 chips, [31:20] chip 0 to 4091
Code rate       32-bit unsigned, chips per sample in units of 2^-26
Carrier phase   32-bit unsigned, cycles as a 0.32 fraction
Carrier rate    32-bit two's complement, cycles per sample as 0.32
==============  ===================================================

Sixty-four samples advance the code phase by exactly ``rate`` units of
2^-20. The nominal code rate is 2,334,221 (1/28.75 chip per sample).
Valid code rates are below 0.9 chip per sample. The testbench uses high
rates to shorten epochs, and every rule below holds up to that limit.

6.2 Phases
----------

For a block with start phases ``p0`` (code) and ``f0`` (carrier), the
phases of sample ``k`` (0 to 63) are::

    q_k   = (p0 << 6) + k * rate               12.26 chips, exact
    phi_k = (f0 + k * frate)  mod 2^32

At the end of the block the code phase is ``p0 + rate`` (12.20, exact)
and the carrier phase is ``(f0 + 64 * frate) mod 2^32``. Code and tap
phases do not wrap inside a block. They lie between -0.5 chip and about
4150 chips, so a signed 14.26 value (40 bits) holds them.

6.3 Carrier wipe-off
--------------------

Each sample is rotated with an 8-entry LUT indexed by
``m = phi_k[31:29]``::

    cos_lut[m] = { 5,  2, -2, -5, -5, -2,  2,  5 }
    sin_lut[m] = { 2,  5,  5,  2, -2, -5, -5, -2 }

    WI = I * cos_lut[m] + Q * sin_lut[m]
    WQ = Q * cos_lut[m] - I * sin_lut[m]

``WI`` and ``WQ`` are at most 56 in magnitude and are held as 8-bit
signed values.

6.4 Full-BOC taps
-----------------

The five full-BOC taps (0 to 4) sit at these code phases, in 12.26
units::

    VE = q - 2^25    E = q - 2^24    P = q    L = q + 2^24    VL = q + 2^25

For a tap phase ``t`` the half chip is ``h = t[25]``, the fraction's top
bit. The code bit ``b`` is read from the window (section 6.8). The chip
value is ``c = b ? -1 : +1`` and the BOC sign is ``s = h ? -c : c``. The
tap product is ``(s * WI, s * WQ)``.

6.5 Sideband taps
-----------------

The six sideband taps (5 to 10) are USB_E, USB_P, USB_L, LSB_E, LSB_P
and LSB_L. E sits at ``q - 2^25``, P at ``q`` and L at ``q + 2^25``. The
chip value ``c`` is found as for the full-BOC taps. The subcarrier
quadrant ``u = t[25:24]`` selects the phasor ``(x, y)``, which is
``(1, -1)``, ``(1, 1)``, ``(-1, 1)`` or ``(-1, -1)`` for ``u`` = 0 to 3
(-45 + 90u degrees). For the sine-phased subcarrier of section 6.4 both
sideband prompts then lie at the carrier phase error, as the full-BOC
prompt does. The products are::

    upper sideband:  c * (WI*x + WQ*y,  WQ*x - WI*y)
    lower sideband:  c * (WI*x - WQ*y,  WQ*x + WI*y)

6.6 Block and epoch sums
------------------------

A block sum is the sum of the 64 products of one tap, I and Q
separately. Its largest magnitude is 7168, below 2^13, so the RTL keeps
it as a 14-bit signed value with the same result as wider arithmetic.
The accumulator words are 32-bit two's complement and wrap. The epoch
sum of a tap is the wrapping sum of its sign-extended block sums.

6.7 Epoch rule
--------------

A block belongs to the epoch of its first sample. The block is the last
of its epoch when ``p0 + rate >= 4092 * 2^20``, computed with 33 bits.
Its write-back code phase is then ``p0 + rate - 4092 * 2^20``, and
otherwise ``p0 + rate``. The rule also covers an epoch boundary that
falls exactly on the next block's first sample (``p0 + rate`` equal to
``4092 * 2^20``). The carrier write-back is the end phase of
section 6.2.

The flush of the last block sends the epoch's 11 complex sums (the
accumulated words plus this block) to the top instead of writing them
back, together with the two rates in use. It sets the channel's
write-without-read mark for the next flush. The phase words are written
back as usual.

6.8 Window rule
---------------

The window of a block is chosen from its earliest tap phase, which is
``e = p0 - 2^19`` (half a chip before ``p0``, in 12.20). If ``e`` is
below 0, every tap of the block is indexed at ``t' = t + 4092`` chips
and ``e' = e + 4092`` chips. Otherwise ``t' = t`` and ``e' = e``.

The base word is ``w = floor(e' / 64 chips)`` (0 to 63), and a tap reads
window chip ``floor(t') - 64w``. The window is formed as follows.

* For ``w`` below 63, window chips 0 to 127 are words ``w`` and
  ``w + 1``, so window chip ``i`` is code chip ``64w + i``.
* For ``w`` = 63, window chips 0 to 59 are bits 0 to 59 of word 63
  (chips 4032 to 4091) and window chips 60 to 123 are word 0. Chip
  ``4092 + j`` is therefore read as chip ``j``, and the window runs on
  modulo 4092 chips. Window chips 124 to 127 are never used.

The code SRAM reads of a slot are therefore words ``w`` and ``w + 1``,
or words 63 (odd macro) and 0 (even macro) for ``w`` = 63. A tap half a
chip before chip 0 reads chip 4091 in order, which a word pair of (0, 1)
cannot give. Below 0.9 chip per sample every window index stays below
124, and every tap reads its true code chip.

6.9 Pending loads and corrections
---------------------------------

A channel can hold one pending correction, and a partition one pending
host load. The NCO unit applies them at the channel's prefetch, in the
order below.

1. A pending host load replaces the prefetched word. A host code-phase
   load also cancels the pending correction, whichever of the two came
   first.
2. A pending correction of -1 subtracts ``2^19`` (half a chip) from the
   prefetched code phase, and +1 adds it. A backward correction that
   would take the phase below chip 0 stays pending, to avoid a one-block
   epoch. A forward correction waits in the same way when the phase plus
   half a chip would reach 4092 chips. Either wait repeats at every
   prefetch until the correction fits.

The epoch update writes its rates into the SRAM before the prefetch of
the next block (section 3.4). A host rate load applied at that prefetch
is written to its SRAM word after the prefetch, so it overwrites the
update's rate, and the ring response follows that write. A host phase
load is stored by the block's write-back like any phase.

Every epoch update replaces the channel's pending correction with its
own, also when its own is none. A stop cancels the pending
correction, and a memory BIST run cancels the pending correction and the
pending host load. A stop never meets a pending host load, because the
load holds the partition's register block until it is applied. A start
cancels the pending correction. Prefetches take place only while blocks flow,
so a pending load waits while none do.
The block number that a load applies to is reported in the ring
response of the write (see the interface specification).

6.10 Epoch front end
--------------------

For each dump beat the front end forms the magnitude::

    mag(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)

as a 32-bit unsigned saturating value, with ``|-2^31| = 2^31``. From the
11 taps it forms ``magVE``, ``magE``, ``magP``, ``magL``, ``magVL`` and the
sideband envelopes ``envE = mag(USB_E) + mag(LSB_E)`` and
``envL = mag(USB_L) + mag(LSB_L)``, each saturating at 32 bits. No
prompt envelope is formed. For the carrier discriminator the front end
also keeps the prompt sums of the full-BOC tap (``I_P``, ``Q_P``) and of
both sidebands (``I_USB_P``, ``Q_USB_P``, ``I_LSB_P``, ``Q_LSB_P``), and
it keeps the two dumped rates.

6.11 Epoch processor
--------------------

The loop state of a channel is held in four words. They are listed
below.

======  ==============================================================
Word    Contents
======  ==============================================================
w0      carrier integrator, in carrier rate units
w1      code integrator, in code rate units
w2      ``{epoch_count[31:24], lock_cnt[23:16], vl_cnt[15:8],
        ve_cnt[7:0]}``
w3      ``{31'b0, mode}``, mode 1 is full-BOC lock
======  ==============================================================

The normalization of a signed value ``x`` by an unsigned sum ``s`` is
``norm(x, s) = x >>> max(0, bitlength(s) - 16)``. ``sat17`` saturates to
17-bit signed. The sums and differences below are formed at the widths
given and never saturate, and absolute values are exact as in
section 6.10.

In sideband pull-in (mode 0) the carrier discriminator is formed from
the two sideband prompt taps. The prompt phase error of each sideband is
the carrier error plus or minus the subcarrier error, so the sum of the
two sidebands' Costas terms follows the carrier alone and does not
suffer the ambiguity of the full-BOC prompt during pull-in. In full-BOC
lock (mode 1) the full-BOC prompt is used. The discriminators are::

    (dE, dL)  = mode ? (magE, magL) : (envE, envL)
    d         = dL - dE                                         34-bit signed
    e         = dE + dL                                         33 bits
    code_disc = sat17(norm(d, e))

    xU        = (I_USB_P < 0) ? -Q_USB_P : Q_USB_P              33-bit signed
    xL        = (I_LSB_P < 0) ? -Q_LSB_P : Q_LSB_P              33-bit signed
    sU        = |I_USB_P| + |Q_USB_P| + |I_LSB_P| + |Q_LSB_P|   34 bits
    xF        = (I_P < 0) ? -Q_P : Q_P                          33-bit signed
    sF        = |I_P| + |Q_P|                                   33 bits
    x         = mode ? xF : xU + xL                             34-bit signed
    s         = mode ? sF : sU
    carr_disc = sat17(norm(x, s))

``mode`` is the mode read from ``w3`` before the update, which is 0 in a
first epoch (section 6.13).

The loop filters use wrapping 32-bit arithmetic, with
``term(d, sh) = ((d sign-extended to 48 bits) << 16) >>> sh`` taken to
its low 32 bits::

    w0'          = w0  + term(carr_disc, Ki_c)
    carrier_rate = w0' + term(carr_disc, Kp_c)
    w1'          = w1  + term(code_disc, Ki_d)
    code_rate    = w1' + term(code_disc, Kp_d)

The shifts come from the ``GAINS`` register. The update sends the two
rates and the correction to the partition, writes the loop state back
and queues one dump record.

6.12 Bump-jump decision and mode
--------------------------------

The decision takes one cycle. ``thr``, ``lock_count`` and ``lock_thr``
come from the ``BUMPJUMP`` register, and ``sat8`` saturates at 255::

    if mode == 1 and thr != 0:
        ve' = (magVE > magP) ? sat8(ve + 1) : max(ve - 1, 0)
        vl' = (magVL > magP) ? sat8(vl + 1) : max(vl - 1, 0)
        if ve' >= thr:    correction = -1, ve' = 0, vl' = 0
        elif vl' >= thr:  correction = +1, ve' = 0, vl' = 0
        else:             correction = 0
    else:
        ve' = 0, vl' = 0, correction = 0

    if mode == 0:
        lock' = (|code_disc| < lock_thr) ? sat8(lock + 1) : 0
        if lock_count != 0 and lock' >= lock_count:  mode' = 1, lock' = 0
    else:
        lock' = 0

    epoch_count' = epoch_count + 1  (mod 256)

A correction of -1 moves the replica half a chip back and +1 half a
chip forward (section 6.9).

6.13 Initial state
------------------

When a dump carries ``dump_initial``, the loop state is not read. The
processor starts from ``w0`` = the dumped carrier rate, ``w1`` = the
dumped code rate, ``w2 = 0`` and ``w3 = 0`` (sideband pull-in).


7 Clocks
========

7.1 Clock domains
-----------------

The block has three clocks, each asynchronous to the others. Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns. The clocks are
listed below.

==============  ========  ===================================================
Clock (port)    Period    Domain
==============  ========  ===================================================
``clk``         8.5 ns    correlator, epoch processor, memory BIST
``ring_clk``    20 ns     ring nodes
``jtag_tck``    40 ns     TAP, and every scanned register in shift mode
==============  ========  ===================================================

Test clock muxes at the top's ``clk`` and ``ring_clk`` roots select
``jtag_tck`` when ``test_mode`` is 1, so a partition's ``clk`` pin carries
the test clock in the test modes. Inside a partition the ``ring_clk`` tree
starts at a clock mux of its own, which selects the partition's ``clk``
pin when ``test_mode`` is 1. In shift and capture both trees of a
partition therefore start at its ``clk`` pin, and the partition's own
timing run closes hold between them. Its ``ring_clk`` pin is unused in
the test modes. Every crossing between domains goes through a two-flop
synchronizer or the ring node's four-phase handshake.

7.2 Clock tree budget
---------------------

The core clock enters at the south-west corner. A trunk of fixed buffers
runs north in the west margin and east along the south edge of the top
strip to the core clock mux at the middle of the strip. From the mux an
H-tree of fixed buffers reaches the four partition ``clk`` pins (the
middle of each north edge). A buffer beside the mux drives one branch to
the middle of each pair of partitions, where a second buffer drives the
two pins, so all four paths have equal length and equal buffers. The
top's own registers are clocked by separate trees from the same mux: one
for the registers behind clock gates and one for those without. The
tree builder builds the tree behind each clock gate on its own and
balances the gates' clock pins, not the registers behind them, so a gate
with a few registers clocks them earlier than one with hundreds spread
along the strip (release 1.0: 2.53 ns for 5 registers, up to 3.70 ns for
414, from gate outputs within 2.29 to 2.52 ns). Each gated branch is
therefore built to one target arrival. The target is the arrival at the
partitions' ``clk`` pins plus the mean arrival of a partition's registers
behind its pin, which the routed partition's slow timing view records.
After the tree is built, a gate whose registers' mean arrival lies more
than half a buffer's delay before the target gets ``sg13g2_buf_4``
buffers, placed beside the gate, between its output and its tree. Each
round adds one buffer to every branch still early and measures the step
that it gave, and a branch stops once its mean lies within half its
last step of the target. A gate more than 0.10 ns after the target takes
its clock from an earlier net of the tree, through a root buffer of its
own beside that net's driver, and delay buffers in front of that root
bring its mean back to the target.
The branches are judged at the slow corner on the placement's estimated
wires, and the window is judged again on the routed layout. The gated
root gets no delay of its own, since that would only move the late
gates further out. The root of the registers without a gate is delayed
to the target if its mean lies before it, and if its mean lies more than
0.10 ns after it, it takes an earlier feed with delay buffers in front
like a late gate. On the routed top, a register clock pin with more than
150 ps of slew at the slow corner gets a buffer of its own, fed from the
net in front of its leaf driver. The
core reset ``rst_n`` follows the trunk and the H-tree on fixed buffers of
its own, and each clock mux's test input has a fixed buffer beside the
mux. The TAP's registers have a tree of their own from the test clock
port, delayed to the mean arrival of the core registers' test clock.

In a partition the clock runs from the pin down a spine of fixed buffers
in the east column to a tap at the middle of each logic band (section
10.2), because Metal1 to Metal4 are closed over the SRAMs. Each band has
its own tree, and the bands nearer the pin are delayed in front of their
taps to the latest band's mean. The partition adds no other delay.

Every register and SRAM clock pin of both levels lies in one window of
at most 0.7 ns that ends no later than 3.9 ns after the port edge at the
slow corner. The window is the spread of the late arrivals, with the 5%
derate, over all these pins. The difference between the early and the
late arrival on one register pair's clock path is charged to that pair's
setup and hold checks, not to the window.

The north-edge outputs set the earlier limit. The output budget of
4.3 ns leaves ``8.5 - 4.3 - 0.25 = 3.95 ns`` from the ``clk`` port edge
to the output pin. The registers that drive ``dump_*`` and
``code_ready`` are therefore clocked at most 3.2 ns after the port edge,
which leaves about 0.75 ns for clock-to-output, the output buffer and
the wire. The split is given below.

=====================================================  ===============
Segment                                                Insertion
=====================================================  ===============
``clk`` port to the core clock mux output (trunk)      1.1 to 1.3 ns
Mux output to the partition ``clk`` pins (H-tree)      0.4 to 0.5 ns
Partition ``clk`` pin to its registers and SRAMs       1.45 to 1.95 ns
Partition registers from the ``clk`` port              2.95 to 3.75 ns
Top registers from the ``clk`` port                    the same window
North output registers from the ``clk`` port           at most 3.2 ns
=====================================================  ===============

The 0.7 ns window is split into 0.05 ns between the four partition pins,
0.5 ns inside a partition and 0.15 ns for the top's own tree around the
partitions' mean. The partition's share includes its SRAM clock pins,
whose lead for input hold stays inside it. The window's end depends on
where the partitions' trees fall in their share, so it is not expected
to end by 3.2 ns. The north output registers are therefore clocked from
early branches of their own, fed by root buffers from the first net of
the top's free tree that leaves room for them, with delay buffers in
front of those roots that bring their latest register to a floor. They
must lie between the window's start and 3.2 ns. They stay in the window check. The sign-off
configuration lists them as registers clocked apart for pin timing. The
port budgets count from the mean clock arrival
at the block's registers, so the SoC balances its own clock to the
block's insertion (see the integration notes).

The ``ring_clk`` tree is small and has no insertion cap. Its port
budgets are met from the ring nodes' own registers.


8 Resets
========

Each clock domain has its own reset (``rst_n``, ``ring_rst_n``,
``jtag_trst_n``). A reset is asserted asynchronously and released
through a synchronizer in each level. The partitions receive the raw
``rst_n`` and ``ring_rst_n`` and synchronize them themselves. In test
mode the synchronized resets are held inactive. No port accepts a
transfer while the logic behind it is in reset. The effect of each reset
alone is given below. What the ports show is listed in the interface
specification.

=================  ===================================================
Reset              Effect
=================  ===================================================
``rst_n``          Every channel disabled, a pending start and the
                   pending loads cancelled, FIFOs emptied, registers
                   at reset values, block counter cleared. SRAM
                   contents are undefined and must be reloaded. A BIST
                   run is aborted. Ring requests for any node are
                   refused.
``ring_rst_n``     Ring nodes drop every packet in transit. A request
                   in flight is lost and the host times out and
                   retries. The core goes on tracking.
``jtag_trst_n``    The TAP goes to Test-Logic-Reset, and its reset is
                   released through a two-stage synchronizer. A BIST
                   run is not stopped and its result stays readable.
=================  ===================================================

Each reset reaches only the registers that need a known value: control
state, valids and tags, counters, flags, state machines, every register
that drives an output port, and every register that can be read before
it is first written (``BLOCK``, for example). Data registers that are
always written before they are read, and read only under a valid, have
no reset. They are listed below for the partition, with the event that
writes them and the signal that qualifies every read.

======================  =================================  ===================  ======================
Unit                    Registers without reset            Written              Read under
======================  =================================  ===================  ======================
Slot sequencer          beat input, beat, block number     every cycle          frame valid, strobe
                        input
NCO unit                prefetched phases and rates,       prefetch             stage valid, code
                        window choice, code addresses,                          read, flush start
                        derived rates and end phases
NCO unit                block words, flush copies          block load, last     stage valid, flush
                                                           beat                 start
NCO unit                lane code and carrier phases       block load           stage valid
Code load               write address, macro select,       code beat            write valid
                        write data
Code window             window                             block load           stage valid
Replica generators      chips and quarter                  every cycle          stage valid
Sample lanes            wiped sample                       every cycle          stage valid
Adder trees             lane sums                          every cycle          stage valid
Block accumulators      accumulators                       first beat of a      stage valid
                                                           slot
Block accumulators      holding register                   flush start          flush accept
Flush unit              operand register                   every cycle          step tags
Accumulator port        addresses, write data              with the request     port enables
SRAM wrappers           capture register                   every cycle          read tags
NCO update              queue entries                      update pulse         entry valid
======================  =================================  ===================  ======================

The flags that travel with these words are reset: the prefetched
channel and its active flag, the epoch-end flags, the stage and step
tags and the enables of both SRAM ports. The partition register block
keeps the reset on its request words and read data, which the branches
of its request state machine write. The holding register is loaded in
the cycle of a flush accept and read only by the steps of that flush,
and an accumulator is read only after the first beat of its slot has
written it. After a core reset the words above are unknown in a
four-state simulation, and no control output depends on them until a
valid has selected them.


9 Modes and test
================

9.1 Modes
---------

The block has three signed-off modes. They are listed below.

=========  ===============  ===========  ==================================
Mode       ``test_mode``    ``scan_en``  Clocks
=========  ===============  ===========  ==================================
``func``   0                0            ``clk``, ``ring_clk``,
                                         ``jtag_tck``
``shift``  1                1            ``jtag_tck`` on every root of the
                                         top, and in each partition on the
                                         ``clk`` pin for both trees
``mbist``  0                0            BIST at 8.5 ns on ``clk``,
                                         TAP on ``jtag_tck``
=========  ===============  ===========  ==================================

In ``shift`` every clock gate is open, because ``scan_en`` drives its
test enable, and the asynchronous resets are held inactive. Scan capture
(``test_mode`` 1, ``scan_en`` 0) runs every domain on ``jtag_tck``. In
both test modes a partition's ring registers take the test clock from
its ``clk`` pin through its ring clock mux, and its ``ring_clk`` pin is
unused. The TAP data registers are clocked by ``jtag_tck`` directly
while the core registers get it through the mux and the tree. Capture is
therefore timed as a fourth mode, ``capture``, with no asynchronous
exception between the domains, and hold must be closed in it.

9.2 Scan chains
---------------

Every register is scanned except the TAP controller and the instruction
register, which control the test. Each partition has 4 chains and the
top 4, 20 in all (port map in the interface specification). The chains
are stitched by location after placement, with lock-up elements where a
chain crosses a tree or a domain. In the RTL the scan outputs are tied
low. The top's own logic holds three times the registers of a partition
on the same number of chains, so a top chain is about three times as
long as a partition chain. The chain lengths of the routed layouts are
given in the integration notes (section 7.1).

9.3 Memory BIST
---------------

Five engines test the 17 SRAMs. Engine 0, inside the top's sequencer,
tests the loop state SRAM, and engines 1 to 4 test the four SRAMs of
``u_part0`` to ``u_part3``. Each runs March C- through the BIST ports,
with an all-0 background and then an all-1 background. It writes a
two-port macro on port B and reads it on port A. The sequencer starts
the five engines with one pulse on a TAP command and collects done and
fail. Each partition registers the pulse at its ``bist_start`` pin,
because the pin and the BIST engine are about 1.1 mm apart (record
"First full pass", section 1). The partition's engine, its channel
disable and its refusal of ring requests therefore take the pulse one
cycle after it reaches the pin, and the partition engines start one
cycle after the top's engine.
A run disables every channel and leaves the contents undefined, and a
core reset aborts it. What a run does at the ports is given in the
interface specification (section 10).

The march elements are listed below for a background ``D``. An up
element takes the addresses from 0 to the last and a down element from
the last to 0.

=======  =====  ==========================
Element  Order  Operations at each address
=======  =====  ==========================
0        up     write ``D``
1        up     read ``D``, write ``~D``
2        up     read ``~D``, write ``D``
3        down   read ``D``, write ``~D``
4        down   read ``~D``, write ``D``
5        down   read ``D``
=======  =====  ==========================

An engine drives all its memories from one 9-bit address counter, and
the two-port macros take part only below address 256. Its steps are
listed below, in ``clk`` cycles from the start at the engine.

===================================================  ============
Step                                                 Cycles
===================================================  ============
Start to ``bist_en`` high (functional accesses end)  16
``bist_en`` high to the first march operation        5
Compare after the port registers                     2
Last operation to ``bist_en`` low                    6
``bist_en`` low to done                              3
Whole run, partition engine (four SRAMs)             about 10,270
Whole run, top engine (loop state SRAM)              about 5,150
===================================================  ============

The sequencer ignores done for 8 cycles after its start, because the
engines clear done only on the start and the partitions add port
registers. Its busy flag falls 4 cycles after every done and fail bit
has settled, so a status read that sees busy low also sees the final
result.


10 Floorplan
============

10.1 Sizes
----------

Both levels are counted by unit on their synthesized netlists, before
scan, the clock tree and repair. The figures below were made by ``make
cell-counts`` on the sources of commit ``ee14633``, with the top
synthesized against the views of the placed partition. Synthesis keeps
the RTL path only in the names of registers, clock gates and SRAMs.
Every other cell is counted in the one unit whose named cells read it,
or else in the one unit whose named cells drive it, and a cell shared
by several units is counted as glue. Area is standard-cell area from the
slow Liberty, and the SRAMs are counted in the last column only.

The partition's units are listed below. Each row holds every copy of
its unit.

===========================  ======  =========  ===========  ======  ======  ==========  ======
Unit                         Copies  Registers  Clock gates   Logic   Cells  Area (um2)  Macros
===========================  ======  =========  ===========  ======  ======  ==========  ======
``u_nco_unit``                    1        817            5   3,851   4,673      76,646
``u_adder_tree``                  1        220            0   3,815   4,035      47,757
``u_block_accumulator``           1        630            2   1,494   2,126      46,509
``g_lane[*].u_replica``           4         20            0   1,587   1,607      15,562
``u_registers``                   1        122            0     695     817      12,358
``u_ring_node``                   1        226            0     556     782      15,831
``g_lane[*].u_sample_lane``       4         56            0     647     703       9,633
``u_flush_unit``                  1        129            1     537     667      11,394
``u_acc_port``                    1         92            0     448     540       8,606
``u_code_window``                 1        128            1     336     465       9,240
``u_channel_state``               1         98            0     332     430       7,602
``u_mbist``                       1         46            0     369     415       5,773
``u_slot_sequencer``              1        106            0     221     327       6,990
``u_nco_update``                  1        145            2      34     181       7,444
``u_code_even``                   1         66            0      47     113       3,580       1
``u_code_odd``                    1         66            0      13      79       3,391       1
``u_code_load``                   1         75            1       0      76       3,705
``u_acc_q``                       1         34            0       6      40       1,720       1
``u_acc_i``                       1         34            0       5      39       1,725       1
``u_core_reset``                  1          3            0       6       9         201
``u_ring_reset``                  1          2            0       0       2          98
``u_ring_clock_mux``              1          0            0       1       1          20
glue                                         0            0     580     580       5,993
Total                                    3,115           12  15,580  18,707     301,780       4
===========================  ======  =========  ===========  ======  ======  ==========  ======

The top's own units are listed below, without the four partitions.

===============================  ======  =========  ===========  ======  ======  ==========  ======
Unit                             Copies  Registers  Clock gates   Logic   Cells  Area (um2)  Macros
===============================  ======  =========  ===========  ======  ======  ==========  ======
``g_epoch_port[*].u_front_end``       4      4,440           68   6,816  11,324     284,665
``u_epoch_processor``                 1      1,766            9   5,918   7,693     141,244       1
``u_sample_buffer``                   1      1,120            2   1,131   2,253      66,284
``u_dump_output``                     1      1,101            8   1,090   2,199      64,902
``g_epoch_port[*].u_nco_port``        4        772            8   1,418   2,198      50,594
``u_code_router``                     1        390            1   1,035   1,426      27,988
``u_ring_node``                       1        226            0     552     778      15,711
``u_registers``                       1        163            0     610     773      13,350
``u_mbist``                           1         65            0     206     271       5,049
``u_tap``                             1         68            0     193     261       4,936
``u_core_reset_sync``                 1          2            0       1       3         107
``u_ring_reset_sync``                 1          2            0       0       2          98
``u_jtag_reset_sync``                 1          2            0       0       2          98
``u_core_clock_mux``                  1          0            0       1       1          20
``u_ring_clock_mux``                  1          0            0       1       1          20
glue                                             0            0      63      63         544
Total                                       10,117           96  19,035  29,248     675,609       1
===============================  ======  =========  ===========  ======  ======  ==========  ======

The top's own logic is twice the estimate, and a third of it is
registers. Most of these registers hold words that the function needs
at the same time. The sample buffer holds two halves of 64 samples of 8
bits (1,024 registers), the dump FIFO holds 16 beats of 64 bits (1,024)
and each NCO update port queues two updates.

The four epoch front ends take 11,324 cells, 39% of the top's own logic.
Each registers its partition's dump port, because the dump returns cross
the die, forms the magnitudes in a 32-bit pipeline of three stages, and
builds one record while it holds the previous one. Four partitions can
therefore end an epoch in the same slot without a stall (section 4.3).
The two 34-bit sideband prompt sums of every front end and their shift
(section 6.11) take 3,081 cells of the front ends and 210 of the epoch
processor. These are the differences from the sources before the fix
for review finding SP-5 (commit ``c5dafe1``, section 14), which gave
8,243 cells for the front ends, 7,483 for the epoch processor and
25,973 for the top's own logic with the same script, constraints and
partition views, counted in the same way. The epoch processor holds the
two discriminators and the two loop filters, whose shifts are set at run
time (section 6.11), and the bump-jump test (section 6.12), at an
initiation interval of 4 cycles.

The partition's standard-cell area of 0.302 mm2 after synthesis is close
to the 0.307 mm2 that the plan derived below, although it has about
1,700 cells more than the estimate.

The outlines are derived from the customer's estimates as shown below,
beside the figures of record "Trial placement". The outlines fixed at
RTL freeze from measured area are given in section 14.

=========================  ==================  =========  ======================
Item                       Plan                Basis      Trial placement
=========================  ==================  =========  ======================
Partition cells            17,000              customer   18,379
Partition scan registers   2,700 at 63.5 um2   estimate   3,073
Other partition cells      14,300 at 9.5 um2   estimate   15,306
Partition cell area        0.307 mm2           derived    0.366 mm2 (placed)
Partition macro area       0.493 mm2           kit LEF    0.493 mm2
Partition outline          960 um x 1250 um    derived    987.84 um x 1285.20 um
Partition free area        0.707 mm2           derived    not recorded
Top cells                  14,000              customer   25,912
Block cells                82,000              customer   about 99,400
Top outline                4.0 mm x 1.82 mm    derived    4121.76 um x 1871.10 um
=========================  ==================  =========  ======================

Utilization is standard-cell area over core area less macro area, and
the target is 52% per partition after routing. The cell area of 0.307
mm2 is 43% of the free area before the clock tree and repair. About 15%
growth from the tree, timing repair and hold buffers brings it to about
50%, and the outline is then trimmed to reach 52%. The flow's own
utilization figure counts the macros too (about 74% for the same
layout), so the project's script measures this definition.

The outline is 1250 / 960 = 1.30 for a partition. Four partitions with
three 25 um channels are 3915 um wide, which leaves 85 um for the west
and east margins in 4.0 mm. The partitions and a 0.5 mm strip take 1.75
mm of the 1.82 mm height. The top outline is 2.20:1. The strip height
follows from that ratio and not from the top's own area, so the strip
is sparse, under 20% utilization with the estimated top logic and 33.0%
with the measured one (record "Trial placement"). The room is left to
the broadcast and dump buses and the clock tree.

10.2 Partition
--------------

SRAM pins are on the bottom edge, and Metal1 to Metal4 are blocked over
the macros. The macros are therefore placed in pairs that face one logic
band. They are flush with the west edge, and the east column beside them
(about 175 um) carries the north-south buses. The stack from north to
south is given below.

=========================  ===========  ===========  =====================
Row                        Orientation  Height (um)  Contents
=========================  ===========  ===========  =====================
Port band                  none         about 80     input registers, ring
                                                     node, code load, NCO
                                                     update, BIST engine
Code SRAM even             R0           191.34       pins face south
Correlator band            none         about 320    code window, replica
                                                     generator, lanes,
                                                     adder trees,
                                                     accumulators
Code SRAM odd              MX           191.34       pins face north
Accumulator SRAM I         R0           136.97       pins face south
Flush band                 none         about 190    flush unit, NCO unit,
                                                     slot sequencer
Accumulator SRAM Q         MX           136.97       pins face north
=========================  ===========  ===========  =====================

The macros take 656.6 um of the 1250 um height, and the three bands share
the remaining 593 um (heights estimated). The partition's ports to the
top are on its north edge, with ``clk`` in the middle. The scan ports
are on the south edge. ``ring_in`` is on the west edge and ``ring_out``
on the east edge.

10.3 Top
--------

The four partitions are placed in a row along the south, 24.96 um apart,
with ``u_part0`` at the west. Each is placed on the routing track grid
(0.48 um across, 0.42 um up), so that its pins lie on the top's tracks,
and the channel is the widest whole number of tracks within 25 um. The
top's own logic is a strip along the north. The sample buffer is at the
west end of the strip, near the sample input. The epoch processor and
the loop state SRAM are at its middle, with the code router and the dump
output near the north edge. The ring node is at the east end. The ring
runs from the east edge to the top node, west to ``u_part0``, through
the partitions in order and out from ``u_part3`` on the east edge. The
TAP and the BIST sequencer are placed in the strip, and their south-edge
ports reach it through a channel, which the 40 ns test clock allows.


11 Power grid and IR drop
=========================

A partition carries its grid on Metal5 (horizontal straps, which also
cross the SRAMs' Metal4 supply pins) and TopMetal1 (vertical straps,
which are its supply pins). The top has TopMetal2 straps across the whole
core, 15 um wide with a VDD and VSS pair every 50 um, so that they cover
60% of the layer. They are fed at six VDD and six VSS taps, three of each
on the north edge and three on the south, and they connect the
partitions' TopMetal1 straps wherever they cross them. Each TopMetal1
strap of a partition is also drawn on past both ends of the partition to
the nearest TopMetal2 strap of its net in the south margin and in the
strip, where a via joins the two. Without these joins the margin and the
strip reach the partitions' straps only through the TopMetal1 pairs of the
channels and side margins.

The limit is 24 mV (2% of 1.2 V) at 1.25 times the virus power, which is
19.2 mV (1.6%) at the virus power. The drops of the two levels add, so
the limit is split as shown below.

===========================================  ==============  =============
Level                                        At virus power  At 1.25 times
===========================================  ==============  =============
Top, from the taps to the partition feeds    0.8%, 9.6 mV    12 mV
Partition, from its feed points to cells     0.8%, 9.6 mV    12 mV
Total                                        1.6%, 19.2 mV   24 mV
===========================================  ==============  =============

A partition's own analysis takes its sources at the north and south ends
of its TopMetal1 straps only. The crossings along the straps feed it as
well, so that analysis is the worse case.

The virus is the testbench's workload run: all 64 channels in full-BOC
lock with epochs aligned, full-scale alternating samples, alternating
code chips, ``dump_ready`` always high and every clock gate open. Scan
shift with alternating chain loads is measured too, and the larger
power sets the virus. On the routed layout of both levels the workload
is the larger. On the layout of release 1.0 the top draws 150.1 mW in
the workload and 116.0 mW in scan shift, each partition counted at its
own workload power (IR record, row 9).


12 Targets
==========

The targets are signed off at the slow corner (1.08 V, 125 C) with 5%
OCV, and hold also at the fast corner. They are listed below.

=================  ====================================================
Target             Value
=================  ====================================================
Setup and hold     closed in every mode
Insertion delay    at most 5.1 ns from ``clk`` to every register
Skew               at most 0.7 ns across the hierarchy
Utilization        52% per partition
Outline            top 2.2:1, partitions 1.3:1, channels at most 25 um
Layers             partition signals Metal1 to Metal5, grid Metal5 and
                   TopMetal1, top signals up to TopMetal1, TopMetal2 for
                   power
Static IR drop     24 mV on VDD and VSS at 1.25 times the virus power
Throughput         16,000 channel-samples per 1000 cycles
Epoch update       at most 100 cycles without contention
=================  ====================================================


13 Netlist checks
=================

Three short simulations of the project check the netlists with scan
stitched, at each level. They run in the four-state simulator on the
kit's cell and SRAM models, with every register and SRAM word unknown
at the start. Each check is listed below with its make target.

=========================================  ================================
Target                                     Check
=========================================  ================================
``scan-shift-part``, ``scan-shift-top``    Shift mode through every chain
                                           (4 at the partition, 20 at the
                                           top ports). A random pattern,
                                           the alternating load of the scan
                                           virus and zeros are shifted in
                                           and out, and every scan register
                                           is checked against the
                                           stitching report.
``xprop-part``, ``xprop-top``              Start from X with samples
                                           flowing. After reset no control
                                           output (valid, ready, ring
                                           valid, TDO) is unknown. The
                                           SRAMs must start unknown for the
                                           run to count.
``mbist-part``, ``mbist-top``              Memory BIST on the netlists, at
                                           the partition through its BIST
                                           ports and at the top through the
                                           TAP. Every engine must report
                                           done without a fail.
=========================================  ================================

``make sim-checks`` runs all six. ``make sim-cases`` runs the partition
checks on bad netlists (swapped or bypassed scan registers, an open
control output, a stuck SRAM output), on each of which its check must
fail. All six checks passed on the routed netlists of both levels of
release 1.0 (record "Release 1.0").


14 RTL freeze
=============

The RTL is frozen at the sources of commit ``19906fa``. A later RTL
change needs a reason from a report, a review finding or a failing test,
and every other later fix is made in the constraints, the floorplan, the
clock tree and the ECO. The changes made so far are listed below.

* The routed partition called for three changes of the partition RTL,
  each named by its reports (record "First full pass", sections 1 to 3,
  and record "Second pass", section 4): the operand register of the flush
  add (section 3.2), resets on control registers only (section 8) and the
  ``bist_start`` port register (section 9.3).
* Review finding SP-5 (sideband prompt taps that fed no output) is fixed
  in commit ``9e1d47b``, which lets the sideband prompt sums drive the
  carrier discriminator in pull-in (sections 6.10 and 6.11). It changes
  the epoch front ends and the epoch processor of the top, and leaves the
  ports, the dump record and the update latency as they were. Synthesis of
  the top alone, with the partition as a black box, gave 25,995 cells
  (9,626 registers) on the frozen sources and 29,323 cells (10,117
  registers) with the fix. Each front end forms two 34-bit sums and a
  shift, and carries 39 more bits in its record.
* Review finding SR-4 and the flat test-mode hold misses are fixed by a
  clock mux in front of the partition's ``ring_clk`` tree (section 7.1).

The table below and every layout figure before the fourth pass come from
the frozen sources.

The routed outlines and the measured cell counts at the freeze are given
below. Cells are counted after synthesis, before scan, the clock tree and
repair.

==========================  ======================  ==========  ==============  =========
Level                       Die (um)                Area (mm2)  Cells measured  Registers
==========================  ======================  ==========  ==============  =========
``corr_part`` (each)        990.24 x 1288.98        1.276       18,711          3,086
``forth_corr`` (own logic)  4131.36 x 1874.88       7.746       25,960          9,626
Block                       4131.36 x 1874.88       7.746       about 100,800   21,970
==========================  ======================  ==========  ==============  =========

Synthesis of the partition with the three changes and the ``ring_clk``
tree's mux (``make synth-part``, sources of commit ``ee14633``) gives
18,711 cells and 3,115 registers, against 18,711 and 3,086 above, and the
core reset then reaches 458 registers instead of 2,673.

The counts of the current sources by unit, with the cells that the SP-5
fix added, are given in section 10.1, and the customer's estimates in
section 1.
