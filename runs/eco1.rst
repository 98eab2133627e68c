=====
ECO 1
=====

ECO 1 is the first change after release 1.0 (commit ``e56f981``). It makes the event counters
``DROPPED`` and ``MISSED`` lose no count and raises the ``ID`` version from 1 to 2. It is made on
release 1.0's routed databases, level by level, with the frozen RTL, bench and flow scripts left
as they are.

Plan
====

This section was written before the ECO's sign-off runs. Its figures come from the ECO flow's
runs on commit ``50a7fe6`` (``make final LEVEL=olc_partition_eco1`` and
``LEVEL=fantail_olc_eco1``, 2026-12-25 07:39 to 07:41 UTC), the mechanisms' synthesis from a
scratch comparison of the same day.

Mechanism
---------

Two mechanisms meet the rule of the interface description (section Event counters): a write
that subtracts the value written (software reads V and writes V back), or a counter that is never
cleared and wraps, read by difference. Both were synthesized with the project's script and
settings from release 1.0's RTL with each change applied (the ``ID`` change in both).

.. list-table::
   :header-rows: 1

   * - Change against release 1.0
     - Partition cells
     - Partition area (um2)
     - Top cells
     - Top area (um2)
     - Flops
   * - Counters that wrap, writes ignored
     - -232
     - -1,780
     - -127
     - -946
     - -1 (the top's clear pulse)
   * - Write subtracts the value written
     - +601
     - +4,852
     - +92
     - +1,036
     - 0

The wrapping counter is the smaller change and adds no register, so ECO 1 takes it
(``eco/eco1/rtl.patch``). Its counting logic is the release's without the saturation and the
clear; the top's ``dropped_clear`` register goes.

Netlist change
--------------

No tool computes a functional patch here, so the flow derives one:

1. The patched RTL is synthesized with the release's script (stage ``01_synth``).
2. The equivalence checker compares release 1.0's synthesized netlist with it, register by
   register, and lists every point that differs (``02_points``). A register that the patch
   removes becomes a free input of the release's copy first, so that every point that reads it
   shows.
3. Each point's fan-in cone is copied from the patched netlist into the routed database back to
   registers, SRAMs, partitions and ports, whose names both netlists share; the point moves to
   the copy, and the release's cells that then drive nothing are removed with their antenna
   diodes. A removed register's scan input passes on to its scan load, and the chain list loses
   it (``03_patch``, ``flow/eco/cones.py`` and ``flow/eco/patch.tcl``).
4. New cells go to fill sites nearest the mean of the cells that they connect to. Fill under a
   new cell is removed, and every gap is filled again after routing. No released cell moves.
5. The nets that the change touches lose their wires and are routed again incrementally.
6. Timing and fanout are repaired with every released cell and every net off the ECO's cells
   held, so that only the ECO's own cells are sized and only its nets are buffered; the released
   registers' outputs that feed the copies count as the ECO's nets (``04_repair``).

The result is proved equal to the patched RTL with the equivalence checker (``make equiv
LEVEL=...``) and by the sign-off's ``equiv`` and ``rtl`` checks.

Expected figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Points that differ
     - 96 (``MISSED``, 16 bits in each of 6 channels)
     - 18 (``DROPPED``, 16 bits; ``access_rdata`` bits 0 and 1 for ``ID``) and 1 removed register
   * - Cells copied from the patched netlist
     - 230
     - 163
   * - Cells removed (old cones, their diodes, the removed register)
     - 444
     - 91
   * - Nets touched
     - 831
     - 399
   * - Repair cells seen in the flow's runs
     - 3 buffers, 1 copy resized
     - 6 buffers

The ECO's goals in ``signoff/*_eco1.toml`` bound the frozen check's figures from these: cells
added at most the copies plus 20 cells of repair, cells removed exactly the sweep's count, no
released cell resized or moved, and nets rerouted at most a fifth over the nets touched, for
neighbours that the router moves. The ``[frozen]`` table's ``except`` names exactly the removed
cells, written from the flow's removal list by ``flow/eco/frozen_except.py``.

Failing case
============

The ECO's bench patch adds a directed run, ``+test=counters +seed=11``. Memory BIST leaves every
coefficient entry at tag 0, all 24 channels are enabled and the stream is stalled, so epochs 0 and
1 fill the dump queue and epochs 2, 3 and 4 are dropped; partition 2's channel 3 gets no entry for
epochs 2, 4 and 5. Software reads each counter before the run, after epoch 2's events and after
the run, and writes the counter after each read, the middle write only after epoch 3's drop and
epoch 4's miss. One ``DROPPED`` write falls in the cycle of epoch 4's drop, and one ``DROPPED``
read and one ``MISSED`` write time out with ``smp_clk`` stopped. The bench counts the events
itself (drops from the epoch numbers on the stream, misses from its own list) and accounts by
the rule of the version that ``ID`` gives.

A write can never meet a miss in the same cycle: the blackout keeps partition writes away from
the channels from the strobe until the fetch ends. The test's ``MISSED`` write comes in the last
cycle that the bus allows, 7 cycles before the miss.

``make eco1-case`` runs it in the four-state simulator on release 1.0's RTL with the ECO's bench
and on the ECO's RTL, and passes only if the first fails on the shortfall alone and the second
passes (run of 2026-12-25, commit ``1171adc``)::

    release-1.0: COUNTERS version 1: events 6, accounted 2 (DROPPED 1 of 3, MISSED 1 of 3)
    ERROR: build/eco1/case-1.0/tb/fantail_olc_tb.sv:2479: counters: shortfall, software accounted 2 of 6 events (DROPPED 1 of 3, MISSED 1 of 3)
    eco1: COUNTERS version 2: events 6, accounted 6 (DROPPED 3 of 3, MISSED 3 of 3)
    PASS  eco1-case: release 1.0 fails on the shortfall alone and ECO 1 passes, logs in build/eco1/case

On release 1.0 the events between a read and its clearing write are lost, and the timed-out
``MISSED`` write, carried out when ``smp_clk`` resumes, clears a miss that software never saw.
The target was also seen to fail on bad inputs made in a scratch folder: an RTL patch left at
version 1, a bench that refuses version 1, a time limit of 0.2 s and a patch that does not apply.

Steps
=====

Partition (``make final LEVEL=olc_partition_eco1``), from ``build/olc_partition/16_final.odb``::

    02_points   eco points: 96
    03_patch    points 96, cells_added 230, cells_removed 444, nets_touched 831,
                largest_displacement_um 23.4, mean_displacement_um 6.9, route_violations 0, antenna_violations 0
    04_repair   setup_wns_before_ns 0.282, hold_wns_before_ns 0.058, cells_inserted 3, eco_cells_resized 1,
                route_violations 0, fanout_violations 0, setup_wns_ns 0.450, hold_wns_ns 0.058

Top (``make final LEVEL=fantail_olc_eco1``), from ``build/fantail_olc/16_eco.odb`` with the ECO
partition's views. The partition's LEF is unchanged byte for byte; its Liberty views differ by
about a picosecond::

    02_points   eco points: 18 registers and 1 removed (u_register_file.dropped_clear)
    03_patch    points 18, cells_added 163, diodes_added 0, cells_removed 91, nets_touched 399,
                largest_displacement_um 8.7, mean_displacement_um 2.7, route_violations 0, antenna_violations 0
    04_repair   setup_wns_before_ns 0.503, hold_wns_before_ns 0.098, cells_inserted 6, eco_cells_resized 0,
                route_violations 0, fanout_violations 0, setup_wns_ns 0.503, hold_wns_ns 0.098

The removed register's scan input now feeds its scan load directly, and the top's chain list has
one flop fewer. The equivalence checker proves both ECO netlists equal to the patched RTL
(``make equiv``, 2026-12-25 08:44 UTC)::

    PASS  equiv olc_partition: equivalent in 11 s, 39924 fill and decap cells and 104 diodes unread
    PASS  equiv fantail_olc: equivalent in 5 s, 65904 fill and decap cells and 463 diodes unread

Two first tries failed and were fixed before the plan was written. The first placement put each
new cell at the mean of its placed neighbours alone, which stretched the copied epoch compare
across the partition (setup -0.520 ns after the patch); targets that settle over 30 rounds
between the new cells gave +0.282 ns before repair. The first repair stage held the released
registers' outputs too, and the sign-off's electrical check then found fanouts of up to 13 on
them (limit 8) at both levels; those nets now count as the ECO's, and repair buffers them.

The point finder was seen to fail on two bad inputs (2026-12-25 08:45 UTC): the release's netlist
against itself ends with "the patched netlist equals the release's: nothing to change", and a
patched netlist with renamed registers with "the patch adds registers, which is not handled".

Record runs
===========

Both ECO levels were signed off whole with ``--record`` at commit ``e619e37`` (the configurations of
``6efef8c`` less its last change), side by side, 08:43 UTC on
2026-12-25. The partition's run ended in SIGNOFF PASS, 30 checks passed, with the kit's extra DRC
rules, which a release run leaves out. Its figures::

    setup_slack_ns=0.76241 hold_slack_ns=0.069412 power_mw=32.134 cell_area_um2=6.3451e+05
    cells_added=233 cells_removed=444 cells_resized=0 cells_moved=0 nets_rerouted=895

The top's run passed 28 checks, its goals and frozen check among them
(``cells_added=169 cells_removed=91 cells_resized=0 cells_moved=0 nets_rerouted=442``,
``setup_slack_ns=0.59717 hold_slack_ns=0.1019 power_mw=155.77``), and failed three:

- ``lvs`` and ``levels`` looked for the partition's own run under its macro name and found
  release 1.0's, which judged the other GDS ("no run of its own has judged this GDS"). The top's
  ECO configuration now names the ECO partition's report; ``--only levels`` then passed.
- ``drc``: the extra rules' last script had run 52 minutes on one core, holding 25 GB, when it
  was stopped so that the record could be written; the main rules had passed. A release run
  leaves the extra rules out at this size, so the top's extra rules were not run to the end on
  the ECO layout.

runs/signoff.csv holds both runs' 15 recorded figures. The top's configuration then took the ECO
partition's power (32.13 mW a copy, for 32.12).

Release run
===========

``make signoff THREADS=8`` of commit ``507acfa`` in a clean checkout with an empty build folder
(release-2; runs/release-2.txt holds its steps and its table of figures). It rebuilt release
1.0's layouts with the DEFs of release-1, applied ECO 1 at both levels with the DEFs of the
record runs, ran the failing case, the ECO partition's sign-off with the release bars (SIGNOFF
PASS, 31 checks), the own checks and their bad inputs on the ECO layouts, the ECO top's sign-off,
the hand-off and the pictures.

