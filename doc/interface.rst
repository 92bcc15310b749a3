.. =====================================================================
.. interface.rst
.. Forth-CORR ports, registers and protocols
.. =====================================================================

===================================
Forth-CORR interface specification
===================================

1 Interfaces
============

Forth-CORR has five interfaces besides its clocks and resets: the sample
input, the code load port, the dump output, the register ring and the
test access port with the scan ports. Every valid/ready port is
registered at the boundary, and no port accepts a transfer while the
logic behind it is in reset. The budgets of the interfaces are given in
the *Forth-CORR integration notes* and derived in the *Forth-CORR port
timing budgets*. The arithmetic behind every field is given in the
*Forth-CORR specification*. The interfaces are listed below.

====================  ==================  ========================
Interface             Edge                Clock
====================  ==================  ========================
Core clock and reset  south-west corner   ``clk``
Sample input          west                ``clk``
Code load             north               ``clk``
Dump output           north               ``clk``
Register ring         east                ``ring_clk``
Test access port      south               ``jtag_tck``
Scan                  south               ``jtag_tck``, shift mode
====================  ==================  ========================


2 Ports of forth_corr
=====================

Directions are seen from the block. The ports of the top level are
listed below.

=====================  ===  =====  ============  ===========================
Port                   Dir  Width  Clock         Function
=====================  ===  =====  ============  ===========================
``clk``                in   1      none          core clock, 8.5 ns
``rst_n``              in   1      async         core reset, active low
``smp_valid``          in   1      ``clk``       sample valid
``smp_data``           in   8      ``clk``       I in [7:4], Q in [3:0]
``code_valid``         in   1      ``clk``       code beat valid
``code_ready``         out  1      ``clk``       code beat accepted
``code_addr``          in   12     ``clk``       ``{channel[5:0], word[5:0]}``
``code_data``          in   64     ``clk``       64 chips of one word
``dump_valid``         out  1      ``clk``       dump beat valid
``dump_ready``         in   1      ``clk``       dump beat accepted
``dump_last``          out  1      ``clk``       second beat of a record
``dump_data``          out  64     ``clk``       dump record beat
``ring_clk``           in   1      none          ring clock, 20 ns
``ring_rst_n``         in   1      async         ring reset, active low
``ring_in_valid``      in   1      ``ring_clk``  ring beat valid
``ring_in_data``       in   16     ``ring_clk``  ring beat
``ring_out_valid``     out  1      ``ring_clk``  ring beat valid
``ring_out_data``      out  16     ``ring_clk``  ring beat
``jtag_tck``           in   1      none          test clock, 40 ns
``jtag_trst_n``        in   1      async         TAP reset, active low
``jtag_tms``           in   1      ``jtag_tck``  test mode select
``jtag_tdi``           in   1      ``jtag_tck``  test data in
``jtag_tdo``           out  1      ``jtag_tck``  test data out
``test_mode``          in   1      static        1 selects ``jtag_tck``
``scan_en``            in   1      ``jtag_tck``  1 shifts the chains
``scan_in``            in   20     ``jtag_tck``  chain inputs
``scan_out``           out  20     ``jtag_tck``  chain outputs
=====================  ===  =====  ============  ===========================

``scan_in[k]`` and ``scan_out[k]`` for ``k`` = 0 to 3 are the top's own
chains, and ``k = 4 + 4p + j`` is chain ``j`` of ``u_part<p>``.


3 Ports of corr_part
====================

The partition has the parameter ``LANES`` (4, never overridden, and the
only value the RTL implements). All data ports are on ``clk`` except the
ring ports, and every input is registered at the boundary. The ports are
listed below.

