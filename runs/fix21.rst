=================================================
Release 2.1: two RTL corrections and two targets
=================================================

Release 2.1 lays both 150 MHz levels out once more from revision 5 with two corrections
(``f150/fix/rtl.patch``), judges the partition's start against the specification's 62%, and takes
power, IR drop, EM and the tap currents in the sustained window of the workload. These are the
runs that decided it, on 2026-12-27, all at 8 threads unless named.

Corrections and their tests
===========================

Release 2.0's top passed no ``CHANNELS`` to its partitions, and its APB slave stepped the time-out
timer only in the last branch of the waiting state. ``make f150-fix-tests`` runs the bench of
``f150/fix/bench.patch`` in the simulator on a corrected copy and on one with release 2.0's RTL
(each about 5 to 11 s)::

    PASS  f150-fix-tests: timeout-fixed: BENCH PASS as expected (0 lines of errors, 4 s)
    PASS  f150-fix-tests: timeout-release: BENCH FAIL: 2 errors as expected (2 lines of errors, 4 s)
    PASS  f150-fix-tests: channels-13-fixed: BENCH PASS as expected (0 lines of errors, 11 s)
    PASS  f150-fix-tests: channels-13-release: BENCH FAIL: 221 errors as expected (104 lines of errors, 9 s)
    PASS  f150-fix-tests: workload-13-fixed: BENCH PASS as expected (0 lines of errors, 7 s)
    PASS  f150-fix-tests: workload-13-release: BENCH FAIL: 62 errors as expected (94 lines of errors, 5 s)

The time-out cases, ``apb_pready`` seen by the master at this edge after the take:

.. list-table::
   :header-rows: 1

   * - Case
     - ``smp_clk``
     - Release 2.0
     - Release 2.1
   * - A
     - 8 edges after the take, then stopped
     - 1,026, ``apb_pslverr``
     - 1,025, ``apb_pslverr``
   * - B
     - resumed 1,018 cycles after the take
     - 1,025, its answer, no error
     - 1,025, ``apb_pslverr``
   * - B, a cycle earlier
     - resumed after 1,017 cycles
     - 1,024, its answer
     - 1,024, its answer
   * - C
     - stopped throughout
     - 1,025, ``apb_pslverr``
     - 1,025, ``apb_pslverr``

The first windowed power run of the partition stopped before it simulated: with the override in
place the bench, which wraps the top's RTL around the partition's netlist, did not build
(``%Error-PINNOTFOUND: fantail_olc.sv:448:6: Parameter not found: 'CHANNELS'``), since a netlist
has no parameters. The partition's own runs now take a copy of the top without the override
(``tb/fantail_olc_hardened.sv``, written by ``f150/fix/hardened_top.py``); at ``CHANNELS = 6`` it
is release 2.0's top text.

Starting utilization
====================

At release 2.0 the partition started at 621,866 um2 of cells in 977,923 um2 of free core, 63.6%,
and the check was set to that figure. The floorplan gave every constant pin a tie of its own, 4,748
``tiehi`` cells (25,829 um2), and repair in detailed placement merged them again to 858. The
floorplan now lets one tie drive six pins (792 ties), and detailed placement splits them beside
their loads before repair merges them, which again leaves 858. The start is 593,155 um2, 60.7%.

The first layout with the shared ties stopped at global routing: after repair, three gcell edges at
the south-east corner of the east dump SRAM were one and two tracks over (capacity 21, 22 and 10,
usage 22, 23 and 12), on the dump SRAM 0 output bus that runs east under the SRAM's pin side and the
wires up to the north pins. The first route before repair had no overflow. With 25,800 um2 less
cell area at the same target density the placer packed that corner tighter than at release 2.0, so
the target density went from 0.70 to 0.67 (0.70 scaled by the starts, 60.7% against 63.6%), and
the next run routed with no overflow and no router violation.

The utilization check now holds every partition start to 62% with an allowance of half a row and
half a site column of the core, which sizing a core in whole rows and sites can add (62.22% in the
partition's core), and fails when the start is over it::

    PASS  utilization olc_partition start: 60.7% of the free core at the start, the specification's 62%
    PASS  utilization-bad: fails as expected, 1 FAIL lines in build/checks_f150/bad/utilization.log

Release 1.0's start, 62.15%, lies within the allowance, and the starts of releases 1.3 to 1.5,
63.1%, fail it. Those releases are not rebuilt.

Power in the sustained window
=============================

The bench prints the window: ``sustained_from_ns`` 75,158 (the accumulators' first sample of epoch
1) and ``sustained_to_ns`` 143,311 (the write that stops the bank), 68.2 us of the run's 157.7 us.
Release 2.0's figures averaged the whole run, configuration and drain included. On the release 2.1
layouts (``signoff run --only power,goals`` and ``--only power,ir,goals`` into build/signoff-try):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, whole run
     - Release 2.1, sustained window
   * - Partition power
     - 26.83 mW
     - 31.45 mW (goal 31.2)
   * - Bank power
     - 143.25 mW
     - 162.91 mW (goal 159.0)
   * - Worst supply EM at 1.25 times peak
     - 51.3%
     - 56.4%, partition ``VSS`` Via1 at (897.68, 1164.24)
   * - IR drop at 1.25 times peak, both levels, VDD / VSS
     - 0.627% / 0.679%
     - 0.703% / 0.812%
   * - Clock trunk stub via
     - 30.4%
     - 31.4%
   * - Largest tap current at 1.25 times peak
     - 50.1 mA
     - 57.8 mA, ``VSS`` west tap W2

EM and IR stay within their limits, so the grid is unchanged. The power goals are the plan's budget
of release 1.4, 15% below release 1.3 on the whole run's average, held as energy per cycle. In the
window both levels are over it, by 0.8% and 2.5%, and signoff/pending lists both. No power was cut.

Proofs and equivalence
======================

``make f150-equiv`` (03:13) proved both netlists equal to the corrected RTL. ``make f150-proofs``
(03:13 to 03:22) first failed both corrected files as changed without a proof; it now holds each to
revision 4's file with the corrections of ``f150/fix/rtl.patch`` alone, and that comparison failed
as it should on a copy of ``olc_apb_slave.sv`` with one line added::

    PASS  fantail_olc            file      cmp          FIX         0 s  revision 4's file with the corrections of f150/fix/rtl.patch alone; tested by make f150-fix-tests, not proved
    FAIL  olc_apb_slave          file      cmp          CHANGED     0 s  differs from revision 4's file with the corrections of f150/fix/rtl.patch

Record runs
===========

``signoff run --record`` at both levels, on the layouts of ``df2a7bc``::

    SIGNOFF OPEN olc_partition_f150 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN fantail_olc_f150 (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

The partition (01:36 to 02:24 UTC): setup +0.251 ns, hold +0.045 ns, 100% of lines and 99.40% of
branches, mutants 90.0% and 90.0% by the design's own bench (survivors 10, 15, 35 and 93, as at
release 2.0). The top (02:24 to 03:23 UTC): setup +0.394 ns, hold +0.107 ns, 99.56% and 98.72%,
mutants 90.0% and 95.0% (survivors 1, 12, 25 and 105, as at release 2.0). The top's levels check
is open because the partition's run is, and lists no row of its own.
