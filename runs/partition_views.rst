.. =====================================================================
.. partition_views.rst
.. Record of the partition views against flat timing
.. =====================================================================

=====================================
Partition views against flat timing
=====================================

1 Run
=====

The hand-off's timing model check (``make timing-model-check``) was run
on copies of the third pass's results: the routed partition of the first
full pass, its routed views and the top's routed layout. Both levels'
ECO stamps were taken as done (``make -o``), so no stage of the flow ran
again. The check times nine port paths of ``corr_part`` at slow and fast,
for setup and hold, through the Liberty view and flat on the routed
netlist with the corner's SPEF, and allows 10 ps on each figure (see the
integration notes, section 5.2). The corner SPEF is the final extraction
with sign-off's capacitance factors, 1.12 at slow and 0.88 at fast.

2 Views from the nominal SPEF
=============================

The views of the third pass were written from the nominal extraction at
every corner, and the check failed on 34 of 36 figures. The worst lines
were these::

    FAIL  slow setup bist_fail: model 4.4044 ns, flat 4.1710 ns, difference +0.2334 ns
    FAIL  slow hold bist_fail: model 3.5896 ns, flat 3.7918 ns, difference -0.2022 ns
    FAIL  fast hold bist_fail: model 1.8011 ns, flat 1.6882 ns, difference +0.1129 ns
    Timing model: 34 faults

The slow view was therefore optimistic for setup and the fast view for
hold, by up to 0.233 ns and 0.113 ns, and the output paths, which carry
the partition's clock tree and output wires, differed most. Flat timing
with sign-off's own nominal extraction agreed with the views within
18 ps, so the cause is the corner factor alone. The top's flow and ECO
of the third pass read these views. Sign-off and the project's flat
timing read the partition netlist with extracted parasitics, so their
figures are not affected.

The fix writes each view from the SPEF of its own corner, at both
levels. The routed views now hold ``corr_part_slow.spef``,
``corr_part_typ.spef`` and ``corr_part_fast.spef``.

3 Views from the corner SPEF
============================

With the views written again, every figure was within 4 ps. The worst
difference of each corner and check, model less flat, is given below.

======  ======  ====================  ====================
Corner  Check   Nominal views (ns)    Corner views (ns)
======  ======  ====================  ====================
slow    setup   +0.2334 (bist_fail)   -0.0014 (bist_fail)
slow    hold    -0.2022 (bist_fail)   -0.0040 (bist_fail)
fast    setup   -0.1329 (bist_fail)   +0.0010 (ring_in_valid)
fast    hold    +0.1129 (bist_fail)   -0.0009 (ring_in_valid)
======  ======  ====================  ====================

The view with the setup and hold arcs of ``smp_valid`` swapped
(``make timing-model-case``) failed as it must::

    FAIL  slow setup smp_valid: model 7.4111 ns, flat 8.6508 ns, difference -1.2397 ns
    FAIL  slow hold smp_valid: model 0.1511 ns, flat -1.0888 ns, difference +1.2399 ns
    timing_model_swapped: failed as it must

4 Hand-off
==========

``make handoff-views PART_VIEWS=routed`` then gathered every view of both
levels in ``build/handoff``. The virus and IR chain ran again on the same
layouts and gave the same maps and figures as the IR record's runs 2 and
5 (partition VDD 3.65 mV and VSS 3.14 mV, top 6.73 mV and 7.26 mV). The
top's views for the SoC were written one corner a session from its corner
SPEF, with the new partition views inside. With the limit set to 2 mV
the partition's analysis kept its maps and ``ir-part`` failed on its
verdict. With the feeds on a layer that does not exist the analysis
stopped and its rule failed.

5 Not checked
=============

The top was not taken through its flow again against the new views,
which a clean ``make handoff`` does, so its flow and ECO figures against
them are not known. The top's own views for the SoC have no check
against flat timing. The nine paths cover both clocks, inputs and outputs,
but not every port.