======================  ===  =====  ======  ==================================
Port                    Dir  Width  Edge    Function
======================  ===  =====  ======  ==================================
``clk``                 in   1      north   core clock (mux output in test)
``ring_clk``            in   1      north   ring clock, unused in test
``rst_n``               in   1      north   core reset, synchronized inside
``ring_rst_n``          in   1      north   ring reset, synchronized inside
``test_mode``           in   1      south   test mode
``scan_en``             in   1      south   scan shift enable
``scan_in``             in   4      south   chain inputs
``scan_out``            out  4      south   chain outputs
``part_id``             in   2      north   partition number, tied at the top
``smp_valid``           in   1      north   broadcast beat valid
``smp_start``           in   1      north   block start, with beat 0
``smp_data``            in   32     north   four samples
``smp_block``           in   16     north   block number, valid with start
``code_valid``          in   1      north   code write
``code_addr``           in   10     north   ``{ch[3:0], word[5:0]}``
``code_data``           in   64     north   code word
``nco_valid``           in   1      north   epoch update valid
``nco_channel``         in   4      north   channel of the update
``nco_carrier_rate``    in   32     north   new carrier rate
``nco_code_rate``       in   32     north   new code rate
``nco_correction``      in   2      north   00 none, 01 +1, 11 -1
``nco_done``            out  1      north   update written or discarded
``dump_valid``          out  1      north   dump beat valid
``dump_channel``        out  4      north   channel of the beat
``dump_index``          out  4      north   beat 0 to 11
``dump_data``           out  64     north   beat data
``dump_initial``        out  1      north   first epoch after enable
``ring_in_valid``       in   1      west    ring beat valid
``ring_in_data``        in   16     west    ring beat
``ring_out_valid``      out  1      east    ring beat valid
``ring_out_data``       out  16     east    ring beat
``bist_start``          in   1      north   BIST start pulse
``bist_done``           out  1      north   BIST finished
``bist_fail``           out  1      north   BIST found a fault
======================  ===  =====  ======  ==================================

The partition's own transfers are described below.

* Broadcast. ``smp_start`` comes with beat 0 of slot 0 and reloads the
  slot and beat counters, and the frame then runs for 256 cycles.
  ``smp_data`` beat ``b`` carries samples ``4b`` to ``4b + 3``, lane
  ``l`` in bits [8l+7:8l]. A beat with ``smp_valid`` low is taken as
  zero samples.
* Code writes. A write is a single-cycle ``code_valid``. It is never
  refused, because the top issues it only in cycles when the partition
  does not read its code macros. The partition reads them only in
  running frames, once per slot, and the cycle is given in the table
  below.
* Epoch updates. ``nco_valid`` is a single-cycle pulse, and the update
  words stay stable until ``nco_done``. The partition answers each
  update with a single-cycle ``nco_done`` once the rate words are
  written or the update is discarded. It queues up to two updates, and
  the top keeps at most one outstanding per partition.
* Dump beats. The 12 beats of an epoch-ending flush come in index order
  with no backpressure. Beats 0 to 10 are the tap sums ``{I[31:0],
  Q[31:0]}`` in tap order and beat 11 is ``{carrier rate, code rate}``
  in use for that block. ``dump_initial`` is set on every beat of a
  channel's first epoch after enable. The beats of a record normally
  come in consecutive cycles. After a strobe that follows an idle frame
  a flush step can wait one cycle for the prefetch, which leaves a gap
  inside the record, so the receiver takes the beats by ``dump_index``.
* BIST. ``bist_start`` is a single-cycle pulse, registered at the pin
  like every other input. ``bist_done`` and ``bist_fail`` are levels,
  cleared by the next start.

The timing of these transfers at the partition pins is fixed by the
partition's schedule. It is given below in ``clk`` cycles.

====================================================  ======================
Event at the partition pins                           Timing
====================================================  ======================
Code macro read (``CODE_READ_BEAT``)                  beat 4 of the
                                                      partition's beat
                                                      counter
Code write, rule at the pins                          ``code_valid`` low in
                                                      the cycle when
                                                      ``smp_data`` carries
                                                      beat 5 of a running
                                                      frame
``smp_start`` to the first flush read of channel      20 + 16c
``c`` of that block
First flush read to ``dump_valid`` with index 0       3 (flush-to-dump
                                                      delay)
``nco_valid`` to ``nco_done``                         2 with port B free,
                                                      at most about 14
``bist_start`` to ``bist_done`` and ``bist_fail``     2, both low
====================================================  ======================

A code beat at the pins is written one cycle later, so the write rule
names beat 5. The top's code router keeps to it for every partition.


4 Sample input
==============

