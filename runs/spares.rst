===========
Spare cells
===========

Release 1.2 puts groups of spare cells into release 1.1's routed layouts of both levels (commit
``507acfa``), as a base-layer change that moves, resizes and removes no released cell, so that
the next change can be made in the metal layers alone. The plan is the specification's section
Spare cells (Fantail-OLC plan), committed as ``6a06ce6`` before the first run of the insertion
stage; its mix, count, places, ties and frozen bounds are not repeated here.

Steps
=====

Partition (``make final LEVEL=olc_partition_spares``), from ``build/olc_partition_eco1/05_final.odb``:

1. ``01_pattern`` (``flow/spares/pattern.tcl``): the group places by query, written to
   ``spare_points.txt``; the layout is not changed.
2. ``02_insert`` (``flow/spares/insert.tcl``): each group's 18 spares at the free sites nearest
   an anchor, within 30 um of it; the anchor is the free run within 30 um of the group's place
   (widened step by step where none is there) that is wide enough for a register and has the
   most free width round it. The inputs, taken from left to right, go eight to a tie cell at the
   middle of its inputs. Only the tie nets are routed, on Metal1 and Metal2 (``set_net_routing``;
   the stage's routing range reaches down to Metal1, which the design's leaves out, and the global
   router counts every track of the two layers). A tie net that the router takes off those layers
   has its group's inputs shared out anew among its ties and is routed again, up to ten rounds.
   The router moves neighbours to make way, and more besides; every neighbour then goes back to
   its wiring from before the route but those that break a rule beside the tie wires, found by a
   design-rule check of the spliced layout in a session of its own, round by round
   (``flow/spares/restore.py``, ``flow/spares/check_def.tcl``).
3. ``03_final`` and the views, GDS, final gate and picture, as at release 1.1.

Top (``make final LEVEL=fantail_olc_spares``), from ``build/fantail_olc_eco1/04_repair.odb`` with
the spared partition's views: the same two stages, then the final report, views (a copy of the
release's view script that leaves the spares' open outputs out of the parasitic count), merged
GDS and final gate.

How the stage came to this
--------------------------

Each fix below came from a run of the stage on the partition on 2026-12-25 between 14:00 and
14:30 UTC, after the plan's commit; none changed a plan figure.

- With the design's routing range (Metal2 to Metal5) the router took 239 pieces of tie wire to
  Metal3; with Metal1 in the stage's range, 36; with each tie at the middle of its inputs, 10;
  with the global router counting every track of Metal1 and Metal2, none.
- That layout's frozen check counted 382 rerouted nets against the plan's bound of 324: the
  router had moved 274 neighbours. Holding every other net fixed left 84 violations beside the
  tie wires, so some neighbours must move. Putting every neighbour back but those that then break
  a rule brought the count within the bound.
- The reach check then measured 306.6 um from a register to the nearest ``a21oi`` spare against
  the plan's 300 um: the placement bounded a group's cells in y only, and a group spread over
  59 um. Holding each group within 30 um of an anchor brought it to 286.4 um.

Figures of the stages
---------------------

From the stages' reports (``reports/spare_insert.txt``), the same in the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Groups, cells added (spares and ties), tie nets
     - 18, 432, 108
     - 15, 360, 90
   * - Largest and mean distance of a group's cell from its anchor
     - 44.6 um, 12.7 um
     - 30.9 um, 11.3 um
   * - Neighbours that the router moved / that keep the router's wiring
     - 318 / 195
     - 180 / 134
   * - Rounds of the tie layers / of the splice
     - 4 / 4
     - 5 / 2
   * - Routing and antenna violations, tie wires off Metal1 and Metal2
     - 0, 0, 0
     - 0, 0, 0

Frozen check and goals
======================

The sign-off's frozen check compares each spared layout with release 1.1's final DEF of its level
and keeps ports, pins, pin order, outline, clock tree and placement; it excepts only the spare
registers (``spare_g*_sdfrbpq_1_*``), which its clock-tree item counts as added sinks although
their clock pins are tied low (36 in the partition, 30 at the top). The goals are the plan's
bounds, written before the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Goal
     - Top
     - Goal
   * - ``cells_added``
     - 432
     - exactly 432
     - 360
     - exactly 360
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
     - 0
     - 0, 0, 0
     - 0
   * - ``nets_rerouted``
     - 303
     - at most 324
     - 224
     - at most 270

The same figures came out in the record runs and in release-3.

Equivalence, reach and views
============================

- Equivalence (``make spares-equiv``): both spared netlists proved equal to ECO 1's patched RTL by
  the equivalence checker, with the spare and fill cells unread (partition 9 s, top 6 s); the
  sign-off's ``equiv`` (against ECO 1's synthesized netlist) and ``rtl`` pass at both levels, and
  its ``gatesim`` runs the bench on the spared netlists from three random starts and from all ones,
  22 of 22 items passing at each level.