Before and after
================

Release 1.0's figures are release-1's, release 1.1's are release-2's. Slack is the sign-off's, in
ns (setup at the slow corner, hold at the fast one); power at the typical corner on the workload
run, an estimate; supply figures at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition setup / hold slack
     - +1.290 / +0.070
     - +0.762 / +0.069
   * - Top setup / hold slack
     - +0.597 / +0.102
     - +0.597 / +0.102
   * - Flat setup / hold slack over both levels
     - +0.583 / +0.058
     - +0.450 / +0.058
   * - Partition cell area (um2), synthesized cells
     - 636,078, 27,200
     - 634,512, 26,968
   * - Top cell area (um2), synthesized cells
     - 402,675, 20,033
     - 403,223, 20,053
   * - Power, partition / top (mW)
     - 32.117 / 155.66
     - 32.134 / 155.81
   * - IR drop, both levels added, VDD / VSS
     - 0.674% / 0.742%
     - 0.675% / 0.742%
   * - Worst supply EM (clock trunk via)
     - 40.3%
     - 40.3%
   * - Largest tap current
     - 57.0 mA
     - 57.0 mA
   * - Sample-clock insertion / skew (slow)
     - 1.994 / 0.395 ns
     - 1.997 / 0.396 ns

Repeat
======

The 30 files of release-2's hand-off (runs/handoff_manifest_eco1.tsv) have the same SHA-256 as
those of ``make handoff-eco1`` in the working build folder at 10:35 UTC the same day, built from
the same flow inputs in another folder, the top's merged GDS among them. The manifest's "made
by" column names the release levels' targets for the ECO files too (``make final
LEVEL=fantail_olc`` where ``make final LEVEL=fantail_olc_eco1`` made the file).