``smp_data`` is taken in every cycle in which ``smp_valid`` is 1. The
port has no ready. Samples must come at most once every four cycles
(29.41125 Msps). A faster stream fills a buffer half while the previous
block is still being broadcast, and that block is then dropped and the
sample overrun flag (``STATUS[1]``) set. The first block after a core
reset holds the first 64 samples taken after the reset is released.


5 Code load
===========

5.1 Address and data
--------------------

A code beat writes one 64-chip word of one channel's code. The layout is
given below.

======================  =============================================
Field                   Meaning
======================  =============================================
``code_addr[11:10]``    partition (0 to 3)
``code_addr[9:6]``      channel within the partition (0 to 15)
``code_addr[5:0]``      word ``w`` (0 to 63)
``code_data[j]``        chip ``64w + j``, 1 for a chip value of -1
======================  =============================================

A channel's image is words 0 to 63. Bits 60 to 63 of word 63 (chips 4092
to 4095) must repeat chips 0 to 3.

5.2 Flow control
----------------

A beat is transferred in every cycle in which ``code_valid`` and
``code_ready`` are both 1. ``code_ready`` comes from a register and does
not depend on ``code_addr``. It is 0 while the four-beat FIFO is full,
while the core is in reset and during a memory BIST run. The router
empties the FIFO at one beat per cycle, except at beat 5 of every slot,
in idle frames too (the code write rule of section 3), so it sustains 15
beats in 16 cycles.
A full load of 64 channels takes about 4,400 cycles (37 us).

What a memory BIST run does to beats already accepted is given in
section 10.3.


6 Dump output
=============

Every epoch of an enabled channel produces one record of two beats, with
``dump_last`` on the second. A beat is transferred in every cycle in
which ``dump_valid`` and ``dump_ready`` are both 1. The record is given
below.

=====  ==========  ============================================
Beat   Bits        Field
=====  ==========  ============================================
0      [63:32]     ``I_P``, full-BOC prompt I sum
0      [31:0]      ``Q_P``, full-BOC prompt Q sum
1      [63:58]     channel, ``partition * 16 + ch``
1      [57]        mode after the update (1 full-BOC)
1      [56:55]     correction, 00 none, 01 +1, 11 -1
1      [54:47]     epoch count after the update
1      [46:34]     zero
1      [33:17]     code discriminator, 17-bit signed
1      [16:0]      carrier discriminator, 17-bit signed
=====  ==========  ============================================

Records of one channel come out in epoch order. Records of different
channels may interleave in any order. The dump FIFO holds 8 records
(16 beats). A record that does not fit whole is dropped, ``DROPS``
counts it and ``STATUS[0]`` is set. Tracking goes on, since the loop
state and the NCO update do not depend on the record.

``dump_valid``, ``dump_last`` and ``dump_data`` come straight from
flip-flops. ``dump_ready`` enables only the output register and the
FIFO read, so it has no path to an output in the same cycle.


7 Register ring
===============

7.1 Topology and packets
------------------------

The ring runs from ``ring_in`` through the top node (node 0) and the
partitions ``u_part0`` to ``u_part3`` (nodes 1 to 4) to ``ring_out``.
Every node registers its input and its output, two ``ring_clk`` cycles
per node, so a packet that no node takes leaves ``ring_out`` 10 cycles
after it entered.

A packet is 4 valid beats in consecutive cycles, and packets are
separated by at least one idle cycle. A node counts the beats of a
packet from the first valid beat after an idle cycle. After a ring reset
a node drops every beat until it has seen an idle cycle at its input, so
a packet cut by the reset is dropped whole. The host sends only whole
packets. The beats are given below.

=====  ========  ==============================================
Beat   Bits      Field
=====  ========  ==============================================
0      [15:12]   type
0      [11:8]    node number
0      [7:0]     status, 0 in requests
1      [15:0]    register word address
2      [15:0]    data [31:16]
3      [15:0]    data [15:0]
=====  ========  ==============================================

A response carries the type of its request plus 8. The packet types
are listed below.

======  ===================
Type    Packet
======  ===================
1       read request
2       write request
9       read response
10      write response
======  ===================

