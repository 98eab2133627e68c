=====
ECO 2
=====

Release 1.3 makes revision 3 of the bank (bit 2 of ``CTRL`` records a sample reset, ``ID[7:0]``
reads 3) on release 1.2's routed top, in the metal layers alone, on the top's spare cells. The
specification is the interface description's revision 3 (section Sample reset record), the review
the design review's section ECO 2 architecture review, the plan the plan's section ECO 2; none of
them is repeated here. All times are UTC on 2026-12-25.

Steps
=====

Top (``make final LEVEL=fantail_olc_eco2``), from ``build/fantail_olc_spares/02_insert.odb`` (release
1.2's top) with the spared partition's views:

1. ``01_synth``: revision 3's top synthesized from ECO 2's patched copy (``build/eco2/src``, ECO 1's
   patches and then ``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch``), the reference of the
   proofs and of the plan's list of logic. It changes no layout.
2. ``03_change`` (``flow/eco2/change.tcl``): each gate of the settings' list
   (``flow/fantail_olc_eco2/settings.tcl``) takes the free spare of its kind, in its allowed groups,
   nearest the cells on its nets; its pins leave the tie nets for the change's nets, and four
   released pins move to new nets (the two read-data registers' data, two scan-data pins). Nets
   left with a driver and no load go, their drivers' outputs left open. Only the touched nets lose
   their wiring and are routed again, on Metal1 to Metal4, tie nets on Metal1 and Metal2. The
   router moves neighbours; each goes back to its wiring from before but those that then break a
   rule beside the new wires, found by a design-rule check of the spliced layout in a session of
   its own (``flow/spares/restore.py``, ``flow/spares/check_def.tcl``, as in the spare stage). The
   stage stops where a touched net was or would be wired on a held layer (Metal5 and above, Via4
   and above). It writes the spares used (``eco2_spares.tsv``), the touched nets, the outputs left
   open and the scan chains with the new registers.
3. The final report, views (a copy of release 1.2's view script that leaves every output driving
   no load out of the parasitic count), merged GDS, final gate and picture, as at release 1.2; and
   the new paths' report (``paths_func``, ``paths_shift``, ``flow/eco2/paths.tcl``).

Figures of the stage, the same in every build of commit ``c70db4e`` and later
(``reports/eco2_change.txt``): 12 gates (2 registers), 40 nets touched of which 2 removed and 10 tie
nets, 0 routing and 0 antenna violations, 7 neighbours moved by the router of which 5 keep its
wiring, 1 restore round, touched nets' wiring on Metal1 to Metal4 and Via1 to Via3.

How the change came to this
===========================

Each item below came from a build of the level between 18:15 and 19:19, after the plan's first
commit (``9fb87d4``); the plan was amended with the mapping (``81f4222``) before the recorded runs.

- The first timing view stopped on three drivers without parasitics: the two cells whose only load
  moved to a spare, and a tie cell whose eight inputs all went to the change. The stage now removes
  such a net and leaves the driver's output open, and the top's view script counts every output
  that drives no load as open.
- The frozen check then counted one removed cell: the tie cell, once its net was removed, had no
  connection left, and the check's netlist drops a cell with none. A tie cell now keeps its net,
  unrouted. (In the final mapping no tie loses all its inputs.)
- The first mapping clocked both registers through a spare ``buf_4`` on the one leaf within 220 um
  with a free load. The clock-tree check (``make eco2-checks`` of 19:07) failed its top-sink budget:
  the registers' clock arrived 0.281 ns after the partitions' mean at the slow corner, against
  0.15 ns. Each register now hangs directly on a leaf with a free load, one of them beside
  ``spare_g05``.
- The first scan link for the second register passed through a hold buffer wired on Metal5
  (``net3348``); routing it again removed a Via4, which the frozen check found in the held layers.
  The link now runs register to register, and the stage stops on any touched net wired on a held
  layer.

Record runs
===========

The ECO 2 top's whole sign-off, ``signoff run signoff/fantail_olc_eco2.toml --record -j 8``, 19:19:18
to 19:56:22, on the layout of commit ``c70db4e`` (the spared partition's report of release 1.2's
record run for the partition instances), with DRC of the merged GDS including the kit's extra
rules::

    PASS  frozen       14 of 14 items passed, 254 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  bench        16 of 16 items passed, 467 s
    PASS  gatesim      24 of 24 items passed, 1630 s
    PASS  rtl          7 of 7 items passed, 1728 s
    PASS  lvs          12 of 12 items passed, 1817 s
    PASS  mutants      2 of 2 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2220 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fantail_olc_eco2: 31 passed; not applicable: rebuilt, faults, record

Figures: setup slack +0.597 ns, hold +0.102 ns (as release 1.2), frozen figures 0 cells added,
removed, resized or moved and 45 nets rerouted (bound 60), coverage 99.17% of lines and 98.69% of
branches, mutants 93.3% of all and 95.0% of control logic (survivors 10, 22 and 105, release 1.2's),
power 155.86 mW, mean ``smp_clk`` arrival at the top's registers 1.881 ns (slow), 1.216 ns
(typical), 0.844 ns (fast). The rtl check proves all but 35 of 11,457 compare points (the bias
multiplier's product, on 20,000 random cycles), as at release 1.2. Release 1.3's partition is
release 1.2's, whose record run (14:30 to 15:02) stands.

Own checks
==========

``make eco2-checks`` (19:19 to 19:27) and ``make eco2-checks-bad`` (19:27 to 19:28) on the layouts
of commit ``c70db4e``: every check passes and every bad input fails as expected. Excerpts::

    PASS  scan-flush fantail_olc chain 17: scan_in[17] to scan_out[17], 1085 flops, clock smp_clk (540 cycles compared)
    PASS  clock-tree slow insertion: 1.997 ns at u_dump_queue.skid_odd[0][34]$_DFFE_PP_/CLK (limit 5.1)
    PASS  clock-tree slow skew: 0.396 ns with common-path credit, u_dump_queue.skid_odd[0][34]$_DFFE_PP_/CLK late against u_part1/u_dump_sram0.u_macro/A_BIST_CLK early (limit 0.8)
    PASS  clock-tree slow budget top sinks: 0.141 ns from the partitions' mean of 1.856 ns, u_dump_queue.skid_odd[0][34]$_DFFE_PP_/CLK at 1.997 (budget 0.15)
    PASS  flat-timing func slow setup: worst slack 0.453 ns
    PASS  flat-timing func fast hold: worst slack 0.058 ns
    PASS  ir both levels VDD: 0.675% at 1.25 times peak, top and partition added (limit 2.0%)
    PASS  ir both levels VSS: 0.743% at 1.25 times peak, top and partition added (limit 2.0%)
    PASS  bist-netlist: 16 of 16 SRAMs pass
    PASS  spare-reach fantail_olc used: 12 spares wired in as listed in build/fantail_olc_eco2/eco2_spares.tsv, every other spare free
    PASS  spare-reach fantail_olc: 375.7 um from register u_bias_estimator.u_rotate.out_tag\[3\]$_DFF_P_ to the nearest sg13g2_buf_4 (spare_g05_buf_4_0), bound 400.0 um
    PASS  spare-used-bad: fails as expected, 1 FAIL lines in build/checks_eco2/bad/spare_used.log

``make eco2-wrap`` and ``make eco2-wrap-bad`` (19:05)::

    WRAP: DROPPED fffd to 0002, accounted 65538 of 65538; MISSED fffc to 0005, accounted 65541 of 65541; epoch 7ffe to 8002
    PASS  eco2-wrap: counters wrap from 65,535 to 0 and the epoch count's top bit flips as the rules say
    ERROR:  230247.8 ns (sample 28759) APB read of 9404 gave 00000001, expected 00008001 (mask ffffffff)
    PASS  eco2-wrap-bad: the wrap test fails on the partition's mutant 93

The wrap run deposits ``0xFFFD`` into ``DROPPED``, ``0xFFFC`` into one channel's ``MISSED`` and
``0x7FFE`` into the epoch counts of the time base and of every partition by force and release,
standing in for 65,533, 65,530 and 32,766 counted events; it does not count them.

Release run
===========

release-4, ``make signoff THREADS=8`` in a clean checkout of ``98cbc71`` into an empty build folder
(20:03:16 to 21:14:02): every step passed, both sign-offs ended in SIGNOFF PASS and the table of
figures had 34 rows and none failed, but the step ``handoff-bad`` failed: the manifest's bad input
read release 1.2's checks' folder (``build/checks_spares``), which a release 1.3 run does not build.
Commit ``03ec882`` points it at release 1.3's builds; nothing else changed.

release-5, ``make signoff THREADS=8`` in a clean checkout of ``03ec882`` into an empty build folder
(21:16:40 to 22:27:50, 71 minutes): every step passed (runs/release-5.txt)::

    PASS  eco2-top (21:22:44 to 21:23:20 UTC)
    PASS  eco2-case
    PASS  eco2-wrap, eco2-wrap-bad
    PASS  equiv-fantail_olc_eco2
    PASS  signoff-olc_partition_spares (21:23:52 to 21:45:47 UTC)   SIGNOFF PASS, 31 checks
    PASS  checks, checks-bad, spare-reach, spare-reach-bad, spare-used-bad
    PASS  signoff-fantail_olc_eco2 (21:53:38 to 22:27:27 UTC)       SIGNOFF PASS, 32 checks
    PASS  handoff, handoff-bad, pictures
    figures: 34 rows, 0 failed

Both sign-offs ran with the release bars; the top's compared its figures with the record run's row
in runs/signoff.csv (record 17 of 17). The final DEFs of release-4, release-5, the record run's
build and CI's build of ``98cbc71`` have the same SHA-256 (ECO 2 top ``dd04b3e9603e``, spared
partition ``4d976121591f``, release 1.2's spared top ``9f42e5271e41``, as in release-3), and
release-5's table of figures equals release-4's line for line.

The package (``build/handoff_eco2``) was collected a second time from CI's checkout, brought to
``03ec882``, with its own supply runs, and compared file by file with release-5's: all 32 files are
the same bytes (runs/handoff_manifest_eco2.tsv). That manifest's header says that both packages
came from the same build folders; it compared the folders' relative names, which are the same, and
the two packages came from different checkouts and build folders. ``26eaf70`` makes the header
compare the folders' real paths. For the second package's top supply run, the partition's sign-off
report that the top's configuration names was a partial run of CI's checkout (``--only lock``);
the supply figures do not read it.

Before and after
================

From release-3 and release-5 (``make before-after-eco2``), the top and flat figures; the partition
is the same layout in both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-3)
     - Release 1.3 (release-5)
     - Change
   * - Leakage power, typical corner, top
     - 5.95 uW
     - 5.95 uW
     - +0.00 uW
   * - Workload power, typical corner, top
     - 155.849 mW
     - 155.864 mW
     - +0.016 mW
   * - Setup slack, worst of modes and corners, top
     - 0.597 ns
     - 0.597 ns
     - +0.000 ns
   * - Setup slack, flat
     - +0.453 ns
     - +0.453 ns
     - +0.000 ns
   * - Hold slack, worst of modes and corners, top
     - 0.102 ns
     - 0.102 ns
     - +0.000 ns
   * - Hold slack, flat
     - +0.058 ns
     - +0.058 ns
     - +0.000 ns
   * - Utilization of the core (sign-off placement), top
     - 74.74%
     - 74.74%
     - +0.00%
   * - Placed cells, top
     - 24443
     - 24443
     - +0
   * - Cell area, top
     - 408149 um2
     - 408149 um2
     - +0 um2
   * - Static drop, sign-off ir check, top
     - 0.5647%
     - 0.5647%
     - +0.0000%
   * - IR drop at 1.25 times peak, both levels added, VDD
     - 0.675%
     - 0.675%
     - +0.000%
   * - IR drop at 1.25 times peak, both levels added, VSS
     - 0.743%
     - 0.743%
     - +0.000%
   * - Supply EM at 1.25 times peak, worst wire or via
     - 40.3%
     - 40.3%
     - +0.0%
   * - Clock insertion delay, slow corner
     - 1.997 ns
     - 1.997 ns
     - +0.000 ns
   * - Clock skew, slow corner
     - 0.396 ns
     - 0.396 ns
     - +0.000 ns
   * - Latest top sink after the partitions' mean arrival, slow corner
     - 0.141 ns
     - 0.141 ns
     - +0.000 ns
   * - Cells added, frozen check
     - 360 (spares against 1.1)
     - 0 (ECO 2 against 1.2)
     - other start
   * - Cells removed, frozen check
     - 0 (spares against 1.1)
     - 0 (ECO 2 against 1.2)
     - other start
   * - Cells resized, frozen check
     - 0 (spares against 1.1)
     - 0 (ECO 2 against 1.2)
     - other start
   * - Cells moved, frozen check
     - 0 (spares against 1.1)
     - 0 (ECO 2 against 1.2)
     - other start
   * - Nets rerouted, frozen check
     - 224 (spares against 1.1)
     - 45 (ECO 2 against 1.2)
     - other start
   * - ECO 2 path tables, worst setup slack, func, slow corner
     - no ECO 2 path table
     - 1.372 ns (u_register_file.access_rdata[2]$_DFFE_PP_/D)
     - not compared
   * - ECO 2 path tables, worst hold slack, fast corner, func and shift
     - no ECO 2 path table
     - 0.186 ns (u_register_file.access_rdata[0]$_DFFE_PP_/SCD)
     - not compared
   * - Masks held by the frozen check
     - no layer held
     - base layers, Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2 unchanged
     - +6 layers held
   * - Routing and cut layers the configuration does not hold
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, Via1, Via2, Via3, Via4, TopVia1, TopVia2 (13 of 13)
     - Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3 (7 of 13)
     - -6 layers
