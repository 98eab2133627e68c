====
Runs
====

Figures come from the commit named in each row. Slack is in ns at the slow corner for setup
and the fast corner for hold, on extracted parasitics where the stage is final.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-12ch
     - partition
     - synthesis, scan stitch (stopped: chains over 3,000)
     - --
     - --
     - --
     - --
     - --
     - 1,077,015 (synthesized)
   * - trial-6ch
     - partition
     - detailed placement
     - +1.041
     - 0
     - -0.172 (ideal clocks)
     - --
     - --
     - 549,618 (synthesized)
   * - split-dump
     - partition
     - synthesis
     - -0.566 (ideal clocks, no repair)
     - -24.5
     - --
     - --
     - --
     - 503,590 (synthesized)
   * - part-final-1 (f0b9fcf)
     - partition
     - GDS and views
     - +1.328
     - 0
     - +0.058
     - 0
     - 0
     - 641,826
   * - part-final-2 (efef6c0)
     - partition
     - GDS and views, floorplan with tie cells counted
     - +1.065
     - 0
     - +0.061
     - 0
     - 0
     - 644,469
   * - top-route-1 (659abdd)
     - top
     - filled, extracted, on stand-in partition views
     - +0.654
     - 0
     - -0.215
     - 124
     - 0
     - --
   * - part-final-3 (ed8dbc9)
     - partition
     - GDS and views, clock pin at twice the minimum width
     - +1.253
     - 0
     - +0.058
     - 0
     - 0
     - 636,078
   * - top-final-1 (be3401f)
     - top
     - merged GDS on part-final-3's views, drawn trunk, final gate
     - +0.546
     - 0
     - +0.097
     - 0
     - 0
     - 402,233 (top's own cells)
   * - part-signoff-3 (caaeb86)
     - partition
     - whole sign-off, SIGNOFF PASS
     - +1.290
     - 0
     - +0.070
     - --
     - 0
     - 636,078
   * - top-signoff-1 (3c7a454)
     - top
     - whole sign-off, SIGNOFF PASS
     - +0.609
     - 0
     - +0.101
     - --
     - 0
     - 402,233
   * - part-signoff-4 (6f9e408)
     - partition
     - whole sign-off with the new bench checks, SIGNOFF PASS
     - +1.290
     - 0
     - +0.070
     - --
     - 0
     - 636,078
   * - top-signoff-2 (6f9e408)
     - top
     - whole sign-off with the new bench checks, SIGNOFF PASS
     - +0.609
     - 0
     - +0.101
     - --
     - 0
     - 402,233
   * - release-1 (e56f981)
     - partition
     - make signoff: layout, own checks, whole sign-off with the release bars, SIGNOFF PASS
     - +1.290
     - 0
     - +0.070
     - --
     - 0
     - 636,078
   * - release-1 (e56f981)
     - top
     - make signoff: layout, own checks, whole sign-off with the release bars, SIGNOFF PASS
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 402,675
   * - eco1-part-record (e619e37)
     - partition ECO 1
     - whole sign-off with --record, SIGNOFF PASS (extra DRC rules included)
     - +0.762
     - 0
     - +0.069
     - --
     - 0
     - 634,512
   * - eco1-top-record (e619e37)
     - top ECO 1
     - whole sign-off with --record; DRC's extra rules stopped after 52 minutes, LVS and levels
       found the release partition's run (mended in the configuration), SIGNOFF FAIL
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 403,223
   * - release-2 (507acfa)
     - partition ECO 1
     - make signoff: release layouts, ECO 1, failing case, own checks, sign-off with the release
       bars, SIGNOFF PASS
     - +0.762
     - 0
     - +0.069
     - --
     - 0
     - 634,512
   * - release-2 (507acfa)
     - top ECO 1
     - make signoff: as above, SIGNOFF PASS
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 403,223
   * - spares-part-record (9b7e0b2)
     - partition spares
     - whole sign-off with --record (DRC with the kit's extra rules), SIGNOFF PASS
     - +0.766
     - 0
     - +0.069
     - --
     - 0
     - 640,423
   * - spares-top-record (9b7e0b2)
     - top spares
     - sign-off with --record, every check but drc, 30 passed, SIGNOFF PARTIAL
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 408,149
   * - spares-top-drc (9b7e0b2)
     - top spares
     - drc alone with the kit's extra rules, to its end in 34 minutes, 862 rules, no marker
     - --
     - --
     - --
     - --
     - 0
     - 408,149
   * - release-3 (0cdeb85)
     - partition spares
     - make signoff: release layouts, ECO 1, spares, equivalence, own checks and spare reach,
       sign-off with the release bars, SIGNOFF PASS
     - +0.766
     - 0
     - +0.069
     - --
     - 0
     - 640,423
   * - release-3 (0cdeb85)
     - top spares
     - make signoff: as above, SIGNOFF PASS
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 408,149
   * - eco2-top-dev (f807b3e)
     - top ECO 2
     - first mapping (clock buffer on leaf 131), built and checked, not recorded: clock-tree check
       failed its top-sink budget (0.281 ns against 0.15)
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 408,149
   * - eco2-top-record (c70db4e)
     - top ECO 2
     - whole sign-off with --record (DRC with the kit's extra rules), SIGNOFF PASS, 31 checks
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 408,149
   * - eco2-checks (c70db4e)
     - both, release 1.3
     - make eco2-checks and eco2-checks-bad: every own check passes, every bad input fails
     - flat +0.453
     - 0
     - flat +0.058
     - --
     - --
     - --
   * - release-4 (98cbc71)
     - both, release 1.3
     - make signoff: every step passed, both sign-offs SIGNOFF PASS, 34 figures, but handoff-bad
       failed (it read release 1.2's checks' folder); run again as release-5
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 408,149
   * - release-5 (03ec882)
     - partition spares
     - make signoff of release 1.3: release layouts, ECO 1, spares, ECO 2, cases, equivalence, own
       checks, sign-off with the release bars, SIGNOFF PASS
     - +0.766
     - 0
     - +0.069
     - --
     - 0
     - 640,423
   * - release-5 (03ec882)
     - top ECO 2
     - make signoff: as above, SIGNOFF PASS, 32 checks
     - +0.597
     - 0
     - +0.102
     - --
     - 0
     - 408,149
   * - lp-part-dev (0e8a842 to f462232)
     - partition low power
     - builds of the level, not recorded: global route one track over on single edges with every
       halo tried, until the Metal2 and Metal4 reserves of 0.5 and 0; then the spare stage without
       flop-wide free runs until the spare room; then pins not release 1.3's (frozen check, 62
       pins) until they were copied (runs/lp.rst)
     - --
     - --
     - --
     - 1 to 0
     - --
     - --
   * - lp-top-dev (2cd37bb to 2ed0579)
     - top low power
     - builds of the level, not recorded: spare groups without flop-wide runs (radius 60 um), three
       trunk opens with the copied pins (the trunk's jog), the top's gated registers 1.1 ns late
       (gates taken out)
     - +0.239 to +0.578
     - 0
     - +0.093
     - 0
     - 3 to 0
     - --
   * - lp-part-record (f462232)
     - partition low power
     - whole sign-off with --record (DRC with the kit's extra rules), SIGNOFF PASS, 30 checks,
       22.433 mW
     - +1.074
     - 0
     - +0.066
     - 0
     - 0
     - 644,515
   * - lp-top-record (9e1daa5)
     - top low power
     - whole sign-off with --record, SIGNOFF PASS, 31 checks, bank 116.95 mW
     - +0.587
     - 0
     - +0.094
     - 0
     - 0
     - 409,142
   * - lp-checks (9e1daa5)
     - both, release 1.4
     - make lp-checks and lp-checks-bad: every own check passes, every bad input fails
     - flat +0.578
     - 0
     - flat +0.039
     - --
     - --
     - --
   * - release-6 (7f69b2d)
     - both, release 1.4
     - make signoff: every step passed, both sign-offs SIGNOFF PASS, 34 figures, but handoff-bad
       failed (it read release 1.3's checks' folder); run again as release-7
     - +0.587
     - 0
     - +0.094
     - 0
     - 0
     - 409,142
   * - release-7 (8d7637f)
     - partition low power
     - make signoff of release 1.4: release 1.3's layouts, the low-power levels, proofs, gate
       activity, equivalence, own checks, sign-off with the release bars, SIGNOFF PASS, 22.433 mW
     - +1.074
     - 0
     - +0.066
     - 0
     - 0
     - 644,515
   * - release-7 (8d7637f)
     - top low power
     - make signoff: as above, SIGNOFF PASS, 32 checks, bank 116.95 mW
     - +0.587
     - 0
     - +0.094
     - 0
     - 0
     - 409,142
   * - eco3-dev (58c0de7 to 2312498)
     - top ECO 3
     - builds of the level, not recorded: stopped on a held-layer net (Metal5), then equivalence
       failed on apb_prdata[1] (G1), the four-state reset check failed (G7), spare reach failed
       twice on single spares (runs/eco3.rst)
     - +0.587
     - 0
     - +0.094
     - 0
     - 0
     - --
   * - eco3-top-record (2312498)
     - top ECO 3
     - whole sign-off with --record, SIGNOFF PASS, 31 checks, bank 116.95 mW, 38 nets rerouted
     - +0.587
     - 0
     - +0.094
     - 0
     - 0
     - 409,142
   * - release-8 (db5cc81)
     - partition low power
     - make signoff of release 1.5: every earlier layout, ECO 3, its case, the timed window, the
       reset-crossing check, equivalence, own checks, sign-off with the release bars, SIGNOFF PASS, 31 checks, 22.433 mW
     - +1.074
     - 0
     - +0.066
     - 0
     - 0
     - 644,515
   * - release-8 (db5cc81)
     - top ECO 3
     - make signoff: as above, SIGNOFF PASS, 32 checks, bank 116.95 mW, 38 nets rerouted
     - +0.587
     - 0
     - +0.094
     - 0
     - 0
     - 409,142

   * - f150-start (4abd307)
     - partition, release 1.5's RTL at 6.666 ns
     - final (runs/f150_start.rst)
     - +0.152
     - 0
     - +0.031
     - 0
     - 0
     - 648,788
   * - f150-start (4abd307)
     - top, release 1.5's RTL at 6.666 ns
     - global route: stopped, 9 edges over capacity beside the bias estimator; -0.686 after repair
     - -0.686
     - -81.715
     - -0.022
     - 9
     - --
     - 384,580 (arm)
   * - f150-dev (4abd307 to c8e94db)
     - partition 150 MHz
     - final twice: +0.025 with repair aimed at zero, +0.175 with 0.15 ns of margin (runs/f150.rst)
     - +0.175
     - 0
     - +0.012
     - 0
     - 0
     - --
   * - f150-partition-record (dcb7385)
     - partition 150 MHz
     - whole sign-off with --record, SIGNOFF PASS, 30 checks, 26.83 mW
     - +0.290
     - 0
     - +0.053
     - 0
     - 0
     - 649,751
   * - f150-dev (c8e94db to 0a15435)
     - top 150 MHz
     - routed, setup +0.652; the own clock-tree check failed the top sinks' budget (0.224 against
       0.15); three trials of the top's tree in a scratch level, one edge over at global route each,
       then buf_8 at the sink clusters (runs/f150.rst)
     - +0.652
     - 0
     - +0.097
     - 0
     - 0
     - --
   * - f150-top-record (0a15435)
     - top 150 MHz
     - whole sign-off with --record, SIGNOFF PASS, 31 checks, bank 143.25 mW at 150 MHz
     - +0.670
     - 0
     - +0.096
     - 0
     - 0
     - 420,201
   * - release-9 (378981e)
     - partition 150 MHz
     - make signoff of release 2.0: every layout of releases 1.0 to 1.5, the 150 MHz levels,
       equivalence, proofs, latency, own checks, sign-off with the release bars, SIGNOFF PASS, 31
       checks, 26.83 mW
     - +0.290
     - 0
     - +0.053
     - 0
     - 0
     - 649,751
   * - release-9 (378981e)
     - top 150 MHz
     - make signoff: as above, SIGNOFF PASS, 32 checks, bank 143.25 mW at 150 MHz, 121.49 mW at
       125 MHz; CI on the same commit 80 passed in 33 minutes
     - +0.670
     - 0
     - +0.096
     - 0
     - 0
     - 420,201
   * - fix21-dev (df2a7bc)
     - partition 150 MHz
     - global route stopped: shared ties at density 0.70, 3 gcell edges one to two tracks over at
       the east dump SRAM's corner (runs/fix21.rst)
     - +0.227
     - 0
     - +0.081
     - 3
     - --
     - --
   * - fix21-partition-record (cb34e5b)
     - partition 150 MHz
     - whole sign-off with --record, SIGNOFF OPEN, 29 checks passed, power goal open (31.45 mW in
       the sustained window), start 60.7%
     - +0.251
     - 0
     - +0.045
     - 0
     - 0
     - 646,364
   * - fix21-top-record (cb34e5b)
     - top 150 MHz
     - whole sign-off with --record, SIGNOFF OPEN, 29 checks passed, power goal and levels open
       (bank 162.91 mW in the sustained window)
     - +0.394
     - 0
     - +0.107
     - 0
     - 0
     - 421,200

Records
=======

Partition sizing
----------------
At 12 channels the partition synthesized to 55,477 cells and 13,394 flops. Four chains then
held 3,349 flops each, over the 3,000 limit, and the L would have been 12.5 mm2, so the scan
stitch stopped the run. At 6 channels the L came to 7.15 mm2, still over 7. Flops are 70% of a
channel, so the split dump register went in (159 flops a channel), which brought the
synthesized area from 549,618 to 503,590 um2 and the L to 6.64 mm2 (top floorplan stage,
partition 1025.76 x 1202.04 um).

Partition starting utilization
------------------------------
The utilization check measured 0.639 of the free core at the start against the plan's 0.62.
The floorplan had sized the core before the tie cells of the resetless flops were added (34,459
um2 of sg13g2_tiehi) and counted halos beyond the core edge. With both corrected the start
measures 0.622 and the partition is 1038.24 x 1213.38 um.

Whole sign-off of the partition (part-final-2)
----------------------------------------------
The first whole run gave SIGNOFF FAIL. Lines from its summary::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  bench        11 of 11 items passed, 76 s
    PASS  crossings    4 of 4 items passed, 88 s
    ERROR power        0 of 1 items passed, 91 s
    ERROR ir           0 of 1 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  macros       11 of 11 items passed, 98 s
    FAIL  coverage     3 of 4 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  corners      12 of 12 items passed, 107 s
    PASS  electrical   19 of 19 items passed, 107 s
    PASS  slack        39 of 39 items passed, 114 s
    PASS  clocks       10 of 10 items passed, 196 s
    PASS  exceptions   3 of 3 items passed, 196 s
    PASS  constrained  19 of 19 items passed, 196 s
    PASS  sdc          20 of 20 items passed, 196 s
    FAIL  gatesim      16 of 17 items passed, 1113 s
    OPEN  mutants      1 of 2 items passed, 1324 s
    PASS  rtl          6 of 6 items passed, 1331 s
    PASS  routing      6 of 6 items passed, 1331 s
    FAIL  lvs          11 of 12 items passed, 1466 s
    FAIL  drc          3 of 4 items passed, 2043 s
    ERROR record       0 of 1 items passed, 0 s

Bench, gate simulation (17 items), coverage, equivalence, rtl, crossings, slack in both modes
at every corner, clocks, electrical, routing, antenna, DRC and LVS passed; the failures of
coverage, gatesim, DRC and LVS were only stale pending rows, since removed. Power and IR did not
run, because the configuration named the workload run without its seed. Mutants caught 25 of
30 (85% needed); survivor 10 inverts the start condition inside the March BIST's element logic.
Setup slack was +1.095 ns and hold +0.079 ns. The record check needs runs/signoff.csv, which
no run has written yet.

Top, first route
----------------
On stand-in partition views the top routed with no router violations but 124 overflowed
gcell edges in the horizontal channel at the grid centre and near the neck, and -0.215 ns of
fast hold after extraction on scan_in into the partitions. Widening the gap between the queue
SRAMs from 60 to 110 um had taken the overflow down from 7,917. The trunk vias are single cuts,
not the 2x2 the plan asks for. These are open.

Final layouts
-------------
The partition flow (part-final-3, ``make final LEVEL=olc_partition THREADS=8``, commit
``ed8dbc9``, 18:03 to 18:09 on 2026-12-24) and the top flow on its views (top-final-1, ``make
place final LEVEL=fantail_olc THREADS=8``, commit ``be3401f``, rebuilt from the clock stage 18:34
to 18:35) both end with their final gate passing. Lines of the top's gate report::

    PASS  constraints: every object that the constraints name exists
    PASS  endpoints: no unconstrained endpoint (3 input ports read by nothing: apb_paddr[0], apb_paddr[1], apb_penable)
    PASS  macros: 8 macros fixed, inside the core, on the grid, legally oriented, apart
    PASS  supplies: 179628 supply pins on wired supply nets
    PASS  routes: 24016 signal nets routed
    PASS  router: no routing violation
    PASS  slack: setup slack 0.546 ns at slow
    PASS  slack: hold slack 0.097 ns at fast

The top's global route ended with no overflowed gcell edge (setup +0.571 ns, hold -0.011 ns before
the ECO); the ECO's hold repair brought hold to +0.097 ns. The top has 89,812 instances, the
partition 31,972.

Whole sign-off of the partition (part-signoff-3)
------------------------------------------------
``signoff run signoff/olc_partition.toml -j 6 --record`` on part-final-3's layout with the tree
of commit ``caaeb86``, 18:36 to 19:28, gave SIGNOFF PASS and wrote runs/signoff.csv. Lines of
its summary::

    PASS  bench        13 of 13 items passed, 1266 s
    PASS  coverage     3 of 3 items passed, 1268 s
    PASS  slack        39 of 39 items passed, 1273 s
    PASS  clocks       10 of 10 items passed, 1407 s
    PASS  routing      6 of 6 items passed, 1616 s
    PASS  rtl          6 of 6 items passed, 1702 s
    PASS  power        3 of 3 items passed, 1750 s
    PASS  lvs          11 of 11 items passed, 1796 s
    PASS  ir           2 of 2 items passed, 1850 s
    PASS  gatesim      20 of 20 items passed, 1957 s
    PASS  mutants      2 of 2 items passed, 2392 s
    PASS  drc          3 of 3 items passed, 2545 s
    SIGNOFF PASS olc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures: setup slack +1.290 ns (func, slow), hold +0.070 ns (fast), clock latency 1.281 ns
and skew 0.130 ns (slow), 32.12 mW at the workload, IR drop 0.030%, coverage 100% of lines and
branches, mutants 86.7% (control 90%). Survivors 10, 15, 27, 34, 93 and 94 are listed in the
README as known weaknesses of the bench.

Whole sign-off of the top (top-signoff-1)
-----------------------------------------
``signoff run signoff/fantail_olc.toml -j 8 --record`` on top-final-1's layout and merged GDS, with
the tree of commit ``3c7a454``, 19:29 to 20:21, gave SIGNOFF PASS and added the top's rows to
runs/signoff.csv. The levels check found part-signoff-3's PASS on the same GDS and RTL. Lines of
its summary::

    PASS  bench        14 of 14 items passed, 286 s
    PASS  slack        45 of 45 items passed, 286 s
    PASS  crossings    9 of 9 items passed, 290 s
    PASS  clocks       16 of 16 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 653 s
    PASS  gatesim      20 of 20 items passed, 1761 s
    PASS  power        4 of 4 items passed, 2230 s
    PASS  ir           2 of 2 items passed, 2300 s
    PASS  lvs          12 of 12 items passed, 2384 s
    PASS  mutants      2 of 2 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 2943 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fantail_olc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup slack +0.609 ns (func, slow), hold +0.101 ns (fast), sample-clock latency
1.892 ns (slow), 1.231 ns (typ) and 0.858 ns (fast) at the top's own registers, skew 0.113 ns,
155.7 mW at the workload with the partitions counted at 32.12 mW each, IR drop 0.547%, no DRC
violation on the merged GDS, coverage 99.55% of lines and 98.85% of branches, mutants 86.7%
(control 90%), 124,117 cells over both levels. The gate simulation ran the memory BIST on the
top's final netlist. Survivors 10, 16, 20, 23, 103 and 106 are listed in the README.

Bench checks for surviving mutants, and both sign-offs again (part-signoff-4, top-signoff-2)
--------------------------------------------------------------------------------------------
Commit ``6f9e408`` added two checks to the bench aimed at survivors of the top: reads of
``EPOCH_LEN`` with ``smp_clk`` stopped and restarted in half-cycle steps so that the answer lands
around the APB time-out (10 of 14 answered, 4 timed out, each with its own outcome), and the bias
history words of one estimate, checked before BIST and cleared after it. Run directly on the
mutated designs, neither caught its mutant (top 16 and 10); the README gives what was found of
every survivor. The bench still has 10 runs and simulates in 16.6 s (partition's run) and
14.9 s (top's run).

Both whole sign-offs were run again on the same layouts with the new bench:
``signoff run signoff/olc_partition.toml -j 12 --record``, 21:21 to 21:57, and
``signoff run signoff/fantail_olc.toml -j 12 --record``, 21:57 to 22:43, with the tree of commit
``6f9e408``. Both gave SIGNOFF PASS with the same figures as before (the record file did not
change), the same coverage and the same survivors. The partition's lines::

    PASS  gatesim      20 of 20 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 2123 s
    SIGNOFF PASS olc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's lines::

    PASS  gatesim      20 of 20 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 2380 s
    PASS  drc          3 of 3 items passed, 2726 s
    SIGNOFF PASS fantail_olc: 30 passed; not applicable: frozen, rebuilt, faults, record


Project checks (checks-final)
-----------------------------
``make -k checks THREADS=8`` on top-final-1 and part-final-3, 18:36 to 18:45: every check passed
(scan flush of 4 and 20 chains, reset on the RTL in three orders, TopMetal2 spacing, utilization,
flat timing in both modes, clock tree at three corners, EM and IR). The supply runs were made
again from 19:41 (``make check-supply-runs check-em check-ir THREADS=4``) after the top's
configuration took the partition's power of 32.12 mW from part-signoff-3; all passed. Lines::

    PASS  flat-timing func slow setup: worst slack 0.546 ns, u_bias_estimator.u_rotate.hold_valid$_DFF_PN0_/Q to u_bias_estimator.u_rotate.gain_high[31]$_DFF_P_/D
    PASS  flat-timing func fast hold: worst slack 0.058 ns, u_part0/u_drain.sram_addr[0]$_DFF_P_/Q to u_part0/u_dump_sram0.u_macro/A_ADDR[0]
    PASS  clock-tree slow insertion: 1.968 ns at u_register_file.shadow_enable[18]$_DFFE_PN0P_/CLK (limit 5.1)
    PASS  clock-tree slow skew: 0.369 ns with common-path credit, u_register_file.shadow_enable[18]$_DFFE_PN0P_/CLK late against u_part1/u_dump_sram0.u_macro/A_BIST_CLK early (limit 0.8)
    PASS  em clock trunk worst via: smp_clk_stub trunk_via1_2x2 at (1051.26, 1233.96), 4 cuts, 0.0232 mA, 40.2% of the DC limit
    PASS  em clock trunk width: every piece at twice the minimum width or more
    PASS  em fantail_olc VDD worst wire: Metal1 (2115.40, 1229.13)-(2115.66, 1228.50), 0.064 mA in 0.16 um, 39.9% of the DC limit
    PASS  em fantail_olc VSS taps: 162.14 mA in all at 1.25 times, against 161.39 mA for the top's 26.5 mW and 4 partitions of 32.1 mW
    PASS  ir both levels VDD: 0.674% at 1.25 times peak, top and partition added (limit 2.0%)
    PASS  ir both levels VSS: 0.720% at 1.25 times peak, top and partition added (limit 2.0%)
    PASS  topmetal2: no TopMetal2 within 5.0 um of a line wider than 5.0 um over more than 50.0 um

The four-state reset check on the final netlists (``make check-reset-netlist``), outside
``make checks``, ran at 19:58 and passed with both resets first and with the APB reset first. With
the sample reset first it found 70,867 unknown control outputs, as before; it stays a listed miss
(signoff/pending, reset_x_sample_first).

APB slave reset guard (commit 29fff90)
--------------------------------------
Failing case: ``make check-reset-netlist`` on the placed netlists of the layouts of ``be3401f``,
order 'sample reset first' (``smp_rst_n`` released before ``apb_presetn`` was ever asserted):
70,867 unknown control outputs (``dump_tvalid``, ``dump_tlast``, ``apb_pready``). The change
resets the APB slave by either reset and refuses accesses through a sample reset from a register
of its own (README, RTL freeze). Before it was committed it was built and run in a separate work
tree on ``aced227`` with the change: the bench's 14 runs passed (``signoff run --only
design,bench``), the reset check passed in all three orders on the RTL and on the placed
netlists, its bad input still failed, and ``signoff run --only
crossings,rtl,structure,equiv,slack,electrical,clocks,constrained,exceptions,sdc`` passed on the
rebuilt top (crossings 9 of 9, once the sample reset's crossing entry was made a reset crossing).

On this machine both levels were then rebuilt from ``29fff90`` (``make place final``, 8 threads,
partition 23:43 to 23:45, top 23:45 to 23:48 on 2026-12-24; the top again at 00:05 after a nested make had spoilt its stamps, to the same final DEF) and the reset check run on the final
netlists (``make check-reset-netlist`` with the final databases, ended 23:53)::

    PASS  reset-x netlist, first resets both: no unknown control output after each reset alone and both, at their minimum lengths
    PASS  reset-x netlist, first resets smp_first: no unknown control output after each reset alone and both, at their minimum lengths
    PASS  reset-x netlist, first resets apb_first: no unknown control output after each reset alone and both, at their minimum lengths
    reset check: 3 runs, 0 failed

Bench checks for the survivors, and the epoch figure (commit cdc801b)
----------------------------------------------------------------------
Mutated designs from ``signoff run signoff/LEVEL.toml --only mutants -j 4`` (with the bench of
``29fff90``, ended 23:50 and 23:55 on 2026-12-24; again with the new bench, ended 01:08 and 01:12
on 2026-12-25; each mutant's run
repeated by its ``mutants/runs/NUMBER.log.cmd`` with ``+signoff_mutant=N``). The top's numbers
after the reset change were matched by description; only top 23 moved (now 22).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check added
     - Result on the mutated design
   * - partition 27
     - restart 20 samples before a strobe, ``smp_clk`` slowed around the boundary
     - caught, ``test=restart,seed=8``: ``stream: word 19 of epoch 0 got 0000147143fffa8a ...
       expected 0000147143000a8a``
   * - partition 94
     - sample reset in the middle of the drain
     - caught, ``test=resets``: ``partition 0 dump word 5 after a reset in the drain: 83bfffee,
       expected c38000c1``
   * - partition 15
     - first read after a sample reset, ``smp_clk`` stopped after the release
     - not caught
   * - top 16
     - answer stepped across the APB time-out, length, data and the next read checked
     - caught, ``test=registers,seed=6``: ``ID read 30 cycles after a stepped read (placement 4)
       ended with status 1 and 000007d0``
   * - top 20
     - first word of each epoch at ``b + 20N + 79``
     - caught, ``test=workload,seed=1``: ``first word of epoch 0 left 199 cycles after its
       boundary, expected 200``
   * - top 22 (formerly 23)
     - carrier-frequency write in the cycle before the strobe and in the strobe's cycle
     - not caught

With the new bench the mutants item gave: partition 44 caught, 2 hung, 4 survived (10, 15, 34,
93); top 44 caught, 2 hung, 4 survived (10, 22, 103, 106). No mutant caught before survives.

The epoch: a probe of the time base in a scratch copy of the bench read 2,000 cycles between
strobes every time. The old figure (1,998) was the rounded mean spacing of the epochs' last
words, which register accesses ahead of the collector had pushed back (601 cycles after the
strobe for epochs 0 to 2, then 589, 588 and 587). The bench now measures the first words of
consecutive epochs and asserts that they are ``EPOCH_LEN`` apart: ``FIGURE epoch_cycles 2000``.
``signoff run --only design,bench`` passed at both levels (top 14 of 14 runs, partition 13 of 13
items; bench time about 19 s).

Release run (release-1)
-----------------------
A first try of ``make signoff THREADS=8`` from a clean clone of ``ad2bd8d`` into an empty build
folder (02:06 to 02:19 on 2026-12-25) built both levels and passed the own checks, their bad
inputs and the hand-off, but both whole sign-offs stopped at once: the sign-off refuses
``--record`` together with ``--release`` ("CI and releases compare figures with the record; write
it in a run of your own"). The record was then written in runs of its own (commit ``891ed85``:
``--only constrained,exceptions`` at the top, ``--only bench`` at both levels) and ``--record``
taken out of the target (``e56f981``).

release-1 is ``make signoff THREADS=8`` from a clean clone of ``e56f981`` into an empty build
folder, from 02:34:12 on 2026-12-25. Its steps (build/release/steps.txt)::

    release sign-off of e56f981, from 2026-12-25 02:34:12 UTC
    PASS  partition (02:34:12 to 02:36:05 UTC), log in build/release/partition.log
    PASS  top (02:36:05 to 02:38:14 UTC), log in build/release/top.log
    PASS  checks (02:38:14 to 02:46:22 UTC), log in build/release/checks.log
    PASS  checks-bad (02:46:22 to 02:46:53 UTC), log in build/release/checks-bad.log
    PASS  signoff-olc_partition (02:46:53 to 03:18:17 UTC), log in build/release/signoff-olc_partition.log
    PASS  signoff-fantail_olc (03:18:17 to 03:59:53 UTC), log in build/release/signoff-fantail_olc.log
    PASS  handoff (03:59:53 to 04:01:06 UTC), log in build/release/handoff.log
    PASS  pictures (04:01:06 to 04:01:09 UTC), log in build/release/pictures.log
    release sign-off ended 2026-12-25 04:01:09 UTC

The own checks (build/release/checks.log), among them::

    PASS  flat-timing func slow setup: worst slack 0.583 ns, u_dump_queue.u_sram1.u_macro/A_DOUT[60] to u_dump_queue.u_sram1.dout_q[60]$_DFF_P_/D
    PASS  flat-timing func fast hold: worst slack 0.058 ns, u_part2/u_drain.sram_addr[0]$_DFF_P_/Q to u_part2/u_dump_sram0.u_macro/A_ADDR[0]
    PASS  clock-tree slow insertion: 1.994 ns at u_dump_queue.skid_odd[0][34]$_DFFE_PP_/CLK (limit 5.1)
    PASS  clock-tree slow skew: 0.395 ns with common-path credit, u_dump_queue.skid_odd[0][34]$_DFFE_PP_/CLK late against u_part1/u_dump_sram0.u_macro/A_BIST_CLK early (limit 0.8)
    PASS  ir both levels VDD: 0.674% at 1.25 times peak, top and partition added (limit 2.0%)
    PASS  ir both levels VSS: 0.742% at 1.25 times peak, top and partition added (limit 2.0%)
    PASS  view-timing slow view arcs: 13 inputs smp_clk, 48 inputs apb_pclk, 66 outputs smp_clk, 34 outputs apb_pclk, 2 clock pins, 5 untimed inputs as wanted (210 pins; ...)
    PASS  view-timing slow dump_tdata[63] setup: slack from the clock pin, model 0.763 ns, flat 0.764 ns, difference -0.001 ns (tolerance 0.020)
    PASS  view-timing slow apb_pwdata[31] hold: slack from the clock pin, model 0.125 ns, flat 0.129 ns, difference -0.004 ns (tolerance 0.020)
    reset check: 3 runs, 0 failed

Memory BIST on the final netlists (``make check-bist-netlist``, part of ``make checks``): the
top's final netlist with the four partitions' final netlists and the kit's SRAM and cell models,
BIST started by a write of ``BIST_CTRL`` over APB and ``BIST_STATUS`` polled to its end::

    BISTNET start done at smp_clk cycle 72
    BISTNET status 00000000000000000000000000000010 done after 5175 smp_clk cycles and 207 reads
    BISTNET sram bist_netlist_tb.dut.u_dump_queue.u_sram0.u_macro.probe writes 2560 reads 2560 unknown 0
    PASS  bist-netlist fantail_olc u_dump_queue.u_sram0.u_macro: queue SRAM 0 (512x64_c2_bm_bist), fail bit 2 clear, 2560 writes and 2560 reads
    PASS  bist-netlist u_part3 u_dump_sram1.u_macro: dump SRAM 1 (256x32_c2_bm_bist), fail bit 17 clear, and fail bit 4 in its partition's register, 1280 writes and 1280 reads
    PASS  bist-netlist: 16 of 16 SRAMs pass, done read 5175 smp_clk cycles (41.4 us) after the start, simulation 1.7 s, log in build/checks/bist_netlist/simulation.log

Its bad input (``make check-bist-netlist-bad``, part of ``make checks-bad``), with bit 5 of word
200 stuck at 1 in run-time copies of the SRAM model for dump SRAM 0 of ``u_part2`` and queue SRAM 1
of the top::

    FAIL  bist-netlist fantail_olc u_dump_queue.u_sram1.u_macro: queue SRAM 1 (512x64_c2_bm_bist), BIST_STATUS fail bit 3 set, 2560 writes and 2560 reads
    FAIL  bist-netlist u_part2 u_dump_sram0.u_macro: dump SRAM 0 (256x32_c2_bm_bist), BIST_STATUS fail bit 13 set; fail bit 3 set in its partition's register, 1280 writes and 1280 reads
    FAIL  bist-netlist: 2 of 16 SRAMs failed, done read 5175 smp_clk cycles (41.4 us) after the start, simulation 2.0 s, log in build/checks/bist_netlist/bad/simulation.log
    PASS  bist-netlist-bad: fails as expected, 3 FAIL lines in build/checks/bist_netlist/bad.log

The sign-off's gate simulation runs the bench, BIST run included, on each level's synthesized and
final netlist with the other level in RTL: the partition's sign-off covers the 12 partition SRAMs
on partition gates (the top in RTL), the top's covers the 4 top SRAMs on top gates (the
partitions in RTL). The check above is the only run of both final netlists together.

Every bad input failed as expected (build/release/checks-bad.log)::

    PASS  scan-flush-bad: fails as expected, 1 FAIL lines in build/checks/bad/scan.log
    PASS  reset-x-bad: fails as expected, 3 FAIL lines in build/checks/bad/reset.log
    PASS  topmetal2-bad: fails as expected, 4 FAIL lines in build/checks/bad/topmetal2.log
    PASS  flat-timing-bad: fails as expected, 1 FAIL lines in build/checks/bad/flat_timing.log
    PASS  clock-tree-bad: fails as expected, 2 FAIL lines in build/checks/bad/clock_tree.log
    PASS  em-bad: fails as expected, 4 FAIL lines in build/checks/bad/em.log
    PASS  ir-bad: fails as expected, 5 FAIL lines in build/checks/bad/ir.log
    PASS  gate-bad: fails as expected, 8 FAIL lines in build/checks/bad/gate.log
    PASS  bist-netlist-bad: fails as expected, 3 FAIL lines in build/checks/bist_netlist/bad.log
    PASS  top-views-bad: fails as expected, 22 FAIL lines in build/checks/bad/top_views.log

runs/supply_reports.txt holds excerpts of the four supply reports and the tap table of this run.

The partition's whole sign-off (``signoff run signoff/olc_partition.toml --release -j 8``,
02:46:53 to 03:18:17)::

    PASS  slack        39 of 39 items passed, 1228 s
    PASS  gatesim      20 of 20 items passed, 1730 s
    PASS  lvs          11 of 11 items passed, 1763 s
    PASS  drc          3 of 3 items passed, 1791 s
    PASS  mutants      2 of 2 items passed, 1881 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS olc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup slack +1.290 ns, hold +0.070 ns, die area 1,259,780 um2 (goal at most 1,260,000),
coverage 100% of lines and branches, mutants 90.0% of all and 95.0% of control logic (survivors
10, 15, 34 and 93), power 32.13 mW, epoch 2,000 cycles.

The top's whole sign-off (``signoff run signoff/fantail_olc.toml --release -j 8``, 03:18:17 to
03:59:53), with DRC and LVS of the GDS merged with the four partition copies::

    PASS  slack        45 of 45 items passed, 272 s
    PASS  gatesim      20 of 20 items passed, 1721 s
    PASS  lvs          12 of 12 items passed, 2275 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  mutants      2 of 2 items passed, 2491 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fantail_olc: 31 passed; not applicable: frozen, rebuilt, faults

Figures: setup slack +0.597 ns, hold +0.102 ns, die area 7,821,922 um2 (goal at most 7,822,000),
coverage 99.17% of lines and 98.69% of branches, mutants 93.3% of all and 90.0% of control logic
(survivors 10, 22, 103 and 106), power 155.76 mW with the partitions at 32.12 mW each, mean
``smp_clk`` arrival at the top's registers 1.878 ns (slow), 1.214 ns (typical), 0.842 ns (fast),
124,189 cells over both levels. Both records compared equal (record 17 of 17 at each level).

The table that ends the run is committed as runs/release-1.txt; the hand-off manifest as
runs/handoff_manifest.tsv (30 files), and the pictures runs/top.png and runs/partition.png are
this run's.