The statuses of a response are listed below.

======  ======================================
Status  Meaning
======  ======================================
0       done
1       refused, nothing done
2       unknown address, nothing done
======  ======================================

7.2 Requests and responses
--------------------------

A node consumes a request (type 1 or 2) that carries its own number.
Every other packet passes through unchanged, and a packet with a node
number above 4 reaches ``ring_out`` unchanged. The node carries a
consumed request into ``clk`` by a four-phase handshake and then sends
the response downstream in place of the request. The response carries
the same node and address and a status. A read response carries the
register value, or 0 if nothing was done. A write response carries the
block number of section 9 where it applies, and 0 otherwise.

A request is refused (status 1) when the core domain of the node is in
reset or a memory BIST run is active. The refusal is sent at once,
without crossing into ``clk``. Its first beat leaves ``ring_out`` 15
``ring_clk`` cycles after the request's first beat entered ``ring_in``,
counted as in section 7.1, at every node, when no packet follows the
request. A request whose crossing has begun when
the core enters reset is answered with status 1 once the core has left
reset, and it is not carried out after the reset. Whatever it did before the reset is undone
by the reset itself, since the registers return to their reset values,
every channel stops and the SRAM contents become undefined. A request
whose crossing begins after the core has left reset is served as
usual.

A response waits for a cycle with no input beat and then goes out as
four beats. It carries the node's own number and echoes the address. A
refused response carries data 0. A node serves one request at a time. A
packet that reaches it while it sends a response, and a request for it
while it still serves one, are dropped. Neither can happen while the
host keeps one request outstanding.

7.3 Host rules
--------------

The host keeps one request outstanding. It sends the next request only
after the response has left ``ring_out``. While blocks are broadcast a
response comes within about 3 us (estimate). The longest waits are a
write to an enabled channel's NCO word (up to one block period), a start
that is held behind pending starts for another block (section 9.1), and
a loop state access while epoch records are being processed. A host
time-out of at least 10 us, and longer than the wait for a held start, is
recommended. A write to an enabled channel's NCO word and a held start
complete at a prefetch, so both wait, and get no response, while no
blocks are broadcast.

A request is lost only when a ring reset drops it or its response, and
the host then retries after its time-out. The core side of the node
still completes a request that it holds and discards its response. A
retry that arrives meanwhile is served after that request completes.
Note that a repeated write to an enabled channel's NCO word applies
again at a later block, so after a lost response the host stops and
restarts such a channel instead of repeating the write.


8 Registers
===========

8.1 Top node
------------

All registers are 32 bits wide at word addresses, and unused bits read
as 0. Writes to the read-only registers (``ID``, ``BLOCK``,
``LATENCY``) are answered done and change nothing. Any other address is
answered with status 2. The top node (node 0) holds the registers below.

================  ==========  ======  ===============  =====================================
Address           Name        Access  Reset            Contents
================  ==========  ======  ===============  =====================================
0x0000            ID          R       0x46C0_0001      block identifier
0x0001            STATUS      R/W1C   0                [0] dump overflow, [1] sample overrun,
                                                       both sticky
0x0002            DROPS       R/W     0                [15:0] records dropped, saturating,
                                                       a write clears whatever the data
0x0003            BLOCK       R       0                [15:0] last block started, 0 before
                                                       any
0x0004            BUMPJUMP    R/W     0x0800_0404      [7:0] bump-jump threshold (0 disables
                                                       the test), [15:8] lock count, [31:16]
                                                       lock threshold on the code
                                                       discriminator
0x0005            GAINS       R/W     0x0A0E_080C      [4:0] carrier proportional shift,
                                                       [12:8] carrier integral shift,
                                                       [20:16] code proportional shift,
                                                       [28:24] code integral shift
0x0006            LATENCY     R       0                [15:0] epoch update latency of the
                                                       most recent update, in ``clk``
                                                       cycles, counted as the
                                                       specification states (section 4.3)
0x0100 to 0x01FF  LOOP        R/W     undefined        loop state word ``0x0100 + ch * 4 +
                                                       word``, ``ch`` 0 to 63
================  ==========  ======  ===============  =====================================

