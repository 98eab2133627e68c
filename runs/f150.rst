150 MHz grade
=============

Record of the runs that took the bank to 6.666 ns (release 2.0), 2026-12-26. The plan is doc/plan.rst,
section 150 MHz grade; release 1.5's RTL at the new period is recorded in runs/f150_start.rst.

Start
-----

Release 1.5's RTL with the low-power levels' flow at 6.666 ns (``olc_partition_f150_base`` and
``fantail_olc_f150_base``, 09:45 UTC): the partition met the period on its final database (+0.152 ns),
the top missed by -0.673 ns on 128 queue SRAM reads, -0.050 ns on a CORDIC stage and -0.012 ns on a
bias SRAM read after its tree, and stopped at global routing with 9 edges over capacity beside the
bias estimator (runs/f150_start.rst). The plan (commit ``4abd307``) took a two-cycle read of the
queue SRAMs, a placement strip for each SRAM's output registers along its pin edge, 2x3 cuts in the
trunk's via arrays, and left the CORDIC stage to the routed repair.

Partition
---------

First layout of ``olc_partition_f150`` (revision 5, commit ``4abd307``, 09:41 UTC): the final
database had setup +0.025 ns at the slow corner and hold +0.055 ns at the fast. The worst path ran
from a channel's ``cfg_enable`` through a string of four repair buffers into the carrier NCO's phase,
launched 0.19 ns later than it was captured. The repair after the tree and at global routing aimed
at zero; it now aims 0.15 ns above (``cts(setup_margin)``), since the flow's slack and the sign-off's
differ by up to a few tens of picoseconds. Second layout (``c8e94db``): setup +0.175 ns, hold
+0.012 ns at the fast corner in the flow's own report; the sign-off's slack check gave +0.290 and
+0.053 ns (``signoff run --only slack,electrical``, 09:50 UTC).

The partition's whole sign-off with ``--record`` (``dcb7385``'s configuration, 10:22 to 11:04 UTC)
ended in SIGNOFF PASS with 30 checks: setup +0.290 ns, hold +0.053 ns at 6.666 ns, 26.832 mW on the
workload at 150 MHz against the goal of 31.2, frozen ports and outline against release 1.5's
partition, coverage 100.00% of lines and 99.40% of branches, mutants 90.0% and 95.0% of control.
An earlier whole run (09:55 UTC, stopped at 10:22) failed only the bench, gatesim and power on the
workload's first stream word, one cycle later than the bench expected; the bench patch now expects
the queue's extra cycle.

Top
---

First layout of ``fantail_olc_f150`` (``c8e94db``, 09:46 UTC) on the partition's views: setup
+0.672 ns after the tree's repair with no endpoint within 0.5 ns of failing, no overflow at global
routing, and on the routed database setup +0.652 ns, hold +0.097 ns and no router violation. The
capture strips held the bias SRAMs' output registers within 16 um of the macros' pin edges, and the
two-cycle queue reads kept +5.47 ns. The sign-off's slack check gave +0.663 and +0.095 ns.

The own clock-tree check on that layout failed one budget: the top's registers came 0.224 ns after
the partitions' mean register latency (budget 0.15). The tree builder had given the top seven levels
below the branch end (release 1.5: six), so every top register was late by about one level, and the
plan's balance only slows an early top. Three layouts of a scratch copy of the level, each judged at
the tree and at global routing (11:10 to 11:26 UTC):

.. list-table::
   :header-rows: 1

   * - Change
     - Levels
     - Top mean / partitions' mean (ns)
     - Global routing
   * - buf_8 and buf_16 only in the top's trees
     - 5
     - 1.974 / 2.005
     - 1 edge over capacity at the first bias SRAM's control pins (2527, 115 um), where a buf_16
       leaf drove the BIST clock pin alone
   * - the same, with the partition's 100 rounds against overflow
     - 5
     - 1.974 / 2.005
     - the same edge over
   * - the same, with Metal2 kept at 0.40 instead of 0.45
     - 5
     - 1.974 / 2.005
     - the same edge over
   * - sink clusters driven by buf_8, the rest of the tree as before
     - 6
     - 1.945 / 2.005
     - no overflow

The last went into the level (``0a15435``): routed setup +0.631 ns and hold +0.088 ns, no router
violation, the routed balance slowed one branch buffer to buf_8 and left the farthest top register
0.096 ns from the partitions' mean; the own clock-tree check gives 0.121 ns (budget 0.15), insertion
2.074 ns and skew 0.371 ns at the slow corner. The netlist is proved equal to revision 5's RTL.

Record runs
-----------

The top's whole sign-off with ``--record`` on that layout (``0a15435``'s configuration, 11:32 to
12:26 UTC) ended in SIGNOFF PASS with 31 checks: setup +0.670 ns and hold +0.096 ns at 6.666 ns,
every clock item (the port registers within the window of the mean), the frozen check against
release 1.5's top (ports, pins, pin order, outline), the bank at 143.25 mW at 150 MHz against the
goal of 159.0 with each partition copy at 26.84 mW, coverage 99.56% of lines and 98.72% of branches,
mutants 90.0% and 95.0% of control (survivors 1, 12, 25 and 105, release 1.5's 1, 11, 24 and 105
renumbered), DRC and LVS clean. A first record run on the layout before the tree change was stopped
at 11:26 once the own clock-tree check had failed on it.

The own checks on the final layouts (``make f150-checks``, 11:38 to 11:59 UTC) all pass: flat timing
+0.244 ns setup and +0.012 ns hold, insertion 2.074 ns and skew 0.371 ns, the top's registers 0.121
ns from the partitions' mean, IR 0.627% and 0.679% at 1.25 times the 150 MHz peak, the worst supply
EM figure 51.3% (a partition Via1 array), the trunk stub's 2x3 via 30.4%, the largest tap 50.1 mA,
scan flush of 4 and 20 chains, the four-state reset in three orders, BIST of the 16 SRAMs on the
final netlists, the top's views against flat timing, spare reach 290.1 and 349.6 um, the reset
crossings and the timed sample-reset sweep at both corners (0 of 2,406 steps fail).

Release run
-----------

release-9 is ``make signoff THREADS=8`` of ``378981e`` in a clean clone with an empty build folder
(12:38:52 to 14:40:34 UTC), with ``bash .ci/run`` of the same commit beside it at a lower priority
(80 passed, 0 failed, 0 skipped, 12:39 to 13:12 UTC). Every step passed (runs/release-9.txt): the
layouts of releases 1.0 to 1.5 (release 1.5's ``final.def`` files the same bytes as release-8's),
both 150 MHz levels (the same bytes as the record runs' layouts), both equivalence proofs, the
proofs against revision 4 and their bad inputs, the latency measurement, the partition's sign-off
(31 checks, 13:02 to 13:28), the own checks and their bad inputs, the top's sign-off (32 checks,
13:49 to 14:35), both levels' power at 125 MHz, the hand-off and its manifest's bad inputs. The
table of figures has 35 rows and none failed. Its package's 32 files are the same bytes as the
collection of 12:36 from the record runs' layouts. The before-and-after table against release-8 is
runs/before_after_f150.txt.