- Spare reach (``make check-spare-reach`` on the final layouts): every register to the nearest
  spare of each kind, at most 286.4 um in the partition (a ``phase`` register of channel 1's code
  NCO to an ``a22oi``, bound 300 um) and 375.7 um at the top (a register of the bias estimator's
  rotation to a ``buf_4``, bound 400 um); the register file's registers have a group 58.8 um from
  their centre and the APB slave's 113.4 um. Its bad input, the partition without the group whose
  loss reaches farthest (``spare_g11``), reaches 451.4 um and fails as expected; on release 1.1's
  layouts, which have no spares, the check cannot run and fails.
- The partition's views against release 1.1's: the LEF abstract has the same 143 pins with the
  same shapes, the same obstructions and header, but lists the supply pins ``VDD`` and ``VSS``
  first (the spared database is read back from DEF, which orders them so), so it is not the same
  bytes. The Liberty views at the three corners have the same 705 timing arcs on the same pins;
  their values differ by at most 15 ps (slow: the hold constraint of ``rsp_in_data[19]``), 8 ps
  (typical) and 4 ps (fast), from neighbours that the router moved. The top was timed and signed
  off on these views, and the flat-timing check times both levels together.

Record runs
===========

Both spared levels were signed off whole with ``--record`` on the layouts that commit ``9b7e0b2``'s flow builds (the
configurations of ``8a7312c`` and ``9b7e0b2``, the top's with the partition's power of that run),
and their figures were committed to runs/signoff.csv (``1b5b639``):

- Partition, ``signoff run signoff/olc_partition_spares.toml --record -j 8``, 14:30 to 15:02 UTC:
  SIGNOFF PASS, 30 checks passed, frozen and goals among them, DRC with the kit's extra rules
  (the run is not a release run); setup +0.766 ns, hold +0.069 ns, power 32.137 mW, mutants as at
  release 1.1 (survivors 10, 15, 34, 93).
- Top, ``signoff run signoff/fantail_olc_spares.toml --record -j 8 --only`` every check but
  ``drc``, 15:02 to 15:28 UTC: 30 checks passed, SIGNOFF PARTIAL since ``drc`` was left to a run
  of its own with the kit's extra rules (below); setup +0.597 ns, hold +0.102 ns, power
  155.85 mW; mutant survivors 10, 22 and 105, as in release-2.

An earlier partition record run, on the layout whose groups spread too far, was stopped when the
reach check failed on that layout; its figures were not kept.

Release run
===========

release-3 is ``make signoff THREADS=8`` from a clean clone of commit ``0cdeb85`` into an empty
build folder (/var/cache/fantail-olc/build-rel3), 15:41:56 to 16:56:14 UTC on 2026-12-25, 74
minutes; runs/release-3.txt holds its steps and table, copied unchanged. Every step passed and the
table has 34 rows, none failed:

- release 1.0's layouts, ECO 1 at both levels and the failing case, as in release-2; both ECO
  final DEFs came out with release-2's SHA-256 (``1706719e539e``, ``8d6ab42bafea``).
- The spared levels, with the SHA-256 of the record runs' build for both final DEFs
  (``4d976121591f``, ``9f42e5271e41``) and GDS (``f2e1145141fb``, ``d61f1e173100``).
- Both spared netlists proved equal to ECO 1's RTL.
- ``signoff run signoff/olc_partition_spares.toml --release -j 8``: SIGNOFF PASS, 31 checks
  passed, the record among them (figures within 2% of runs/signoff.csv).