``BUMPJUMP`` and ``GAINS`` apply to the epoch updates that start after
the write. A drop or status event in the same cycle as a clear is kept,
so the bit stays set or ``DROPS`` reads 1. A loop state access waits
until no epoch record is held at the top or in the epoch processor.

8.2 Partition nodes
-------------------

Writes to the read-only registers (``ID``, ``ENABLE``, ``BLOCK``) of a
partition node are answered done and change nothing, and reads of
``START`` and ``STOP`` return 0. Any other address is answered with
status 2. Each partition node (node ``1 + part_id``) holds the registers
below.

================  ==========  ======  ==================  ==================================
Address           Name        Access  Reset               Contents
================  ==========  ======  ==================  ==================================
0x0000            ID          R       0x46C1_0000 + id    partition identifier
0x0001            ENABLE      R       0                   [15:0] channel enables
0x0002            START       W       none                ``{block[31:16], channel[3:0]}``,
                                                          start a channel
0x0003            STOP        W       none                [3:0] channel, stop it
0x0004            BLOCK       R       0                   [15:0] block number of the last
                                                          strobe (``BLOCK`` of section 9.1)
0x0100 to 0x013F  NCO         R/W     undefined           NCO word ``0x0100 + ch * 4 +
                                                          word``
================  ==========  ======  ==================  ==================================

The NCO words are word 0 carrier phase, 1 carrier rate, 2 code phase and
3 code rate. They are the words 11 and 12 of the accumulator SRAMs. A
read returns the SRAM word.


9 Channel control
=================

9.1 Start and stop
------------------

A channel is started by a write to ``START`` that names a block ``B``.
The partition holds one pending start block and a 16-bit mask of the
channels that start at it. The block used is ``B`` if
``(B - BLOCK) mod 2^16`` lies in [2, 2^15), and ``BLOCK + 2`` otherwise,
where ``BLOCK`` is the partition's register of section 8.2. When no start
is pending, or the block used equals the pending block, the channel's bit
is set in the mask and the write is answered at once with status 0 and
the block used as data. A start for another block while starts are
pending is held and answered only once every pending start has taken
effect. Its block used is then worked out from ``BLOCK`` at that time.
Each channel in the mask starts at its prefetch for the pending block,
and its bit then clears. ``ENABLE`` reads 0 for a channel whose start is
still pending.

The host can therefore start many channels at one block. All 64 channels
start together when the host names a block far enough ahead for all 64
writes, for example ``BLOCK + 40``, since each write is answered within
about a microsecond.

A start sets the channel's enable and write-without-read mark, makes its
first epoch dump carry ``dump_initial`` and cancels any pending
correction. A start of a channel that is already enabled restarts it in
the same way at block ``B`` (section 10.2).

A write of a channel number to ``STOP`` disables it at once, and the
response follows at once with data 0. A stop clears the channel's bit in
the pending start mask and cancels its pending correction. An epoch
update of the stopped run is discarded when it reaches the partition. A
stop during a flush is covered in section 10.

The host computes the channel's phases for the first sample of block
``B``, writes them while the channel is disabled and then sends
``START``. If the response names another block, the host writes phases
for the block given while the start is still pending, since the channel
is not yet enabled and the writes go straight to the SRAM. A channel
that is already running is stopped first.

9.2 NCO word writes
-------------------

A write to a disabled channel, also one whose start has not yet taken
effect, goes to the SRAM in the next free cycle, and the response data
is 0. A write to an enabled channel becomes the partition's pending host
load. It is applied at the channel's next prefetch, in the order that
the specification gives (section 6.9). A rate is also written to its
SRAM word after that prefetch, and a phase is stored by the block's
write-back. The response to a rate load follows the rate's SRAM write,
and the response to a phase load is sent at the prefetch, before the
write-back stores the phase. Both carry the number of the block that
first uses the value. The NCO words of a running channel are
therefore never overwritten by the slot that holds it.


10 Requests that meet
=====================

Ring requests meet one another only after a ring reset (section 7.3),
because the host keeps one request outstanding. Every other case in
which two requests can meet on one address or resource is given in this
section. Where the order is free, the outcome of each order is given.

