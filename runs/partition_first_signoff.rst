.. =====================================================================
.. partition_first_signoff.rst
.. Record of the partition's first whole sign-off run
.. =====================================================================

=================================
Partition first sign-off run
=================================

1 What was run
==============

``signoff run signoff/corr_part.toml -j 8`` on the routed partition of the
partition routing trial (``build/corr_part/results/6_final.def`` and
``6_final.gds``), with the RTL, bench and constraints of commit
``2a1dde9`` and the testbench as it stood during its rework. It took 29
minutes, and its verdict was SIGNOFF FAIL.

2 Results
=========

Every layout item that the run judged passed, DRC and LVS with the kit's
decks included. The failures were of two kinds: pending rows under which
nothing failed any more, and items that wait for the testbench or for a
layout rebuilt from the current RTL. The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack
     - 78 of 78 (four modes, three corners)
   * - clocks, electrical
     - 32 of 32 and 37 of 37
   * - sdc, constrained, exceptions
     - all items
   * - drc, lvs
     - no violation (the SRAM macros are black boxes to the decks, and
       density was not checked)
   * - placement, routing, antenna, grid, macros, corners, parasitics,
       crossings, equiv
     - no violation, and the only failure was the stale pending row of
       each
   * - structure
     - one latch not listed, ``scan_lockup_3_0``, the chain's lock-up
       latch
   * - rtl
     - 146 of 3,069 registers differ, in the partition register block,
       because the layout predates the change that answers a START at
       once
   * - bench, coverage, mutants, gatesim
     - the testbench was being reworked, and its runs were renamed, so
       the configuration named runs that no longer existed
   * - power, ir
     - the workload run failed on the routed netlist, which predates the
       START change
   * - record
     - no row in the run figures file yet

Gate simulation from a random start also fired the SRAM wrapper's guard
check at the first clock edge, before reset had acted (``fails from
seed3``). The guard registers had no reset.

3 Fixes that followed
=====================

The pending rows of the passing items were removed, the lock-up latches
are listed under ``[[allow]]`` with their reason, and the SRAM wrappers'
guard registers now reset with the core reset, which disables their
checks during reset. The partition is to be routed again from the
current RTL, and the design description is to name the testbench's
current runs.

4 Not run
=========

Nothing at the top level. IR drop and power need the workload run on the
routed netlist.
