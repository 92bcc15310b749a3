.. =====================================================================
.. release_1_2.rst
.. Record of release 1.2
.. =====================================================================

=============
Release 1.2
=============

Release 1.2 is the layout of both levels built at commit ``da2c429``. It
carries four changes of the RTL that the bench showed to be faults, each
with a test that fails on the RTL before the change and passes after
it:

=========================================  ==========================================  ========================
Fault                                      Change                                      Test
=========================================  ==========================================  ========================
A record finishing at a front end into a   The record is cut while a memory BIST run   ``mbist_records``
full holding register during a memory      is active, and the held one is processed
BIST start was lost and counted in         after the run
``DROPS``
A partition request in the cycle of the    The register block refuses in both cycles   ``mbist_request``
``bist_start`` pulse or the next was       and keeps the start mask clear (review
served (review row SP-6)                   row SP-6)
A request refused because a short core     Once ``req`` is up only the core side       ``reset_request``
reset met it was carried out after the     answers, and a request whose ``req`` is
reset                                      up when the core leaves reset is refused
Sideband pull-in held the carrier 90       Sideband phasors at -45 + 90u degrees       ``pullin_phase``
degrees off the full-BOC prompt            (specification, section 6.5)
=========================================  ==========================================  ========================

The bench results of each test before and after its change are given in
the test plan (sections 2 and 7). The layout's limits, floorplan, clock
plan and scripts are those of release 1.1 with the changes of section 2.

The build was made with ``make layouts THREADS=8`` in one build folder
that started empty at commit ``41704d4``, and was brought up to
``da2c429`` in the steps of section 1. Each stage runs again when the
content of its inputs changes, and the last changes of both levels'
settings ran every stage of both levels again, so the layout should
equal what ``make layouts`` gives from an empty folder at ``da2c429``.
That single build has not been run. Twice a
target given without ``PART_VIEWS=routed`` rebuilt the top's synthesis
and early stages in place from the placed partition views (``make
pictures``, then ``make cell-counts`` during run 65). Each time the
top's synthesis was redone with the routed views and came out byte for
byte as the layout's, and the clock tree's database with the same
content, so no later stage changed. The partition's whole sign-off
(run 64) came from ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
the build of ``2c7c18b``, whose partition is that of ``da2c429``. The
top's whole run (run 65, ``signoff run signoff/forth_corr.toml -j 8
--record``) followed on the build of ``da2c429``. The project's checks
of ``make signoff`` ran on that build beside run 65, and ``make
eco-agreement``, which reads the run's timing, after it.


1 Layout steps
==============

The layout of the first three RTL changes (commit ``41704d4``) was
routed without a stop at either level. Sign-off of every group but the
function checks passed at both levels (power and IR drop were left out,
since the bench's reference model still had the old phasors). The
window across the hierarchy was 0.672 ns, within the limit of 0.7 ns for
the first time, and flat timing missed hold by 0.0018 ns at one output.

The miss was at ``dump_data[16]`` in shift and capture mode at the fast
corner, a test-clock output port that the top's own view read at
+0.040 ns. Flat timing takes the partitions' clock latency from their
netlists, and the top's view from the timing model, so the two differ
by up to 0.042 ns at these ports. The top's routed repair now keeps a
hold margin of 0.06 ns (was 0.03) and a setup margin of 0.20 ns (was
0.15), the latter planned after release 1.1. Flat hold then read
+0.028 ns and the window 0.675 ns.

The second change of the ring node (commit ``9c85893``) moved the
partition's placement. Global placement read -0.873 ns at
``u_acc_port.b_din_i[24]``, where the build before read +0.181 ns, and
global route -0.325 ns, which the flow's gate of -0.25 ns refused. The
path runs from ``u_flush_unit.reading`` through a chain of rebuffers
and the flush adders into the accumulator port's write data, the same
path that a trial of the SP-6 change had pushed to -0.962 ns in the
fifth pass. Since routed and extracted setup read 0.01 to 0.76 ns
better than at global route in the trial runs, the partition now routes
from a miss of up to 0.35 ns, and its routed repair ended at +0.171 ns
setup and +0.099 ns hold at fast on its own extraction.

At the top, the design repair on the final global routes left hold at
-0.135 ns at fast after the global route's hold repair had reached its
margin, beyond the gate of -0.10 ns. The routed repair mends hold in
every mode, so the top now routes from a miss of up to 0.15 ns. It
ended at +0.249 ns setup and +0.061 ns hold in the functional mode, but
at -0.046 ns hold in shift and -0.042 ns in capture mode, which flat
timing confirmed (-0.0514 ns). The misses lay at the top's ring node,
whose ``clk`` registers (``reg_addr``, ``reg_wdata``, ``reg_write``)
take the request words from ``ring_clk`` registers. Both trees carry the
test clock in those modes, and the repair reported no room for its hold
cells there. A scripted stage on the repair's database
(``flow/forth_corr/hold_fix.tcl``, ``make hold-top``) now puts a delay
cell (``sg13g2_dlygate4sd1_1``) in front of each register data pin below
the 0.06 ns margin in any scene and a buffer in front of the port buffer
of each such output port, lets the legalizer place them and routes
them. A first version that buffered ports only below zero left
``ring_out_data[0]`` at +0.001 ns in shift mode. The stage placed 66
cells, and the test modes read +0.033 ns (shift) and +0.034 ns
(capture) at fast, with setup at +0.240 ns.

=====  =================================================  ========  ========  ========  ========
Step   Build                                              GP WNS    GRT WNS   Setup     Hold
=====  =================================================  ========  ========  ========  ========
1      partition, ``41704d4``                             +0.181    --        +0.185    +0.072
2      top, ``41704d4``                                   --        +0.782    +0.245    +0.031
3      top, repair margins 0.20 and 0.06 (``8af280c``)    --        +0.782    +0.204    +0.061
4      partition, ``9c85893`` (stopped)                   -0.873    -0.325    --        --
5      partition, route from -0.35 ns (``2c7c18b``)       -0.873    -0.325    +0.171    +0.099
6      top, stopped on hold at global route               --        +0.493    --        --
7      top, route from a hold miss of 0.15 ns             --        +0.493    +0.249    -0.046
       (``2c7c18b``)
8      top, hold-fix stage (``da2c429``)                  --        +0.493    +0.240    +0.033
=====  =================================================  ========  ========  ========  ========

The table gives the flow's own figures in ns: setup at global placement
and global route at the slow corner, and the last stage's setup (slow)
and hold (fast; the functional mode's in steps 1 to 5, the worst mode's
in steps 7 and 8), on its extraction of each corner.


2 Sign-off
==========

Both whole runs gave SIGNOFF PASS, with the kit's main, front-end and
well DRC decks at the top and every deck at the partition. Their main
figures are listed below, with release 1.1's for comparison (runs 51
and 53).