- The own checks on the spared layouts and each on its bad input; spare reach and its bad input.
- ``signoff run signoff/fantail_olc_spares.toml --release -j 8``: SIGNOFF PASS, 32 checks passed,
  DRC and LVS of the GDS merged with the four spared partition copies among them (DRC without the
  kit's extra rules, which the release bars leave out at this size).
- The hand-off package from the spared layouts (``make handoff-spares``, 32 files with the two spare
  tables; manifest in runs/handoff_manifest_spares.tsv) and its bad input, and the pictures.

Mutant survivors, drawn anew by each run: partition 10, 15, 34 and 93, top 10, 22 and 105, as in
the record runs.

The package repeats byte for byte: ``make handoff-spares`` in the record runs' build folder
(/var/cache/fantail-olc/build, 17:00 UTC) gave the same SHA-256 for all 32 files as release-3's.
The manifest's ``made by`` column names the release levels' make targets for the GDS, LEF, views,
netlists and SPEF (such as ``make final LEVEL=olc_partition``), which build release 1.0's files,
and its ``repeats`` column gives release 1.0's comparison for them; for the spared files both are
wrong, and the comparison above stands in.

Against release-2's package (build/handoff_eco1 of release 1.1), by SHA-256: the four SDC files and
doc/interface.rst are the same bytes; both LEF abstracts have the same pins (143 and 212), shapes,
obstructions and header, with the supply pins first; the GDS, LEF, Liberty, netlists, SPEF, supply
reports and integration notes differ; the two spare tables are new.

Before and after
================

The figures that the spares can move, release 1.1 (release-2, reports in its build folder
/var/cache/fantail-olc/build-rel2) against release 1.2 (release-3), made by
``python3 flow/spares/before_after.py`` from the two runs' sign-off reports and own checks' logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-2)
     - Release 1.2 (release-3)
     - Change
   * - Leakage power, typical corner, partition
     - 9.13 uW
     - 9.20 uW
     - +0.07 uW
   * - Leakage power, typical corner, top
     - 5.89 uW
     - 5.95 uW
     - +0.06 uW
   * - Workload power, typical corner, partition
     - 32.134 mW
     - 32.137 mW
     - +0.003 mW
   * - Workload power, typical corner, top
     - 155.808 mW
     - 155.849 mW
     - +0.041 mW
   * - Setup slack, worst of modes and corners, partition
     - 0.762 ns
     - 0.766 ns
     - +0.004 ns
   * - Setup slack, worst of modes and corners, top
     - 0.597 ns
     - 0.597 ns
     - +0.000 ns
   * - Setup slack, flat
     - +0.450 ns
     - +0.453 ns
     - +0.003 ns
   * - Hold slack, worst of modes and corners, partition
     - 0.069 ns
     - 0.069 ns
     - -0.000 ns
   * - Hold slack, worst of modes and corners, top
     - 0.102 ns
     - 0.102 ns
     - +0.000 ns
   * - Hold slack, flat
     - +0.058 ns
     - +0.058 ns
     - +0.000 ns
   * - Utilization of the core (sign-off placement), partition
     - 67.45%
     - 67.93%
     - +0.48%
   * - Utilization of the core (sign-off placement), top
     - 74.68%
     - 74.74%
     - +0.06%
   * - Placed cells, partition
     - 31761
     - 32193
     - +432
   * - Placed cells, top
     - 24083
     - 24443
     - +360
   * - Cell area, partition
     - 634512 um2
     - 640423 um2
     - +5911 um2
   * - Cell area, top
     - 403223 um2
     - 408149 um2
     - +4926 um2
   * - Static drop, sign-off ir check, partition
     - 0.0299%
     - 0.0299%
     - +0.0000%
   * - Static drop, sign-off ir check, top
     - 0.5640%
     - 0.5647%
     - +0.0008%
   * - IR drop at 1.25 times peak, both levels added, VDD
     - 0.675%
     - 0.675%
     - +0.000%
   * - IR drop at 1.25 times peak, both levels added, VSS
     - 0.742%
     - 0.743%
     - +0.001%
   * - Supply EM at 1.25 times peak, worst wire or via
     - 40.3%
     - 40.3%
     - +0.0%

The leakage is the sign-off's typical-corner figure; the spares add about 0.8% of it. Utilization
is the sign-off's share of the core that cells take; the project's own utilization check, which
leaves the SRAMs and their halos out of the core, gives 0.640 and 0.646 of the partition's free
core. No worst slack moved by more than 4 ps: the spares drive nothing, and the tie route changed
only the wiring and coupling of the neighbours that it moved (the partition's views moved by up to
15 ps on one port).

The top's extra DRC rules
=========================

No top layout had been through the kit's extra DRC rules to their end before (runs/eco1.rst,
Record runs: stopped after 52 minutes). The spared top's were run once to the end, in a run of
their own beside the top's record run: ``/usr/bin/time -v signoff run
signoff/fantail_olc_spares.toml --only drc --out /var/cache/fantail-olc/so-spares-top-drc -j 4``
(a run without ``--release``, so with the extra rules), 15:02:26 to 15:36:31 UTC on 2026-12-25,
on the layout that release-3 rebuilt with the same SHA-256:

- ``drc`` PASS, 3 of 3 items: 0 shapes of the database missing from the GDS, 0 cells that differ,
  862 KLayout rules run, no marker in any of the nine reports (``extra0`` to ``extra5``,
  ``front``, ``back``, ``wells``).
- 34 min 05 s of wall time, 3,232 s of user CPU (161% of one core on average: the extra rules run
  on one core each, up to four at a time), largest process 7.0 GB resident (the time tool's
  maximum resident set size).
- The partition copies are black boxes there, judged by the spared partition's own run (the
  record run, SIGNOFF PASS, whose ``drc`` ran the extra rules too), and the SRAMs are the kit's. The
  deck's density rules were not checked (the sign-off's note).

An earlier attempt of the same command stopped after 7 minutes at its start because the partition's
sign-off report did not exist yet (the partition's record run had emptied its folder); it was run
again once that report was written.
