.. =====================================================================
.. release_1_0.rst
.. Record of release 1.0
.. =====================================================================

=============
Release 1.0
=============

Release 1.0 is the layout of both levels built from a fresh clone of
commit ``eea9a93`` with an empty build folder, on ten threads, by ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` (record "Fifth pass", runs 41
and 42), and then judged by the sign-off command's release runs on the
same build (runs 43 and 44), with the clone brought to commit
``1889e3c`` first. The release commit, tagged ``v1.0``, adds to
``eea9a93`` only the project's own checks (commit ``1889e3c``), the
records and the documents, none of which is an input of a layout
stage.

1 Release runs
==============

The release runs were ``signoff run signoff/corr_part.toml --release``
and ``signoff run signoff/forth_corr.toml --release``, one after the
other, each with eight jobs, in the clone beside the locked limits, so
that the lock item was judged too. The release bars allow nothing open,
and each run compared its figures with ``runs/signoff.csv`` of runs 41
and 42. The last lines of each are given below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        78 of 78 items passed, 681 s
    PASS  drc          3 of 3 items passed, 983 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1515 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        90 of 90 items passed, 931 s
    PASS  clocks       32 of 32 items passed, 1594 s
    PASS  lvs          11 of 11 items passed, 1770 s
    PASS  drc          3 of 3 items passed, 2360 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2419 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS forth_corr: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 25 minutes and the top's 41. Every figure
matched the record, so the release runs read the same setup, hold,
power and cell figures as runs 41 and 42 (partition setup +0.213 ns and
hold +0.022 ns, top setup +0.464 ns and hold +0.069 ns). The release run
leaves out the kit's extra DRC rules at both levels, since each has over
10,000 cells. The partition's whole run 41 ran them and passed every
extra deck, while the top's extra decks have not run on any layout to
their end.

2 Hand-off views
================

``make handoff`` ran on the same build and every step succeeded. It
gathered in ``build/handoff`` the merged GDS of both levels, the LEF
abstracts, the Liberty views at slow, typical and fast of both levels
(each corner written in a session of its own), the final netlists, the
SPEF at each corner, the SDC of the four modes, the virus activity of
the workload and of scan shift, and the IR maps. Its check of the
partition's views against flat timing read every one of 38 port figures
within 1.4 ps (tolerance 10 ps), and the altered view failed as it
must::

    slow   hold   bist_fail            3.0126     3.0112     -0.0014  ok
    fast   hold   scan_in[0]          -0.5455    -0.5460     -0.0005  ok
    Timing model: every path within 0.010 ns of flat timing
    FAIL  fast hold smp_valid: model -0.0478 ns, flat -0.2787 ns, difference +0.2309 ns
    timing_model_swapped: failed as it must

3 Exit criteria
===============

The exit criteria of the specification stand as listed below on the
released layout.

=====================================  ==========================================  =======
Criterion                              Figure and run                              Result
=====================================  ==========================================  =======
Sign-off of each level                 SIGNOFF PASS in runs 43 and 44              met
Virus IR drop, 12 mV a level, 24 mV    partition 2.30 and 2.27 mV, top 6.17 and    met
together, at 1.25 times the virus      6.39 mV, 8.66 mV together (IR record rows
                                       8 and 9)
Memory BIST of all 17 SRAMs on the     ``make routed-sim-checks`` in ``make        met
routed netlists                        signoff``: ``MBIST PASS`` at both levels
                                       and on the whole block
Scan shift through all 20 chains on    22,564 flops, 7,578 shifts, 0 errors;       met
the routed netlists, from X            four-state start passed (``XPROP PASS``)
Clock window across the hierarchy      1.167 ns against 0.7 ns, four passes        missed
                                       (``signoff/pending``)
=====================================  ==========================================  =======

4 Open
======

The clock window across the hierarchy is missed (record "Fifth pass",
section 7). Review row SP-6 is open and its test ``mbist_request`` is a
listed miss. The top's extra DRC decks were not run, as the release
run leaves them out above 10,000 cells. The top's 7,594 hold buffers
have not been traced to the checks that asked for them.