==============================  ============  ============  ============  ============
Figure                          Part 1.1      Part 1.2      Top 1.1       Top 1.2
==============================  ============  ============  ============  ============
Setup slack, ns                 +0.296        +0.237        +0.115        +0.230
Hold slack, ns                  +0.041        +0.061        +0.022        +0.042
Cell area, um2                  401,841       393,208       1,002,010     1,020,368
Power, mW                       38.91         38.05         --            168.69
Mutants caught, all / control   26/30, 20/20  26/30, 20/20  --            27/30, 16/20
==============================  ============  ============  ============  ============

The release runs (``signoff run ... --release``, runs 66 and 67), which
leave out the kit's extra DRC rules at both levels and compare their
figures with those that runs 64 and 65 recorded, followed on the same
build. The verdict lines of the four runs::

    SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS forth_corr: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS forth_corr: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks ran on the same build. Flat timing passes in every
mode (setup +0.246 ns at slow, hold +0.029 ns at fast in the test
modes). The layout figures pass (partition utilization 52.5%, outlines
2.204:1 and 1.302:1, channels 24.96 um). Scan shift, the four-state
start and memory BIST pass on the routed netlists of both levels and of
the whole block. The virus checks pass, with the drops of rows 12 and
13 of the IR record (8.57 mV on VDD and 8.58 mV on VSS for the two
levels together, against 24 mV). The hierarchy scripts fail on their
bad inputs as they must. ``make eco-agreement`` compares the routed
repair's endpoints (before the hold-fix stage) with sign-off's: setup
agrees within -0.018 to +0.031 ns at the worst endpoint of the
functional scenes, and the test modes' hold differs by the delay cells
of the hold-fix stage.

``make clock-insertion`` misses two of its four limits::

    insertion, every register and SRAM        3.630    5.100  PASS
    insertion, north output registers         3.246    3.200  FAIL
    insertion, other registers and SRAMs      3.630    3.900  PASS
    skew across the hierarchy                 0.769    0.700  FAIL

The window runs from the partitions' SRAM clock pins (2.861 ns) to the
top's latest registers (3.630 ns). On the build of ``41704d4`` it was
0.672 ns, with the partition's registers spread over 0.256 ns, against
0.407 ns on this build, whose partition placement the ring node's second
change moved. The north output registers' latest arrival rose from
3.196 ns to 3.246 ns with it. Both stay open in ``signoff/pending``.


3 Open
======

* The window across the hierarchy (0.769 ns against 0.7 ns) and the
  north output registers' insertion (3.246 ns against 3.2 ns), see
  section 2. The window moves with each placement of the partition, so
  the next step is to bound the partition's own clock spread in its
  tree, which grew from 0.256 to 0.407 ns between two builds of this
  pass.
* The accumulator port's flush write path swings from +0.18 to
  -0.87 ns at global placement with small netlist changes, and the
  partition now routes from a global-route miss of up to 0.35 ns. Its
  placement is not guided.
* The routed repair finds no room for hold cells at the top's ring node
  in the test modes. The hold-fix stage mends what it leaves, and the
  cause (the cells' surroundings at the ring node) was not traced.
* Seven mutants survive the top's mutant check (test plan, section 6).
  Two of them undo part of this release's changes where the new tests
  do not look: ``reset_request`` drives the ring nodes of the top and
  partition 0 only, and ``mbist_records`` fills a holding register at
  front end 3 only.
* The project's four-state simulator has not run the bench on the
  current RTL. The three new tests have run in two-state simulation
  only, in the sign-off bench and in a fast local build.
* ``pullin_phase`` shortens each epoch to 1023 chips by a code phase
  jump and uses carrier gains two steps lower than the input of its
  case (GAINS 0x1A18100E for 0x1A181210), to keep the run short (test
  plan, section 2).
* The top's extra DRC decks 0, 3, 4 and 5 have not run to their end on
  any top layout.