10.1 NCO words
--------------

A channel's NCO words are written by its slot's write-back, by epoch
updates and by the host, and read by the prefetch and by the host. The
cases are listed below.

==================================  ================================================
Requests                            Outcome
==================================  ================================================
Host write, running channel         The write is a pending load, applied at the
                                    channel's next prefetch (section 9.2). The
                                    slot's write-back never overwrites it.
Host write, pending start           Order free. A write that reaches the SRAM
                                    before the start's prefetch reads the word is
                                    used from block ``B``. A phase written later
                                    is overwritten by the write-back of block
                                    ``B``, and a rate written later is used from
                                    block ``B + 1``. Both orders answer with data
                                    0. Every write was in time if a read of
                                    ``ENABLE`` after the last one still shows the
                                    channel disabled.
Code-phase load, correction         The host phase is used and the correction is
                                    discarded, whichever came first, also when the
                                    correction waits at chip 0 or 4092.
Other host load, correction         A carrier phase or rate load leaves the
                                    correction pending, and both apply at the
                                    same prefetch.
Host rate load, epoch update        The update's rate is written before the
                                    prefetch and the host rate at the prefetch
                                    after it, so the host rate is used. A later
                                    update overwrites it with a rate from the
                                    loop integrators, which the host write does
                                    not change.
Epoch update, correction            Every update replaces the pending correction
                                    with its own, also with none.
Ring read, write of the word        Order free. The read returns the word before
                                    or after a write-back, an epoch update or a
                                    host rate write. A read that takes port A in
                                    the cycle in which an update would write the
                                    word goes first, and the update is written
                                    one cycle later.
Ring read, running channel phase    The read returns the start phase of a block
                                    not yet flushed, as the last write-back left
                                    it, without a correction or host load that is
                                    pending or was applied at that block's
                                    prefetch. The response does not name the
                                    block.
Ring access, flush or prefetch      Ring accesses use only free port cycles and
                                    never delay a flush or a prefetch. When an
                                    update and a ring access wait together, the
                                    update goes first.
==================================  ================================================

10.2 Channel control
--------------------

Starts, stops and pending loads of one partition meet as listed below.

==================================  ================================================
Requests                            Outcome
==================================  ================================================
Start and stop of one channel       The one outstanding request serializes them,
                                    so the later one wins. A stop clears the
                                    channel's bit in the pending start mask.
Start, pending correction           The correction is cancelled at the start's
                                    prefetch.
Start of a running channel          The channel runs on until block ``B``. From
                                    ``B`` it continues from the NCO words that its
                                    slot last wrote back, with the fresh loop
                                    state, mark and ``dump_initial`` of a start,
                                    so its first epoch runs from ``B`` to the next
                                    epoch end. An update of the earlier run that
                                    arrives before the start's prefetch is
                                    applied and its correction then cancelled. A
                                    later one is discarded. An NCO write before
                                    ``B`` is a pending load, applied at the
                                    channel's next prefetch whichever run that
                                    serves, so a host that wants new phases at
                                    ``B`` stops the channel first.
Starts for two blocks               The second is held until every start for the
                                    first block has taken effect, then answered
                                    with a block worked out at that time.
Stop, epoch update in flight        The partition discards the update and answers
                                    ``nco_done``. The top still writes the loop
                                    state and sends the record.
Stop, flush under way               The tap words and the 12 dump beats are
                                    completed, and the phase write-back is
                                    dropped, so a host write to the stopped
                                    channel's phase words is kept.
Stop, pending host load             They never meet. The load holds the
                                    partition's register block until it is
                                    applied, so a stop sent after it (a retry
                                    after a lost response) is served after the
                                    load.
==================================  ================================================

10.3 Code memory
----------------

The code macros of a partition are written by code beats and read once
per slot for a window. The cases are listed below.

==================================  ================================================
Requests                            Outcome
==================================  ================================================
Code write, window read             They never meet, because code writes skip the
                                    read beat (section 3).
Code load, running channel          A block uses the two words present at its
                                    window read, and a write is seen from the
                                    first window read after it. While a channel's
                                    image is loaded, a block can use one new and
                                    one old word, and the epoch that spans the
                                    load correlates against both codes. The host
                                    stops a channel before it loads its code.
