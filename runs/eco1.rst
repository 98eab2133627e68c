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