Two beats for one word              Words are written in the order in which the
                                    beats were accepted, so the later beat wins.
Code beats, memory BIST start       A beat still in the FIFO is written after the
                                    run. The beat that the router issues in the
                                    last cycle before the start is dropped, and
                                    earlier beats are written before the run,
                                    whose patterns overwrite them. The host
                                    therefore loads codes after a run.
==================================  ================================================

10.4 Epoch processor and top registers
--------------------------------------

The epoch processor shares the loop state SRAM and the top's settings
with the host. The cases are listed below.

==================================  ================================================
Requests                            Outcome
==================================  ================================================
Loop state access, processor        The access waits until no record is held at
                                    the top or in the processor. A write lands
                                    before a record is taken (and is used) or
                                    after its write-back (and replaces the
                                    result). A first-epoch record reads no loop
                                    state, so its write-back replaces a write
                                    that landed before it. A read never sees a
                                    half-updated state.
``BUMPJUMP`` or ``GAINS`` write     Records that the processor takes after the
                                    write use the new value. A record already in
                                    the processor can use the old value for some
                                    fields and the new value for others.
Two updates retire in one cycle     ``LATENCY`` takes the figure of the lower
                                    partition number.
Loop state access, BIST run         An access that waits when a run starts is
                                    served after the run, on the contents that
                                    the run left, and is answered only then.
==================================  ================================================

10.5 Dump output
----------------

The epoch processor never waits for the dump port. How the port meets
its own stalls is listed below.

==================================  ================================================
Requests                            Outcome
==================================  ================================================
Dump stall, new records             While ``dump_ready`` is low, ``dump_valid``,
                                    ``dump_last`` and ``dump_data`` hold their
                                    values. The FIFO keeps 8 records, counting
                                    the one whose first beat waits at the port. A
                                    record leaves the FIFO when its second beat
                                    moves to the port, and a record that arrives
                                    while 8 are kept is dropped whole and
                                    counted, also in that cycle.
Records of two channels             The two beats of a record follow each other
                                    and are never separated by a beat of another
                                    record.
==================================  ================================================

10.6 Memory BIST
----------------

A memory BIST run starts in the top and in every partition in the same
cycle. What it does to requests and traffic under way is listed below.

==================================  ================================================
Requests                            Outcome
==================================  ================================================
Run start, channels running         Every channel is disabled, and the pending
                                    starts, corrections and host load are
                                    cleared. Dump beats still to come are cut,
                                    and a cut record never reaches the epoch
                                    processor. Epoch updates still queued are
                                    discarded and answered.
Run start, partition request        A request in flight in a partition's core
                                    side, a held start or a pending host load
                                    too, is answered with status 1. So is a
                                    request that reaches the partition's
                                    register block in the cycle of the start
                                    or the next, and nothing is done for it.
Run start, top request              A register access is served as usual. A loop
                                    state access waits for the end of the run
                                    (section 10.4).
Run start, record in processor      The record is finished. Its loop state is
                                    written before the SRAM is tested, its dump
                                    record is sent and the partition discards
                                    its update.
Run start, record held at top       The record is processed after the run, from
                                    the loop state that the run left unless it
                                    is a first-epoch record. Its dump record is
                                    sent with the fields that this gives, and
                                    the partition discards its update.
Run start, second record at top     A record that finishes at the top during
                                    the run while the partition's held record
                                    is still there is cut, with its dump
                                    beats. It is not counted in ``DROPS``, and
                                    no update is sent for it.
Requests during the run             Every node refuses requests (status 1),
                                    ``code_ready`` is 0 and the processor takes
                                    no record. A partition node serves requests
                                    again once its own engine is done, a few
                                    cycles before ``busy`` falls.
==================================  ================================================


11 Resets at the ports
======================

The partitions take the block's ``rst_n`` and ``ring_rst_n`` directly,
so no partition is reset alone. The internal effect of each reset is
described in the specification. Each reset of the block alone has the
effect at the ports given below.

==============  ==============================  ==============================  ==============================
Ports           ``rst_n`` low                   ``ring_rst_n`` low              ``jtag_trst_n`` low
==============  ==============================  ==============================  ==============================
``smp_*``       ignored, the block being        no effect                       no effect
                filled is lost
``code_*``      ``code_ready`` 0, beats not     no effect                       no effect
                yet written are lost
``dump_*``      ``dump_valid`` 0, records not   no effect                       no effect
                yet sent are lost
``ring_*``      packets pass, requests          ``ring_out_valid`` 0 at once,   no effect
                refused (status 1)              beats ignored
``jtag_*``      TAP works, a BIST run is        no effect                       TAP in Test-Logic-Reset, IR
                aborted, status reads 0                                         holds IDCODE, a BIST run goes
                                                                                on
==============  ==============================  ==============================  ==============================

A reset in mid-traffic also has the effects below.

* A core reset answers a ring request in flight with status 1, and the
  request is not carried out after the reset (section 7.2). It can cut a
  record after its first beat, so a beat without ``dump_last`` may be
  followed by the first beat of a later record. A reset that falls
  during an SRAM access can corrupt the word.
* A ring reset drops every packet in transit. A packet that was leaving
  ``ring_out`` stops with fewer than four beats, and the host discards
  it. The core side of a node completes a request that it holds and
  discards its response (section 7.3).
* A TAP reset abandons an instruction or data scan in progress and ends
  the start request level. If that level had risen less than two ``clk`` cycles before, a
  run may or may not start, and ``busy`` in MBIST_STATUS shows which.

The synchronizers release two cycles of the domain's own clock after the
reset port rises. The behaviour in the first cycles after each reset
ends is given below.

==================  =============================================================
Reset released      First access after release
==================  =============================================================
``rst_n``           A code beat offered in the first cycle waits for
                    ``code_ready``. Samples in the first two cycles are ignored.
                    A ring request is refused until the node sees the release,
                    then served. A BIST start request counts from the third
                    cycle after the release (section 12).
``ring_rst_n``      A packet that begins in the first 3 ``ring_clk`` cycles may
                    lose beats and is then dropped whole. The host sends its
                    first packet 4 or more cycles after the release, or retries
                    after its time-out.
``jtag_trst_n``     The TAP stays in Test-Logic-Reset for two more rising edges
                    of ``jtag_tck``. TMS must be held at 1 for them.
==================  =============================================================

After a core reset the SRAM contents are undefined. The host reloads the
codes and the NCO words before it starts any channel.


12 Test access port
===================

The TAP follows the IEEE 1149.1 state machine, with TDI and TMS taken on
the rising edge of ``jtag_tck`` and TDO changed on the falling edge. It
has no boundary-scan register. ``jtag_tdo`` is driven low outside the
shift states. The instruction register is 4 bits long and captures
0001. The instructions are listed below, and every other code selects
BYPASS.

=====  ==============  ======  ==============================================
Code   Instruction     Length  Data register
=====  ==============  ======  ==============================================
0001   IDCODE          32      0x1F0C_0001, selected after reset
1111   BYPASS          1       bypass
1000   MBIST_CTRL      1       start request, a level set by an update of 1,
                               captures 0 in Capture-DR
1001   MBIST_STATUS    11      [0] busy, [5:1] done, [10:6] fail, per engine
=====  ==============  ======  ==============================================

Engine 0 is the top's loop state SRAM and engines 1 to 4 are the
partitions ``u_part0`` to ``u_part3``. One 32-bit shift register serves
every data register, with the length of the table. MBIST_STATUS is
captured in Capture-DR from synchronized copies. The TAP registers
update on the rising edge of ``jtag_tck``.

An Update-DR of MBIST_CTRL with a 1 raises the start request level. The
level falls at the next Capture-DR or Capture-IR and in
Test-Logic-Reset, so every new write of a 1 gives a new rise. The
sequencer starts a run on a rise that it sees while it is idle, and
ignores a rise during a run. A level raised while the core is in reset,
or still high when a core reset ends, starts no run, because the
sequencer counts no rise until three cycles after the core reset ends. A
run passes when ``busy`` is 0, every done bit is 1 and every fail bit is
0.
